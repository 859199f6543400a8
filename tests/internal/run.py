#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parent.parent
CHECK_FILES = [HERE / "kit_cells.sv", HERE / "kabru_internal_checks.sv"]
PROOF = HERE / "one_waiting_block.sby"

# Checks that must judge some cycles, in every run and in some run
EVERY_RUN = ["macro_enable", "gate_open_in_reset", "gate_closed_when_idle", "register_hold", "one_waiting_block",
             "writer_gates_in_reset", "inflight_gates_in_reset", "vector_gates_in_reset", "reduction_gates_in_reset",
             "tile_gates_in_reset", "tile_gate_enable", "ring_gates_in_reset"]
SOME_RUN = ["gate_open_on_cut"]

BUILD_SECONDS = 1800
RUN_SECONDS = 120
PROOF_SECONDS = 600

# MUTANTS
# Survivors of the top's mutant draw, as textual edits of a copy of rtl/. Each
# edit is (file, old text, new text) and must match exactly once. The
# instance-level mutants are narrowed to their instance by a generate index or
# by a parameter that only the mutated instance sets.
BANK_GATE = """      .enable      (cut_valid || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (read_clk)"""

MUTANTS = {
    "3": {
        "text": "kabru_bank_ram.sv:20 'read || write' stuck at 1, g_set[0].g_bank[0].u_bank.enable_q",
        "expect": ["macro_enable"],
        "edits": [
            ("kabru_bank_ram.sv", "module kabru_bank_ram (", "module kabru_bank_ram #(parameter bit STUCK_ENABLE = 1'b0) ("),
            ("kabru_bank_ram.sv", "      enable_q <= read || write;", "      enable_q <= STUCK_ENABLE || read || write;"),
            ("kabru_me.sv", "      kabru_bank_ram u_bank (", "      kabru_bank_ram #(.STUCK_ENABLE(s == 0 && b == 0)) u_bank ("),
        ],
    },
    "16": {
        "text": "kabru_read_path.sv:56 '!rst_n' inverted, u_read_path.g_bank[5].u_gate.enable",
        "expect": ["gate_open_in_reset"],
        "edits": [
            ("kabru_read_path.sv", BANK_GATE, BANK_GATE.replace("(cut_valid || !rst_n)", "(cut_valid || (b == 5 ? rst_n : !rst_n))")),
        ],
    },
    "100": {
        "text": "kabru_read_path.sv:56 '!rst_n' stuck at 1, u_read_path.g_bank[1].u_gate.enable",
        "expect": ["gate_closed_when_idle"],
        "edits": [
            ("kabru_read_path.sv", BANK_GATE, BANK_GATE.replace("(cut_valid || !rst_n)", "(cut_valid || (b == 1 ? 1'b1 : !rst_n))")),
        ],
    },
    # In the drawn netlist the constant 0 that keeps block_slot out of
    # waiting_slot[0] under 'launch && waiting_valid[1]' becomes 1. The later
    # assignment then wins, so the branch loads block_slot.
    "106": {
        "text": "kabru_search_control.sv:71 constant bit inverted under 'launch && waiting_valid[1]', u_search_control.waiting_slot",
        "expect": [],
        "proof": "PASS",
        "edits": [
            ("kabru_search_control.sv", "      waiting_slot[0]  <= waiting_slot[1];", "      waiting_slot[0]  <= block_slot;"),
        ],
    },
}

# Survivors of the tile's control draw. The top instantiates the tile's RTL,
# so each edit acts in all eight tiles.
TILE_MUTANTS = {
    "tile93": {
        "text": "kabru_tile.sv:104 rst_n stuck at 1 in '!rst_n', u_gate_costs.enable",
        "expect": ["tile_gates_in_reset"],
        "edits": [("kabru_tile.sv", ".enable      (sums_valid || !rst_n),", ".enable      (sums_valid || !1'b1),")],
    },
    "tile96": {
        "text": "kabru_tile.sv:56 terms_valid stuck at 1",
        "expect": ["tile_gate_enable"],
        "edits": [
            ("kabru_tile.sv", "      terms_valid     <= 1'b0;", "      terms_valid     <= 1'b1;"),
            ("kabru_tile.sv", "      terms_valid     <= row_valid;", "      terms_valid     <= 1'b1;"),
        ],
    },
    "tile102": {
        "text": "kabru_tile.sv:90 '!rst_n' stuck at 1 in 'row_valid || !rst_n', u_gate_terms.enable",
        "expect": ["tile_gate_enable"],
        "edits": [("kabru_tile.sv", ".enable      (row_valid || !rst_n),", ".enable      (row_valid || 1'b1),")],
    },
    "tile106": {
        "text": "kabru_tile.sv:90 rst_n stuck at 0 in '!rst_n', u_gate_terms.enable",
        "expect": ["tile_gate_enable"],
        "edits": [("kabru_tile.sv", ".enable      (row_valid || !rst_n),", ".enable      (row_valid || !1'b0),")],
    },
    "tile108": {
        "text": "kabru_tile.sv:118 finalists_valid stuck at 1 in 'finalists_valid || !rst_n', u_gate_result.enable",
        "expect": ["tile_gate_enable"],
        "edits": [("kabru_tile.sv", ".enable      (finalists_valid || !rst_n),", ".enable      (1'b1 || !rst_n),")],
    },
}

