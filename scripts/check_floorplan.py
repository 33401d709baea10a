#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import fnmatch
import os
import re
import sys
import tomllib

# Targets of each hardened level
RULES = {
    "shell_tile": {
        "utilization": {"3_place": (55.0, 68.0), "5_route": (64.0, 71.0), "6_final": (64.0, 71.0)},
        "core_margin_um": 0.5,
        "sides": [
            ("south", ["dsp_*", "hgt_*", "lane_enable*", "clk", "rst_n"]),
            ("east", ["res_*"]),
            ("north", ["scan_*"]),
        ],
        "centred": {"clk": 2.0, "rst_n": 2.0},
        "macros": {},
        "chains": {0: "clk", 1: "clk"},
        "pin_layers": {"M2", "M3", "M4", "M5"},
        "supply_pin_layer": "M5",
    },
}

FILL = ("FILLER", "DECAP", "TAPCELL")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV)")


class CheckFailed(Exception):
    pass


def read_variables(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            if "=" in line:
                name, value = line.rstrip("\n").split("=", 1)
                values[name.strip()] = value.strip().strip("'")
    return values


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                elif words[0] == "SIZE" and name:
                    sizes[name] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sizes


def statements(lines, start, end):
    # Join a DEF section into statements that begin with '-' and end with ';'
    text = []
    for line in lines[start + 1:end]:
        text.append(line.strip())
    joined = " ".join(text)
    return [part.strip() for part in joined.split(" ;") if part.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}}
    sections = {}
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            design["dbu"] = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(n) for n in re.findall(r"-?\d+", line)]
            design["die"] = numbers
        elif words[0] == "ROW":
            design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
        elif words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) == 3:
            sections[words[0]] = [index]
        elif words[0] == "END" and len(words) == 2 and words[1] in sections:
            sections[words[1]].append(index)
    for name in ("COMPONENTS", "PINS", "NETS"):
        if name not in sections or len(sections[name]) != 2:
            raise CheckFailed(f"{path}: no complete {name} section")

    for statement in statements(lines, *sections["COMPONENTS"]):
        found = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if found:
            name, master, _, x, y, orient = found.groups()
            design["components"][name.replace("\\", "")] = (master, int(x), int(y), orient)
        elif re.match(r"- \S+ \S+", statement) and "UNPLACED" in statement:
            raise CheckFailed(f"unplaced instance: {statement.split()[1]}")
        else:
            raise CheckFailed(f"unread component line: {statement[:80]}")

    for statement in statements(lines, *sections["PINS"]):
        name = statement.split()[1]
        if "USE POWER" in statement or "USE GROUND" in statement:
            design.setdefault("supply_layers", set()).update(re.findall(r"LAYER (\w+)", statement))
            continue
        layers = re.findall(r"LAYER (\w+)", statement)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        if not place or not layers:
            raise CheckFailed(f"pin {name} is not placed")
        design["pins"][name] = (layers[0], int(place.group(2)), int(place.group(3)))

    for statement in statements(lines, *sections["NETS"]):
        name = statement.split()[1]
        body = statement.split(" + ")[0]
        pins = re.findall(r"\( (\S+) (\S+) \)", body)
        design["nets"][name] = [(inst.replace("\\", ""), pin) for inst, pin in pins]
        design.setdefault("routed_layers", set()).update(re.findall(r"(?:ROUTED|NEW) (\w+)", statement))
    return design


def check_utilization(design, sizes, rules, stage, report):
    dbu = design["dbu"]
    core = sum(count * step * 0.270 for _, _, count, step in design["rows"]) / dbu
    area = 0.0
    for name, (master, *_rest) in design["components"].items():
        if master.startswith(FILL[:2]):
            continue
        if master not in sizes:
            raise CheckFailed(f"no LEF size for {master}")
        width, height = sizes[master]
        area += width * height
    percent = 100.0 * area / core
    low, high = rules["utilization"].get(stage, (0.0, 100.0))
    report(low <= percent <= high, f"utilization {percent:.1f}% of a {core:.0f} um2 core, allowed {low}% to {high}%")


def check_keepouts(design, sizes, rules, report):
    dbu = design["dbu"]
    x_low = min(row[0] for row in design["rows"])
    y_low = min(row[1] for row in design["rows"])
    x_high = max(row[0] + row[2] * row[3] for row in design["rows"])
    y_high = max(row[1] for row in design["rows"]) + round(0.270 * dbu)
    die = design["die"]
    margin = rules["core_margin_um"] * dbu
    report(x_low - die[0] >= margin and y_low - die[1] >= margin and die[2] - x_high >= margin
           and die[3] - y_high >= margin, f"core kept {rules['core_margin_um']} um inside the die for the pins")
    outside = []
    for name, (master, x, y, _) in design["components"].items():
        width, height = sizes.get(master, (0, 0))
        if sizes.get(master) is None:
            continue
        if master in rules["macros"]:
            continue
        if x < x_low or y < y_low or x + width * dbu > x_high + 1 or y + height * dbu > y_high + 1:
            outside.append(name)
    report(not outside, f"{len(outside)} cells outside the core rows" + (f", such as {outside[0]}" if outside else ""))


