#!/usr/bin/env python3
# Shell tile outline

import argparse
import json
import math
import os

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
    args = parser.parse_args()

    with open(os.path.join(args.synth, "figures.json")) as handle:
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

    with open(args.out, "w") as handle:
        handle.write(f"export DIE_AREA = 0 0 {die_width} {die_height}\n")
        handle.write(f"export CORE_AREA = {margin_x} {margin_y} "
                     f"{round(margin_x + core_width, 3)} {round(margin_y + core_height, 3)}\n")


if __name__ == "__main__":
    main()
