#!/usr/bin/env python3

import argparse
import hashlib
import os
import re
import subprocess
import sys

import yaml

# The run script and log name are given only to runs that stamp their
# scripts as inputs of their own. The thread count counts, because the top's
# global route gave a different database at 6 threads than at 8 from the same
# clock tree.
IGNORED = {"RUN_SCRIPT", "RUN_LOG_NAME_STEM", "GENERATE_ARTIFACTS_ON_FAILURE", "GUI_TIMING"}


def stage_variables(flow_home, stages, config):
    with open(os.path.join(flow_home, "scripts", "variables.yaml")) as file:
        known = yaml.safe_load(file)
    # A setting that the flow lists under no stage (the margins, the macros'
    # views, the layer parasitics) can be read by any of them, so it counts
    # for every stage.
    names = {
        name
        for name, entry in known.items()
        if not entry.get("stages")
        or set(entry["stages"]) & (set(stages) | {"All stages"})
    }
    with open(config) as file:
        for line in file:
            match = re.match(r"\s*(?:export\s+)?([A-Z][A-Z0-9_]*)\s*[:?+]?=", line)
            if match and match.group(1) not in known:
                names.add(match.group(1))
    return sorted(names - IGNORED)


def resolve(command, names):
    output = subprocess.run(
        command + ["--no-print-directory", "-s"] + [f"print-{name}" for name in names],
        check=True,
        capture_output=True,
        text=True,
    ).stdout
    values = {}
    for line in output.splitlines():
        name, _, value = line.partition(": ")
        if name in names:
            values[name] = value.strip()
    missing = set(names) - set(values)
    if missing:
        sys.exit(f"stamp: the flow did not print {', '.join(sorted(missing))}")
    return values


def add_file(digest, path):
    digest.update(path.encode() + b"\0")
    with open(path, "rb") as file:
        digest.update(hashlib.sha256(file.read()).digest())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("--stage", action="append", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--previous")
    parser.add_argument("--inputs", nargs="*", default=[])
    split = sys.argv.index("--")
    arguments = parser.parse_args(sys.argv[1:split])
    command = sys.argv[split + 1 :]

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    names = stage_variables(flow_home, arguments.stage, arguments.config)
    values = resolve(command, names)

    digest = hashlib.sha256()
    if arguments.previous:
        with open(arguments.previous, "rb") as file:
            digest.update(file.read())
    for name in names:
        digest.update(f"{name}={values[name]}\n".encode())
        for word in values[name].split():
            if os.path.isfile(word):
                add_file(digest, word)
    for path in arguments.inputs:
        add_file(digest, path)

    # A match means the stage is current. Otherwise the new digest waits
    # beside the stamp until the stage has run.
    current = digest.hexdigest() + "\n"
    if os.path.exists(arguments.stamp):
        with open(arguments.stamp) as file:
            if file.read() == current:
                return 0
    os.makedirs(os.path.dirname(arguments.stamp) or ".", exist_ok=True)
    with open(arguments.stamp + ".new", "w") as file:
        file.write(current)
    return 1


if __name__ == "__main__":
    sys.exit(main())
