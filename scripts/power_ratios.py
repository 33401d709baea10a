#!/usr/bin/env python3
# Power ratios of the bench's idle and partial-load runs

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

from check_support import (CheckError, Netlist, block_instances, build_cell_models, pick_spef, power_session,
                           results_folder, run_check, run_tool, tail)

# Each run against the sustained workload, in percent of its standard-cell power
LIMITS = {"idle": 15.0, "partial": 40.0}
FULL_LOAD = "workload"
CELL_GROUPS = ("Sequential", "Combinational", "Clock")

# Share of the netlist's cell pins that the activity must reach
ANNOTATED_MIN = 0.99


def cell_pins(netlist, name):
    # Count the connected pins of every cell under a module, blocks opened
    total = 0
    for instance in netlist.modules[name].instances:
        if instance.cell in netlist.modules:
            total += cell_pins(netlist, instance.cell)
        elif instance.cell != "assign":
            total += sum(len(bits) for bits in instance.pins.values())
    return total


def bench_figures(log, run):
    # A run passes only on its own last word, and gives the start of its measurement window
    text = log.read_text(errors="replace")
    lines = [line.strip() for line in text.splitlines() if line.strip()]
    if "BENCH FAIL" in text or not lines or "BENCH PASS" not in lines[-3:]:
        failure = next((line for line in lines if "BENCH FAIL" in line), lines[-1] if lines else "no output")
        raise CheckError(f"run {run} did not pass: {failure}; see {log}")
    start = re.findall(r"^FIGURE window_start_ns (\d+)$", text, re.M)
    if len(start) != 1:
        raise CheckError(f"run {run} printed {len(start)} window starts; see {log}")
    return int(start[0])


def short_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:12]


def gated_share(report, level, out, netlists):
    # Take the gated-flop share from the figures check of the same netlists
    record_path = Path(out) / level / "block_figures.json"
    if not record_path.is_file():
        raise CheckError(f"no gated-flop share for the table: {record_path} is missing; run make check-figures first")
    record = json.loads(record_path.read_text())
    figure = record.get("figures", {}).get("gated_flops")
    if not figure or figure.get("value") is None:
        raise CheckError(f"{record_path} holds no gated-flop share")
    measured = sorted(str(Path(path)) for key, path in record.get("inputs", {}).items() if key.startswith("netlist "))
    if measured != sorted(str(path) for path in netlists):
        raise CheckError(f"{record_path} measured other netlists: {' '.join(measured)}")
    newer = [str(path) for path in netlists if path.stat().st_mtime > record_path.stat().st_mtime]
    if newer:
        raise CheckError(f"{' '.join(newer)} changed after {record_path} was written; run make check-figures again")
    return figure, record_path


