#!/usr/bin/env python3
# Port paths of a level with its blocks: for the worst ports of each budget class, and for named ports, the flat
# reading's path with its register's clock arrival against the means of all, the level's and the blocks' registers,
# the register's clock branch, clock to output and load, the distance to the pin, the repeaters and the layers, beside
# the slack of the level's own reading with the blocks' timing views. It reports and judges nothing.

import argparse
import hashlib
import json
import os
import re
import sys
from pathlib import Path

from check_support import (CLOCK_GATE, FLOP, PASS_THROUGH, CheckError, Netlist, block_instances, level_environment,
                           results_folder, run_check, run_session, unannotated_drivers)
from clock_arrival import final_parasitics, name_run

# Budget classes of the top's ports, as its functional constraints group them
CLASSES = {
    "shell_tester": [
        ("ray_pair_inputs", "ray_valid ray_slot* ray_data* pair_valid pair_slot* pair_base* pair_tag*"),
        ("ray_pair_outputs", "ray_ready pair_ready"),
        ("fill_inputs", "fill_valid fill_addr* fill_data*"),
        ("fill_outputs", "fill_ready"),
        ("result_outputs", "res_valid* res_tag* res_group* res_lower* res_upper*"),
        ("ring_inputs", "ring_rst_n ring_in ring_shift ring_capture ring_update"),
        ("ring_outputs", "ring_out"),
        ("scan_inputs", "scan_in*"),
        ("scan_outputs", "scan_out*"),
    ],
}

SINK = re.compile(r"^sink (\S+) (\S+) (\S+)$")
REFERENCE = re.compile(r"^reference (\S+) (\S+) (\S+)$")
PORT = re.compile(r"^port (\S+) (\S+) (input|output) (\S+)$")


def sections(text, log, names):
    found = {}
    current = None
    for line in text.splitlines():
        if line.startswith("check: "):
            current = line[len("check: "):]
            found[current] = []
        elif current is not None:
            found[current].append(line)
    for name in names:
        if name not in found:
            raise CheckError(f"no section '{name}' in {log}")
    return found


def read_sinks(lines, log):
    sinks = {}
    for line in lines:
        match = SINK.match(line)
        if not match:
            raise CheckError(f"unread sink line in {log}: {line}")
        early, late = float(match.group(2)), float(match.group(3))
        sinks[match.group(1)] = (early + late) / 2
    if not sinks:
        raise CheckError(f"no register sinks in {log}")
    return sinks


def read_reference(lines, log):
    # The reference register and its early and late clock arrival
    for line in lines:
        match = REFERENCE.match(line)
        if match:
            return match.group(1), float(match.group(2)), float(match.group(3))
    raise CheckError(f"no reference register in {log}")


def signoff_slacks(report, run_folder, layout, corner):
    # Setup slack of each port in the level's own sign-off run, where that run read this layout: an output's own, and
    # for an input the worst of the endpoints whose worst path starts at it
    facts = run_folder / "timing" / "func" / corner / "sta.tsv"
    record = run_folder / "report.json"
    if not facts.is_file() or not record.is_file():
        report.note(f"no sign-off timing in {run_folder}: its column is left empty")
        return {}
    digest = hashlib.sha256(Path(layout).read_bytes()).hexdigest()
    inputs = json.loads(record.read_text()).get("inputs", {})
    if not any(Path(name).name == Path(layout).name and value == digest for name, value in inputs.items()):
        report.note(f"the sign-off run in {run_folder} read another layout than {layout}: its column is left empty")
        return {}
    report.input(f"sign-off timing {corner}", facts)
    slacks = {}
    for line in facts.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) < 7 or fields[0] != "slack" or fields[1] != "max":
            continue
        value = float(fields[4]) * 1000
        port = fields[5] if fields[2] == "output setup" else fields[6]
        if port not in slacks or value < slacks[port]:
            slacks[port] = value
    return slacks


