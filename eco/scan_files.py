#!/usr/bin/env python3
# =============================================================================
# scan_files.py : scan chain report and order of the ECO'd top
# =============================================================================
# Writes scan_chains.txt and scan_order.txt of the ECO'd top from the 1.0
# top's files and the insertion's record of where each new register entered
# a chain (eco_sinks.txt: register, chain, the element it went ahead of).
# Each new register took the scan input of the element it went ahead of, so
# registers that went ahead of the same element follow one another in the
# record's order, and each adds one flop and one inversion (SDFHx1 has only
# QN) to its chain. scripts/scan_shift.sh then shifts the routed netlist
# against these files.
#
#   scan_files.py TOP_SCAN_CHAINS TOP_SCAN_ORDER ECO_SINKS OUT_DIR
import os
import sys


def fail(text):
    print(f"scan_files: FAIL, {text}")
    sys.exit(1)


def read_insertions(path):
    """(register, chain, ahead_of) from the scan part of eco_sinks.txt."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    try:
        start = lines.index("register  chain  ahead_of  distance_um") + 1
    except ValueError:
        fail(f"{path} has no scan table")
    insertions = []
    for line in lines[start:]:
        fields = line.split()
        if len(fields) != 4:
            fail(f"{path}: scan line not understood: {line}")
        register, chain, ahead_of, _ = fields
        insertions.append((register.replace("\\", ""), int(chain), ahead_of.replace("\\", "")))
    if not insertions:
        fail(f"{path} lists no new register")
    return insertions


def main():
    if len(sys.argv) != 5:
        print("usage: scan_files.py TOP_SCAN_CHAINS TOP_SCAN_ORDER ECO_SINKS OUT_DIR", file=sys.stderr)
        sys.exit(2)
    chains_path, order_path, sinks_path, out_dir = sys.argv[1:]

    with open(order_path) as handle:
        order_lines = handle.read().splitlines()
    header, rows = order_lines[0], order_lines[1:]
    chains = {}
    for row in rows:
        fields = row.split()
        if len(fields) != 3:
            fail(f"{order_path}: line not understood: {row}")
        chain, position, element = int(fields[0]), int(fields[1]), fields[2]
        if position != len(chains.setdefault(chain, [])):
            fail(f"{order_path}: chain {chain} position {position} out of order")
        chains[chain].append(element)

    added = {}
    for register, chain, ahead_of in read_insertions(sinks_path):
        elements = chains.get(chain)
        if elements is None or ahead_of not in elements:
            fail(f"{register} went ahead of {ahead_of}, which chain {chain} of {order_path} lacks")
        if register in elements:
            fail(f"{register} is in chain {chain} already")
        elements.insert(elements.index(ahead_of), register)
        added[chain] = added.get(chain, 0) + 1

    with open(os.path.join(out_dir, "scan_order.txt"), "w") as handle:
        print(header, file=handle)
        for chain in sorted(chains):
            for position, element in enumerate(chains[chain]):
                print(f"{chain:<6} {position:<9} {element}", file=handle)

    with open(chains_path) as handle:
        chain_lines = handle.read().splitlines()
    with open(os.path.join(out_dir, "scan_chains.txt"), "w") as handle:
        print(chain_lines[0], file=handle)
        for row in chain_lines[1:]:
            fields = row.split()
            if len(fields) != 6:
                fail(f"{chains_path}: line not understood: {row}")
            chain, length, inversions = int(fields[0]), int(fields[1]), int(fields[2])
            extra = added.get(chain, 0)
            length += extra
            inversions += extra
            parity = "odd" if inversions % 2 else "even"
            first, last = chains[chain][0], chains[chain][-1]
            print(f"{chain:<6} {length:<7} {inversions:<11} {parity:<7} {first:<48} {last}", file=handle)
    for chain in sorted(added):
        print(f"scan_files: chain {chain} takes {added[chain]} new registers")


if __name__ == "__main__":
    main()
