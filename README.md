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
sign-off run in both modes ended SIGNOFF PASS (r12). The top was built
again on that slice, routed with no violation and streamed to GDS (r13).
Its full sign-off run in both modes ended SIGNOFF OPEN: 28 checks passed,
and the one open check, slack, is on its pending row: hold at FF misses
by 1.5 ps at one scan input of the top. Flat timing across both levels
misses hold at FF by up to 4.6 ps and the clock skew limit (157.4 ps
against 100 ps), because the two halves of the top's H-tree were routed
on different layers (see "Open items").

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
| Top cells of its own, placed with scan | about 11,000 | 15,910 (22,447 routed) | r13 |
| Block cells, routed top and eight routed slices | about 179,000 | 173,799 | r13 |
| Slice setup slack, routed, func | 0 ps | +30.7 ps (SS) | r12 |
| Slice hold slack, routed | 0 ps | +5.1 ps (FF) | r12 |
| Slice router and deck violations | 0 | 0 and 0 (deck on 36 of 130 windows) | r12 |
| Slice static IR drop | 1.0% | 0.51% | r12 |
| Slice worst slew (sign-off) | 320 ps | 290.5 ps (SS) | r12 |
| Slice clock latency and skew (sign-off) | -- | 236.8 ps mean, 30.7 ps | r12 |
| Top clock tree: slice pins, top registers | 280 ps, balanced to slice registers | estimate: 193.1 to 193.4 ps; 391.1 to 427.5 ps against 390.2 to 433.1 ps inside the slices (nominal, SS); extracted, the slice pins reach 198.4 to 256.7 ps (late, SS) | r13 |
| SLVT share | at most 28% | slice 10.5%, routed top 5.1%, block 9.8% | r12, r13 |
| Scan shift | every chain | slice 4 of 4 chains (routed), top 17 of 17 chains (routed top over the routed slice) | r12, r13 |
| Four-state reset simulation | no control output unknown | PASS on the routed top over the routed slice | r13 |
| Top routing | 0 violations | 0 after 14 passes | r13 |
| Top timing, sign-off, slices by Liberty | 0 ps | func setup +7.0 ps (SS), hold +18.1 ps (SS) and -1.5 ps (FF, 2 endpoints at a scan input); shift hold -1.5 ps (FF) | r13 |
| Top worst slew (sign-off) | 320 ps | 308.2 ps (SS) | r13 |
| Insertion delay, skew, flat | 590 ps, 100 ps | 517.6 ps, 157.4 ps (skew missed) | r13 |
| Flat timing, both levels | 0 ps | func setup +10.0 ps (SS), hold +18.1 ps (SS), -4.6 ps (FF, 4 endpoints into slices 1 and 5); shift setup +788.8 ps, hold +37.3 ps (SS), -4.6 ps (FF) | r13 |
| Static IR drop, top, at the bump feed points | 2.0% | VDD 1.51%, VSS 1.56% (five points a strap under each bump) | r13 |
| Sign-off | SIGNOFF PASS | slice PASS, 27 passed; top OPEN, 28 passed (slack open on its pending hold row) | r12, r13 |

The block is smaller than the planned 179,000 cells: even at the largest
accepted tracker depth of 48 the slice synthesizes to 14,837 cells. No
logic was added to reach a size.

## Open items

- The top misses hold at FF by 1.5 ps from the input `scan_in[1]` into
  `g_slice[0]`'s `scan_in[2]` (2 endpoints, in both modes, r13). A Vt swap
  of the ECO stage, which needs no new routing, is the intended repair; it
  has not been run.
- The flat clock skew is 157.4 ps against 100 ps (r13). Each slice copy
  alone spans 91 to 97 ps, but the slices of the west half of the top's
  H-tree are clocked 44 to 56 ps after those of the east half: the router
  put the spine's west branch on M4 and its east branch on M6, while the
  tree stage estimated every clock net on M7's values and saw the halves
  equal. The same lateness of slices 1 and 5 gives the flat hold misses at
  FF (up to 4.6 ps, 4 endpoints, both modes). The H-tree's nets need their
  layers fixed before routing; not yet done.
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
- The top's clock tree stage inserted 5,124 hold buffers with 20 ps of
  hold kept (r13; 3,033 with 10 ps in r09). Which paths they are on, and
  whether fewer would serve, was not examined.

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
slice and then of the top, each in both modes. Stages run at `THREADS`
(8) threads and the top's routing at `TOP_ROUTE_THREADS` (14); a stage
repeats its result exactly only at the same count, and the count is part
of its key. On 15 cores the slice took about 2 hours to GDS (r12), the
top about 2 hours more (r13), and the two sign-off runs about 20 and 60
minutes. The project's own checks are
`make scan_shift`, `reset_x`, `slvt_share`, `clock_report`, `clock_flat`,
`flat_timing` and `own_faults` (their planted faults).

## Tools

The project needs the tools of this machine's image: `signoff` (the
sign-off command, version 1.6), Yosys with `read_slang`, OpenROAD, OpenSTA,
Verilator 5, Icarus Verilog, KLayout, the ASAP7 platform of the
OpenROAD flow scripts under `$FLOW_HOME`, and GNU make. `make model` also
needs the Debian package `rumur`, which it installs when missing.

Only `SIGNOFF PASS` from `signoff run` at every level counts as signed off.
