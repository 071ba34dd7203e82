#!/usr/bin/env python3
# Check that each stage hashes the scripts that it sources
"""Fails when a stage's input list in flow/flow.mk lacks a script that the stage runs.

A stage runs the hook scripts that flow/config.mk names for its flow steps, the script on its own
command line (the kit and the ECO stage), and every script or constraint file that one of those
sources, followed to the end. The input lists are read from the commands that make would run
(make -n gds), as run_stage.py receives them.
"""
import argparse
import glob
import os
import re
import shlex
import subprocess
import sys

# Hook variables of the flow, by the project's stage whose flow steps source them
# (scripts/*.tcl of OpenROAD-flow-scripts: source_step_tcl and source_env_var_if_exists).
HOOKS = {
    "synth": ["SDC_FILE", "SYNTH_CANONICALIZE_TCL", "PRE_SYNTH_TCL", "POST_SYNTH_TCL"],
    "floorplan": ["PRE_FLOORPLAN_TCL", "POST_FLOORPLAN_TCL", "FOOTPRINT_TCL", "FASTROUTE_TCL",
                  "IO_CONSTRAINTS", "PRE_MACRO_PLACE_TCL", "POST_MACRO_PLACE_TCL", "MACRO_PLACEMENT_TCL",
                  "PRE_TAPCELL_TCL", "TAPCELL_TCL", "POST_TAPCELL_TCL", "PRE_PDN_TCL", "PDN_TCL",
                  "POST_PDN_TCL"],
    "place": ["PRE_GLOBAL_PLACE_SKIP_IO_TCL", "POST_GLOBAL_PLACE_SKIP_IO_TCL", "PRE_IO_PLACEMENT_TCL",
              "POST_IO_PLACEMENT_TCL", "PRE_GLOBAL_PLACE_TCL", "POST_GLOBAL_PLACE_TCL"],
    "dplace": ["PRE_RESIZE_TCL", "POST_RESIZE_TCL", "PRE_DETAIL_PLACE_TCL", "POST_DETAIL_PLACE_TCL"],
    "cts": ["PRE_CTS_TCL", "POST_CTS_TCL"],
    "grt": ["PRE_GLOBAL_ROUTE_TCL", "POST_GLOBAL_ROUTE_TCL", "FASTROUTE_TCL"],
    "route": ["PRE_DETAIL_ROUTE_TCL", "POST_DETAIL_ROUTE_TCL", "PRE_FILLCELL_TCL", "POST_FILLCELL_TCL"],
    "final": ["PRE_DENSITY_FILL_TCL", "POST_DENSITY_FILL_TCL", "PRE_FINAL_REPORT_TCL",
              "POST_FINAL_REPORT_TCL"],
}
STAGES = ["kit", "synth", "floorplan", "place", "dplace", "cts", "grt", "route", "eco", "final", "gds"]
SCRIPT = re.compile(r".*\.(tcl|sdc|py)$")


def config_variables(path):
    """Variables that the settings assign, expanded from one another and the environment."""
    raw = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(?:override\s+)?(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(?::|\?|\+)?=(.*)$",
                             line)
            if match:
                raw[match.group(1)] = match.group(2).strip()

    def expand(value, depth=0):
        if depth > 20:
            return value
        return re.sub(r"\$\((\w+)\)", lambda found: expand(
            raw.get(found.group(1), os.environ.get(found.group(1), found.group(0))), depth + 1), value)

    return {name: expand(value) for name, value in raw.items()}


