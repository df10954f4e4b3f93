#!/usr/bin/env python3
# =============================================================================
# power_breakdown.py : a level's sign-off power by cell kind
# =============================================================================
#
# Reads a sign-off output folder (signoff run --out): report.json for the
# power check's figures and notes, power/instances.tsv for each instance's
# power, power/clocks.log for the timer's clock and register groups, and
# activity/activity.tcl for the pin activity that the power check annotated
# (toggles a second and duty, from its own simulation of the workload on the
# final netlist). The level's configuration is read only for power.macro_mw,
# which the check adds to each copy of a macro and does not write out.
#
# The power check keeps no power per pin, so a flop's clock-pin internal
# power can't be told apart from the rest of its internal power. The power
# of a register group while holding is therefore an estimate: the internal
# power of its flops times the share of their rising clock edges at which
# Q (or QN) does not change.

import argparse
import json
import math
import re
import sys
import tomllib
from pathlib import Path

FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw")
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
TOLERANCE = 0.01
GROUPS_SHOWN = 20
MOST_CYCLES = 0.5

STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
BLOCK_NOTE = re.compile(r"each (\S+) counts with the ([-+0-9.eE]+) mW of its own run")
ACTIVITY = re.compile(r'set "::so::activity\(((?:[^"\\]|\\.)*)\)" \{([-+0-9.eE]+) ([-+0-9.eE]+)\}')
CLOCK_PINS = ("CLK", "CK")
OUTPUT_PINS = ("Q", "QN")


class Fault(Exception):
    pass


def read_text(path):
    if not path.is_file():
        raise Fault(f"{path}: no such file")
    return path.read_text()


def close(value, reference):
    return abs(value - reference) <= TOLERANCE * max(abs(reference), 1e-9)


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Fault(f"{where}: {text!r} is not a number") from None
    if not math.isfinite(value):
        raise Fault(f"{where}: {text!r} is not a finite number")
    return value


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------
def read_report(folder):
    path = folder / "report.json"
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise Fault(f"{path}: not JSON ({error})") from None
    check = report.get("checks", {}).get("power")
    if not isinstance(check, dict):
        raise Fault(f"{path}: no power check; run signoff with --only power or a full run")
    figures = report.get("figures", {})
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        raise Fault(f"{path}: the power check ({check.get('status')}) wrote no figure {', '.join(missing)}")
    figures = {name: number(figures[name], f"{path} figure {name}") for name in FIGURES}
    return report, check, figures


def read_instances(folder):
    path = folder / "power" / "instances.tsv"
    lines = read_text(path).splitlines()
    if not lines:
        raise Fault(f"{path}: empty")
    header = lines[0].split("\t")
    missing = [column for column in COLUMNS if column not in header]
    if missing:
        raise Fault(f"{path}: no column {', '.join(missing)}")
    at = {column: header.index(column) for column in COLUMNS}
    instances = {}
    for line_number, line in enumerate(lines[1:], 2):
        where = f"{path} line {line_number}"
        fields = line.split("\t")
        if len(fields) != len(header):
            raise Fault(f"{where}: {len(fields)} fields where the header has {len(header)}: {line[:100]!r}")
        name, cell = fields[at["instance"]], fields[at["cell"]]
        if not name or not cell:
            raise Fault(f"{where}: no instance or cell name: {line[:100]!r}")
        if name in instances:
            raise Fault(f"{where}: {name} is listed twice")
        internal, switching, leakage, total = (number(fields[at[column]], where) for column in COLUMNS[2:])
        instances[name] = {"cell": cell, "internal": internal, "switching": switching, "leakage": leakage, "total": total}
    if not instances:
        raise Fault(f"{path}: no instance")
    return instances


def read_clocks(folder):
    path = folder / "power" / "clocks.log"
    groups, clocks = {}, []
    for line_number, line in enumerate(read_text(path).splitlines(), 1):
        if line.startswith("GROUP "):
            found = re.fullmatch(r"GROUP (clock|sequential) (\S+)", line)
            if not found:
                raise Fault(f"{path} line {line_number}: can't read {line[:100]!r}")
            # A later line wins, as in the power check: an ICG is a register and a clock driver.
            groups[found[2]] = found[1]
        elif line.startswith("CLOCK "):
            found = re.fullmatch(r"CLOCK (\S+) (\S+) (\d+)", line)
            if not found:
                raise Fault(f"{path} line {line_number}: can't read {line[:100]!r}")
            clocks.append((found[1], number(found[2], f"{path} line {line_number}"), int(found[3])))
    if not clocks:
        raise Fault(f"{path}: no CLOCK line")
    if not groups:
        raise Fault(f"{path}: no GROUP line")
    return groups, clocks