# Not survivors. Each copy must make its own check fire. The search control
# releases a set to the writer six cycles early, so that a short block may
# close while its predecessor still waits, which the waiting-block check must
# see. The others take the reset term out of one gate's enable.
BROKEN = {
    "release": {
        "text": "kabru_search_control.sv, a set released at count 56 instead of 62",
        "expect": ["one_waiting_block"],
        "proof": "FAIL",
        "edits": [
            ("kabru_search_control.sv",
             """      release_set <= {active_next && count_next == 6'd62 && search_set_next,
                      active_next && count_next == 6'd62 && !search_set_next};""",
             """      release_set <= {active_next && count_next == 6'd56 && search_set_next,
                      active_next && count_next == 6'd56 && !search_set_next};"""),
        ],
    },
    "writer_reset": {
        "text": "kabru_window_writer.sv, no reset term in u_stage_gate's enable",
        "expect": ["writer_gates_in_reset"],
        "edits": [("kabru_window_writer.sv", ".enable      (beat_valid || !rst_n),", ".enable      (beat_valid),")],
    },
    "inflight_reset": {
        "text": "kabru_inflight_queue.sv, no reset term in u_request_gate's enable",
        "expect": ["inflight_gates_in_reset"],
        "edits": [("kabru_inflight_queue.sv", ".enable      (load || !rst_n),", ".enable      (load),")],
    },
    "vector_reset": {
        "text": "kabru_vector_queue.sv, no reset term in the entry gates' enable",
        "expect": ["vector_gates_in_reset"],
        "edits": [("kabru_vector_queue.sv", ".enable      (entry_write || !rst_n),", ".enable      (entry_write),")],
    },
    "reduction_reset": {
        "text": "kabru_reduction.sv, no reset term in u_best_gate's enable",
        "expect": ["reduction_gates_in_reset"],
        "edits": [("kabru_reduction.sv", ".enable      ((pair_valid && take) || !rst_n),", ".enable      (pair_valid && take),")],
    },
    "ring_reset": {
        "text": "kabru_ring_node.sv, no reset term in u_gate_penalty's enable",
        "expect": ["ring_gates_in_reset"],
        "edits": [("kabru_ring_node.sv", ".enable      (penalty_write | !ring_rst_n),", ".enable      (penalty_write),")],
    },
}

EDITS = MUTANTS | TILE_MUTANTS | BROKEN


class CheckError(Exception):
    pass


def run_tool(command, log, timeout, cwd):
    with open(log, "w") as out:
        out.write("cd " + str(cwd) + " && " + " ".join(str(part) for part in command) + "\n")
        out.flush()
        try:
            result = subprocess.run([str(part) for part in command], stdout=out, stderr=subprocess.STDOUT,
                                    timeout=timeout, cwd=cwd)
        except subprocess.TimeoutExpired:
            return "timeout"
        except FileNotFoundError:
            return "missing"
    return result.returncode


