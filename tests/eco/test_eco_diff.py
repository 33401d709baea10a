#!/usr/bin/env python3
# Comparison refusals of the metal-only ECO

import argparse
import re
import subprocess
import sys
from pathlib import Path

# Each refusal: its name, what it covers, the changed netlist that must be refused and the message, and its good twin
# with the spare that must take the gate
CASES = [
    ("type", "a gate type that no spare takes", "new_type_bad.v",
     r"the spare set cannot take gate type MAJx2_ASAP7_75t_L \(west_and\)", "new_type_good.v", "spare_control_7"),
    ("constant", "a copied gate with an input held high", "new_tie_bad.v",
     r"a copied gate takes a constant input, which the layout has no tie for", "new_tie_good.v", "spare_control_6"),
    ("reach", "a gate whose only fitting spare is out of reach", "new_reach_bad.v",
     r"no fitting free spare lies within {reach:g} um of every net of the gate", "new_reach_good.v", "spare_result_2"),
]


def compare(args, case, netlist):
    out = Path(args.out) / f"{case}_{Path(netlist).stem}"
    out.mkdir(parents=True, exist_ok=True)
    command = [sys.executable, args.script, "--new", str(Path(args.cases) / netlist),
               "--start", str(Path(args.cases) / "start.v"), "--start-def", str(Path(args.cases) / "start.def"),
               "--liberty", *args.liberty, "--lef", *args.lef, "--prefix", "test",
               "--tcl", str(out / "changes.tcl"), "--report", str(out / "changes.txt"),
               "--spares", args.spares, "--spare-reach", str(args.spare_reach)]
    result = subprocess.run(command, capture_output=True, text=True)
    (out / "stdout.log").write_text(result.stdout)
    (out / "stderr.log").write_text(result.stderr)
    return result, out


def check_refusal(args, case, netlist, pattern):
    result, out = compare(args, case, netlist)
    lines = result.stderr.strip().splitlines()
    if "Traceback" in result.stderr:
        return f"the comparison crashed (see {out}/stderr.log)"
    if result.returncode == 0:
        return "the comparison took the change"
    expected = "eco_diff: " + pattern.format(reach=args.spare_reach)
    if result.returncode != 1 or not lines or not re.match(expected, lines[-1]):
        return f"exit {result.returncode} with an unexpected message: {lines[-1] if lines else '(none)'}"
    return None


def check_twin(args, case, netlist, spare):
    result, out = compare(args, case, netlist)
    if result.returncode != 0:
        lines = result.stderr.strip().splitlines()
        return f"the good twin was refused: {lines[-1] if lines else 'exit ' + str(result.returncode)}"
    report = (out / "changes.txt").read_text()
    patch = (out / "changes.tcl").read_text()
    needed = ["Cells added: 0", "Spare cells used: 1", f"  {spare} "]
    missing = [text for text in needed if text not in report]
    if missing or "set eco_mode metal" not in patch:
        return f"the report lacks {missing or ['the metal mode']}"
    return None


def check_chain(args):
    # A cone of two gates in a chain must take two spares, each pin wired once
    result, out = compare(args, "chain", "new_chain.v")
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
    for case, title, bad, pattern, good, spare in CASES:
        for label, fault in (("refused", check_refusal(args, case, bad, pattern)),
                             ("good twin taken", check_twin(args, case, good, spare))):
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
