#!/usr/bin/env python3
# Power breakdown of a signed-off level

import argparse
import fnmatch
import gzip
import json
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw"]
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE = 0.005

# Classes and the rule of each, in the order in which they are tried
CLASSES = [
    ("physical", "fill, tap and decap cells (in the DEF, not the netlist), tie cells, and every cell of a spare "
                 "module (name matching the spare pattern)"),
    ("macro", "masters without the ASAP7 cell suffix _ASAP7_75t_ (SRAMs, hardened tiles)"),
    ("clock_gate", "Liberty clock_gating_integrated_cell (ICG)"),
    ("register", "Liberty ff or latch group (flops and latches)"),
    ("clock_buffer", "buffers and inverters whose output reaches a clock pin (Liberty clock : true) through "
                     "buffers, inverters and clock gates alone"),
    ("hold_buffer", "buffers named hold<N>, the repair's name for the buffers that it adds for hold"),
    ("buffer", "every other buffer or inverter (port buffers, repair buffers, rebuffers, repeaters, and "
               "synthesis' own BUF and INV cells)"),
    ("logic", "every other cell"),
]
CLASS_NAMES = [name for name, _rule in CLASSES]

# Units, in the order in which the rules are tried
UNIT_RULES = [
    ("physical", "fill, tap and decap cells form a unit of their own"),
    ("name", "spare cells go to spares; other cells whose name begins with an RTL instance of the level's module "
             "go to that instance (its macros to a row of their own), and registers without hierarchy to the "
             "module's own registers"),
    ("clock", "clock buffers go to the clock tree"),
    ("forward", "an unnamed cell takes the unit of the nearest named standard cells that it drives, through other "
                "unnamed cells, by the most sink pins at that depth; clock pins and macros do not count"),
    ("backward", "a cell still unplaced takes the unit of the nearest named or placed cells that drive it"),
    ("link", "cells that reach no named standard cell either way (ports to macros) form a unit of their own"),
]

THRESHOLDS = [("_ASAP7_75t_L", "LVT"), ("_ASAP7_75t_SL", "SLVT"), ("_ASAP7_75t_R", "RVT")]
PHYSICAL_MASTERS = re.compile(r"^(FILLER|DECAP|TAPCELL)")
HOLD_NAME = re.compile(r"^hold\d+$")
SYNTHESIS_NAME = re.compile(r"^_\d+_$")


class BreakdownError(Exception):
    pass


def fail(path, line, text):
    where = f"{path}:{line}" if line else f"{path}"
    raise BreakdownError(f"{where}: {text}")


def need_file(path):
    if not Path(path).is_file():
        fail(path, 0, "missing file")


def unescape(name):
    return name.replace("\\", "")


def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


# Report figures

def read_report(path):
    need_file(path)
    text = Path(path).read_text()
    try:
        report = json.loads(text)
    except json.JSONDecodeError as error:
        fail(path, error.lineno, f"cannot parse JSON ({error.msg})")
    figures_line = next((number for number, line in enumerate(text.splitlines(), 1) if '"figures"' in line), 1)
    figures = report.get("figures")
    if not isinstance(figures, dict):
        fail(path, figures_line, "no figures table")
    values = {}
    for name in FIGURES:
        value = figures.get(name)
        if not isinstance(value, (int, float)):
            fail(path, figures_line, f"no figure {name}")
        values[name] = float(value)
    return report, values


def read_macro_power(path):
    # Follow the configuration's include, as the sign-off command does, and take power.macro_mw from either file
    added = {}
    seen = set()
    while path and path not in seen:
        seen.add(path)
        need_file(path)
        try:
            config = tomllib.loads(Path(path).read_text())
        except tomllib.TOMLDecodeError as error:
            fail(path, 0, f"cannot parse TOML ({error})")
        for master, value in config.get("power", {}).get("macro_mw", {}).items():
            if not isinstance(value, (int, float)):
                fail(path, 0, f"power.macro_mw.{master} is not a number")
            added.setdefault(master, float(value))
        path = config.get("include")
    return added


# Instance power table