# BUILD
def build(design, rtl, folder, threads):
    folder.mkdir(parents=True, exist_ok=True)
    files = [rtl / pathlib.Path(name).name if name.startswith("rtl/") else ROOT / name
             for name in dict.fromkeys(design["files"])]
    files += CHECK_FILES
    files += [ROOT / name for name in design["bench"]["files"]]
    includes = [f"-I{ROOT / name}" for name in design.get("inc", []) + design["bench"].get("inc", [])]
    defines = [f"-D{name}" for name in design.get("defines", []) + design["bench"].get("defines", [])]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise CheckError(f"missing sources: {' '.join(missing)}")
    binary = folder / "obj" / "bench"
    binary.unlink(missing_ok=True)
    command = ["verilator", "--binary", "--timing", "--timescale", design["bench"].get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "--x-initial", "unique", "--x-assign", "unique",
               "-j", str(threads), "--Mdir", folder / "obj", "--top-module", design["bench"]["top"], "-o", "bench",
               *includes, *defines, *files]
    started = time.monotonic()
    status = run_tool(command, folder / "build.log", BUILD_SECONDS, ROOT)
    if status == "missing":
        raise CheckError("verilator not found")
    if status == "timeout":
        raise CheckError(f"build timed out after {BUILD_SECONDS} s, see {folder / 'build.log'}")
    if status or not binary.is_file():
        raise CheckError(f"build failed with {status}, see {folder / 'build.log'}")
    return binary, time.monotonic() - started


# RUNS
def judge(log):
    lines = log.read_text(errors="replace").splitlines()
    checks = [line for line in lines if line.startswith("CHECK ")]
    bench = [line.strip() for line in lines[1:] if not line.startswith("CHECK ") and not line.startswith("- ") and line.strip()]
    problems = []
    if not bench or bench[-1] != "BENCH PASS":
        problems.append("last bench line is not BENCH PASS")
    if any("BENCH FAIL" in line or line.startswith("%Error") or "Assertion failed" in line for line in bench):
        problems.append("bench reported an error")
    if "CHECK ARMED" not in checks:
        problems.append("checks not armed")
    seen = {}
    fired = {}
    for line in checks:
        match = re.fullmatch(r"CHECK SUMMARY (\w+) seen (\d+) fired (\d+)", line)
        if match:
            seen[match[1]] = int(match[2])
            fired[match[1]] = int(match[3])
    failures = [line for line in checks if line.startswith("CHECK FAIL ")]
    if failures and not any(fired.values()):
        problems.append("failure lines without a summary")
    for name in EVERY_RUN:
        if not seen.get(name):
            problems.append(f"check {name} never looked")
    return problems, {name: count for name, count in fired.items() if count}, seen, failures


def run_all(design, binary, folder, label, runs):
    period = design["clocks"][0]["period_ns"]
    results = []
    for plusargs in runs:
        name = ",".join(part.lstrip("+") for part in plusargs.split())
        log = folder / f"run.{name}.log"
        command = [binary, "+verilator+seed+1", *plusargs.split(), f"+period_ns={period:g}"]
        started = time.monotonic()
        status = run_tool(command, log, RUN_SECONDS, ROOT)
        seconds = time.monotonic() - started
        if status in ("timeout", "missing"):
            problems, fired, seen, failures = [f"run {status}"], {}, {}, []
        else:
            problems, fired, seen, failures = judge(log)
            if status:
                problems.append(f"exit status {status}")
        passed = not problems and not fired
        results.append({"name": name, "passed": passed, "problems": problems, "fired": fired, "seen": seen,
                        "failures": failures, "log": log})
        verdict = "PASS" if passed else "FAIL"
        detail = "; ".join(problems + [f"{check} fired {count}" for check, count in fired.items()])
        print(f"{label} {name}: {verdict} {seconds:.1f} s{(' (' + detail + ')') if detail else ''}", flush=True)
    return results


# PROOF
# The proof reads its RTL from the folder given, so that a copy can be proved
# like the design. Each task of the script is run on its own.
def prove(rtl, folder):
    folder.mkdir(parents=True, exist_ok=True)
    script = folder / PROOF.name
    text = PROOF.read_text()
    if "../../rtl/" not in text:
        return {"prove": "ERROR (no RTL paths in the script)", "cover": "ERROR (no RTL paths in the script)"}
    script.write_text(text.replace("../../rtl/", f"{rtl}/"))
    verdicts = {}
    for task in ("prove", "cover"):
        work = folder / f"proof_{task}"
        log = folder / f"proof_{task}.log"
        status = run_tool(["sby", "-f", "-d", work, script, task], log, PROOF_SECONDS, HERE)
        done = [line for line in log.read_text(errors="replace").splitlines() if " DONE (" in line]
        if status in ("timeout", "missing"):
            verdicts[task] = f"ERROR ({status})"
        elif not done:
            verdicts[task] = f"ERROR (exit {status}, no verdict)"
        else:
            verdicts[task] = re.search(r"DONE \((\w+)", done[-1])[1]
    return verdicts


