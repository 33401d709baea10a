#!/usr/bin/env python3
# Layout, cell and clock figures of a level

import argparse
import fnmatch
import sys
from pathlib import Path

from check_floorplan import CheckFailed, read_def, read_lef_sizes
from check_support import (CLOCK_GATE, CheckError, FLOP, INVERTING, Netlist, PASS_THROUGH, block_instances,
                           cell_counts, results_folder, run_check)
from clock_arrival import clock_session, final_parasitics, judge_clocks, name_run

# Limits of each level. Pin sides follow the interface description of the top.
LIMITS = {
    "shell_tile": {"utilization_pct": 68.0},
    "shell_tester": {
        "channel_um": 12.0,
        "pin_sides": {
            "north": ["clk", "rst_n", "ring_*", "scan_*"],
            "west": ["ray_*", "pair_*", "fill_*"],
            "east": ["res_*"],
        },
    },
}
SLVT_MAX_PCT = 32.0
GATED_MIN_PCT = 90.0
FILL = ("FILLER", "DECAP")
CORNERS = ("SS", "FF")


def box(component, sizes, dbu):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x / dbu, y / dbu, x / dbu + width, y / dbu + height)


def utilization(report, design, sizes, limit):
    dbu = design["dbu"]
    core = sum(count * step for _, _, count, step in design["rows"]) * 0.270 / dbu
    area = 0.0
    for master, *_rest in design["components"].values():
        if master.startswith(FILL):
            continue
        if master not in sizes:
            raise CheckError(f"no LEF size for {master}")
        area += sizes[master][0] * sizes[master][1]
    percent = round(100.0 * area / core, 2)
    report.step(f"{area:.0f} um2 of cells, fill and decap left out, in a {core:.0f} um2 core")
    report.judge("utilization", percent, percent <= limit, f"<= {limit}", "%")


def channels(report, design, sizes, blocks, limit):
    # Measure the gap to the next tile east in the same row, where no macro stands between
    dbu = design["dbu"]
    macros = {}
    for name, component in design["components"].items():
        if "_ASAP7_75t_" in component[0]:
            continue
        if component[0] not in sizes:
            raise CheckError(f"no LEF size for {component[0]}")
        macros[name] = box(component, sizes, dbu)
    tiles = {name: found for name, found in macros.items() if design["components"][name][0] in blocks}
    if len(tiles) < 2:
        raise CheckError(f"found {len(tiles)} placed blocks")
    widths = {}
    for name, (x0, y0, x1, y1) in sorted(tiles.items()):
        east = [(other[0] - x1, other_name, other) for other_name, other in tiles.items()
                if other_name != name and other[0] >= x1 and min(y1, other[3]) > max(y0, other[1])]
        if not east:
            continue
        gap, other_name, other = min(east)
        low, high = max(y0, other[1]), min(y1, other[3])
        between = [macro for macro, (mx0, my0, mx1, my1) in macros.items()
                   if macro not in (name, other_name) and mx0 < other[0] and mx1 > x1 and my0 < high and my1 > low]
        if not between:
            widths[f"{name}-{other_name}"] = round(gap, 3)
    if not widths:
        raise CheckError("no channel between blocks side by side")
    for pair, width in widths.items():
        report.step(f"channel {pair}: {width} um")
    widest = max(widths.values())
    report.judge("channel_widest", widest, widest <= limit, f"<= {limit} for {len(widths)} channels", "um")


