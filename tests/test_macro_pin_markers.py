#!/usr/bin/env python3
"""Tests of the SRAM supply pin marker check"""

import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "macro_pin_markers"
LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef/fakeregfile_64x64.lef"


def run(folder):
    command = [sys.executable, str(ROOT / "scripts/check_macro_pin_markers.py"), "--drc", str(CASES / folder),
               "--top-def", str(CASES / "top.def"), "--bank-def", str(CASES / "bank.def"), "--sram-lef", str(LEF)]
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout.strip())
    return result.returncode


def main():
    if not LEF.is_file():
        print(f"macro pin marker tests: FAIL, no SRAM LEF at {LEF}")
        sys.exit(1)
    failures = 0
    for folder, expected in (("good", 0), ("bad", 1), ("cut", 1), ("absent", 1), ("no_list", 1), ("not_in_windows", 1)):
        print(f"test: {folder}, expecting exit {expected}")
        status = run(folder)
        if status != expected:
            print(f"FAIL {folder}: exit {status}, expected {expected}")
            failures += 1
    print("macro pin marker tests: " + ("PASS" if failures == 0 else f"FAIL, {failures} cases"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
