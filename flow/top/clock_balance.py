"""clock_balance.py : threshold-voltage swaps of the top's clock buffers

One round of the clock-balance stage (flow/top/clock_balance.sh). It reads
the flat arrivals that flow/top/clock_balance.tcl wrote (PREFIX.sinks,
PREFIX.buffers), chooses flavour swaps of the top's clock buffers that
narrow the flat skew as section 6 of the specification measures it (latest
late less earliest early arrival over every flop and SRAM clock pin), and
writes the swaps of all rounds so far to OUT.

A swap between the LVT, RVT and SLVT flavours of a buffer keeps its
footprint and its wires, so the routed top stands. Each flavour's delay is
modelled as the buffer's present delay scaled by the ratio of the kit's
SS tables: RVT 1.27 and SLVT 0.835 times LVT, the same within 0.03 over
BUFx2 to BUFx24 at 20 to 40 ps input slew. Sinks under the same buffers
move together, so only the earliest early and latest late arrival of each
such group count.

The search minimises the sinks' total distance outside a window of width
T, placed where that distance is least, one swap at a time (the swap that
lowers it most), and narrows T by 1 ps whenever it reaches zero. The model
leaves out the change of a buffer's output slew, so the stage measures the
result again in sta and runs another round from there.

usage: clock_balance.py PREFIX SWAPS_IN SWAPS_OUT
"""

import collections
import sys

import numpy as np

RATIO = {"SL": 0.835, "L": 1.0, "R": 1.27}
ORDER = ["SL", "L", "R"]


def read_swaps(path):
    swaps = collections.OrderedDict()
    try:
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) == 2:
                    swaps[fields[0]] = fields[1]
                elif fields:
                    sys.exit("clock_balance: FAIL, unparsed swap line: " + line.strip())
    except FileNotFoundError:
        pass
    return swaps


def window_excess(early, late, width):
    """Least total distance outside a window of the width, and its start."""
    low = min(early.min(), late.max() - width)
    high = max(early.min(), late.max() - width)
    best = None
    for start in np.linspace(low - 2.0, high + 2.0, 81):
        excess = np.maximum(0.0, start - early).sum() + np.maximum(0.0, late - start - width).sum()
        if best is None or excess < best[0]:
            best = (excess, start)
    return best


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    prefix, swaps_in, swaps_out = sys.argv[1:]

    buffers = {}
    with open(prefix + ".buffers") as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 4:
                sys.exit("clock_balance: FAIL, unparsed buffer line: " + line.strip())
            name, master, late, early = fields[0], fields[1], float(fields[2]), float(fields[3])
            flavour = master.rsplit("_", 1)[1]
            if flavour not in RATIO:
                sys.exit("clock_balance: FAIL, %s has no known flavour" % master)
            buffers[name] = {"master": master, "flavour": flavour, "late": late, "early": early}

    groups = collections.OrderedDict()
    with open(prefix + ".sinks") as handle:
        for line in handle:
            fields = line.split()
            if len(fields) not in (3, 4):
                sys.exit("clock_balance: FAIL, unparsed sink line: " + line.strip())
            early, late = float(fields[1]), float(fields[2])
            above = tuple(fields[3].split(",")) if len(fields) == 4 else ()
            for name in above:
                if name not in buffers:
                    sys.exit("clock_balance: FAIL, %s is not among the buffers" % name)
            group = groups.setdefault(above, [early, late])
            group[0] = min(group[0], early)
            group[1] = max(group[1], late)
    if not groups:
        sys.exit("clock_balance: FAIL, no sinks in " + prefix + ".sinks")

    keys = list(groups)
    early = np.array([groups[key][0] for key in keys])
    late = np.array([groups[key][1] for key in keys])
    names = list(buffers)
    index = {name: number for number, name in enumerate(names)}
    members = [[] for _ in names]
    for number, key in enumerate(keys):
        for name in key:
            members[index[name]].append(number)
    members = [np.array(member, dtype=int) for member in members]
    start_flavour = [buffers[name]["flavour"] for name in names]
    flavour = list(start_flavour)

    def shift(number, new):
        buffer = buffers[names[number]]
        scale = (RATIO[new] - RATIO[flavour[number]]) / RATIO[start_flavour[number]]
        return buffer["late"] * scale, buffer["early"] * scale

    skew = late.max() - early.min()
    print("clock_balance: %d groups of sinks, %d buffers, measured skew %.1f ps (%.1f to %.1f)"
          % (len(keys), len(names), skew, early.min(), late.max()))
    best = (skew, list(flavour))
    width = float(int(skew))
    steps = 0
    while steps < 60:
        excess, start = window_excess(early, late, width)
        if excess < 1e-6:
            width -= 1.0
            continue
        choice = None
        for number in range(len(names)):
            position = ORDER.index(flavour[number])
            for step in (-1, 1):
                if not 0 <= position + step < len(ORDER):
                    continue
                new = ORDER[position + step]
                late_shift, early_shift = shift(number, new)
                early_new = early.copy()
                late_new = late.copy()
                early_new[members[number]] += early_shift
                late_new[members[number]] += late_shift
                gain = excess - window_excess(early_new, late_new, width)[0]
                if gain > 1e-3 and (choice is None or gain > choice[0]):
                    choice = (gain, number, new, late_shift, early_shift)
        if choice is None:
            break
        gain, number, new, late_shift, early_shift = choice
        early[members[number]] += early_shift
        late[members[number]] += late_shift
        print("clock_balance: window %.0f ps, %s %s to %s (%d groups), modelled skew %.1f ps"
              % (width, names[number], flavour[number], new, len(members[number]),
                 late.max() - early.min()))
        flavour[number] = new
        steps += 1
        if late.max() - early.min() < best[0] - 1e-9:
            best = (late.max() - early.min(), list(flavour))

    swaps = read_swaps(swaps_in)
    for number, name in enumerate(names):
        if best[1][number] != start_flavour[number]:
            swaps[name] = buffers[name]["master"].rsplit("_", 1)[0] + "_" + best[1][number]
    with open(swaps_out, "w") as handle:
        for name, master in swaps.items():
            handle.write("%s %s\n" % (name, master))
    print("clock_balance: modelled skew %.1f ps, %d swaps in all" % (best[0], len(swaps)))


if __name__ == "__main__":
    main()
