#!/usr/bin/env python3
"""Check that every committed testbench case matches a fresh generation byte for byte."""

import pathlib
import sys
import tempfile

CASES_ROOT = pathlib.Path(__file__).resolve().parent / "cases"
sys.path.insert(0, str(CASES_ROOT))
sys.dont_write_bytecode = True


def differences(committed, fresh):
    if not committed.is_dir():
        return ["folder missing"]

    expected = {path.name for path in fresh.iterdir()}
    present = {path.name for path in committed.iterdir()}
    problems = [f"{name} missing" for name in sorted(expected - present)]
    problems += [f"{name} not generated" for name in sorted(present - expected)]
    problems += [
        f"{name} differs"
        for name in sorted(expected & present)
        if (committed / name).read_bytes() != (fresh / name).read_bytes()
    ]
    return problems


def main():
    try:
        import generate
    except Exception as error:
        print(f"generate.py cannot be loaded: {error!r}")
        print("0 passed, 1 failed")
        return 1

    passed = 0
    failed = 0
    with tempfile.TemporaryDirectory() as scratch:
        for name in generate.CASES:
            fresh = pathlib.Path(scratch) / name
            try:
                generate.generate_case(name, fresh)
                problems = differences(CASES_ROOT / name, fresh)
            except Exception as error:
                problems = [f"generation failed: {error!r}"]

            if problems:
                failed += 1
                print(f"{name:<10} FAIL  {', '.join(problems)}")
            else:
                passed += 1
                print(f"{name:<10} pass")

    # case folders that the generator no longer makes
    # The hand-off read check's netlist, the bad inputs of the hand-off
    # and floorplan checks, and the tile view load test are written by hand.
    hand_written = {"__pycache__", "census", "handoff", "floorplan", "views"}
    for folder in sorted(CASES_ROOT.iterdir()):
        if folder.is_dir() and folder.name not in generate.CASES and folder.name not in hand_written:
            failed += 1
            print(f"{folder.name:<10} FAIL  not made by generate.py")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
