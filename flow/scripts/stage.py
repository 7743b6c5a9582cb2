#!/usr/bin/env python3
import argparse
import hashlib
import os
import subprocess
import sys
import time
from pathlib import Path


def digest(paths, command, variables):
    total = hashlib.sha256()
    total.update(" ".join(command).encode())
    for name in sorted(variables):
        total.update(f"{name}={os.environ.get(name, '')}".encode())
    for path in sorted(set(paths)):
        file = Path(path)
        if not file.is_file():
            raise SystemExit(f"stage input {path} is missing")
        total.update(str(file.resolve()).encode())
        with file.open("rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                total.update(block)
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Runs a stage unless the content of its inputs is unchanged.")
    parser.add_argument("name")
    parser.add_argument("--stamps", required=True, help="folder of the stamp files")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="+", required=True)
    parser.add_argument("--variables", nargs="*", default=[], help="environment variables that count as inputs")
    words = sys.argv[1:]
    if "--" not in words or words.index("--") == len(words) - 1:
        parser.error("give the command after --")
    split = words.index("--")
    args = parser.parse_args(words[:split])
    command = words[split + 1:]

    stamp = Path(args.stamps) / f"{args.name}.sha256"
    expected = digest(args.inputs, command, args.variables)
    if stamp.is_file() and stamp.read_text().strip() == expected and all(map(os.path.exists, args.outputs)):
        print(f"{args.name}: inputs unchanged, kept")
        return 0

    stamp.unlink(missing_ok=True)
    for path in args.outputs:
        Path(path).unlink(missing_ok=True)
    start = time.time()
    result = subprocess.run(command)
    elapsed = time.time() - start
    if result.returncode:
        print(f"{args.name}: failed after {elapsed:.0f} s", file=sys.stderr)
        return result.returncode
    missing = [path for path in args.outputs if not os.path.exists(path)]
    if missing:
        print(f"{args.name}: did not write {' '.join(missing)}", file=sys.stderr)
        return 1
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(expected + "\n")
    print(f"{args.name}: done in {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
