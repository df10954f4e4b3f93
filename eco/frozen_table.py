#!/usr/bin/env python3
# =============================================================================
# eco/frozen_table.py : frozen table of sf_top_eco1 from the ECO's lists
# =============================================================================
import sys

removed_path, sinks_path, run = sys.argv[1:4]
removed = [line.split()[0].replace("\\", "") for line in open(removed_path) if line.strip()]
sinks = []
for line in open(sinks_path):
    fields = line.split()
    if fields and fields[0] != "register" and fields[0].replace("\\", "") not in sinks:
        sinks.append(fields[0].replace("\\", ""))

if run == "new":
    print("# Frozen table of sf_top_eco1 on a 1.0 start that this build signed off and")
    print("# eco/starts.txt does not yet hold, written by eco/frozen_table.py from the")
    print("# ECO's lists of removed gates and new clock sinks")
else:
    print(f"# Frozen table of sf_top_eco1 on the 1.0 start of release run {run}, written by")
    print("# eco/frozen_table.py from the ECO's lists of removed gates and new clock sinks")
print()
print("[frozen]")
print('start  = "build/sf_top/6_final.odb"')
print('keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]')
print("except = [")
names = [f'"{name}"' for name in sinks + removed]
for index in range(0, len(names), 4):
    print("    " + ", ".join(names[index:index + 4]) + ("," if index + 4 < len(names) else ""))
print("]")
print(f'reason = "the {len(sinks)} fence registers are new sinks of the core clock tree, and the '
      f'{len(removed)} start gates were left without a load when the changed registers took their '
      f'new cones, so the ECO removes them (eco/insert.tcl)"')
