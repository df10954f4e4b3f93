# Sphalerite-SF

Sphalerite-SF is the region snoop filter and bypass controller of one
memory controller of a two-socket server die. For every local request it
answers BYPASS, which sends a read of a 4 KB region that the other socket
holds no line of straight to DRAM, or SNOOP. Regions are recorded after a
region probe finds no remote copy and recalled when the other socket asks
for ownership, with the grant held until every bypassed read to the region
has completed. The block is built in ASAP7 at 0.9 GHz as eight identical
hardened slices (`sf_slice`) under a shared top (`sf_top`).

The register `FENCE` at ring register 0x01 takes chosen slices out of
service while the other slices keep filtering. It came with release 1.1
as an ECO on the signed-off top of release 1.0, and is part of the RTL
from release 1.2 on.

Release 1.2 is the next full build of both levels from RTL to GDS, with
the fence in the RTL, and recovers power and area (section Release 1.2).
It is not signed off yet. Releases 1.0 and 1.1 are signed off at their
commits and are rebuilt from there.

![Routed block of release 1.0: eight slices about the spine, r16 and r17 (the same layout)](runs/sf_top_routed.png)

## Releases

The landed repository carries no tags, so each release is named by the
commit that its release run built. A release run is one clean clone with
an empty build folder, `SIGNOFF_FLAGS=--release make -j3 signoff THREADS=8`
and `make handoff`.

| Release | Commit | Content | Release run | Result |
| --- | --- | --- | --- | --- |
| 1.0 | 93b4de9 | both levels from the RTL to GDS | r17 | SIGNOFF PASS at `sf_slice` (28 passed) and `sf_top` (29 passed), own checks 11 of 11, hand-off check 38 items |
| 1.1 | ebc9dec | 1.0 with the slice fence, an ECO on the routed 1.0 top (`sf_top_eco1`) | r22 | SIGNOFF PASS at `sf_slice` (28 passed), `sf_top` (29 passed) and `sf_top_eco1` (30 passed) in one `make signoff` of 2 h 58 min; own checks 11 of 11 on 1.0 and 8 of 8 on 1.1; hand-off check 46 items |
| 1.2 | not yet | both levels rebuilt with the fence in the RTL, power and area recovery | none yet | base build r23 and slice r25, not signed off (section Release 1.2) |

A signed-off release is rebuilt from its own commit, in a clone of its
own with `build` a link to an empty folder:

    git clone REPOSITORY sf-1.1 && cd sf-1.1 && git checkout ebc9dec
    ln -s /var/cache/sf-1.1/build build
    SIGNOFF_FLAGS=--release make -j3 signoff THREADS=8 && make handoff

Release 1.0 takes the same commands at 93b4de9. The 1.0 top's clock-tree
stage ran at 8 threads and did not write the same database in every run
(six databases in nine runs on one machine, r19 and r21), so a rebuild of
1.0 or 1.1 can come out as another signed-off layout than the release
run's; at 1.1 the ECO's start check then takes only a start that a
release run recorded or that the same build's sign-off runs passed
(`doc/eco.rst`, section 2, at ebc9dec). From release 1.2 on the stage runs
at one thread, at which it wrote one database in three runs (r22).

## Release 1.2

Release 1.2 rebuilds both levels from the RTL with the fence in it, and
recovers power and area. The targets and their state are below. The base
build r23 (commit 38f76e0) is release 1.1's design rebuilt by the 1.2
flow, before any recovery. Run r25 (commit a385c96) is the slice with its
SRAM clocks gated. No 1.2 build is signed off yet. r23's top failed its
sign-off run on 39 pins over the slew limit, which its ECO stage could
not repair without routing the whole top again, and on the power goal,
and r25's top was not built.

