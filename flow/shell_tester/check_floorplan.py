#!/usr/bin/env python3
# Shell tester floorplan check

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
TILE_CHANNEL_MAX = 12.0
SRAM_CHANNEL_RANGE = (8.0, 12.0)
TOP_SIGNAL_LAYERS = {"M2", "M3", "M4", "M5", "M6", "M7"}
UPRIGHT = {"N", "FN"}
TOP_CHAINS = (16, 17, 18, 19)

PIN_SIDES = [
    (re.compile(r"^(ray|pair|fill)_"), "west"),
    (re.compile(r"^res_"), "east"),
    (re.compile(r"^(clk|rst_n|ring_\w+|scan_\w+)(\[\d+\])?$"), "north"),
]


def statements(text, section):
    # Split one DEF section into its statements, each a list of tokens
    found = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.S | re.M)
    if not found:
        raise ValueError(f"no {section} section")
    body = found.group(1)
    return [part.split() for part in re.split(r";\s*\n", body) if part.strip().startswith("-")]


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    corners = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    die = [int(value) / units for value in corners.groups()]

    components = {}
    for tokens in statements(text, "COMPONENTS"):
        name, master = tokens[1], tokens[2]
        place = None
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "FIRM", "COVER"):
                place = (int(tokens[index + 2]) / units, int(tokens[index + 3]) / units, tokens[index + 5])
        components[name] = (master, place)

    pins = {}
    for tokens in statements(text, "PINS"):
        name = tokens[1]
        layer = tokens[tokens.index("LAYER") + 1] if "LAYER" in tokens else None
        place = None
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED"):
                place = (int(tokens[index + 2]) / units, int(tokens[index + 3]) / units)
        pins[name] = (layer, place)

    nets = {}
    for tokens in statements(text, "NETS"):
        # Connections come before the first option, and routed wires after it
        head = tokens[:tokens.index("+")] if "+" in tokens else tokens
        members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(head))
        nets[tokens[1]] = members
    return die, components, pins, nets


def read_sizes(lefs):
    sizes = {}
    for lef in lefs:
        macro = None
        for line in Path(lef).read_text().splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


FIXED_CACHE = {}


def token_fixed(path, name):
    # Tell from the DEF text whether a component is FIXED
    if path not in FIXED_CACHE:
        text = Path(path).read_text()
        FIXED_CACHE[path] = {tokens[1] for tokens in statements(text, "COMPONENTS") if "FIXED" in tokens}
    return name in FIXED_CACHE[path]


def extent(place, size):
    x, y, orient = place
    width, height = size if orient in ("N", "S", "FN", "FS") else size[::-1]
    return x, y, x + width, y + height


