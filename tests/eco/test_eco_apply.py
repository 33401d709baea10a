#!/usr/bin/env python3
# Apply script of the metal-only ECO on a small routed layout

import argparse
import math
import re
import subprocess
import sys
from pathlib import Path

MOVED = re.compile(r"^eco: moved endpoints, setup slack (-?[\d.]+) ps, hold slack (-?[\d.]+) ps$", re.M)
REPAIRED = re.compile(r"^eco: after spare repair, setup slack (-?[\d.]+) ps, hold slack (-?[\d.]+) ps$", re.M)
SPARE_BUFFER = re.compile(r"^eco: spare (\S+) (buffer|inverter) at .* put in front of (\S+)$", re.M)
UNCHANGED = "eco: 0 cells added, 0 removed,"
SETUP_STOP = "eco: the moved endpoints miss the setup margin by"


def apply(args, variant, margins):
    # Run the apply script as a flow variant of the small layout, and give its exit code and log
    results = Path(args.results).resolve()
    command = [*args.flow, f"FLOW_VARIANT={variant}", "do-eco", f"ECO_SCRIPT={args.apply_script}",
               f"ECO_START_ODB={results}/6_final.odb", f"ECO_START_SDC={results}/6_final.sdc",
               f"ECO_START_SPEF={results}/6_final.spef", f"ECO_CHANGES={Path(args.out).resolve()}/changes.tcl",
               *[f"{name}={value}" for name, value in margins.items()]]
    result = subprocess.run(command, capture_output=True, text=True)
    (Path(args.out) / f"{variant}.make.log").write_text(result.stdout + result.stderr)
    log = Path(args.logs) / variant / "eco.log"
    return result.returncode, log.read_text() if log.exists() else ""


def errors(log):
    return [line for line in log.splitlines() if line.startswith(("Error", "[ERROR"))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", required=True, help="results folder of the routed small layout")
    parser.add_argument("--new", required=True, help="changed netlist")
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
    parser.add_argument("flow", nargs=argparse.REMAINDER, help="the flow's make command, after --")
    args = parser.parse_args()
    args.flow = [word for word in args.flow if word != "--"]
    Path(args.out).mkdir(parents=True, exist_ok=True)
    misses = []

    def miss(test, fault):
        misses.append(test)
        print(f"eco-tests: FAIL {test}: {fault}", flush=True)

    # Compare the changed netlist with the routed layout
    results = Path(args.results)
    result = subprocess.run([sys.executable, args.diff_script, "--new", args.new, "--start", str(results / "6_final.v"),
                             "--start-def", str(results / "6_final.def"), "--liberty", *args.liberty, "--lef", *args.lef,
                             "--prefix", "test", "--tcl", f"{args.out}/changes.tcl", "--report", f"{args.out}/changes.txt",
                             "--spares", args.spares, "--spare-reach", str(args.spare_reach)],
                            capture_output=True, text=True)
    (Path(args.out) / "diff.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or "Spare cells used: 1" not in result.stdout:
        sys.exit(f"eco-tests: FAIL the comparison of the small layout: {result.stderr.strip() or result.stdout[-300:]}")
    print("eco-tests: the change maps onto one spare of the small layout", flush=True)

    # Apply at the flow's margins: no repair, no cell added
    code, log = apply(args, "eco_plain", {})
    found = MOVED.search(log)
    if code != 0 or errors(log) or not found or UNCHANGED not in log or SPARE_BUFFER.search(log):
        sys.exit(f"eco-tests: FAIL the change at the flow's margins: exit {code}, {errors(log) or 'no slack line'}")
    setup, hold = float(found.group(1)), float(found.group(2))
    print(f"eco-tests: pass change at the flow's margins, moved endpoint setup {setup} ps, hold {hold} ps", flush=True)

    # Hold miss: the margin above the endpoint's hold slack is met with spare buffers alone
    margin = math.ceil(hold + args.hold_raise)
    code, log = apply(args, "eco_hold", {"HOLD_SLACK_MARGIN": margin})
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
        print(f"eco-tests: pass hold miss with a {margin} ps margin mended by {len(buffers)} spare "
              f"{'buffer' if len(buffers) == 1 else 'buffers'} ({', '.join(name for name, *_ in buffers)}), "
              f"hold {repaired[-1][1]} ps, no cell added", flush=True)

    # Setup miss: the margin above the endpoint's setup slack stops the script
    margin = math.ceil(setup + args.setup_raise)
    code, log = apply(args, "eco_setup", {"SETUP_SLACK_MARGIN": margin})
    stops = errors(log)
    if code == 0:
        miss("setup", f"the script went on with a {margin} ps setup margin")
    elif len(stops) != 1 or SETUP_STOP not in stops[0]:
        miss("setup", f"exit {code} without the setup message: {stops or 'no error line'}")
    else:
        print(f"eco-tests: pass setup miss with a {margin} ps margin stops the script: {stops[0]}", flush=True)

    if misses:
        sys.exit(f"eco-tests: {len(misses)} apply tests failed")
    print("eco-tests: 2 apply tests passed")


if __name__ == "__main__":
    main()
