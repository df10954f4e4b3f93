# Sphalerite-SF

Sphalerite-SF is the region snoop filter and bypass controller of one
memory controller of a two-socket server die. For every local request it
answers BYPASS, which sends a read of a 4 KB region that the other socket
holds no line of straight to DRAM, or SNOOP. Regions are recorded after a
region probe finds no remote copy and recalled when the other socket asks
for ownership, with the grant held until every bypassed read to the region
has completed. The block is built in ASAP7 at 0.9 GHz as eight identical
hardened slices (`sf_slice`) under a shared top (`sf_top`).

Release 1.1 adds a per-slice fence: the register `FENCE` at ring register
0x01 takes chosen slices out of service while the other slices keep
filtering. It is made as an ECO on the signed-off top of release 1.0,
whose RTL, scripts and databases stay as they were and still rebuild
(`doc/eco.rst`). Release 1.1 is signed off and handed off at commit
ebc9dec (release run r22: one clone, one build folder from empty and one
invocation of `make signoff`; see Releases).

![Routed block of release 1.0: eight slices about the spine, r16 and r17 (the same layout)](runs/sf_top_routed.png)

![Routed ECO'd top of release 1.1 over the routed slices, r22; at this scale it looks as 1.0 does](runs/sf_top_eco1_routed.png)

## Releases

The landed repository carries no tags, so each release is named by the
commit that its release run built. A release run is one clean clone with
an empty build folder, `SIGNOFF_FLAGS=--release make -j3 signoff` and
`make handoff`.

| Release | Commit | Content | Release run | Result |
| --- | --- | --- | --- | --- |
| 1.0 | 93b4de9 | both levels from the RTL to GDS | r17 | SIGNOFF PASS at `sf_slice` (28 passed) and `sf_top` (29 passed), own checks 11 of 11, hand-off check 38 items |
| 1.1 | ebc9dec | 1.0 with the slice fence, an ECO on the routed 1.0 top (`sf_top_eco1`) | r22 (one clone, build folder from empty, one invocation; the rebuilt 1.0 top was r19's recorded start) | SIGNOFF PASS at `sf_slice` (28 passed), `sf_top` (29 passed) and `sf_top_eco1` (30 passed) in one `make signoff` of 2 h 58 min; own checks 11 of 11 on 1.0 and 8 of 8 on 1.1; hand-off check 46 items, hand-off faults 8 of 8. Earlier release runs signed off 1.1 in more than one invocation: r19 on r19's start at 9622456, r21 on r21's start at 5a954fe |

The 1.0 top does not come out the same in every build. Its clock-tree
stage gave six different databases from the same inputs in nine runs on
one machine (r19, r21); they hold the same cells in the same places but
name up to 23 hold buffers differently and turn up to two cells the other
way, also with address-space randomization off (r21). The top's detailed
routing, clock balance and figures follow from it: r14 and a later build of 93b4de9 on another
machine routed with 6,986 markers after the first pass (top setup
+80.5 ps, flat skew 93.0 ps), r16 and r17 with 6,990 (+69.5 ps, 94.2 ps)
r19 with 6,928 (+71.2 ps, 94.3 ps) and r21 with 6,856 (+77.2 ps,
93.1 ps). Each was signed off. The cause
lies in the 1.0 scripts and is not removed, since that would change the
signed-off layout; instead `eco/starts.txt` records the final DEF
checksums of each start that a release run signed off (r17, r19 and r21; the
other machine's build is not recorded, since its DEFs are not at hand),
and the ECO stops on any other start (`tests/eco_start_fault.sh`) unless
the same build folder's sign-off runs of `sf_slice` and `sf_top` passed
its databases under the release bars (`tests/eco_start_report_fault.sh`).
`make signoff` runs the start check after the top's run, so one
invocation from an empty folder builds 1.0, signs it off and goes on to
1.1 on whichever start the rebuild found; the release record then commits
a new start to `eco/starts.txt` with its frozen table (`doc/eco.rst`,
section 2). Before that path existed, the check stopped r19's and r21's
release runs on their new starts, and 1.1 was signed off on r21's start
in a third invocation. Release run r22's rebuild landed on r19's recorded
start, so its single invocation took the recorded path; the same-build
path ran only in a scratch trial (`runs/r22_release.rst`). Three runs of
the top's clock-tree stage at one thread wrote one database, where three
at 8 threads wrote three (r22): the variation comes with the stage's
threads, but a one-thread stage is in the key of every 1.0 top stage and
gives a top that no release run has signed off, so it is left to a
release that rebuilds the top.

## Targets and results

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

- The flat clock skew closes with 5.8 ps to spare (94.2 ps, r16 and r17;
  7.0 ps in r15), and not with more: one slice's own sinks span 89 to 90 ps
  under the derate, from its lookup tags to its gated recall-queue flops,
  and the top's registers 87.5 ps (r16, r17). The specification's first
  split (20 ps nominal inside a slice) was not met and was changed
  (section 6); more margin needs the slice's tree rebuilt around its
  gated flops.
- The clock-balance stage models each flavour swap from the kit's delay
  ratios and measures the result in sta again; round 1's model said
  91.8 ps where sta measured 100.3 ps (r16, r17; 93.8 and 100.8 ps in r15),
  and the stage applies the best measured round. It uses numpy, from
  the machine's Python.
- The 1.0 ECO stage (`flow/common/eco.tcl`) is in both chains, and its
  buffer path has not run at the top since r14, when the one hold buffer
  then needed made the router go over the whole top again (703 M1 and M2
  markers); the stage fails on such markers. The release 1.1 ECO routes
  only the changed nets instead (`eco/route_changed.tcl`), but the 1.0
  stage keeps its own routing, since its script is in the keys of 1.0's
  stages.
- The 1.1 ECO's scratch router keeps no corner spacing to held wires, so
  the routing stage checks the rules around the new wires with the
  router's own check and lengthens each routed line end that faces a held
  one corner to corner by a patch of 0.002 to 0.010 um along its track
  (`eco/corner_patch.tcl`, run r20). That check's findings depend on the
  window that it is given (r20, trial B): the stage's window is the whole
  die on a design cut to the routed nets' surroundings, and the sign-off
  run's routing check on the whole ECO'd top found nothing (r19). Held
  nets kept as regular nets beside the new wires were tried instead and
  made the router move 39 to 460 held nets (r20). A clock net with a
  non-default rule among the routed nets was not tried with real wires.
- The ECO's start check takes a start that the same build's sign-off
  runs passed (since ebc9dec), which loosens review row E4's guard: a
  1.1 build no longer needs a start that an earlier release run signed
  off, only one that its own release-bar runs passed. That path has not
  met a new start in a release run (r22 landed on r19's recorded start);
  it ran in a scratch trial up to the insertion and the frozen and
  equivalence checks, not through routing and a whole sign-off run
  (`runs/r22_release.rst`). `make signoff` now waits for the top's
  sign-off run before the ECO, about 30 minutes longer than before.
- The 1.1 ECO repairs no timing after routing: the final stage's timing
  and the sign-off run are read, and in r18, r19, r21 and r22 nothing was short. A
  change with a short path would need a repair step that is not built.
- 1,350 hold buffers remain at the top (r14, r16, r17), 709 of them on scan hops.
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
- The top's clock-tree stage does not repeat itself from run to run
  (section Releases): with the same inputs it gave six databases in
  nine runs on one machine (r19, r21). They hold the same cells at the
  same places and differ in which hold buffer carries which of up to 23
  names and in the orientation of up to two cells; three runs with
  address-space randomization off gave three different ones (r21), and
  three at one thread gave one (r22). Which threaded step orders the hold
  repair's buffers was not traced into OpenROAD. Different stage
  databases can still route to the same top: r22's stage database was
  the third of r19's scratch runs, and its final DEF is r19's. The 1.0
  top is therefore one of several signed-off layouts, and a build of 1.1
  needs a recorded start or one that its own sign-off runs pass.
- The levels' floorplan, placement and clock tree scripts still repeat
  each other in parts (the scan swap, timing repair and reports), as do
  the two scan stitchers' checks, and the clock-balance stage's arrival
  procedure repeats that of `scripts/clock_report.tcl` (12 lines); moving
  it into a shared file would change the stage's key after the release run
  (r17).
- Four mutant survivors are argued unreachable in `doc/verification.rst`
  section 8. The bench is not readable by Icarus, so the four-state reset
  check runs on netlists.

## RTL freeze

The RTL is frozen at commit 9c0fd23. Release 1.1 does not change it: its
RTL change is the patch `eco/fence_rtl.patch`, which make applies to a
copy. A later RTL change must name, in its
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
| `flow/` | Yosys and OpenROAD scripts: `slice/` and `top/` stages of one level, `common/` stages and code of both (routing, ECO, clock tree balance); the top's clock-balance stage after routing is `top/clock_balance.*` |
| `constraints/` | SDC by level and mode |
| `eco/` | release 1.1: the fence patches of the RTL and of the bench, and the ECO's stages on the routed 1.0 top |
| `designs/`, `signoff/` | design descriptions and sign-off configuration with the locked limits; `sf_top_eco1` is the ECO'd top |
| `scripts/`, `tests/` | the project's own checks and their fault cases |
| `doc/` | specification, interface, bus plan, verification plan, design review, release 1.1 ECO |
| `runs/` | run table, run records, layout pictures |

## Building and testing

The test command, which CI runs on every landing, is

    make ci

It runs the sign-off tool's lock, design, bench, coverage and mutant checks
at both levels, applies the fence patches to a copy (`make eco_source`)
and runs the lock, design and bench checks of `sf_top_eco1` on it and the
start check's fault cases (`tests/eco_start_report_fault.sh`), then
the slice flow through placement, the floorplan and scan target check
with its planted fault, and the early constraint checks of both levels. `make`
rebuilds every result from committed files; stages are keyed on the content
of their inputs, so an unchanged stage is not run again. `make bench` runs
the twelve bench runs alone, and `make model` runs the protocol models.
`make signoff` builds both levels to GDS and then the ECO of release 1.1
(`make eco`: resynthesis of the patched top, start check after the top's
sign-off run, insertion,
routing of the changed nets, final, GDS), runs the full sign-off of the
slice as soon as the slice is built, then of the top and of
`sf_top_eco1`, each in both modes, and the project's own checks on 1.0
and, with the suffix `_eco1`, on 1.1 (floorplan of both levels, scan
shift, reset, SLVT share, flat clock and the four flat timing sessions)
once both levels are built; with `make -j3 signoff` the slice's run goes
on while the top is built, and the own checks while the top's run does. It
keeps going past a failure,
writes each log under `build/signoff/` and `build/signoff/own/`, prints
one summary (also in `build/signoff/summary.txt`) and fails unless all
three runs say SIGNOFF PASS and every own check passes; `SIGNOFF_FLAGS=--release`
in its environment gives both runs the sign-off command's release bars,
under which nothing may be open. `make handoff` writes the
integration views of release 1.1 (the slice and the ECO'd top) into
`build/handoff/` with a manifest that names the release, the commit and
the three runs' verdicts, and that its own check reads
(`doc/integration.rst`); the check fails unless all three runs passed,
and in r19 it passed 46 items on the 1.1 views. Stages run at `THREADS`
(8) threads and the top's routing at `TOP_ROUTE_THREADS` (14); a stage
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
(their planted faults).

## Tools

The project needs the tools of this machine's image: `signoff` (the
sign-off command, version 1.6), Yosys with `read_slang`, OpenROAD, OpenSTA,
Verilator 5, Icarus Verilog, KLayout, the ASAP7 platform of the
OpenROAD flow scripts under `$FLOW_HOME`, and GNU make. `make model` also
needs the Debian package `rumur`, which it installs when missing.

Only `SIGNOFF PASS` from `signoff run` at every level counts as signed off.