def read_activity(folder):
    path = folder / "activity" / "activity.tcl"
    text = read_text(path)
    head, loop, _ = text.partition("\nforeach {objects setter}")
    if not loop:
        raise Fault(f"{path}: no annotation loop after the pin rates")
    rates = {}
    for line_number, line in enumerate(head.splitlines(), 1):
        if not line.strip():
            continue
        found = ACTIVITY.fullmatch(line)
        if not found:
            raise Fault(f"{path} line {line_number}: can't read {line[:100]!r}")
        where = f"{path} line {line_number}"
        pin = re.sub(r"\\(.)", r"\1", found[1])
        rates[pin] = (number(found[2], where), number(found[3], where))
    if not rates:
        raise Fault(f"{path}: no pin rate")
    return rates


def read_macro_power(config):
    """power.macro_mw of a configuration and the files it includes, which are relative to the project's root."""
    found, queue, seen = {}, [config], set()
    while queue:
        path = queue.pop(0)
        if path.resolve() in seen:
            continue
        seen.add(path.resolve())
        try:
            settings = tomllib.loads(read_text(path))
        except tomllib.TOMLDecodeError as error:
            raise Fault(f"{path}: not TOML ({error})") from None
        include = settings.get("include", [])
        queue += [Path(name) for name in ([include] if isinstance(include, str) else include)]
        for cell, milliwatts in settings.get("power", {}).get("macro_mw", {}).items():
            found[cell] = number(milliwatts, f"{path} power.macro_mw.{cell}")
    return found


# -----------------------------------------------------------------------------
# Classification
# -----------------------------------------------------------------------------
def flavour(cell):
    found = STANDARD_CELL.search(cell)
    return found[1] if found else None


def clock_kind(cell):
    if cell.startswith("ICG"):
        return "clock_gates"
    if re.match(r"(BUF|INV|HB|CKINV|CKBUF)", cell):
        return "clock_buffers"
    return "clock_other"


def sequential_kind(cell):
    if re.match(r"(DFF|SDF|ASYNC_DFF)", cell):
        return "flops"
    if re.match(r"(DHL|DLL|LAT)", cell):
        return "latches"
    return "sequential_other"


def register_name(instance):
    name = re.sub(r"\$_[A-Za-z0-9_]*_$", "", instance.replace("\\", ""))
    return re.sub(r"(\[\d+\])+$", "", name) or instance


ROWS = (
    ("total", "total"),
    ("clock", "clock network"),
    ("clock_buffers", "  clock buffers and inverters"),
    ("clock_gates", "  clock gates (ICG)"),
    ("clock_other", "  other clock drivers"),
    ("sequential", "sequential"),
    ("flops", "  flip-flops"),
    ("latches", "  latches"),
    ("sequential_other", "  other registers"),
    ("combinational", "combinational"),
    ("logic", "  logic cells"),
    ("physical", "  fill, tap and decap cells"),
    ("macro", "macros"),
    ("macro_liberty", "  from Liberty"),
    ("macro_added", "  from power.macro_mw"),
    ("pad", "pads"),
    ("internal", "internal"),
    ("switching", "switching"),
    ("leakage", "leakage"),
    ("leakage_L", "  LVT (_L)"),
    ("leakage_R", "  RVT (_R)"),
    ("leakage_SL", "  SLVT (_SL)"),
    ("leakage_SRAM", "  SRAM (_SRAM)"),
    ("leakage_macro", "  macros"),
    ("unsplit", "macro_mw, not split"),
)
ALWAYS = ("total", "clock", "sequential", "combinational", "macro", "internal", "switching", "leakage")
PARTS = {
    "total": ("clock", "sequential", "combinational", "macro", "pad"),
    "clock": ("clock_buffers", "clock_gates", "clock_other"),
    "sequential": ("flops", "latches", "sequential_other"),
    "combinational": ("logic", "physical"),
    "macro": ("macro_liberty", "macro_added"),
    "leakage": ("leakage_L", "leakage_R", "leakage_SL", "leakage_SRAM", "leakage_macro"),
}