def check_pins(design, rules, report):
    die = design["die"]
    dbu = design["dbu"]
    for side, patterns in rules["sides"]:
        wrong = []
        matched = 0
        for name, (layer, x, y) in design["pins"].items():
            if not any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
                continue
            matched += 1
            edge = {"west": x - die[0] < dbu, "east": die[2] - x < dbu,
                    "south": y - die[1] < dbu, "north": die[3] - y < dbu}
            if not edge[side] or layer not in rules["pin_layers"]:
                wrong.append(name)
        report(matched > 0 and not wrong, f"{matched} pins of {' '.join(patterns)} on the {side} edge"
               + (f", {len(wrong)} elsewhere such as {wrong[0]}" if wrong else ""))
    middle = (die[0] + die[2]) / 2
    for name, reach in rules["centred"].items():
        if name not in design["pins"]:
            report(False, f"pin {name} is missing")
            continue
        offset = abs(design["pins"][name][1] - middle) / dbu
        report(offset <= reach, f"{name} {offset:.1f} um from the middle of its edge, at most {reach}")
    supply = design.get("supply_layers", set())
    report(supply == {rules["supply_pin_layer"]}, f"supply pins on {' '.join(sorted(supply)) or 'no layer'}")


def check_macros(design, rules, report):
    for name, (master, _, _, orient) in design["components"].items():
        for pattern, orients in rules["macros"].items():
            if fnmatch.fnmatchcase(master, pattern):
                report(orient in orients, f"{name} ({master}) placed {orient}, allowed {' '.join(orients)}")


def check_chains(design, rules, report):
    components = design["components"]
    scan_flops = {name for name, (master, *_rest) in components.items() if master.startswith("SDF")}
    loads = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            loads.setdefault(net, []).append((inst, pin))
    net_of = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net

    def next_stops(net, depth=0):
        # Scan inputs and ports reached from a net, through buffers and inverters
        found = []
        for inst, pin in loads.get(net, []):
            if inst == "PIN":
                found.append(("PIN", pin))
            elif pin == "SI":
                found.append((inst, "SI"))
            elif pin == "A" and inst in components and PASS_THROUGH.match(components[inst][0]) and depth < 8:
                output = net_of.get((inst, "Y"))
                if output:
                    found.extend(next_stops(output, depth + 1))
        return found

    chained = set()
    for bit, clock in rules["chains"].items():
        start = f"scan_in[{bit}]"
        end = f"scan_out[{bit}]"
        net = net_of.get(("PIN", start))
        if net is None:
            report(False, f"chain {bit}: {start} drives no net")
            continue
        length = 0
        ended = False
        while True:
            stops = [stop for stop in next_stops(net) if stop[1] == "SI" or stop[1] == end]
            if len(stops) != 1:
                break
            inst, pin = stops[0]
            if inst == "PIN":
                ended = True
                break
            if inst in chained:
                break
            chained.add(inst)
            length += 1
            net = net_of.get((inst, "QN"))
            if net is None:
                break
        report(ended and length > 0, f"chain {bit} on {clock}: {length} flops from {start} to {end}"
               + ("" if ended else ", broken"))
    missing = scan_flops - chained
    report(not missing, f"{len(chained)} of {len(scan_flops)} scan flops on a chain"
           + (f", {sorted(missing)[0]} and others off every chain" if missing else ""))
    plain = [name for name, (master, *_rest) in components.items() if master.startswith("DFF")]
    report(not plain, f"{len(plain)} flops without scan")


def check_layers(design, variables, limits, report):
    top_layer = limits["routing"]["top_layer"]
    report(variables.get("MAX_ROUTING_LAYER") == top_layer,
           f"flow routes up to {variables.get('MAX_ROUTING_LAYER')}, the limit is {top_layer}")
    order = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
    above = sorted(layer for layer in design.get("routed_layers", set())
                   if layer in order and order.index(layer) > order.index(top_layer))
    report(not above, f"signal wires above {top_layer}: {' '.join(above) or 'none'}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--results", required=True, help="results folder of the level's flow")
    parser.add_argument("--stage", default="3_place")
    parser.add_argument("--variables", required=True, help="flow variables of the stage")
    args = parser.parse_args()

    failures = []

    def report(passed, text):
        print(f"{'pass' if passed else 'FAIL'}  {text}", flush=True)
        if not passed:
            failures.append(text)

    try:
        if args.level not in RULES:
            raise CheckFailed(f"no floorplan rules for {args.level}")
        rules = RULES[args.level]
        with open(f"signoff/{args.level}.limits.toml", "rb") as handle:
            limits = tomllib.load(handle)
        variables = read_variables(args.variables)
        lefs = [variables["TECH_LEF"], variables["SC_LEF"]] + variables.get("ADDITIONAL_LEFS", "").split()
        sizes = read_lef_sizes(lef for lef in lefs if lef)
        def_path = os.path.join(args.results, f"{args.stage}.def")
        print(f"checking {def_path}", flush=True)
        design = read_def(def_path)
        check_utilization(design, sizes, rules, args.stage, report)
        check_keepouts(design, sizes, rules, report)
        check_pins(design, rules, report)
        check_macros(design, rules, report)
        check_chains(design, rules, report)
        check_layers(design, variables, limits, report)
    except (CheckFailed, OSError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL  check could not run: {error}", flush=True)
        return 1

    print(f"{len(failures)} failures" if failures else "floorplan check passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