| Target | Bound | 1.1 (r22) | Base build r23 | Recovery r25 |
| --- | --- | --- | --- | --- |
| `power_mw`, slice | at most 19.0 | 20.46 | 20.46 (sign-off goal failed) | 11.21 (goal passed) |
| `power_mw`, block (`sf_top`) | at most 156.0 | 168.5 | 168.36 (goal failed) | about 94.3, an estimate: r23's top cells and 8 slices of r25 |
| `cell_area_um2`, slice | at most 3,196 | 3,196.3 | 3,196.3 (goal failed by 0.3) | 3,178.3 (goal passed) |
| `cell_area_um2`, top | at most 2,924 | 2,913.1 (1.0) | 2,899.7 (goal passed) | not built |
| Setup at SS, 5% OCV, each level | at least +15 ps | slice +30.7, top +71.2 | slice +30.7, top +74.3 | slice +72.9 |
| Hold at FF, each level | at least +5 ps | slice +11.4, top +12.6 | slice +11.4, top +8.6 (shift +3.3) | slice +12.2 |
| Flat setup, hold | +15 ps, +5 ps | +64.9, +11.1 ps | +64.9, +8.6 ps (shift hold +3.3 ps) | not run |
| Flat skew, insertion | 94.3 ps (aim 90), 590 ps | 94.3, 453.0 ps | 92.9, 459.5 ps | not run |
| A slice's own sinks, nominal, extracted | 30 ps | 33.6 ps (r11) | not measured | not measured |
| Hold buffers and latches at the top | at most 1,350 (aim 900, r27) | 1,350 | 1,173 at the tree stage, 78 at global route | not built |
| Final DEF and GDS repeat | byte for byte | no | top placement and tree stage, slice DEF and GDS repeat; whole builds not compared | -- |
| Decision latency, requests per cycle | 8 cycles, 0.99 | 8, 1.000, 1.000 | 8, 1.000, 1.000 | 8, 1.000, 1.000 |
| SLVT share | at most 28% | 10.1% | 10.11% (slice 10.48%, top 7.07%) | not run |
| Scan shift, reset simulation | every chain, no unknown | pass | 17 of 17 and 4 of 4 chains, no unknown | not run |

The breakdown of r23 (`make power_breakdown`, records r23 and r25) ranks
the levers. Of a slice's 20.46 mW, 18.27 mW is in its five SRAMs, and
12.1 mW of that is the clock energy that each SRAM's Liberty view
charges on every edge at its `clk` pin, accessed or not. The clock
network takes 1.17 mW, the flops 0.53 mW, the logic 0.49 mW and the
standard cells' leakage 0.04 mW. Gating each SRAM's clock with its own
enable therefore came first, and took the slice to 11.21 mW. The clock
tree (1.61 to 1.26 mW at the tree stage, r26) and the top's hold buffers
(1,173 to 627 at the tree stage, r27) have measured trials that were not
routed and are not in the flow.

## Results of releases 1.0 and 1.1

