#!/usr/bin/env python3
import argparse
import shutil
import sys
from pathlib import Path

CLEAR_LINE = "      sin_magnitude <= 9'd0;\n"
RUN_LINE = "      sin_magnitude <= quadrant[0] ? far_sine : near_sine;\n"
CLEAR_STUCK = "      sin_magnitude <= 9'd16;\n"
RUN_STUCK = "      sin_magnitude <= (quadrant[0] ? far_sine : near_sine) | 9'd16;\n"

# Bit 4 of the mixer's sin_magnitude stuck at 1. The sign-off forces the
# output of the clear mux, which carries both branches; the other two force
# one branch each.
VARIANTS = {
    "signoff": [(CLEAR_LINE, CLEAR_STUCK), (RUN_LINE, RUN_STUCK)],
    "clear": [(CLEAR_LINE, CLEAR_STUCK)],
    "run": [(RUN_LINE, RUN_STUCK)],
}


def main():
    parser = argparse.ArgumentParser(description="copy the lane's RTL with one mixer mutation")
    parser.add_argument("variant", choices=sorted(VARIANTS))
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("files", nargs="+", type=Path)
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    mixers = [path for path in args.files if path.name == "nco_mixer.sv"]
    if len(mixers) != 1:
        sys.exit("mutant: nco_mixer.sv must be among the files exactly once")

    for path in args.files:
        shutil.copyfile(path, args.out / path.name)

    text = mixers[0].read_text()
    for line, stuck in VARIANTS[args.variant]:
        found = text.count(line)
        if found != 1:
            sys.exit(f"mutant: {line.strip()!r} found {found} times in {mixers[0]}")
        text = text.replace(line, stuck)
    (args.out / "nco_mixer.sv").write_text(text)
    print(f"mutant: {args.variant} written to {args.out / 'nco_mixer.sv'}")


if __name__ == "__main__":
    main()
