#!/usr/bin/env python3
# Stage input hash

import argparse
import hashlib
import os
import re
import sys

import yaml

SCRIPT_SUFFIXES = (".tcl", ".sdc", ".py", ".mk", ".cfg", ".sv", ".v")

# Settings that change how a stage runs, not what it makes, and the outline,
# which the floorplan generator derives from inputs that are hashed already
LEFT_OUT = {"NUM_CORES", "DIE_AREA", "CORE_AREA"}

# Layouts of hardened blocks, which only the GDS merge of the final stage reads. The flow's table leaves some of
# them in every stage, and a parent's placement and routing need only the blocks' abstracts.
FINAL_ONLY = {"ADDITIONAL_GDS", "ADDITIONAL_GDSOAS"}


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", required=True)
    parser.add_argument("--variables", required=True, help="NAME=value lines from the flow")
    parser.add_argument("--previous", help="hash file of the stage before")
    parser.add_argument("--files", nargs="*", default=[], help="further inputs")
    parser.add_argument("--root", default=".")
    return parser.parse_args()


# The project's route stage runs the flow's global and detailed routing, which its table names apart
FLOW_STAGES = {"route": {"grt", "route"}}


def stage_variables(stage):
    # Take the flow's own table of which stage reads which variable
    path = os.path.join(os.environ["FLOW_HOME"], "scripts", "variables.yaml")
    with open(path) as handle:
        table = yaml.safe_load(handle)
    wanted = FLOW_STAGES.get(stage, {stage})
    names = set()
    for name, entry in table.items():
        stages = entry.get("stages")
        if not stages or "All stages" in stages or wanted & set(stages):
            names.add(name)
    return names


def read_variables(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if "=" not in line:
                continue
            name, value = line.split("=", 1)
            values[name.strip()] = value.strip()
    return values


def referenced_files(text, root):
    # Follow the project's own scripts that a file names, by base name
    found = []
    for token in re.findall(r"[\w./$(){}-]+", text):
        base = os.path.basename(token)
        if not base.endswith(SCRIPT_SUFFIXES):
            continue
        for folder in ("flow/common", "flow/constraints", "tools"):
            candidate = os.path.join(root, folder, base)
            if os.path.isfile(candidate):
                found.append(candidate)
        for folder in sorted(os.listdir(os.path.join(root, "flow"))):
            candidate = os.path.join(root, "flow", folder, base)
            if os.path.isfile(candidate):
                found.append(candidate)
    return found


def main():
    args = parse_args()
    root = os.path.realpath(args.root)
    digest = hashlib.sha256()

    # The build folder may be a link out of the checkout, and views of other
    # levels live there, so count it as part of the project
    build = os.path.realpath(os.path.join(root, "build"))
    places = [(root, ""), (build, "build")]

    def project_name(real):
        for folder, prefix in places:
            if real.startswith(folder + os.sep):
                return os.path.join(prefix, os.path.relpath(real, folder))
        return None

    # Chain to the stage before
    if args.previous:
        with open(args.previous) as handle:
            digest.update(handle.read().strip().encode())

    # Hash the values of the variables that this stage reads
    values = read_variables(args.variables)
    names = set(stage_variables(args.stage) & values.keys()) - LEFT_OUT
    if args.stage != "final":
        names -= FINAL_ONLY
    names = sorted(names)
    pending = list(args.files)
    for name in names:
        digest.update(f"{name}={values[name]}\n".encode())
        pending.extend(values[name].split())

    # Hash the content of every project file among them, and of the files those name
    seen = set()
    while pending:
        path = pending.pop(0)
        if not os.path.isfile(path):
            continue
        real = os.path.realpath(path)
        name = project_name(real)
        if real in seen or name is None:
            continue
        seen.add(real)
        with open(real, "rb") as handle:
            content = handle.read()
        digest.update(name.encode())
        digest.update(hashlib.sha256(content).digest())
        if real.endswith(SCRIPT_SUFFIXES):
            text = content.decode(errors="replace")
            pending.extend(referenced_files(text, root))

            # Hash the project's own variables that a hook reads, and the files that they name, such as a script
            # that the hook sources by a variable
            for name in sorted(set(re.findall(r"env\((\w+)\)", text)) - LEFT_OUT):
                if name in values and name not in names:
                    digest.update(f"{name}={values[name]}\n".encode())
                    pending.extend(values[name].split())

    print(digest.hexdigest())
    for path in sorted(seen):
        print(f"  {project_name(path)}", file=sys.stderr)


if __name__ == "__main__":
    main()
