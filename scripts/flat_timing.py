#!/usr/bin/env python3
# Flat timing of the whole hierarchy

import argparse
import sys

from check_support import CheckError, Netlist, block_instances, results_folder, run_check, timing_session
from clock_arrival import final_parasitics, name_run

CORNERS = ("SS", "FF")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, help="the level that places the blocks")
    parser.add_argument("--blocks", nargs="*", default=[], help="hardened levels that it places; with none, the "
                        "level alone is timed and its slack reported, not judged, since sign-off judges it")
    parser.add_argument("--results", required=True, help="results folder of a level, with {name} for its name")
    parser.add_argument("--signoff", default="build/signoff", help="sign-off's output folder")
    parser.add_argument("--mode", action="append", required=True, help="MODE=SDC of the level")
    parser.add_argument("--out", default="build/checks")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    def body(report):
        # Find the final netlists of every level
        names = args.blocks + [args.level]
        paths = [report.input(f"netlist {name}", results_folder(args.results, name) / "6_final.v") for name in names]
        modes = dict(entry.split("=", 1) for entry in args.mode)
        for mode, sdc in modes.items():
            report.input(f"constraints {mode}", sdc)
        report.step(f"reading {len(paths)} netlists")
        netlist = Netlist(paths)
        if args.level not in netlist.modules:
            raise CheckError(f"no module {args.level} in {paths[-1]}")
        instances = block_instances(netlist, args.level, args.blocks) if args.blocks else []
        if args.blocks and not instances:
            raise CheckError(f"{args.level} places none of {' '.join(args.blocks)}")
        report.step(f"{len(instances)} blocks: {' '.join(name for name, _ in instances)}")
        if not args.blocks:
            report.report_only = True
            report.note(f"{args.level} alone: its slack is reported, not judged, since sign-off judges it")

        # Time every mode at both corners, each in a session of its own
        for corner in CORNERS:
            spefs = [(args.level, final_parasitics(report, args.level, results_folder(args.results, args.level),
                                                   args.signoff, corner))]
            for instance, cell in instances:
                spefs.append((instance, final_parasitics(report, cell, results_folder(args.results, cell),
                                                         args.signoff, corner)))
            if corner == CORNERS[0]:
                name_run(report, [str(path) for path in paths] + sorted({str(spef) for _, spef in spefs}))
            for mode, sdc in modes.items():
                log = report.work / f"{mode}_{corner}.log"
                result = timing_session(report, netlist, args.level, paths, spefs, sdc, corner, log, args.timeout)
                report.step(f"{mode} at {corner}: {result['unannotated_unloaded']} drivers without parasitics, "
                            "none of them loaded")
                for side in ("setup", "hold"):
                    if args.blocks:
                        report.judge(f"{side}_wns_{mode}_{corner}", result[f"{side}_wns"],
                                     result[f"{side}_wns"] >= 0, ">= 0", "ps")
                    else:
                        report.info(f"{side}_wns_{mode}_{corner}", result[f"{side}_wns"], "ps")
                    report.info(f"{side}_tns_{mode}_{corner}", result[f"{side}_tns"], "ps")
                    report.info(f"{side}_between_registers_{mode}_{corner}", result[f"{side}_between_registers"], "ps")

    return run_check(args.level, "flat_timing" if args.blocks else "register_timing", args.out, body)


if __name__ == "__main__":
    sys.exit(main())
