#!/usr/bin/env python3
# Routed flow results against the open list

import argparse
import os
import re
import sys


def listed_figure(key, reason):
    # A listed miss opens with its figure, which the routed value must not be worse than
    found = re.match(r"^(-?\d[\d,]*(?:\.\d+)?) (ps|tracks|violations)\b", reason)
    if not found:
        raise SystemExit(f"FAIL {key}: the listed row gives no figure ahead of its reason: {reason[:60]}")
    return float(found.group(1).replace(",", ""))


def read_pending(path):
    rows = {}
    if not os.path.exists(path):
        return rows
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            key, _, reason = line.partition(" ")
            rows[key] = reason.strip()
    return rows


def read_timing(path):
    figures = {}
    patterns = {
        "setup_ps": r"^worst slack max (\S+)",
        "tns_ps": r"^tns max (\S+)",
        "hold_ps": r"^worst slack min (\S+)",
    }
    with open(path) as handle:
        text = handle.read()
    for name, pattern in patterns.items():
        found = re.search(pattern, text, re.MULTILINE)
        if not found:
            raise SystemExit(f"FAIL {path}: no line for {name}")
        figures[name] = float(found.group(1))
    return figures


def read_router(path):
    # Take the last count that the detailed router printed
    counts = []
    with open(path) as handle:
        for line in handle:
            found = re.search(r"Number of violations = (\d+)", line)
            if found:
                counts.append(int(found.group(1)))
    if not counts:
        raise SystemExit(f"FAIL {path}: the router printed no violation count")
    return counts[-1]


def has_global_route(path):
    # Look for a full route ahead of the detailed router's first call
    with open(path) as handle:
        for line in handle:
            if line.startswith("detailed_route "):
                return False
            if re.match(r"^Total\s+\d+\s+\d+\s+[\d.]+%", line):
                return True
    return False


def read_overflow(path, until=None):
    # Take the overflow that the last global route left: the total of a full route's congestion report, or an
    # incremental route's count of tracks over the adjusted capacity, which it prints only when there are some
    figure = None
    with open(path) as handle:
        for line in handle:
            if until and line.startswith(until):
                break
            total = re.match(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+ / +\d+ / +(\d+)", line)
            if total:
                figure = int(total.group(1))
            elif line.startswith("global_route -end_incremental"):
                figure = 0
            else:
                over = re.search(r"GRT-9010\] \d+ gcell edges exceed the adjusted capacity by (\d+) tracks", line)
                if over:
                    figure = int(over.group(1))
    if figure is None:
        raise SystemExit(f"FAIL {path}: no global route found")
    return figure


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--build", default="build/flow")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--variant", default="base", help="layout variant of the level")
    args = parser.parse_args()

    base = os.path.join(args.build, args.level)
    reports = os.path.join(base, "reports/asap7", args.level, args.variant)
    logs = os.path.join(base, "logs/asap7", args.level, args.variant)
    timing = os.path.join(reports, "timing_6_final.txt")
    router = os.path.join(logs, "5_2_route.log")
    global_route = os.path.join(logs, "5_1_grt.log")
    for path in (timing, router, global_route):
        if not os.path.exists(path):
            raise SystemExit(f"FAIL {args.level}: {path} is missing")

    # Compare each figure with its bound, then with the open list
    name = args.level if args.variant == "base" else f"{args.level}_{args.variant}"
    print(f"checking the routed {name}")
    figures = read_timing(timing)
    figures["router_violations"] = read_router(router)
    figures["overflow_tracks"] = read_overflow(global_route)

    # A level that routes every net again ahead of detailed routing leaves the route that the detailed router starts
    # from in that log. The repair of the routed layout after it routes only the nets that it changed.
    if has_global_route(router):
        figures["overflow_tracks"] = read_overflow(router, until="detailed_route ")
    pending = read_pending(args.pending)
    limits = {"setup_ps": 0.0, "hold_ps": 0.0, "router_violations": 0, "overflow_tracks": 0}
    failed = False
    for figure, limit in limits.items():
        value = figures[figure]
        met = value <= limit if figure in ("router_violations", "overflow_tracks") else value >= limit
        key = f"flow_{name}_{figure}"
        if met:
            print(f"PASS {key} {value}")
        elif key in pending:
            bound = listed_figure(key, pending[key])
            within = value <= bound if figure in ("router_violations", "overflow_tracks") else value >= bound
            if within:
                print(f"OPEN {key} {value}, within its listed figure {bound:g} (listed: {pending[key]})")
            else:
                print(f"FAIL {key} {value}, worse than its listed figure {bound:g} in {args.pending}")
                failed = True
        else:
            print(f"FAIL {key} {value}, not listed in {args.pending}")
            failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