# -----------------------------------------------------------------------------
# Breakdown of one level
# -----------------------------------------------------------------------------
class Level:
    def __init__(self, folder, config):
        self.folder = folder
        self.report, self.check, self.figures = read_report(folder)
        self.name = self.report.get("top") or self.report.get("name") or folder.name
        self.instances = read_instances(folder)
        self.groups, self.clocks = read_clocks(folder)
        self.rates = read_activity(folder)
        self.added = read_macro_power(config)
        self.blocks = self.hardened_blocks()
        self.rows, self.counts, self.macro_cells = self.sum_rows()
        self.compare()

    def hardened_blocks(self):
        """{cell: (copies, mW each)} of the macros that count with their own run's power."""
        stated = {}
        for note in self.check.get("notes", []):
            for name, milliwatts in BLOCK_NOTE.findall(note):
                stated[name] = number(milliwatts, f"{self.folder}/report.json note {note!r}")
        copies = {name: sum(row["cell"] == name for row in self.instances.values()) for name in {*stated, *self.added}}
        if absent := sorted(name for name, count in copies.items() if not count):
            raise Fault(f"{', '.join(absent)} counts with a power of its own but has no instance")
        listed = sum(row["total"] for row in self.instances.values()) * 1e3
        configured = sum(copies[name] * milliwatts for name, milliwatts in self.added.items())
        extra = self.figures["power_mw"] - listed - configured
        expected = sum(copies[name] * milliwatts for name, milliwatts in stated.items())
        if not close(listed + configured + expected, self.figures["power_mw"]) or (stated and not close(extra, expected)):
            raise Fault(f"totals don't add up within 1%: power_mw is {self.figures['power_mw']:.6g} mW, but the instances give {listed:.6g} mW, "
                        f"power.macro_mw {configured:.6g} mW and the blocks' own runs {expected:.6g} mW")
        # The notes are rounded to four digits; the difference is exact.
        scale = extra / expected if expected else 1.0
        return {name: (copies[name], stated[name] * scale) for name in stated}

    def kind(self, name, row):
        """The power check's group of an instance, then a finer kind."""
        if row["cell"] in self.blocks:
            return "block", None
        if flavour(row["cell"]) is None:
            return "macro", None
        group = self.groups.get(name, "combinational")
        if group == "combinational":
            return group, "physical" if re.match(r"(FILLER|TAPCELL|DECAP)", row["cell"]) else "logic"
        if group == "clock":
            return group, clock_kind(row["cell"])
        if group == "sequential":
            return group, sequential_kind(row["cell"])
        return group, None

    def sum_rows(self):
        rows = {key: 0.0 for key, _ in ROWS}
        counts = {key: 0 for key, _ in ROWS}
        macro_cells = {}

        def add(key, milliwatts, count=1):
            rows[key] += milliwatts
            counts[key] += count

        for name, row in self.instances.items():
            group, kind = self.kind(name, row)
            if group == "block":
                continue
            added = self.added.get(row["cell"], 0.0)
            listed = row["total"] * 1e3
            add("total", listed + added)
            add(group, listed + added)
            if kind:
                add(kind, listed)
            if group == "macro":
                add("macro_liberty", listed)
                add("macro_added", added)
                add("unsplit", added)
                cell = macro_cells.setdefault(row["cell"], [0, 0.0, 0.0])
                cell[0] += 1
                cell[1] += listed
                cell[2] += added
            for part in ("internal", "switching", "leakage"):
                add(part, row[part] * 1e3)
            add(f"leakage_{flavour(row['cell']) or 'macro'}", row["leakage"] * 1e3, int(kind != "physical"))
        return rows, counts, macro_cells

    def block_part(self, part):
        return sum(row[part] for row in self.instances.values() if row["cell"] in self.blocks) * 1e3

    def block_power(self):
        """The hardened blocks' own runs, with whatever their Liberty rows state."""
        return sum(copies * milliwatts for copies, milliwatts in self.blocks.values()) + self.block_part("total")

    def compare(self):
        """Each sum must match the power check's own figure, and each group its parts."""
        pairs = [
            ("power_mw", self.rows["total"] + self.block_power()),
            ("internal_power_mw", self.rows["internal"] + self.block_part("internal")),
            ("switching_power_mw", self.rows["switching"] + self.block_part("switching")),
            ("leakage_power_mw", self.rows["leakage"] + self.block_part("leakage")),
            ("clock_power_mw", self.rows["clock"]),
            ("sequential_power_mw", self.rows["sequential"]),
            ("combinational_power_mw", self.rows["combinational"]),
            ("macro_power_mw+pad_power_mw", self.rows["macro"] + self.rows["pad"] + self.block_power()),
        ]
        wrong = []
        for name, value in pairs:
            figure = sum(self.figures[part] for part in name.split("+"))
            if not close(value, figure):
                wrong.append(f"{name} is {figure:.6g} mW, the instances give {value:.6g} mW")
        for whole, keys in PARTS.items():
            if not close(sum(self.rows[key] for key in keys), self.rows[whole]):
                wrong.append(f"the parts of {whole} add up to {sum(self.rows[key] for key in keys):.6g} of {self.rows[whole]:.6g} mW")
        kinds = self.rows["internal"] + self.rows["switching"] + self.rows["leakage"] + self.rows["unsplit"]
        if not close(kinds, self.rows["total"]):
            wrong.append(f"internal, switching and leakage add up to {kinds:.6g} of {self.rows['total']:.6g} mW")
        if wrong:
            raise Fault("totals don't add up within 1%: " + "; ".join(wrong))

    # -------------------------------------------------------------------------
    # Register groups
    # -------------------------------------------------------------------------
    def main_clock(self):
        return max(self.clocks, key=lambda clock: clock[2])

    def pin_rate(self, instance, pins):
        stem = instance.replace("/", ".")
        for pin in pins:
            if f"{stem}.{pin}" in self.rates:
                return self.rates[f"{stem}.{pin}"][0]
        return None

    def register_groups(self):
        period = self.main_clock()[1]
        groups, unmeasured = {}, 0
        for name, row in self.instances.items():
            if self.kind(name, row)[0] != "sequential":
                continue
            clock_rate, output_rate = self.pin_rate(name, CLOCK_PINS), self.pin_rate(name, OUTPUT_PINS)
            group = groups.setdefault(register_name(name), {"flops": 0, "measured": 0, "edges": 0.0, "toggles": 0.0,
                                                            "power": 0.0, "holding": 0.0})
            group["flops"] += 1
            group["power"] += row["total"] * 1e6
            if clock_rate is None or output_rate is None:
                unmeasured += 1
                continue
            edges, toggles = clock_rate / 2 * period, output_rate * period
            held = 1 - min(1.0, toggles / edges) if edges > 0 else 0.0
            group["measured"] += 1
            group["edges"] += edges
            group["toggles"] += toggles
            group["holding"] += row["internal"] * 1e6 * held
        for group in groups.values():
            group["edges"] /= max(1, group["measured"])
            group["toggles"] /= max(1, group["measured"])
        return groups, unmeasured


# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------
def table(columns, rows):
    """rows: (label, [(count, mW) or None for each column]); the first row is the columns' total."""
    totals = [cell[1] if cell else None for cell in rows[0][1]]
    width = max(len(label) for label, _ in rows) + 2
    lines = [" " * width + "".join(f"{title:>30}" for title in columns),
             " " * width + "".join(f"{'cells':>10}{'mW':>12}{'share':>8}" for _ in columns)]
    for label, cells in rows:
        text = f"{label:<{width}}"
        for cell, total in zip(cells, totals):
            if cell is None:
                text += " " * 30
                continue
            count = "" if cell[0] is None else cell[0]
            share = f"{100 * cell[1] / total:.1f}%" if total else ""
            text += f"{count:>10}{cell[1]:>12.4f}{share:>8}"
        lines.append(text.rstrip())
    return "\n".join(lines)


UNCOUNTED = ("internal", "switching", "leakage")


def count_of(level, key, copies=1):
    return None if key in UNCOUNTED else copies * level.counts[key]


def shown(key, *levels):
    return key in ALWAYS or any(level.counts[key] or level.rows[key] for level in levels)


def level_rows(level, inner):
    """One column, or at a top its own cells, its hardened blocks and the two together."""
    if not level.blocks:
        return [level.name], [(label, [(count_of(level, key), level.rows[key])]) for key, label in ROWS if shown(key, level)]
    titles = ["own cells", " + ".join(f"{copies} x {name}" for name, (copies, _) in sorted(level.blocks.items())), "own + blocks"]
    rows = []
    for key, label in ROWS:
        if not shown(key, level, *(block for _, block in inner)):
            continue
        own = (count_of(level, key), level.rows[key])
        if inner:
            inside = (None if key in UNCOUNTED else sum(count_of(block, key, copies) for copies, block in inner),
                      sum(copies * block.rows[key] for copies, block in inner))
        elif key == "total":
            inside = (sum(copies for copies, _ in level.blocks.values()), level.block_power())
        else:
            inside = None
        whole = None
        if inside is not None:
            whole = (None if own[0] is None or inside[0] is None else own[0] + inside[0], own[1] + inside[1])
        rows.append((label, [own, inside, whole]))
    return titles, rows


