#!/usr/bin/env python3
# Four-state reset simulation

import argparse
import os
import re
import sys

from check_support import CheckError, build_cell_models, run_check, run_tool, tail

# Clocks in ns, resets with their clock in the order they are released, inputs held low, and the
# control outputs with the clock that they are sampled on. Every other input floats, so that it
# reads as unknown.
LEVELS = {
    "shell_tile": {
        "clocks": {"clk": 0.68},
        "resets": [("rst_n", "clk")],
        "held_low": ["dsp_valid", "hgt_valid", "scan_en"],
        "outputs": {"res_valid": "clk", "scan_out": "clk"},
    },
    "shell_tester": {
        "clocks": {"clk": 0.68, "ring_clk": 10.0},
        "resets": [("ring_rst_n", "ring_clk"), ("rst_n", "clk")],
        "held_low": ["ray_valid", "pair_valid", "fill_valid", "ring_shift", "ring_capture", "ring_update", "scan_en"],
        "outputs": {"ray_ready": "clk", "pair_ready": "clk", "fill_ready": "clk", "res_valid": "clk",
                    "ring_out": "ring_clk", "scan_out": "clk"},
    },
}

RESET_CYCLES = 16
RELEASE_GAP_CYCLES = 3
RUN_CYCLES = 1000

# Edges of its clock that the reset is given to reach an output, well within the reset
SETTLE_EDGES = 8


def write_bench(path, level, settings):
    clocks = settings["clocks"]
    lines = ["`timescale 1ns/1ps", "module reset_states_tb;"]
    for clock in clocks:
        lines.append(f"  logic {clock} = 1'b0;")
    for reset, _ in settings["resets"]:
        lines.append(f"  logic {reset} = 1'b0;")
    lines.append("  logic running = 1'b1;")
    connections = [f".{name}({name})" for name in clocks] + [f".{name}({name})" for name, _ in settings["resets"]]
    connections += [f".{name}('0)" for name in settings["held_low"]]
    lines.append(f"  {level} dut ({', '.join(connections)});")
    lines.append("")

    # Run every clock, each from its own phase so that no edges meet
    for index, (clock, period) in enumerate(clocks.items()):
        lines.append(f"  initial begin #{0.1 + 3.07 * index:.2f}; forever #{period / 2} {clock} = ~{clock}; end")
    lines.append("")

    # Count unknown samples of each control output at the falling edge of its clock, once the reset
    # has had time to reach it
    for name, clock in settings["outputs"].items():
        lines += [f"  int edges_{name} = 0;", f"  int samples_{name} = 0;", f"  int unknown_{name} = 0;",
                  f"  realtime first_known_{name} = -1;",
                  f"  always @(negedge {clock}) begin",
                  f"    edges_{name}++;",
                  f"    if (!$isunknown(dut.{name}) && first_known_{name} < 0) first_known_{name} = $realtime;",
                  f"    if (running && edges_{name} > {SETTLE_EDGES}) begin",
                  f"      samples_{name}++;",
                  f"      if ($isunknown(dut.{name})) unknown_{name}++;",
                  "    end",
                  "  end"]
    lines.append("")

    # Hold both resets from the start, release them in turn, then run with no traffic
    lines.append("  initial begin")
    for reset, clock in settings["resets"]:
        lines.append(f"    repeat ({RESET_CYCLES}) @(posedge {clock});")
        lines.append(f"    @(negedge {clock}) {reset} = 1'b1;")
        lines.append(f'    $display("released {reset} at %0.2f ns", $realtime);')
        lines.append(f"    repeat ({RELEASE_GAP_CYCLES}) @(posedge {clock});")
    main_clock = settings["resets"][-1][1]
    lines.append(f"    repeat ({RUN_CYCLES}) @(posedge {main_clock});")
    lines.append("    running = 1'b0;")
    for name in settings["outputs"]:
        lines.append(f'    $display("output {name} samples %0d unknown %0d first_known_ns %0.2f value %b", '
                     f"samples_{name}, unknown_{name}, first_known_{name}, dut.{name});")
    lines.append('    $display("reset states done");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--rtl", nargs="+", required=True, help="RTL and macro models of the whole level")
    parser.add_argument("--platform", required=True, help="the kit's platform folder")
    parser.add_argument("--out", default="build/checks")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    def body(report):
        if args.level not in LEVELS:
            raise CheckError(f"no reset settings for {args.level}")
        settings = LEVELS[args.level]
        files = [report.input(f"rtl {index}", path) for index, path in enumerate(args.rtl)]
        models = build_cell_models(args.platform, report.work / "cells.v")
        bench = report.work / "reset_states_tb.sv"
        write_bench(bench, args.level, settings)

        # Simulate from an all-unknown start
        report.step(f"simulating {len(files)} RTL files from an unknown start, both resets applied, no traffic")
        log = report.work / "simulation.log"
        code = run_tool(report, "CHECK_SIMULATE",
                        ["--top", "reset_states_tb", "--threads", os.environ.get("CHECK_THREADS", "4"), "--",
                         models] + files + [bench], log, args.timeout, "the simulator")
        text = log.read_text(errors="replace")
        if code != 0 or "reset states done" not in text:
            raise CheckError(f"the simulation did not finish:\n{tail(log)}")

        # Judge each control output over the rest of the reset and the run after it
        found = {}
        for line in text.splitlines():
            if line.startswith("released "):
                report.step(line)
            if line.startswith("output "):
                words = line.split()
                match = re.fullmatch(r"output (\S+) samples (\d+) unknown (\d+) first_known_ns (\S+) value (\S+)",
                                     line.strip())
                if not match:
                    raise CheckError(f"unread line in {log}: {line}")
                found[words[1]] = match.groups()[1:]
        for name in settings["outputs"]:
            if name not in found:
                raise CheckError(f"no result for {name} in {log}")
            samples, unknown, first_known, value = found[name]
            report.judge(f"{name}_unknown_samples", int(unknown), int(unknown) == 0 and int(samples) > 0,
                         f"none unknown of {samples} samples from edge {SETTLE_EDGES} of the reset on")
            report.step(f"{name} known from {first_known} ns, ends at {value}")

    return run_check(args.level, "reset_states", args.out, body)


if __name__ == "__main__":
    sys.exit(main())
