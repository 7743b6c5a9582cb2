import argparse
import re
import sys
from pathlib import Path

KINDS = ("input_setup", "input_hold", "output_setup", "output_hold")


def netlist_ports(netlist, top):
    text = Path(netlist).read_text()
    match = re.search(r"\bmodule\s+\\?" + re.escape(top) + r"\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S)
    if not match:
        sys.exit(f"module {top} is not in {netlist}")
    ports = [name.strip() for name in match.group(1).split(",")]
    declarations = {}
    for direction, width, name in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", match.group(2), re.M):
        declarations[name] = (direction, width)
    missing = [port for port in ports if port not in declarations]
    if missing or not ports:
        sys.exit(f"ports without a declaration in {netlist}: {' '.join(missing) or 'no ports'}")
    return [(port, *declarations[port]) for port in ports]


def wrapper(netlist, top, model_top, instance, out):
    ports = netlist_ports(netlist, top)
    lines = [f"module {model_top} ({', '.join(port for port, _, _ in ports)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{port};" for port, direction, width in ports]
    lines.append(f"  {top} {instance} ({', '.join(f'.{port}({port})' for port, _, _ in ports)});")
    lines.append("endmodule")
    Path(out).write_text("\n".join(lines) + "\n")


def read_report(path):
    figures = {}
    if not Path(path).is_file():
        sys.exit(f"view_timing: report {path} not found")
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if len(words) == 3 and words[0] in KINDS and words[2] == "none":
            figures[(words[0], words[1])] = None
            continue
        if len(words) != 5 or words[0] not in KINDS:
            sys.exit(f"view_timing: cannot read line {number} of {path}: {line}")
        try:
            figures[(words[0], words[1])] = (words[2], float(words[3]), float(words[4]))
        except ValueError:
            sys.exit(f"view_timing: cannot read line {number} of {path}: {line}")
    if not figures:
        sys.exit(f"view_timing: {path} is empty")
    return figures


def compare(flat_path, model_path, label, absolute, relative, judged, by_slack=False):
    flat = read_report(flat_path)
    model = read_report(model_path)
    failures = []
    worst = {kind: None for kind in KINDS}
    worst_slack = {kind: None for kind in KINDS}
    compared = 0
    for key in sorted(set(flat) | set(model)):
        kind, port = key
        ours, theirs = flat.get(key), model.get(key)
        if ours is None and theirs is None:
            continue
        if ours is None or theirs is None:
            failures.append(f"{kind} {port}: no arc in {'flat timing' if ours is None else 'the model'}")
            continue
        if ours[0] != theirs[0]:
            failures.append(f"{kind} {port}: clock {ours[0]} flat, {theirs[0]} in the model")
            continue
        compared += 1
        difference = theirs[1] - ours[1]
        slack = theirs[2] - ours[2]
        limit = max(absolute, relative * abs(ours[1]))
        if worst[kind] is None or abs(difference) > abs(worst[kind][1]):
            worst[kind] = (port, difference, ours[1], theirs[1])
        if worst_slack[kind] is None or abs(slack) > abs(worst_slack[kind][1]):
            worst_slack[kind] = (port, slack)
        if judged and not by_slack and abs(difference) > limit:
            failures.append(f"{kind} {port}: {theirs[1]:.4f} ns in the model against {ours[1]:.4f} flat, "
                            f"{1000 * difference:+.1f} ps beyond {1000 * limit:.1f}")
        # With a driving cell, the driver's delay into the port's load is part of the arc as
        # the SoC reads it, and only the slack holds it.
        if judged and by_slack and abs(slack) > limit:
            failures.append(f"{kind} {port}: slack {theirs[2]:.4f} ns in the model against {ours[2]:.4f} flat, "
                            f"{1000 * slack:+.1f} ps beyond {1000 * limit:.1f}")
    print(f"view_timing {label}: {compared} port arcs compared{'' if judged else ', measured only'}, "
          f"worst model minus flat:")
    for kind in KINDS:
        if worst[kind] is None:
            print(f"view_timing {label}:   {kind:13} none")
            failures.append(f"{kind}: no port arc at all")
        else:
            port, difference, ours, theirs = worst[kind]
            print(f"view_timing {label}:   {kind:13} {1000 * difference:+7.1f} ps at {port} "
                  f"(flat {ours:.4f} ns, model {theirs:.4f} ns), "
                  f"slack {1000 * worst_slack[kind][1]:+7.1f} ps at {worst_slack[kind][0]}")
    for failure in failures[:40]:
        print(f"view_timing {label}: FAIL {failure}")
    if len(failures) > 40:
        print(f"view_timing {label}: FAIL and {len(failures) - 40} more")
    verdict = "passed" if judged else "every arc on both sides, differences not judged"
    print(f"view_timing {label}: {'FAILED' if failures else verdict}")
    return not failures


def main():
    parser = argparse.ArgumentParser(description="hold a timing model to flat timing of the routed block")
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("wrapper", help="a top with one instance of the model, for the model's timing")
    make.add_argument("--netlist", required=True)
    make.add_argument("--top", required=True)
    make.add_argument("--model-top", required=True)
    make.add_argument("--instance", required=True)
    make.add_argument("--out", required=True)
    check = commands.add_parser("compare", help="compare the port figures of both sides")
    check.add_argument("--flat", required=True)
    check.add_argument("--model", required=True)
    check.add_argument("--label", required=True)
    check.add_argument("--absolute-ps", type=float, default=10.0)
    check.add_argument("--relative-pct", type=float, default=2.0)
    check.add_argument("--measure-only", action="store_true", help="print the differences without judging them")
    check.add_argument("--by-slack", action="store_true", help="judge the slack of each arc, not its figure")
    arguments = parser.parse_args()

    if arguments.command == "wrapper":
        wrapper(arguments.netlist, arguments.top, arguments.model_top, arguments.instance, arguments.out)
    elif not compare(arguments.flat, arguments.model, arguments.label, arguments.absolute_ps / 1000,
                     arguments.relative_pct / 100, not arguments.measure_only, arguments.by_slack):
        sys.exit(1)


if __name__ == "__main__":
    main()