def print_groups(level):
    groups, unmeasured = level.register_groups()
    source = level.main_clock()[0]
    busy = {name: group for name, group in groups.items() if group["measured"] and group["edges"] >= MOST_CYCLES}
    ranked = sorted(busy.items(), key=lambda item: -item[1]["holding"])[:GROUPS_SHOWN]
    print(f"Register groups clocked on at least {MOST_CYCLES:.0%} of the cycles of {source} are listed below, "
          f"{len(ranked)} of {len(busy)} by power while holding.")
    print("Rates are per cycle of the main clock. Holding power is the flops' internal power times the share of")
    print("their rising clock edges at which Q does not change.")
    width = max([len("all register groups")] + [len(name) for name, _ in ranked]) + 2
    print(f"{'register':<{width}}{'flops':>7}{'CLK edges':>11}{'Q toggles':>11}{'flops uW':>11}{'holding uW':>12}")
    for name, group in ranked:
        print(f"{name:<{width}}{group['flops']:>7}{group['edges']:>11.3f}{group['toggles']:>11.3f}"
              f"{group['power']:>11.2f}{group['holding']:>12.2f}")
    every = sum(group["power"] for group in groups.values())
    print(f"{'all register groups':<{width}}{sum(group['flops'] for group in groups.values()):>7}{'':>22}"
          f"{every:>11.2f}{sum(group['holding'] for group in groups.values()):>12.2f}")
    busy_flops = sum(group["measured"] for group in busy.values())
    print(f"{'busy register groups':<{width}}{busy_flops:>7}{'':>22}{sum(group['power'] for group in busy.values()):>11.2f}"
          f"{sum(group['holding'] for group in busy.values()):>12.2f}")
    print(f"There are {len(groups)} register groups, and {len(busy)} of them are clocked on at least {MOST_CYCLES:.0%} of the cycles.")
    if not close(every / 1e3, level.rows["sequential"]):
        raise Fault(f"the register groups add up to {every / 1e3:.6g} of the sequential {level.rows['sequential']:.6g} mW")
    if unmeasured:
        print(f"{unmeasured} registers have no clock or output pin rate in the activity file, "
              "so they count in the power but not in the rates.")


def print_level(level, inner=()):
    source, period, registers = level.main_clock()
    activity = next((item["text"] for item in level.check.get("items", []) if item.get("name") == "total"), "")
    print(f"{level.name}: power check {level.check.get('status', 'unknown')}, {activity}")
    print(f"clock {source} at {period * 1e9:.4g} ns with {registers} registers, "
          f"workload {level.report['figures'].get('workload_ns', float('nan')):.6g} ns")
    for name, (copies, milliwatts) in sorted(level.blocks.items()):
        print(f"each of {copies} {name} counts with {milliwatts:.6g} mW of its own run")
    for note in level.check.get("notes", []):
        print(f"note: {note}")
    print()

    titles, rows = level_rows(level, inner)
    print("Power is given by cell kind and by kind, with leakage by threshold-voltage flavour.")
    print(table(titles, rows))
    print("The registers' clock-pin internal power is not separated, because the power check keeps no power per pin.")
    if level.macro_cells:
        print()
        print("The level's own macros are listed below.")
        print(f"{'macro':<24}{'copies':>8}{'Liberty mW':>12}{'macro_mw':>10}{'mW':>10}")
        for cell, (count, listed, added) in sorted(level.macro_cells.items()):
            print(f"{cell:<24}{count:>8}{listed:>12.4f}{added:>10.4f}{listed + added:>10.4f}")
    print()
    print_groups(level)
    for copies, block in inner:
        print()
        print(f"==== {block.name}, each of {copies} copies ====")
        print_level(block)


def main():
    parser = argparse.ArgumentParser(description="Break a level's sign-off power down by cell kind and register group.")
    parser.add_argument("out", type=Path, help="output folder of a signoff run that holds the power check")
    parser.add_argument("--config", type=Path, required=True, help="the level's signoff configuration, from the project's root")
    parser.add_argument("--block", nargs=2, action="append", default=[], metavar=("OUT", "CONFIG"),
                        help="at a top, a hardened block's own power check and configuration")
    arguments = parser.parse_args()
    try:
        level = Level(arguments.out, arguments.config)
        inner = []
        for folder, config in arguments.block:
            block = Level(Path(folder), Path(config))
            if block.name not in level.blocks:
                raise Fault(f"{folder} is the run of {block.name}, which is no hardened block of {level.name}")
            copies, milliwatts = level.blocks[block.name]
            if not close(block.figures["power_mw"], milliwatts):
                raise Fault(f"{folder} gives {block.name} {block.figures['power_mw']:.6g} mW, "
                            f"but {level.name} counts each copy with {milliwatts:.6g} mW")
            inner.append((copies, block))
        print_level(level, inner)
    except Fault as fault:
        print(f"power_breakdown: error: {fault}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
