#!/usr/bin/env python3
# Run a flow stage when its inputs change
import argparse
import glob
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys

import yaml


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def stage_variables(flow_home, config, stage):
    """Names of the flow variables that a stage reads, and of every project setting."""
    with open(os.path.join(flow_home, "scripts", "variables.yaml")) as handle:
        known = yaml.safe_load(handle)
    names = set()
    stage_names = set()
    for name, entry in known.items():
        stages = entry.get("stages")
        stage_names.update(stages or [])
        if not stages or "All stages" in stages or stage in stages:
            names.add(name)
    # A stage name that the flow does not use would leave every stage setting out of the key
    if stage not in stage_names:
        raise SystemExit(f"run_stage: the flow has no stage named {stage}")
    with open(config) as handle:
        for line in handle:
            match = re.match(r"\s*(?:override\s+)?(?:export\s+)?([A-Z][A-Z0-9_]*)\s*[:?+]?=", line)
            if match and match.group(1) not in known:
                names.add(match.group(1))
    return sorted(names)


def variable_values(make_command, names):
    """Values of the named variables as the flow's make sees them."""
    command = make_command + [f"print-{name}" for name in names]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        sys.stderr.write(result.stdout + result.stderr)
        raise SystemExit("run_stage: the flow's make could not list its variables")
    values = {}
    for line in result.stdout.splitlines():
        name, separator, value = line.partition(": ")
        if separator and name in names:
            values[name] = value.strip()
    return values


def main():
    parser = argparse.ArgumentParser(description="Run a stage if its inputs changed")
    parser.add_argument("--stage", required=True, help="stage name of the flow's variables")
    parser.add_argument("--stamp", required=True)
    parser.add_argument("--config", help="flow settings whose variables count")
    parser.add_argument("--make", help="make command of the flow")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="+", required=True)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command

    # Hash the inputs and the stage's settings
    digest = hashlib.sha256()
    inputs = []
    for pattern in args.inputs:
        matches = sorted(glob.glob(pattern))
        if not matches:
            raise SystemExit(f"run_stage: input {pattern} does not exist")
        inputs.extend(matches)
    values = {}
    if args.make and args.config:
        names = stage_variables(os.environ["FLOW_HOME"], args.config, args.stage)
        values = variable_values(shlex.split(args.make), names)
    for name, value in sorted(values.items()):
        digest.update(f"{name}={value}\n".encode())
        for token in value.split():
            if os.path.isfile(token) and token not in inputs and token != args.config:
                inputs.append(token)
    for path in sorted(set(inputs)):
        digest.update(f"{path} {file_digest(path)}\n".encode())
    key = digest.hexdigest()

    # Skip the stage when nothing changed
    if os.path.isfile(args.stamp):
        with open(args.stamp) as handle:
            stamp = json.load(handle)
        outputs_same = all(os.path.isfile(path) and file_digest(path) == stamp["outputs"].get(path)
                           for path in args.outputs)
        if stamp.get("key") == key and outputs_same:
            print(f"Stage {args.stage} is up to date ({len(set(inputs))} inputs unchanged)")
            return 0

    # Run the stage and record what it made
    print(f"Running stage {args.stage}: {' '.join(command)}", flush=True)
    if os.path.isfile(args.stamp):
        os.unlink(args.stamp)
    result = subprocess.run(command)
    if result.returncode != 0:
        print(f"Stage {args.stage} failed")
        return result.returncode
    missing = [path for path in args.outputs if not os.path.isfile(path)]
    if missing:
        print(f"Stage {args.stage} did not write {' '.join(missing)}")
        return 1
    os.makedirs(os.path.dirname(args.stamp), exist_ok=True)
    with open(args.stamp, "w") as handle:
        json.dump({"key": key, "outputs": {path: file_digest(path) for path in args.outputs}},
                  handle, indent=1)
    print(f"Stage {args.stage} done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