def read_ports(lines, log):
    ports = {}
    for line in lines:
        match = PORT.match(line)
        if not match:
            raise CheckError(f"unread port line in {log}: {line}")
        ports[match.group(2)] = {"class": match.group(1), "direction": match.group(3),
                                 "slack": float(match.group(4))}
    if not ports:
        raise CheckError(f"no port slack in {log}")
    return ports


def read_paths(lines, log):
    text = "\n".join(lines)
    paths = {}
    for match in re.finditer(r"^path (\S+)\n(.*?)^end path$", text, re.M | re.S):
        body = match.group(2)
        start = body.find('{"checks"')
        if start < 0:
            raise CheckError(f"no path report for {match.group(1)} in {log}")
        checks = json.JSONDecoder().raw_decode(body[start:])[0]["checks"]
        if not checks:
            raise CheckError(f"an empty path report for {match.group(1)} in {log}")
        paths[match.group(1)] = checks[0]
    return paths


def mean(values):
    values = list(values)
    return sum(values) / len(values) if values else float("nan")


def block_of(name, blocks):
    head = name.split("/")[0]
    return head if head in blocks else None


class Layout:
    # Locations and routed layers of named instances, pins and nets, read from a level's final DEF
    def __init__(self, path, instances, pins, nets):
        self.instances = {}
        self.pins = {}
        self.nets = {}
        self.die = None
        section = None
        current = None
        words = []
        with open(path) as handle:
            for line in handle:
                stripped = line.strip()
                if stripped.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                    self.die = (numbers[2] - numbers[0], numbers[3] - numbers[1])
                    continue
                if stripped.startswith(("COMPONENTS ", "PINS ", "NETS ")):
                    section = stripped.split()[0]
                    continue
                if stripped.startswith("END "):
                    section = None
                    continue
                if section is None:
                    continue
                if stripped.startswith("- "):
                    current = stripped.split()[1].replace("\\", "")
                    words = [stripped]
                else:
                    words.append(stripped)
                if not stripped.endswith(";"):
                    continue
                statement = " ".join(words)
                if section == "COMPONENTS" and current in instances:
                    found = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
                    if found:
                        self.instances[current] = (int(found.group(1)), int(found.group(2)), found.group(3))
                elif section == "PINS" and current in pins:
                    found = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
                    layer = re.search(r"\+ LAYER (\S+)", statement)
                    if found:
                        self.pins[current] = (int(found.group(1)), int(found.group(2)),
                                              layer.group(1) if layer else "?")
                elif section == "NETS" and current in nets:
                    self.nets[current] = wire_lengths(statement)
                current = None if stripped.endswith(";") else current

    def place(self, name):
        return self.instances.get(name)


