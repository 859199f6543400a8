#!/usr/bin/env python3
"""Run the view side of the port check on copies of the engine's Liberty with one defect each, which it must refuse."""

import argparse
import os
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]


# DEFECTS
def pin_block(text, name):
    start = text.index(f'    pin("{name}") {{\n')
    end = text.index("\n    }\n", start) + len("\n    }\n")
    return start, end


def drop_arcs(text):
    start, end = pin_block(text, "req_ready")
    block = re.sub(r"      timing\(\) \{\n.*?\n      \}\n", "", text[start:end], flags=re.S)
    return text[:start] + block + text[end:]


def rename_pin(text):
    return text.replace('    pin("vec_ready") {\n', '    pin("vec_ready_n") {\n')


def slow_output(text):
    start, end = pin_block(text, "vec_valid")
    block = re.sub(r"(cell_(?:rise|fall)\(view_delay\) \{\n\s*values\()(.*?)(\);)",
                   lambda found: found.group(1) + re.sub(r"-?\d+\.\d+", lambda number: f"{float(number.group(0)) + 100:.3f}",
                                                         found.group(2)) + found.group(3),
                   text[start:end], flags=re.S)
    return text[:start] + block + text[end:]


# Each case: its defect and a line that the check must print about it.
CASES = {
    "arcs_dropped": (drop_arcs, r"^unmatched: req_ready \w+: flat timing only"),
    "pin_renamed": (rename_pin, r"FAIL 1 ports of the netlist are no pins of .*, first vec_ready$"),
    "output_slower": (slow_output, r"^\s+\+1\d\d\.\d+\s+vec_valid late_delay_"),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", type=pathlib.Path, required=True, help="the reports folder of a port check run")
    parser.add_argument("--views", type=pathlib.Path, required=True, help="the folder of the views that it compared")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corner", default="slow")
    parser.add_argument("--work", type=pathlib.Path, required=True, help="scratch folder for the bad views and the check's logs")
    parser.add_argument("cases", nargs="*", default=list(CASES))
    arguments = parser.parse_args()

    run = f"port_views_{arguments.mode}_{arguments.corner}"
    flat_table = arguments.reports / f"{run}.flat.tsv"
    sources = next(line.split("\t")[1:] for line in flat_table.read_text().splitlines() if line.startswith("sources\t"))
    view = arguments.views / f"kabru_me_{arguments.corner}.lib"
    good = view.read_text()

    passed = 0
    failed = 0
    for name in arguments.cases:
        defect, expected = CASES[name]
        folder = (arguments.work / name).resolve()
        shutil.rmtree(folder, ignore_errors=True)
        (folder / "views").mkdir(parents=True)
        (folder / "reports").mkdir()
        for suffix in (".flat.tsv", ".sdc"):
            shutil.copy2(arguments.reports / f"{run}{suffix}", folder / "reports")
        bad = defect(good)
        if bad == good:
            sys.exit(f"{name}: the defect changed nothing in {view}")
        (folder / "views" / view.name).write_text(bad)

        command = ["make", "--no-print-directory", "-f", f"{os.environ.get('FLOW_HOME', '/opt/orfs/flow')}/Makefile",
                   f"DESIGN_CONFIG={ROOT}/flow/top/config.mk", f"WORK_HOME={folder}", f"RESULTS_DIR={sources[0]}",
                   f"LOG_DIR={folder}/logs", f"REPORTS_DIR={folder}/reports", f"OBJECTS_DIR={folder}/objects", "NUM_CORES=1",
                   "run", f"RUN_SCRIPT={ROOT}/checks/port_views.tcl", f"RUN_LOG_NAME_STEM=check_port_views_view_{name}",
                   f"OPENROAD_EXE={shutil.which('sta')}", f"TILE_RESULTS_DIR={sources[1]}", f"PORT_VIEWS_DIR={folder}/views",
                   "PORT_TIMING=view", f"FLAT_MODE={arguments.mode}", f"FLAT_CORNER={arguments.corner}"]
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        (arguments.work / f"{name}.log").write_text(result.stdout)
        line = next((line for line in result.stdout.splitlines() if re.search(expected, line)), None)
        if result.returncode != 0 and line:
            passed += 1
            print(f"{name}: refused as expected: {line.strip()[:160]}")
        else:
            failed += 1
            print(f"{name}: FAIL, exit {result.returncode}, {'the expected line' if line else 'no line'} matching {expected!r}, "
                  f"see {arguments.work / (name + '.log')}")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
