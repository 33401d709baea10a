#!/usr/bin/env python3
# Sign-off excerpt for runs/signoff

import argparse
import json
import re
from pathlib import Path

# Report items worth keeping, by check
KEPT = {
    "frozen": None,
    "goals": None,
    "record": ("listed", "measured", "setup_slack_ns", "hold_slack_ns", "power_mw", "wire_length_um", "cell_area_um2"),
    "slack": ("setup/func/SS", "hold/func/FF", "output_setup/func/SS", "output_hold/func/FF"),
    "clocks": ("port_skew/func/SS/clk", "port_skew/func/FF/clk"),
    "ir": None,
    "drc": None,
}


def main():
    parser = argparse.ArgumentParser(description="Write a short excerpt of one sign-off run and its own checks")
    parser.add_argument("--name", required=True, help="configuration name, as the log prints it")
    parser.add_argument("--log", required=True, help="log of make signoff")
    parser.add_argument("--report", required=True, help="report.json of the run")
    parser.add_argument("--checks", required=True, help="folder of the own checks' results of the level")
    parser.add_argument("--header", required=True, help="first lines, saying which run this is")
    parser.add_argument("--without", nargs="*", default=[],
                        help="own checks that the level does not run, such as flat_timing for a level without blocks")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Summary lines of the run, from its banner to its verdict
    lines = [args.header.rstrip(), ""]
    inside = False
    for line in Path(args.log).read_text().splitlines():
        if line.startswith(f"signoff ") and f": {args.name} (" in line:
            inside = True
            continue
        if inside and re.match(r"^(PASS|FAIL|ERROR|N/A)\s|^SIGNOFF ", line):
            lines.append(line)
            if line.startswith("SIGNOFF "):
                break
    if not inside or not lines[-1].startswith("SIGNOFF "):
        raise SystemExit(f"signoff_excerpt: no complete run of {args.name} in {args.log}")

    # Judged figures of the own checks, the scan chains' lengths left out
    for check in ("reset_states", "block_figures", "power_ratios", "flat_timing"):
        if check in args.without:
            continue
        record = json.loads((Path(args.checks) / f"{check}.json").read_text())
        for key, figure in record["figures"].items():
            if figure["pass"] is None:
                continue
            unit = f" {figure['unit']}" if figure["unit"] else ""
            verdict = "PASS" if figure["pass"] else "FAIL"
            lines.append(f"{verdict}  {key} = {figure['value']}{unit}  (limit: {figure['limit']})")
    lines.append("")

    # Chosen items of the report
    report = json.loads(Path(args.report).read_text())
    checks = report["checks"]
    pairs = checks.items() if isinstance(checks, dict) else [(check["name"], check) for check in checks]
    for name, check in pairs:
        if name not in KEPT:
            continue
        for item in check.get("items", []):
            wanted = KEPT[name]
            if wanted is not None and not any(item["name"] == key or item["name"].endswith(key) for key in wanted):
                continue
            lines.append(f"{item['status']} {name}/{item['name']}: {item['text']}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"signoff_excerpt: wrote {args.out}, {len(lines)} lines")


if __name__ == "__main__":
    main()