def pin_order(report, design, sides, path):
    # List the pins of each edge in order along it, west to east or south to north
    die = design["die"]
    dbu = design["dbu"]
    edges = {"north": [], "south": [], "west": [], "east": []}
    for name, (layer, x, y) in design["pins"].items():
        distance = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        edge = min(distance, key=distance.get)
        along = x if edge in ("north", "south") else y
        edges[edge].append((along, name, layer, x / dbu, y / dbu))
    lines = ["edge index pin layer x_um y_um"]
    for edge, pins in edges.items():
        for index, (_, name, layer, x, y) in enumerate(sorted(pins)):
            lines.append(f"{edge} {index} {name} {layer} {x:.3f} {y:.3f}")
        report.info(f"pins_{edge}", len(pins))
    path.write_text("\n".join(lines) + "\n")
    report.step(f"pin order written to {path}")
    if not sides:
        return
    wrong = []
    for edge, pins in edges.items():
        for _, name, *_rest in pins:
            bare = name.split("[")[0]
            wanted = [side for side, patterns in sides.items()
                      if any(fnmatch.fnmatchcase(bare, pattern) for pattern in patterns)]
            if wanted != [edge]:
                wrong.append(f"{name} on {edge}")
    report.judge("pins_off_their_edge", len(wrong), not wrong,
                 "0; " + ", ".join(f"{' '.join(patterns)} {side}" for side, patterns in sides.items()))
    for entry in wrong[:10]:
        report.step(f"misplaced pin: {entry}")


def clock_source(netlist, module, bit):
    # Follow a clock pin's net back through buffers and inverters to a gate, a port or other logic
    for _ in range(64):
        driver = module.drivers.get(bit)
        if driver is None:
            return "undriven", None
        instance, pin = driver
        if instance == "port":
            return "port", pin
        if CLOCK_GATE.match(instance.cell):
            return "gate", instance.name
        if instance.cell == "assign" or PASS_THROUGH.match(instance.cell) or INVERTING.match(instance.cell):
            bit = instance.pins["A"][0]
            continue
        return "logic", instance.name
    return "logic", None


def gated_flops(report, netlist, level, instances):
    # Sort every flop by what drives its clock, following a block's clock port into the level
    sources = {}
    for name in [level] + sorted({cell for _, cell in instances}):
        module = netlist.modules[name]
        netlist.connectivity(module)
        found = {"gate": 0, "port": {}, "logic": 0, "undriven": 0}
        for instance in module.instances:
            if FLOP.match(instance.cell):
                kind, where = clock_source(netlist, module, instance.pins["CLK"][0])
                if kind == "port":
                    found["port"][where] = found["port"].get(where, 0) + 1
                else:
                    found[kind] += 1
        sources[name] = found
    own = sources[level]
    own_flops = own["gate"] + sum(own["port"].values()) + own["logic"] + own["undriven"]
    total = own_flops
    gated = own["gate"]
    top = netlist.modules[level]
    for instance_name, cell in instances:
        inner = sources[cell]
        total += inner["gate"] + sum(inner["port"].values()) + inner["logic"] + inner["undriven"]
        gated += inner["gate"]
        instance = top.find(instance_name)
        for port, count in inner["port"].items():
            kind, _ = clock_source(netlist, top, netlist.instance_pin_bit(instance, port))
            if kind == "gate":
                gated += count
    report.step(f"{level}: {own['gate']} of {own_flops} flops behind a gate, {sum(own['port'].values())} on a "
                f"clock port, {own['logic']} behind other logic, {own['undriven']} undriven")
    if not total:
        raise CheckError("no flops found")
    if instances:
        report.info("gated_flops_own_pct", round(100.0 * own["gate"] / max(own_flops, 1), 2), "%")
    share = round(100.0 * gated / total, 2)
    report.judge("gated_flops", share, share >= GATED_MIN_PCT, f">= {GATED_MIN_PCT} of {total} flops", "%")


def slvt_share(report, netlist, level, instances):
    own = cell_counts(netlist, level)
    cells = own["cells"]
    slvt = own["slvt"]
    for _, cell in instances:
        inner = cell_counts(netlist, cell)
        cells += inner["cells"]
        slvt += inner["slvt"]
    if instances:
        report.info("slvt_own_pct", round(100.0 * own["slvt"] / max(own["cells"], 1), 2), "%")
    report.info("function_cells", cells)
    if own["spares"]:
        report.info("spare_cells", own["spares"])
    share = round(100.0 * slvt / cells, 2)
    report.judge("slvt_cells", share, share <= SLVT_MAX_PCT, f"<= {SLVT_MAX_PCT} of {cells} cells", "%")