def read_instances(path):
    need_file(path)
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        for column in COLUMNS:
            if column not in header:
                fail(path, 1, f"no column {column}")
        index = [header.index(column) for column in COLUMNS]
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(path, number, f"{len(fields)} fields where the header has {len(header)}")
            name, cell = fields[index[0]], fields[index[1]]
            if not name or not cell:
                fail(path, number, "empty instance or cell")
            try:
                internal, switching, leakage, total = (float(fields[i]) for i in index[2:])
            except ValueError:
                fail(path, number, "a power field is not a number")
            if abs(internal + switching + leakage - total) > 1e-12 + 1e-6 * abs(total):
                fail(path, number, f"{name}: internal, switching and leakage do not add up to its total")
            if name in rows:
                fail(path, number, f"{name} listed twice")
            rows[name] = (cell, internal, switching, leakage, total, number)
    if not rows:
        fail(path, 1, "no instances")
    return rows


# Liberty pins and cell kinds

class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.clocks = set()
        self.functions = {}
        self.sequential = False
        self.gate = False

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    def is_buffer(self):
        inputs, outputs = self.inputs(), self.outputs()
        if self.sequential or self.gate or len(inputs) != 1 or len(outputs) != 1:
            return False
        function = self.functions.get(outputs[0], "").replace(" ", "").replace("(", "").replace(")", "")
        return function in (inputs[0], "!" + inputs[0], inputs[0] + "'")

    def is_tie(self):
        outputs = self.outputs()
        return not self.inputs() and len(outputs) == 1 and self.functions.get(outputs[0], "").strip() in ("0", "1")


GROUP = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")


def read_liberty(paths):
    cells = {}
    for path in paths:
        need_file(path)
        stack = []
        cell = pin = None
        in_comment = False
        with open_text(path) as source:
            for number, line in enumerate(source, 1):
                if in_comment:
                    end = line.find("*/")
                    if end < 0:
                        continue
                    line = line[end + 2:]
                    in_comment = False
                if "/*" in line:
                    line = re.sub(r"/\*.*?\*/", "", line)
                    start = line.find("/*")
                    if start >= 0:
                        line = line[:start]
                        in_comment = True
                if "{" not in line and "}" not in line and ":" not in line:
                    continue
                group = GROUP.match(line)
                if group:
                    kind, name = group.group(1), group.group(2).strip()
                    parent = stack[-1][0] if stack else None
                    if kind == "cell" and parent == "library":
                        cell = cells.setdefault(name, Cell(name))
                    elif kind in ("pin", "bus") and parent == "cell":
                        pin = name
                    elif kind in ("ff", "latch", "ff_bank", "latch_bank") and parent == "cell":
                        cell.sequential = True
                    stack.append((kind, name))
                    stack.extend([("", "")] * (line.count("{") - 1))
                else:
                    stack.extend([("", "")] * line.count("{"))
                    attribute = ATTRIBUTE.match(line)
                    if attribute and stack:
                        key, value = attribute.group(1), attribute.group(2).strip()
                        kind = stack[-1][0]
                        if kind == "cell" and key == "clock_gating_integrated_cell":
                            cell.gate = True
                        elif kind in ("pin", "bus") and len(stack) >= 2 and stack[-2][0] == "cell":
                            if key == "direction":
                                cell.pins[pin] = value
                            elif key == "function":
                                cell.functions[pin] = value
                            elif key == "clock" and value == "true":
                                cell.clocks.add(pin)
                for _ in range(line.count("}")):
                    if not stack:
                        fail(path, number, "unbalanced braces")
                    closed = stack.pop()
                    if closed[0] == "cell":
                        cell = None
                    elif closed[0] in ("pin", "bus"):
                        pin = None
        if stack:
            fail(path, 0, "unbalanced braces at the end of the file")
    return cells


# Final netlist

TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|(\S))")


class Netlist:
    def __init__(self):
        self.path = None
        self.module = None
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.lines = {}


def tokens_of(text, path, line):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                fail(path, line, f"cannot read '{text[position:position + 40]}'")
            break
        position = match.end()
        escaped, word, number, other = match.groups()
        if escaped is not None:
            tokens.append(("name", unescape(escaped)))
        elif word is not None:
            tokens.append(("name", word))
        elif number is not None:
            tokens.append(("number", number))
        elif other is not None:
            tokens.append(("punct", other))
    return tokens


