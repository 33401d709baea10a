#!/usr/bin/env python3
# Power breakdown refusals

import argparse
import shutil
import subprocess
import sys
from pathlib import Path


def run_case(script, case, good, liberty, out):
    work = out / case.name
    if work.exists():
        shutil.rmtree(work)
    shutil.copytree(good, work)

    # Lay the case's files over the good case, and take away those that it lists
    if case != good:
        for path in case.rglob("*"):
            if path.is_file() and path.name not in ("expect", "remove"):
                target = work / path.relative_to(case)
                target.parent.mkdir(parents=True, exist_ok=True)
                shutil.copyfile(path, target)
        remove = case / "remove"
        if remove.exists():
            for name in remove.read_text().split():
                (work / name).unlink()

    command = [sys.executable, str(script), "--run", str(work), "--netlist", str(work / "6_final.v"),
               "--def", str(work / "6_final.def"), "--liberty", *liberty, "--rtl", str(work / "power_case.sv"),
               "--config", str(work / "config.toml"), "--out", str(work / "out")]
    result = subprocess.run(command, capture_output=True, text=True)
    message = result.stderr.strip().splitlines()[-1] if result.stderr.strip() else ""
    return result.returncode, message, result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--script", required=True)
    parser.add_argument("--cases", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cases = Path(args.cases)
    good = cases / "good"
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    failed = 0

    # Run the good case, which must pass and give its classes
    code, message, result = run_case(Path(args.script), good, good, args.liberty, out)
    classes = out / "good" / "out" / "classes.tsv"
    if code != 0 or not classes.exists():
        print(f"power-tests: good FAILED (exit {code}): {message}")
        print(result.stdout[-2000:])
        failed += 1
    else:
        kinds = {line.split("\t")[0]: line.split("\t")[1] for line in classes.read_text().splitlines()[1:]}
        wanted = {"physical": "3", "clock_gate": "1", "register": "1", "clock_buffer": "1", "hold_buffer": "1",
                  "buffer": "3", "logic": "1", "macro": "0"}
        wrong = {name: (kinds.get(name), count) for name, count in wanted.items() if kinds.get(name) != count}
        if wrong:
            print(f"power-tests: good FAILED, class counts (found, wanted): {wrong}")
            failed += 1
        else:
            print("power-tests: good passed with the expected class counts")

    # Run every broken copy, each of which must stop with exit 1 and its message
    for case in sorted(path for path in (cases / "bad").iterdir() if path.is_dir()):
        expect = (case / "expect").read_text().strip()
        code, message, _result = run_case(Path(args.script), case, good, args.liberty, out)
        if code == 1 and expect in message:
            print(f"power-tests: {case.name} stopped as expected: {message}")
        else:
            print(f"power-tests: {case.name} FAILED (exit {code}, wanted 1 with '{expect}'): {message}")
            failed += 1

    if failed:
        print(f"power-tests: {failed} cases failed")
        sys.exit(1)
    print("power-tests: every case behaved as expected")


if __name__ == "__main__":
    main()
