#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import sys

from check_support import (CheckError, INVERTING, Netlist, PASS_THROUGH, SCAN_FLOP, build_cell_models, run_check,
                           run_tool, tail)

EXTRA_BITS = 128
SHIFT_PERIOD_NS = 5.0


class ChainBroken(Exception):
    pass


def find_stops(netlist, module, bit, scan, depth=0):
    # Scan inputs, block scan inputs and ports that a net reaches through buffers and inverters
    stops = []
    for load, pin in module.loads.get(bit, []):
        if load == "port":
            if pin.startswith(scan[1] + "["):
                stops.append(("port", None, pin, 0))
        elif SCAN_FLOP.match(load.cell) and pin == "SI":
            stops.append(("flop", load, pin, 0))
        elif load.cell in netlist.modules and pin.startswith(scan[0] + "["):
            stops.append(("block", load, pin, 0))
        elif (load.cell == "assign" or PASS_THROUGH.match(load.cell)) and depth < 16:
            output = load.pins.get("Y", [None])[0]
            inverted = 1 if INVERTING.match(load.cell) else 0
            for kind, instance, stop_pin, inversions in find_stops(netlist, module, output, scan, depth + 1):
                stops.append((kind, instance, stop_pin, inversions + inverted))
    return stops


def trace_chain(netlist, module, start, end, scan, cache):
    # Follow one chain from its scan input to its scan output, counting flops and inversions
    key = (module.name, start)
    if key in cache:
        return cache[key]
    netlist.connectivity(module)
    flops = 0
    inversions = 0
    seen = set()
    bit = start
    while True:
        stops = find_stops(netlist, module, bit, scan)
        if len(stops) != 1:
            where = ", ".join(f"{stop[1].name if stop[1] else 'port'}/{stop[2]}" for stop in stops[:3])
            raise ChainBroken(f"{module.name}: net {bit} after {flops} flops reaches {len(stops)} scan stops"
                              + (f" ({where})" if where else ""))
        kind, instance, pin, inverted = stops[0]
        inversions += inverted
        if kind == "port":
            if pin != end:
                raise ChainBroken(f"{module.name}: the chain from {start} ends at {pin}")
            cache[key] = (flops, inversions)
            return flops, inversions
        if instance.name in seen:
            raise ChainBroken(f"{module.name}: the chain from {start} loops at {instance.name}")
        seen.add(instance.name)
        if kind == "flop":
            flops += 1
            if "QN" in instance.pins:
                inversions += 1
                bit = instance.pins["QN"][0]
            else:
                bit = instance.pins["Q"][0]
        else:
            block = netlist.modules[instance.cell]
            block_end = pin.replace(scan[0], scan[1], 1)
            block_flops, block_inversions = trace_chain(netlist, block, pin, block_end, scan, cache)
            flops += block_flops
            inversions += block_inversions
            bit = netlist.instance_pin_bit(instance, block_end)
            if bit is None:
                raise ChainBroken(f"{module.name}: {instance.name} has no {block_end}")


def scan_flop_count(netlist, name):
    # Count scan flops under a module, each block once for every instance
    total = 0
    for instance in netlist.modules[name].instances:
        if instance.cell in netlist.modules:
            total += scan_flop_count(netlist, instance.cell)
        elif SCAN_FLOP.match(instance.cell):
            total += 1
    return total


def write_bench(path, module, clocks, scan_enable, scan_in, scan_out, width, cycles):
    connections = []
    for port in module.ports:
        direction = module.directions.get(port)
        if port in clocks:
            connections.append(f".{port}(shift_clk)")
        elif port == scan_enable:
            connections.append(f".{port}(1'b1)")
        elif port == scan_in:
            connections.append(f".{port}(scan_in_bits)")
        elif port == scan_out:
            connections.append(f".{port}(scan_out_bits)")
        elif direction == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    half = SHIFT_PERIOD_NS / 2
    text = f"""`timescale 1ns/1ps
module scan_shift_tb;
  logic shift_clk = 1'b0;
  logic [{width - 1}:0] scan_in_bits = '0;
  wire [{width - 1}:0] scan_out_bits;
  int unsigned state [{width}];

  {module.name} dut (
    {(',' + chr(10) + '    ').join(connections)}
  );

  initial begin
    for (int chain = 0; chain < {width}; chain++) begin
      state[chain] = 32'h9e3779b9 ^ (chain * 32'h01000193) | 32'd1;
    end
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      for (int chain = 0; chain < {width}; chain++) begin
        scan_in_bits[chain] = state[chain][0];
        state[chain] = {{state[chain][30:0], state[chain][31] ^ state[chain][21] ^ state[chain][1] ^ state[chain][0]}};
      end
      #{half};
      $display("shift %0d %b %b", cycle, scan_in_bits, scan_out_bits);
      shift_clk = 1'b1;
      #{half};
      shift_clk = 1'b0;
    end
    $display("shift done");
    $finish;
  end
endmodule
"""
    path.write_text(text)