def stage_commands(make, target):
    """{stage: (inputs, command tokens)} of the run_stage.py calls that make would run for target."""
    environment = {key: value for key, value in os.environ.items()
                   if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    result = subprocess.run([make, "-n", "--no-print-directory", target], capture_output=True, text=True,
                            env=environment)
    if result.returncode != 0:
        sys.stderr.write(result.stdout + result.stderr)
        raise SystemExit(f"check_stage_inputs: make -n {target} failed")
    stages = {}
    for line in result.stdout.replace("\\\n", " ").splitlines():
        if "run_stage.py" not in line:
            continue
        tokens = shlex.split(line)
        stamp = tokens[tokens.index("--stamp") + 1]
        name = os.path.splitext(os.path.basename(stamp))[0]
        stage = "kit" if name == "stamp" else name
        inputs = []
        if "--inputs" in tokens:
            for token in tokens[tokens.index("--inputs") + 1:]:
                if token.startswith("--"):
                    break
                inputs.append(token)
        command = tokens[len(tokens) - tokens[::-1].index("--"):] if "--" in tokens else []
        stages[stage] = (inputs, command)
    return stages


def normal(path):
    """A path relative to the repository when it lies inside it, else absolute."""
    full = os.path.abspath(path)
    inside = os.path.relpath(full)
    return full if inside.startswith("..") else inside


def sources(path, environment):
    """Files that a Tcl, SDC or Python file sources or imports, and lines that cannot be followed."""
    found, unread = [], []
    here = os.path.dirname(path)
    with open(path) as handle:
        lines = handle.read().splitlines()
    if path.endswith(".py"):
        for line in lines:
            match = re.match(r"\s*(?:from\s+(\w+)\s+import|import\s+(\w+))", line)
            if match:
                module = os.path.join(here, (match.group(1) or match.group(2)) + ".py")
                if os.path.isfile(module):
                    found.append(module)
        return found, unread
    for number, line in enumerate(lines, 1):
        match = re.match(r"\s*(?:log_cmd\s+)?(source|read_sdc)\s+(.+?)\s*(?:;.*)?$", line)
        if not match:
            continue
        argument = match.group(2)
        joined = re.fullmatch(r"\[file join \[file dirname \[info script\]\]((?:\s+[\w.-]+)+)\]", argument)
        if joined:
            found.append(os.path.join(here, *joined.group(1).split()))
            continue

        def variable(hit):
            name = hit.group(1)
            if name not in environment:
                raise KeyError(name)
            return environment[name]

        try:
            target = re.sub(r"\$::env\((\w+)\)", variable, argument)
        except KeyError as missing:
            unread.append(f"{path}:{number}: {missing.args[0]} is not set for this stage")
            continue
        if re.search(r"[\[\]${}\s]", target):
            unread.append(f"{path}:{number}: cannot follow '{line.strip()}'")
            continue
        found.append(target)
    return found, unread


def main():
    parser = argparse.ArgumentParser(description="Check the stages' input lists against their scripts")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--make", default="make")
    parser.add_argument("--target", default="gds", help="target whose stages are checked")
    parser.add_argument("-v", "--verbose", action="store_true", help="list each stage's scripts")
    args = parser.parse_args()

    config = config_variables(args.config)
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    base = dict(config)
    base.setdefault("PLATFORM_DIR", os.path.join(flow_home, "platforms", config.get("PLATFORM", "")))
    commands = stage_commands(args.make, args.target)
    problems = []

    # Every setting that names a script must be a hook of some stage, or be sourced by one
    hooked = {name for names in HOOKS.values() for name in names}
    sourced_names = set()

    for stage in STAGES:
        if stage not in commands:
            problems.append(f"{stage}: make -n {args.target} runs no run_stage.py call for this stage")
            continue
        inputs, command = commands[stage]
        listed = set()
        for pattern in inputs:
            listed.update(normal(path) for path in glob.glob(pattern))
        environment = dict(base)
        environment.update(token.split("=", 1) for token in command
                           if re.match(r"[A-Z_][A-Z0-9_]*=", token))

        # The stage's own scripts: its hooks and the script its command runs
        start = []
        for name in HOOKS.get(stage, []):
            for token in config.get(name, "").split():
                start.append((token, f"{name} in {args.config}"))
        for token in command:
            if SCRIPT.match(token) and os.path.isfile(token) and not token.endswith("run_stage.py"):
                start.append((token, "the stage's command"))

        # Follow every source line
        needed = {}
        queue = list(start)
        while queue:
            path, reason = queue.pop(0)
            path = normal(path)
            if path in needed:
                continue
            needed[path] = reason
            if not os.path.isfile(path):
                problems.append(f"{stage}: {path} ({reason}) does not exist")
                continue
            found, unread = sources(path, environment)
            problems.extend(f"{stage}: {text}" for text in unread)
            queue.extend((child, f"sourced by {path}") for child in found)
            with open(path) as handle:
                sourced_names.update(re.findall(r"\$::env\((\w+)\)", handle.read()))

        missing = [path for path in needed if path not in listed]
        for path in missing:
            problems.append(f"{stage}: {path} ({needed[path]}) is not among the stage's inputs")
        extra = sorted(path for path in listed if SCRIPT.match(path) and path not in needed)
        print(f"{stage}: {len(needed)} scripts read, {len(needed) - len(missing)} listed"
              + (f"; also listed: {' '.join(extra)}" if extra else ""))
        for path in needed if args.verbose else ():
            print(f"  {path}: {needed[path]}")

    for name, value in sorted(config.items()):
        scripts = [token for token in value.split() if SCRIPT.match(token) and os.path.isfile(token)]
        if scripts and name not in hooked and name not in sourced_names:
            problems.append(f"{args.config}: {name} names {' '.join(scripts)}, which no stage is known to read")

    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        print(f"check_stage_inputs: FAIL, {len(problems)} problems")
        return 1
    print("check_stage_inputs: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
