import argparse
import os
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[().,;{}\[\]:=#~!]")


def read_liberty(path):
    cells = {}
    cell = None
    pin = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = cells.setdefault(match.group(1), {})
                pin = None
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match and cell is not None:
                pin = cell.setdefault(match.group(1), {"direction": None, "function": None})
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?\s*;", line)
            if match and pin is not None:
                pin["direction"] = match.group(1)
                continue
            match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"\s*;", line)
            if match and pin is not None:
                pin["function"] = match.group(1).replace(" ", "")
    return cells


def classify(cells):
    kinds = {}
    for name, pins in cells.items():
        inputs = [p for p, v in pins.items() if v["direction"] == "input"]
        outputs = [p for p, v in pins.items() if v["direction"] == "output"]
        if "SCD" in pins and "SCE" in pins and "Q" in pins:
            kinds[name] = ("flop", "SCD", "Q", 0)
        elif len(inputs) == 1 and len(outputs) == 1:
            function = (pins[outputs[0]]["function"] or "").replace("(", "").replace(")", "")
            if function == inputs[0]:
                kinds[name] = ("repeater", inputs[0], outputs[0], 0)
            elif function in ("!" + inputs[0], inputs[0] + "'"):
                kinds[name] = ("repeater", inputs[0], outputs[0], 1)
    return kinds


def plain(name):
    return name.lstrip("\\").replace("\\", "")


def read_netlist(path, top):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
    tokens = TOKEN.findall(text)
    instances = []
    position = 0
    inside = False
    while position < len(tokens):
        token = tokens[position]
        if not inside:
            if token == "module" and position + 1 < len(tokens) and plain(tokens[position + 1]) == top:
                inside = True
                position = tokens.index(";", position) + 1
                continue
            position += 1
            continue
        if token == "endmodule":
            break
        if token == "assign":
            end = tokens.index(";", position)
            statement = tokens[position + 1:end]
            if len(statement) != 3 or statement[1] != "=":
                raise SystemExit(f"scan_shift: cannot follow assign {' '.join(statement)} in {path}")
            instances.append(("assign", f"assign {plain(statement[0])}", {"A": plain(statement[2]), "X": plain(statement[0])}))
            position = end + 1
            continue
        if token in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
            while tokens[position] != ";":
                position += 1
            position += 1
            continue
        cell = token
        name = plain(tokens[position + 1])
        position += 2
        if tokens[position] == "#":
            raise SystemExit(f"scan_shift: instance {name} has parameters, which the tracer does not follow")
        if tokens[position] != "(":
            raise SystemExit(f"scan_shift: cannot read instance {name} of {cell} in {path}")
        position += 1
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != ".":
                raise SystemExit(f"scan_shift: instance {name} connects by order, which the tracer does not follow")
            pin = tokens[position + 1]
            position += 3
            depth = 1
            net = []
            while depth:
                if tokens[position] == "(":
                    depth += 1
                elif tokens[position] == ")":
                    depth -= 1
                    if not depth:
                        break
                net.append(tokens[position])
                position += 1
            position += 1
            if len(net) == 1:
                pins[pin] = plain(net[0])
        if tokens[position + 1] != ";":
            raise SystemExit(f"scan_shift: instance {name} of {cell} does not end with a semicolon")
        position += 2
        instances.append((cell, name, pins))
    if not inside:
        raise SystemExit(f"scan_shift: module {top} is not in {path}")
    return instances