def net_bits(tokens, start, netlist, path, line):
    # Read one expression (a net, a bit or part select, a constant or a concatenation) into its bits, MSB first
    kind, value = tokens[start]
    if kind == "punct" and value == "{":
        bits = []
        position = start + 1
        while True:
            part, position = net_bits(tokens, position, netlist, path, line)
            bits.extend(part)
            kind, value = tokens[position]
            position += 1
            if value == "}":
                return bits, position
            if value != ",":
                fail(path, line, f"cannot read a concatenation at '{value}'")
    if kind == "number":
        width = int(value.split("'")[0]) if "'" in value else 1
        return [None] * width, start + 1
    if kind != "name":
        fail(path, line, f"cannot read a net at '{value}'")
    name = value
    position = start + 1
    if position < len(tokens) and tokens[position] == ("punct", "["):
        high = int(tokens[position + 1][1])
        if tokens[position + 2] == ("punct", ":"):
            low = int(tokens[position + 3][1])
            position += 5
        else:
            low = high
            position += 3
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)], position
    if name in netlist.ranges:
        high, low = netlist.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)], position
    return [name], position


def read_netlist(path):
    need_file(path)
    netlist = Netlist()
    netlist.path = path
    statement = ""
    start_line = 0
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if "//" in line:
                line = line[:line.index("//")]
            if not line.strip():
                continue
            if not statement:
                start_line = number
            statement += line
            if not line.rstrip().endswith(";") and line.strip() != "endmodule":
                continue
            text = statement.strip()
            statement = ""
            try:
                read_statement(text, netlist, path, start_line)
            except (IndexError, ValueError):
                fail(path, start_line, f"cannot read statement '{text[:60]}'")
    if statement.strip():
        fail(path, start_line, "statement without an end")
    if netlist.module is None:
        fail(path, 1, "no module")
    return netlist


def read_statement(text, netlist, path, line):
    if text == "endmodule":
        return
    tokens = tokens_of(text.rstrip(";"), path, line)
    if not tokens:
        fail(path, line, "empty statement")
    head = tokens[0][1]
    if head == "module":
        if netlist.module is not None:
            fail(path, line, f"a second module {tokens[1][1]}; the reader takes a flat netlist")
        netlist.module = tokens[1][1]
        return
    if head in ("input", "output", "inout", "wire"):
        position = 1
        bounds = None
        if tokens[position] == ("punct", "["):
            bounds = (int(tokens[position + 1][1]), int(tokens[position + 3][1]))
            position += 5
        for kind, name in tokens[position:]:
            if kind == "punct" and name == ",":
                continue
            if kind != "name":
                fail(path, line, f"cannot read declaration at '{name}'")
            if bounds:
                netlist.ranges[name] = bounds
            if head != "wire":
                netlist.ports[name] = head
        return
    if head == "assign":
        fail(path, line, "assign statements are not read; the reader takes the router's netlist, which has none")
    if len(tokens) < 4 or tokens[1][0] != "name" or tokens[2] != ("punct", "("):
        fail(path, line, f"cannot read statement '{text[:60]}'")
    master, name = head, tokens[1][1]
    if name in netlist.instances:
        fail(path, line, f"instance {name} twice")
    pins = {}
    position = 3
    while position < len(tokens) and tokens[position] != ("punct", ")"):
        if tokens[position] == ("punct", ","):
            position += 1
            continue
        if tokens[position] != ("punct", ".") or tokens[position + 2] != ("punct", "("):
            fail(path, line, f"{name}: cannot read connection at '{tokens[position][1]}'")
        pin = tokens[position + 1][1]
        position += 3
        if tokens[position] == ("punct", ")"):
            pins[pin] = []
            position += 1
            continue
        bits, position = net_bits(tokens, position, netlist, path, line)
        if tokens[position] != ("punct", ")"):
            fail(path, line, f"{name}: cannot read connection of pin {pin}")
        pins[pin] = bits
        position += 1
    netlist.instances[name] = (master, pins)
    netlist.lines[name] = line


# Physical cells of the DEF

def read_def_components(path):
    need_file(path)
    components = {}
    inside = False
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if not inside:
                if line.startswith("COMPONENTS "):
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                return components
            words = line.split()
            if words and words[0] == "-":
                if len(words) < 3:
                    fail(path, number, "cannot read component")
                components[unescape(words[1])] = (words[2], number)
    fail(path, 0, "no COMPONENTS section")


