#!/usr/bin/env python3
import argparse
import json
import os
import pathlib
import re
import subprocess
import sys
import time

KEY = "four_state_sim"
CHECKS = pathlib.Path(__file__).resolve().parent
CELL_MODELS = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"


class CheckError(Exception):
    pass


def run(command, log, timeout, cwd):
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}")
        except FileNotFoundError:
            raise CheckError(f"{command[0]} not found")
    if result.returncode:
        raise CheckError(f"{command[0]} exited with {result.returncode}, see {log}")


def check(arguments):
    root = pathlib.Path(arguments.root).resolve()
    work = pathlib.Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    for stale in ("compile.log", "simulate.log"):
        (work / stale).unlink(missing_ok=True)

    # SOURCES
    design = json.loads((root / "design.json").read_text())
    if design["top"] != "kabru_me":
        raise CheckError(f"design.json names top {design['top']}, the testbench drives kabru_me")
    files = list(dict.fromkeys(design["files"]))
    files += [name for name in design["bench"]["files"] if not name.startswith("tb/")]
    missing = [name for name in files if not (root / name).is_file()]
    if missing:
        raise CheckError(f"missing sources: {' '.join(missing)}")

    # The RTL names the LVT clock gate, and the kit models RVT cells only, so
    # a run-time copy of the sequential models takes the LVT names.
    sequential = next(CELL_MODELS.glob("asap7sc7p5t_SEQ_*.v"), None)
    if sequential is None:
        raise CheckError(f"no sequential cell models under {CELL_MODELS}")
    renamed = work / sequential.name.replace("RVT", "LVT")
    renamed.write_text(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_L", sequential.read_text()))

    # The read path's copy buffers are RVT buffers of the kit.
    buffers = next(CELL_MODELS.glob("asap7sc7p5t_INVBUF_RVT_*.v"), None)
    if buffers is None:
        raise CheckError(f"no buffer cell models under {CELL_MODELS}")

    # SIMULATION
    sources = [str(root / name) for name in files] + [str(renamed), str(buffers), str(CHECKS / "four_state_tb.sv")]
    started = time.monotonic()
    run(["iverilog", "-g2012", "-o", "four_state.vvp", "-s", "four_state_tb"] + sources,
        work / "compile.log", arguments.timeout, work)
    run(["vvp", "-n", "four_state.vvp"], work / "simulate.log", arguments.timeout, work)
    seconds = time.monotonic() - started

    # VERDICT
    results = re.findall(r"^FOUR STATE (PASS|FAIL): (.*)$", (work / "simulate.log").read_text(), re.M)
    if len(results) != 1:
        raise CheckError(f"simulate.log holds {len(results)} result lines, see {work / 'simulate.log'}")
    verdict, text = results[0]
    if verdict != "PASS":
        raise CheckError(f"{text}, {seconds:.0f} s")
    return f"{text}, {seconds:.0f} s"


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation of kabru_me's control outputs after reset.")
    parser.add_argument("--root", default=CHECKS.parent, help="folder that holds design.json")
    parser.add_argument("--work", required=True, help="folder for the run's files")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each tool")
    arguments = parser.parse_args()
    try:
        summary = check(arguments)
    except CheckError as error:
        print(f"{KEY}: FAIL {error}")
        return 1
    except Exception as error:
        print(f"{KEY}: FAIL {type(error).__name__}: {error}")
        return 1
    print(f"{KEY}: PASS {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
