#!/usr/bin/env python3
"""Stage reuse by content."""

import argparse
import fnmatch
import hashlib
import json
import os
import re
import subprocess
import sys
import time

import yaml

STAGES = ("synth", "floorplan", "place", "cts", "grt", "route", "eco", "final", "gds")

# Files of each stage in the results, logs and reports folders
OUTPUTS = {
    "synth": ("clock_period.txt", "mem*.json", "1_*", "synth_*"),
    "floorplan": ("2_*", "floorplan_*"),
    "place": ("3_*",),
    "cts": ("4_*",),
    "grt": ("5_1_*", "route.guide", "updated_clks.sdc", "output_guide.mod", "congestion*"),
    "route": ("5_2_*", "5_3_*", "5_route*", "maze.log", "drt_*"),
    "eco": ("5_4_*", "congestion_eco*"),
    "final": ("6_*",),
    "gds": ("6_1_merge*", "6_final.gds"),
}

# The project's own variables, by the first stage that reads them
OWN_VARIABLES = {
    "FBC_FLOW_DIR": "synth",
    "FBC_SDC_FILE": "synth",
    "FBC_UTILIZATION_WINDOW": "floorplan",
    "FBC_HALO": "floorplan",
    "FBC_CHANNEL": "floorplan",
    "FBC_SCAN_CHAINS": "place",
    "FBC_SPARE_GRID": "place",
    "FBC_SPARE_CLEARANCE": "place",
    "FBC_SPARE_TIE": "place",
    "FBC_SPARE_CELLS": "place",
    "FBC_CLOCK_LAYER": "cts",
    "FBC_CLOCK_LAYERS": "cts",
    "FBC_CLOCK_BUFFERS": "cts",
    "FBC_CLOCK_ROOT_BUFFER": "cts",
    "FBC_CLOCK_LEAF_REACH": "cts",
    "FBC_PORT_WINDOW": "cts",
    "FBC_PORT_LATE": "cts",
    "FBC_PORT_REACH": "cts",
    "FBC_SETUP_ALLOWANCE": "cts",
    "FBC_DELAY_CELL": "cts",
    "FBC_HOLD_MARGIN": "cts",
    "FBC_HOLD_CELLS": "cts",
    "FBC_SETUP_FLOOR": "cts",
    "FBC_SCAN_TOLERANCE": "cts",
    "FBC_LAYER_ADJUSTMENTS": "grt",
    "FBC_GRT_HOLD_MARGIN": "grt",
    "FBC_ECO_TCL": "eco",
    "FBC_ECO_HOLD_MARGIN": "eco",
    "FBC_ECO_ROUNDS": "eco",
    "FBC_ECO_CONSTRAINTS": "eco",
}

# Files that a hook or a constraint file reads by itself
SOURCED = (
    (re.compile(r"\$::env\(FBC_FLOW_DIR\)/([\w./-]+)"), "flow"),
    (re.compile(r"^\s*source\s+([\w./-]+)", re.M), "project"),
)

ASSIGNMENT = re.compile(r"^\s*(override\s+)?export\s+([A-Z][A-Z0-9_]*)\s*(?::=|\?=|\+=|=)", re.M)


def log(message):
    print(f"[stages] {message}", flush=True)


def fail(message):
    sys.exit(f"[stages] error: {message}")


def earliest(stages):
    known = [stage for stage in stages if stage in STAGES]
    return min(known, key=STAGES.index) if known else "synth"


INCLUDE = re.compile(r"^\s*include\s+\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)([\w.-]+)\s*$", re.M)


def config_text(config):
    # A configuration's text, with the settings files that it includes from
    # its own folder ahead of it
    text = open(config).read()
    parts = []
    for name in INCLUDE.findall(text):
        parts.append(config_text(os.path.join(os.path.dirname(config), name)))
    if re.search(r"^\s*-?include\b", INCLUDE.sub("", text), re.M):
        fail(f"{config} includes a file that flow/stage_inputs.py cannot follow")
    return "".join(parts) + text


