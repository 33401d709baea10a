#!/usr/bin/env python3
# Apply script of the metal-only ECO on a small routed layout

import argparse
import math
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
MOVED = re.compile(r"^eco: moved endpoints, setup slack (-?[\d.]+) ps, hold slack (-?[\d.]+) ps$", re.M)
REPAIRED = re.compile(r"^eco: after spare repair, setup slack (-?[\d.]+) ps, hold slack (-?[\d.]+) ps$", re.M)
SPARE_BUFFER = re.compile(r"^eco: spare (\S+) (buffer|inverter) at .* put in front of (\S+)$", re.M)
UNCHANGED = "eco: 0 cells added, 0 removed,"
SETUP_STOP = "eco: the moved endpoints miss the setup margin by"
HOLD_STOP = "eco: the moved endpoints still miss their margins after 4 spare buffers"
NOT_FREE = re.compile(r"eco: spare (\S+) is not free")
HOLD_LIMIT = 4


def errors(log):
    return [line for line in log.splitlines() if line.startswith(("Error", "[ERROR"))]


def read_directions(lefs):
    # Pin directions of the cells, from their LEF
    directions = defaultdict(dict)
    for lef in lefs:
        macro = pin = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["PIN"] and macro:
                pin = words[1]
            elif words[:1] == ["DIRECTION"] and macro and pin:
                directions[macro][pin] = words[1].lower()
    return directions