def main():
    parser = argparse.ArgumentParser(description="Hold the placed shell tester to its floorplan and scan targets")
    parser.add_argument("--def", dest="layout", required=True, help="placed layout")
    parser.add_argument("--lef", action="append", required=True, help="abstracts of the tile and the SRAMs")
    parser.add_argument("--variables", help="NAME=value lines of the flow's settings")
    parser.add_argument("--spares", type=int, help="spare gates that the floorplan places")
    parser.add_argument("--tie-highs", type=int, default=0,
                        help="tie-high cells of the spare modules, one a module on a base that has them")
    args = parser.parse_args()

    failures = []

    def check(condition, message):
        print(("ok    " if condition else "FAIL  ") + message)
        if not condition:
            failures.append(message)

    die, components, pins, nets = read_def(args.layout)
    sizes = read_sizes(args.lef)

    # Outline
    width, height = die[2] - die[0], die[3] - die[1]
    check(abs(width / height - ASPECT) <= ASPECT_TOLERANCE * ASPECT,
          f"outline {width:.3f} x {height:.3f} um, aspect {width / height:.3f}, long side east-west")
    middle = (die[1] + die[3]) / 2

    # Tiles in two rows of four, each turned so that its input edge faces the spine
    tiles = {name: place for name, (master, place) in components.items() if master == "shell_tile"}
    check(len(tiles) == 8 and all(tiles.values()), f"{len(tiles)} placed tiles")
    rows = {"north": [], "south": []}
    for name, place in sorted(tiles.items()):
        box = extent(place, sizes["shell_tile"])
        row = "north" if box[1] > middle else "south"
        rows[row].append((box, name))
        wanted = "N" if row == "north" else "FS"
        check(place[2] == wanted, f"{name} in the {row} row is {place[2]}, wanted {wanted}")
    for row, boxes in rows.items():
        boxes.sort()
        check(len(boxes) == 4, f"{len(boxes)} tiles in the {row} row")
        for (left, _), (right, name) in zip(boxes, boxes[1:]):
            channel = right[0] - left[2]
            check(0 <= channel <= TILE_CHANNEL_MAX, f"channel west of {name} is {channel:.3f} um")
    spine = (max(box[3] for box, _ in rows["south"]), min(box[1] for box, _ in rows["north"]))

    # SRAMs upright in the spine, each 256x128 bank facing its partner across a channel
    banks = []
    for name, (master, place) in sorted(components.items()):
        if not master.startswith("fakeram"):
            continue
        box = extent(place, sizes[master])
        check(place[2] in UPRIGHT, f"{name} is {place[2]}, upright")
        check(spine[0] <= box[1] and box[3] <= spine[1], f"{name} lies in the spine")
        if master == "fakeram_256x128":
            # Pins are on the west edge at N and on the east edge at FN
            pin_x = box[0] if place[2] == "N" else box[2]
            banks.append((pin_x, place[2], name))
    check(len(banks) == 10, f"{len(banks)} banks of 256x128")
    for pin_x, orient, name in banks:
        facing = [other_x for other_x, other_orient, other in banks if other_orient != orient
                  and (other_x - pin_x) * (1 if orient == "FN" else -1) > 0]
        gap = min((abs(other_x - pin_x) for other_x in facing), default=None)
        check(gap is not None and SRAM_CHANNEL_RANGE[0] <= gap <= SRAM_CHANNEL_RANGE[1],
              f"{name} faces a partner across {gap if gap is None else round(gap, 3)} um")

    # Pins by side and layer
    placed = {name: value for name, value in pins.items() if name not in ("VDD", "VSS")}
    for name, (layer, place) in sorted(placed.items()):
        if place is None:
            check(False, f"pin {name} is placed")
            continue
        x, y = place
        side = min((("west", x - die[0]), ("east", die[2] - x), ("south", y - die[1]), ("north", die[3] - y)),
                   key=lambda pair: pair[1])[0]
        wanted = next((edge for pattern, edge in PIN_SIDES if pattern.match(name)), None)
        if wanted != side or layer not in TOP_SIGNAL_LAYERS:
            check(False, f"pin {name} on the {side} edge on {layer}, wanted {wanted} on M2 to M7")
    check(True, f"{len(placed)} signal pins checked for side and layer")

    # Top scan chains, stitched from scan_in to scan_out
    for bit in TOP_CHAINS:
        into = [members for members in nets.values() if ("PIN", f"scan_in[{bit}]") in members]
        reaches = bool(into) and any(pin in ("SI", "A") for _, pin in into[0])
        check(reaches, f"scan_in[{bit}] reaches a scan input or the buffer in front of it")
        out = [members for members in nets.values() if ("PIN", f"scan_out[{bit}]") in members]
        drivers = [components.get(inst, ("",))[0] for inst, pin in out[0] if inst != "PIN"] if out else []
        check(bool(drivers) and not any(master.startswith("TIE") for master in drivers),
              f"scan_out[{bit}] is driven by the chain, not by a tie cell")

    # Spare gates fixed in place, every input on one tie net of the spares, every output open
    if args.spares is not None:
        spares = {name: value for name, value in components.items() if name.startswith("spare_")}
        ties = {name for name, (master, _) in spares.items() if master.startswith("TIELO")}
        highs = {name for name, (master, _) in spares.items() if master.startswith("TIEHI")}
        gates = {name: value for name, value in spares.items() if name not in ties and name not in highs}
        check(len(gates) == args.spares, f"{len(gates)} spare gates, wanted {args.spares}")
        check(all(place is not None for _, place in spares.values())
              and all(token_fixed(args.layout, name) for name in spares), f"{len(spares)} spare and tie cells fixed")
        pins_of = {}
        for net, members in nets.items():
            for inst, pin in members:
                if inst in spares:
                    pins_of.setdefault(inst, []).append((pin, net))
        bad = []
        for name in sorted(gates):
            for pin, net in pins_of.get(name, []):
                drivers = [inst for inst, _ in nets[net] if inst in ties]
                others = [inst for inst, _ in nets[net] if inst not in spares]
                if pin in ("Y", "Z", "ZN") or not drivers or others:
                    bad.append(f"{name}/{pin} on {net}")
            if not pins_of.get(name):
                bad.append(f"{name} has no tied input")
            elif len({net for _, net in pins_of[name]}) > 1:
                bad.append(f"{name} has inputs on {len({net for _, net in pins_of[name]})} tie nets")
        check(not bad, f"spare gates tied and open ({len(bad)} faults{': ' + ', '.join(bad[:5]) if bad else ''})")

        # Tie-high cells, one in a module's row among its gates, driving only that module's spare inputs
        def module(name):
            place = spares[name][1]
            return re.sub(r"_(?:tie_|high_)?\d+$", "", name), place[1] if place else None
        check(len(highs) == args.tie_highs, f"{len(highs)} tie-high cells in the spare modules, wanted {args.tie_highs}")
        gate_modules = defaultdict(set)
        for name in gates:
            gate_modules[module(name)].add(name)
        high_faults = []
        seen = defaultdict(list)
        for name in sorted(highs):
            seen[module(name)].append(name)
            if not gate_modules.get(module(name)):
                high_faults.append(f"{name} stands in no module's row")
            for pin, net in pins_of.get(name, []):
                strangers = [f"{inst}/{load}" for inst, load in nets[net]
                             if inst != name and (inst not in gate_modules.get(module(name), ())
                                                  or load in ("Y", "Z", "ZN"))]
                if strangers:
                    high_faults.append(f"{name}/{pin} drives {', '.join(strangers[:3])}")
        high_faults.extend(f"{len(names)} tie-high cells in the module of {names[0]}"
                           for names in seen.values() if len(names) > 1)
        check(not high_faults, f"tie-high cells in their modules and driving only their spare inputs "
                               f"({len(high_faults)} faults{': ' + ', '.join(high_faults[:5]) if high_faults else ''})")

    # Routing layers of the flow
    if args.variables:
        pairs = (line.split("=", 1) for line in Path(args.variables).read_text().splitlines() if "=" in line)
        settings = {name.strip(): value for name, value in pairs}
        check(settings.get("MAX_ROUTING_LAYER", "").strip() == "M7", "signals route up to M7")

    print(f"floorplan check: {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, AttributeError, IndexError) as error:
        print(f"floorplan check: cannot run: {error}")
        sys.exit(2)
