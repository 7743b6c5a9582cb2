import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "checks"))
import scan_shift  # noqa: E402

# Port values of the test modes, as the pdet integration notes give them. Shift holds
# both resets high so that the chains shift from any state.
SHIFT = {"scan_en": 1, "test_mode": 1, "rst_n": 1, "aresetn": 1}
CAPTURE = {"scan_en": 0, "test_mode": 1, "rst_n": 1, "aresetn": 1}
CLOCKS = ["clk", "aclk"]
PERIOD_NS = 40
INPUT_NS = 5
STROBE_NS = 35


def clock_gates(path):
    gates = {}
    cell = None
    pin = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell, pin = match.group(1), None
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*clock_gate_(clock|out)_pin\s*:\s*\"?true\"?\s*;", line)
            if match and cell and pin:
                gates.setdefault(cell, {})[match.group(1)] = pin
    return {cell: (pins["clock"], pins["out"]) for cell, pins in gates.items() if len(pins) == 2}


def drivers(instances, cells):
    found = {}
    for cell, name, pins in instances:
        if cell == "assign":
            found[pins["X"]] = (cell, name, pins)
            continue
        for pin, net in pins.items():
            if cells.get(cell, {}).get(pin, {}).get("direction") == "output":
                found[net] = (cell, name, pins)
    return found


def source_port(net, driven_by, kinds, gates, ports):
    parity = 0
    seen = set()
    while net not in ports:
        if net in seen or net not in driven_by:
            return None, parity
        seen.add(net)
        cell, _, pins = driven_by[net]
        if cell in gates:
            net = pins.get(gates[cell][0])
        elif kinds.get(cell, ("",))[0] == "repeater":
            _, input_pin, _, inverting = kinds[cell]
            net = pins.get(input_pin)
            parity ^= inverting
        else:
            return None, parity
    return net, parity


def quoted(name):
    return '"' + name.replace("\\", "\\\\").replace('"', '\\"') + '"'


def write_stil(path, chains, shift_clock, gate_count):
    scan_ins = [f"scan_in[{k}]" for k, *_ in chains]
    scan_outs = [f"scan_out[{k}]" for k, *_ in chains]
    width = len(chains)
    conditions = lambda values: " ".join(f"{quoted(port)} = {value};" for port, value in values.items())
    lines = ["STIL 1.0;", "", "Header {", '  Title "pdet scan structures";', "}", "", "Signals {"]
    lines += [f"  {quoted(port)} In;" for port in CLOCKS + list(SHIFT)]
    lines += [f"  {quoted(port)} In {{ ScanIn; }}" for port in scan_ins]
    lines += [f"  {quoted(port)} Out {{ ScanOut; }}" for port in scan_outs]
    lines += ["}", "", "SignalGroups {"]
    lines.append(f"  \"_clocks\" = '{' + '.join(quoted(port) for port in CLOCKS)}';")
    lines.append(f"  \"_controls\" = '{' + '.join(quoted(port) for port in SHIFT)}';")
    lines.append(f"  \"_si\" = '{' + '.join(quoted(port) for port in scan_ins)}' {{ ScanIn; }}")
    lines.append(f"  \"_so\" = '{' + '.join(quoted(port) for port in scan_outs)}' {{ ScanOut; }}")
    lines += ["}", "", "Timing {", '  WaveformTable "_shift" {', f"    Period '{PERIOD_NS}ns';", "    Waveforms {",
              f"      \"_clocks\" {{ 0P {{ '0ns' D/U; '{PERIOD_NS // 2}ns' D; }} }}",
              f"      \"_controls\" {{ 01 {{ '0ns' D/U; }} }}",
              f"      \"_si\" {{ 01 {{ '{INPUT_NS}ns' D/U; }} }}",
              f"      \"_so\" {{ LHX {{ '0ns' X; '{STROBE_NS}ns' L/H/X; }} }}",
              "    }", "  }", "}", "", "ScanStructures {"]
    for k, length, parity, order in chains:
        lines += [f'  ScanChain "chain{k}" {{', f"    ScanLength {length};", f"    ScanIn {quoted(f'scan_in[{k}]')};",
                  f"    ScanOut {quoted(f'scan_out[{k}]')};", f"    ScanInversion {parity};",
                  f"    ScanMasterClock {quoted(shift_clock[k])};", "    ScanCells"]
        lines += [f"      {quoted(name)}" for name in order]
        lines += ["    ;", "  }"]
    lines += ["}", "", "Procedures {", '  "load_unload" {', '    W "_shift";',
              f"    C {{ {conditions(SHIFT)} \"_clocks\" = 00; }}",
              f"    Shift {{ V {{ \"_si\" = {'#' * width}; \"_so\" = {'#' * width}; \"_clocks\" = PP; }} }}",
              "  }", '  "capture" {', '    W "_shift";',
              f"    Ann {{* {gate_count} clock gates: with scan_en low each passes the capture pulse only while"
              " its functional enable, which chain flops drive, is high *}",
              f"    C {{ {conditions(CAPTURE)} }}",
              '    V { "_clocks" = PP; }', "  }", "}", ""]
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="scan structures of a stitched netlist as STIL")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--top", default="pdet")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    cells = scan_shift.read_liberty(arguments.liberty)
    kinds = scan_shift.classify(cells)
    kinds["assign"] = ("repeater", "A", "X", 0)
    gates = clock_gates(arguments.liberty)
    if not gates:
        sys.exit(f"scan_stil: {arguments.liberty} has no clock gate cell")
    instances = scan_shift.read_netlist(arguments.netlist, arguments.top)
    chains, problems, flop_count = scan_shift.trace(instances, kinds, arguments.chains)
    pins_of = {name: pins for cell, name, pins in instances}
    driven_by = drivers(instances, cells)

    # clock and shift enable of every chain flop, traced back to a port
    shift_clock = {}
    for k, _, _, order in chains:
        clocks = defaultdict(int)
        for name in order:
            port, parity = source_port(pins_of[name].get("CLK"), driven_by, kinds, gates, CLOCKS)
            clocks[(port, parity)] += 1
            enable, inverting = source_port(pins_of[name].get("SCE"), driven_by, kinds, gates, ["scan_en"])
            if enable is None or inverting:
                problems.append(f"chain {k}: the shift enable of {name} does not follow scan_en")
                break
        if len(clocks) != 1 or next(iter(clocks))[0] is None or next(iter(clocks))[1]:
            listed = ", ".join(f"{count} on {port or 'no port'}{' inverted' if parity else ''}"
                               for (port, parity), count in clocks.items())
            problems.append(f"chain {k} is not clocked by one clock port on its rising edge: {listed}")
            continue
        shift_clock[k] = next(iter(clocks))[0]

    for problem in problems:
        print(f"scan_stil: {problem}")
    if problems or len(chains) != arguments.chains:
        sys.exit(1)
    gate_count = sum(1 for cell, _, _ in instances if cell in gates)
    if not gate_count:
        sys.exit("scan_stil: the netlist has no clock gate")
    write_stil(arguments.out, chains, shift_clock, gate_count)
    for k, length, parity, _ in chains:
        print(f"scan_stil: chain {k} scan_in[{k}] to scan_out[{k}] clock {shift_clock[k]} length {length}"
              f"{' inverting' if parity else ''}")
    print(f"scan_stil: {sum(c[1] for c in chains)} of {flop_count} scan flops on {len(chains)} chains, in {arguments.out}")


if __name__ == "__main__":
    main()
