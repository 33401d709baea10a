#!/usr/bin/env python3
# Shell tester floorplan

import argparse
import math
import os
import re
import sys
from pathlib import Path

# Macro origins go on a grid common to the rows (0.27 um), the sites (0.054 um) and the M3 to M5 tracks, so that
# the pins of every copy land on tracks.
MACRO_X_GRID = 0.432
MACRO_Y_GRID = 2.16

# Plan, in um
ASPECT = 1.5
TILE_SIZE_PLANNED = (71.0, 71.0)
CORE_MARGIN = 2.16
TILE_CHANNEL = 12.0
SRAM_CHANNEL = 10.0
MACRO_HALO = 2.0
SIDE_STRIP_MIN = 20.0

# Rows above and below the SRAMs hold the spine register and each tile's crossbar output register, next to the
# tile's input edge. Over the SRAMs only M6 runs east-west, so the bands also carry most of the crossbar's 1,024
# bank bits, the fill data and the spine copies, which cross the whole spine. The south band is the taller, because
# every SRAM's read port lies at its south end.
NORTH_BAND = 20.0
SOUTH_BAND = 26.0

# Macros
TILE_MASTER = "shell_tile"
TILE_VIEWS = os.environ.get("TILE_VIEWS", "build/flow/shell_tile/results/asap7/shell_tile/base/views")
TILE_LEF = os.path.join(TILE_VIEWS, "shell_tile.lef")
PLATFORM_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
BANK_MASTER = "fakeram_256x128"
RAY_MASTER = "fakeram7_64x256"
TILES = 8
HEIGHT_BANKS = 8
HEADER_BANKS = 2


def snap_up(value, step):
    return math.ceil(round(value / step, 6)) * step


def snap(value, step):
    return round(round(value / step) * step, 4)


def snap_down(value, step):
    return round(math.floor(round(value / step, 6)) * step, 4)


def read_lef(path, wanted):
    # Take each wanted macro's size and the first shape of each signal pin
    masters = {}
    pins = {}
    macro = None
    pin = None
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1] if words[1] in wanted else None
        elif macro is None:
            continue
        elif words[0] == "SIZE":
            masters[macro] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
        elif words[0] == "USE" and words[1] in ("POWER", "GROUND"):
            pin = None
        elif words[0] == "RECT" and pin:
            x = (float(words[1]) + float(words[3])) / 2
            y = (float(words[2]) + float(words[4])) / 2
            pins.setdefault(macro, []).append((pin, x, y))
            pin = None
        elif words[0] == "END" and len(words) > 1 and words[1] == macro:
            macro = None
    return masters, pins


def read_instances(netlist):
    # Find the tiles and memories in the synthesized netlist by their masters
    pattern = re.compile(r"^\s*(" + "|".join((TILE_MASTER, BANK_MASTER, RAY_MASTER)) + r")\s+(\\\S+|[\w$]+)\s*\(")
    instances = []
    for line in Path(netlist).read_text().splitlines():
        found = pattern.match(line)
        if found:
            name = found.group(2).lstrip("\\")
            instances.append((name.replace("[", "\\[").replace("]", "\\]"), found.group(1)))
    return instances


def read_lanes(netlist):
    # Count the lanes from the width of the result port
    found = re.search(r"output\s*\[(\d+):0\]\s*res_lower\b", Path(netlist).read_text())
    if not found:
        sys.exit(f"floorplan: no res_lower port in {netlist}")
    return (int(found.group(1)) + 1) // 64


def index_after(word, name):
    found = re.search(word + r"\D*?(\d+)", name)
    if not found:
        sys.exit(f"floorplan: no index after '{word}' in the instance name {name}")
    return int(found.group(1))


def edge_of(x, y, width, height):
    distances = {"west": x, "east": width - x, "south": y, "north": height - y}
    return min(distances, key=distances.get)


def tile_edges(pins, size):
    # Count the tile's pins by edge, for the dispatch and height inputs and for the results
    width, height = size
    inputs = {}
    results = {}
    for name, x, y in pins:
        edge = edge_of(x, y, width, height)
        if name.startswith(("dsp_", "hgt_", "lane_enable")):
            inputs[edge] = inputs.get(edge, 0) + 1
        elif name.startswith("res_"):
            results[edge] = results.get(edge, 0) + 1
    input_edge = max(inputs, key=inputs.get) if inputs else "south"
    result_edge = max(results, key=results.get) if results else "east"
    return input_edge, result_edge


