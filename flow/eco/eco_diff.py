#!/usr/bin/env python3
# Functional ECO: netlist comparison and patch list

import argparse
import fnmatch
import gzip
import hashlib
import itertools
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

WIDTH = 1024
MASK = (1 << WIDTH) - 1

# A net is taken as an existing copy of a new net only when its signature is this far from constant, because a rare
# function (a wide AND, say) looks constant over random patterns and would match any other rare one
MIN_MINORITY = 32

# Flop inputs that the scan swap adds, held in functional mode
SCAN_HOLD = {"SE": 0, "SI": 0}


CONSTANT_REFUSAL = "a copied gate takes a constant input, which the layout has no tie for"


class EcoError(Exception):
    pass


# Liberty: functions, pin directions and sequential kinds
def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.kind = "comb"
        self.clocks = set()
        self.next_state = None
        self.state_vars = None


def parse_liberty(paths):
    cells = {}
    group = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*\{")
    attribute = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
    for path in paths:
        stack = []
        cell = None
        pin = None
        with open_text(path) as handle:
            for line in handle:
                found = group.match(line)
                if found:
                    kind, name = found.group(1), found.group(2).replace('"', "").strip()
                    stack.append((kind, name))
                    if kind == "cell" and len(stack) == 2:
                        cell = Cell(name)
                        cells[name] = cell
                    elif kind == "pin" and cell is not None and len(stack) == 3:
                        pin = {"name": name}
                    elif kind == "ff" and cell is not None:
                        cell.kind = "flop"
                        cell.state_vars = [part.strip() for part in name.split(",")]
                    elif kind == "statetable" and cell is not None:
                        cell.kind = "latch"
                    if "}" in line[found.end():]:
                        stack.pop()
                    continue
                found = attribute.match(line)
                if found and cell is not None:
                    key, value = found.group(1), found.group(2).strip()
                    if len(stack) == 3 and stack[-1][0] == "pin" and pin is not None:
                        pin[key] = value
                    elif stack and stack[-1][0] == "ff" and key == "next_state":
                        cell.next_state = value
                    elif stack and stack[-1][0] == "ff" and key == "clocked_on":
                        cell.clocks.add(value)
                    elif len(stack) == 2 and key == "clock_gating_integrated_cell":
                        cell.kind = "gate"
                for _ in range(line.count("}")):
                    if not stack:
                        break
                    kind, _name = stack.pop()
                    if kind == "pin" and pin is not None and cell is not None:
                        direction = pin.get("direction")
                        if direction == "input":
                            cell.inputs.append(pin["name"])
                            if pin.get("clock") == "true" or pin.get("clock_gate_clock_pin") == "true":
                                cell.clocks.add(pin["name"])
                        elif direction == "output":
                            cell.outputs[pin["name"]] = pin.get("function") or pin.get("state_function")
                        pin = None
                    elif kind == "cell":
                        cell = None
    return cells


# Boolean functions of Liberty, turned into Python on integers of WIDTH bits
def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'()*&|+^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            value = expression()
            if take() != ")":
                raise EcoError(f"unbalanced function {text}")
        elif token == "!":
            value = f"(~{primary()} & M)"
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "M"
        else:
            value = f"v[{token!r}]"
        while peek() == "'":
            take()
            value = f"(~{value} & M)"
        return value

    def product():
        value = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in (")", "|", "+", "^")):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {primary()})"
        return value

    def xor():
        value = product()
        while peek() == "^":
            take()
            value = f"({value} ^ {product()})"
        return value

    def expression():
        value = xor()
        while peek() in ("|", "+"):
            take()
            value = f"({value} | {xor()})"
        return value

    body = expression()
    if position != len(tokens):
        raise EcoError(f"cannot read function {text}")
    return eval(f"lambda v, M: {body}")