def read_shifts(log, width, cycles):
    inputs = []
    outputs = []
    done = False
    for line in log.read_text(errors="replace").splitlines():
        if line.startswith("shift "):
            words = line.split()
            if words[1] == "done":
                done = True
                continue
            if len(words) != 4 or len(words[2]) != width or len(words[3]) != width:
                raise CheckError(f"unread line in {log}: {line[:80]}")
            inputs.append(words[2][::-1])
            outputs.append(words[3][::-1].lower())
    if not done or len(inputs) != cycles:
        raise CheckError(f"the shift ran {len(inputs)} of {cycles} cycles; see {log}")
    return inputs, outputs


def judge_chain(report, chain, expected, inputs, outputs):
    flops, inversions = expected if expected else (None, None)
    stream_in = [row[chain] for row in inputs]
    stream_out = [row[chain] for row in outputs]
    first = next((cycle for cycle, value in enumerate(stream_out) if value in "01"), None)
    if first is None:
        report.judge(f"chain_{chain}_length", None, False, "the pattern comes out", "flops")
        return
    inverted = (inversions or 0) % 2
    wrong = 0
    compared = 0
    for cycle in range(first, len(stream_out)):
        compared += 1
        value = stream_out[cycle]
        if value not in "01" or int(value) != int(stream_in[cycle - first]) ^ inverted:
            wrong += 1
    sense = "inverted" if inverted else "true"
    passed = flops is not None and first == flops and wrong == 0 and compared >= EXTRA_BITS
    if flops is None:
        limit = "a chain that the netlist traces whole"
    else:
        limit = f"the netlist's {flops} flops, {EXTRA_BITS} or more bits out {sense}, none wrong"
    report.judge(f"chain_{chain}_length", first, passed, limit, "flops")
    report.step(f"chain {chain}: pattern out after {first} shifts, {compared} bits compared, {wrong} wrong")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True, help="final netlist of the level")
    parser.add_argument("--block", action="append", default=[], help="final netlist of a block that the level places")
    parser.add_argument("--model", action="append", default=[], help="simulation model of a macro")
    parser.add_argument("--platform", required=True, help="the kit's platform folder")
    parser.add_argument("--clocks", required=True, help="clock ports, driven together by the shift clock")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--out", default="build/checks")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    def body(report):
        paths = [report.input(f"block {index}", path) for index, path in enumerate(args.block)]
        paths.append(report.input("netlist", args.netlist))
        models = [report.input(f"model {index}", path) for index, path in enumerate(args.model)]

        # Read the netlists and trace every chain through them
        report.step(f"reading {len(paths)} netlists")
        netlist = Netlist(paths)
        scan = (args.scan_in, args.scan_out)
        if args.level not in netlist.modules:
            raise CheckError(f"no module {args.level} in {args.netlist}")
        module = netlist.modules[args.level]
        for port in [args.scan_enable, args.scan_in, args.scan_out] + args.clocks.split():
            if port not in module.directions:
                raise CheckError(f"{args.level} has no port {port}")
        width = len(module.port_bits(args.scan_in))
        cache = {}
        expected = {}
        for chain in range(width):
            start = f"{args.scan_in}[{chain}]"
            end = f"{args.scan_out}[{chain}]"
            try:
                expected[chain] = trace_chain(netlist, module, start, end, scan, cache)
                flops, inversions = expected[chain]
                report.step(f"chain {chain}: {flops} flops and {inversions} inversions in the netlist")
            except ChainBroken as error:
                report.note(f"chain {chain} is broken in the netlist: {error}")
        scan_flops = scan_flop_count(netlist, args.level)
        report.info("scan_flops", scan_flops)
        report.info("flops_on_traced_chains", sum(flops for flops, _ in expected.values()))
        longest = max((flops for flops, _ in expected.values()), default=scan_flops)
        cycles = longest + EXTRA_BITS

        # Shift a pseudo-random pattern through every chain at once
        models.insert(0, build_cell_models(args.platform, report.work / "cells.v"))
        bench = report.work / "scan_shift_tb.sv"
        write_bench(bench, module, args.clocks.split(), args.scan_enable, args.scan_in, args.scan_out, width, cycles)
        report.step(f"shifting {cycles} cycles through {width} chains")
        log = report.work / "simulation.log"
        code = run_tool(report, "CHECK_SIMULATE",
                        ["--top", "scan_shift_tb", "--threads", os.environ.get("CHECK_THREADS", "4"), "--"]
                        + models + paths + [bench], log, args.timeout, "the simulator")
        if code != 0:
            raise CheckError(f"the simulator failed:\n{tail(log)}")
        inputs, outputs = read_shifts(log, width, cycles)

        # Compare each scan output with its input, delayed by the chain's length
        for chain in range(width):
            judge_chain(report, chain, expected.get(chain), inputs, outputs)

    return run_check(args.level, "scan_shift", args.out, body)


if __name__ == "__main__":
    sys.exit(main())
