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

The block is not signed off. The slice is signed off: its ECO stage
swapped 25 cells for hold, and its full sign-off run in both modes ended
SIGNOFF PASS (r14). The top was rebuilt on that slice with its clock tree's
inner nets on fixed layers, its scan chains ordered by clock leaf after the
tree and its synchronizers out of the chains, routed with no violation and
streamed to GDS (r14). Its full sign-off run passed 28 checks and failed
only slack, on a pending hold row with nothing left under it; with the row
removed, the slack check alone passes (hold +3.3 ps at FF). Flat timing
across both levels passes in both modes. The flat clock skew still
misses (134.1 ps against 100 ps), because the top registers came out about
25 ps earlier against the slices than the tree stage estimated, and the
top's ECO stage cannot yet add a buffer without the router failing (see
"Open items").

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
| Top cells of its own, placed with scan | about 11,000 | 15,942 (18,458 routed) | r14 |
| Block cells, routed top and eight routed slices | about 179,000 | 169,810 | r14 |
| Slice setup slack, routed, func | 0 ps | +30.7 ps (SS) | r14 |
| Slice hold slack, routed | 0 ps | +11.4 ps (FF) | r14 |
| Slice router and deck violations | 0 | 0 and 0 (deck on 36 of 130 windows) | r14 |
| Slice static IR drop | 1.0% | 0.51% | r14 |
| Slice worst slew (sign-off) | 320 ps | 290.5 ps (SS) | r14 |
| Slice clock latency and skew (sign-off) | -- | 236.8 ps mean, 30.7 ps | r14 |
| Top clock tree: slice pins, top registers | 280 ps, balanced to slice registers | estimate: 202.0 to 202.4 ps; 404.6 to 444.7 ps against 399.2 to 442.1 ps inside the slices (nominal, SS); extracted, the top registers' sinks run from 341.1 to 441.9 ps against the slices' 368.8 to 475.2 ps (SS, 5% OCV) | r14 |
| Top hold buffers | -- | 1,283 at the tree stage and 67 at global route (r13: 5,124 and 318) | r14 |
| SLVT share | at most 28% | slice 10.5%, routed top 7.0%, block 10.1% | r14 |
| Scan shift | every chain | slice 4 of 4 chains, top 17 of 17 chains (routed top over the routed slice) | r14 |
| Synchronizer flops out of the chains | all 12 | 12 plain, 0 in a chain (`make check_floorplan_top`) | r14 |
| Four-state reset simulation | no control output unknown | PASS on the routed top over the routed slice | r14 |
| Top routing | 0 violations | 0 after 12 passes | r14 |
| Top deck violations | 0 | 0 (deck on 281 of 1,404 windows) | r14 |
| Outlines | slice 11,700 to 12,000 um2, top at most 138,000 um2 | 11,899 um2 and 136,794 um2 | r14 |
| Top timing, final stage (OpenROAD, slices by Liberty) | 0 ps | func setup +32.6 ps (SS), hold +3.2 ps (FF); shift hold +2.4 ps (FF) | r14 |
| Top timing, sign-off, slices by Liberty | 0 ps | func setup +32.6 ps (SS), hold +22.8 ps (SS) and +3.3 ps (FF, at `scan_in[8]` into `g_slice[4]`); shift hold +3.3 ps (FF) | r14 |
| Top worst slew (sign-off) | 320 ps | 293.9 ps (SS) | r14 |
| Static IR drop, top, at the bump feed points | 2.0% | VDD 1.51%, VSS 1.56% (five points a strap under each bump) | r14 |
| Insertion delay, skew, flat | 590 ps, 100 ps | 475.2 ps, 134.1 ps (skew missed) | r14 |
| Flat timing, both levels | 0 ps | func setup +38.8 ps (SS), hold +22.8 ps (SS), +8.0 ps (FF); shift setup +815.4 ps, hold +37.3 ps (SS), +13.5 ps (FF) | r14 |
| Sign-off | SIGNOFF PASS | slice PASS, 28 passed; top FAIL, 28 passed, slack failed only on its stale pending hold row, and passed when run alone after the row was removed (`--only slack`) | r14 |

The block is smaller than the planned 179,000 cells: even at the largest
accepted tracker depth of 48 the slice synthesizes to 14,837 cells. No
logic was added to reach a size.

## Open items

