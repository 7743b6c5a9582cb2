#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# removal rules by name
NAMED_RULES = [
    ("four-input and, nand, or, nor", r"^sg13g2_(and4|nand4|or4|nor4)_\d+$"),
    ("four-input mux", r"^sg13g2_mux4_\d+$"),
    ("delay cell", r"^sg13g2_dlygate\w*$"),
    ("tri-state driver", r"^sg13g2_(ebufn|einvn)_\d+$"),
    ("bus keeper", r"^sg13g2_sighold$"),
]
WEAKEST_RULE = "weakest drive of a buffer or inverter"


def cell_blocks(text):
    for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text, re.M):
        depth, at = 1, match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, at)
            if brace is None:
                raise SystemExit(f"unbalanced braces in cell {match[1]}")
            depth += 1 if brace[0] == "{" else -1
            at = brace.end()
        yield match[1], text[match.end():at]


def pins(body):
    found = {}
    for match in re.finditer(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body, re.M):
        end = body.find("\n    }", match.end())
        block = body[match.end():end if end > 0 else len(body)]
        direction = re.search(r"direction\s*:\s*\"?(\w+)", block)
        function = re.search(r"function\s*:\s*\"([^\"]*)\"", block)
        found.setdefault(match[1], (direction[1] if direction else "",
                                    function[1].replace(" ", "") if function else ""))
    return found


def is_buffer_or_inverter(body):
    if re.search(r"^\s*(ff|latch|statetable)\s*\(", body, re.M):
        return False
    ports = pins(body)
    inputs = [name for name, (way, _) in ports.items() if way == "input"]
    outputs = [(name, function) for name, (way, function) in ports.items() if way == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return False
    function = re.sub(r"[()]", "", outputs[0][1])
    return function in (inputs[0], f"!{inputs[0]}", f"{inputs[0]}'")


def derive(liberty_files):
    cells = {}
    for path in liberty_files:
        for name, body in cell_blocks(Path(path).read_text(errors="replace")):
            cells.setdefault(name, body)
    if not cells:
        raise SystemExit("no cells found in " + " ".join(map(str, liberty_files)))

    removed = {}
    for reason, pattern in NAMED_RULES:
        hits = [name for name in cells if re.match(pattern, name)]
        if not hits:
            raise SystemExit(f"rule '{reason}' ({pattern}) matches no cell of the kit")
        for name in hits:
            removed.setdefault(name, reason)

    # group the remaining buffers and inverters by family and drop the smallest drive of each
    families = {}
    for name, body in cells.items():
        match = re.match(r"^(.*)_(\d+)$", name)
        if match and name not in removed and is_buffer_or_inverter(body):
            families.setdefault(match[1], []).append((int(match[2]), name))
    if not families:
        raise SystemExit(f"rule '{WEAKEST_RULE}' finds no buffer or inverter family")
    for family in families.values():
        removed.setdefault(min(family)[1], WEAKEST_RULE)

    approved = sorted(set(cells) - set(removed))
    return approved, removed


def main():
    parser = argparse.ArgumentParser(description="Approved cells: the kit's Liberty cells less the removed kinds.")
    parser.add_argument("liberty", nargs="+", help="Liberty files of the standard cells")
    parser.add_argument("--out", default="build/kit", help="output folder")
    args = parser.parse_args()

    approved, removed = derive(args.liberty)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "approved.txt").write_text("".join(f"{name}\n" for name in approved))
    (out / "dont_use.txt").write_text("".join(f"{name}\n" for name in sorted(removed)))
    (out / "removed.txt").write_text("".join(f"{name}\t{removed[name]}\n" for name in sorted(removed)))
    print(f"{len(approved)} approved, {len(removed)} removed: {' '.join(sorted(removed))}")


if __name__ == "__main__":
    sys.exit(main())
