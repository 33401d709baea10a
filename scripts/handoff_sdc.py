#!/usr/bin/env python3
# Hand-off constraints with resolved port references

import argparse
import os
import re
import sys
from pathlib import Path

from check_support import CheckError, results_folder, run_check, run_tool, tail

CORNER_VIEWS = {"SS": "slow", "FF": "fast", "TT": "typical"}
MODE_NAMES = {"func": "functional", "shift": "scan shift"}
PORT_PATHS = ("input_setup", "input_hold", "output_setup", "output_hold")

# Slack of the written constraints against the committed ones, in ps. The timer gives one register's clock arrival
# up to 1 fs apart as a hold path's launch and as a setup path's capture (200.5962 and 200.5972 ps at the tile's
# reference register in shift mode at SS), and the resolved numbers take the first, so 0.001 ps is below what the
# timer itself holds to.
SLACK_TOLERANCE = 0.01

# Lines that would make the file depend on another one
FORBIDDEN = [
    (re.compile(r"^\s*(source|read_sdc|include|open|exec)\b", re.M), "reads another file"),
    (re.compile(r"-reference_pin\b"), "keeps a reference pin"),
    (re.compile(r"\b(at_mean_arrival|mean_clock_arrival|clock_arrival)\b"), "calls the sign-off helper"),
]
DELAY = re.compile(r"^(set_input_delay|set_output_delay) (-?[\d.]+) (.*?) ?-reference_pin \[get_pins \{([^}]+)\}\] ?(.*)$")
ROW = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(?:[\^v]\s+)?(.*?)\s*$")


def session(report, env, step, sdc, log, timeout, written=None):
    env = dict(env, HANDOFF_STEP=step, HANDOFF_SDC=str(sdc), HANDOFF_WRITTEN=str(written or ""))
    script = Path(__file__).with_name("handoff_sdc.tcl")
    code = run_tool(report, "CHECK_TIMER", [script], log, timeout, "the timer", env=env)
    text = Path(log).read_text(errors="replace")
    if code != 0 or "handoff: done" not in text:
        raise CheckError(f"the timer failed on {sdc}:\n{tail(log)}")
    slack = {}
    for check, side in (("setup", "max"), ("hold", "min")):
        found = re.findall(rf"^worst slack {side} (\S+)$", text, re.M)
        if len(found) != 1:
            raise CheckError(f"no single worst {check} slack in {log}")
        slack[check] = float(found[0])
    for name in PORT_PATHS:
        found = re.search(rf"^handoff: port {name}\n(.*?)^handoff: ", text, re.M | re.S)
        if not found:
            raise CheckError(f"no {name} report in {log}")
        if "No paths found" in found.group(1):
            slack[name] = None
            continue
        # The timer reports the worst path of each path group
        values = re.findall(r"^\s*(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)$", found.group(1), re.M)
        if not values or len(values) != found.group(1).count("Startpoint:"):
            raise CheckError(f"unread {name} slack in {log}")
        slack[name] = min(float(value) for value in values)
    return text, slack


def pin_arrival(block, pin, log):
    # Take the clock arrival at the register's own clock pin in the launch half of the path
    if "No paths found" in block:
        raise CheckError(f"no path starts at the reference pin {pin}; see {log}")
    edge = None
    for line in block.splitlines():
        if "data arrival time" in line:
            break
        found = ROW.match(line)
        if not found:
            continue
        time, description = float(found.group(2)), found.group(3)
        if re.match(r"clock \S+ \((rise|fall) edge\)$", description):
            edge = time
        elif description.split(" (")[0] == pin:
            if edge is None:
                raise CheckError(f"the path from {pin} shows no clock edge; see {log}")
            return time - edge
    raise CheckError(f"the path from {pin} does not pass its clock pin; see {log}")


def reference_arrivals(text, log):
    # Read the latest and the earliest clock arrival of every reference pin
    blocks = re.split(r"^handoff: reference (\S+)\n", text, flags=re.M)
    arrivals = {}
    for pin, block in zip(blocks[1::2], blocks[2::2]):
        arrivals.setdefault(pin, []).append(pin_arrival(block, pin, log))
    for pin, found in arrivals.items():
        if len(found) != 2:
            raise CheckError(f"{len(found)} paths from the reference pin {pin}; see {log}")
        late, early = found
        if early > late:
            raise CheckError(f"reference pin {pin} arrives earlier on its longest path; see {log}")
        arrivals[pin] = {"late": late, "early": early}
    return arrivals


