#!/usr/bin/env python3
"""Print a sign-off mode's SDC and variables and the port drivers and loads of a configuration, as Tcl lists."""

import argparse
import pathlib
import re
import sys
import tomllib

SAFE = re.compile(r"^[^{}\\\s]+$")


def tcl_list(words):
    for word in words:
        if not SAFE.match(word):
            sys.exit(f"signoff_settings: cannot quote '{word}' for Tcl")
    return "{" + " ".join(words) + "}"


def entries(root, path, seen):
    if path in seen:
        sys.exit(f"signoff_settings: {path} is included twice")
    seen.add(path)
    with open(path, "rb") as stream:
        config = tomllib.load(stream)
    includes = config.get("include", [])
    if isinstance(includes, str):
        includes = [includes]
    ports = []
    modes = []
    for include in includes:
        more_ports, more_modes = entries(root, root / include, seen)
        ports += more_ports
        modes += more_modes
    ports += config.get("timing", {}).get("port", [])
    modes += config.get("mode", [])
    return ports, modes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config", type=pathlib.Path, help="signoff/NAME.toml")
    parser.add_argument("mode")
    parser.add_argument("--root", type=pathlib.Path, help="the project's root (default: the configuration's folder's parent)")
    arguments = parser.parse_args()
    config = arguments.config.resolve()
    root = arguments.root.resolve() if arguments.root else config.parent.parent

    ports, modes = entries(root, config, set())

    # MODE
    named = [mode for mode in modes if mode.get("name") == arguments.mode]
    if len(named) != 1:
        sys.exit(f"signoff_settings: {len(named)} modes named {arguments.mode} in {config}")
    mode = named[0]
    files = [str((root / name).resolve()) for name in mode.get("sdc", [])]
    variables = [str(word) for pair in mode.get("vars", {}).items() for word in pair]
    print("mode", arguments.mode, "sdc", tcl_list(files), "vars", tcl_list(variables))

    # DRIVERS AND LOADS
    # In file order, includes first, since the first entry that matches binds.
    count = 0
    for entry in ports:
        names = entry.get("name", [])
        if isinstance(names, str):
            names = [names]
        for key in ("driver", "load_ff"):
            if key in entry:
                print("port", tcl_list(names), tcl_list(entry.get("modes", [])), key, entry[key])
                count += 1
    if not count:
        sys.exit(f"signoff_settings: no [[timing.port]] entry with a driver or load_ff in {config}")


if __name__ == "__main__":
    main()