def read_layout(path):
    # Components with their master and place, and every net's connections, from a DEF
    text = Path(path).read_text()
    sections = {}
    for section in ("COMPONENTS", "PINS", "NETS"):
        found = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.S | re.M)
        if not found:
            raise ValueError(f"{path}: no {section} section")
        sections[section] = [part.split() for part in re.split(r";\s*\n", found.group(1))
                              if part.strip().startswith("-")]
    components = {}
    for tokens in sections["COMPONENTS"]:
        components[tokens[1]] = (tokens[2], " ".join(tokens[3:]))
    inputs = {tokens[1] for tokens in sections["PINS"]
              if "DIRECTION" in tokens and tokens[tokens.index("DIRECTION") + 1] == "INPUT"}
    nets = {}
    for tokens in sections["NETS"]:
        head = tokens[:tokens.index("+")] if "+" in tokens else tokens
        nets[tokens[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(head))
    return components, inputs, nets


def connections_of(patch):
    block = patch.split("set eco_connections {", 1)[1].split("\n}", 1)[0]
    return re.findall(r"\{(\S+) (\S+) \{(\S+)\}\}", block)


class Runner:
    def __init__(self, args):
        self.args = args
        self.results = Path(args.results).resolve()
        self.out = Path(args.out).resolve()

    def compare(self, new, name, start_def=None):
        # Compare a changed netlist with the routed layout and write its patch list
        args = self.args
        command = [sys.executable, args.diff_script, "--new", new, "--start", str(self.results / "6_final.v"),
                   "--start-def", str(start_def or self.results / "6_final.def"), "--liberty", *args.liberty,
                   "--lef", *args.lef, "--prefix", "test", "--tcl", str(self.out / f"{name}.tcl"),
                   "--report", str(self.out / f"{name}.txt"), "--spares", args.spares,
                   "--spare-reach", str(args.spare_reach)]
        result = subprocess.run(command, capture_output=True, text=True)
        (self.out / f"{name}.diff.log").write_text(result.stdout + result.stderr)
        return result

    def apply(self, variant, changes, margins, start=None):
        # Run the apply script as a flow variant of the small layout, and give its exit code and log
        start = start or {}
        command = [*self.args.flow, f"FLOW_VARIANT={variant}", "do-eco", f"ECO_SCRIPT={self.args.apply_script}",
                   f"ECO_START_ODB={start.get('odb', self.results / '6_final.odb')}",
                   f"ECO_START_SDC={self.results}/6_final.sdc",
                   f"ECO_START_SPEF={start.get('spef', self.results / '6_final.spef')}",
                   f"ECO_CHANGES={self.out / changes}.tcl",
                   *[f"{name}={value}" for name, value in margins.items()]]
        result = subprocess.run(command, capture_output=True, text=True)
        (self.out / f"{variant}.make.log").write_text(result.stdout + result.stderr)
        log = Path(self.args.logs) / variant / "eco.log"
        return result.returncode, log.read_text() if log.exists() else ""

    def variant_results(self, variant):
        return self.results.parent / variant

    def write_def(self, variant):
        # Write the ECO'd database of a variant as DEF, for the checks below
        command = [*self.args.flow, f"FLOW_VARIANT={variant}", "write-def", "STAGE_ODB=6_1_fill",
                   f"COMMON_DIR={ROOT / 'flow' / 'common'}"]
        result = subprocess.run(command, capture_output=True, text=True)
        (self.out / f"{variant}.def.log").write_text(result.stdout + result.stderr)
        path = self.variant_results(variant) / "6_1_fill.def"
        if result.returncode != 0 or not path.exists():
            raise ValueError(f"no DEF of {variant} (see {self.out}/{variant}.def.log)")
        return path


def layout_faults(runner, variant, patch):
    # Check the ECO'd layout against the start: every connection of the patch list made, each spare pin on one net,
    # no net with two drivers, no cell added, removed or moved
    directions = read_directions(runner.args.lef)
    start_components, _inputs, _nets = read_layout(runner.results / "6_final.def")
    components, inputs, nets = read_layout(runner.write_def(variant))
    faults = []
    added = sorted(set(components) - set(start_components))
    removed = sorted(set(start_components) - set(components))
    moved = sorted(name for name in set(components) & set(start_components)
                   if components[name] != start_components[name])
    for label, names in (("added", added), ("removed", removed), ("moved or changed", moved)):
        if names:
            faults.append(f"{len(names)} cells {label}, such as {names[0]}")
    nets_of = defaultdict(list)
    for net, members in nets.items():
        for member in members:
            nets_of[member].append(net)
    connections = connections_of(patch)
    for name, pin, net in connections:
        if nets_of.get((name, pin)) != [net.replace("\\", "")]:
            faults.append(f"{name}/{pin} is on {nets_of.get((name, pin)) or 'no net'}, wanted {net}")
    used = {name for name, _pin, _net in connections}
    for name in sorted(used):
        master = components.get(name, ("?",))[0]
        for pin, direction in directions.get(master, {}).items():
            if direction == "input" and len(nets_of.get((name, pin), [])) != 1:
                faults.append(f"input {name}/{pin} is on {len(nets_of.get((name, pin), []))} nets")
    for net, members in nets.items():
        drivers = [f"{name}/{pin}" for name, pin in members
                   if (name == "PIN" and pin in inputs)
                   or directions.get(components.get(name, ("",))[0], {}).get(pin) == "output"]
        if len(drivers) > 1:
            faults.append(f"net {net} has {len(drivers)} drivers ({', '.join(drivers[:3])})")
    return faults, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", required=True, help="results folder of the routed small layout")
    parser.add_argument("--new", required=True, help="changed netlist of one gate")
    parser.add_argument("--chain", required=True, help="changed netlist with a cone of several gates")
    parser.add_argument("--high", required=True, help="changed netlist with a gate input held high")
    parser.add_argument("--diff-script", required=True)
    parser.add_argument("--apply-script", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--spare-reach", type=float, required=True)
    parser.add_argument("--logs", required=True, help="log folder of the layout's flow")
    parser.add_argument("--out", required=True)
    parser.add_argument("--hold-raise", type=float, default=5.0,
                        help="ps by which the hold margin is set above the moved endpoint's hold slack")
    parser.add_argument("--setup-raise", type=float, default=10.0,
                        help="ps by which the setup margin is set above the moved endpoint's setup slack")
    parser.add_argument("--hold-stop-raise", type=float, default=500.0,
                        help="ps by which the hold margin is set above the hold slack where four buffers cannot mend it")
    parser.add_argument("flow", nargs=argparse.REMAINDER, help="the flow's make command, after --")
    args = parser.parse_args()
    args.flow = [word for word in args.flow if word != "--"]
    Path(args.out).mkdir(parents=True, exist_ok=True)
    runner = Runner(args)
    misses = []
    passes = 0

    def miss(test, fault):
        misses.append(test)
        print(f"eco-tests: FAIL {test}: {fault}", flush=True)

    # Compare the changed netlist with the routed layout
    result = runner.compare(args.new, "changes")
    if result.returncode != 0 or "Spare cells used: 1" not in result.stdout:
        sys.exit(f"eco-tests: FAIL the comparison of the small layout: {result.stderr.strip() or result.stdout[-300:]}")
    print("eco-tests: the change maps onto one spare of the small layout", flush=True)

    # Apply at the flow's margins: no repair, no cell added
    code, log = runner.apply("eco_plain", "changes", {})
    found = MOVED.search(log)
    if code != 0 or errors(log) or not found or UNCHANGED not in log or SPARE_BUFFER.search(log):
        sys.exit(f"eco-tests: FAIL the change at the flow's margins: exit {code}, {errors(log) or 'no slack line'}")
    setup, hold = float(found.group(1)), float(found.group(2))
    print(f"eco-tests: pass change at the flow's margins, moved endpoint setup {setup} ps, hold {hold} ps", flush=True)

    # Hold miss: the margin above the endpoint's hold slack is met with spare buffers alone
    margin = math.ceil(hold + args.hold_raise)
    code, log = runner.apply("eco_hold", "changes", {"HOLD_SLACK_MARGIN": margin})
    buffers = SPARE_BUFFER.findall(log)
    repaired = REPAIRED.findall(log)
    if code != 0 or errors(log):
        miss("hold", f"the script stopped with a {margin} ps hold margin: {errors(log) or 'exit ' + str(code)}")
    elif not buffers:
        miss("hold", f"no spare buffer was put in front of the endpoint with a {margin} ps hold margin")
    elif UNCHANGED not in log:
        miss("hold", "the repair added or removed cells")
    elif not repaired or float(repaired[-1][1]) < margin:
        miss("hold", f"the endpoint's hold slack after the repair is below the {margin} ps margin")
    else:
        passes += 1
        print(f"eco-tests: pass hold miss with a {margin} ps margin mended by {len(buffers)} spare "
              f"{'buffer' if len(buffers) == 1 else 'buffers'} ({', '.join(name for name, *_ in buffers)}), "
              f"hold {repaired[-1][1]} ps, no cell added", flush=True)

    # Hold miss that four spare buffers cannot mend: the script stops after the fourth
    margin = math.ceil(hold + args.hold_stop_raise)
    code, log = runner.apply("eco_hold_stop", "changes", {"HOLD_SLACK_MARGIN": margin})
    buffers = SPARE_BUFFER.findall(log)
    stops = errors(log)
    if code == 0:
        miss("hold stop", f"the script went on with a {margin} ps hold margin after {len(buffers)} spare buffers")
    elif len(stops) != 1 or HOLD_STOP not in stops[0]:
        miss("hold stop", f"exit {code} without the stop after {HOLD_LIMIT} spare buffers: {stops or 'no error line'}")
    elif len(buffers) != HOLD_LIMIT:
        miss("hold stop", f"the script stopped after {len(buffers)} spare buffers, not {HOLD_LIMIT}")
    else:
        passes += 1
        print(f"eco-tests: pass hold miss with a {margin} ps margin stops after {len(buffers)} spare buffers "
              f"({', '.join(name for name, *_ in buffers)})", flush=True)

    # Setup miss: the margin above the endpoint's setup slack stops the script
    margin = math.ceil(setup + args.setup_raise)
    code, log = runner.apply("eco_setup", "changes", {"SETUP_SLACK_MARGIN": margin})
    stops = errors(log)
    if code == 0:
        miss("setup", f"the script went on with a {margin} ps setup margin")
    elif len(stops) != 1 or SETUP_STOP not in stops[0]:
        miss("setup", f"exit {code} without the setup message: {stops or 'no error line'}")
    else:
        passes += 1
        print(f"eco-tests: pass setup miss with a {margin} ps margin stops the script: {stops[0]}", flush=True)

    # Taken spare: the same patch list applied again to the changed layout must find its spare no longer free
    plain = runner.variant_results("eco_plain")
    code, log = runner.apply("eco_again", "changes", {}, start={"odb": plain / "6_1_fill.odb",
                                                                "spef": plain / "eco.spef"})
    stops = errors(log)
    spare = re.search(r"^  \{(\S+) ", (runner.out / "changes.tcl").read_text().split("set eco_spares {", 1)[1], re.M)
    if code == 0:
        miss("taken", "the script wired a spare that the first change had taken")
    elif len(stops) != 1 or not NOT_FREE.search(stops[0]) or not spare or spare.group(1) not in stops[0]:
        miss("taken", f"exit {code} without the stop on the taken spare: {stops or 'no error line'}")
    else:
        passes += 1
        print(f"eco-tests: pass the same change again stops on its taken spare: {stops[0]}", flush=True)

    # Cone of several gates: each on its own spare, every pin wired once, no net with two drivers, no cell changed
    result = runner.compare(args.chain, "chain")
    count = re.search(r"^Spare cells used: (\d+)$", result.stdout, re.M)
    if result.returncode != 0 or not count or int(count.group(1)) < 3:
        miss("chain", f"the comparison gave no cone of three spares: {result.stderr.strip()[-300:] or 'see chain.txt'}")
    else:
        code, log = runner.apply("eco_chain", "chain", {})
        if code != 0 or errors(log) or UNCHANGED not in log:
            miss("chain", f"the script stopped: {errors(log) or 'exit ' + str(code)}")
        else:
            try:
                faults, _nets = layout_faults(runner, "eco_chain", (runner.out / "chain.tcl").read_text())
            except (OSError, ValueError) as error:
                faults = [f"cannot check the layout: {error}"]
            if faults:
                miss("chain", "; ".join(faults[:4]))
            else:
                passes += 1
                print(f"eco-tests: pass cone of {count.group(1)} gates applied and routed, every spare pin wired "
                      f"once, no net with two drivers, no cell added or moved", flush=True)

    # Held-high input: the gate's constant input is wired to the module's tie-high cell
    result = runner.compare(args.high, "high")
    if result.returncode != 0 or "Tie-high cells used: 1" not in result.stdout:
        miss("held high", f"the comparison took no tie-high: {result.stderr.strip()[-300:] or 'see high.txt'}")
    else:
        code, log = runner.apply("eco_high", "high", {})
        patch = (runner.out / "high.tcl").read_text()
        tie = re.search(r"^  \{(\S+) TIEHI", patch.split("set eco_tie_highs {", 1)[1], re.M)
        if code != 0 or errors(log) or UNCHANGED not in log or not tie:
            miss("held high", f"the script stopped: {errors(log) or 'exit ' + str(code)}")
        else:
            try:
                faults, nets = layout_faults(runner, "eco_high", patch)
            except (OSError, ValueError) as error:
                faults, nets = [f"cannot check the layout: {error}"], {}
            high_nets = [members for members in nets.values() if (tie.group(1), "H") in members]
            loads = [member for member in high_nets[0] if member[0] != tie.group(1)] if high_nets else []
            spares = {name for name, _pin in loads}
            if not faults and (len(high_nets) != 1 or not loads or len(spares) != 1
                               or not all(name.startswith("spare_") for name in spares)):
                faults.append(f"the tie-high drives {high_nets[0] if high_nets else 'no net'}")
            if faults:
                miss("held high", "; ".join(faults[:4]))
            else:
                passes += 1
                print(f"eco-tests: pass input held high by {tie.group(1)}, which drives "
                      f"{', '.join('/'.join(member) for member in loads)} alone, no cell added or moved", flush=True)

    if misses:
        sys.exit(f"eco-tests: {len(misses)} apply tests failed ({', '.join(misses)})")
    print(f"eco-tests: {passes} apply tests passed")


if __name__ == "__main__":
    main()