def output_paths(text, log):
    # Read the capture clock of the worst path into every output, with its reconvergence credit
    found = {}
    for side in ("max", "min"):
        section = re.search(rf"^handoff: outputs {side}\n(.*?)^handoff: ", text, re.M | re.S)
        if not section:
            raise CheckError(f"no {side} report of the outputs in {log}")
        for path in re.split(r"^Startpoint: ", section.group(1), flags=re.M)[1:]:
            end = re.search(r"^Endpoint: (\S+)\s+\(output port clocked by (\S+)\)", path, re.M)
            if not end or "data arrival time" not in path:
                raise CheckError(f"an unread path into an output in {log}")
            edge = None
            credit = None
            arrivals = {}
            for line in path.split("data arrival time", 1)[1].splitlines():
                if "data required time" in line:
                    break
                row = ROW.match(line)
                if not row:
                    continue
                delay, time, description = float(row.group(1)), float(row.group(2)), row.group(3)
                if re.match(r"clock \S+ \((rise|fall) edge\)$", description):
                    edge = time
                elif description == "clock reconvergence pessimism":
                    credit = delay
                elif edge is not None:
                    arrivals[description.split(" (")[0]] = time - edge
            if "output external delay" not in arrivals:
                continue
            if edge is None or credit is None:
                raise CheckError(f"the path into {end.group(1)} shows no capture edge or no reconvergence; see {log}")
            slack = re.search(r"^\s*(-?[\d.]+)\s+slack \(", path, re.M)
            if not slack:
                raise CheckError(f"the path into {end.group(1)} shows no slack; see {log}")
            key = (end.group(1), "-" + side, end.group(2))
            if key not in found or float(slack.group(1)) < found[key][2]:
                found[key] = (arrivals, credit, float(slack.group(1)))
    return found


def resolve(written, arrivals, outputs):
    # Fold each reference pin's clock arrival into its port delay
    lines = []
    for line in written.splitlines():
        if line.startswith("#"):
            continue
        found = DELAY.match(line)
        if not found:
            lines.append(line)
            continue
        command, value, before, pin, after = found.groups()
        if "-clock_fall" in before.split():
            raise CheckError(f"a delay against a falling clock edge is not resolved: {line}")
        if pin not in arrivals:
            raise CheckError(f"no clock arrival was read for {pin}")
        words = before.split()
        sides = [side for side in ("-min", "-max") if side in words]
        words = [word for word in words if word not in ("-min", "-max")]
        for side in sides or ["-min", "-max"]:
            # Inputs launch on the reference edge and outputs are captured on it, which is early for setup
            if command == "set_input_delay":
                shift = arrivals[pin]["late" if side == "-max" else "early"]
            else:
                shift = -arrivals[pin]["early" if side == "-max" else "late"]

                # Outputs also give up the reconvergence credit of their worst path, which a number cannot earn
                port = re.search(r"\[get_ports \{([^}]+)\}\]", after)
                clock = re.search(r"-clock \[get_clocks \{([^}]+)\}\]", before)
                path = outputs.get((port.group(1) if port else None, side, clock.group(1) if clock else None))
                if path and pin in path[0]:
                    shift = -path[0][pin] - path[1]
            lines.append(" ".join([command, f"{float(value) + shift:.6f}"] + words + [side, after]).rstrip())
    return lines


