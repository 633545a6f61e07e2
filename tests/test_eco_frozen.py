#!/usr/bin/env python3
"""Tests of the ECO's frozen table generator"""

import os
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "eco_frozen.py")
CASES = os.path.join(ROOT, "tests", "eco_frozen")


def run(work, *extra):
    command = [sys.executable, SCRIPT, "--patch", os.path.join(work, "patch.json"), "--swept", os.path.join(work, "swept_cells.txt"),
               "--start", "$build/start.def", "--output", os.path.join(work, "frozen.toml"), *extra]
    return subprocess.run(command, capture_output=True, text=True)


def main():
    failures = 0
    with tempfile.TemporaryDirectory() as work:
        for name in ("patch.json", "swept_cells.txt"):
            shutil.copy(os.path.join(CASES, name), work)

        # Write the table, then find it equal
        result = run(work)
        written = open(os.path.join(work, "frozen.toml")).read()
        checks = [
            ("writes the table", result.returncode == 0),
            ("names the new registers and the swept cells", '"_101_"' in written and "slot_in_order[0]" in written),
            ("bounds the removed cells by the swept count", "figure = \"cells_removed\"\nmax = 3" in written),
            ("bounds the added cells by twice the cones", "figure = \"cells_added\"\nmax = 20" in written),
            ("finds the written table equal", run(work, "--check").returncode == 0),
        ]

        # A table edited by hand must fail the check
        with open(os.path.join(work, "frozen.toml"), "a") as handle:
            handle.write("# edited\n")
        checks.append(("fails on an edited table", run(work, "--check").returncode != 0))

        # A swept list that disagrees with the summary must fail
        with open(os.path.join(work, "swept_cells.txt"), "a") as handle:
            handle.write("_103_\n")
        checks.append(("fails on a swept list longer than the summary says", run(work).returncode != 0))

    for label, passed in checks:
        print(f"{'PASS' if passed else 'FAIL'} {label}")
        failures += not passed
    print(f"{len(checks) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
