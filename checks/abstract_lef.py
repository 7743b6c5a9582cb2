import argparse
import re
import sys
from collections import Counter
from pathlib import Path

from view_timing import netlist_ports


def read_lef(path, macro):
    pins = {}
    obstructions = Counter()
    block = None
    pin = None
    inside = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == macro
            continue
        if not inside:
            continue
        if words[0] == "PIN":
            block, pin = "pin", words[1]
            pins[pin] = Counter()
        elif words[0] == "OBS":
            block = "obs"
        elif words[0] == "END" and len(words) > 1 and words[1] in (pin, macro):
            block = None
            inside = words[1] != macro
        elif words[0] == "END" and block == "obs":
            block = None
        elif words[0] == "LAYER":
            if block is None:
                sys.exit(f"abstract_lef: line {number} of {path} has a layer outside a pin or obstruction")
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON") and block:
            (pins[pin] if block == "pin" else obstructions)[layer] += 1
    return pins, obstructions


def main():
    parser = argparse.ArgumentParser(description="pins, layers and obstructions of a block's abstract")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="pdet")
    parser.add_argument("--supplies", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--free-layer", required=True, help="a layer the block must leave to its parent")
    arguments = parser.parse_args()

    pins, obstructions = read_lef(arguments.lef, arguments.top)
    problems = []
    expected = list(arguments.supplies)
    for port, _, width in netlist_ports(arguments.netlist, arguments.top):
        if width:
            high, low = map(int, re.findall(r"\d+", width))
            expected += [f"{port}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
        else:
            expected.append(port)
    for name in expected:
        if not pins.get(name):
            problems.append(f"port {name} has no pin shape")
    for name in sorted(set(pins) - set(expected)):
        problems.append(f"pin {name} is no port of the netlist")
    if not obstructions:
        problems.append("no obstruction")
    for name, layers in pins.items():
        if arguments.free_layer in layers:
            problems.append(f"pin {name} has {layers[arguments.free_layer]} shapes on {arguments.free_layer}")
    if arguments.free_layer in obstructions:
        problems.append(f"{obstructions[arguments.free_layer]} obstructions on {arguments.free_layer}")

    by_layer = Counter(layer for name, layers in pins.items() if name not in arguments.supplies for layer in layers)
    supplies = Counter(layer for name in arguments.supplies for layer in pins.get(name, {}))
    print(f"abstract_lef: {len(pins)} pins, signal pins on {dict(sorted(by_layer.items()))}, "
          f"supplies on {sorted(supplies)}, obstructions on {sorted(obstructions)}")
    for problem in problems[:20]:
        print(f"abstract_lef: FAIL {problem}")
    if problems:
        sys.exit(1)
    print(f"abstract_lef: passed, nothing on {arguments.free_layer}")


if __name__ == "__main__":
    main()