def forbidden(text):
    return [reason for pattern, reason in FORBIDDEN if pattern.search(text)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--blocks", nargs="*", default=[], help="hardened levels that the level places")
    parser.add_argument("--results", required=True, help="results folder of a level, with {name} for its name")
    parser.add_argument("--mode", action="append", required=True, help="NAME=SDC, the committed constraints of a mode")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF", "TT"], choices=sorted(CORNER_VIEWS))
    parser.add_argument("--handoff", default="build/handoff", help="hand-off folder, one subfolder for each level")
    parser.add_argument("--check", help="check this written file alone, for one mode and one corner")
    parser.add_argument("--out", default="build/checks")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    def body(report):
        modes = dict(mode.split("=", 1) for mode in args.mode)
        if args.check and (len(modes) != 1 or len(args.corners) != 1):
            raise CheckError("--check takes one mode and one corner")
        results = results_folder(args.results, args.level)
        database = report.input("database", results / "6_final.odb")
        parasitics = report.input("parasitics", results / "6_final.spef")
        folder = Path(args.handoff) / args.level
        folder.mkdir(parents=True, exist_ok=True)

        for corner in args.corners:
            # Read the kit's cells and memories, then each placed block's own view
            liberty = os.environ.get(f"CHECK_LIBERTY_{corner}", "").split()
            if not liberty:
                raise CheckError(f"CHECK_LIBERTY_{corner} is not set; run the check through make")
            for block in args.blocks:
                view = results_folder(args.results, block) / "views" / f"{block}_{CORNER_VIEWS[corner]}.lib"
                liberty.append(str(report.input(f"view {block} {corner}", view)))
            for path in liberty:
                report.input(f"liberty {Path(path).name}", path)
            env = dict(os.environ, HANDOFF_LIBERTY=" ".join(liberty), HANDOFF_DB=str(database),
                       HANDOFF_SPEF=str(parasitics), HANDOFF_THREADS=os.environ.get("CHECK_THREADS", "4"))

            for mode, sdc in modes.items():
                name = f"{mode}_{corner}"
                sdc = report.input(f"constraints {mode}", sdc)
                target = Path(args.check) if args.check else folder / f"{args.level}_{mode}_{corner.lower()}.sdc"

                # Time the level with the committed constraints, then write them as read
                written = report.work / f"{name}_written.sdc"
                written.unlink(missing_ok=True)
                log = report.work / f"{name}_committed.log"
                step = "slack" if args.check else "resolve"
                text, committed = session(report, env, step, sdc, log, args.timeout, written)
                report.step(f"{name}: committed constraints give " +
                            ", ".join(f"{check} {value} ps" for check, value in committed.items()))

                # Replace every reference pin by its clock arrival
                if not args.check:
                    if not written.is_file():
                        raise CheckError(f"the timer wrote no constraints to {written}")
                    arrivals = reference_arrivals(text, log)
                    outputs = output_paths(text, log)
                    lines = resolve(written.read_text(), arrivals, outputs)
                    header = [f"# {args.level}, {MODE_NAMES.get(mode, mode)} mode, {corner} corner",
                              "# Port delays count from the clock edge at the clock port. An input delay adds the",
                              "# clock arrival at the register nearest the mean arrival of the level's registers,",
                              "# and an output delay subtracts it, less the reconvergence credit of its worst path:"]
                    for pin, times in sorted(arrivals.items()):
                        header.append(f"#   {pin}: early {times['early']:.4f} ps, late {times['late']:.4f} ps")
                        report.info(f"{name}_arrival_early {pin}", round(times["early"], 4), "ps")
                        report.info(f"{name}_arrival_late {pin}", round(times["late"], 4), "ps")
                    target.write_text("\n".join(header + lines) + "\n")
                    report.step(f"{name}: {len(arrivals)} reference pins and {len(outputs)} output paths resolved, "
                                f"written to {target}")

                # The file must read alone
                if not target.is_file():
                    raise CheckError(f"no constraints file {target}")
                faults = forbidden(target.read_text())
                report.judge(f"{name}_reads_alone", ", ".join(faults) or "yes", not faults, "no other file")

                # Time it in a fresh session, without the helper
                log = report.work / f"{name}_handoff.log"
                _, handoff = session(report, env, "slack", target, log, args.timeout)
                for check, value in committed.items():
                    if value is None or handoff[check] is None:
                        same = value is None and handoff[check] is None
                    else:
                        same = abs(handoff[check] - value) <= SLACK_TOLERANCE
                    report.judge(f"{name}_{check}_slack", handoff[check], same,
                                 f"{value} as committed, within {SLACK_TOLERANCE}", "ps")

    return run_check(args.level, "handoff_sdc", args.out, body)


if __name__ == "__main__":
    sys.exit(main())