def clock_tree(report, netlist, args, level, paths, instances, sdc):
    for corner in CORNERS:
        spefs = [(level, final_parasitics(report, level, results_folder(args.results, level), args.signoff, corner))]
        for instance, cell in instances:
            spefs.append((instance, final_parasitics(report, cell, results_folder(args.results, cell), args.signoff,
                                                     corner)))
        if corner == CORNERS[0]:
            name_run(report, list(paths) + sorted({str(spef) for _, spef in spefs}))
        log = report.work / f"clock_{corner}.log"
        judge_clocks(report, corner, *clock_session(report, netlist, level, paths, spefs, sdc, corner, log,
                                                     args.timeout))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--blocks", nargs="*", default=[], help="hardened levels that the level places")
    parser.add_argument("--results", required=True, help="results folder of a level, with {name} for its name")
    parser.add_argument("--stage", default="6_final", help="layout stage whose DEF gives the layout figures")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the size of every master")
    parser.add_argument("--sdc", required=True, help="the level's functional constraints")
    parser.add_argument("--signoff", default="build/signoff", help="sign-off's output folder")
    parser.add_argument("--out", default="build/checks")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    def body(report):
        limits = LIMITS.get(args.level)
        if limits is None:
            raise CheckError(f"no limits for {args.level}")
        results = results_folder(args.results, args.level)

        def group(name, work):
            # A group that cannot run fails alone, and the others still give their figures
            try:
                work()
            except (CheckError, CheckFailed, OSError, KeyError, ValueError) as error:
                report.judge(f"{name}_measured", None, False, f"the figure can be measured: {error}")

        # Layout figures from the DEF
        def layout():
            sizes = read_lef_sizes(str(report.input(f"lef {Path(path).name}", path)) for path in args.lef)
            def_path = report.input(f"def {args.stage}", results / f"{args.stage}.def")
            report.step(f"reading {def_path}")
            design = read_def(str(def_path))
            if "utilization_pct" in limits:
                utilization(report, design, sizes, limits["utilization_pct"])
            if "channel_um" in limits:
                channels(report, design, sizes, args.blocks, limits["channel_um"])
            pin_order(report, design, limits.get("pin_sides"), report.work.parent / "pin_order.txt")
        group("layout", layout)

        # Cell and flop figures from the final netlists, blocks counted once for each instance
        state = {}

        def cells():
            names = args.blocks + [args.level]
            state["paths"] = [report.input(f"netlist {name}", results_folder(args.results, name) / "6_final.v")
                              for name in names]
            report.step(f"reading {len(state['paths'])} netlists")
            state["netlist"] = Netlist(state["paths"])
            if args.level not in state["netlist"].modules:
                raise CheckError(f"no module {args.level} in {state['paths'][-1]}")
            state["instances"] = block_instances(state["netlist"], args.level, args.blocks)
            if len(args.blocks) and not state["instances"]:
                raise CheckError(f"{args.level} places none of {' '.join(args.blocks)}")
            slvt_share(report, state["netlist"], args.level, state["instances"])
            gated_flops(report, state["netlist"], args.level, state["instances"])
        group("cells", cells)

        # Clock insertion, skew and port registers, with the blocks read flat
        def clocks():
            if "netlist" not in state:
                raise CheckError("the netlists could not be read")
            report.input("constraints", args.sdc)
            clock_tree(report, state["netlist"], args, args.level, state["paths"], state["instances"], args.sdc)
        group("clock", clocks)

    return run_check(args.level, "block_figures", args.out, body)


if __name__ == "__main__":
    sys.exit(main())