# LEF: pins of macros and blocks
def parse_lef_pins(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        with open_text(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {}
                    macros[words[1]] = macro
                elif words[0] == "PIN" and macro is not None:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro is not None and pin is not None:
                    macro[pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] == pin:
                    pin = None
    return macros


# Flat Verilog netlists, as synthesis and the layout tool write them
class Netlist:
    def __init__(self):
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.escaped = set()


IDENTIFIER = r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?"


def net_name(token, netlist):
    token = token.strip()
    if token in ("1'b0", "1'h0"):
        return "<0>"
    if token in ("1'b1", "1'h1"):
        return "<1>"
    if token.startswith("\\"):
        name = token[1:].strip()
        netlist.escaped.add(name)
        return name
    return token


def parse_verilog(path, bus_widths):
    netlist = Netlist()
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index("module"):]
    statements = body.split(";")
    declaration = re.compile(r"^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.+)$", re.S)
    instance = re.compile(rf"^\s*(\S+)\s+({IDENTIFIER})\s*\((.*)\)\s*$", re.S)
    connection = re.compile(rf"\.({IDENTIFIER})\s*\(\s*(\{{[^}}]*\}}|[^)]*?)\s*\)", re.S)
    for statement in statements[1:]:
        statement = statement.strip()
        if not statement or statement.startswith(("wire", "endmodule", "reg ")):
            continue
        found = declaration.match(statement)
        if found:
            names = [name.strip() for name in found.group(5).split(",")]
            for name in names:
                name = net_name(name, netlist)
                if found.group(2):
                    high, low = int(found.group(3)), int(found.group(4))
                    bits = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [name]
                if found.group(1) == "input":
                    netlist.inputs.extend(bits)
                elif found.group(1) == "output":
                    netlist.outputs.extend(bits)
                else:
                    raise EcoError(f"{path}: inout port {name} is not handled")
            continue
        if statement.startswith("assign"):
            raise EcoError(f"{path}: assign statements are not handled: {statement[:80]}")
        found = instance.match(statement)
        if not found:
            raise EcoError(f"{path}: cannot read statement {statement[:80]}")
        master = found.group(1)
        name = net_name(found.group(2), netlist)
        pins = {}
        for pin_match in connection.finditer(found.group(3)):
            pin = net_name(pin_match.group(1), netlist)
            value = pin_match.group(2).strip()
            if not value:
                continue
            if value.startswith("{"):
                parts = [part for part in re.findall(IDENTIFIER + r"|1'b[01]", value[1:-1])]
                width = bus_widths.get((master, pin))
                if width is None or width != len(parts):
                    raise EcoError(f"{path}: bus {master}.{pin} of {len(parts)} bits does not match the views")
                for offset, part in enumerate(parts):
                    pins[f"{pin}[{width - 1 - offset}]"] = net_name(part, netlist)
            else:
                pins[pin] = net_name(value, netlist)
        netlist.instances[name] = (master, pins)
    return netlist


def read_registers(path):
    # Map each register instance to the RTL register that it holds
    names = {}
    if not path:
        return names
    for line in Path(path).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) >= 3 and fields[1] == "kept":
            names[fields[2]] = fields[0]
    return names


