#!/usr/bin/env python3
"""Registers whose next state changed between two synthesized netlists, and their cones.

Registers keep their names through synthesis, so the two netlists share their leaves:
ports, register outputs, memory outputs and clock gate outputs. Every net is simulated
on the same random leaf values in both, and a register, memory or clock gate input
whose values differ, that reads a new register, or that belongs to a new instance, is
an endpoint of the patch.
The fan-in cones of those endpoints in the new netlist are written as a Tcl file for
the layout edit, and their size goes to the report. Equal values are no proof: the
equivalence check of the patched layout against the patched RTL is the proof.
"""

import argparse
import random
import re
import sys
from collections import Counter
from pathlib import Path

WIDTH = 1024


class Liberty:
    def __init__(self, paths):
        self.pins = {}
        self.functions = {}
        self.area = {}
        self.sequential = set()
        self.gates = set()
        for path in paths:
            self.read(Path(path).read_text())

    def read(self, text):
        cell = pin = None
        depth = cell_depth = pin_depth = 0
        pattern = re.compile(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{|\b(?:pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{'
                             r'|\bdirection\s*:\s*"?(\w+)"?|\bfunction\s*:\s*"([^"]*)"|\barea\s*:\s*([\d.]+)'
                             r'|\b(ff|latch|statetable|clock_gating_integrated_cell)\b|(\{)|(\})')
        for m in pattern.finditer(text):
            if m.group(1):
                depth += 1
                cell, cell_depth = m.group(1), depth
                self.pins[cell] = {}
                self.functions[cell] = {}
            elif m.group(2):
                depth += 1
                if pin is None:
                    pin, pin_depth = m.group(2), depth
            elif m.group(3) and cell and pin:
                self.pins[cell].setdefault(pin, m.group(3))
            elif m.group(4) is not None and cell and pin:
                self.functions[cell][pin] = m.group(4)
            elif m.group(5) and cell and not pin:
                self.area[cell] = float(m.group(5))
            elif m.group(6) and cell:
                if m.group(6) == "clock_gating_integrated_cell":
                    self.gates.add(cell)
                else:
                    self.sequential.add(cell)
            elif m.group(7):
                depth += 1
            elif m.group(8):
                if pin and depth == pin_depth:
                    pin = None
                if cell and depth == cell_depth:
                    cell = None
                depth -= 1

    def direction(self, master, pin):
        """a pin's direction; bus bits take their bus's"""
        pins = self.pins.get(master, {})
        return pins.get(pin) or pins.get(pin.split("[")[0])

    def kind(self, master):
        """logic, tie, or leaf (registers, clock gates, memories and unknown cells)"""
        if master not in self.pins or master in self.sequential or master in self.gates:
            return "leaf"
        outputs = [pin for pin, way in self.pins[master].items() if way == "output"]
        if not outputs or any(pin not in self.functions[master] for pin in outputs):
            return "leaf"
        if all(self.functions[master][pin].strip() in ("0", "1") for pin in outputs):
            return "tie"
        return "logic"


class Netlist:
    def __init__(self, path, liberty):
        text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = re.search(r"\bmodule\s+\w+\s*\(.*?\);(.*?)\bendmodule", text, re.S).group(1)
        self.ports = {}
        self.cells = {}
        self.alias = {}
        for m in re.finditer(r"\b(input|output|inout)\s+(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);", body):
            for name in m.group(4).split(","):
                name = name.strip()
                if m.group(2) is None:
                    self.ports[name] = m.group(1)
                    continue
                high, low = int(m.group(2)), int(m.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{name}[{bit}]"] = m.group(1)
        for m in re.finditer(r"\bassign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(\S+(?:\s*\[\d+\])?)\s*;", body):
            self.alias[name_of(m.group(1))] = name_of(m.group(2))
        instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w[\w$]*)\s*\((.*?)\)\s*;\s*$", re.S | re.M)
        for m in instance.finditer(body):
            master, name = m.group(1), name_of(m.group(2))
            if master in ("input", "output", "inout", "wire", "assign"):
                continue
            pins = {}
            for c in re.finditer(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)\s*(?=,|$)", m.group(3)):
                value = c.group(2)
                if value.startswith("{"):
                    parts = [part for part in value.strip("{}").split(",") if part.strip()]
                    for bit, part in enumerate(reversed(parts)):
                        pins[f"{c.group(1)}[{bit}]"] = name_of(part)
                elif "{" in value or ":" in value:
                    sys.exit(f"eco_cones: {path}: connection {value} of {name}/{c.group(1)} is not read")
                elif value:
                    pins[c.group(1)] = name_of(value)
            self.cells[name] = (master, pins)
        if not self.cells:
            sys.exit(f"eco_cones: {path}: no cells read")
        self.driver = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if liberty.direction(master, pin) == "output":
                    self.driver[net] = (name, pin)
        for port, way in self.ports.items():
            if way == "input":
                self.driver[port] = (None, port)

    def source(self, net):
        seen = set()
        while net in self.alias and net not in self.driver and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net


def name_of(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return re.sub(r"\s+", "", text)


def expression(function):
    """a Liberty function as a Python expression on the pin values"""
    text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"(\w|\))\s+(?=[\w(~])", r"\1 & ", text.strip())
    return text


class Simulation:
    def __init__(self, netlist, liberty, seed):
        self.netlist = netlist
        self.liberty = liberty
        self.seed = seed
        self.values = {}
        self.mask = (1 << 3 * WIDTH) - 1
        self.compiled = {}

    def leaf(self, key):
        # words of even, sparse and dense ones, so that wide compares also see their equal case
        source = random.Random(f"{self.seed}:{key}")
        even = source.getrandbits(WIDTH)
        sparse = source.getrandbits(WIDTH) & source.getrandbits(WIDTH) & source.getrandbits(WIDTH)
        dense = source.getrandbits(WIDTH) | source.getrandbits(WIDTH) | source.getrandbits(WIDTH)
        return even | sparse << WIDTH | dense << 2 * WIDTH

    def value(self, net):
        net = self.netlist.source(net)
        if net in self.values:
            return self.values[net]
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return self.mask
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                self.values[current] = self.leaf(f"undriven:{current}")
                stack.pop()
                continue
            name, pin = driver
            if name is None:
                self.values[current] = self.leaf(f"port:{pin}")
                stack.pop()
                continue
            master, pins = self.netlist.cells[name]
            if self.liberty.kind(master) == "leaf":
                function = self.liberty.functions.get(master, {}).get(pin, "")
                if function.strip() in ("IQN", "IQN_N"):
                    self.values[current] = self.mask ^ self.leaf(f"cell:{name}/Q")
                elif function.strip() == "IQ":
                    self.values[current] = self.leaf(f"cell:{name}/Q")
                else:
                    self.values[current] = self.leaf(f"cell:{name}/{pin}")
                stack.pop()
                continue
            inputs = {p: self.netlist.source(n) for p, n in pins.items()
                      if self.liberty.direction(master, p) == "input"}
            missing = [n for n in inputs.values() if n not in self.values and n not in ("1'b0", "1'b1")]
            if missing:
                if len(stack) > len(self.netlist.cells) + 10:
                    sys.exit(f"eco_cones: combinational loop through {name}")
                stack.extend(missing)
                continue
            key = (master, pin)
            if key not in self.compiled:
                self.compiled[key] = compile(expression(self.liberty.functions[master][pin]), key[0], "eval")
            scope = {p: (self.mask if n in ("1'b1",) else 0 if n in ("1'b0",) else self.values[n])
                     for p, n in inputs.items()}
            self.values[current] = eval(self.compiled[key], {}, scope) & self.mask
            stack.pop()
        return self.values[net]


def endpoints(netlist, liberty):
    """input pins of registers, clock gates and memories, by instance and pin"""
    for name, (master, pins) in netlist.cells.items():
        if liberty.kind(master) != "leaf":
            continue
        for pin, net in pins.items():
            if liberty.direction(master, pin) in ("input", None):
                yield name, pin, net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--old", required=True, help="synthesized netlist of the layout's RTL")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    liberty = Liberty(args.liberty)
    old = Netlist(args.old, liberty)
    new = Netlist(args.new, liberty)
    old_values = Simulation(old, liberty, args.seed)
    new_values = Simulation(new, liberty, args.seed)

    # endpoints whose values differ
    changed = []
    new_cells = sorted(name for name, (master, _) in new.cells.items()
                       if liberty.kind(master) == "leaf" and name not in old.cells)
    reads_new = {}

    def reaches_new(net):
        """whether a net's cone reaches a new register"""
        net = new.source(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in reads_new:
                stack.pop()
                continue
            driver = new.driver.get(current)
            if driver is None or driver[0] is None:
                reads_new[current] = False
                stack.pop()
                continue
            master, pins = new.cells[driver[0]]
            if liberty.kind(master) == "leaf":
                reads_new[current] = driver[0] in new_cells
                stack.pop()
                continue
            inputs = [new.source(n) for p, n in pins.items() if liberty.direction(master, p) == "input"]
            missing = [n for n in inputs if n not in reads_new]
            if missing:
                stack.extend(missing)
                continue
            reads_new[current] = any(reads_new[n] for n in inputs)
            stack.pop()
        return reads_new[net]

    for name, pin, net in endpoints(new, liberty):
        if name in new_cells:
            changed.append((name, pin))
            continue
        old_net = old.cells[name][1].get(pin)
        if old_net is None or reaches_new(net) or new_values.value(net) != old_values.value(old_net):
            changed.append((name, pin))
    for port, way in new.ports.items():
        if way == "output" and new_values.value(port) != old_values.value(port):
            sys.exit(f"eco_cones: output {port} changed, which the layout edit does not handle")
    removed = sorted(name for name, (master, _) in old.cells.items()
                     if liberty.kind(master) == "leaf" and name not in new.cells)
    if removed:
        sys.exit(f"eco_cones: {len(removed)} registers or macros removed, first {removed[0]}")
    if not changed:
        sys.exit("eco_cones: no register input differs between the netlists")

    # clock pins of new registers take a sibling's clock net in the layout
    clock_pins = {}
    for name in new_cells:
        master, pins = new.cells[name]
        if liberty.kind(master) != "leaf" or master not in liberty.sequential:
            sys.exit(f"eco_cones: new instance {name} ({master}) is not a register")
        clock = [p for p in pins if p in ("CLK", "CLK_N")]
        if len(clock) != 1:
            sys.exit(f"eco_cones: new register {name} has no single clock pin")
        clock_pins[name] = clock[0]
    siblings = {}
    for name, pin in clock_pins.items():
        net = new.source(new.cells[name][1][pin])
        siblings[name] = sorted(other for other, (master, pins) in new.cells.items()
                                if other in old.cells and master in liberty.sequential
                                and new.source(pins.get("CLK", "")) == net)
        if not siblings[name]:
            sys.exit(f"eco_cones: new register {name} shares its clock net with no kept register")

    # fan-in cones in the new netlist
    cone = {}
    leaves = set()
    pending = [new.source(new.cells[name][1][pin]) for name, pin in changed if clock_pins.get(name) != pin]
    while pending:
        net = pending.pop()
        if net in ("1'b0", "1'b1") or net in cone:
            continue
        driver = new.driver.get(net)
        if driver is None:
            sys.exit(f"eco_cones: net {net} in a changed cone has no driver")
        name, pin = driver
        if name is None:
            leaves.add(("port", pin))
            continue
        master, pins = new.cells[name]
        if liberty.kind(master) == "leaf":
            if name in new_cells:
                continue
            if liberty.functions.get(master, {}).get(pin, "").strip() == "IQN":
                sys.exit(f"eco_cones: the cone reads the inverted output of {name}, which the layout edit does not handle")
            leaves.add(("cell", f"{name}/{pin}"))
            continue
        cone[net] = name
        for p, n in pins.items():
            if liberty.direction(master, p) == "input":
                pending.append(new.source(n))

    # the layout edit
    def cell_name(name):
        return "eco_" + re.sub(r"[^\w]", "_", name).strip("_")

    def net_ref(net):
        net = new.source(net)
        if net in ("1'b0", "1'b1"):
            sys.exit(f"eco_cones: constant {net} on a cone pin; ties are expected instead")
        driver = new.driver[net]
        name, pin = driver
        if name is None:
            return f"port {pin}"
        if name in new_cells:
            return f"net {{{net}}}"
        if name in cone.values():
            return f"net {cell_name(name)}_{pin}"
        return f"pin {{{name}}} {pin}"

    lines = ["# generated by flow/scripts/eco_cones.py; do not edit", ""]
    ties = []
    logic = []
    for net, name in sorted(cone.items(), key=lambda item: item[1]):
        master, pins = new.cells[name]
        (ties if liberty.kind(master) == "tie" else logic).append(name)
    lines.append("set eco_logic {")
    for name in logic:
        master, pins = new.cells[name]
        connections = []
        for pin, net in sorted(pins.items()):
            way = liberty.direction(master, pin)
            if way == "output":
                connections.append(f"{pin} {{net {cell_name(name)}_{pin}}}")
            elif way == "input":
                connections.append(f"{pin} {{{net_ref(net)}}}")
        lines.append(f"    {{{cell_name(name)} {master} {{{' '.join(connections)}}}}}")
    lines.append("}")
    lines.append("set eco_registers {")
    for name in new_cells:
        master, pins = new.cells[name]
        connections = []
        for pin, net in sorted(pins.items()):
            if pin == clock_pins[name]:
                continue
            way = liberty.direction(master, pin)
            if way == "output":
                connections.append(f"{pin} {{net {{{new.source(net)}}}}}")
            elif way == "input":
                connections.append(f"{pin} {{{net_ref(net)}}}")
        lines.append(f"    {{{{{name}}} {master} {{{' '.join(connections)}}} {{{' '.join('{' + s + '}' for s in siblings[name])}}}}}")
    lines.append("}")
    lines.append("set eco_endpoints {")
    for name, pin in changed:
        if name in new_cells:
            continue
        lines.append(f"    {{{{{name}}} {pin} {{{net_ref(new.cells[name][1][pin])}}}}}")
    lines.append("}")
    # tie cells: one for each pin they drive, as the flow places them
    lines.append("set eco_ties {")
    for name in ties:
        master, pins = new.cells[name]
        output = [p for p, way in liberty.pins[master].items() if way == "output"][0]
        lines.append(f"    {{{cell_name(name)}_{output} {cell_name(name)} {master} {output}}}")
    lines.append("}")
    Path(args.tcl).write_text("\n".join(lines) + "\n")

    # report
    cone_cells = [new.cells[name][0] for name in cone.values()]
    register_cells = [new.cells[name][0] for name in new_cells]
    area = sum(liberty.area.get(master, 0.0) for master in cone_cells + register_cells)
    text = [f"changed endpoints {len(changed)}",
            f"new registers {len(new_cells)}",
            f"cone cells {len(cone_cells)}",
            f"cone leaves {len(leaves)}",
            f"cone and register area {area:.1f} um2",
            f"patch size {len(cone_cells) + len(new_cells)} cells",
            ""]
    text += [f"endpoint {name}/{pin}" + (" (new register)" if name in new_cells else "") for name, pin in changed]
    text += [""] + [f"cells {master} {count}" for master, count in sorted(Counter(cone_cells + register_cells).items())]
    text += [""] + [f"leaf {kind} {name}" for kind, name in sorted(leaves)]
    Path(args.report).write_text("\n".join(text) + "\n")
    print("\n".join(text[:6]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