def variable_stages(config, flow_home):
    table = yaml.safe_load(open(os.path.join(flow_home, "scripts", "variables.yaml")))
    found = {}
    for match in ASSIGNMENT.finditer(config_text(config)):
        name = match.group(2)
        if name.startswith("FBC_"):
            if name not in OWN_VARIABLES:
                fail(f"{name} in {config} has no stage in flow/stage_inputs.py")
            found[name] = OWN_VARIABLES[name]
        else:
            found[name] = earliest(table.get(name, {}).get("stages", []))
    return found


def variable_values(names, command):
    result = subprocess.run(command + [f"print-{name}" for name in names],
                            capture_output=True, text=True)
    if result.returncode:
        fail(f"printing the flow's variables failed:\n{result.stderr}")
    values = {}
    for line in result.stdout.splitlines():
        name, separator, value = line.partition(": ")
        if separator and name in names:
            values[name] = value.strip()
    missing = sorted(set(names) - set(values))
    if missing:
        fail(f"the flow printed no value for {' '.join(missing)}")
    return values


def file_digest(path, project, seen):
    # Hash a file and, once each, the project files that it sources
    path = os.path.realpath(path)
    if path in seen:
        return b""
    seen.add(path)
    data = open(path, "rb").read()
    digest = hashlib.sha256(data).digest()
    if not path.endswith((".tcl", ".sdc")):
        return digest
    text = data.decode(errors="replace")
    for pattern, base in SOURCED:
        for name in pattern.findall(text):
            folder = os.path.join(project, "flow") if base == "flow" else project
            target = name if os.path.isabs(name) else os.path.join(folder, name)
            if not os.path.isfile(target):
                fail(f"{path} sources {name}, which is missing")
            digest += file_digest(target, project, seen)
    return digest


def stage_hashes(arguments):
    project = os.path.realpath(arguments.project)
    build = os.path.join(project, "build")
    kit = os.path.realpath(arguments.kit)
    stages = variable_stages(arguments.config, arguments.flow_home)
    values = variable_values(sorted(stages), arguments.command)
    digests = {stage: hashlib.sha256() for stage in STAGES}
    seen = {stage: set() for stage in STAGES}

    # Fixed inputs of synthesis: the kit's script and its fingerprint
    digests["synth"].update(file_digest(os.path.join(project, "flow", "setup_kit.py"), project, seen["synth"]))
    manifest = kit.rstrip("/") + ".json"
    if not os.path.isfile(manifest):
        fail(f"no kit manifest {manifest}: run make kit")
    digests["synth"].update(json.load(open(manifest))["fingerprint"].encode())

    # Each variable's value, and the content of each file that it names
    for name in sorted(stages):
        stage = stages[name]
        value = values[name]
        digests[stage].update(f"{name}={value.replace(project, '$PROJECT')}\n".encode())
        for word in value.split():
            path = os.path.realpath(word) if os.path.isabs(word) else ""
            if not path or not os.path.isfile(path):
                continue
            if path.startswith(kit + os.sep) or path.startswith(os.path.realpath(build) + os.sep):
                continue
            digests[stage].update(file_digest(path, project, seen[stage]))

    if arguments.action == "show":
        for stage in STAGES:
            names = [name for name in sorted(stages) if stages[name] == stage]
            log(f"{stage}: {' '.join(names)}")
            log(f"{stage} files: {' '.join(sorted(os.path.relpath(path, project) for path in seen[stage]))}")
    return {stage: digests[stage].hexdigest() for stage in STAGES}


def owner(name):
    # A file belongs to the last stage whose patterns match it
    for stage in reversed(STAGES):
        if any(fnmatch.fnmatch(name, pattern) for pattern in OUTPUTS[stage]):
            return stage
    return None


def outputs(stage, folders):
    found = []
    for folder in folders:
        if not os.path.isdir(folder):
            continue
        for name in os.listdir(folder):
            path = os.path.join(folder, name)
            if os.path.isfile(path) and owner(name) == stage:
                found.append(path)
    return found


def load(path):
    return json.load(open(path)) if os.path.isfile(path) else {}


def save(path, data):
    with open(path + ".tmp", "w") as handle:
        json.dump(data, handle, indent=1, sort_keys=True)
    os.replace(path + ".tmp", path)


