#!/usr/bin/env python3
# Shell tile outline

import argparse
import importlib.util
import json
import math
import os
from pathlib import Path

# Kit geometry, in um
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
TAP_AREA = 0.108 * ROW_HEIGHT
TAP_PITCH = 25.0

# Growth of cell area from the synthesized netlist to the routed tile. The
# layout share, taps aside, is the 7% that the routed tile measured with
# every cell kept at its synthesized Vt.
SCAN_GROWTH_PER_FLOP = 0.0729
LAYOUT_GROWTH = 0.07

# Aim half a point under the 68% limit, so that a run whose repair adds a
# little more area still passes
TARGET_UTILIZATION = 0.675
MARGIN_ROWS = 2

# The tile's height is held at the outline of the RTL freeze (89.1 um, 326
# rows in the core): the top stacks two tiles, the SRAM spine and its bands in
# a die height of 313.2 um, with about a micron to spare. Area that the tile
# gains goes into its width, which the top's side strips absorb.
DIE_HEIGHT = 89.1


def snap(value, pitch):
    return round(math.ceil(value / pitch - 1e-9) * pitch, 3)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True, help="synthesis folder with figures.json")
    parser.add_argument("--out", required=True, help="make fragment to write")
    parser.add_argument("--variant", help="layout variant, which takes the base's outline from the same synthesis")
    parser.add_argument("--outline-synth", help="synthesis folder whose figures size the outline, for a variant "
                        "with a synthesis of its own that keeps the base's outline")
    parser.add_argument("--hold-pins", help="DEF whose signal pins the variant keeps")
    args = parser.parse_args()

    with open(os.path.join(args.outline_synth or args.synth, "figures.json")) as handle:
        figures = json.load(handle)

    # Derive the cell area of the routed tile
    scan_area = figures["flops"] * SCAN_GROWTH_PER_FLOP
    logic_area = (figures["area_um2"] + scan_area) * (1 + LAYOUT_GROWTH)

    # Size the core so that the routed cells and taps fill it to the target.
    # Every row has an end cap at each end, and the taps alternate between
    # rows, so a row holds one tap every two pitches.
    # Leave a margin of rows round the core for the pins
    margin_x = snap(MARGIN_ROWS * ROW_HEIGHT, SITE_WIDTH)
    margin_y = MARGIN_ROWS * ROW_HEIGHT
    core_height = round(DIE_HEIGHT - 2 * margin_y, 3)
    rows = core_height / ROW_HEIGHT
    if abs(rows - round(rows)) > 1e-6 or round(rows) % 2:
        raise SystemExit(f"floorplan: a core height of {core_height} um is not an even number of rows")
    core_area = logic_area / TARGET_UTILIZATION
    taps = rows * (core_area / core_height / (2 * TAP_PITCH) + 2)
    core_area = (logic_area + taps * TAP_AREA) / TARGET_UTILIZATION
    core_width = snap(core_area / core_height, SITE_WIDTH)
    die_width = round(core_width + 2 * margin_x, 3)
    die_height = round(core_height + 2 * margin_y, 3)

    print(f"synthesized area {figures['area_um2']:.1f} um2, {figures['flops']} flops")
    print(f"scan growth {scan_area:.1f} um2, layout growth {LAYOUT_GROWTH:.0%}")
    print(f"core {core_width} x {core_height} um, die {die_width} x {die_height} um")
    print(f"utilization at synthesis {figures['area_um2'] / (core_width * core_height):.1%}, "
          f"expected routed {(logic_area + taps * TAP_AREA) / (core_width * core_height):.1%}")

    # Pins held at an earlier layout's places, one line each: name, layer and rectangle in database units. The
    # outline must then be that layout's.
    held_text = ""
    if args.hold_pins:
        die_area = read_die_area(args.hold_pins)
        if die_area != (0.0, 0.0, die_width, die_height):
            raise SystemExit(f"floorplan: the outline {die_width} x {die_height} um is not that of {args.hold_pins}, "
                             f"{die_area}")
        held_pins = top_floorplan().read_pins(args.hold_pins)
        held = Path(args.out).parent.absolute() / f"shell_tile_{args.variant or 'base'}_held_pins.txt"
        held.write_text("".join(" ".join(str(value) for value in pin) + "\n" for pin in held_pins))
        held_text = f"export HELD_PINS = {held}\n"
        print(f"floorplan: {len(held_pins)} pins held from {args.hold_pins}")

    with open(args.out, "w") as handle:
        handle.write(f"export DIE_AREA = 0 0 {die_width} {die_height}\n")
        handle.write(f"export CORE_AREA = {margin_x} {margin_y} "
                     f"{round(margin_x + core_width, 3)} {round(margin_y + core_height, 3)}\n")
        handle.write(held_text)


def top_floorplan():
    # The top's floorplan script reads held pins from a DEF; take its reader rather than a second copy
    path = Path(__file__).resolve().parent.parent / "shell_tester" / "floorplan.py"
    spec = importlib.util.spec_from_file_location("shell_tester_floorplan", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def read_die_area(def_path):
    # The DEF's outline in um
    units = None
    for line in Path(def_path).read_text().splitlines():
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        if words[:1] == ["DIEAREA"]:
            if units is None:
                raise SystemExit(f"floorplan: {def_path} gives its outline before its units")
            values = [int(word) / units for word in words if word.lstrip("-").isdigit()]
            if len(values) != 4:
                raise SystemExit(f"floorplan: {def_path} has an outline that is not a rectangle")
            return tuple(values)
    raise SystemExit(f"floorplan: no outline in {def_path}")


if __name__ == "__main__":
    main()
