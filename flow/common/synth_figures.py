#!/usr/bin/env python3
# Synthesized netlist figures

import argparse
import collections
import glob
import gzip
import json
import os
import re

LIB_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")


def cell_areas():
    areas = {}
    paths = glob.glob(os.path.join(LIB_DIR, "asap7sc7p5t_*_SS_nldm_*.lib*"))
    paths += glob.glob(os.path.join(LIB_DIR, "fakeram*.lib"))
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            name = None
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    name = found.group(1)
                    continue
                found = re.match(r"\s*area\s*:\s*([\d.]+)", line)
                if found and name and name not in areas:
                    areas[name] = float(found.group(1))
    return areas


def count_cells(netlist):
    counts = collections.Counter()
    pattern = re.compile(r"^\s*(\w+_ASAP7_75t_\w+|fakeram\w+)\s+\\?\S+\s*\(")
    with open(netlist) as handle:
        for line in handle:
            found = pattern.match(line)
            if found:
                counts[found.group(1)] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--json", help="write the figures here too")
    args = parser.parse_args()

    areas = cell_areas()
    counts = count_cells(args.netlist)
    if not counts:
        raise SystemExit(f"no cells found in {args.netlist}")
    missing = sorted(name for name in counts if name not in areas)
    if missing:
        raise SystemExit(f"no Liberty area for {', '.join(missing)}")

    # Keep the memories apart from the standard cells
    macros = {name: n for name, n in counts.items() if name.startswith("fakeram")}
    for name in macros:
        del counts[name]

    # Sum cells, registers and threshold flavours
    cells = sum(counts.values())
    flops = sum(n for name, n in counts.items() if re.match(r"(DFF|SDF)", name))
    gates = sum(n for name, n in counts.items() if name.startswith("ICG"))
    slvt = sum(n for name, n in counts.items() if name.endswith("_SL"))
    area = sum(areas[name] * n for name, n in counts.items())
    figures = {
        "cells": cells,
        "flops": flops,
        "clock_gates": gates,
        "area_um2": round(area, 3),
        "flop_area_um2": round(sum(areas[k] * n for k, n in counts.items() if re.match(r"(DFF|SDF)", k)), 3),
        "slvt_cells": slvt,
        "slvt_share_pct": round(100.0 * slvt / cells, 2),
        "macros": sum(macros.values()),
        "macro_area_um2": round(sum(areas[k] * n for k, n in macros.items()), 3),
    }
    for name, value in figures.items():
        print(f"{name:16s} {value}")
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(figures, handle, indent=1)


if __name__ == "__main__":
    main()