def write_table(report, level, out, power, shares, netlists, spefs):
    # Name the commit and the databases, then list the figures for the hand-off
    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                                check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                                 text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        raise CheckError(f"the commit cannot be named: {error}")
    gated, record = gated_share(report, level, out, netlists)
    lines = [f"# Power ratios and gated-flop share of {level}",
             f"# Measured {time.strftime('%Y-%m-%d %H:%M UTC', time.gmtime())} at commit {commit}"
             f"{' with local changes' if changed else ''}, on these databases:"]
    for path in list(netlists) + sorted(set(spefs)):
        written = time.strftime("%Y-%m-%d %H:%M UTC", time.gmtime(path.stat().st_mtime))
        lines.append(f"#   {path}: sha256 {short_hash(path)}, written {written}")
    written = time.strftime("%Y-%m-%d %H:%M UTC", time.gmtime(record.stat().st_mtime))
    lines += ["# Power is the standard-cell power at TT over each run's measurement window, on routed parasitics.",
              f"# The gated-flop share is the figures check's, of the same netlists ({record}, written {written}).",
              "figure value unit limit"]
    for run in power:
        lines.append(f"cell_power_{run} {power[run] * 1000:.3f} mW -")
    for run, share in shares.items():
        lines.append(f"{run}_to_full_load {share} % <={LIMITS[run]}")
    lines.append(f"gated_flops {gated['value']} % {gated['limit'].split(' of ')[0].replace(' ', '')}")
    path = Path(out) / level / "power_figures.txt"
    path.write_text("\n".join(lines) + "\n")
    report.step(f"table written to {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--blocks", nargs="*", default=[], help="hardened levels that the level places")
    parser.add_argument("--results", required=True, help="results folder of a level, with {name} for its name")
    parser.add_argument("--signoff", default="build/signoff", help="sign-off's output folder")
    parser.add_argument("--rtl", nargs="+", required=True, help="RTL of the whole design, for the first pass")
    parser.add_argument("--rtl-rest", nargs="*", default=[], help="RTL of the parts above the level's netlist")
    parser.add_argument("--models", nargs="*", default=[], help="simulation models of the macros")
    parser.add_argument("--design", default="design.json", help="the design description, which names the bench")
    parser.add_argument("--bench", nargs="*", default=[], help="testbench files, in place of the description's")
    parser.add_argument("--dut", default="dut", help="instance of the design in the bench")
    parser.add_argument("--sdc", required=True, help="the level's functional constraints")
    parser.add_argument("--platform", required=True, help="the kit's platform folder")
    parser.add_argument("--runs", nargs="+", default=["workload", "idle", "partial"])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--period-ns", type=float, help="clock period that the bench runs at, the level's own where "
                        "it is not the bench's default")
    parser.add_argument("--out", default="build/checks")
    parser.add_argument("--timeout", type=int, default=5400)
    args = parser.parse_args()

    def body(report):
        threads = os.environ.get("CHECK_THREADS", "4")
        rtl = [report.input(f"rtl {index}", path) for index, path in enumerate(args.rtl)]
        rest = [report.input(f"rtl above {index}", path) for index, path in enumerate(args.rtl_rest)]
        models = [report.input(f"model {index}", path) for index, path in enumerate(args.models)]
        description = json.loads(report.input("design description", args.design).read_text())
        bench_top = description["bench"]["top"]
        bench = [report.input(f"bench {index}", path)
                 for index, path in enumerate(args.bench or description["bench"]["files"])]
        sdc = report.input("constraints", args.sdc)
        names = args.blocks + [args.level]
        netlists = [report.input(f"netlist {name}", results_folder(args.results, name) / "6_final.v")
                    for name in names]
        spefs_by_level = {name: pick_spef(report, name, results_folder(args.results, name), args.signoff, "TT")
                          for name in names}
        cells = build_cell_models(args.platform, report.work / "cells.v", activity=True)

        # Find where the level stands in the bench: the design itself, or each copy inside the RTL above it
        netlist = Netlist(netlists)
        if args.level not in netlist.modules:
            raise CheckError(f"no module {args.level} in {netlists[-1]}")
        instances = block_instances(netlist, args.level, args.blocks)
        scope = f"{bench_top}/{args.dut}"
        if rest:
            pattern = re.compile(rf"^\s*{args.level}\s+(?:#\s*\(.*?\)\s*)?(\w+)\s*\(", re.M | re.S)
            copies = sorted({found for path in rest for found in pattern.findall(path.read_text())})
            if not copies:
                raise CheckError(f"the RTL above places no {args.level}")
            scopes = [f"{scope}/{copy}" for copy in copies]
        else:
            scopes = [scope]
        report.step(f"power of {args.level} read under {len(scopes)} scopes of the bench")

        activities = []
        period = [f"+period_ns={args.period_ns}"] if args.period_ns else []
        if period:
            report.step(f"bench runs at {args.period_ns} ns")
        for run in args.runs:
            # Find the run's window on the RTL, which is quick
            log = report.work / f"{run}_rtl.log"
            code = run_tool(report, "CHECK_SIMULATE",
                            ["--top", bench_top, "--threads", threads, "--known-start", args.seed, "--",
                             cells] + models + rtl + bench + [f"+test={run}"] + period, log, args.timeout,
                            "the simulator")
            if code != 0:
                raise CheckError(f"the simulator failed on run {run}:\n{tail(log)}")
            start_ns = bench_figures(log, run)
            report.step(f"run {run}: window from {start_ns} ns on the RTL")

            # Repeat it on the final netlists and keep the activity from the window on
            log = report.work / f"{run}_netlist.log"
            activity = report.work / f"{run}.saif"
            activity.unlink(missing_ok=True)
            code = run_tool(report, "CHECK_SIMULATE",
                            ["--top", bench_top, "--threads", threads, "--known-start", args.seed,
                             "--activity", activity, "--activity-scope", f"{bench_top}.{args.dut}",
                             "--activity-from-ps", start_ns * 1000, "--"]
                            + [cells] + rest + models + netlists + bench + [f"+test={run}"] + period,
                            log, args.timeout, "the simulator")
            if code != 0:
                raise CheckError(f"the simulator failed on run {run} with the netlists:\n{tail(log)}")
            if bench_figures(log, run) != start_ns:
                raise CheckError(f"run {run} opens its window at another time on the netlists; see {log}")
            if not activity.is_file():
                raise CheckError(f"run {run} wrote no activity file {activity}")
            activities += [(run, one, activity) for one in scopes]

        # Read every activity into the routed level at the typical corner
        spefs = [(args.level, spefs_by_level[args.level])]
        spefs += [(instance, spefs_by_level[cell]) for instance, cell in instances]
        results = power_session(report, netlist, args.level, netlists, spefs, sdc, activities,
                                report.work / "power.log", args.timeout)
        power = {}
        pins = cell_pins(netlist, args.level)
        for run, one, annotated, groups in results:
            if annotated < ANNOTATED_MIN * pins:
                raise CheckError(f"the activity of run {run} under {one} reached {annotated} of {pins} cell pins")
            missing = [group for group in CELL_GROUPS if group not in groups]
            if missing:
                raise CheckError(f"no {' '.join(missing)} power in the report of run {run}")
            power[run] = power.get(run, 0.0) + sum(float(groups[group]["total"]) for group in CELL_GROUPS)
            report.step(f"run {run} under {one}: {annotated} pins annotated, of {pins} cell pins")
        for run in args.runs:
            report.info(f"cell_power_{run}_mw", round(power[run] * 1000, 3), "mW")

        # Judge each run against the sustained workload
        if power.get(FULL_LOAD, 0.0) <= 0.0:
            raise CheckError("the workload run shows no power")
        shares = {}
        for run, limit in LIMITS.items():
            if run not in power:
                raise CheckError(f"no {run} run was measured")
            share = round(100.0 * power[run] / power[FULL_LOAD], 2)
            shares[run] = share
            report.judge(f"{run}_to_full_load", share, share <= limit, f"<= {limit}", "%")
        write_table(report, args.level, args.out, power, shares, netlists, [spef for _, spef in spefs])

    return run_check(args.level, "power_ratios", args.out, body)


if __name__ == "__main__":
    sys.exit(main())
