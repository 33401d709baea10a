#!/usr/bin/env python3
# Stage timing of every mode and corner, gathered from one report each: the worst figures first, then each part's

import argparse
import re
import sys
from pathlib import Path

FIGURES = (("worst slack max", min), ("tns max", min), ("worst slack min", min))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="the gathered report; its parts are OUT.MODE_CORNER")
    parser.add_argument("--parts", nargs="+", required=True, help="MODE_CORNER names of the parts")
    args = parser.parse_args()

    values = {name: [] for name, _ in FIGURES}
    lines = []
    ends = []
    for part in args.parts:
        path = Path(f"{args.out}.{part}")
        if not path.is_file():
            sys.exit(f"FAIL timing report {path} is missing")
        text = path.read_text()
        for name, _ in FIGURES:
            found = re.search(rf"^{name} (\S+)$", text, re.M)
            if not found:
                sys.exit(f"FAIL {path}: no line '{name}'")
            values[name].append(float(found.group(1)))
            lines.append(f"{part}: {name} {found.group(1)}")
        end_path = Path(f"{path}.ends")
        if not end_path.is_file():
            sys.exit(f"FAIL {end_path} is missing")
        ends.append(f"# {part}\n" + end_path.read_text())
    summary = [f"{name} {pick(values[name]):.1f}" for name, pick in FIGURES]
    Path(args.out).write_text("\n".join(summary + lines) + "\n")
    Path(f"{args.out}.ends").write_text("\n".join(ends))


if __name__ == "__main__":
    main()