def classify(instances):
    # Tell the banks apart by name
    tiles = {}
    headers = {}
    heights = {}
    rays = []
    for name, master in instances:
        if master == TILE_MASTER:
            tiles[index_after("tile", name)] = name
        elif master == RAY_MASTER:
            rays.append(name)
        elif master == BANK_MASTER:
            lowered = name.lower()
            if "head" in lowered or "hdr" in lowered:
                headers[len(headers)] = name
            elif "height" in lowered:
                heights[index_after("height", lowered)] = name
            elif "hgt" in lowered:
                heights[index_after("hgt", lowered)] = name
            else:
                sys.exit(f"floorplan: {name} is neither a header nor a height bank by its name")
    headers = dict(enumerate(sorted(headers.values())))
    counts = (len(tiles), len(headers), len(heights), len(rays))
    if counts != (TILES, HEADER_BANKS, HEIGHT_BANKS, 1):
        sys.exit(f"floorplan: found {counts[0]} tiles, {counts[1]} header banks, {counts[2]} height banks and "
                 f"{counts[3]} ray buffers, expected {TILES}, {HEADER_BANKS}, {HEIGHT_BANKS} and 1")
    if sorted(tiles) != list(range(TILES)) or sorted(heights) != list(range(HEIGHT_BANKS)):
        sys.exit("floorplan: tile or height bank indexes are not 0 to 7")
    return tiles, headers, heights, rays[0]


