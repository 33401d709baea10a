# Shared parts of the project's checks

import hashlib
import json
import os
import re
import shlex
import signal
import subprocess
import time
import traceback
from pathlib import Path

# Output pins of the kit's cells and of the memories
CELL_OUTPUTS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN", "rd_out"}
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
FLOP = re.compile(r"^(SDF|DFF)")
SCAN_FLOP = re.compile(r"^SDF")
CLOCK_GATE = re.compile(r"^ICG")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class CheckError(Exception):
    pass


class Report:
    def __init__(self, level, name, out_dir):
        self.level = level
        self.name = name
        self.path = Path(out_dir) / level / f"{name}.json"
        self.work = Path(out_dir) / level / name
        self.work.mkdir(parents=True, exist_ok=True)
        self.figures = {}
        self.inputs = {}
        self.notes = []
        # A report-only run lists figures and judges none
        self.report_only = False
        self.started = time.time()

        # Remove the last result, so that a crash leaves none behind
        self.path.unlink(missing_ok=True)
        print(f"{name} on {level}: started", flush=True)

    def step(self, text):
        print(f"{self.name}: {text}", flush=True)

    def note(self, text):
        self.notes.append(text)
        print(f"note  {text}", flush=True)

    def input(self, key, path):
        path = Path(path)
        if not path.is_file():
            raise CheckError(f"missing input {key}: {path}")
        self.inputs[key] = str(path)
        return path

    def judge(self, key, value, passed, limit, unit=""):
        self.figures[key] = {"value": value, "unit": unit, "limit": limit, "pass": bool(passed)}
        print(f"{'PASS' if passed else 'FAIL'}  {key} = {value}{' ' + unit if unit else ''}  (limit: {limit})",
              flush=True)

    def info(self, key, value, unit=""):
        self.figures[key] = {"value": value, "unit": unit, "limit": None, "pass": None}
        print(f"INFO  {key} = {value}{' ' + unit if unit else ''}", flush=True)

    def finish(self, error=None):
        judged = [figure for figure in self.figures.values() if figure["pass"] is not None]
        failed = [key for key, figure in self.figures.items() if figure["pass"] is False]
        if error is None and not judged and not (self.report_only and self.figures):
            error = "no figure was judged"
        passed = error is None and not failed
        record = {
            "level": self.level,
            "check": self.name,
            "passed": passed,
            "error": error,
            "failed": failed,
            "inputs": self.inputs,
            "notes": self.notes,
            "figures": self.figures,
            "seconds": round(time.time() - self.started, 1),
        }
        self.path.write_text(json.dumps(record, indent=2) + "\n")
        if error:
            print(f"FAIL  {self.name} could not run: {error}", flush=True)
        verdict = ("REPORTED" if self.report_only else "PASS") if passed else "FAIL"
        print(f"{self.name} on {self.level}: {verdict}, {len(judged)} figures judged, {len(failed)} failed, "
              f"written to {self.path}", flush=True)
        return 0 if passed else 1


def run_check(level, name, out_dir, body):
    # Run a check body and turn every way it can end into a verdict
    report = Report(level, name, out_dir)
    try:
        body(report)
    except CheckError as error:
        return report.finish(str(error))
    except Exception as error:
        traceback.print_exc()
        return report.finish(f"crashed: {type(error).__name__}: {error}")
    return report.finish()


def tool_command(variable):
    value = os.environ.get(variable, "").strip()
    if not value:
        raise CheckError(f"{variable} is not set; run the check through make")
    return shlex.split(value)


def run_tool(report, variable, arguments, log, timeout, what, env=None):
    # Run a tool in its own process group, so that a time-out ends all of it
    command = tool_command(variable) + [str(argument) for argument in arguments]
    report.step(f"running {what}, log in {log}")
    start = time.time()
    with open(log, "w") as handle:
        try:
            process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, env=env,
                                       start_new_session=True)
        except OSError as error:
            raise CheckError(f"{what} could not start: {error}")
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"{what} did not finish in {timeout} s; see {log}")
    report.step(f"{what} ended with exit code {code} after {time.time() - start:.0f} s")
    return code


def tail(path, lines=15):
    text = Path(path).read_text(errors="replace").splitlines()
    return "\n".join(text[-lines:])


