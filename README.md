# Sphalerite-SF

Sphalerite-SF is the region snoop filter and bypass controller of one
memory controller of a two-socket server die. For every local request it
answers BYPASS, which sends a read of a 4 KB region that the other socket
holds no line of straight to DRAM, or SNOOP. Regions are recorded after a
region probe finds no remote copy and recalled when the other socket asks
for ownership, with the grant held until every bypassed read to the region
has completed. The block is built in ASAP7 at 0.9 GHz as eight identical
hardened slices (`sf_slice`) under a shared top (`sf_top`).

![Placed top with eight slices](runs/sf_top_place.png)

The block is not signed off. Both levels are placed at full size, and the
slice has its scan chains and clock tree; routing, GDS, the flat timing run
and the sign-off run at every level are the next work.

## Targets and results

Each figure names the run that made it (records in `runs/`). The clock tree
figures of r05 come from the placement before the SRAM column gap of r06.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Decision latency, worst slice | 10 cycles | 8 cycles | bench `latency`, r03 |
| Local requests per cycle | 0.99 | 1.000 | bench `workload`, r03 |
| Remote requests per cycle | 0.99 | 1.000 | bench `workload`, r03 |
| Mutants caught, all / control | 85% / 70% | top 28 of 30 / 20 of 20, slice 29 of 30 / 19 of 20 | r03 |
| Slice cells, placed | about 21,000 | 15,557 | r02 |
| Top cells of its own, placed | about 11,000 | 19,886 | r07 |
| Block cells, placed | about 179,000 | about 144,400 | r02, r07 |
| Setup slack at SS, placed, ideal clocks | -55 ps at worst in this phase | slice +140.3 ps, top +9.6 ps | r06, r07 |
| Slice setup and hold after the clock tree | 0 ps | setup +50.8 ps (SS), hold +9.8 ps (FF) | r05 |
| Slice starting utilization | 53% | 53.0% | r02 |
| Slice outline | near 1.3:1 | 120.3 x 92.9 um core (1.295) | r02 |
| SLVT share | at most 28% | slice 12.1%, top 5.5% | r02, r07 |
| Scan shift, slice chains | every chain | 4 chains of 1,061 to 1,062 flops pass | r05 |
| Insertion delay, skew, slice alone | 590 ps, 100 ps (flat) | 264.2 ps, 59.8 ps | r05 |
| Insertion delay, skew, flat | 590 ps, 100 ps | not yet measured | -- |
| Static IR drop | 1.0% slice, 2.0% top | not yet run | -- |
| Sign-off, slice and top | SIGNOFF PASS | not yet run in full | -- |

The block is smaller than the planned 179,000 cells: even at the largest
accepted tracker depth of 48 the slice synthesizes to 14,837 cells. No
logic was added to reach a size.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL: `common/` package and wrappers, `slice/`, `top/` |
| `tb/` | top-level testbench, reference model, neighbour models, macro models |
| `model/` | Murphi protocol models (`make model`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `constraints/` | SDC by level and mode |
| `designs/`, `signoff/` | design descriptions and sign-off configuration with the locked limits |
| `scripts/`, `tests/` | the project's own checks and their fault cases |
| `doc/` | specification, interface, bus plan, verification plan, design review |
| `runs/` | run table, run records, layout pictures |

## Building and testing

The test command, which CI runs on every landing, is

    make ci

It runs the sign-off tool's lock, design, bench and mutant checks, the
slice flow through placement, the floorplan and scan target check with its
planted fault, and the early constraint checks of both levels. `make`
rebuilds every result from committed files; stages are keyed on the content
of their inputs, so an unchanged stage is not run again. `make bench` runs
the twelve bench runs alone, and `make model` runs the protocol models.

## Tools

The project needs the tools of this machine's image: `signoff` (the
sign-off command, version 1.6), Yosys with `read_slang`, OpenROAD, OpenSTA,
Verilator 5, Icarus Verilog, KLayout, the ASAP7 platform of the
OpenROAD flow scripts under `$FLOW_HOME`, and GNU make. `make model` also
needs the Debian package `rumur`, which it installs when missing.

Only `SIGNOFF PASS` from `signoff run` at every level counts as signed off.