# Units of the level's RTL

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_]\w*)\s*(?:#\s*\(.*?^[ \t]*\)\s*|\s+)(u_\w+)\s*\(", re.M | re.S)
LABEL = re.compile(r"\bbegin\s*:\s*(\w+)")


def read_units(path):
    need_file(path)
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    units = []
    for match in INSTANCE.finditer(text):
        module, instance = match.group(1), match.group(2)
        line = text.count("\n", 0, match.start(2)) + 1
        scope = None
        for label in LABEL.finditer(text, 0, match.start()):
            between = text[label.end():match.start()]
            if len(re.findall(r"\bbegin\b", between)) - len(re.findall(r"\bend\b", between)) >= 0:
                scope = label.group(1)
        if scope:
            pattern = re.compile(rf"^{re.escape(scope)}\[\d+\]\.{re.escape(instance)}(\.|$)")
            label_text = f"{scope}[*].{instance}"
        else:
            pattern = re.compile(rf"^{re.escape(instance)}(\.|$)")
            label_text = instance
        units.append([label_text, module, pattern, line])
    if not units:
        fail(path, 0, "no instance named u_* in the module")

    # Join numbered copies of one module (u_tile_0 to u_tile_7) into one unit
    stems = Counter((re.sub(r"_\d+$", "", label), module) for label, module, _pattern, _line in units)
    joined = []
    for label, module, pattern, line in units:
        stem = re.sub(r"_\d+$", "", label)
        if stem != label and stems[(stem, module)] > 1:
            label = stem + "_*"
        joined.append((f"{label} ({module})", pattern))
    return joined


# Classes

def classify(netlist, cells, rows, spares):
    kinds = {}
    for name in rows:
        master = rows[name][0]
        if name not in netlist.instances:
            kinds[name] = "physical"
        elif fnmatch.fnmatchcase(name, spares):
            kinds[name] = "physical"
        elif "_ASAP7_75t_" not in master:
            kinds[name] = "macro"
        elif cells[master].is_tie():
            kinds[name] = "physical"
        elif cells[master].gate:
            kinds[name] = "clock_gate"
        elif cells[master].sequential:
            kinds[name] = "register"
        elif cells[master].is_buffer():
            kinds[name] = "buffer"
        else:
            kinds[name] = "logic"
    return kinds


def connect(netlist, cells):
    drivers = {}
    sinks = defaultdict(list)
    inputs = defaultdict(list)
    outputs = defaultdict(list)
    for port, direction in netlist.ports.items():
        bits = net_bits([("name", port)], 0, netlist, "", 0)[0]
        for bit in bits:
            if direction == "input":
                drivers[bit] = ("port", port)
            else:
                sinks[bit].append(("port", port))
    for name, (master, pins) in netlist.instances.items():
        cell = cells[master]
        for pin, bits in pins.items():
            direction = cell.pins.get(pin)
            if direction is None:
                base = re.sub(r"\[\d+\]$", "", pin)
                direction = cell.pins.get(base)
            if direction is None:
                fail(netlist.path, netlist.lines[name], f"{name}: {master} has no Liberty pin {pin}")
            for bit in bits:
                if bit is None:
                    continue
                if direction == "output":
                    drivers[bit] = (name, pin)
                    outputs[name].append(bit)
                else:
                    sinks[bit].append((name, pin))
                    inputs[name].append((pin, bit))
    return drivers, sinks, inputs, outputs


def mark_clock_tree(netlist, cells, kinds, drivers, inputs):
    tree = set()
    start = []
    for name, (master, pins) in netlist.instances.items():
        for pin in cells[master].clocks:
            start.extend(bit for bit in pins.get(pin, []) if bit)
    seen = set()
    while start:
        net = start.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = drivers.get(net)
        if not driver or driver[0] == "port":
            continue
        name = driver[0]
        master = netlist.instances[name][0]
        if kinds.get(name) == "buffer":
            tree.add(name)
            start.extend(bit for _pin, bit in inputs[name])
        elif kinds.get(name) == "clock_gate":
            start.extend(bit for pin, bit in inputs[name] if pin in cells[master].clocks)
    for name in tree:
        kinds[name] = "clock_buffer"
    return tree


# Units by name, then by connectivity

def assign_units(netlist, cells, kinds, rows, units, spares, drivers, sinks, inputs, outputs, level):
    unit = {}
    rule = {}
    for name in rows:
        if name not in netlist.instances:
            unit[name], rule[name] = "fill, tap and decap", "physical"
            continue
        if fnmatch.fnmatchcase(name, spares):
            unit[name], rule[name] = "spares", "name"
            continue
        if kinds[name] == "clock_buffer":
            unit[name], rule[name] = "clock tree", "clock"
            continue
        found = next((label for label, pattern in units if pattern.match(name)), None)
        if found:
            if kinds[name] == "macro" and "." in name:
                found = found + ", macros"
            unit[name], rule[name] = found, "name"
        elif "." in name:
            raise BreakdownError(f"{name}: hierarchical name that no RTL instance of {level} matches")
        elif "$" in name or kinds[name] in ("register", "clock_gate"):
            unit[name], rule[name] = f"{level} own registers", "name"

    def claims(name):
        return name in unit and kinds.get(name) != "macro" and name in netlist.instances

    # Give each unnamed cell the unit of the nearest named cells that it drives
    frontier = [name for name in unit if claims(name)]
    while frontier:
        votes = defaultdict(Counter)
        for name in frontier:
            clock_pins = cells[netlist.instances[name][0]].clocks
            for pin, net in inputs[name]:
                if pin in clock_pins:
                    continue
                driver = drivers.get(net)
                if driver and driver[0] != "port" and driver[0] not in unit:
                    votes[driver[0]][unit[name]] += 1
        frontier = []
        for name, counted in votes.items():
            unit[name] = max(sorted(counted), key=lambda label: counted[label])
            rule[name] = "forward"
            frontier.append(name)

    # Then by the nearest named cells that drive it, for cones that end at ports and macros
    frontier = [name for name in unit if claims(name)]
    while frontier:
        votes = defaultdict(Counter)
        for name in frontier:
            for net in outputs[name]:
                for sink, _pin in sinks[net]:
                    if sink != "port" and sink not in unit:
                        votes[sink][unit[name]] += 1
        frontier = []
        for name, counted in votes.items():
            unit[name] = max(sorted(counted), key=lambda label: counted[label])
            rule[name] = "backward"
            frontier.append(name)

    # Cells left reach no named standard cell either way, such as the scan path through the tiles
    for name in rows:
        if name not in unit:
            unit[name], rule[name] = "links of ports and macros", "link"
    return unit, rule


# Tables

def sums():
    return {"cells": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0, "added": 0.0}


def add(entry, row, extra=0.0):
    entry["cells"] += 1
    entry["internal"] += row[1]
    entry["switching"] += row[2]
    entry["leakage"] += row[3]
    entry["total"] += row[4]
    entry["added"] += extra


def power_columns(entry, whole):
    # Shares and power per cell count the macros' added power, so that a unit of SRAMs or tiles is not shown empty
    cells = entry["cells"]
    power = entry["total"] + entry["added"]
    per_cell = power / cells * 1e6 if cells else 0.0
    share = power / whole * 100 if whole else 0.0
    return [str(cells), f"{entry['internal'] * 1e3:.3f}", f"{entry['switching'] * 1e3:.3f}",
            f"{entry['leakage'] * 1e3:.4f}", f"{entry['total'] * 1e3:.3f}", f"{entry['added'] * 1e3:.3f}",
            f"{power * 1e3:.3f}", f"{share:.1f}", f"{per_cell:.3f}"]


POWER_HEADER = ["cells", "internal_mw", "switching_mw", "leakage_mw", "instances_mw", "added_mw", "power_mw",
                "share_pct", "uw_per_cell"]


def write_table(path, header, rows):
    with open(path, "w") as table:
        table.write("\t".join(header) + "\n")
        for row in rows:
            table.write("\t".join(row) + "\n")


def origin_of(name):
    if SYNTHESIS_NAME.match(name):
        return "synthesis"
    if "." in name or "$" in name:
        return "RTL name"
    return re.sub(r"\d.*$", "", name).rstrip("_") or "other"


def pin_kind(kinds, sink, pin):
    if sink == "port":
        return "output port"
    kind = kinds[sink]
    if kind == "register":
        return f"register {pin}"
    if kind == "clock_gate":
        return f"clock gate {pin}"
    if kind == "macro":
        return "macro"
    return kind.replace("_", " ")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off run folder with report.json and power/instances.tsv")
    parser.add_argument("--netlist", required=True, help="the layout's final netlist")
    parser.add_argument("--def", dest="def_path", required=True, help="the layout's final DEF")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--rtl", help="RTL of the level's module, for the unit split")
    parser.add_argument("--config", help="the run's sign-off configuration, for the macros' stated power")
    parser.add_argument("--block", nargs="*", default=[], metavar="MASTER=RUN",
                        help="hardened block and the sign-off run that gives its power")
    parser.add_argument("--spares", default="spare_*", metavar="PATTERN")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    run = Path(args.run)
    report_path = run / "report.json"
    table_path = run / "power" / "instances.tsv"
    for path in [report_path, table_path, args.netlist, args.def_path, *args.liberty] + ([args.rtl] if args.rtl else []):
        need_file(path)

    # Read the run and the layout
    print(f"power_breakdown: reading {report_path}")
    report, figures = read_report(report_path)
    level = report.get("top") or report.get("name")
    print(f"power_breakdown: reading {table_path}")
    rows = read_instances(table_path)
    print(f"power_breakdown: {len(rows)} instances, {sum(row[4] for row in rows.values()) * 1e3:.3f} mW")
    print(f"power_breakdown: reading {len(args.liberty)} Liberty files")
    cells = read_liberty(args.liberty)
    print(f"power_breakdown: reading {args.netlist}")
    netlist = read_netlist(args.netlist)
    if netlist.module != level:
        fail(args.netlist, 1, f"module {netlist.module}, where the run is of {level}")
    print(f"power_breakdown: reading the components of {args.def_path}")
    components = read_def_components(args.def_path)
    units = read_units(args.rtl) if args.rtl else []

    # Match the power table to the layout, both ways
    for name, (master, _pins) in netlist.instances.items():
        if master not in cells:
            fail(args.netlist, netlist.lines[name], f"no Liberty cell {master}")
        if name not in rows:
            fail(args.netlist, netlist.lines[name], f"instance {name} has no row in {table_path}")
    for name, row in rows.items():
        if name in netlist.instances:
            if netlist.instances[name][0] != row[0]:
                fail(table_path, row[5], f"{name} is {row[0]}, the netlist has {netlist.instances[name][0]}")
        elif name in components:
            if not PHYSICAL_MASTERS.match(components[name][0]):
                fail(args.def_path, components[name][1], f"{name} ({components[name][0]}) is in the DEF but not "
                                                        f"the netlist, and is no fill, tap or decap cell")
        else:
            fail(table_path, row[5], f"instance {name} is in neither the netlist nor the DEF")

    # Power that the command adds to macros: the configuration's macro_mw, and each block's own run
    stated = read_macro_power(args.config) if args.config else {}
    blocks = {}
    for entry in args.block:
        master, _, block_run = entry.partition("=")
        if not block_run:
            raise BreakdownError(f"--block {entry}: give MASTER=RUN")
        blocks[master] = read_report(Path(block_run) / "report.json")[1]["power_mw"] * 1e-3
    blocks_counted = "levels" not in report.get("not_run", [])
    added = {}
    for name, row in rows.items():
        master = row[0]
        if master in stated:
            added[name] = stated[master] * 1e-3
        elif master in blocks:
            added[name] = blocks[master]
        elif "_ASAP7_75t_" not in master and name in netlist.instances:
            fail(table_path, row[5], f"{name}: macro {master} has neither a stated power in the configuration "
                                     f"nor a block run")
    stated_sum = sum(value for name, value in added.items() if rows[name][0] in stated)
    block_sum = sum(value for name, value in added.items() if rows[name][0] in blocks)

    # Check the total against the report
    whole = sum(row[4] for row in rows.values())
    expected = whole + stated_sum + (block_sum if blocks_counted else 0.0)
    reported = figures["power_mw"] * 1e-3
    if abs(expected - reported) > TOLERANCE * reported:
        fail(table_path, f"2-{len(rows) + 1}",
             f"instances and stated macro power add up to {expected * 1e3:.6g} mW, the report gives "
             f"{reported * 1e3:.6g} mW ({(expected / reported - 1) * 100:+.2f}%, limit 0.5%)")
    print(f"power_breakdown: total {expected * 1e3:.3f} mW against the report's {reported * 1e3:.3f} mW")

    # Sort every cell into its class
    kinds = classify(netlist, cells, rows, args.spares)
    drivers, sinks, inputs, outputs = connect(netlist, cells)
    tree = mark_clock_tree(netlist, cells, kinds, drivers, inputs)
    holds = [name for name in rows if kinds[name] == "buffer" and HOLD_NAME.match(name)]
    hold_named = [name for name in rows if HOLD_NAME.match(name)]
    for name in holds:
        kinds[name] = "hold_buffer"
    print(f"power_breakdown: {len(tree)} clock buffers, {len(holds)} hold buffers")

    # Every cell's unit, before anything is written
    units_known = bool(units)
    if units_known:
        unit, rule = assign_units(netlist, cells, kinds, rows, units, args.spares, drivers, sinks, inputs, outputs,
                                  level)
    macro_whole = whole + stated_sum + block_sum
    extra = added.get

    # Report figures, then the accounting of the whole macro
    by_class = {name: sums() for name in CLASS_NAMES}
    for name, row in rows.items():
        add(by_class[kinds[name]], row, extra(name, 0.0))
    parts = {key: sum(entry[key] for entry in by_class.values()) for key in ("internal", "switching", "leakage")}
    figure_rows = []
    for name in FIGURES:
        instances_text = ""
        if name == "power_mw":
            instances_text = f"{whole * 1e3:.3f}"
        for key in parts:
            if name == f"{key}_power_mw":
                instances_text = f"{parts[key] * 1e3:.3f}"
        figure_rows.append([name, f"{figures[name]:.3f}", instances_text])
    standard_power = sum(row[4] for name, row in rows.items() if kinds[name] != "macro")
    macro_power = whole - standard_power
    accounting = [
        ["standard cells, instances.tsv", f"{standard_power * 1e3:.3f}"],
        ["macros, instances.tsv (Liberty)", f"{macro_power * 1e3:.3f}"],
        ["macros, configuration's power.macro_mw", f"{stated_sum * 1e3:.3f}"],
    ]
    if blocks_counted:
        accounting.append(["blocks, their own runs", f"{block_sum * 1e3:.3f}"])
    accounting.append(["report power_mw", f"{figures['power_mw']:.3f}"])
    if not blocks_counted and blocks:
        accounting.append(["blocks, their own runs (not in this run's power_mw)", f"{block_sum * 1e3:.3f}"])
    accounting.append(["whole level", f"{macro_whole * 1e3:.3f}"])

    # Classes
    rules = dict(CLASSES)
    every = sums()
    for entry in by_class.values():
        for key in every:
            every[key] += entry[key]
    class_rows = [[name] + power_columns(by_class[name], macro_whole) + [rules[name]] for name in CLASS_NAMES]
    class_rows.append(["all"] + power_columns(every, macro_whole) + [""])

    # Thresholds
    by_threshold = defaultdict(sums)
    for name, row in rows.items():
        master = row[0]
        if name not in netlist.instances:
            label = "fill, tap, decap"
        elif kinds[name] == "macro":
            label = "macro"
        else:
            label = next((vt for suffix, vt in THRESHOLDS if master.endswith(suffix)), "other")
        add(by_threshold[label], row, extra(name, 0.0))
    standard = sum(entry["cells"] for label, entry in by_threshold.items()
                   if label not in ("macro", "fill, tap, decap"))
    threshold_rows = []
    for label in ["LVT", "SLVT", "RVT", "other", "macro", "fill, tap, decap"]:
        if label in by_threshold or label in ("LVT", "SLVT", "RVT"):
            entry = by_threshold[label]
            count_share = "" if label in ("macro", "fill, tap, decap") else f"{entry['cells'] / standard * 100:.1f}"
            threshold_rows.append([label] + power_columns(entry, macro_whole) + [count_share])

    # Buffers by where their name says that they come from, and masters of each class
    by_origin = defaultdict(sums)
    by_master = defaultdict(sums)
    for name, row in rows.items():
        if kinds[name] in ("buffer", "hold_buffer", "clock_buffer"):
            add(by_origin[(kinds[name], origin_of(name))], row)
        add(by_master[(kinds[name], row[0])], row, extra(name, 0.0))
    origin_rows = [[kind, origin] + power_columns(by_origin[(kind, origin)], macro_whole)
                   for kind, origin in sorted(by_origin, key=lambda key: -by_origin[key]["total"])]
    master_rows = [[kind, master] + power_columns(by_master[(kind, master)], macro_whole)
                   for kind, master in sorted(by_master, key=lambda key: (key[0], -by_master[key]["total"]))]

    # What the hold buffers drive, through any further buffers
    hold_ends = Counter()
    hold_power = defaultdict(float)
    for name in holds:
        ends = set()
        stack, seen = [name], set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for net in outputs[current]:
                for sink, pin in sinks[net]:
                    if sink != "port" and kinds[sink] in ("hold_buffer", "buffer"):
                        stack.append(sink)
                    else:
                        ends.add(pin_kind(kinds, sink, pin))
        hold_ends[" + ".join(sorted(ends)) or "nothing"] += 1
        hold_power[" + ".join(sorted(ends)) or "nothing"] += rows[name][4]

    # Units
    unit_rows = []
    rule_counts = Counter()
    if units_known:
        by_unit = defaultdict(sums)
        by_unit_class = defaultdict(lambda: defaultdict(float))
        for name, row in rows.items():
            add(by_unit[unit[name]], row, extra(name, 0.0))
            by_unit_class[unit[name]][kinds[name]] += row[4] + extra(name, 0.0)
            rule_counts[rule[name]] += 1
        order = sorted(by_unit, key=lambda label: -(by_unit[label]["total"] + by_unit[label]["added"]))
        unit_rows = [[label] + power_columns(by_unit[label], macro_whole)
                     + [f"{by_unit_class[label][kind] * 1e3:.3f}" for kind in CLASS_NAMES] for label in order]

    # Write the tables
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_table(out / "figures.tsv", ["figure", "report_mw", "instances_mw"], figure_rows)
    write_table(out / "accounting.tsv", ["part", "mw"], accounting)
    write_table(out / "classes.tsv", ["class"] + POWER_HEADER + ["rule"], class_rows)
    write_table(out / "thresholds.tsv", ["threshold"] + POWER_HEADER + ["share_of_standard_cells_pct"],
                threshold_rows)
    write_table(out / "buffers.tsv", ["class", "origin"] + POWER_HEADER, origin_rows)
    write_table(out / "masters.tsv", ["class", "master"] + POWER_HEADER, master_rows)
    write_table(out / "hold.tsv", ["chain_end", "hold_buffers", "power_mw"],
                [[end, str(count), f"{hold_power[end] * 1e3:.3f}"] for end, count in hold_ends.most_common()])
    if units_known:
        write_table(out / "units.tsv", ["unit"] + POWER_HEADER + [f"{kind}_mw" for kind in CLASS_NAMES], unit_rows)

    # Summary
    active = [name for name in CLASS_NAMES if name not in ("macro", "physical")]
    active_cells = sum(by_class[name]["cells"] for name in active)
    active_power = sum(by_class[name]["total"] for name in active)
    clock_power = sum(by_class[name]["total"] for name in ("clock_buffer", "clock_gate"))
    clock_named = [name for name in rows if name.startswith("clkbuf")]
    summary = [
        f"Power breakdown of {level}",
        "",
        f"run: {run} (report.json, power/instances.tsv)",
        f"layout: {args.netlist}, {args.def_path}",
        f"report power_mw {figures['power_mw']:.3f} against instances and stated macro power "
        f"{expected * 1e3:.3f} ({(expected / reported - 1) * 100:+.3f}%)",
        f"report clock_power_mw {figures['clock_power_mw']:.3f} against clock buffers and gates "
        f"{clock_power * 1e3:.3f}",
        f"standard cells without physical ones: {active_cells} cells, {active_power * 1e3:.3f} mW, "
        f"{active_power / active_cells * 1e6:.3f} uW per cell",
        f"hold-named cells: {len(hold_named)}, of which buffers: {len(holds)}, "
        f"on the clock tree: {sum(1 for name in hold_named if name in tree)}",
        f"clkbuf-named cells: {len(clock_named)}, of which on the clock tree: "
        f"{sum(1 for name in clock_named if name in tree)}; clock buffers of other names: "
        f"{sum(1 for name in tree if not name.startswith('clkbuf'))}",
        "",
    ]
    summary += [f"{part:<56} {value:>9} mW" for part, value in accounting]
    summary += ["", f"{'class':<18} {'cells':>8} {'mW':>9} {'share':>6} {'uW/cell':>8}"]
    summary += [f"{row[0]:<18} {row[1]:>8} {row[7]:>9} {row[8]:>5}% {row[9]:>8}" for row in class_rows]
    summary += ["", f"{'threshold':<18} {'cells':>8} {'mW':>9} {'share of standard cells':>24}"]
    summary += [f"{row[0]:<18} {row[1]:>8} {row[7]:>9} {row[-1]:>23}%" for row in threshold_rows]
    if units_known:
        summary += ["", f"{'unit':<44} {'cells':>8} {'mW':>9} {'share':>6} {'uW/cell':>8}"]
        summary += [f"{row[0]:<44} {row[1]:>8} {row[7]:>9} {row[8]:>5}% {row[9]:>8}" for row in unit_rows]
        summary += ["", "unit rules (cells):"]
        summary += [f"  {name} ({rule_counts[name]}): {text}" for name, text in UNIT_RULES]
    summary += ["", "class rules:"]
    summary += [f"  {name}: {text}" for name, text in CLASSES]
    summary += ["", "what the hold buffers' chains end on: "
                + ", ".join(f"{end} {count}" for end, count in hold_ends.most_common())]
    (out / "summary.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary))
    print(f"power_breakdown: tables written to {out}")


if __name__ == "__main__":
    try:
        main()
    except BreakdownError as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        sys.exit(1)