def build_cell_models(platform_dir, path, activity=False):
    # Write the kit's RVT models once for each flavour in use, as the kit ships RVT models only.
    # Flops get 10 ps from clock to output, so that a zero-delay run has no race between flops
    # whose clocks pass different numbers of tree buffers.
    sources = sorted(Path(platform_dir, "verilog", "stdcell").glob("asap7sc7p5t_*_RVT_TT_*.v"))
    if not sources:
        raise CheckError(f"no cell models in {platform_dir}/verilog/stdcell")
    primitives = {}
    modules = {}
    for source in sources:
        text = source.read_text()
        for found in re.finditer(r"^(primitive|module)\s+(\w+).*?^end\1\b", text, re.S | re.M):
            table = primitives if found.group(1) == "primitive" else modules
            table.setdefault(found.group(2), found.group(0))
    out = ["`timescale 1ns/1ps"]
    out.extend(primitives.values())
    for flavour in ("L", "SL", "R"):
        for name, body in modules.items():
            cell = name.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}")
            body = body.replace(name, cell)
            if FLOP.match(name):
                body = re.sub(r"buf \((QN?), ", r"buf #(0.01) (\1, ", body)
            if activity:
                out.append(pin_wrapper(cell, body))
                body = body.replace(cell, f"{cell}_model", 1)
            out.append(f"`celldefine\n{body}\n`endcelldefine")
        for cell in ("TAPCELL", "FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"):
            out.append(f"module {cell}_ASAP7_75t_{flavour};\nendmodule")
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(out) + "\n")
    return Path(path)


def pin_wrapper(cell, body):
    # The simulator leaves cells out of its activity file. Wrap each in a plain module of the cell's
    # name, whose pins alone are then written.
    ports = re.match(r"module\s+\w+\s*\(([^)]*)\)", body).group(1).replace(" ", "").split(",")
    declarations = re.findall(r"^\s*((?:input|output)\b[^;]*;)", body, re.M)
    connections = ", ".join(f".{port}({port})" for port in ports)
    return "\n".join([f"module {cell} ({', '.join(ports)});"] + [f"  {line}" for line in declarations]
                      + [f"  {cell}_model kit ({connections});", "endmodule"])


# Netlist reading

TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\(\S+)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|([A-Za-z_][\w$]*)|(\d+)|(\S)",
                   re.S)


class Instance:
    __slots__ = ("cell", "name", "pins")

    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.drivers = None
        self.loads = None
        self.by_name = None

    def find(self, name):
        if self.by_name is None:
            self.by_name = {instance.name: instance for instance in self.instances}
        return self.by_name.get(name)

    def port_bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def constant_bits(text):
    found = re.match(r"(\d*)'[sS]?([bBoOdDhH])(.*)", text)
    width = int(found.group(1)) if found.group(1) else 32
    digits = found.group(3).replace("_", "").lower()
    base = found.group(2).lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(c * 4 if c in "xz?" else format(int(c, 16), "04b") for c in digits)
    elif base == "o":
        bits = "".join(c * 3 if c in "xz?" else format(int(c, 8), "03b") for c in digits)
    else:
        bits = format(int(digits), "b") if digits.isdigit() else "x"
    bits = bits.rjust(width, "0")[-width:]
    return ["x" if bit in "xz?" else bit for bit in bits]


