#!/usr/bin/env python3
# Comparison refusals of the metal-only ECO

import argparse
import re
import subprocess
import sys
from pathlib import Path

# Each refusal: its name, what it covers, the start and changed netlist that must be refused with the message, then
# its good twin's start and changed netlist, the spare that must take the gate and the lines that the patch list must
# hold
CASES = [
    ("type", "a gate type that no spare takes", "start", "new_type_bad.v",
     r"the spare set cannot take gate type MAJx2_ASAP7_75t_L \(west_and\)",
     "start", "new_type_good.v", "spare_control_7", []),
    ("constant", "a copied gate with an input held high, on a start without a tie-high", "start", "new_tie_bad.v",
     r"a copied gate takes a constant input, which the layout has no tie for$",
     "start_high", "new_tie_bad.v", "spare_control_7",
     [r"\{spare_control_high_0 H \{(test_net_\d+)\}\}", r"\{spare_control_7 A2 \{{1}\}\}"]),
    ("constant module", "a copied gate with an input held high, whose only fitting spare's module has no tie-high",
     "start_high", "new_tie_east.v",
     r"a copied gate takes a constant input, which the layout has no tie for in the module of any fitting free spare",
     "start_high_east", "new_tie_east.v", "spare_result_2",
     [r"\{spare_result_high_0 H \{(test_net_\d+)\}\}", r"\{spare_result_2 [AB] \{{1}\}\}"]),
    ("held high", "a gate that only a spare with an input held high takes", "start", "new_high_spare.v",
     r"the spare set cannot take gate type AO32x1_ASAP7_75t_L \(west_and\)",
     "start_high", "new_high_spare.v", "spare_control_8",
     [r"\{spare_control_high_0 H \{(test_net_\d+)\}\}", r"\{spare_control_8 [AB]\d \{{1}\}\}"]),
    ("reach", "a gate whose only fitting spare is out of reach", "start", "new_reach_bad.v",
     r"no fitting free spare lies within {reach:g} um of every net of the gate",
     "start", "new_reach_good.v", "spare_result_2", []),
    ("reach after the move", "a gate beside its spare whose old next-state input comes from far away, which only the "
     "moved register's own pin had put within reach", "start", "new_reach_moved_bad.v",
     r"no fitting free spare lies within {reach:g} um of every net of the gate",
     "start", "new_reach_moved_good.v", "spare_result_2", []),
    ("taken", "a spare that an earlier change took", "start_taken", "new_taken_bad.v",
     r"no free spare is left for gate east_xor of type XOR2x1_ASAP7_75t_L: every spare that takes it "
     r"\(spare_result_2\) is used",
     "start", "new_taken_good.v", "spare_result_2", []),
]

# Layout of each start netlist, where it differs from the start's own
DEFS = {"start_taken": "start"}


def compare(args, case, start, netlist):
    out = Path(args.out) / f"{case.replace(' ', '_')}_{start}_{Path(netlist).stem}"
    out.mkdir(parents=True, exist_ok=True)
    layout = DEFS.get(start, start)
    command = [sys.executable, args.script, "--new", str(Path(args.cases) / netlist),
               "--start", str(Path(args.cases) / f"{start}.v"), "--start-def", str(Path(args.cases) / f"{layout}.def"),
               "--liberty", *args.liberty, "--lef", *args.lef, "--prefix", "test",
               "--tcl", str(out / "changes.tcl"), "--report", str(out / "changes.txt"),
               "--spares", args.spares, "--spare-reach", str(args.spare_reach)]
    result = subprocess.run(command, capture_output=True, text=True)
    (out / "stdout.log").write_text(result.stdout)
    (out / "stderr.log").write_text(result.stderr)
    return result, out


