#!/usr/bin/env python3
"""Content-hash stamps for the flow stages.

check exits 0 when the stage is up to date, 10 when it must run, and with any
other code on an error.
"""

import argparse
import hashlib
import os
import sys

import yaml

STALE = 10

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

# Our stage names against the stage names of variables.yaml
ORFS_STAGE = {
    "synth": "synth",
    "floorplan": "floorplan",
    "gp": "place",
    "place": "place",
    "cts": "cts",
    "grt": "grt",
    "route": "route",
    "finish": "final",
    "abstract": "generate_abstract",
}

# Set by make or ORFS on every call; they carry no design content.
IGNORED = {
    "NUM_CORES", "WORK_HOME", "FLOW_HOME", "LOG_DIR", "OBJECTS_DIR",
    "REPORTS_DIR", "RESULTS_DIR", "DESIGN_CONFIG", "DESIGN_DIR", "CADC_VARS_FILE",
    "OPENROAD_EXE", "YOSYS_EXE", "KLAYOUT_CMD", "PYTHON_EXE",
}


def variable_stages():
    with open(os.path.join(FLOW_HOME, "scripts", "variables.yaml")) as handle:
        data = yaml.safe_load(handle)
    return {name: entry.get("stages") for name, entry in data.items()}


def read_dump(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if "=" not in line:
                continue
            name, value = line.split("=", 1)
            values[name] = " ".join(value.split())
    if not values:
        sys.exit(f"stamp: no variables in {path}")
    return values


def in_stage(name, stage, known, assigned):
    if name in IGNORED or value_free(name):
        return False
    if name in assigned:
        return stage in assigned[name]
    stages = known.get(name)
    if name not in known or not stages or "All stages" in stages:
        return True
    return ORFS_STAGE[stage] in stages


def value_free(name):
    return name.endswith(("_EXE", "_CMD"))


def file_digest(path, cache={}):
    if path not in cache:
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        cache[path] = digest.hexdigest()
    return cache[path]


def stage_hash(args):
    known = variable_stages()
    values = read_dump(args.vars)
    assigned = {}
    for item in args.assign:
        name, stages = item.split("=", 1)
        assigned[name] = set(stages.split(","))

    digest = hashlib.sha256()
    digest.update(f"stage {args.stage}\n".encode())
    if args.previous:
        with open(args.previous) as handle:
            digest.update(f"previous {handle.read().strip()}\n".encode())

    files = set(args.files)
    for name in sorted(values):
        if not in_stage(name, args.stage, known, assigned):
            continue
        value = values[name]
        digest.update(f"{name}={value}\n".encode())
        for word in value.split():
            if os.path.isfile(word):
                files.add(word)

    for path in sorted(files):
        if not os.path.isfile(path):
            sys.exit(f"stamp: input {path} of stage {args.stage} is missing")
        digest.update(f"file {os.path.abspath(path)} {file_digest(path)}\n".encode())
    return digest.hexdigest()


def names():
    print(" ".join(sorted(variable_stages())))


def main():
    if sys.argv[1:] == ["names"]:
        names()
        return 0

    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=["check", "commit"])
    parser.add_argument("stamp", help="stamp file of this stage")
    parser.add_argument("--stage", required=True, choices=sorted(ORFS_STAGE))
    parser.add_argument("--vars", required=True, help="variable dump of the level")
    parser.add_argument("--previous", help="stamp of the stage before")
    parser.add_argument("--files", nargs="*", default=[], help="further inputs")
    parser.add_argument("--assign", nargs="*", default=[],
                        help="NAME=stage,stage for variables of our own")
    parser.add_argument("--outputs", nargs="*", default=[], help="results of the stage")
    args = parser.parse_args()

    current = stage_hash(args)
    pending = args.stamp + ".new"

    if args.action == "commit":
        missing = [path for path in args.outputs if not os.path.isfile(path)]
        if missing:
            sys.exit(f"stamp: stage {args.stage} left no {' '.join(missing)}")
        os.makedirs(os.path.dirname(args.stamp), exist_ok=True)
        with open(pending, "w") as handle:
            handle.write(current + "\n")
        os.replace(pending, args.stamp)
        return 0

    recorded = ""
    if os.path.isfile(args.stamp):
        with open(args.stamp) as handle:
            recorded = handle.read().strip()
    outputs_present = all(os.path.isfile(path) for path in args.outputs)
    if recorded == current and outputs_present:
        print(f"{args.stage}: up to date ({current[:12]})")
        return 0
    reason = "outputs missing" if recorded == current else "inputs changed"
    print(f"{args.stage}: {reason}, running")
    return STALE


if __name__ == "__main__":
    sys.exit(main())