class Netlist:
    def __init__(self, paths):
        self.modules = {}
        for path in paths:
            self.read(Path(path))

    def read(self, path):
        tokens = []
        for found in TOKEN.finditer(path.read_text()):
            if found.group(0).startswith(("//", "/*")):
                continue
            if found.group(1) is not None:
                tokens.append(("name", found.group(1)))
            elif found.group(2) is not None:
                tokens.append(("const", found.group(2)))
            elif found.group(3) is not None:
                tokens.append(("name", found.group(3)))
            elif found.group(4) is not None:
                tokens.append(("number", found.group(4)))
            else:
                tokens.append(("punct", found.group(5)))
        statement = []
        module = None
        for token in tokens:
            if token == ("name", "endmodule") and not statement:
                module = None
                continue
            statement.append(token)
            if token == ("punct", ";"):
                module = self.statement(path, statement, module)
                statement = []
        if statement or module is not None:
            raise CheckError(f"{path}: the netlist ends inside a statement or module")

    def statement(self, path, words, module):
        head = words[0][1]
        if head == "module":
            module = Module(words[1][1])
            self.modules[module.name] = module
            module.ports = [value for kind, value in words[2:] if kind == "name"]
            return module
        if module is None:
            raise CheckError(f"{path}: a statement outside a module: {' '.join(w[1] for w in words[:6])}")
        if head in ("input", "output", "inout", "wire"):
            rest = words[1:-1]
            bounds = None
            if rest and rest[0] == ("punct", "["):
                bounds = (int(rest[1][1]), int(rest[3][1]))
                rest = rest[5:]
            for kind, value in rest:
                if kind == "name":
                    if bounds:
                        module.ranges[value] = bounds
                    if head != "wire":
                        module.directions[value] = head
            return module
        if head == "assign":
            equal = words.index(("punct", "="))
            left = self.bits(module, words[1:equal])
            right = self.bits(module, words[equal + 1:-1])
            if len(left) != len(right):
                raise CheckError(f"{path}: unequal sides in an assign of {module.name}")
            for target, source in zip(left, right):
                module.instances.append(Instance("assign", f"assign {target}", {"A": [source], "Y": [target]}))
            return module
        if words[0][0] != "name" or len(words) < 4 or words[1][0] != "name" or words[2] != ("punct", "("):
            raise CheckError(f"{path}: unread statement in {module.name}: {' '.join(w[1] for w in words[:8])}")
        pins = {}
        index = 3
        while index < len(words) and words[index] == ("punct", "."):
            pin = words[index + 1][1]
            depth = 0
            start = index + 3
            end = start
            while True:
                if words[end] == ("punct", "("):
                    depth += 1
                elif words[end] == ("punct", ")"):
                    if depth == 0:
                        break
                    depth -= 1
                end += 1
            pins[pin] = self.bits(module, words[start:end])
            index = end + 1
            if words[index] == ("punct", ","):
                index += 1
        module.instances.append(Instance(words[0][1], words[1][1], pins))
        return module

    def bits(self, module, words):
        # Expand a connection into single bits, most significant first
        if not words:
            return []
        if words[0] == ("punct", "{"):
            bits = []
            part = []
            depth = 0
            for word in words[1:-1]:
                if word == ("punct", "{"):
                    depth += 1
                elif word == ("punct", "}"):
                    depth -= 1
                if word == ("punct", ",") and depth == 0:
                    bits.extend(self.bits(module, part))
                    part = []
                else:
                    part.append(word)
            bits.extend(self.bits(module, part))
            return bits
        if words[0][0] == "const":
            return constant_bits(words[0][1])
        name = words[0][1]
        if len(words) == 1:
            return module.port_bits(name)
        if words[1] == ("punct", "[") and len(words) == 4:
            return [f"{name}[{words[2][1]}]"]
        if words[1] == ("punct", "[") and len(words) == 6:
            msb, lsb = int(words[2][1]), int(words[4][1])
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        raise CheckError(f"unread connection in {module.name}: {' '.join(w[1] for w in words)}")

    def pin_is_output(self, instance, pin):
        child = self.modules.get(instance.cell)
        if child is not None:
            return child.directions.get(pin) == "output"
        if instance.cell == "assign":
            return pin == "Y"
        return pin in CELL_OUTPUTS

    def pin_names(self, instance, pin):
        # Name each bit of an instance's pin, most significant first
        bits = instance.pins[pin]
        child = self.modules.get(instance.cell)
        if child is not None:
            names = child.port_bits(pin)
            if len(names) != len(bits):
                raise CheckError(f"{instance.name}: pin {pin} has {len(bits)} bits, {instance.cell} has {len(names)}")
            return names
        if len(bits) == 1:
            return [pin]
        return [f"{pin}[{len(bits) - 1 - position}]" for position in range(len(bits))]

    def connectivity(self, module):
        # Index the drivers and loads of every bit of a module
        if module.drivers is not None:
            return
        module.drivers = {}
        module.loads = {}
        for name in module.ports:
            for bit in module.port_bits(name):
                if module.directions.get(name) == "input":
                    module.drivers[bit] = ("port", bit)
                else:
                    module.loads.setdefault(bit, []).append(("port", bit))
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                output = self.pin_is_output(instance, pin)
                for pin_bit, bit in zip(self.pin_names(instance, pin), bits):
                    if output:
                        module.drivers[bit] = (instance, pin_bit)
                    else:
                        module.loads.setdefault(bit, []).append((instance, pin_bit))

    def instance_pin_bit(self, instance, pin_bit):
        # The bit that one bit of an instance's pin is wired to
        pin = pin_bit.split("[")[0] if pin_bit not in instance.pins else pin_bit
        if pin not in instance.pins:
            return None
        for name, bit in zip(self.pin_names(instance, pin), instance.pins[pin]):
            if name == pin_bit:
                return bit
        return None


