#!/usr/bin/env python3
"""Flat timing verdict tests"""

import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
VERDICT = ROOT / "scripts" / "flat_timing.py"
CASES = ROOT / "tests" / "flat_timing"
ONE_RUN = ("--corners", "slow", "--modes", "func", "--kinds", "flat")


def run_verdict(folder, *args):
    command = [sys.executable, str(VERDICT), str(folder), *args]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    print(result.stdout, end="")
    print(result.stderr, end="", file=sys.stderr)
    return result


def good_copy(folder):
    """A copy of the good runs that a test may spoil."""
    target = Path(folder) / "runs"
    shutil.copytree(CASES / "good", target)
    return target


def test_good_runs_pass():
    print("test: the four slow-corner runs of a routed layout pass")
    result = run_verdict(CASES / "good", "--corners", "slow")
    assert result.returncode == 0, "good runs rejected"
    assert "verdict: PASS, 4 of 4 runs pass" in result.stdout
    assert "slow    func   setup  48.74" in result.stdout


def test_negative_slack_fails():
    print("test: a run with negative setup slack fails")
    result = run_verdict(CASES / "negative_slack", *ONE_RUN)
    assert result.returncode == 1
    assert "FAIL: setup WNS -16.26 ps, TNS -193.53 ps" in result.stdout


def test_truncated_report_fails():
    print("test: a report that stops inside the setup paths fails")
    result = run_verdict(CASES / "truncated", *ONE_RUN)
    assert result.returncode == 1
    assert "section setup has no end" in result.stdout
    assert "no done line" in result.stdout


def test_unannotated_spef_fails():
    print("test: a top SPEF that annotates one net fails")
    result = run_verdict(CASES / "unannotated", *ONE_RUN)
    assert result.returncode == 1
    assert "16654 drivers without parasitics" in result.stdout
    assert "STA-3366" in result.stdout


def test_missing_spef_fails():
    print("test: a run stopped by a missing bank SPEF fails")
    result = run_verdict(CASES / "missing_spef", *ONE_RUN)
    assert result.returncode == 1
    assert "missing bank SPEF" in result.stdout
    assert "no report" in result.stdout


def test_missing_corner_fails():
    print("test: asking for the fast corner where only the slow one ran fails")
    result = run_verdict(CASES / "good", "--corners", "slow", "fast")
    assert result.returncode == 1
    assert "no exit status (flat_fast_func.status)" in result.stdout
    assert "verdict: FAIL, 4 of 8 runs pass" in result.stdout


def test_unparsed_line_fails():
    print("test: an unknown line among the hold paths fails")
    with tempfile.TemporaryDirectory() as folder:
        runs = good_copy(folder)
        report = runs / "flat_slow_func.rpt"
        lines = report.read_text().splitlines()
        lines.insert(lines.index("begin paths hold") + 2, "Warning: path search stopped early")
        report.write_text("\n".join(lines) + "\n")
        result = run_verdict(runs, *ONE_RUN)
    assert result.returncode == 1
    assert "unparsed line: 'Warning: path search stopped early'" in result.stdout


def test_timeout_fails():
    print("test: a run ended by the time limit fails")
    with tempfile.TemporaryDirectory() as folder:
        runs = good_copy(folder)
        (runs / "views_slow_shift.status").write_text("124\n")
        result = run_verdict(runs, "--corners", "slow")
    assert result.returncode == 1
    assert "FAIL: timed out" in result.stdout


def test_error_in_log_fails():
    print("test: an error in the log fails a run whose report looks whole")
    with tempfile.TemporaryDirectory() as folder:
        runs = good_copy(folder)
        with (runs / "flat_slow_func.log").open("a") as log:
            log.write("[ERROR STA-0231] there is no net .\n")
        result = run_verdict(runs, *ONE_RUN)
    assert result.returncode == 1
    assert "log: [ERROR STA-0231]" in result.stdout


def test_figure_against_paths_fails():
    print("test: a setup figure that the listed paths do not bear out fails")
    with tempfile.TemporaryDirectory() as folder:
        runs = good_copy(folder)
        report = runs / "flat_slow_func.rpt"
        report.write_text(report.read_text().replace("slack setup worst 48.74", "slack setup worst 58.74"))
        result = run_verdict(runs, *ONE_RUN)
    assert result.returncode == 1
    assert "setup paths give 48.74 ps against the figure of 58.74 ps" in result.stdout


TESTS = (test_good_runs_pass, test_negative_slack_fails, test_truncated_report_fails, test_unannotated_spef_fails,
         test_missing_spef_fails, test_missing_corner_fails, test_unparsed_line_fails, test_timeout_fails,
         test_error_in_log_fails, test_figure_against_paths_fails)


if __name__ == "__main__":
    failed = 0
    for test in TESTS:
        try:
            test()
        except AssertionError as error:
            failed += 1
            print(f"test: {test.__name__} failed {error}")
    print(f"{len(TESTS) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
