#!/usr/bin/env python3
# The speed grade's period, as the make settings and the sign-off configurations state it
#
# flow/grade.mk gives the period that the grade's layouts and hand-off take; each grade configuration gives the one
# that sign-off reads its functional constraints at and the one, in ns, that its workload runs at. The check fails
# unless every one of them states the same period.

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--make", default="flow/grade.mk")
    parser.add_argument("configs", nargs="+", help="sign-off configurations of the grade")
    args = parser.parse_args()

    found = re.findall(r"^GRADE_PERIOD_PS\s*:?=\s*(\d+)\s*$", open(args.make).read(), re.M)
    if len(found) != 1:
        sys.exit(f"FAIL {args.make}: {len(found)} settings of GRADE_PERIOD_PS")
    period = found[0]
    failed = False
    for config in args.configs:
        text = open(config).read()
        stated = re.findall(r'^period\s*=\s*"(\d+)"\s*$', text, re.M)
        stated_ns = re.findall(r'^period_ns\s*=\s*"([\d.]+)"\s*$', text, re.M)
        if len(stated) != 1 or 'CORE_PERIOD_PS = "$period"' not in text:
            print(f"FAIL {config}: no single period var read as CORE_PERIOD_PS")
            failed = True
        elif len(stated_ns) != 1 or "+period_ns=$period_ns" not in text:
            print(f"FAIL {config}: no single period_ns var that the workload runs at")
            failed = True
        elif stated[0] != period or abs(float(stated_ns[0]) * 1000 - int(period)) > 1e-6:
            print(f"FAIL {config}: period {stated[0]} ps and {stated_ns[0]} ns, not the {period} ps of {args.make}")
            failed = True
        else:
            print(f"PASS {config}: {period} ps")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
