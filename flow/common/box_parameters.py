#!/usr/bin/env python3
"""Box parameters in a synthesized netlist"""

import argparse
import re
import sys


def parse_value(text):
    match = re.fullmatch(r"(\d+)?'s?([bdh])([0-9a-fA-F_]+)", text.replace(" ", ""))
    if match:
        base = {"b": 2, "d": 10, "h": 16}[match.group(2)]
        return int(match.group(3).replace("_", ""), base)
    return int(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--box", action="append", default=[], help="NAME:PARAM=VALUE the box was hardened at")
    args = parser.parse_args()

    # Collect the values each hardened box was built with
    built = {}
    for item in args.box:
        name, setting = item.split(":", 1)
        param, value = setting.split("=", 1)
        built.setdefault(name, {})[param] = int(value)

    with open(args.netlist) as handle:
        text = handle.read()

    # Drop each override that matches the hardened value, and refuse any other
    pattern = re.compile(r"^(\s*)(\S+) #\((.*?)\) (\S+) \(", re.M)
    dropped = 0
    failures = []

    def rewrite(match):
        nonlocal dropped
        indent, module, overrides, instance = match.groups()
        if module not in built:
            failures.append(f"{instance}: parameters on {module}, which is no hardened box")
            return match.group(0)
        for override in re.findall(r"\.(\w+)\(([^()]*)\)", overrides):
            param, value = override
            if built[module].get(param) != parse_value(value):
                failures.append(f"{instance}: {param} = {value}, but {module} is built with {built[module].get(param)}")
        dropped += 1
        return f"{indent}{module} {instance} ("

    text = pattern.sub(rewrite, text)
    if failures:
        for failure in failures:
            print(f"box_parameters: {failure}", file=sys.stderr)
        sys.exit(1)

    with open(args.netlist, "w") as handle:
        handle.write(text)
    print(f"box_parameters: {dropped} instances take their box's own parameters")


if __name__ == "__main__":
    main()
