#!/usr/bin/env python3
"""Mutant proof driver tests"""

import os
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DRIVER = ROOT / "scripts" / "mutant_proofs.py"
CASES = ROOT / "tests" / "mutant_proofs"
FAKE = f"{sys.executable} {CASES / 'fake_checker.py'}"


def run_driver(checker, only="inverted_test_enable", cases="tiny_cases.toml"):
    with tempfile.TemporaryDirectory() as folder:
        command = [sys.executable, str(DRIVER), "--cases", str(CASES / cases), "--netlist", str(CASES / "tiny_bank.v"),
                   "--golden", str(CASES / "tiny_golden.v"), "--golden-modelled", str(CASES / "tiny_golden.v"),
                   "--lib", str(CASES / "tiny_golden.v"), "--job", str(ROOT / "tools" / "mutant_proofs" / "job.yaml"),
                   "--checker", checker, "--budget", "60", "--work", folder]
        if only:
            command += ["--only", only]
        result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    print(result.stdout, end="")
    print(result.stderr, end="", file=sys.stderr)
    return result


def test_equivalent_passes():
    print("test: a checker that proves the mutant equivalent passes")
    result = run_driver(f"{FAKE} 0 EQUIVALENT")
    assert result.returncode == 0
    assert "pin SE of g_correct_register[6].u_gate.u_icg (ICGx1_ASAP7_75t_R), net scan_en, inverted" in result.stdout
    assert "PASS inverted_test_enable: equivalent as expected" in result.stdout


def test_difference_fails():
    print("test: a checker that finds a difference fails the proof")
    result = run_driver(f"{FAKE} 1 NOT_EQUIVALENT")
    assert result.returncode == 1
    assert "FAIL inverted_test_enable: different, expected equivalent" in result.stdout


def test_no_answer_fails():
    print("test: a checker that gives no answer fails the proof")
    result = run_driver(f"{FAKE} 2 INCONCLUSIVE")
    assert result.returncode == 1
    assert "FAIL inverted_test_enable: no answer, expected equivalent" in result.stdout


def test_missing_report_fails():
    print("test: a checker that exits 0 without a report fails")
    result = run_driver(f"{FAKE} 0 none")
    assert result.returncode == 1
    assert "FAIL inverted_test_enable: exit 0 and no report" in result.stdout


def test_report_disagreeing_with_exit_fails():
    print("test: a report whose exit code differs from the run's fails")
    result = run_driver(f"{FAKE} 0 EQUIVALENT 2")
    assert result.returncode == 1
    assert "gives exit 2, the run exited 0" in result.stdout


def test_missing_checker_fails():
    print("test: a checker that is not installed fails")
    result = run_driver("no_such_checker_here --config {job}")
    assert result.returncode == 1
    assert "FAIL inverted_test_enable: the checker could not be started" in result.stdout


def test_missing_instance_fails():
    print("test: a mutant on an instance that the netlist lacks fails")
    result = run_driver(f"{FAKE} 0 EQUIVALENT", only="missing_instance")
    assert result.returncode == 1
    assert "FAIL missing_instance: instance g_correct_register[7].u_gate.u_icg found 0 times" in result.stdout


def test_missing_pin_fails():
    print("test: a mutant on a pin that the cell lacks fails")
    result = run_driver(f"{FAKE} 0 EQUIVALENT", only="missing_pin")
    assert result.returncode == 1
    assert "FAIL missing_pin: instance g_correct_register[6].u_gate.u_icg (ICGx1_ASAP7_75t_R) has no pin TE" in result.stdout


def test_unparsed_change_fails():
    print("test: a mutant that is no pin change fails")
    result = run_driver(f"{FAKE} 0 EQUIVALENT", only=None, cases="unparsed.toml")
    assert result.returncode == 1
    assert "is not a pin change" in result.stdout


def test_output_mutant_fails_with_the_checker():
    print("test: the real checker finds that a stuck enable of a correction register reaches the outputs")
    with tempfile.TemporaryDirectory(dir=os.environ.get("MUTANT_TEST_DIR")) as folder:
        command = ["make", "--no-print-directory", "-f", "Makefile", "-f", "scripts/mutant_proofs.mk",
                   f"BUILD={folder}", "THREADS=4", "MUTANT_BUDGET=900",
                   "MUTANT_CASES=tests/mutant_proofs/reaches_output.toml", "mutant-proofs"]
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=1800)
    print(result.stdout[-3000:], end="")
    print(result.stderr[-2000:], end="", file=sys.stderr)
    assert result.returncode != 0
    assert "FAIL enable_stuck_low: different, expected equivalent" in result.stdout


if __name__ == "__main__":
    tests = [test_equivalent_passes, test_difference_fails, test_no_answer_fails, test_missing_report_fails,
             test_report_disagreeing_with_exit_fails, test_missing_checker_fails, test_missing_instance_fails,
             test_missing_pin_fails, test_unparsed_change_fails]
    if "--fast" not in sys.argv:
        tests.append(test_output_mutant_fails_with_the_checker)
    for test in tests:
        test()
    print("test_mutant_proofs: all passed")
