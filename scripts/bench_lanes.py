#!/usr/bin/env python3
# Testbench at other lane counts

import argparse
import json
import re
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from check_support import CheckError, build_cell_models, run_check, run_tool  # noqa: E402

FIGURE = re.compile(r"^FIGURE (\w+) (\S+)")


def read_miss(text):
    # A known miss is written L:TEST:REASON, with the reason's words joined by underscores
    parts = text.split(":", 2)
    if len(parts) != 3 or not parts[0].isdigit() or not parts[1] or not parts[2]:
        raise CheckError(f"a known miss must be written L:TEST:REASON, not {text}")
    return (int(parts[0]), parts[1]), parts[2].replace("_", " ")


def judge_log(log, code):
    # Pass only on a clean exit whose last line is the bench's pass line
    lines = [line.strip() for line in Path(log).read_text(errors="replace").splitlines() if line.strip()]
    failures = [line for line in lines if line.startswith("BENCH FAIL")]
    if failures:
        return failures[0]
    if code != 0:
        return f"the simulator exited with code {code}"
    if not lines or lines[-1] != "BENCH PASS":
        return "no BENCH PASS line at the end of the log"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, nargs="+", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--models", nargs="*", default=[], help="the memories' simulation models")
    parser.add_argument("--platform", required=True, help="the kit's platform folder")
    parser.add_argument("--miss", action="append", default=[], help="known miss, L:TEST:REASON")
    parser.add_argument("--define", action="append", default=[], help="further macro of the bench, such as its own checks")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300, help="seconds for one run")
    parser.add_argument("--out", default="build/bench")
    args = parser.parse_args()

    def body(report):
        design = json.loads(report.input("design", args.design).read_text())
        bench = design["bench"]
        files = [report.input(path, path) for path in design["files"] + args.models + bench["files"]]
        for path in bench["data"]:
            report.input(path, path)
        period_ns = design["clocks"][0]["period_ns"]
        misses = dict(read_miss(text) for text in args.miss)
        models = build_cell_models(args.platform, report.work / "cells.v")
        runs = [(lanes, plusargs) for lanes in args.lanes for plusargs in bench["plusargs"]]
        names = {(lanes, plusargs): plusargs.split()[0].removeprefix("+test=") for lanes, plusargs in runs}
        known = {(lanes, names[(lanes, plusargs)]) for lanes, plusargs in runs}
        for (lanes, name), reason in misses.items():
            if (lanes, name) not in known:
                raise CheckError(f"known miss {lanes}:{name} names no run")
            report.step(f"known miss listed at L = {lanes}, {name}: {reason}")
        report.step(f"{len(bench['plusargs'])} bench runs at L = {', '.join(map(str, args.lanes))}, "
                    f"{args.jobs} at a time, {len(misses)} known misses, macros: {' '.join(args.define) or 'none'}")

        # Build and run each test at each L, one simulator process a run
        def simulate(run):
            lanes, plusargs = run
            folder = report.work / f"lanes_{lanes}"
            folder.mkdir(parents=True, exist_ok=True)
            log = folder / f"{names[run]}.log"
            defines = [word for name in [f"SHELL_LANES={lanes}"] + args.define for word in ("--define", name)]
            arguments = ["--top", bench["top"], "--threads", "1"] + defines + ["--", models] + files \
                + plusargs.split() + [f"+period_ns={period_ns}"]
            try:
                code = run_tool(report, "CHECK_SIMULATE", arguments, log, args.timeout,
                                f"the bench at L = {lanes}, {names[run]}")
            except CheckError as error:
                return run, log, str(error).split("; see ")[0]
            return run, log, judge_log(log, code)

        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            results = list(pool.map(simulate, runs))

        # Judge each run, and keep every known miss in the list of runs
        for (lanes, plusargs), log, failure in results:
            name = names[(lanes, plusargs)]
            key = f"lanes_{lanes}_{name}"
            reason = misses.get((lanes, name))
            if reason is None:
                report.judge(key, "fail" if failure else "pass", failure is None, "BENCH PASS")
                if failure:
                    report.step(f"L = {lanes}, {name}: {failure}; see {log}")
            elif failure:
                report.info(key, "known miss")
                report.step(f"known miss at L = {lanes}, {name}: {failure} ({reason}); see {log}")
            else:
                report.judge(key, "pass", False, f"listed as a known miss ({reason}): remove it from the list")
            for line in log.read_text(errors="replace").splitlines() if failure is None and name == "workload" else []:
                found = FIGURE.match(line)
                if found and found.group(1) in ("pairs_per_kcycle", "latency_cycles"):
                    report.info(f"lanes_{lanes}_{found.group(1)}", int(found.group(2)))

    return run_check("shell_tester", "bench_lanes", args.out, body)


if __name__ == "__main__":
    sys.exit(main())
