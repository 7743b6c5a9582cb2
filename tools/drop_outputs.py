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
    parser.add_argument("--keep-instance", action="append", default=[], metavar="NAME",
                        help="an instance that stays although its name starts with PREFIX, such as a used spare")
    parser.add_argument("--rename", action="append", default=[], metavar="OLD=NEW",
                        help="an instance renamed in the copy, such as a used spare flop after its register")
    parser.add_argument("--used", metavar="FILE",
                        help="an ECO's record of used spares: 'spare NAME ...' lines are kept, and "
                             "with --names, 'register SPARE REGISTER' lines name a spare flop after its register")
    parser.add_argument("--names", metavar="NETLIST", help="the synthesized netlist that names the registers")
    args = parser.parse_args()
    if args.used:
        names = ""
        if args.names:
            with open(args.names) as source:
                names = source.read()
        for line in open(args.used):
            fields = line.split()
            if fields[:1] == ["spare"]:
                args.keep_instance.append(fields[1])
            elif fields[:1] == ["register"] and args.names:
                found = sorted(set(re.findall(rf"^\s*\w+\s+\\?({re.escape(fields[2])}\$\w+)\s", names, re.MULTILINE)))
                if len(found) != 1:
                    fail(f"{args.names} names register {fields[2]} {len(found)} times, once expected")
                args.rename.append(f"{fields[1]}={found[0]}")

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
        instance = re.compile(rf"^\s*\w+\s+\\?({re.escape(args.drop_instances)}\S*)\s*\(.*?\);\s*$",
                              re.MULTILINE | re.DOTALL)
        keep = set(args.keep_instance)
        kept = set()
        outputs = {}

        def drop(match):
            if match[1] in keep:
                kept.add(match[1])
                return match[0]
            for pin, net in re.findall(r"\.(Q|Q_N|Y|X|L_LO|L_HI)\s*\(\s*(\S+?)\s*\)", match[0]):
                outputs[net] = "1'b1" if pin == "L_HI" else "1'b0"
            return ""

        body, dropped = instance.subn(drop, body)
        dropped -= len(kept)
        if not dropped:
            fail(f"{args.netlist} has no instance named {args.drop_instances}* to leave out")
        if kept != keep:
            fail(f"{args.netlist} has no instance {sorted(keep - kept)[0]} to keep")
        # A spare flop's output still reaches the scan data pin of the next flop in its
        # chain, held low, as scan_en at 0 leaves it unread. A tie that still reaches a kept
        # spare holds its value.
        held = sorted(net for net in outputs if re.search(rf"\(\s*{re.escape(net)}\s*\)", body))
        body += "".join(f"  assign {net} = {outputs[net]};\n" for net in held)
        print(f"drop_outputs: left out {dropped} instances named {args.drop_instances}*, kept {len(kept)}, "
              f"held {len(held)} of their outputs at their value")

    # renamed instances
    for pair in args.rename:
        old, _, new = pair.partition("=")
        if not old or not new:
            fail(f"--rename {pair} is not OLD=NEW")
        pattern = re.compile(rf"^(\s*\w+\s+)\\?{re.escape(old)}(\s+|\s*\()", re.MULTILINE)
        body, count = pattern.subn(lambda match: f"{match[1]}\\{new} {match[2].lstrip()}", body)
        if count != 1:
            fail(f"{args.netlist} holds instance {old} {count} times, once expected")
        print(f"drop_outputs: instance {old} is named {new} in the copy")

    with open(args.output, "w") as target:
        target.write(text[:start.end()])
        target.write(",\n    ".join(ports))
        target.write(body)
        target.write(text[body_end:])


if __name__ == "__main__":
    main()
