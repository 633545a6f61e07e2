#!/usr/bin/env python3
"""Tests of the IR drop budget across both levels"""

import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "ir_budget"


def run(top_report):
    with tempfile.TemporaryDirectory() as folder:
        command = [sys.executable, str(ROOT / "scripts/ir_budget.py"), "--summary", str(Path(folder) / "summary.txt"),
                   "--run", "shakuhachi_bank", "SS", str(CASES / "bank_SS.json"),
                   "--run", "shakuhachi", "SS", str(CASES / top_report)]
        result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout.strip())
    return result.returncode


def main():
    failures = 0
    for case, expected in (("top_SS.json", 0), ("top_SS_over.json", 1), ("top_SS_wrong_corner.json", 1),
                           ("top_SS_unread.json", 1), ("top_SS_no_vss.json", 1), ("absent.json", 1)):
        print(f"test: {case}, expecting exit {expected}")
        status = run(case)
        if status != expected:
            print(f"FAIL {case}: exit {status}, expected {expected}")
            failures += 1
    print("IR budget tests: " + ("PASS" if failures == 0 else f"FAIL, {failures} cases"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