def cell_counts(netlist, module_name):
    # Count standard cells, flavours and macros of a module, blocks left out
    module = netlist.modules[module_name]
    counts = {"cells": 0, "slvt": 0, "flops": 0, "spares": 0, "macros": {}, "blocks": {}}
    for instance in module.instances:
        cell = instance.cell
        if cell == "assign" or PHYSICAL_ONLY.match(cell):
            continue
        # Spare gates and their tie cells are counted apart from the function's cells
        if instance.name.startswith("spare_"):
            counts["spares"] += 1
            continue
        if cell in netlist.modules:
            counts["blocks"][cell] = counts["blocks"].get(cell, 0) + 1
        elif "_ASAP7_75t_" not in cell:
            counts["macros"][cell] = counts["macros"].get(cell, 0) + 1
        else:
            counts["cells"] += 1
            if cell.endswith("_ASAP7_75t_SL"):
                counts["slvt"] += 1
            if FLOP.match(cell):
                counts["flops"] += 1
    return counts


# Timer sessions

def level_folder(pattern, level):
    # A pattern is a folder with {name} for the level, then optional ;LEVEL=FOLDER entries for levels that lie
    # elsewhere, such as an ECO of the top beside its released blocks
    parts = pattern.split(";")
    for part in parts[1:]:
        name, _, folder = part.partition("=")
        if not folder:
            raise CheckError(f"cannot read {part} in {pattern}; write LEVEL=FOLDER")
        if name == level:
            return Path(folder)
    return Path(parts[0].format(name=level))


def results_folder(pattern, level):
    return level_folder(pattern, level)


def pick_spef(report, level, results, signoff_root, corner):
    # Take sign-off's extraction only where that run read the level's present final DEF, else the flow's final one.
    # An extraction of an earlier layout no longer matches the netlist.
    base, *elsewhere = str(signoff_root).split(";")
    run_folder = level_folder(";".join([base + "/{name}"] + elsewhere), level)
    extracted = run_folder / "parasitics" / f"{corner}.spef"
    run_record = run_folder / "report.json"
    layout = Path(results) / "6_final.def"
    if extracted.is_file() and run_record.is_file() and layout.is_file():
        inputs = json.loads(run_record.read_text()).get("inputs", {})
        digest = hashlib.sha256(layout.read_bytes()).hexdigest()
        if any(Path(name).name == layout.name and value == digest for name, value in inputs.items()):
            return report.input(f"parasitics {level} {corner}", extracted)
        report.step(f"{extracted} comes from another layout than {layout}; taking the flow's extraction")
    return report.input(f"parasitics {level} {corner}", Path(results) / "6_final.spef")


def block_instances(netlist, level, blocks):
    module = netlist.modules[level]
    found = [(instance.name, instance.cell) for instance in module.instances if instance.cell in blocks]
    return sorted(found)


def level_environment(report, level, netlist_paths, spefs, sdc, corner):
    # Name a level's libraries, netlists, parasitics and constraints for a timer session
    liberty = os.environ.get(f"CHECK_LIBERTY_{corner}", "").split()
    if not liberty:
        raise CheckError(f"CHECK_LIBERTY_{corner} is not set; run the check through make")
    for path in liberty:
        report.input(f"liberty {Path(path).name}", path)
    block_spefs = []
    for instance, spef in spefs[1:]:
        block_spefs += [instance, str(spef)]
    return dict(os.environ, CHECK_LIBERTY=" ".join(liberty), CHECK_NETLISTS=" ".join(map(str, netlist_paths)),
                CHECK_TOP=level, CHECK_SPEF=str(spefs[0][1]), CHECK_BLOCK_SPEFS=" ".join(block_spefs),
                CHECK_SDC=str(sdc), CHECK_THREADS=os.environ.get("CHECK_THREADS", "4"))


def run_session(report, script, env, log, timeout):
    code = run_tool(report, "CHECK_TIMER", [Path(__file__).with_name(script)], log, timeout, "the timer", env=env)
    text = Path(log).read_text(errors="replace")
    if code != 0 or "check: done" not in text:
        raise CheckError(f"the timer failed:\n{tail(log)}")
    return text


def unannotated_drivers(netlist, level, text, log):
    # Every driver left without parasitics must drive nothing
    listed = re.search(r"^Found (\d+) unannotated drivers\.\n(.*?)^Found (\d+) partially unannotated drivers",
                       text, re.M | re.S)
    if not listed:
        raise CheckError(f"no parasitic annotation report in {log}")
    if int(listed.group(3)):
        raise CheckError(f"{listed.group(3)} drivers have parasitics only in part; see {log}")
    drivers = [line.strip() for line in listed.group(2).splitlines() if line.strip()]
    if len(drivers) != int(listed.group(1)):
        raise CheckError(f"the timer listed {len(drivers)} of {listed.group(1)} unannotated drivers; see {log}")
    loaded = [driver for driver in drivers if driver_has_loads(netlist, level, driver)]
    if loaded:
        raise CheckError(f"{len(loaded)} loaded nets have no parasitics, such as {loaded[0]}; see {log}")
    return len(drivers)