# Random simulation of one netlist over named leaves
def leaf_value(key):
    return int.from_bytes(hashlib.shake_256(repr(key).encode()).digest(WIDTH // 8), "little")


class Model:
    def __init__(self, netlist, cells, macros, registers, label):
        self.netlist = netlist
        self.label = label
        self.driver = {}
        self.loads = defaultdict(list)
        self.leaf = {}
        self.endpoints = {}
        self.endpoint_pins = {}
        self.functions = {}
        self.cells = cells
        for port in netlist.inputs:
            self.leaf[port] = ("port", port)
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None and master not in macros:
                if pins:
                    raise EcoError(f"{label}: no view of {master}, which {name} uses")
                continue
            if master in macros and (cell is None or not any(cell.outputs.values())):
                directions = macros[master]
                for pin, net in pins.items():
                    direction = directions.get(pin)
                    if direction is None:
                        raise EcoError(f"{label}: {master} has no pin {pin}")
                    if direction == "output":
                        self.set_driver(net, name, pin)
                        self.leaf[net] = ("macro", name, pin)
                    else:
                        self.loads[net].append((name, pin))
                        self.add_endpoint(("macro", name, pin), net, name, pin)
                continue
            register = registers.get(name, name)
            for pin, net in pins.items():
                if pin in cell.outputs:
                    self.set_driver(net, name, pin)
                    if cell.kind == "flop":
                        self.leaf[net] = ("register", register, flop_polarity(cell, pin))
                    elif cell.kind in ("gate", "latch"):
                        self.leaf[net] = ("gated clock", name, pin)
                elif pin in cell.inputs:
                    self.loads[net].append((name, pin))
                    if cell.kind == "flop" and pin not in cell.clocks and pin not in SCAN_HOLD:
                        self.add_endpoint(("register", register, pin), net, name, pin)
                    elif cell.kind in ("gate", "latch") and pin not in cell.clocks:
                        self.add_endpoint(("gate", name, pin), net, name, pin)
                else:
                    raise EcoError(f"{label}: {master} has no signal pin {pin}")
        for port in netlist.outputs:
            self.loads[port].append(("<port>", port))
            self.add_endpoint(("port", port), port, "<port>", port)
        self.values = {"<0>": 0, "<1>": MASK}

    def add_endpoint(self, key, net, name, pin):
        if key in self.endpoints:
            raise EcoError(f"{self.label}: endpoint {key} appears twice")
        self.endpoints[key] = net
        self.endpoint_pins[key] = (name, pin)

    def set_driver(self, net, name, pin):
        if net in self.driver:
            raise EcoError(f"{self.label}: net {net} has two drivers")
        self.driver[net] = (name, pin)

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            text = self.cells[master].outputs[pin]
            if text is None:
                raise EcoError(f"{self.label}: {master}.{pin} has no function")
            self.functions[key] = compile_function(text)
        return self.functions[key]

    def value(self, net):
        # Evaluate without recursion, since cones run thousands of gates deep
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in self.leaf:
                key = self.leaf[current]
                if key[0] == "register":
                    base = leaf_value(key[:2])
                    self.values[current] = base if key[2] else (~base & MASK)
                else:
                    self.values[current] = leaf_value(key)
                stack.pop()
                continue
            if current not in self.driver:
                self.values[current] = 0
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, pins = self.netlist.instances[name]
            missing = [pins[input_pin] for input_pin in self.cells[master].inputs
                       if input_pin in pins and pins[input_pin] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            inputs = {input_pin: self.values.get(pins.get(input_pin, "<0>"), 0)
                      for input_pin in self.cells[master].inputs}
            self.values[current] = self.function(master, pin)(inputs, MASK)
            stack.pop()
        return self.values[net]

    def support(self, net, limit=64):
        # Leaves of a net's cone, up to a limit, for the report
        seen = set()
        leaves = set()
        stack = [net]
        while stack and len(leaves) < limit:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.leaf:
                leaves.add(self.leaf[current][:2])
                continue
            if current not in self.driver:
                continue
            name, _pin = self.driver[current]
            master, pins = self.netlist.instances[name]
            stack.extend(pins[input_pin] for input_pin in self.cells[master].inputs if input_pin in pins)
        return leaves


def flop_polarity(cell, pin):
    # True where the output follows the data pin, with the scan inputs held
    outputs = []
    for data in (0, MASK):
        values = {}
        for input_pin in cell.inputs:
            if input_pin in SCAN_HOLD:
                values[input_pin] = SCAN_HOLD[input_pin] and MASK
            elif input_pin in cell.clocks:
                values[input_pin] = 0
            else:
                values[input_pin] = data
        state = compile_function(cell.next_state)(values, MASK)
        states = {cell.state_vars[0]: state}
        if len(cell.state_vars) > 1:
            states[cell.state_vars[1]] = ~state & MASK
        outputs.append(compile_function(cell.outputs[pin])(states, MASK))
    if outputs == [0, MASK]:
        return True
    if outputs == [MASK, 0]:
        return False
    raise EcoError(f"{cell.name}.{pin} does not follow its data pin")


def component_places(def_path, names):
    places = {}
    wanted = set(names)
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside or not line.lstrip().startswith("-"):
                continue
            words = line.split()
            name = words[1].replace("\\", "")
            if name not in wanted:
                continue
            found = re.search(r"(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if found:
                places[name] = (int(found.group(1)), int(found.group(2)))
    return places


def def_units(def_path):
    # Database units per micron of a DEF
    with open(def_path) as handle:
        for line in handle:
            found = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                return int(found.group(1))
    raise EcoError(f"no UNITS line in {def_path}")


def tcl_name(name, escaped):
    # Names that came from escaped identifiers keep their brackets escaped in the database
    if name in escaped:
        return name.replace("[", "\\[").replace("]", "\\]")
    return name


def tcl_word(text):
    return "{" + text + "}"


# Spare cells of a metal-only change
class Spare:
    def __init__(self, name, master, place, module, ties=(), output=None, net=None):
        self.name = name
        self.master = master
        self.place = place
        self.module = module
        self.ties = list(ties)
        self.output = output
        self.net = net


def spare_module(name, place):
    # A module is the spare cells of one cluster in one row: the floorplan places each module in a row of its own
    return re.sub(r"_(?:tie_|high_)?\d+$", "", name), place[1]


class SpareSet:
    def __init__(self, gates, free, highs):
        self.gates = gates
        self.free = free
        self.highs = highs


def find_spares(start, cells, pattern, places):
    # A spare gate is free while every input sits on a tie-low net of its own module and its output has no net. Only
    # tie-low nets count, because the mapping leaves a spare's unused inputs on their tie and takes them as low. A
    # module's tie-high cell, where it has one, is found too.
    module_ties = defaultdict(set)
    highs = {}
    gates = []
    for name, (master, pins) in sorted(start.netlist.instances.items()):
        cell = cells.get(master)
        if not fnmatch.fnmatchcase(name, pattern) or cell is None or name not in places:
            continue
        module = spare_module(name, places[name])
        functions = set(cell.outputs.values())
        if not cell.inputs and len(cell.outputs) == 1 and functions <= {"0", "1"}:
            output = next(iter(cell.outputs))
            if functions == {"0"}:
                if output in pins:
                    module_ties[module].add(pins[output])
            elif module not in highs:
                highs[module] = Spare(name, master, places[name], module, output=output, net=pins.get(output))
            continue
        if cell.kind != "comb" or not cell.inputs or len(cell.outputs) != 1:
            continue
        gates.append((name, master, pins, cell, module))
    spares = []
    free = []
    for name, master, pins, cell, module in gates:
        spare = Spare(name, master, places[name], module, ties=sorted(module_ties[module]))
        spares.append(spare)
        if all(pins.get(pin) in module_ties[module] for pin in cell.inputs) \
                and not any(pin in pins for pin in cell.outputs):
            free.append(spare)
    return SpareSet(spares, free, highs)


def spare_fit(gate, spare, allow_high=False):
    # Find an order of the spare's inputs under which it computes the gate's function, and one under which it computes
    # the inverse, with the spare's other inputs left low on their tie or, where allowed, held high by the module's
    # tie-high cell. Each is a pin map and the spare pins held high, fewest high first, or None.
    if len(gate.outputs) != 1 or len(spare.outputs) != 1 or len(gate.inputs) > len(spare.inputs):
        return None, None
    rows = 1 << len(gate.inputs)
    mask = (1 << rows) - 1
    patterns = [sum(1 << row for row in range(rows) if row >> index & 1) for index in range(len(gate.inputs))]
    target = compile_function(next(iter(gate.outputs.values())))(dict(zip(gate.inputs, patterns)), mask)
    function = compile_function(next(iter(spare.outputs.values())))
    direct = None
    inverted = None
    spare_count = len(spare.inputs) - len(gate.inputs)
    for high_count in range(spare_count + 1 if allow_high else 1):
        for chosen in itertools.permutations(spare.inputs, len(gate.inputs)):
            rest = [pin for pin in spare.inputs if pin not in chosen]
            for high in itertools.combinations(rest, high_count):
                values = {pin: (mask if pin in high else 0) for pin in spare.inputs}
                values.update(zip(chosen, patterns))
                value = function(values, mask)
                if value == target and direct is None:
                    direct = dict(zip(gate.inputs, chosen)), high
                if value == ~target & mask and inverted is None:
                    inverted = dict(zip(gate.inputs, chosen)), high
        if direct is not None:
            break
    return direct, inverted


def unary_kind(cell):
    # Buffer or inverter, by the function of a one-input cell
    if cell.kind != "comb" or len(cell.inputs) != 1 or len(cell.outputs) != 1:
        return None
    value = compile_function(next(iter(cell.outputs.values())))({cell.inputs[0]: 0b10}, 0b11)
    return {0b10: "buffer", 0b01: "inverter"}.get(value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--new-registers", help="register record of that synthesis")
    parser.add_argument("--start", required=True, help="netlist of the routed database")
    parser.add_argument("--start-registers", help="register record of the start's synthesis")
    parser.add_argument("--start-def", required=True, help="DEF of the routed database, for places")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="views of macros and hardened blocks")
    parser.add_argument("--inserted", nargs="*", default=[],
                        help="ports that layout adds or rewires, such as scan outputs, left out of the comparison")
    parser.add_argument("--prefix", required=True, help="prefix of new instance and net names")
    parser.add_argument("--tcl", required=True, help="patch list for the layout script")
    parser.add_argument("--report", required=True)
    parser.add_argument("--spare-reach", type=float, default=100.0, metavar="UM",
                        help="farthest distance from a spare to any pin of the gate's nets")
    parser.add_argument("--spares", metavar="PATTERN",
                        help="names of the start's spare cells and their ties; makes the change metal-only")
    args = parser.parse_args()

    print("eco_diff: reading views")
    cells = parse_liberty(args.liberty)
    macros = parse_lef_pins(args.lef)
    bus_widths = {}
    for master, pins in macros.items():
        for pin in pins:
            found = re.match(r"^(.+)\[(\d+)\]$", pin)
            if found:
                key = (master, found.group(1))
                bus_widths[key] = max(bus_widths.get(key, 0), int(found.group(2)) + 1)

    print(f"eco_diff: reading {args.new} and {args.start}")
    new = Model(parse_verilog(args.new, bus_widths), cells, macros, read_registers(args.new_registers), "new")
    start = Model(parse_verilog(args.start, bus_widths), cells, macros, read_registers(args.start_registers), "start")

    # Compare every endpoint that both netlists have
    only_new = sorted(set(new.endpoints) - set(start.endpoints), key=repr)
    only_start = sorted(set(start.endpoints) - set(new.endpoints), key=repr)
    common = sorted(set(new.endpoints) & set(start.endpoints), key=repr)
    inserted = [key for key in common if key[0] == "port" and any(fnmatch.fnmatchcase(key[1], pattern)
                                                                   for pattern in args.inserted)]
    common = [key for key in common if key not in inserted]
    print(f"eco_diff: {len(inserted)} inserted ports left out")
    print(f"eco_diff: comparing {len(common)} endpoints by random simulation of {WIDTH} patterns")
    changed = [key for key in common if new.value(new.endpoints[key]) != start.value(start.endpoints[key])]
    unmatched = [key for key in only_new if key[0] != "register" or key[2] == "D"]
    if unmatched:
        raise EcoError(f"endpoints only in the new netlist, such as {unmatched[:5]}: registers or macros were added")
    removed = [key for key in only_start if key[0] != "register" or key[2] == "D"]
    if removed:
        raise EcoError(f"endpoints only in the start, such as {removed[:5]}: registers or macros were removed")
    print(f"eco_diff: {len(changed)} endpoints changed")

    # Index the start's nets by signature, for reuse. Port nets are left out, because every port of the start has
    # its own buffer and new logic must hang on the buffered net.
    start_ports = set(start.netlist.inputs) | set(start.netlist.outputs)
    start_by_signature = defaultdict(list)
    for net in sorted(set(start.driver) | set(start.leaf)):
        if net in start.leaf and start.leaf[net][0] == "gated clock":
            continue
        start_by_signature[start.value(net)].append(net)

    # Places of the start's instances that a choice may need
    places = component_places(args.start_def, list(start.netlist.instances))

    def distance(net, target):
        driver = start.driver.get(net)
        if driver is None or driver[0] not in places or target is None:
            return math.inf
        x, y = places[driver[0]]
        return abs(x - target[0]) + abs(y - target[1])

    new_cells = []
    new_nets = []
    connections = []
    reused = {}
    realized = {}

    def realize(net, target):
        # Give the start net that carries a new net's function, copying gates where none does
        if net in realized:
            return realized[net]
        # A held-high input is wired to a tie-high cell of the spare's module once the spare is chosen
        if net in new.driver and net not in new.leaf:
            cell = cells.get(new.netlist.instances[new.driver[net][0]][0])
            if cell is not None and not cell.inputs and set(cell.outputs.values()) <= {"0", "1"}:
                net = "<1>" if new.value(net) == MASK else "<0>"
        if net == "<1>" and args.spares:
            return net
        if net in ("<0>", "<1>"):
            raise EcoError(CONSTANT_REFUSAL)
        signature = new.value(net)
        ones = bin(signature).count("1")
        candidates = []
        if MIN_MINORITY <= ones <= WIDTH - MIN_MINORITY:
            candidates = [candidate for candidate in start_by_signature.get(signature, [])
                          if candidate not in start_ports]
        if candidates:
            choice = min(candidates, key=lambda candidate: (distance(candidate, target), candidate))
            realized[net] = choice
            reused[choice] = net
            return choice
        if net not in new.driver or net in new.leaf:
            raise EcoError(f"no net of the start carries {net} of the new netlist")
        name, pin = new.driver[net]
        master, pins = new.netlist.instances[name]
        # Number the copy by its output net, which is taken before the gates below it are copied, so that every
        # gate of a chain gets a name of its own
        instance = f"{args.prefix}_cell_{len(new_nets)}"
        output = f"{args.prefix}_net_{len(new_nets)}"
        new_nets.append(output)
        realized[net] = output
        inputs = []
        for input_pin in cells[master].inputs:
            if input_pin in pins:
                inputs.append((input_pin, realize(pins[input_pin], target)))
        new_cells.append((instance, master, name, target))
        connections.append((instance, pin, output, True))
        for input_pin, input_net in inputs:
            connections.append((instance, input_pin, input_net, False))
        return output

    # Copy each changed endpoint's cone, down to nets that the start already has
    moves = []
    for key in changed:
        new_net = new.endpoints[key]
        old_net = start.endpoints[key]
        name, pin = start.endpoint_pins[key]
        if name == "<port>":
            raise EcoError(f"output port {pin} changed, which the patch list cannot express")
        target = places.get(name)
        net = realize(new_net, target)
        moves.append((name, pin, old_net, net, key))

    # Sweep the start's gates that drive nothing once the endpoints have moved
    load_count = {net: len(loads) for net, loads in start.loads.items()}
    for instance, _pin, net, is_output in connections:
        if not is_output:
            load_count[net] = load_count.get(net, 0) + 1
    for _name, _pin, old_net, _new_net, _key in moves:
        load_count[old_net] -= 1
    dead_cells = []
    dead_nets = []
    pending = [old_net for _name, _pin, old_net, _new_net, _key in moves]
    while pending:
        net = pending.pop(0)
        if load_count.get(net, 0) > 0 or net in dead_nets or net in start.netlist.outputs:
            continue
        driver = start.driver.get(net)
        if driver is None or net in start.leaf:
            continue
        name, _pin = driver
        master, pins = start.netlist.instances[name]
        outputs = [pins[pin] for pin in cells[master].outputs if pin in pins]
        if any(load_count.get(output, 0) > 0 for output in outputs):
            continue
        dead_cells.append((name, master))
        dead_nets.extend(output for output in outputs if output not in dead_nets)
        for pin in cells[master].inputs:
            if pin in pins and pins[pin] not in ("<0>", "<1>"):
                load_count[pins[pin]] -= 1
                pending.append(pins[pin])

    # Map the copied gates onto the nearest free spares, leaving the old gates in place
    used_spares = []
    repair_spares = []
    tie_highs = []
    held = defaultdict(list)
    if args.spares:
        spare_set = find_spares(start, cells, args.spares, places)
        free = spare_set.free
        units = def_units(args.start_def)
        spare_types = sorted({spare.master for spare in spare_set.gates})
        print(f"eco_diff: {len(free)} free spares of {len(spare_types)} types, "
              f"{len(spare_set.gates) - len(free)} taken, {len(spare_set.highs)} modules with a tie-high cell")
        created_nets = set(new_nets)
        gate_pins = defaultdict(dict)
        net_places = defaultdict(list)
        for instance, pin, net, _is_output in connections:
            gate_pins[instance][pin] = net

        def place_of(name):
            if name not in places:
                raise EcoError(f"{name} has no place in {args.start_def}, so the reach to its pin cannot be measured")
            return places[name]

        # An endpoint pin that moves is a pin of its new net only. It leaves its old net, which a copied gate can
        # still take as an input.
        leaving = defaultdict(set)
        for name, pin, old_net, net, _key in moves:
            leaving[old_net].add((name, pin))
            net_places[net].append(place_of(name))

        def net_distance(net, place):
            # Distance from a place to the nearest pin that a net has after the change: the start's pins without the
            # endpoint pins that leave it, the endpoint pins moved onto it and the spares chosen so far. A module's
            # tie-high stands for its own net.
            if isinstance(net, Spare):
                candidates = [net.place]
            else:
                candidates = list(net_places.get(net, []))
                if net in start.driver:
                    candidates.append(place_of(start.driver[net][0]))
                candidates.extend(place_of(name) for name, pin in start.loads.get(net, [])
                                  if name != "<port>" and (name, pin) not in leaving[net])
            if not candidates:
                # A copied net gets its first pin when the gate that drives it is mapped, and is measured then
                if net in created_nets:
                    return 0
                raise EcoError(f"net {net} keeps no placed pin after the change, so its reach cannot be measured")
            return min(abs(x - place[0]) + abs(y - place[1]) for x, y in candidates)

        def spans(option, nets):
            spare, _pin_map, high = option
            resolved = [spare_set.highs[spare.module] if net == "<1>" else net for net in nets]
            if high:
                resolved.append(spare_set.highs[spare.module])
            return [net_distance(net, spare.place) for net in resolved]

        def nearest(options, nets):
            # Take the spare with the least wire to the gate's nets, among those within reach of every one of them
            measured = [(option, spans(option, nets)) for option in options]
            reach = [(option, distances) for option, distances in measured
                     if max(distances, default=0) <= args.spare_reach * units]
            if not reach:
                far = min(max(distances, default=0) for _option, distances in measured)
                raise EcoError(f"no fitting free spare lies within {args.spare_reach:g} um of every net of the gate; "
                               f"the nearest reaches its farthest net at {far / units:.1f} um")
            return min(reach, key=lambda item: (sum(item[1]), item[0][0].name))[0]

        fits = {}

        def fit(master, spare):
            # Spare inputs may be held high only in a module with a tie-high cell
            allow_high = spare.module in spare_set.highs
            key = (master, spare.master, allow_high)
            if key not in fits:
                fits[key] = spare_fit(cells[master], cells[spare.master], allow_high)
            return fits[key]

        taken = set()
        mapped = []
        for instance, master, source, _target in reversed(new_cells):
            nets = list(gate_pins[instance].values())
            constant = "<1>" in nets
            if constant and not spare_set.highs:
                raise EcoError(CONSTANT_REFUSAL)

            # Sort the free spares into those that compute the gate, those that compute its inverse, and those that
            # would need a tie-high that their module lacks
            direct = []
            inverted = []
            blocked = []
            for spare in free:
                if spare.name in taken:
                    continue
                forward, backward = fit(master, spare)
                usable = spare.module in spare_set.highs or not constant
                if forward and usable:
                    direct.append((spare, *forward))
                elif backward and usable:
                    inverted.append((spare, *backward))
                elif forward or backward:
                    blocked.append(spare.name)
            inverters = [(spare, {}, ()) for spare in free
                         if spare.name not in taken and unary_kind(cells[spare.master]) == "inverter"]
            if direct:
                option = nearest(direct, nets)
                inverter = None
            elif inverted and inverters:
                option = nearest(inverted, nets)
                inverter = nearest(inverters, [net for pin, net in gate_pins[instance].items()
                                               if pin in cells[master].outputs])[0]
            elif blocked:
                raise EcoError(f"{CONSTANT_REFUSAL} in the module of any fitting free spare (gate {source} of type "
                               f"{master}; {', '.join(blocked[:5])} have none)")
            else:
                used = [spare.name for spare in spare_set.gates if spare not in free or spare.name in taken
                        if any(fit(master, spare))]
                if used:
                    raise EcoError(f"no free spare is left for gate {source} of type {master}: every spare that "
                                   f"takes it ({', '.join(used[:5])}) is used by an earlier change or by this one")
                raise EcoError(f"the spare set cannot take gate type {master} ({source}): none of "
                               f"{', '.join(spare_types)} computes its function, or its inverse with a spare inverter, "
                               f"under any order of its inputs")
            choice, pin_map, high = option
            taken.add(choice.name)
            for net in nets:
                if net != "<1>":
                    net_places[net].append(choice.place)
            if inverter is not None:
                taken.add(inverter.name)
            mapped.append((instance, master, source, choice, pin_map, high, inverter))

        # Rewrite the connections onto the spares' pins, with an inverter after a spare of the inverse function and
        # each held-high pin on its module's tie-high net, which the change creates where the tie-high has no net
        spare_connections = []
        high_nets = {}

        def high_net(spare):
            tie = spare_set.highs[spare.module]
            if tie.name not in high_nets:
                if tie.net is None:
                    high_nets[tie.name] = f"{args.prefix}_net_{len(new_nets)}"
                    new_nets.append(high_nets[tie.name])
                    spare_connections.append((tie.name, tie.output, high_nets[tie.name], True))
                else:
                    high_nets[tie.name] = tie.net
                tie_highs.append(tie)
            return high_nets[tie.name]

        for instance, master, source, choice, pin_map, high, inverter in reversed(mapped):
            used_spares.append((choice, instance, master, source))
            spare_output = next(iter(cells[choice.master].outputs))
            for pin, net in gate_pins[instance].items():
                if pin in pin_map and net == "<1>":
                    spare_connections.append((choice.name, pin_map[pin], high_net(choice), False))
                    held[choice.name].append(pin_map[pin])
                elif pin in pin_map:
                    spare_connections.append((choice.name, pin_map[pin], net, False))
                elif inverter is None:
                    spare_connections.append((choice.name, spare_output, net, True))
                else:
                    middle = f"{args.prefix}_net_{len(new_nets)}"
                    new_nets.append(middle)
                    used_spares.append((inverter, instance, master, source))
                    spare_connections.append((choice.name, spare_output, middle, True))
                    spare_connections.append((inverter.name, cells[inverter.master].inputs[0], middle, False))
                    spare_connections.append((inverter.name, next(iter(cells[inverter.master].outputs)), net, True))
            for pin in high:
                spare_connections.append((choice.name, pin, high_net(choice), False))
                held[choice.name].append(pin)
        connections = spare_connections
        new_cells = []
        used = {spare.name for spare, *_rest in used_spares}
        for spare in free:
            kind = unary_kind(cells[spare.master])
            if kind and spare.name not in used:
                repair_spares.append((spare, kind, cells[spare.master].inputs[0], next(iter(cells[spare.master].outputs))))

    # Write the patch list for the layout script
    escaped = start.netlist.escaped
    created = set(new_nets)

    def database_net(net):
        return net if net in created else tcl_name(net, escaped)

    # The old gates stay in a metal-only change, with their output nets left without a load
    kept_cells = []
    if args.spares:
        kept_cells, dead_cells, dead_nets = dead_cells, [], []

    lines = [f"# Patch list written by flow/eco/eco_diff.py from {args.new} and {args.start}", ""]
    lines.append(f"set eco_mode {'metal' if args.spares else 'all'}")
    lines.append(f"set eco_prefix {args.prefix}")
    lines.append("set eco_new_cells {")
    for instance, master, source, target in new_cells:
        x, y = target if target else (0, 0)
        lines.append(f"  {{{instance} {master} {x} {y}}}")
    lines.append("}")

    def tie_list(spare):
        return "{" + " ".join(tcl_word(tcl_name(net, escaped)) for net in spare.ties) + "}"

    # Each spare carries its module's tie-low nets, on which the layout script finds it still free
    lines.append("set eco_spares {")
    lines.extend(f"  {{{spare.name} {spare.master} {tie_list(spare)}}}" for spare, *_rest in used_spares)
    lines.append("}")
    lines.append("set eco_tie_highs {")
    lines.extend(f"  {{{tie.name} {tie.master}}}" for tie in tie_highs)
    lines.append("}")
    lines.append("set eco_repair_spares {")
    lines.extend(f"  {{{spare.name} {kind} {input_pin} {output_pin} {tie_list(spare)}}}"
                 for spare, kind, input_pin, output_pin in repair_spares)
    lines.append("}")
    lines.append("set eco_new_nets {")
    lines.extend(f"  {net}" for net in new_nets)
    lines.append("}")
    lines.append("set eco_connections {")
    for instance, pin, net, _is_output in connections:
        lines.append(f"  {{{instance} {pin} {tcl_word(database_net(net))}}}")
    lines.append("}")
    lines.append("set eco_moves {")
    for name, pin, old_net, net, _key in moves:
        lines.append(f"  {{{tcl_word(tcl_name(name, escaped))} {pin} {tcl_word(database_net(old_net))} "
                     f"{tcl_word(database_net(net))}}}")
    lines.append("}")
    lines.append("set eco_dead_cells {")
    lines.extend(f"  {tcl_word(tcl_name(name, escaped))}" for name, _master in dead_cells)
    lines.append("}")
    lines.append("set eco_dead_nets {")
    lines.extend(f"  {tcl_word(tcl_name(net, escaped))}" for net in dead_nets)
    lines.append("}")
    lines.append("set eco_kept_cells {")
    lines.extend(f"  {tcl_word(tcl_name(name, escaped))}" for name, _master in kept_cells)
    lines.append("}")
    Path(args.tcl).write_text("\n".join(lines) + "\n")

    # Report what was found, with the spare cells that a metal-only change would need
    report = [f"Endpoints compared: {len(common)} ({WIDTH} random patterns), inserted ports left out: {len(inserted)}",
              f"Endpoints changed: {len(changed)}"]
    for key in changed:
        report.append(f"  {' '.join(str(part) for part in key)}: cone of {len(new.support(new.endpoints[key]))} "
                      f"leaves in the new netlist")
    report.append(f"Cells added: {len(new_cells)}")
    for instance, master, source, _target in new_cells:
        report.append(f"  {instance} {master} (copy of {source})")
    report.append(f"Nets of the start reused as cone inputs: {len(reused)}")
    for net in sorted(reused):
        report.append(f"  {net}")
    report.append(f"Endpoint pins moved: {len(moves)}")
    for name, pin, old_net, net, _key in moves:
        report.append(f"  {name}/{pin}: {old_net} -> {net}")
    report.append(f"Cells removed: {len(dead_cells)}")
    for name, master in dead_cells:
        report.append(f"  {name} {master}")
    report.append(f"Nets removed: {len(dead_nets)}")
    if args.spares:
        report.append(f"Spare cells used: {len(used_spares)}")
        for spare, instance, master, source in used_spares:
            report.append(f"  {spare.name} {spare.master} at ({spare.place[0] / 1000:.3f}, {spare.place[1] / 1000:.3f}) "
                          f"um for {instance} (copy of {source} {master})"
                          + (f", {' '.join(held[spare.name])} held high" if held.get(spare.name) else ""))
        report.append(f"Tie-high cells used: {len(tie_highs)}")
        for tie in tie_highs:
            report.append(f"  {tie.name} {tie.master} at ({tie.place[0] / 1000:.3f}, {tie.place[1] / 1000:.3f}) um")
        report.append(f"Cells left in place without a load: {len(kept_cells)}")
        for name, master in kept_cells:
            report.append(f"  {name} {master}")
        report.append(f"Free buffer and inverter spares for timing repair: {len(repair_spares)}")
    else:
        spares = defaultdict(int)
        for _instance, master, _source, _target in new_cells:
            spares[re.sub(r"x\w*_ASAP7_75t_\w+$", "", master)] += 1
        report.append("Spare cells a metal-only change would need: " +
                      (", ".join(f"{count} {function}" for function, count in sorted(spares.items())) or "none"))
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    try:
        main()
    except EcoError as error:
        sys.exit(f"eco_diff: {error}")
