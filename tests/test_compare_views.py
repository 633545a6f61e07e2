#!/usr/bin/env python3
"""Top view comparison tests"""

import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
VERDICT = ROOT / "scripts" / "compare_views.py"
CASES = ROOT / "tests" / "top_views"
GOOD = CASES / "good"
SETTINGS = ("--corners", "slow", "--slew", "40", "--load", "10", "--tolerance", "8", "--unmodelled", "rst_n")


def run_verdict(runs, views, *args):
    command = [sys.executable, str(VERDICT), str(runs), "--views", str(views), *SETTINGS, *args]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    print(result.stdout, end="")
    print(result.stderr, end="", file=sys.stderr)
    return result


def good_copy(folder):
    """A copy of the good run and view that a test may spoil."""
    target = Path(folder) / "good"
    shutil.copytree(GOOD, target)
    return target


def spoil(path, old, new):
    text = path.read_text()
    assert old in text, f"{old!r} not in {path.name}"
    path.write_text(text.replace(old, new, 1))


def test_good_input_passes():
    print("test: the reduced slow-corner view and run pass")
    result = run_verdict(GOOD, GOOD)
    assert result.returncode == 0, "good input rejected"
    assert "verdict: PASS, 32 arcs judged, 0 problems" in result.stdout
    assert "slow    rst_n  clk       setup  rise  -161.24  186.49   -347.73 (listed)" in result.stdout


def test_shifted_arc_fails():
    print("test: a view whose setup of core0_insert_valid is 30 ps late fails")
    result = run_verdict(GOOD, CASES / "shifted_arc")
    assert result.returncode == 1
    assert "FAIL: slow: setup rise of core0_insert_valid on clk: view -56.24, top -86.23, difference +29.99 ps" \
        in result.stdout
    assert "verdict: FAIL, 32 arcs judged, 1 problems" in result.stdout


def test_missing_port_fails():
    print("test: a view without probe0_ready fails")
    result = run_verdict(GOOD, CASES / "missing_port")
    assert result.returncode == 1
    assert "FAIL: slow: port probe0_ready is in the top and not in the view" in result.stdout
    assert "FAIL: slow: late rise of probe0_ready on clk is in the top and not in the view" in result.stdout


def test_port_missing_in_top_fails():
    print("test: a run that has no figure for one arc of the view fails")
    with tempfile.TemporaryDirectory() as folder:
        runs = good_copy(folder)
        report = runs / "slow.rpt"
        lines = [line for line in report.read_text().splitlines() if not line.startswith("arc scan_en ring_clk hold")]
        report.write_text("\n".join(lines) + "\n")
        result = run_verdict(runs, GOOD)
    assert result.returncode == 1
    assert "FAIL: slow: hold rise of scan_en on ring_clk is in the view and not in the top" in result.stdout


def test_unparsed_line_fails():
    print("test: an unknown line in the report fails")
    with tempfile.TemporaryDirectory() as folder:
        runs = good_copy(folder)
        spoil(runs / "slow.rpt", "pass clk\n", "pass clk\nWarning: path search stopped early\n")
        result = run_verdict(runs, GOOD)
    assert result.returncode == 1
    assert "unparsed line: 'Warning: path search stopped early'" in result.stdout


def test_truncated_report_fails():
    print("test: a report without its done line fails")
    with tempfile.TemporaryDirectory() as folder:
        runs = good_copy(folder)
        spoil(runs / "slow.rpt", "done\n", "")
        result = run_verdict(runs, GOOD)
    assert result.returncode == 1
    assert "no done line: the report is truncated" in result.stdout


def test_unreadable_view_fails():
    print("test: a view cut off inside a group fails")
    with tempfile.TemporaryDirectory() as folder:
        views = good_copy(folder)
        view = views / "shakuhachi_slow.lib"
        view.write_text("\n".join(view.read_text().splitlines()[:-20]) + "\n")
        result = run_verdict(GOOD, views)
    assert result.returncode == 1
    assert "the file ends inside a group" in result.stdout


def test_missing_corner_fails():
    print("test: asking for the fast corner where only the slow one ran fails")
    result = run_verdict(GOOD, GOOD, "--corners", "slow", "fast")
    assert result.returncode == 1
    assert "FAIL: fast: view" in result.stdout
    assert "FAIL: fast: no exit status (fast.status)" in result.stdout


def test_timeout_fails():
    print("test: a run ended by the time limit fails")
    with tempfile.TemporaryDirectory() as folder:
        runs = good_copy(folder)
        (runs / "slow.status").write_text("124\n")
        result = run_verdict(runs, GOOD)
    assert result.returncode == 1
    assert "FAIL: slow: timed out" in result.stdout


def test_other_conditions_fail():
    print("test: a run timed at another load than the comparison's fails")
    result = run_verdict(GOOD, GOOD, "--load", "20")
    assert result.returncode == 1
    assert "the run was timed at ('40', '10'), not at slew 40.0 and load 20.0" in result.stdout


def test_unknown_listed_port_fails():
    print("test: a listed port that matches no port fails")
    result = run_verdict(GOOD, GOOD, "--unmodelled", "rst_n", "reset_n")
    assert result.returncode == 1
    assert "FAIL: slow: listed port reset_n matches no port" in result.stdout


TESTS = (test_good_input_passes, test_shifted_arc_fails, test_missing_port_fails, test_port_missing_in_top_fails,
         test_unparsed_line_fails, test_truncated_report_fails, test_unreadable_view_fails, test_missing_corner_fails,
         test_timeout_fails, test_other_conditions_fail, test_unknown_listed_port_fails)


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
