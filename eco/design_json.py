#!/usr/bin/env python3
# =============================================================================
# design_json.py : design description of the patched copy
# =============================================================================
import json
import os
import sys

source = sys.argv[1]
with open(os.path.join(source, "designs", "sf_top.json")) as handle:
    design = json.load(handle)


# Files that the copy holds are named in it, the rest at the root
def place(path):
    if os.path.exists(os.path.join(source, path)):
        return os.path.relpath(os.path.join(source, path))
    return path


def place_key(table, name):
    value = table.get(name)
    if isinstance(value, list):
        table[name] = [place(path) for path in value]
    elif isinstance(value, str):
        table[name] = place(value)


for name in ("files", "inc", "spec", "model"):
    place_key(design, name)
for name in ("files", "inc", "data"):
    place_key(design["bench"], name)
for name in ("config", "sdc"):
    place_key(design["flow"], name)
place_key(design["lineage"], "documents")

json.dump(design, sys.stdout, indent=2)
sys.stdout.write("\n")
