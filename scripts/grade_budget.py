#!/usr/bin/env python3
# Failing setup endpoints of a layout at a speed grade's period, by path class
#
# Reads the table that scripts/grade_budget.tcl writes and prints, for each path class, the failing endpoints,
# their worst and total negative slack, and the cells and SLVT share of the class's ten worst paths. Every line of
# the table must parse and fall in a class; a line that does neither stops the script.

import argparse
import re
import sys

# First match wins: (class, start pattern, end pattern), on names with bit indices removed
CLASSES = [
    # Tile
    ("tile: height inputs into beat control", r"^hgt_", r""),
    ("tile: dispatch inputs into the input register", r"^(dsp_|lane_enable|rst_n)", r"^u_input\."),
    ("tile: dispatch inputs into the frame engine", r"^(dsp_|lane_enable)", r"^u_frame_engine\."),
    ("tile: scan inputs", r"^scan_in", r""),
    ("tile: result outputs", r"", r"^(res_|scan_out)"),
    ("tile: lane clock-gate enables (isolation of idle lanes)", r"", r"g_lane\.u_lane\.u_gate_\d\."),
    ("tile: other clock-gate enables", r"", r"u_icg/ENA$"),
    ("tile: lane product into the interval compare", r"g_lane\.u_lane\.", r"g_lane\.u_lane\.(empty_3|lower_3|upper_3)"),
    ("tile: lane operands times reciprocal", r"", r"g_lane\.u_lane\.(entry|exit)_product_2"),
    ("tile: reciprocal into the lane operands", r"^u_reciprocal\.", r"g_lane\.u_lane\."),
    ("tile: lane numerators", r"", r"g_lane\.u_lane\."),
    ("tile: reciprocal", r"", r"^u_reciprocal\."),
    ("tile: segment unit", r"", r"^u_segment\."),
    ("tile: frame multiplier", r"", r"^u_frame_engine\.(g_row\.u_multiplier\.|multiplier|multiplicand)"),
    ("tile: frame engine sums and bounds", r"", r"^u_frame_engine\."),
    ("tile: beat control", r"", r"^u_beat_control\."),
    # Top
    ("top: fill inputs", r"^fill_", r""),
    ("top: ray and pair inputs", r"^(ray_|pair_)", r""),
    ("top: result edge to result outputs", r"^u_result_edge\.", r"^res_"),
    ("top: ready outputs", r"", r"^(ray_ready|pair_ready|fill_ready)"),
    ("top: tiles into the result edge", r"^u_tile", r"^u_result_edge\."),
    ("top: crossbar bank to tile", r"^u_rotation_crossbar\.", r"^u_tile"),
    ("top: rotation crossbar", r"", r"^u_rotation_crossbar\."),
    ("top: SRAM reads", r"u_macro/", r""),
    ("top: SRAM writes", r"", r"u_macro/"),
    ("top: frame store", r"", r"^u_frame_store\."),
    ("top: scheduler gate enables", r"^u_pair_scheduler\.", r"u_icg/ENA$"),
    ("top: other clock-gate enables", r"", r"u_icg/ENA$"),
    ("top: scheduler", r"", r"^u_pair_scheduler\."),
    ("top: broadcast to tiles", r"", r"^u_tile"),
    ("top: other", r"", r""),
]
COMPILED = [(name, re.compile(start), re.compile(end)) for name, start, end in CLASSES]


def plain(name):
    return re.sub(r"\[\d+\]", "", name).replace("\\", "")


def classify(start, end, level):
    for name, start_re, end_re in COMPILED:
        if not name.startswith(level + ":"):
            continue
        if start_re.search(plain(start)) and end_re.search(plain(end)):
            return name
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("--level", choices=["tile", "top"], required=True)
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    header = None
    classes = {}
    with open(args.table) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("# worst"):
                header = line[2:]
                continue
            if line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 7:
                sys.exit(f"{args.table}:{number}: not a budget line")
            slack, start, end, cells, slvt = float(fields[0]), fields[1], fields[2], int(fields[3]), int(fields[4])
            found = classify(start, end, args.level)
            if found is None:
                sys.exit(f"{args.table}:{number}: no class for {start} -> {end}")
            classes.setdefault(found, []).append((slack, cells, slvt, start, end))
    if header is None:
        sys.exit(f"{args.table}: no summary line")

    print(f"{args.title} {header}".strip())
    print(f"{'class':50s} {'ends':>5s} {'WNS ps':>7s} {'TNS ps':>9s} {'cells':>6s} {'SLVT':>5s}  worst path")
    for name, paths in sorted(classes.items(), key=lambda item: min(p[0] for p in item[1])):
        paths.sort()
        worst = paths[:10]
        cells = sum(p[1] for p in worst) / len(worst)
        slvt = sum(p[2] for p in worst) / max(1, sum(p[1] for p in worst))
        print(f"{name:50s} {len(paths):5d} {paths[0][0]:7.1f} {sum(p[0] for p in paths):9.1f} {cells:6.1f} "
              f"{100 * slvt:4.0f}%  {paths[0][3]} -> {paths[0][4]}")
    print(f"{'all':50s} {sum(len(p) for p in classes.values()):5d}")


if __name__ == "__main__":
    main()
