#!/usr/bin/env python3
"""Floorplan script tests"""

import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "flow" / "floorplan.py"
BANK_AREA = "3422.9"
TOP_AREA = "1553.2"


def run(out, bank_area):
    command = [sys.executable, str(SCRIPT), "--bank-cell-area", bank_area, "--top-cell-area", TOP_AREA, "--out", str(out)]
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout + result.stderr, end="")
    return result


def settings_copy(folder):
    for level in ("shakuhachi", "shakuhachi_bank"):
        (folder / level).mkdir()
        for name in ("config.mk", "floorplan.mk"):
            shutil.copy(ROOT / "flow" / level / name, folder / level / name)


def test_committed_outline():
    print("test: the committed bank and cell areas give the committed top settings")
    with tempfile.TemporaryDirectory() as name:
        folder = Path(name)
        settings_copy(folder)
        bank_before = (folder / "shakuhachi_bank" / "floorplan.mk").read_text()
        result = run(folder, BANK_AREA)
        assert result.returncode == 0
        assert (folder / "shakuhachi" / "floorplan.mk").read_text() == \
            (ROOT / "flow" / "shakuhachi" / "floorplan.mk").read_text()
        assert (folder / "shakuhachi_bank" / "floorplan.mk").read_text() == bank_before
        assert "spine need pins      23.760 um  <- binds" in result.stdout


def test_bank_change_fails():
    print("test: a bank area that would change the bank outline fails and writes nothing")
    with tempfile.TemporaryDirectory() as name:
        folder = Path(name)
        settings_copy(folder)
        top_before = (folder / "shakuhachi" / "floorplan.mk").read_text()
        result = run(folder, "3700")
        assert result.returncode != 0
        assert "the bank outline is fixed" in result.stderr
        assert (folder / "shakuhachi" / "floorplan.mk").read_text() == top_before


def main():
    tests = (test_committed_outline, test_bank_change_fails)
    failed = 0
    for test in tests:
        try:
            test()
        except AssertionError as error:
            failed += 1
            print(f"FAIL {test.__name__} {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