def trace(instances, kinds, chain_count):
    loads = defaultdict(list)
    flops = {}
    for cell, name, pins in instances:
        kind = kinds.get(cell)
        if kind is None:
            continue
        role, input_pin, output_pin, inverting = kind
        if input_pin in pins:
            loads[pins[input_pin]].append((role, name, pins.get(output_pin), inverting))
        if role == "flop":
            flops[name] = pins

    # scan inputs and scan_out ports seen from a net through repeaters
    def reach(net):
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, parity = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            match = re.fullmatch(r"scan_out\[(\d+)\]", net)
            if match:
                found.append(("port", int(match.group(1)), parity))
            for role, name, output, inverting in loads.get(net, []):
                if role == "flop":
                    found.append(("flop", name, parity))
                elif output is not None:
                    stack.append((output, parity ^ inverting))
        return found

    chains = []
    problems = []
    on_chain = set()
    for k in range(chain_count):
        order = []
        parity = 0
        net = f"scan_in[{k}]"
        while True:
            found = reach(net)
            where = f"after {order[-1]}" if order else f"at scan_in[{k}]"
            if not found:
                problems.append(f"chain {k} breaks {where}, where no scan input or scan_out follows")
                order = None
                break
            if len(found) > 1:
                listed = ", ".join(f"{kind} {item}" for kind, item, _ in found[:4])
                problems.append(f"chain {k} forks {where} into {len(found)} branches: {listed}")
                order = None
                break
            kind, item, inverting = found[0]
            parity ^= inverting
            if kind == "port":
                if item != k:
                    problems.append(f"chain {k} {where} ends on scan_out[{item}]")
                    order = None
                break
            if item in on_chain:
                problems.append(f"chain {k} {where} comes back to {item}")
                order = None
                break
            on_chain.add(item)
            order.append(item)
            net = flops[item].get("Q")
            if net is None:
                problems.append(f"chain {k} stops at {item}, whose Q is unconnected")
                order = None
                break
        if order is not None:
            chains.append((k, len(order), parity, order))
    off_chain = sorted(set(flops) - on_chain)
    if off_chain and not problems:
        problems.append(f"{len(off_chain)} scan flops are on no chain, {off_chain[0]} among them")
    return chains, problems, len(flops)


def read_report(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"chain (\d+) clock (\S+) length (\d+) first (\S+) last (\S+)", line)
            if match:
                chains[int(match.group(1))] = (int(match.group(3)), plain(match.group(4)), plain(match.group(5)))
    return chains


def main():
    parser = argparse.ArgumentParser(description="trace the scan chains of a netlist for the shift simulation")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--top", default="pdet")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--report", help="chain report of the stitching step, compared with the trace")
    parser.add_argument("--out", required=True, help="lengths and inversions for the bench")
    parser.add_argument("--order", help="every chain's flops in shift order")
    arguments = parser.parse_args()

    kinds = classify(read_liberty(arguments.liberty))
    kinds["assign"] = ("repeater", "A", "X", 0)
    if not any(kind[0] == "flop" for kind in kinds.values()):
        sys.exit(f"scan_shift: {arguments.liberty} has no scan flop")
    instances = read_netlist(arguments.netlist, arguments.top)
    chains, problems, flop_count = trace(instances, kinds, arguments.chains)

    # the stitching step's own account
    if arguments.report:
        if not os.path.isfile(arguments.report):
            sys.exit(f"scan_shift: chain report {arguments.report} not found")
        report = read_report(arguments.report)
        if sorted(report) != list(range(arguments.chains)):
            problems.append(f"{arguments.report} lists chains {sorted(report)}, not 0 to {arguments.chains - 1}")
        for k, length, _, order in chains:
            first, last = (order[0], order[-1]) if order else ("-", "-")
            if k in report and report[k] != (length, first, last):
                problems.append(f"chain {k} traces as {length} flops from {first} to {last}, "
                                f"the report gives {report[k][0]} from {report[k][1]} to {report[k][2]}")

    for k, length, parity, order in chains:
        print(f"scan_shift: chain {k} length {length}{' inverting' if parity else ''} first {order[0]} last {order[-1]}"
              if order else f"scan_shift: chain {k} is empty")
    print(f"scan_shift: {flop_count} scan flops, {sum(c[1] for c in chains)} on {len(chains)} traced chains")
    if not arguments.report:
        print("scan_shift: no chain report given, the lengths rest on the trace alone")
    for problem in problems:
        print(f"scan_shift: {problem}")
    if problems:
        sys.exit(1)
    with open(arguments.out, "w") as handle:
        for k, length, parity, _ in chains:
            handle.write(f"{k} {length} {parity}\n")
    if arguments.order:
        with open(arguments.order, "w") as handle:
            for k, _, _, order in chains:
                handle.writelines(f"{k} {position} {name}\n" for position, name in enumerate(order))


if __name__ == "__main__":
    main()