- The flat clock skew is 134.1 ps against 100 ps (r14; 157.4 ps in r13).
  The H-tree's halves now run on the same layers and reach their slices
  within about 10 ps of each other. The west is still later: the router
  ran the spine's west branch on M4 for its first 31 um from the tap. The
  top registers, though, came out about 25 ps earlier against the slice
  pins than the tree stage
  estimated with M6 and M7 values, and their earliest sink (341.1 ps) now
  sets the skew. The slice's own sinks span about 92 ps under the derate,
  with 30.7 ps of nominal skew against its 20 ps budget, so closing with
  margin also needs the slice's tree nearer its budget or a lower
  insertion delay. Not yet done.
- The top's ECO stage cannot add a buffer: after its threshold-voltage
  swaps one hold buffer was needed, the router then routed the whole top
  again and was left with 703 M1 and M2 spacing markers that its second
  pass did not clear (r14, as on the slice in r11). The top's final stage
  therefore takes the routing stage's database (`TOP_ROUTED=route`, the
  default). The slice's ECO stage runs in its chain and needed swaps only.
- 1,350 hold buffers remain at the top (r14), 709 of them on scan hops.
  After the chains were ordered by clock leaf, 757 hops still cross
  between leaves; no lockup element is used.
- The slice's Liberty views, from which the top is built and signed off,
  count the SDC's 5 fF output load on top of each arc's own load, so its
  clock-to-output arcs are up to 15.3 ps slow at SS (7.5 ps at FF). This
  makes the top's setup pessimistic and its hold optimistic on paths out
  of the slices; flat timing, which times the slices from their own
  netlists and parasitics, covers those paths (see the table). It was
  found while writing the hand-off views and is not changed, because the
  top would have to be built again.
- Assertions of other modules (`sf_slice_ingress`, `sf_lookup`,
  `sf_recall_queue`, `sf_queue` and more) fire before reset from a random
  initial state in the same way as `sf_bypass_queue`'s did; the testbench
  switches assertions off until the core reset is released, and only
  `sf_bypass_queue` was changed.
- `make signoff` from a clean checkout has not been run with its own
  checks. The r14 figures come from the stages and checks run one by one
  in the same order; the top's full sign-off run ended on its slack check
  only because the pending hold row had nothing left under it, and after
  the row was removed the slack check was run again alone (see the
  record).
- The levels' floorplan, placement and clock tree scripts still repeat
  each other in parts (the scan swap, timing repair and reports), as do
  the two scan stitchers' checks.
- Four mutant survivors are argued unreachable in `doc/verification.rst`
  section 8. The bench is not readable by Icarus, so the four-state reset
  check runs on netlists.

## RTL freeze

The RTL is frozen at commit 9c0fd23. A later RTL change must name, in its
commit message, the report, review finding or failing test that calls for
it. One has since: 085d1d6 holds the assertions of `sf_bypass_queue` off
until the queue has been reset, because they fired before reset from a
random initial state in RTL simulation. Synthesis ignores assertions, so
the netlist is unchanged.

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
`make signoff` builds both levels to GDS, runs the full sign-off of the
slice and then of the top, each in both modes, and then the project's own
checks (floorplan of both levels, scan shift, reset, SLVT share, flat
clock and the four flat timing sessions). It keeps going past a failure,
writes each log under `build/signoff/` and `build/signoff/own/`, prints
one summary (also in `build/signoff/summary.txt`) and fails unless both
runs say SIGNOFF PASS and every own check passes. `make handoff` writes the
integration views of both levels into `build/handoff/` with a manifest
that its own check reads (`doc/integration.rst`). Stages run at `THREADS`
(8) threads and the top's routing at `TOP_ROUTE_THREADS` (14); a stage
repeats its result exactly only at the same count, and the count is part
of its key. On 15 cores the slice took about 2 hours to GDS (r12), the
top about 2 hours more (r13), and the two sign-off runs about 20 and 60
minutes. The project's own checks are
`make check_floorplan`, `check_floorplan_top`, `scan_shift`, `reset_x`,
`slvt_share`, `clock_report`, `clock_flat`, `flat_timing` and `own_faults`
(their planted faults).

## Tools

The project needs the tools of this machine's image: `signoff` (the
sign-off command, version 1.6), Yosys with `read_slang`, OpenROAD, OpenSTA,
Verilator 5, Icarus Verilog, KLayout, the ASAP7 platform of the
OpenROAD flow scripts under `$FLOW_HOME`, and GNU make. `make model` also
needs the Debian package `rumur`, which it installs when missing.

Only `SIGNOFF PASS` from `signoff run` at every level counts as signed off.
