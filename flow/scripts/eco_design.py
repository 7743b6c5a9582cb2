#!/usr/bin/env python3
"""design.json of the ECO: the release's, with the RTL and bench of the patched copy.

The patch's own test runs first in the run of a test of the release that prints the same
figure, so that the figure is read from their run only when both pass. The bench allows
twelve runs, and the release has twelve.
"""

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", type=Path)
    parser.add_argument("--source", required=True, help="folder of the patched copy, from the project's root")
    parser.add_argument("--test", help="the patch's test")
    parser.add_argument("--ahead-of", help="the release's test whose run it joins")
    parser.add_argument("--plusargs", default="", help="plusargs added to that run")
    parser.add_argument("--locked-bench", action="store_true",
                        help="the release's own bench and cases on the patched RTL")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    design = json.loads(args.design.read_text())

    design["files"] = [f"{args.source}/{name}" for name in design["files"]]
    bench = design["bench"]
    if not args.locked_bench:
        bench["files"] = [f"{args.source}/{name}" for name in bench["files"]]
    missing = [name for name in design["files"] + bench["files"] if not Path(name).is_file()]
    if missing:
        sys.exit(f"eco_design: {len(missing)} patched files missing, first {missing[0]}")

    runs = bench["plusargs"]
    if args.test:
        joined = f"+test={args.ahead_of}"
        if joined not in runs:
            sys.exit(f"eco_design: no run {joined}")
        runs[runs.index(joined)] = " ".join(filter(None, [f"+test={args.test}+{args.ahead_of}", args.plusargs]))
    if len(runs) > 12:
        sys.exit(f"eco_design: {len(runs)} runs, the bench allows twelve")
    cases = f"{args.source}/tests/cases"
    if Path(cases).is_dir() and not args.locked_bench:
        bench["data"] = bench.get("data", []) + [cases]
    args.out.write_text(json.dumps(design, indent=2) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
