#!/usr/bin/env python3
"""ECO fault patch check tests"""

import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts" / "check_eco_faults.py"
CASES = "tests/eco_faults"


def fault(patch, build="make eco-sources"):
    text = f'[[fault]]\npatch = "{patch}"\n'
    if build is not None:
        text += f'build = "{build}"\n'
    return text + 'fails = "bench"\n'


def run(config_text=None, config_path=None):
    with tempfile.TemporaryDirectory() as folder:
        if config_path is None:
            config_path = Path(folder) / "config.toml"
            config_path.write_text(config_text)
        command = [sys.executable, str(CHECK), "--config", str(config_path), "--root", str(ROOT)]
        result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    print(result.stdout, end="")
    print(result.stderr, end="", file=sys.stderr)
    return result


def test_good_faults_pass():
    print("test: faults in rtl/ and in the ECO's patch that leave the patches applicable pass")
    result = run(fault("tests/faults/map_out_never_set.patch") + fault("tests/faults/in_order_counted_as_timeout.patch"))
    assert result.returncode == 0
    assert "PASS map_out_never_set: the ECO's patches apply after it without fuzz" in result.stdout
    assert "2 of 2 faults leave the ECO's patches applicable" in result.stdout


def test_clash_fails():
    print("test: a fault that changes a line the ECO's patch replaces fails")
    result = run(fault(f"{CASES}/clash.patch") + fault("tests/faults/map_out_never_set.patch"))
    assert result.returncode == 1
    assert "FAIL clash: the ECO's patches do not apply after it (eco/rtl.patch)" in result.stdout
    assert "1 of 2 faults leave the ECO's patches applicable" in result.stdout


def test_fuzz_with_same_result_passes():
    print("test: a fault that moves the ECO's patch to fuzz passes only with the result of planting it after the ECO")
    result = run(fault(f"{CASES}/fuzz.patch"))
    assert result.returncode == 0
    assert "PASS fuzz: the ECO's patches apply after it with fuzz" in result.stdout


def test_missing_build_step_fails():
    print("test: a fault that does not run the ECO's source build step fails")
    result = run(fault("tests/faults/map_out_never_set.patch", build=None))
    assert result.returncode == 1
    assert "FAIL map_out_never_set: its build step is ''" in result.stdout


def test_unreached_fault_fails():
    print("test: a fault that does not reach the patched copy fails")
    result = run(fault(f"{CASES}/unreached.patch"))
    assert result.returncode == 1
    assert "FAIL unreached: the patched copy equals the clean one" in result.stdout


def test_unreadable_config_fails():
    print("test: a missing configuration, or one with no fault, fails")
    result = run(config_path=ROOT / CASES / "none.toml")
    assert result.returncode == 1
    assert "FAIL cannot read" in result.stdout
    result = run('name = "empty"\n')
    assert result.returncode == 1
    assert "lists no fault" in result.stdout


if __name__ == "__main__":
    for test in (test_good_faults_pass, test_clash_fails, test_fuzz_with_same_result_passes,
                 test_missing_build_step_fails, test_unreached_fault_fails, test_unreadable_config_fails):
        test()
    print("test_check_eco_faults: all passed")
