# Sphalerite-SF

Sphalerite-SF is the region snoop filter and bypass controller of one
memory controller of a two-socket server die. For every local request it
answers BYPASS, which sends a read of a 4 KB region that the other socket
holds no line of straight to DRAM, or SNOOP. Regions are recorded after a
region probe finds no remote copy and recalled when the other socket asks
for ownership, with the grant held until every bypassed read to the region
has completed. The block is built in ASAP7 at 0.9 GHz as eight identical
hardened slices (`sf_slice`) under a shared top (`sf_top`).

![Routed slice](runs/sf_slice_routed.png)

The block is not signed off. The slice is signed off: its clock tree was
balanced (r11), it was routed again and streamed to GDS, and its full
sign-off run in both modes ended SIGNOFF PASS (r12). The top was routed
on views of the earlier slice of r08 and streamed to GDS (r09), and its
first full sign-off run (r10) ended SIGNOFF FAIL: 22 checks passed; the
configuration gaps that it found (structure, crossings, equiv, rtl, and the
supply sources of the IR check) are closed and passed again with `--only`
on the same layout; hold misses by 7.4 ps on scan hops, two scan-enable
slews are 26 ps over their limit, and the check of levels stays open on
the slice. The flat clock skew is 122.9 ps against 100 ps (see "Open
items").

## Targets and results

Each figure names the run that made it (records in `runs/`). Sign-off
figures are the sign-off command's own, at SS with 5% OCV for setup and at
FF for hold.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Decision latency, worst slice | 10 cycles | 8 cycles | bench `latency`, r03, r08 |
| Local requests per cycle | 0.99 | 1.000 | bench `workload`, r03, r08 |
| Remote requests per cycle | 0.99 | 1.000 | bench `workload`, r03, r08 |
| Mutants caught, all / control | 85% / 70% | top 28 of 30 / 20 of 20, slice 29 of 30 / 19 of 20 | r03, r08 |
| Line and branch coverage | 90% each | slice 100% / 100%, top 98.8% / 98.6% | r08, CI |
| Slice cells, synthesized and routed | about 21,000 | 14,837 and 18,919 | r12 |
| Top cells of its own, placed with scan | about 11,000 | 15,916 (19,984 after the clock tree) | r09 |
| Block cells, routed top and eight routed slices | about 179,000 | 165,522 | r10 |
| Slice setup slack, routed, func | 0 ps | +30.7 ps (SS) | r12 |
| Slice hold slack, routed | 0 ps | +5.1 ps (FF) | r12 |
| Slice router and deck violations | 0 | 0 and 0 (deck on 36 of 130 windows) | r12 |
| Slice static IR drop | 1.0% | 0.51% | r12 |
| Slice worst slew (sign-off) | 320 ps | 290.5 ps (SS) | r12 |
| Slice clock latency and skew (sign-off) | -- | 236.8 ps mean, 30.7 ps | r12 |
| Top clock tree: slice pins, top registers | 280 ps, balanced to slice registers | 240.3 to 240.5 ps; 411.7 to 454.0 ps against 408.5 to 464.7 ps inside the slices (nominal, SS) | r09 |
| SLVT share | at most 28% | slice 10.5% (r12); routed top 5.6%, block 10.3% (r10, on the r08 slice) | r10, r12 |
| Scan shift | every chain | slice 4 of 4 chains (routed, r12), top 17 of 17 chains (routed top over the r08 slice, r10) | r10, r12 |
| Four-state reset simulation | no control output unknown | PASS on the routed top over the routed slice | r10 |
| Top routing | 0 violations | 0 after 12 passes | r09 |
| Top timing, extracted, slices by Liberty | 0 ps | func setup +49.9 ps (SS), hold -7.4 ps (SS, 7 endpoints) and -3.9 ps (FF, 3); shift hold +9.5 ps (FF) | r09 |
| Insertion delay, skew, flat | 590 ps, 100 ps | 466.6 ps, 122.9 ps (skew missed) | r09 |
| Flat timing, both levels | 0 ps | func setup +52.5 ps (SS), hold -7.4 ps (SS, 7 top endpoints on scan hops), -3.9 ps (FF); shift setup +793.2 ps, hold +30.9 ps (SS) and +9.5 ps (FF) | r09 |
| Static IR drop, top, at the bump feed points | 2.0% | VDD 1.50%, VSS 1.56% (`--only ir`, five points a strap under each bump) | r10 |
| Sign-off | SIGNOFF PASS | slice PASS, 27 passed; top FAIL, 22 passed (four configuration gaps since closed; hold, slew; levels open) | r12, r10 |

The block is smaller than the planned 179,000 cells: even at the largest
accepted tracker depth of 48 the slice synthesizes to 14,837 cells. No
logic was added to reach a size.

## Open items

- The top's layout (r09) and sign-off run (r10) stand on the slice of
  r08. The slice has since been balanced and routed again (r11, r12), so
  the top's figures in this page are not yet those of a top built on the
  signed-off slice.
- The top misses hold by up to 7.4 ps at 7 endpoints (SS), 5 (TT) and 3
  (FF), in both modes, on scan hops into SI pins, in its sign-off run
  (r10) and flat; and two scan-enable pins of north-strip pin registers
  reach 346 ps against 320 ps. The top is to be built again on the new
  slice, with 20 ps of hold kept at its tree stage and slews held 20%
  under their limit at global route.
- The flat clock skew is 122.9 ps against 100 ps (r09). Inside each slice
  copy alone it was already about 104 ps; the slice's tree is now balanced
  (r11), and the top's tree is estimated with wire values that matched
  r09's extraction better. The top has not been built on them yet.
- The top's sign-off configuration was completed after r10 (reserved and
  sub-region message bits, the ring crossing, the slices' scan inputs, the
  bump feed points); those checks passed with `--only` on the r10 layout,
  not yet inside a full run.
