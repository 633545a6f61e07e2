#!/usr/bin/env python3
"""Tests of the cell count report"""

import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cell_report"


def run(bank_def, top_synth="top_synth.v"):
    with tempfile.TemporaryDirectory() as folder:
        summary = Path(folder) / "summary.txt"
        command = [sys.executable, str(ROOT / "scripts/cell_report.py"),
                   "--bank", str(CASES / "bank_synth.v"), str(CASES / "bank_routed.v"), str(CASES / bank_def),
                   "--top", str(CASES / top_synth), str(CASES / "top_routed.v"), str(CASES / "top_routed.def"),
                   "--plan", "10", "--summary", str(summary)]
        result = subprocess.run(command, capture_output=True, text=True)
        print(result.stdout.strip())
        text = summary.read_text() if summary.exists() else ""
    return result.returncode, text


def main():
    failures = 0

    # count the good case by hand: 2 and 3 logic cells a bank, 1 at the top
    print("test: good, expecting exit 0 and the hand counts")
    status, text = run("bank_routed.def")
    expected = ["synthesized cells", "2", "1", "5"]
    line = next((row for row in text.splitlines() if row.startswith("synthesized cells")), "")
    placed = next((row for row in text.splitlines() if row.startswith("placed logic")), "")
    if status != 0 or line.split()[-3:] != expected[1:] or placed.split()[-3:] != ["3", "1", "7"]:
        print(f"FAIL good: exit {status}, rows '{line}' and '{placed}'")
        failures += 1

    # the bank's added cell is a hold buffer, so each bank copy adds one
    hold = next((row for row in text.splitlines() if row.strip().startswith("hold buffers")), "")
    if hold.split()[-3:] != ["1", "0", "2"]:
        print(f"FAIL good: hold buffer row '{hold}'")
        failures += 1

    for case, bank_def, top_synth in (("miscounted", "bank_miscounted.def", "top_synth.v"),
                                      ("no components", "bank_no_components.def", "top_synth.v"),
                                      ("lost cell", "bank_lost_cell.def", "top_synth.v"),
                                      ("missing file", "bank_routed.def", "absent.v")):
        print(f"test: {case}, expecting exit 1")
        status, _ = run(bank_def, top_synth)
        if status != 1:
            print(f"FAIL {case}: exit {status}, expected 1")
            failures += 1

    print("cell report tests: " + ("PASS" if failures == 0 else f"FAIL, {failures} cases"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
