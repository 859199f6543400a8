#!/usr/bin/env python3
"""Run the hand-off check on a good pack and on copies of it with one defect each, which it must refuse."""

import argparse
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
DESIGNS = ("kabru_tile", "kabru_me")


# DEFECTS
def rename_pin(folder):
    lef = folder / "kabru_me" / "kabru_me.lef"
    text = lef.read_text()
    lef.unlink()
    lef.write_text(text.replace("PIN vec_ready\n", "PIN vec_ready_n\n").replace("END vec_ready\n", "END vec_ready_n\n"))


def move_pin(folder):
    lef = folder / "kabru_me" / "kabru_me.lef"
    text = lef.read_text()
    lef.unlink()
    block = re.search(r"  PIN clk\n.*?  END clk\n", text, re.S).group(0)
    moved = re.sub(r"RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;",
                   lambda found: f"RECT  {float(found.group(1)) + 2:g} {found.group(2)} {float(found.group(3)) + 2:g} {found.group(4)} ;", block)
    lef.write_text(text.replace(block, moved))


def resize_outline(folder):
    lef = folder / "kabru_me" / "kabru_me.lef"
    text = lef.read_text()
    lef.unlink()
    lef.write_text(text.replace("SIZE 600 BY 267.3 ;", "SIZE 600 BY 266.4 ;"))


def rename_top_cell(folder):
    import klayout.db as db

    gds = folder / "kabru_me" / "kabru_me.gds"
    layout = db.Layout()
    layout.read(str(gds))
    layout.rename_cell(layout.cell("kabru_me").cell_index(), "kabru_me_old")
    gds.unlink()
    layout.write(str(gds))


def turn_mode(folder):
    sdc = folder / "kabru_me" / "kabru_me_func.sdc"
    text = sdc.read_text()
    sdc.unlink()
    sdc.write_text(text.replace("set_case_analysis 0 [get_ports {scan_en}]", "set_case_analysis 1 [get_ports {scan_en}]"))


def drop_spef(folder):
    (folder / "kabru_tile" / "kabru_tile.spef").unlink()


def cut_liberty(folder):
    liberty = folder / "kabru_me" / "kabru_me_shift_typical.lib"
    text = liberty.read_text()
    liberty.unlink()
    liberty.write_text(text[: len(text) // 2])


def drop_mode_liberty(folder):
    (folder / "kabru_me" / "kabru_me_shift_fast.lib").unlink()


def leave_corner_liberty(folder):
    (folder / "kabru_me" / "kabru_me_slow.lib").symlink_to((folder / "kabru_me" / "kabru_me_func_slow.lib").resolve())


# Each case: its defect and a line that the check must print about it.
CASES = {
    "lef_pin_renamed": (rename_pin, r"handoff_read: FAIL kabru_me: \d+ LEF pins not in kabru_me_func_slow\.lib: .*\bvec_ready_n\b"),
    "lef_pin_moved": (move_pin, r"handoff_gds: FAIL kabru_me GDS: 1 of \d+ pins have no label inside their LEF shape: \['clk'\]"),
    "lef_size": (resize_outline, r"handoff_gds: FAIL kabru_me GDS: bounding box 600.000 x 267.300 um .* LEF SIZE 600 BY 266.4"),
    "gds_top_cell": (rename_top_cell, r"handoff_gds: FAIL kabru_me GDS: top cell kabru_me_old"),
    "sdc_mode": (turn_mode, r"handoff_gds: FAIL kabru_me SDC func: scan_en not held at 0"),
    "spef_missing": (drop_spef, r"handoff_gds: FAIL kabru_tile files missing or empty: .*kabru_tile.spef"),
    "liberty_cut": (cut_liberty, r"handoff_read: FAIL .*kabru_me_shift_typical\.lib does not read"),
    "liberty_mode_missing": (drop_mode_liberty, r"handoff_gds: FAIL kabru_me files missing or empty: .*kabru_me_shift_fast\.lib"),
    "liberty_by_corner": (leave_corner_liberty, r"handoff_gds: FAIL kabru_me Liberty: files by corner alone beside those by mode: kabru_me_slow\.lib"),
}


def check(handoff, build):
    command = ["make", "--no-print-directory", "-C", str(ROOT), "handoff-check", f"HANDOFF={handoff}", f"BUILD={build}", "NUM_CORES=1"]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    return result.returncode, result.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--good", type=pathlib.Path, required=True, help="a hand-off folder that passes the check")
    parser.add_argument("--work", type=pathlib.Path, required=True, help="scratch folder for the bad packs and the check's logs")
    parser.add_argument("cases", nargs="*", default=list(CASES))
    arguments = parser.parse_args()
    build = arguments.work / "build"

    passed = 0
    failed = 0

    # GOOD PACK
    status, output = check(arguments.good.resolve(), build)
    (arguments.work / "good.log").parent.mkdir(parents=True, exist_ok=True)
    (arguments.work / "good.log").write_text(output)
    if status == 0:
        passed += 1
        print("good pack: pass")
    else:
        failed += 1
        print(f"good pack: FAIL, the check refused it (exit {status}), see {arguments.work / 'good.log'}")

    # BAD PACKS
    for name in arguments.cases:
        defect, expected = CASES[name]
        folder = arguments.work / name
        shutil.rmtree(folder, ignore_errors=True)
        for design in DESIGNS:
            (folder / design).mkdir(parents=True)
            for source in (arguments.good / design).iterdir():
                if source.is_file():
                    (folder / design / source.name).symlink_to(source.resolve())
        defect(folder)

        status, output = check(folder.resolve(), build)
        (arguments.work / f"{name}.log").write_text(output)
        line = next((line for line in output.splitlines() if re.search(expected, line)), None)
        if status != 0 and line:
            passed += 1
            print(f"{name}: refused as expected: {line.strip()[:160]}")
        else:
            failed += 1
            print(f"{name}: FAIL, exit {status}, {'the expected line' if line else 'no line'} matching {expected!r}, "
                  f"see {arguments.work / (name + '.log')}")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