Each figure names the run that made it (records in `runs/`). The table
gives release 1.0 as its release run r17 measured it, with the 1.0 part
of r19 where it measured a top that came out differently; the rows marked
1.1 come from release run r22 on r19's start, whose 1.1 figures are r19's,
with r21 (on its own start) and the trials on r17's start (r18) where
r22 did not measure a figure. Sign-off figures are the sign-off command's own, at SS with
5% OCV for setup and at FF for hold.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Decision latency, worst slice | 10 cycles | 8 cycles | bench `latency`, r03, r08, r17 |
| Local requests per cycle | 0.99 | 1.000 | bench `workload`, r03, r08, r17 |
| Remote requests per cycle | 0.99 | 1.000 | bench `workload`, r03, r08, r17 |
| Mutants caught, all / control | 85% / 70% | top 28 of 30 / 20 of 20, slice 29 of 30 / 19 of 20 | r03, r08, r17 |
| Line and branch coverage | 90% each | slice 100% / 100%, top 98.8% / 98.6% | r08, r17, CI |
| Slice cells, synthesized and routed | about 21,000 | 14,837 and 18,919 | r12 |
| Top cells of its own, placed with scan | about 11,000 | 15,942 (18,458 routed) | r14 |
| Block cells, routed top and eight routed slices | about 179,000 | 169,810 | r14 |
| Slice setup slack, routed, func | 0 ps | +30.7 ps (SS) | r14 to r17 |
| Slice hold slack, routed | 0 ps | +11.4 ps (FF) | r14 to r17 |
| Slice router and deck violations | 0 | 0 and 0 (deck on 36 of 130 windows) | r14, r17 |
| Slice static IR drop | 1.0% | 0.51% | r14, r17 |
| Slice worst slew (sign-off) | 320 ps | 290.5 ps (SS) | r14, r17 |
| Slice clock latency and skew (sign-off) | -- | 236.8 ps mean, 30.7 ps | r14 |
| Top clock tree: slice pins, top registers | 280 ps, balanced to slice registers | tree stage estimate: 202.0 to 202.4 ps; 404.6 to 444.7 ps against 399.2 to 442.1 ps inside the slices (nominal, SS, r14); after the clock-balance stage's flavour swaps (11 buffers in r16 and r17) the top registers' sinks run from 360.5 to 447.9 ps against the slices' 358.6 to 452.7 ps (flat, SS, 5% OCV) | r14, r16, r17 |
| Top hold buffers | -- | 1,283 at the tree stage and 67 at global route (r13: 5,124 and 318) | r14, r17 |
| SLVT share | at most 28% | slice 10.5%, routed top 7.0%, block 10.1% | r17 |
| Scan shift | every chain | slice 4 of 4 chains, top 17 of 17 chains (routed top over the routed slice) | r17 |
| Synchronizer flops out of the chains | all 12 | 12 plain, 0 in a chain (`make check_floorplan_top`) | r17 |
| Four-state reset simulation | no control output unknown | PASS on the routed top over the routed slice | r17 |
| Top routing | 0 violations | 0 after 12 passes | r14, r16, r17 |
| ECO stage, each level | -- | slice: 25 cells swapped, hold +5.1 to +11.4 ps; top, after the clock balance: 8 registers swapped, hold +8.8 to +12.3 ps; no buffer, no net routed again | r17 |
| Top deck violations | 0 | 0 (deck on 281 of 1,404 windows) | r17 |
| Outlines | slice 11,700 to 12,000 um2, top at most 138,000 um2 | 11,899 um2 and 136,794 um2 | r17 |
| Top timing, final stage (OpenROAD, slices by Liberty) | 0 ps | func setup +69.5 ps (SS), hold +12.3 ps (FF); shift hold +13.6 ps (FF) | r17 |
| Top timing, sign-off, slices by Liberty | 0 ps | func setup +69.5 ps (SS), hold +28.8 ps (SS) and +12.3 ps (FF, a scan hop in `u_port_north`); shift setup +458.7 ps (SS), hold +12.3 ps (FF) | r17 |
| Top worst slew (sign-off) | 320 ps | 296.5 ps (SS) | r17 |
| Static IR drop, top, at the bump feed points | 2.0% | VDD 1.51%, VSS 1.56% (five points a strap under each bump) | r17 |
| Insertion delay, skew, flat | 590 ps, 100 ps | 452.7 ps, 94.2 ps (r14: 475.2 ps, 134.1 ps; r15: 447.4 ps, 93.0 ps) | r16, r17 |
| Flat timing, both levels | 0 ps | func setup +64.9 ps (SS), hold +28.8 ps (SS), +11.2 ps (FF); shift setup +815.3 ps, hold +37.3 ps (SS), +13.5 ps (FF) | r17 |
| Sign-off, 1.0 | SIGNOFF PASS | from a clean checkout under the release bars: slice PASS, 28 passed; top PASS, 29 passed (the lock check is not applicable in the clone; in the working checkout `signoff lock` gives LOCK PASS); own checks 11 of 11 | r17, r19 |
| 1.1: cone and cells | bounded from the cone | 32 changed endpoints; 138 gates, 8 registers and 8 repeaters added (sign-off: 154 cells added, bound 170), 58 start gates removed (bound 58), no start cell moved (bound 0) | r18, r19, r21, r22 |
| 1.1: nets routed again | bound 371 | the routing stage routed 257 nets (the 256 listed nets, and 1 held net beside new wires in round 2); the sign-off command counts 315 rerouted: the routed nets and the 58 nets of 1.0 that the ECO removed. Net by net on r19's DEFs (the same start): 154 new, 103 with new wiring, and 58 gone, 46 between removed gates and 12 from a removed gate to a kept register, whose input now has a new net (r21 on its start: 256 routed, 314 counted) | r22, r19, r21 |
| 1.1: router and rule markers | 0 | 56 after round 1, 47 corner patches on 33 nets, 9 left; round 2 on 3 nets, 2 markers, 2 patches, 0 left (the routing stage's rule check); sign-off routing check passed, router and DRC violations 0 (deck on 281 of 1,404 windows) (r21 on its start: 43 patched in round 1, 0 left) | r22, r21, r20 |
| 1.1: top timing, final stage | 0 ps | func setup +69.8 ps (SS), hold +30.5 ps (SS), +12.1 ps (FF); shift hold +13.6 ps (FF) | r22 |
| 1.1: flat clock | 590 ps, 100 ps | insertion 453.0 ps, skew 94.3 ps (margin 5.7 ps) at 37,853 flops, the 8 new flops included, and 40 SRAM clock pins (r21 on its start: 447.3 ps, 93.1 ps) | r22, r21 |
| 1.1: sign-off and own checks | SIGNOFF PASS, every own check | `sf_top_eco1`: SIGNOFF PASS, 30 passed, at ebc9dec in one invocation from empty; frozen 7 of 7, no start cell moved; equivalence 6 of 6; setup +69.8 ps (SS), hold +12.1 ps (FF); own checks of 1.1 8 of 8 (scan shift 17 of 17 chains; reset; SLVT 10.10%; flat clock; flat timing func setup +64.9 ps, hold +30.2 ps (SS), +11.1 ps (FF), shift hold +13.5 ps (FF)) | r22 |

The block is smaller than the planned 179,000 cells: even at the largest
accepted tracker depth of 48 the slice synthesizes to 14,837 cells. No
logic was added to reach a size.

## Open items

- Release 1.2 is not signed off. The top has not been built on the slice
  with gated SRAM clocks (r25), so the block's power, the flat clock and
  flat timing, scan shift and the reset simulation of that slice are not
  measured, and `runs/signoff.csv` still holds release 1.1's figures, so
  the sign-off command's `record` check fails on every changed figure
  until a 1.2 run is recorded.
- The ECO stage now routes the nets that its repair changes with every
  other wire held (`flow/common/eco_route.sh`), but that path has not
  passed on a routed level: two slice trials with 10 and 46 added buffers
  held every wire and then stopped on one-net rule-check markers of a kind
  that the routed start already has at 211 places, which the sign-off
  routing check passes (r24). In the base build the top's ECO stage,
  then still routing the whole top, added 7 buffers for 42 slew
  violations and did not converge (786, 672 and 666 markers after three
  passes), so r23's top final came from the clock-balance stage with
  those slews left (r23).
- The clock tree trial of r26 and the hold trial of r27 are measured at
  the tree stage only and are not in the flow. r27 repairs each path
  class while the hold checks of the others are set false for one call,
  which needs settling against the rule that a false path inside one
  clock has a proof.
- The flat clock skew is 92.9 ps on r23 after the clock-balance stage,
  inside 94.3 ps by 1.4 ps. A slice's own sinks have not been measured
  on extraction with derates off since r11 (33.6 ps against 30 ps).
- Two builds from an empty folder have not yet been compared for
  byte-identical final DEFs and GDS at both levels. The top's placement
  and clock-tree stages, the slice's final DEF and its GDS stream have
  repeated (r23, section 4).
- The clock-balance stage models each flavour swap from the kit's delay
  ratios and measures the result in sta again, and applies the best
  measured round. It uses numpy, from the machine's Python.
- Assertions of other modules (`sf_slice_ingress`, `sf_lookup`,
  `sf_recall_queue`, `sf_queue` and more) fire before reset from a random
  initial state in the same way as `sf_bypass_queue`'s did; the testbench
  switches assertions off until the core reset is released.
- The levels' floorplan, placement and clock tree scripts still repeat
  each other in parts (the scan swap, timing repair and reports), as do
  the two scan stitchers' checks, and the clock-balance stage's arrival
  procedure repeats that of `scripts/clock_report.tcl`.
- Four mutant survivors are argued unreachable in `doc/verification.rst`
  section 8. The bench is not readable by Icarus, so the four-state reset
  check runs on netlists.

## RTL freeze

The RTL is frozen at commit 9c0fd23. A later RTL change must name, in its
commit message, the report, review finding or failing test that calls for
it. Two have since: 085d1d6 holds the assertions of `sf_bypass_queue` off
until the queue has been reset, because they fired before reset from a
random initial state in RTL simulation (synthesis ignores assertions, so
the netlist is unchanged), and c3de13b applies release 1.1's fence
patches of the RTL and the bench as release 1.1 wrote them. The testbench
in `tb/` is the locked testbench of release 1.2 and is not changed.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL: `common/` package and wrappers, `slice/`, `top/` |
| `tb/` | top-level testbench, reference model, neighbour models, macro models |
| `model/` | Murphi protocol models (`make model`) |
| `flow/` | Yosys and OpenROAD scripts: `slice/` and `top/` stages of one level, `common/` stages and code of both (routing, ECO, clock tree balance); the top's clock-balance stage after routing is `top/clock_balance.*` |
| `constraints/` | SDC by level and mode |
| `designs/`, `signoff/` | design descriptions and sign-off configuration with the locked limits |
| `scripts/`, `tests/` | the project's own checks and their fault cases |
| `doc/` | specification, interface, bus plan, verification plan, design review, release 1.1 ECO (as built at ebc9dec) |
| `runs/` | run table, run records, layout pictures |

## Building and testing

The test command, which CI runs on every landing, is

    make ci

It runs the sign-off tool's lock, design, bench, coverage and mutant checks
at both levels, then the slice flow through placement, the floorplan and scan target check
with its planted fault, and the early constraint checks of both levels. `make`
rebuilds every result from committed files; stages are keyed on the content
of their inputs, so an unchanged stage is not run again. `make bench` runs
the fourteen bench runs alone, and `make model` runs the protocol models.
`make signoff` builds both levels to GDS, runs the full sign-off of the
slice as soon as the slice is built, then of the top, each in both modes,
and the project's own checks (floorplan of both levels, scan shift,
reset, SLVT share, flat clock and the four flat timing sessions) once both
levels are built; with `make -j3 signoff` the slice's run goes
on while the top is built, and the own checks while the top's run does. It
keeps going past a failure,
writes each log under `build/signoff/` and `build/signoff/own/`, prints
one summary (also in `build/signoff/summary.txt`) and fails unless both
runs say SIGNOFF PASS and every own check passes; `SIGNOFF_FLAGS=--release`
in its environment gives both runs the sign-off command's release bars,
under which nothing may be open. `make handoff` writes the
integration views of both levels into
`build/handoff/` with a manifest that names the release, the commit and
both runs' verdicts, and that its own check reads
(`doc/integration.rst`); the check fails unless both runs passed. Stages
run at `THREADS` (8) threads, the top's clock tree at one and the top's
routing at `TOP_ROUTE_THREADS` (14); a stage
repeats its result exactly only at the same count, and the count is part
of its key. In the release run (r17), on 15 cores, the slice took 42
minutes to GDS and its sign-off run 7 minutes beside the top's build, the
top 53 minutes more and its sign-off run 29 minutes beside the own
checks (14 minutes): 2 hours 4 minutes for `make -j3 signoff` from an
empty folder, and 3 minutes more for `make handoff`. The machine of r12 to r15
took about three times as long to route (slice 5,952 s in r12, top
7,276 s in r14). The project's own checks are
`make check_floorplan`, `check_floorplan_top`, `scan_shift`, `reset_x`,
`slvt_share`, `clock_report`, `clock_flat`, `flat_timing` and `own_faults`
(their planted faults). `make power_breakdown` breaks each level's
sign-off power down by cell kind, flavour and register group, from the
sign-off runs under `build/signoff/`.

## Tools

The project needs the tools of this machine's image: `signoff` (the
sign-off command, version 1.6), Yosys with `read_slang`, OpenROAD, OpenSTA,
Verilator 5, Icarus Verilog, KLayout, the ASAP7 platform of the
OpenROAD flow scripts under `$FLOW_HOME`, and GNU make. `make model` also
needs the Debian package `rumur`, which it installs when missing.

Only `SIGNOFF PASS` from `signoff run` at every level counts as signed off.
