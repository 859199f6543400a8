#!/usr/bin/env python3
"""Run the top's floorplan check on a good database and on copies of it with one defect each, which it must refuse."""

import argparse
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
CHECK = ROOT / "flow" / "top" / "check_floorplan.tcl"


# DEFECTS
# Each is a few database edits. A fixed macro must be released before it
# can be moved or turned, and is fixed again afterwards. The instance's box
# follows it, so its corner is read first.
TURN = """
set inst [[ord::get_db_block] findInst {{{name}}}]
set x [[$inst getBBox] xMin]
set y [[$inst getBBox] yMin]
$inst setPlacementStatus PLACED
$inst setOrient {orient}
$inst setLocation $x $y
$inst setPlacementStatus FIRM
"""

MOVE = """
set inst [[ord::get_db_block] findInst {{{name}}}]
set x [[$inst getBBox] xMin]
set y [[$inst getBBox] yMin]
$inst setPlacementStatus PLACED
$inst setLocation [expr {{{x}}}] [expr {{{y}}}]
$inst setPlacementStatus FIRM
"""

PIN = "place_pin -pin_name {name} -layer {layer} -location {{{x} {y}}} -pin_size {{{size}}} -force_to_die_boundary\n"

# Each case: its edits, a line that the check must print about them, and a
# setting that replaces the top's own, if any.
CASES = {
    "tile_turned": (
        TURN.format(name="u_tile_5", orient="R0"),
        r"FAIL tile orientation: .*u_tile_5 R0 in the north row",
        None,
    ),
    "bank_not_mirrored": (
        TURN.format(name=r"g_set\[0\].g_bank\[3\].u_bank.u_ram", orient="R0"),
        r"FAIL bank pairs: .*bank 3: orientations R0, R0, pins west and west$",
        None,
    ),
    "macro_in_column": (
        MOVE.format(name="u_field_2.u_ram", x="[ord::microns_to_dbu 292.0]", y="$y"),
        r"FAIL rotator column: .*u_field_2.u_ram at 292.000 to 308.720 um",
        None,
    ),
    "channel_widened": (
        MOVE.format(name="u_tile_3", x="$x + [ord::microns_to_dbu 1.0]", y="$y"),
        r"FAIL tile channels: .*u_tile_2 to u_tile_3 12.880 um",
        None,
    ),
    "pin_wrong_edge": (
        PIN.format(name="win_tvalid", layer="M4", x=600, y=133.16, size="0.24 0.024"),
        r"FAIL pin sides: .*win_tvalid on east",
        None,
    ),
    "pin_low_layer": (
        PIN.format(name="scan_en", layer="M1", x=47.916, y=0, size="0.024 0.24"),
        r"FAIL pin layers: .*scan_en on M1 at the south edge",
        None,
    ),
    "routing_raised": (
        "",
        r"FAIL routing layers: M2 to M8, wanted M7",
        "export MAX_ROUTING_LAYER = M8",
    ),
}


def openroad(script, environment, log):
    command = ["openroad", "-exit", "-no_splash", "-no_init", str(script)]
    try:
        result = subprocess.run(command, cwd=ROOT, env={**os.environ, **environment}, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=600)
        status, output = result.returncode, result.stdout
    except subprocess.TimeoutExpired:
        status, output = "time-out", ""
    log.write_text(output)
    return status, output


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--good", type=pathlib.Path, default=ROOT / "build" / "kabru_me" / "results" / "3_2_place_iop.odb",
                        help="a database after pin placement that passes the check")
    parser.add_argument("--work", type=pathlib.Path, required=True, help="scratch folder for the bad copies and the logs")
    parser.add_argument("cases", nargs="*", default=list(CASES))
    arguments = parser.parse_args()
    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    good = arguments.good.resolve()

    passed = 0
    failed = 0

    # GOOD DATABASE
    status, output = openroad(CHECK, {"CHECK_ODB": str(good)}, work / "good.log")
    if status == 0 and re.search(r"^\d+ passed, 0 failed$", output, re.M):
        passed += 1
        print("good database: pass")
    else:
        failed += 1
        print(f"good database: FAIL, the check refused it (exit {status}), see {work / 'good.log'}")

    # BAD COPIES
    for name in arguments.cases:
        edits, expected, setting = CASES[name]
        database = work / f"{name}.odb"
        environment = {"CHECK_ODB": str(good)}
        if edits:
            script = work / f"{name}.tcl"
            script.write_text(f"read_db {{{good}}}\n{edits}write_db {{{database}}}\n")
            status, _ = openroad(script, {}, work / f"{name}.edit.log")
            if status != 0 or not database.is_file():
                failed += 1
                print(f"{name}: FAIL, the copy was not written (exit {status}), see {work / (name + '.edit.log')}")
                continue
            environment["CHECK_ODB"] = str(database)
        if setting:
            config = work / f"{name}.mk"
            config.write_text(f"include {ROOT / 'flow' / 'top' / 'config.mk'}\n{setting}\n")
            environment["CHECK_CONFIG"] = str(config)

        status, output = openroad(CHECK, environment, work / f"{name}.log")
        line = next((line for line in output.splitlines() if re.search(expected, line)), None)
        if status == 1 and line:
            passed += 1
            print(f"{name}: refused as expected: {line.strip()[:200]}")
        else:
            failed += 1
            print(f"{name}: FAIL, exit {status}, {'the expected line' if line else 'no line'} matching {expected!r}, "
                  f"see {work / (name + '.log')}")
        database.unlink(missing_ok=True)

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
