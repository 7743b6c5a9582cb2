import argparse
import re
import sys


def fail(message):
    print(f"drop_outputs: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(
        description="Copy a flat netlist with outputs of its top module turned into inner wires."
    )
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("--drop-instances", metavar="PREFIX",
                        help="instances whose names start with PREFIX are left out, such as spare cells")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    # module header
    start = re.search(rf"^module\s+{re.escape(args.top)}\s*\(", text, re.MULTILINE)
    if start is None:
        fail(f"module {args.top} not found in {args.netlist}")
    header_end = text.find(");", start.end())
    body_end = text.find("endmodule", header_end)
    if header_end < 0 or body_end < 0:
        fail(f"module {args.top} in {args.netlist} is not closed")
    ports = [port.strip() for port in text[start.end():header_end].split(",")]
    body = text[header_end:body_end]

    # ports to wires
    for port in args.port:
        if ports.count(port) != 1:
            fail(f"{args.netlist} lists port {port} of {args.top} {ports.count(port)} times")
        ports.remove(port)
        declaration = re.compile(
            rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", re.MULTILINE
        )
        # a netlist that declares the port's wire as well only loses the output line
        wire = re.compile(rf"^\s*wire\s+(?:\[[^\]]*\]\s*)?{re.escape(port)}\s*;", re.MULTILINE)
        wires = len(wire.findall(body))
        if wires > 1:
            fail(f"{args.netlist} declares wire {port} of {args.top} {wires} times")
        body, count = declaration.subn("" if wires else rf"\g<1>wire\g<2>{port};", body)
        if count != 1:
            fail(f"{args.netlist} declares output {port} of {args.top} {count} times")

    # spare cells, which have no partner in the RTL
    if args.drop_instances:
        instance = re.compile(rf"^\s*\w+\s+\\?{re.escape(args.drop_instances)}\S*\s*\(.*?\);\s*$",
                              re.MULTILINE | re.DOTALL)
        outputs = set()
        for match in instance.finditer(body):
            outputs.update(re.findall(r"\.(?:Q|Q_N|Y|X|L_LO|L_HI)\s*\(\s*(\S+?)\s*\)", match[0]))
        body, dropped = instance.subn("", body)
        if not dropped:
            fail(f"{args.netlist} has no instance named {args.drop_instances}*")
        # A spare flop's output still reaches the scan data pin of the next flop in its
        # chain; held low, as scan_en at 0 leaves it unread.
        held = sorted(net for net in outputs if re.search(rf"\(\s*{re.escape(net)}\s*\)", body))
        body += "".join(f"  assign {net} = 1'b0;\n" for net in held)
        print(f"drop_outputs: left out {dropped} instances named {args.drop_instances}*, held {len(held)} of their outputs low")

    with open(args.output, "w") as target:
        target.write(text[:start.end()])
        target.write(",\n    ".join(ports))
        target.write(body)
        target.write(text[body_end:])


if __name__ == "__main__":
    main()
