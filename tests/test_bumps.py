#!/usr/bin/env python3
"""Bump model tests"""

import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUMPS = ROOT / "flow" / "bumps.py"
SMALL = ROOT / "tests" / "bumps" / "small.def"
SMALL_ARGS = ["--def", str(SMALL), "--step", "12", "--first", "10", "10", "--pad", "8"]


def run(*args):
    result = subprocess.run([sys.executable, str(BUMPS), *args], capture_output=True, text=True)
    print(result.stdout + result.stderr, end="")
    return result


def test_outline_passes():
    print("test: bumps inside the planned outline are written")
    with tempfile.TemporaryDirectory() as folder:
        out = Path(folder) / "bumps.toml"
        result = run(*SMALL_ARGS, "--die", "60", "50", "--output", str(out))
        assert result.returncode == 0
        assert out.read_text().count("M9") > 8
        check = run(*SMALL_ARGS, "--die", "60", "50", "--check", str(out))
        assert check.returncode == 0


def test_other_outline_fails():
    print("test: a plan whose die differs from the layout's fails, the default die included")
    result = run(*SMALL_ARGS, "--die", "70", "50")
    assert result.returncode != 0
    assert "in the plan but 60 x 50 um" in result.stderr
    assert run(*SMALL_ARGS).returncode != 0


def test_bump_past_edge_fails():
    print("test: a bump whose pad reaches past the die edge fails")
    result = run("--def", str(SMALL), "--step", "12", "--first", "2", "10", "--pad", "8", "--die", "60", "50")
    assert result.returncode != 0
    assert "reaches past the die edge" in result.stderr


def main():
    tests = (test_outline_passes, test_other_outline_fails, test_bump_past_edge_fails)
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