def check(arguments):
    current = stage_hashes(arguments)
    record_path = os.path.join(arguments.results, "stage_inputs.json")
    recorded = load(record_path)
    folders = (arguments.results, arguments.logs, arguments.reports)
    kept = []
    redo = None
    for stage in STAGES:
        if redo is None:
            files = outputs(stage, (arguments.results,))
            if files and recorded.get(stage) == current[stage]:
                kept.append(stage)
                continue
            if not files and stage not in recorded:
                redo = stage
                continue
            redo = stage
            if not files:
                reason = "no results"
            elif stage in recorded:
                reason = "inputs changed"
            else:
                reason = "no record of its inputs"
            log(f"{stage}: {reason}, so it and every later stage are redone")
        removed = outputs(stage, folders)
        if removed and not arguments.dry_run:
            for path in removed:
                os.remove(path)
        if removed:
            log(f"{stage}: {'would remove' if arguments.dry_run else 'removed'} {len(removed)} files")
        recorded.pop(stage, None)

    # Touch kept outputs in their present order, so that make sees each one
    # newer than every input of a fresh checkout and than the one before it
    files = sorted((path for stage in kept for path in outputs(stage, (arguments.results, arguments.logs))),
                   key=os.path.getmtime)
    if not arguments.dry_run:
        stamp = time.time_ns()
        for path in files:
            stamp = max(stamp + 1000, time.time_ns())
            os.utime(path, ns=(stamp, stamp))
        os.makedirs(arguments.results, exist_ok=True)
        save(record_path, recorded)
        save(os.path.join(arguments.results, "stage_inputs.pending.json"), current)
    log(f"kept: {' '.join(kept) or 'none'}; {len(files)} files touched in stage order")
    log(f"next: {redo or 'nothing'}")


def record(arguments, pending, current):
    # A stage is recorded only with the inputs that it ran from: the hash
    # taken by the check before it must still hold once it has ended
    record_path = os.path.join(arguments.results, "stage_inputs.json")
    recorded = load(record_path)
    for stage in arguments.stages:
        if stage not in STAGES:
            fail(f"no stage {stage}")
        if not outputs(stage, (arguments.results,)):
            fail(f"{stage} has no results to record")
        if stage not in pending:
            fail(f"no hash taken for {stage}: run the check first")
        if pending[stage] != current[stage]:
            fail(f"the inputs of {stage} changed while it ran, so its results are not recorded "
                 "and the next check redoes it")
        recorded[stage] = pending[stage]
        log(f"{stage}: inputs recorded")
    save(record_path, recorded)


def current_stage(arguments):
    # Tell make whether a stage's results stand, after a check
    recorded = load(os.path.join(arguments.results, "stage_inputs.json"))
    pending = load(os.path.join(arguments.results, "stage_inputs.pending.json"))
    stage = arguments.stages[0] if arguments.stages else ""
    if stage not in STAGES:
        fail(f"no stage {stage}")
    standing = (outputs(stage, (arguments.results,)) and stage in recorded
                and recorded[stage] == pending.get(stage))
    sys.exit(0 if standing else 1)


def main():
    # The flow's make command follows a --
    words = sys.argv[1:]
    command = words[words.index("--") + 1:] if "--" in words else []
    words = words[:words.index("--")] if "--" in words else words
    parser = argparse.ArgumentParser()
    parser.add_argument("--project", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--kit", required=True)
    parser.add_argument("--results", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--reports", required=True)
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("action", choices=("check", "record", "current", "show"))
    parser.add_argument("stages", nargs="*")
    parser.add_argument("--dry-run", action="store_true")
    arguments = parser.parse_args(words)
    arguments.command = command

    if arguments.action == "show":
        for stage, value in stage_hashes(arguments).items():
            log(f"{stage} {value}")
    elif arguments.action == "check":
        if not arguments.command:
            fail("check needs the flow's make command after --")
        check(arguments)
    elif arguments.action == "record":
        if not arguments.command:
            fail("record needs the flow's make command after --")
        pending = load(os.path.join(arguments.results, "stage_inputs.pending.json"))
        record(arguments, pending, stage_hashes(arguments))
    else:
        current_stage(arguments)


if __name__ == "__main__":
    main()
