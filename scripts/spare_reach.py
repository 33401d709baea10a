#!/usr/bin/env python3
# Reach of the spare set

import argparse
import fnmatch
import re
import sys
from collections import defaultdict
from pathlib import Path
from types import SimpleNamespace

# The comparison's own readers and spare rule, so that free and near mean here what they mean to the ECO
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow" / "eco"))
import eco_diff  # noqa: E402


class ReachError(Exception):
    pass


def spare_types(script):
    # Take the module's gate list and cell suffix from the floorplan's spare script
    text = Path(script).read_text()
    module = re.search(r"^set spare_module \{([^}]*)\}", text, re.M)
    suffix = re.search(r"^set spare_suffix (\S+)", text, re.M)
    if not module or not suffix:
        raise ReachError(f"{script}: no spare_module or spare_suffix line")
    types = []
    for name in module.group(1).split():
        if name + suffix.group(1) not in types:
            types.append(name + suffix.group(1))
    return types


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else "(top level)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="final netlist of a base with spares")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the same base")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="views of macros and hardened blocks")
    parser.add_argument("--spares", required=True, metavar="PATTERN", help="names of the spare cells and their ties")
    parser.add_argument("--reach", type=float, required=True, metavar="UM")
    parser.add_argument("--module", required=True, help="the floorplan's spare script, for the module's cell types")
    parser.add_argument("--out", required=True, help="table to write")
    args = parser.parse_args()

    for path in [args.netlist, args.def_path, args.module, *args.liberty, *args.lef]:
        if not Path(path).is_file():
            raise ReachError(f"missing file {path}")
    types = spare_types(args.module)

    # Read the cell views as the comparison does
    print(f"spare_reach: reading {len(args.liberty)} Liberty files and {len(args.lef)} LEF files")
    cells = eco_diff.parse_liberty(args.liberty)
    macros = eco_diff.parse_lef_pins(args.lef)
    bus_widths = {}
    for master, pins in macros.items():
        for pin in pins:
            found = re.match(r"^(.+)\[(\d+)\]$", pin)
            if found:
                key = (master, found.group(1))
                bus_widths[key] = max(bus_widths.get(key, 0), int(found.group(2)) + 1)
    missing = [name for name in types if name not in cells]
    if missing:
        raise ReachError(f"no Liberty view of the spare types {', '.join(missing)}")

    # Read the netlist, then the places of every instance in the DEF
    print(f"spare_reach: reading {args.netlist}")
    netlist = eco_diff.parse_verilog(args.netlist, bus_widths)
    unknown = sorted({master for master, _pins in netlist.instances.values()
                      if master not in cells and master not in macros})
    if unknown:
        raise ReachError(f"no view of the masters {', '.join(unknown[:5])}")
    print(f"spare_reach: reading {args.def_path}")
    places = eco_diff.component_places(args.def_path, list(netlist.instances))
    units = eco_diff.def_units(args.def_path)
    unplaced = [name for name in netlist.instances if name not in places]
    if unplaced:
        raise ReachError(f"{len(unplaced)} instances of the netlist have no place in the DEF, such as {unplaced[:3]}")

    # Find the free spares by the comparison's rule
    spares = eco_diff.find_spares(SimpleNamespace(netlist=netlist), cells, args.spares, places).free
    if not spares:
        raise ReachError(f"no free spare matches {args.spares}")
    placed_types = {master for name, (master, _pins) in netlist.instances.items()
                    if fnmatch.fnmatchcase(name, args.spares)}
    absent = [name for name in types if name not in placed_types]
    if absent:
        raise ReachError(f"the base holds no spare of the types {', '.join(absent)}")
    by_type = defaultdict(list)
    for spare in spares:
        by_type[spare.master].append(spare.place)
    print(f"spare_reach: {len(spares)} free spares of {len(by_type)} types, "
          + ", ".join(f"{len(by_type[name])} {name.split('_')[0]}" for name in types))

    # Collect the top's own registers by unit, each with the other pins of its next-state net; the tiles' registers
    # sit inside their macros
    pins_on = defaultdict(list)
    for name, (master, pins) in netlist.instances.items():
        for pin, net in pins.items():
            pins_on[net].append((name, pin))
    registers = defaultdict(list)
    unplaced = []
    for name, (master, pins) in netlist.instances.items():
        cell = cells.get(master)
        if cell is None or cell.kind != "flop":
            continue
        data = [pin for pin in cell.inputs if pin not in cell.clocks and pin not in eco_diff.SCAN_HOLD and pin in pins]
        if len(data) != 1:
            raise ReachError(f"register {name} has data pins {data or 'none'}, not one")
        others = [places[other] for other, pin in pins_on[pins[data[0]]] if (other, pin) != (name, data[0])]
        if not others:
            unplaced.append(name)
        registers[unit_of(name)].append((places[name], others))
    count = sum(len(entries) for entries in registers.values())
    if count == 0:
        raise ReachError(f"{args.netlist} holds no register")
    if unplaced:
        raise ReachError(f"{len(unplaced)} registers have no other placed pin on their next-state net, such as "
                         f"{unplaced[:3]}")
    print(f"spare_reach: {count} registers in {len(registers)} units")

    # Measure by the comparison's reach rule, over the pins that each net has after a change of one gate in front of
    # the register that takes the old next state as an input: the new net joins the spare and the register's D pin,
    # and the old next-state net keeps its driver and other loads but loses that D pin. A spare reaches the register
    # when both lie within reach, by the comparison's Manhattan distance between instance places.
    limit = args.reach * units

    def span(first, second):
        return abs(first[0] - second[0]) + abs(first[1] - second[1])

    def nearest(place, others, targets):
        return min((max(span(place, target), min(span(other, target) for other in others)) for target in targets),
                   default=float("inf"))

    rows = []
    totals = [0] * len(types)
    every_total = 0
    for unit in sorted(registers, key=lambda unit: (-len(registers[unit]), unit)):
        within = [0] * len(types)
        every = 0
        farthest = 0.0
        for place, others in registers[unit]:
            distances = [nearest(place, others, by_type.get(name, [])) for name in types]
            hits = [distance <= limit for distance in distances]
            for index, hit in enumerate(hits):
                within[index] += hit
            every += all(hits)
            farthest = max(farthest, min(distances))
        for index, value in enumerate(within):
            totals[index] += value
        every_total += every
        rows.append((unit, len(registers[unit]), every, within, farthest / units))
        print(f"spare_reach: {unit}: {len(registers[unit])} registers, {100 * every / len(registers[unit]):.1f}% "
              f"with every type within {args.reach:g} um")

    # Write the table, shares in percent of the unit's registers
    short = [name.split("_")[0] for name in types]
    header = ["unit", "registers", "every type"] + short + ["farthest (um)"]
    lines = [f"# Free spares within {args.reach:g} um of each register and of the other pins of its next-state net, "
             f"from {args.netlist} and {args.def_path}",
             "\t".join(header)]
    for unit, total, every, within, farthest in rows:
        lines.append("\t".join([unit, str(total), f"{100 * every / total:.1f}"]
                               + [f"{100 * value / total:.1f}" for value in within] + [f"{farthest:.1f}"]))
    lines.append("\t".join(["all", str(count), f"{100 * every_total / count:.1f}"]
                           + [f"{100 * value / count:.1f}" for value in totals] + ["-"]))
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"spare_reach: wrote {args.out}")
    print(f"spare_reach: {every_total} of {count} registers ({100 * every_total / count:.1f}%) have every type "
          f"within {args.reach:g} um")


if __name__ == "__main__":
    try:
        main()
    except (ReachError, eco_diff.EcoError) as error:
        sys.exit(f"spare_reach: {error}")
