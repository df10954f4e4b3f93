#!/usr/bin/env python3
# =============================================================================
# eco/cone_patch.py : changed register cones between two netlists
# =============================================================================
"""Compares the 1.0 and the patched synthesized netlists of sf_top.

Every endpoint (register D pin, clock gate enable, slice input pin, output
port) gets a signature of its fan-in cone's function: its values over
65,536 random patterns at the leaves, which are the registers, ports and
slice outputs, matched by name. Synthesis restructures cones that the
change does not touch, so cell types alone would call far more of them
changed. Registers that synthesis renamed are matched by the function at
their D pin. Endpoints whose signature differs, and registers that only
the patched netlist has, are the change. Their cones are written as a Tcl
patch that eco/insert.tcl applies to the routed database; the sign-off
equivalence check then proves the result against the patched netlist.

usage: cone_patch.py OLD.v NEW.v PATCH.tcl SUMMARY.txt LIBERTY...
"""

import gzip
import random
import re
import sys

sys.setrecursionlimit(100000)

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\($")
PIN = re.compile(r"^\s*\.(\w+)\((.*?)\)\s*,?\s*(\);)?\s*$")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
PATTERNS = 65536
MARGIN = 256
MASK = (1 << PATTERNS) - 1


def read_functions(paths, masters):
    """Output pin functions of the named cells, as Python expressions."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"^\s*cell\s*\(\s*(\S+?)\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"^\s*pin\s*\(\s*(\S+?)\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'^\s*function\s*:\s*"(.*)"', line)
                if match and cell in masters and pin not in ("VDD", "VSS"):
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    text = re.sub(r"\b([A-Z][A-Z0-9_]*)\b", r"v['\1']", text)
                    functions.setdefault(cell, {})[pin] = text
    return functions


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def base(name):
    return name.split("$_")[0]


def constant_bits(text):
    width, value = text.split("'")
    number = int(value[1:], {"h": 16, "b": 2, "d": 10}[value[0]])
    return [f"1'h{(number >> bit) & 1}" for bit in reversed(range(int(width)))]


def expand(text, buses):
    """Bits of a connection, most significant first."""
    text = text.strip()
    if text.startswith("{"):
        bits = []
        for part in text.strip("{} ").split(","):
            bits.extend(expand(part, buses))
        return bits
    if re.match(r"^\d+'[hbd]", text):
        return constant_bits(text)
    name = clean(text)
    if name in buses:
        high, low = buses[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def read_netlist(path):
    cells = {}
    ports = {"input": set(), "output": set()}
    buses = {}
    current = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*(wire|input|output)\s+\[(\d+):(\d+)\]\s+(\\\S+|\w+)\s*;", line)
            if match:
                buses[clean(match.group(4))] = (int(match.group(2)), int(match.group(3)))
            if current is None:
                match = re.match(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", line)
                if match:
                    name = clean(match.group(5))
                    if match.group(2):
                        high, low = int(match.group(3)), int(match.group(4))
                        for index in range(min(high, low), max(high, low) + 1):
                            ports[match.group(1)].add(f"{name}[{index}]")
                    else:
                        ports[match.group(1)].add(name)
                    continue
                match = INSTANCE.match(line)
                if match and match.group(1) not in ("module", "wire", "input", "output"):
                    current = clean(match.group(2))
                    cells[current] = {"master": match.group(1), "pins": {}}
                continue
            match = PIN.match(line)
            if match:
                bits = expand(match.group(2), buses)
                if len(bits) == 1 and not (match.group(2).strip().startswith("{") or clean(match.group(2)) in buses):
                    cells[current]["pins"][match.group(1)] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        cells[current]["pins"][f"{match.group(1)}[{index}]"] = bit
                if match.group(3):
                    current = None
            elif line.strip() == ");":
                current = None
    return cells, ports


def is_output(master, pin):
    if master == "sf_slice":
        return None
    return pin in OUTPUT_PINS


class Netlist:
    def __init__(self, path):
        self.cells, self.ports = read_netlist(path)
        self.driver = {}
        for name, cell in self.cells.items():
            for pin, net in cell["pins"].items():
                if cell["master"] == "sf_slice":
                    continue
                if is_output(cell["master"], pin):
                    self.driver[net] = (name, pin)
        self.slice_inputs = set()
        for name, cell in self.cells.items():
            if cell["master"] != "sf_slice":
                continue
            for pin, net in cell["pins"].items():
                if net in self.driver or net in self.ports["input"]:
                    self.slice_inputs.add((name, pin))
                else:
                    self.driver[net] = (name, pin)
        self.memo = {}

    def leaf(self, net):
        """A leaf's reference, or None for a combinational gate's output."""
        if net in ("1'h0", "1'b0"):
            return "t0"
        if net in ("1'h1", "1'b1"):
            return "t1"
        if net in self.ports["input"]:
            return f"p {net}"
        if net not in self.driver:
            return f"u {net}"
        name, pin = self.driver[net]
        master = self.cells[name]["master"]
        if master == "sf_slice":
            return f"b {name} {pin}"
        if SEQUENTIAL.match(master):
            return f"q {base(name)} {pin}"
        if master.startswith("TIEHI"):
            return "t1"
        if master.startswith("TIELO"):
            return "t0"
        return None

    def simulate(self, functions, leaf_value):
        self.value = {}
        self.functions = functions
        self.leaf_value = leaf_value

    def signature(self, net):
        if net in self.value:
            return self.value[net]
        reference = self.leaf(net)
        if reference is not None:
            value = self.leaf_value(reference)
        else:
            name, pin = self.driver[net]
            cell = self.cells[name]
            function = self.functions.get(cell["master"], {}).get(pin)
            if function is None:
                raise SystemExit(f"no function for {cell['master']} pin {pin}")
            v = {input_pin: self.signature(input_net)
                 for input_pin, input_net in cell["pins"].items()
                 if input_pin != pin and not is_output(cell["master"], input_pin)}
            value = eval(function, {}, {"v": v}) & MASK
        self.value[net] = value
        return value

    def cone(self, net, gates, reused):
        if self.leaf(net) is not None or net in reused:
            return
        name, _ = self.driver[net]
        if name in gates:
            return
        gates.add(name)
        cell = self.cells[name]
        for pin, input_net in cell["pins"].items():
            if not is_output(cell["master"], pin):
                self.cone(input_net, gates, reused)

    def endpoints(self):
        """Endpoint key -> (cell, pin, net)."""
        found = {}
        for name, cell in self.cells.items():
            master = cell["master"]
            if master == "sf_slice":
                for pin, net in cell["pins"].items():
                    if (name, pin) in self.slice_inputs:
                        found[f"{name}/{pin}"] = (name, pin, net)
            elif SEQUENTIAL.match(master):
                for pin, net in cell["pins"].items():
                    if not is_output(master, pin) and pin not in ("CLK",):
                        found[f"{base(name)}/{pin}"] = (name, pin, net)
        for name, cell in self.cells.items():
            for pin, net in cell["pins"].items():
                if net in self.ports["output"] and is_output(cell["master"], pin):
                    found[f"port {net}"] = (None, None, net)
        return found


def tcl_word(text):
    return "{" + text + "}"


def main():
    old_path, new_path, patch_path, summary_path = sys.argv[1:5]
    old = Netlist(old_path)
    new = Netlist(new_path)
    masters = {cell["master"] for netlist in (old, new) for cell in netlist.cells.values()}
    functions = read_functions(sys.argv[5:], masters)
    old_endpoints = old.endpoints()
    new_endpoints = new.endpoints()

    # Leaves take the same random values in both netlists, a renamed
    # register those of its 1.0 name
    generator = random.Random(1)
    leaf_values = {"t0": 0, "t1": MASK}
    renamed = {}

    def leaf_value(reference):
        parts = reference.split()
        if parts[0] == "q" and parts[1] in renamed:
            reference = " ".join(["q", renamed[parts[1]]] + parts[2:])
        if reference not in leaf_values:
            leaf_values[reference] = generator.getrandbits(PATTERNS)
        return leaf_values[reference]

    def register_d(netlist, endpoints):
        return {key.split("/")[0]: net for key, (cell, pin, net) in endpoints.items()
                if cell and pin == "D" and netlist.cells[cell]["master"] != "sf_slice"}

    for _ in range(3):
        old.simulate(functions, leaf_value)
        new.simulate(functions, leaf_value)
        old_d = register_d(old, old_endpoints)
        new_d = register_d(new, new_endpoints)
        only_old = {old.signature(net): name for name, net in old_d.items() if name not in new_d}
        for name, net in new_d.items():
            if name not in old_d and name not in renamed and new.signature(net) in only_old:
                renamed[name] = only_old[new.signature(net)]
    renamed_keys = {f"{old_name}/D": f"{new_name}/D" for new_name, old_name in renamed.items()}
    for old_key, new_key in renamed_keys.items():
        old_endpoints[new_key] = old_endpoints.pop(old_key)

    changed = []
    added = []
    for key, (cell, pin, net) in sorted(new_endpoints.items()):
        if key not in old_endpoints:
            added.append(key)
            changed.append(key)
        elif new.signature(net) != old.signature(old_endpoints[key][2]):
            changed.append(key)
    removed = sorted(set(old_endpoints) - set(new_endpoints))

    # A net of a changed cone whose function a 1.0 gate already computes is
    # taken from that gate's output, so the cone stops there and the 1.0
    # logic behind it stays. Functions that are nearly constant over the
    # patterns are never matched, since a rare difference could hide there.
    old_functions = {}
    for net, (name, pin) in old.driver.items():
        cell = old.cells[name]
        if cell["master"] == "sf_slice" or SEQUENTIAL.match(cell["master"]):
            continue
        value = old.signature(net)
        if MARGIN < bin(value).count("1") < PATTERNS - MARGIN:
            old_functions.setdefault(value, (name, pin))
    reused = {}
    for key in changed:
        net = new_endpoints[key][2]
        stack = [net]
        while stack:
            net = stack.pop()
            if new.leaf(net) is not None or net in reused:
                continue
            if new.signature(net) in old_functions:
                reused[net] = old_functions[new.signature(net)]
                continue
            name, _ = new.driver[net]
            cell = new.cells[name]
            stack.extend(input_net for pin, input_net in cell["pins"].items()
                         if not is_output(cell["master"], pin))

    # Cones of the changed endpoints, in the patched netlist
    gates = set()
    for key in changed:
        new.cone(new_endpoints[key][2], gates, reused)
    new_registers = sorted({base(new_endpoints[key][0]) for key in added
                            if base(new_endpoints[key][0] or "") not in renamed
                            if new_endpoints[key][0] and SEQUENTIAL.match(new.cells[new_endpoints[key][0]]["master"])})
    register_cells = {base(name): name for name, cell in new.cells.items()
                      if SEQUENTIAL.match(cell["master"]) and base(name) in new_registers}

    nets = {}

    def reference(net):
        if net in reused:
            name, pin = reused[net]
            return f"g {name} {pin}"
        leaf = new.leaf(net)
        if leaf is not None:
            if leaf.startswith("q ") and leaf.split()[1] in new_registers:
                return f"n eco1_net_{leaf.split()[1]}"
            if leaf.startswith("q ") and leaf.split()[1] in renamed:
                return " ".join(["q", renamed[leaf.split()[1]]] + leaf.split()[2:])
            if leaf.startswith("u "):
                raise SystemExit(f"undriven net in a changed cone: {net}")
            return leaf
        if net not in nets:
            nets[net] = f"eco1_net_{len(nets)}"
        return f"n {nets[net]}"

    lines = ["# Generated by eco/cone_patch.py from the 1.0 and the patched netlists; do not edit", ""]
    lines.append("set eco_gates {")
    for index, name in enumerate(sorted(gates)):
        cell = new.cells[name]
        pins = " ".join(f"{pin} {tcl_word(reference(net))}" for pin, net in sorted(cell["pins"].items()))
        lines.append(f"  {{eco1_gate_{index} {cell['master']} {{{pins}}} {tcl_word(name)}}}")
    lines.append("}")
    lines.append("set eco_registers {")
    for register in new_registers:
        cell = new.cells[register_cells[register]]
        pins = " ".join(f"{pin} {tcl_word(reference(net) if pin != 'QN' else 'n eco1_net_' + register)}"
                        for pin, net in sorted(cell["pins"].items()))
        lines.append(f"  {{{tcl_word(register_cells[register])} {cell['master']} {{{pins}}}}}")
    lines.append("}")
    lines.append("set eco_endpoints {")
    for key in changed:
        cell, pin, net = new_endpoints[key]
        if cell and base(cell) in new_registers:
            continue
        if cell is None:
            lines.append(f"  {{port {tcl_word(net)} {tcl_word(reference(net))}}}")
        elif new.cells[cell]["master"] == "sf_slice":
            lines.append(f"  {{block {tcl_word(cell)} {pin} {tcl_word(reference(net))}}}")
        else:
            register = renamed.get(base(cell), base(cell))
            lines.append(f"  {{register {tcl_word(register)} {pin} {tcl_word(reference(net))}}}")
    lines.append("}")
    with open(patch_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    with open(summary_path, "w") as handle:
        handle.write(f"endpoints_old {len(old_endpoints)}\n")
        handle.write(f"endpoints_new {len(new_endpoints)}\n")
        handle.write(f"endpoints_changed {len(changed)}\n")
        handle.write(f"endpoints_removed {len(removed)}\n")
        handle.write(f"registers_added {len(new_registers)}\n")
        handle.write(f"registers_renamed {len(renamed)}\n")
        handle.write(f"cone_gates {len(gates)}\n")
        handle.write(f"cone_nets {len(nets)}\n")
        handle.write(f"nets_reused {len(reused)}\n")
        for key in changed:
            handle.write(f"changed {key}\n")
        for key in removed:
            handle.write(f"removed {key}\n")
        for new_name, old_name in sorted(renamed.items()):
            handle.write(f"renamed {old_name} {new_name}\n")
    with open(summary_path) as handle:
        print("".join(line for line in handle if not line.startswith(("changed ", "removed ", "renamed "))).strip())
    if removed:
        raise SystemExit("endpoints of the 1.0 netlist are missing from the patched one")


if __name__ == "__main__":
    main()