def plan(tile_size, bank_size, ray_size):
    # Stack the rows: tiles, spine band, SRAMs, spine band, tiles
    tile_width, tile_height = tile_size
    bank_width, bank_height = bank_size
    core_height = 2 * tile_height + SOUTH_BAND + bank_height + NORTH_BAND
    die_height = snap_up(core_height + 2 * CORE_MARGIN, MACRO_Y_GRID)

    # Take the width from the aspect ratio and give what the tile columns leave to the side strips
    column_pitch = snap_down(tile_width + TILE_CHANNEL, MACRO_X_GRID)
    columns_width = 3 * column_pitch + tile_width
    die_width = snap_up(ASPECT * die_height, MACRO_X_GRID)
    strip = (die_width - 2 * CORE_MARGIN - columns_width) / 2
    if strip < SIDE_STRIP_MIN:
        die_width = snap_up(columns_width + 2 * SIDE_STRIP_MIN + 2 * CORE_MARGIN, MACRO_X_GRID)
        die_height = snap_up(die_width / ASPECT, MACRO_Y_GRID)
        strip = (die_width - 2 * CORE_MARGIN - columns_width) / 2

    core = (CORE_MARGIN, CORE_MARGIN, die_width - CORE_MARGIN, die_height - CORE_MARGIN)
    columns_left = snap(core[0] + strip, MACRO_X_GRID)
    spine_bottom = core[1] + tile_height
    spine_top = core[3] - tile_height
    spare = spine_top - spine_bottom - SOUTH_BAND - bank_height - NORTH_BAND

    # Spread the SRAM groups evenly under the tile columns
    pair_width = 2 * bank_width + SRAM_CHANNEL
    groups = [ray_size[0]] + [pair_width] * (1 + HEIGHT_BANKS // 2)
    gap = (columns_width - sum(groups)) / (len(groups) + 1)
    if gap < 2 * MACRO_HALO:
        sys.exit(f"floorplan: the SRAMs need {sum(groups):.1f} um under {columns_width:.1f} um of tile columns")

    return {
        "die": (0.0, 0.0, die_width, die_height),
        "core": core,
        "strip": strip,
        "columns_left": columns_left,
        "column_pitch": column_pitch,
        "channel": column_pitch - tile_width,
        "spine": (spine_bottom, spine_top),
        "sram_bottom": spine_bottom + SOUTH_BAND + spare / 2,
        "gap": gap,
    }


def macro_places(layout, tiles, headers, heights, ray, tile_size, bank_size, ray_size, input_edge):
    places = []
    tile_width, tile_height = tile_size
    core = layout["core"]

    # Turn each row so that the tile's input edge faces the spine
    north_orient, south_orient = ("R0", "MX") if input_edge == "south" else ("MX", "R0")
    for index in range(TILES):
        column = index % 4
        x = layout["columns_left"] + column * layout["column_pitch"]
        if index < 4:
            places.append((tiles[index], x, snap_down(core[3] - tile_height, MACRO_Y_GRID), north_orient))
        else:
            places.append((tiles[index], x, core[1], south_orient))

    # Put the ray buffer and the header pair in the middle, because the spine register that they feed reaches every
    # tile. Two height pairs stand on each side, and the crossbar between them also reaches every tile.
    pairs = [(heights[2 * k], heights[2 * k + 1]) for k in range(HEIGHT_BANKS // 2)]
    order = pairs[:2] + ["ray", (headers[0], headers[1])] + pairs[2:]
    spine_middle = sum(layout["spine"]) / 2
    x = layout["columns_left"] + layout["gap"]
    for group in order:
        # Face the ray buffer's pins east, toward the header pair and the spine register
        if group == "ray":
            places.append((ray, x, spine_middle - ray_size[1] / 2, "MY"))
            x += ray_size[0] + layout["gap"]
            continue

        # Mirror the west bank of a pair, so that both pin edges face the channel between them
        west, east = group
        places.append((west, x, layout["sram_bottom"], "MY"))
        places.append((east, x + bank_size[0] + SRAM_CHANNEL, layout["sram_bottom"], "R0"))
        x += 2 * bank_size[0] + SRAM_CHANNEL + layout["gap"]
    return [(name, snap(x, MACRO_X_GRID), snap(y, MACRO_Y_GRID), orient) for name, x, y, orient in places]


def bits(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


def pin_regions(layout, tile_size, lanes):
    die = layout["die"]
    core = layout["core"]
    tile_width, tile_height = tile_size
    spine_bottom, spine_top = layout["spine"]
    group_bits = int(math.log2(64 // lanes))
    regions = []

    # West, facing the input stage: rays across the spine's height, pairs above them, fills below
    ray = ["ray_valid", "ray_ready"] + bits("ray_slot", 6) + bits("ray_data", 192)
    pair = ["pair_valid", "pair_ready"] + bits("pair_slot", 6) + bits("pair_base", 8) + bits("pair_tag", 16)
    fill = ["fill_valid", "fill_ready"] + bits("fill_addr", 12) + bits("fill_data", 128)
    regions.append(("left", spine_bottom, spine_top, ray))
    regions.append(("left", spine_top, spine_top + tile_height / 2, pair))
    regions.append(("left", spine_bottom - tile_height, spine_bottom, fill))

    # East: channel t beside its own tile row, channels in order from north to south
    for channel in range(8):
        row_top = core[3] if channel < 4 else spine_bottom
        step = tile_height / 4
        top = row_top - (channel % 4) * step
        names = [f"res_valid[{channel}]"]
        names += bits("res_tag", 128)[16 * channel:16 * channel + 16]
        names += bits("res_group", 8 * group_bits)[group_bits * channel:group_bits * (channel + 1)]
        names += bits("res_lower", 64 * lanes)[8 * lanes * channel:8 * lanes * (channel + 1)]
        names += bits("res_upper", 64 * lanes)[8 * lanes * channel:8 * lanes * (channel + 1)]
        regions.append(("right", top - step, top, names))

    # North: the ring over the west strip, clocks and the top's chains over the middle channel, and each tile's
    # chains over its column
    ring = ["ring_clk", "ring_rst_n", "ring_in", "ring_shift", "ring_capture", "ring_update", "ring_out",
            "scan_in[19]", "scan_out[19]"]
    regions.append(("top", core[0], layout["columns_left"], ring))
    middle = die[2] / 2
    central = ["clk", "rst_n", "scan_en"] + [f"scan_{way}[{bit}]" for way in ("in", "out") for bit in (16, 17, 18)]
    regions.append(("top", middle - TILE_CHANNEL / 2, middle + TILE_CHANNEL / 2, central))
    for column in range(4):
        left = layout["columns_left"] + column * layout["column_pitch"]
        names = [f"scan_{way}[{2 * tile + bit}]" for tile in (column, column + 4) for way in ("in", "out")
                 for bit in (0, 1)]
        regions.append(("top", left + tile_width / 3, left + 2 * tile_width / 3, names))
    return regions


def read_pins(def_path):
    # Take each signal pin's layer and rectangle from a DEF's PINS section, in database units
    pins = []
    inside = False
    name = None
    layer = None
    rect = None
    for line in Path(def_path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["PINS"]:
            inside = True
            continue
        if words[:2] == ["END", "PINS"]:
            break
        if not inside or not words:
            continue
        if words[0] == "-":
            name = words[1].replace("\\", "")
            layer = None
            rect = None
            if "SPECIAL" in words:
                name = None
        elif name and words[:2] == ["+", "LAYER"]:
            layer = words[2]
            rect = [int(words[4]), int(words[5]), int(words[8]), int(words[9])]
        elif name and words[0] == "+" and words[1] in ("PLACED", "FIXED"):
            if words[6] != "N" or rect is None:
                sys.exit(f"floorplan: pin {name} in {def_path} is not a single rectangle placed N")
            x, y = int(words[3]), int(words[4])
            pins.append((name, layer, rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y))
            name = None
    if not pins:
        sys.exit(f"floorplan: no signal pins in {def_path}")
    return pins


def write_outputs(fragment, layout, places, regions, stem="shell_tester", held_pins=None):
    folder = fragment.parent.absolute()
    folder.mkdir(parents=True, exist_ok=True)
    macros = folder / f"{stem}_macros.tcl"
    lines = ["# Shell tester macro places", ""]
    for name, x, y, orient in places:
        lines.append(f"place_macro -macro_name {{{name}}} -location {{{x:.3f} {y:.3f}}} -orientation {orient}")
    macros.write_text("\n".join(lines) + "\n")

    pins = folder / f"{stem}_pins.tcl"
    lines = ["# Shell tester pin regions", ""]
    for side, low, high, names in regions:
        joined = " ".join("{" + name + "}" for name in names)
        lines.append(f"set_io_pin_constraint -region {side}:{low:.3f}-{high:.3f} -pin_names [list {joined}]")
    pins.write_text("\n".join(lines) + "\n")

    die = " ".join(f"{value:.3f}" for value in layout["die"])
    core = " ".join(f"{value:.3f}" for value in layout["core"])
    text = (f"export DIE_AREA = {die}\n"
            f"export CORE_AREA = {core}\n"
            f"export MACRO_PLACEMENT_TCL = {macros}\n"
            f"export PRE_IO_PLACEMENT_TCL = {pins}\n")

    # Pins held at an earlier layout's places, one line each: name, layer and rectangle in database units
    if held_pins:
        held = folder / f"{stem}_held_pins.txt"
        held.write_text("".join(" ".join(str(value) for value in pin) + "\n" for pin in held_pins))
        text += f"export HELD_PINS = {held}\n"
    fragment.write_text(text)


def main():
    parser = argparse.ArgumentParser(description="Place the shell tester's tiles, SRAMs and pin regions")
    parser.add_argument("--synth", required=True, help="synthesis folder with netlist.v")
    parser.add_argument("--out", required=True, help="make fragment to write")
    parser.add_argument("--tile-lef", default=TILE_LEF, help="abstract of the tile")
    parser.add_argument("--platform", default=PLATFORM_DIR)
    parser.add_argument("--variant", help="name of a layout variant, which writes its scripts under its own name")
    parser.add_argument("--hold-pins", help="DEF whose signal pins the variant keeps")
    args = parser.parse_args()

    netlist = Path(args.synth) / "netlist.v"
    instances = read_instances(netlist)
    tiles, headers, heights, ray = classify(instances)
    masters = {}
    pins = {}
    for name in (BANK_MASTER, RAY_MASTER):
        found, _ = read_lef(Path(args.platform) / "lef" / f"{name}.lef", {name})
        masters.update(found)
    if Path(args.tile_lef).exists():
        found, tile_pins = read_lef(args.tile_lef, {TILE_MASTER})
        masters.update(found)
        input_edge, result_edge = tile_edges(tile_pins.get(TILE_MASTER, []), masters[TILE_MASTER])
    else:
        masters[TILE_MASTER] = TILE_SIZE_PLANNED
        input_edge, result_edge = "south", "east"
        print(f"floorplan: no abstract of {TILE_MASTER} at {args.tile_lef}, planning with "
              f"{TILE_SIZE_PLANNED[0]} x {TILE_SIZE_PLANNED[1]} um")
    if input_edge not in ("south", "north"):
        sys.exit(f"floorplan: the tile's inputs are on its {input_edge} edge, and must face a tile row's spine side")
    if result_edge != "east":
        sys.exit(f"floorplan: the tile's results are on its {result_edge} edge, not east")

    tile_size = masters[TILE_MASTER]
    layout = plan(tile_size, masters[BANK_MASTER], masters[RAY_MASTER])
    places = macro_places(layout, tiles, headers, heights, ray, tile_size, masters[BANK_MASTER],
                          masters[RAY_MASTER], input_edge)
    regions = pin_regions(layout, tile_size, read_lanes(netlist))
    stem = f"shell_tester_{args.variant}" if args.variant else "shell_tester"
    held_pins = read_pins(args.hold_pins) if args.hold_pins else None
    write_outputs(Path(args.out), layout, places, regions, stem, held_pins)
    if held_pins:
        print(f"floorplan: {len(held_pins)} pins held from {args.hold_pins}")

    die = layout["die"]
    print(f"floorplan: tile {tile_size[0]:.3f} x {tile_size[1]:.3f} um, inputs on its {input_edge} edge")
    print(f"floorplan: die {die[2]:.3f} x {die[3]:.3f} um, aspect {die[2] / die[3]:.3f}")
    print(f"floorplan: side strips {layout['strip']:.2f} um, tile channels {layout['channel']:.3f} um, "
          f"SRAM gaps {layout['gap']:.2f} um, SRAM channels {SRAM_CHANNEL:.2f} um")
    print(f"floorplan: spine from y {layout['spine'][0]:.2f} to {layout['spine'][1]:.2f} um")
    for name, x, y, orient in places:
        print(f"floorplan: {name} at {x:.3f} {y:.3f} {orient}")


if __name__ == "__main__":
    main()