- The ECO stage routes the whole level again from its guides, however
  small the change, and on the slice that left M1 and M2 spacing markers
  that did not clear (r11). It is written and run, but not in either
  level's chain; fixes that need new cells go into the routing stage.
- The delay buffers of the clock tree balance share their names with their
  nets. The final stage renames such nets before extraction, but the ECO
  stage's extraction of the routed database leaves those clock nets
  without parasitics.
- The levels' floorplan, placement and clock tree scripts still repeat
  each other in parts (the scan swap, timing repair and reports), as do
  the two scan stitchers' checks and the session set-up of the routing and
  ECO stages. Routing, ECO, extraction and the clock helpers are shared in
  `flow/common`.
- The four data synchronizers' second stages are scanned, because synthesis
  names them after the nets they drive and the floorplan stage matches
  synchronizer stages by name. No chain holds or ends on a first stage.
- Four mutant survivors are argued unreachable in `doc/verification.rst`
  section 8. The bench is not readable by Icarus, so the four-state reset
  check runs on netlists.
- The top's clock tree stage inserted 3,033 hold buffers, 2,330 of them on
  short scan hops (r09). Whether they crowd the rows where the router's
  violations were was not examined.

## RTL freeze

The RTL is frozen at commit 9c0fd23 (`rtl/` unchanged since). A later RTL
change must name, in its commit message, the report, review finding or
failing test that calls for it.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL: `common/` package and wrappers, `slice/`, `top/` |
| `tb/` | top-level testbench, reference model, neighbour models, macro models |
| `model/` | Murphi protocol models (`make model`) |
| `flow/` | Yosys and OpenROAD scripts: `slice/` and `top/` stages of one level, `common/` stages and code of both (routing, ECO, clock tree balance) |
| `constraints/` | SDC by level and mode |
| `designs/`, `signoff/` | design descriptions and sign-off configuration with the locked limits |
| `scripts/`, `tests/` | the project's own checks and their fault cases |
| `doc/` | specification, interface, bus plan, verification plan, design review |
| `runs/` | run table, run records, layout pictures |

## Building and testing

The test command, which CI runs on every landing, is

    make ci

It runs the sign-off tool's lock, design, bench, coverage and mutant checks
at both levels, the slice flow through placement, the floorplan and scan
target check with its planted fault, and the early constraint checks of
both levels. `make`
rebuilds every result from committed files; stages are keyed on the content
of their inputs, so an unchanged stage is not run again. `make bench` runs
the twelve bench runs alone, and `make model` runs the protocol models.
`make signoff` builds both levels to GDS and runs the full sign-off of the
slice and then of the top, each in both modes. The project's own checks are
`make scan_shift`, `reset_x`, `slvt_share`, `clock_report`, `clock_flat`,
`flat_timing` and `own_faults` (their planted faults).

## Tools

The project needs the tools of this machine's image: `signoff` (the
sign-off command, version 1.6), Yosys with `read_slang`, OpenROAD, OpenSTA,
Verilator 5, Icarus Verilog, KLayout, the ASAP7 platform of the
OpenROAD flow scripts under `$FLOW_HOME`, and GNU make. `make model` also
needs the Debian package `rumur`, which it installs when missing.

Only `SIGNOFF PASS` from `signoff run` at every level counts as signed off.
