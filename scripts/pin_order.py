#!/usr/bin/env python3
# Pin order of a level's edges

import argparse
import re
import sys
from pathlib import Path

EDGES = ("north", "east", "south", "west")
PIN = re.compile(r"^\s*- (\S+) \+ NET (\S+)(.*?);\s*$", re.M | re.S)
LAYER = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PLACED = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")


def read_pins(path):
    text = Path(path).read_text(errors="replace")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    if not units or not die or not section or not design:
        raise SystemExit(f"pin_order: {path} has no design name, units, die area or pin section")
    scale = float(units.group(1))
    die = [int(value) / scale for value in die.groups()]

    # Read every signal pin's layer and placed point, and count the supply pins that are left out
    pins = []
    supplies = 0
    entries = PIN.findall(section.group(2))
    if len(entries) != int(section.group(1)):
        raise SystemExit(f"pin_order: read {len(entries)} of the {section.group(1)} pins that {path} declares")
    for name, _net, body in entries:
        if re.search(r"\+ USE (POWER|GROUND)", body):
            supplies += 1
            continue
        layers = LAYER.findall(body)
        placed = PLACED.search(body)
        if not layers or not placed:
            raise SystemExit(f"pin_order: pin {name} has no shape or no placed point")
        if placed.group(3) != "N":
            raise SystemExit(f"pin_order: pin {name} is placed in orientation {placed.group(3)}, which is not read")
        layer, x0, y0, x1, y1 = layers[0]
        x = (int(placed.group(1)) + (int(x0) + int(x1)) / 2) / scale
        y = (int(placed.group(2)) + (int(y0) + int(y1)) / 2) / scale
        pins.append((name, layer, x, y))
    return design.group(1), die, pins, supplies


def edge_of(die, x, y):
    distance = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distance, key=distance.get)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="the level's final DEF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design, die, pins, supplies = read_pins(args.def_path)
    if not pins:
        raise SystemExit(f"pin_order: no signal pins in {args.def_path}")
    print(f"pin_order: {len(pins)} signal pins and {supplies} supply pins read from {args.def_path}")

    # Order each edge from its west or south end
    edges = {edge: [] for edge in EDGES}
    for name, layer, x, y in pins:
        edge = edge_of(die, x, y)
        along = x if edge in ("north", "south") else y
        edges[edge].append((along, name, layer, x, y))
    lines = [f"# Signal pins of {design}, die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um",
             "# North and south edges run west to east, east and west edges south to north",
             "edge order pin layer x_um y_um"]
    for edge in EDGES:
        for order, (_, name, layer, x, y) in enumerate(sorted(edges[edge])):
            lines.append(f"{edge} {order} {name} {layer} {x:.3f} {y:.3f}")
        print(f"pin_order: {edge} edge {len(edges[edge])} pins")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"pin_order: written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