def check_refusal(args, case, start, netlist, pattern):
    result, out = compare(args, case, start, netlist)
    lines = result.stderr.strip().splitlines()
    if "Traceback" in result.stderr:
        return f"the comparison crashed (see {out}/stderr.log)"
    if result.returncode == 0:
        return "the comparison took the change"
    expected = "eco_diff: " + pattern.format(reach=args.spare_reach)
    if result.returncode != 1 or not lines or not re.match(expected, lines[-1]):
        return f"exit {result.returncode} with an unexpected message: {lines[-1] if lines else '(none)'}"
    return None


def check_twin(args, case, start, netlist, spare, wiring):
    result, out = compare(args, case, start, netlist)
    if result.returncode != 0:
        lines = result.stderr.strip().splitlines()
        return f"the good twin was refused: {lines[-1] if lines else 'exit ' + str(result.returncode)}"
    report = (out / "changes.txt").read_text()
    patch = (out / "changes.tcl").read_text()
    needed = ["Cells added: 0", "Spare cells used: 1", f"  {spare} "]
    missing = [text for text in needed if text not in report]
    if missing or "set eco_mode metal" not in patch:
        return f"the report lacks {missing or ['the metal mode']}"

    # Each wiring line may name the net that an earlier one found, as {1}
    found = []
    for pattern in wiring:
        match = re.search(pattern.replace("{1}", re.escape(found[0]) if found else "{1}"), patch)
        if not match:
            return f"the patch list lacks a connection like {pattern}"
        found.extend(match.groups())
    return None


def check_chain(args):
    # A cone of two gates in a chain must take two spares, each pin wired once
    result, out = compare(args, "chain", "start", "new_chain.v")
    if result.returncode != 0:
        lines = result.stderr.strip().splitlines()
        return f"the chain was refused: {lines[-1] if lines else 'exit ' + str(result.returncode)}"
    report = (out / "changes.txt").read_text()
    patch = (out / "changes.tcl").read_text()
    block = patch.split("set eco_connections {", 1)[1].split("}\n}", 1)[0]
    connections = re.findall(r"\{(\S+) (\S+) \{(\S+)\}\}", block)
    repeated = sorted({(name, pin) for name, pin, _net in connections
                       if sum(1 for other in connections if other[:2] == (name, pin)) > 1})
    if repeated:
        return f"the patch list wires spare pin {'/'.join(repeated[0])} more than once"
    outputs = [net for _name, pin, net in connections if pin == "Y"]
    shorted = sorted({net for net in outputs if outputs.count(net) > 1})
    if shorted:
        return f"the patch list drives net {shorted[0]} from {outputs.count(shorted[0])} spare outputs"
    copies = re.findall(r" for (\S+) \(copy of", report)
    if len(set(copies)) != len(copies):
        return f"the two copied gates share one name ({copies[0]})"
    needed = ["Spare cells used: 2", "  spare_control_5 ", "  spare_control_6 "]
    missing = [text for text in needed if text not in report]
    if missing:
        return f"the report lacks {missing}"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--script", required=True, help="the comparison under test")
    parser.add_argument("--cases", required=True, help="folder of the start and changed netlists")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--spare-reach", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    misses = 0
    for case, title, bad_start, bad, pattern, good_start, good, spare, wiring in CASES:
        for label, fault in (("refused", check_refusal(args, case, bad_start, bad, pattern)),
                             ("good twin taken", check_twin(args, case, good_start, good, spare, wiring))):
            if fault:
                misses += 1
                print(f"eco-tests: FAIL {case} ({title}), {label}: {fault}", flush=True)
            else:
                print(f"eco-tests: pass {case} ({title}), {label}", flush=True)
    fault = check_chain(args)
    if fault:
        misses += 1
        print(f"eco-tests: FAIL chain (a cone of two gates), taken: {fault}", flush=True)
    else:
        print("eco-tests: pass chain (a cone of two gates), taken", flush=True)
    if misses:
        sys.exit(f"eco-tests: {misses} comparison tests failed")
    print(f"eco-tests: {2 * len(CASES) + 1} comparison tests passed")


if __name__ == "__main__":
    main()