def apply_mutant(number, folder):
    rtl = folder / "rtl"
    if rtl.exists():
        shutil.rmtree(rtl)
    shutil.copytree(ROOT / "rtl", rtl)
    for file, old, new in EDITS[number]["edits"]:
        path = rtl / file
        text = path.read_text()
        if text.count(old) != 1:
            raise CheckError(f"mutant {number}: the text to edit occurs {text.count(old)} times in {file}")
        path.write_text(text.replace(old, new))
    return rtl


def main():
    parser = argparse.ArgumentParser(description="kabru_me's bench with checks bound inside the design.")
    parser.add_argument("--build", required=True, help="folder for builds and logs")
    parser.add_argument("--mutants", action="store_true", help="also build each survivor mutant and require a check to catch it")
    parser.add_argument("--only", nargs="*", choices=list(EDITS),
                        help="mutants to try, or bad copies that a named check must catch")
    parser.add_argument("--runs", nargs="+", help="plusargs entries to run in place of the bench's own")
    parser.add_argument("--threads", type=int, default=4, help="Verilator build threads")
    arguments = parser.parse_args()

    folder = pathlib.Path(arguments.build).resolve()
    design = json.loads((ROOT / "design.json").read_text())
    runs = arguments.runs or design["bench"]["plusargs"]
    started = time.monotonic()
    failed = False

    # DESIGN AS IT STANDS
    try:
        binary, seconds = build(design, ROOT / "rtl", folder / "rtl", arguments.threads)
        print(f"rtl: built in {seconds:.0f} s", flush=True)
        results = run_all(design, binary, folder / "rtl", "rtl", runs)
    except CheckError as error:
        print(f"rtl: FAIL {error}")
        return 1
    for name in SOME_RUN:
        if not any(result["seen"].get(name) for result in results):
            print(f"rtl: FAIL check {name} never looked in any run")
            failed = True
    verdicts = prove(ROOT / "rtl", folder / "rtl")
    for task, verdict in verdicts.items():
        print(f"rtl: proof one_waiting_block, {task}: {verdict}", flush=True)
    failed = failed or any(verdict != "PASS" for verdict in verdicts.values())
    bad = [result for result in results if not result["passed"]]
    for result in bad:
        for line in result["failures"]:
            print(f"  {line}")
    print(f"rtl: {len(results) - len(bad)} of {len(results)} runs pass", flush=True)
    failed = failed or bool(bad)

    # SURVIVOR MUTANTS
    if arguments.mutants or arguments.only:
        for number in arguments.only or list(MUTANTS | TILE_MUTANTS):
            label = f"mutant {number}"
            print(f"{label}: {EDITS[number]['text']}", flush=True)
            try:
                rtl = apply_mutant(number, folder / f"mutant_{number}")
                binary, seconds = build(design, rtl, folder / f"mutant_{number}", arguments.threads)
                print(f"{label}: built in {seconds:.0f} s", flush=True)
                results = run_all(design, binary, folder / f"mutant_{number}", label, runs)
            except CheckError as error:
                print(f"{label}: FAIL {error}")
                failed = True
                continue

            # A mutant counts as caught only where a check fired, not where the
            # bench itself failed or a run could not finish.
            caught = [result for result in results if result["fired"]]
            other = [result for result in results if not result["fired"] and result["problems"]]
            checks = sorted({check for result in caught for check in result["fired"]})
            missing = [check for check in EDITS[number]["expect"] if check not in checks]
            if caught:
                print(f"{label}: CAUGHT in {len(caught)} of {len(results)} runs by {', '.join(checks)}")
            else:
                print(f"{label}: NOT CAUGHT, no check fired in {len(results)} runs")
                failed = True
            if missing:
                print(f"{label}: FAIL {', '.join(missing)} never fired")
                failed = True
            if other:
                print(f"{label}: {len(other)} runs failed without a check firing: {', '.join(result['name'] for result in other)}")

            # A copy that the proof covers must give the expected verdict.
            if "proof" in EDITS[number]:
                verdict = prove(rtl, folder / f"mutant_{number}")["prove"]
                expected = EDITS[number]["proof"]
                print(f"{label}: proof one_waiting_block {verdict}, {expected} expected", flush=True)
                failed = failed or verdict != expected

    print(f"internal checks: {'FAIL' if failed else 'PASS'} in {time.monotonic() - started:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