def wire_lengths(statement):
    # Routed length by layer of one net, in DEF units
    lengths = {}
    for part in re.split(r"\+ ROUTED |\bNEW ", statement)[1:]:
        tokens = part.split()
        if not tokens:
            continue
        layer = tokens[0]
        points = []
        for found in re.finditer(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", part.split(" RECT ")[0]):
            x, y = found.group(1), found.group(2)
            last = points[-1] if points else (0, 0)
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        length = sum(abs(b[0] - a[0]) + abs(b[1] - a[1]) for a, b in zip(points, points[1:]))
        lengths[layer] = lengths.get(layer, 0) + length
    return lengths


def to_top(block_place, block_die, x, y):
    # A block-local point in the level's frame, for the orientations that the level uses
    bx, by, orient = block_place
    width, height = block_die
    if orient == "N":
        return bx + x, by + y
    if orient == "FN":
        return bx + width - x, by + y
    if orient == "S":
        return bx + width - x, by + height - y
    if orient == "FS":
        return bx + x, by + height - y
    raise CheckError(f"block orientation {orient} is not read")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--blocks", nargs="+", required=True, help="hardened levels that it places")
    parser.add_argument("--results", required=True, help="results folder of a level, with {name} for its name")
    parser.add_argument("--signoff", default="build/signoff", help="sign-off's output folder")
    parser.add_argument("--sdc", required=True, help="the level's functional constraints")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--view-corner", default="slow", help="the blocks' timing view of that corner")
    parser.add_argument("--count", type=int, default=10, help="worst ports of each class")
    parser.add_argument("--named", nargs="*", default=[], help="ports reported whatever their slack")
    parser.add_argument("--out", default="build/checks")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    if args.level not in CLASSES:
        raise SystemExit(f"no port classes for {args.level}")

    def body(report):
        report.report_only = True
        names = args.blocks + [args.level]
        folders = {name: results_folder(args.results, name) for name in names}
        paths = [report.input(f"netlist {name}", folders[name] / "6_final.v") for name in names]
        report.input("constraints", args.sdc)
        netlist = Netlist(paths)
        instances = block_instances(netlist, args.level, args.blocks)
        if not instances:
            raise CheckError(f"{args.level} places none of {' '.join(args.blocks)}")
        block_names = {instance for instance, _ in instances}
        classes = " ".join(f"{name} {{{patterns}}}" for name, patterns in CLASSES[args.level])
        extra = dict(CHECK_PORT_CLOCK=args.clock, CHECK_PORT_CLASSES=classes, CHECK_PORT_COUNT=str(args.count),
                     CHECK_PORT_NAMED=" ".join(args.named))

        # The flat reading, as the flat timing check reads the hierarchy
        spefs = [(args.level, final_parasitics(report, args.level, folders[args.level], args.signoff, args.corner))]
        for instance, cell in instances:
            spefs.append((instance, final_parasitics(report, cell, folders[cell], args.signoff, args.corner)))
        name_run(report, [str(path) for path in paths] + sorted({str(spef) for _, spef in spefs}))
        env = dict(level_environment(report, args.level, paths, spefs, args.sdc, args.corner), **extra)
        log = report.work / f"flat_{args.corner}.log"
        text = run_session(report, "port_paths.tcl", env, log, args.timeout)
        unannotated_drivers(netlist, args.level, text, log)
        flat = sections(text, log, ("sinks", "reference", "ports", "paths", "done"))
        flat_reference = read_reference(flat["reference"], log)
        flat_sinks = read_sinks(flat["sinks"], log)
        flat_ports = read_ports(flat["ports"], log)
        flat_paths = read_paths(flat["paths"], log)

        # The level's own reading, with the blocks' timing views, as its sign-off reads it
        views = [report.input(f"view {cell}", folders[cell] / "views" / f"{cell}_{args.view_corner}.lib")
                 for cell in sorted({cell for _, cell in instances})]
        alone_netlist = [paths[-1]]
        env = dict(level_environment(report, args.level, alone_netlist, spefs[:1], args.sdc, args.corner), **extra)
        env.update(CHECK_PORT_COUNT="0", CHECK_PORT_NAMED=" ".join(flat_paths))
        env["CHECK_LIBERTY"] += " " + " ".join(str(view) for view in views)
        log = report.work / f"alone_{args.corner}.log"
        text = run_session(report, "port_paths.tcl", env, log, args.timeout)
        alone = sections(text, log, ("sinks", "reference", "ports", "paths", "done"))
        alone_reference = read_reference(alone["reference"], log)
        alone_paths = read_paths(alone["paths"], log)
        base, *elsewhere = args.signoff.split(";")
        from check_support import level_folder
        run_folder = level_folder(";".join([base + "/{name}"] + elsewhere), args.level)
        signed = signoff_slacks(report, run_folder, folders[args.level] / "6_final.def", args.corner)
        alone_sinks = read_sinks(alone["sinks"], log)
        alone_ports = read_ports(alone["ports"], log)

        # Mean arrivals
        level_sinks = {pin: time for pin, time in flat_sinks.items() if block_of(pin, block_names) is None}
        block_sinks = {pin: time for pin, time in flat_sinks.items() if block_of(pin, block_names) is not None}
        means = {"all": mean(flat_sinks.values()), "level": mean(level_sinks.values()),
                 "blocks": mean(block_sinks.values()), "alone": mean(alone_sinks.values())}
        report.info("registers_flat", len(flat_sinks))
        report.info("registers_level", len(level_sinks))
        report.info("registers_blocks", len(block_sinks))
        for key, value in means.items():
            report.info(f"mean_arrival_{key}_{args.corner}", round(value, 2), "ps")
        report.info(f"reference_shift_{args.corner}", round(means["alone"] - means["all"], 2), "ps")
        for key, (pin, early, late) in (("flat", flat_reference), ("alone", alone_reference)):
            report.note(f"{key} reference register {pin}: early {early:.2f} ps, late {late:.2f} ps")
            report.info(f"reference_early_{key}_{args.corner}", round(early, 2), "ps")

        # Each chosen path in the flat reading
        rows = []
        wanted_instances = {args.level: set(), **{cell: set() for _, cell in instances}}
        wanted_pins = {args.level: set(), **{cell: set() for _, cell in instances}}
        wanted_nets = {args.level: set(), **{cell: set() for _, cell in instances}}
        for port, check in flat_paths.items():
            direction = flat_ports[port]["direction"]
            data = check["source_path"]
            if direction == "output":
                register_pin = check["source_clock_path"][-1]["pin"]
                clock_path = check["source_clock_path"]
            else:
                register_pin = check["target_clock_path"][-1]["pin"] if check.get("target_clock_path") else ""
                clock_path = check.get("target_clock_path", [])
            register = register_pin.rsplit("/", 1)[0] if register_pin else ""
            cells = [entry for entry in data if entry.get("instance")]
            stages = []
            for entry in cells:
                if not stages or stages[-1]["instance"] != entry["instance"]:
                    stages.append(entry)
            repeaters = [entry for entry in stages if PASS_THROUGH.match(entry["cell"])]
            row = {
                "port": port, "class": flat_ports[port]["class"], "direction": direction,
                "flat_slack": round(check["slack"] * 1e12, 1),
                "alone_slack": round(alone_ports[port]["slack"], 1) if port in alone_ports else None,
                "register": register,
                "register_cell": next((entry["cell"] for entry in clock_path[-1:]), ""),
                "in_block": block_of(register, block_names),
                "arrival": round(flat_sinks.get(register_pin, float("nan")), 1),
                "gated": any(CLOCK_GATE.match(entry.get("cell", "")) for entry in clock_path),
                "repeaters": len(repeaters),
                "repeater_cells": " ".join(entry["cell"].split("_ASAP7")[0] for entry in repeaters),
                "data_delay": round((data[-1]["arrival"] - data[0]["arrival"]) * 1e12, 1),
                "crpr": round(check.get("crpr", 0) * 1e12, 1),
                "alone_crpr": (round(alone_paths[port].get("crpr", 0) * 1e12, 1) if port in alone_paths else None),
                "signoff_slack": round(signed[port], 1) if port in signed else None,
            }
            for key in ("all", "level", "blocks"):
                row[f"against_{key}"] = round(row["arrival"] - means[key], 1)
            if direction == "output" and data:
                row["clock_to_output"] = round((data[0]["arrival"] - clock_path[-1]["arrival"]) * 1e12, 1)
                row["output_load_ff"] = round(data[0].get("capacitance", 0) * 1e15, 2)
                row["fanout"] = fanout(netlist, args.level, data[0]["pin"])
            nets = [entry["net"] for entry in data if entry.get("net") and "/" in entry.get("pin", "")
                    and entry["pin"].split("/")[-1] not in ("Y", "Q", "QN")]
            row["nets"] = nets
            for name in [register] + [entry["instance"] for entry in stages]:
                owner = block_of(name, block_names)
                if owner:
                    wanted_instances[dict(instances)[owner]].add(name.split("/", 1)[1])
                    wanted_instances[args.level].add(owner)
                elif name:
                    wanted_instances[args.level].add(name)
            wanted_pins[args.level].add(port)
            for net in nets:
                owner = block_of(net, block_names)
                if owner:
                    wanted_nets[dict(instances)[owner]].add(net.split("/", 1)[1])
                else:
                    wanted_nets[args.level].add(net)
            rows.append(row)

        # Distances and layers from the final layouts
        layouts = {}
        for name in wanted_instances:
            layouts[name] = Layout(report.input(f"layout {name}", folders[name] / "6_final.def"),
                                   wanted_instances[name], wanted_pins[name], wanted_nets[name])
        for row in rows:
            port_at = layouts[args.level].pins.get(row["port"])
            register = row["register"]
            owner = row["in_block"]
            at = None
            if owner:
                cell = dict(instances)[owner]
                local = layouts[cell].place(register.split("/", 1)[1])
                placed = layouts[args.level].place(owner)
                if local and placed:
                    at = to_top(placed, layouts[cell].die, local[0], local[1])
            elif register:
                local = layouts[args.level].place(register)
                at = local[:2] if local else None
            row["distance_um"] = (round((abs(at[0] - port_at[0]) + abs(at[1] - port_at[1])) / 1000, 1)
                                  if at and port_at else None)
            row["pin_layer"] = port_at[2] if port_at else None
            layers = {}
            for net in row.pop("nets"):
                owner = block_of(net, block_names)
                layout = layouts[dict(instances)[owner]] if owner else layouts[args.level]
                for layer, length in layout.nets.get(net.split("/", 1)[1] if owner else net, {}).items():
                    layers[layer] = layers.get(layer, 0) + length
            row["wire_um_by_layer"] = {layer: round(length / 1000, 1) for layer, length in sorted(layers.items())}

        table = report.work.parent / "port_paths.tsv"
        columns = ["port", "class", "flat_slack", "alone_slack", "signoff_slack", "crpr", "alone_crpr", "register", "in_block", "gated", "arrival",
                   "against_all", "against_level", "against_blocks", "clock_to_output", "output_load_ff", "fanout",
                   "data_delay", "repeaters", "repeater_cells", "distance_um", "pin_layer", "wire_um_by_layer"]
        lines = ["# generated by scripts/port_paths.py: flat port paths of " + args.level + f" at {args.corner}",
                 "\t".join(columns)]
        for row in sorted(rows, key=lambda row: (row["class"], row["flat_slack"])):
            lines.append("\t".join(str(row.get(column, "")) for column in columns))
        table.write_text("\n".join(lines) + "\n")
        (report.work.parent / "port_paths_rows.json").write_text(json.dumps(rows, indent=1) + "\n")
        report.step(f"{len(rows)} paths written to {table}")
        worst = {}
        for port, entry in flat_ports.items():
            if entry["class"] not in worst or entry["slack"] < worst[entry["class"]]:
                worst[entry["class"]] = entry["slack"]
        for name, value in sorted(worst.items()):
            report.info(f"flat_worst_{name}_{args.corner}", round(value, 1), "ps")
        worst = {}
        for port, entry in alone_ports.items():
            if entry["class"] not in worst or entry["slack"] < worst[entry["class"]]:
                worst[entry["class"]] = entry["slack"]
        for name, value in sorted(worst.items()):
            report.info(f"alone_worst_{name}_{args.corner}", round(value, 1), "ps")

    return run_check(args.level, "port_paths", args.out, body)


def fanout(netlist, level, pin):
    # Loads on a register's output, the path's own included
    parts = pin.replace("\\", "").split("/")
    module = netlist.modules[level]
    while len(parts) > 2:
        instance = module.find(parts[0])
        if instance is None or instance.cell not in netlist.modules:
            raise CheckError(f"the timer names {pin}, which the netlists lack")
        module = netlist.modules[instance.cell]
        parts = parts[1:]
    instance = module.find(parts[0])
    if instance is None:
        raise CheckError(f"the timer names {pin}, which the netlists lack")
    netlist.connectivity(module)
    bit = netlist.instance_pin_bit(instance, parts[1])
    return len(module.loads.get(bit, [])) if bit is not None else 0


if __name__ == "__main__":
    sys.exit(main())
