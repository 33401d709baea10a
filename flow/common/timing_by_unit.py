#!/usr/bin/env python3
# Failing endpoints by unit

import argparse
import collections
import re

ENDPOINT = re.compile(r"^(\S+)\s+\(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)")


def unit_of(endpoint):
    # A flat netlist keeps the module path in each register's name
    if "/" not in endpoint:
        return "port " + re.sub(r"\[\d+\]", "", endpoint)
    name = endpoint.replace("\\", "").rsplit("/", 1)[0]
    if "." in name:
        first = name.split(".", 1)[0]
        return re.sub(r"\[\d+\]", "[*]", first)
    base = re.sub(r"\$.*$", "", name)
    return "register " + re.sub(r"\[\d+\]", "", base)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ends", help="report_checks -format end output")
    args = parser.parse_args()

    units = collections.defaultdict(list)
    with open(args.ends) as handle:
        for line in handle:
            found = ENDPOINT.match(line)
            if found:
                units[unit_of(found.group(1))].append(float(found.group(4)))

    total = sum(len(slacks) for slacks in units.values())
    print(f"{total} failing endpoints")
    print(f"{'unit':40s} {'ends':>6s} {'worst ps':>9s} {'total ps':>10s}")
    for unit, slacks in sorted(units.items(), key=lambda item: min(item[1])):
        print(f"{unit:40s} {len(slacks):6d} {min(slacks):9.1f} {sum(slacks):10.1f}")


if __name__ == "__main__":
    main()