def timing_session(report, netlist, level, netlist_paths, spefs, sdc, corner, log, timeout):
    # Time a level with its blocks flat, and read back slack and clock latency
    env = level_environment(report, level, netlist_paths, spefs, sdc, corner)
    text = run_session(report, "timing_session.tcl", env, log, timeout)
    result = {"unannotated_unloaded": unannotated_drivers(netlist, level, text, log)}
    for key, pattern in (("setup_wns", r"^worst slack max (\S+)$"), ("hold_wns", r"^worst slack min (\S+)$"),
                         ("setup_tns", r"^tns max (\S+)$"), ("hold_tns", r"^tns min (\S+)$")):
        found = re.search(pattern, text, re.M)
        if not found:
            raise CheckError(f"no '{pattern}' in {log}")
        result[key] = float(found.group(1))

    # Worst slack between registers, which leaves out the port budgets
    between = re.search(r"^check: between registers\n(.*?)^check: latency", text, re.M | re.S)
    tables = re.split(r"\n\s*\n", between.group(1).strip()) if between else []
    if len(tables) != 2:
        raise CheckError(f"no slack between registers in {log}")
    for key, table in zip(("setup_between_registers", "hold_between_registers"), tables):
        slacks = [float(found) for found in re.findall(r"^\S.*?\s(-?[\d.]+)$", table, re.M)]
        if not slacks:
            raise CheckError(f"unread slack table in {log}")
        result[key] = min(slacks)

    # Clock arrival at register clock pins, rising edges
    result["latency"] = {}
    for found in re.finditer(r"^Clock (\S+)\nrise -> rise\n(.*?)\n\s*([-\d.]+)\s+([-\d.]+) latency\n\s+([-\d.]+) skew",
                             text, re.M | re.S):
        result["latency"][found.group(1)] = {"min": float(found.group(3)), "max": float(found.group(4)),
                                             "skew": float(found.group(5))}
    return result


def power_session(report, netlist, level, netlist_paths, spefs, sdc, activities, log, timeout):
    # Read each run's activity into a level at the typical corner and return its power by cell group
    env = level_environment(report, level, netlist_paths, spefs, sdc, "TT")
    entries = []
    for run, scope, activity in activities:
        output = report.work / f"power_{run}_{scope.replace('/', '.')}.json"
        output.unlink(missing_ok=True)
        entries += [run, scope, str(activity), str(output)]
    env["CHECK_ACTIVITY"] = " ".join(entries)
    text = run_session(report, "power_session.tcl", env, log, timeout)
    unannotated_drivers(netlist, level, text, log)
    annotated = [int(count) for count in re.findall(r"^Annotated (\d+) pin activities", text, re.M)]
    if len(annotated) != len(activities):
        raise CheckError(f"the timer read {len(annotated)} of {len(activities)} activity files; see {log}")
    results = []
    for (run, scope, _), count in zip(activities, annotated):
        output = report.work / f"power_{run}_{scope.replace('/', '.')}.json"
        if not output.is_file():
            raise CheckError(f"no power report {output}")
        results.append((run, scope, count, json.loads(output.read_text())))
    return results


def driver_has_loads(netlist, level, driver):
    # Look up a driver such as u_tile_0/_39179_/CON, or a port, and tell whether its net has loads
    parts = driver.replace("\\", "").split("/")
    module = netlist.modules[level]
    netlist.connectivity(module)
    if len(parts) == 1:
        return bool(module.loads.get(parts[0]))
    while len(parts) > 2:
        instance = module.find(parts[0])
        if instance is None or instance.cell not in netlist.modules:
            raise CheckError(f"the timer names {driver}, which the netlists lack")
        module = netlist.modules[instance.cell]
        parts = parts[1:]
    instance = module.find(parts[0])
    if instance is None:
        raise CheckError(f"the timer names {driver}, which the netlists lack")
    bit = netlist.instance_pin_bit(instance, parts[1])
    if bit is None:
        return False
    netlist.connectivity(module)
    return any(load is not instance for load, _ in module.loads.get(bit, []))
