#!/usr/bin/env python3
"""Four-state reset check tests"""

import os
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts" / "four_state.py"
CASES = ROOT / "tests" / "four_state"


def simulator_command():
    """The simulator command as the make include defines it."""
    result = subprocess.run(["make", "-s", "--no-print-directory", "-f", "tools/sim.mk", "--eval",
                             "print-sim-run: ; @echo '$(SIM_RUN)'", "print-sim-run"],
                            cwd=ROOT, capture_output=True, text=True, timeout=60)
    assert result.returncode == 0 and "{top}" in result.stdout, result.stderr
    return result.stdout.strip()


def cell_models():
    assert os.environ.get("FLOW_HOME"), "FLOW_HOME is not set, so the kit's cell models can't be found"
    return str(Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "verilog" / "stdcell")


def run_check(netlist, data="1", simulator=None, ports="ports.rst"):
    with tempfile.TemporaryDirectory() as folder:
        command = [sys.executable, str(CHECK), "--top", "tiny_core", "--netlist", str(CASES / netlist),
                   "--ports", str(CASES / ports), "--cell-models", cell_models(),
                   "--simulator", simulator or simulator_command(), "--work", folder, "--clock", "clk:1.0",
                   "--reset", "rst_n", "--hold", "scan_en=0", "--hold", "test_mode=0", "--hold", "in_valid=1",
                   "--hold", f"in_data={data}"]
        result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    print(result.stdout, end="")
    print(result.stderr, end="", file=sys.stderr)
    return result


def test_good_block_passes():
    print("test: a block whose ready and valid are reset passes")
    result = run_check("core.v")
    assert result.returncode == 0
    assert "control outputs: out_ready, out_valid (2 bits)" in result.stdout
    assert "PASS control outputs known after reset: 2 bits 0 or 1 in every sample" in result.stdout
    assert "PASS data known while valid:" in result.stdout


def test_unreset_ready_fails():
    print("test: a ready flop without a reset stays X and fails")
    result = run_check("stuck_ready.v")
    assert result.returncode == 1
    assert "FAIL control outputs known after reset: 1 bits X or Z: out_ready X from 6.000 ns" in result.stdout


def test_unknown_data_under_valid_fails():
    print("test: X data presented under a high valid fails")
    result = run_check("core.v", data="x")
    assert result.returncode == 1
    assert "FAIL data known while valid: 2 bits X or Z under a high valid" in result.stdout


def test_missing_netlist_fails():
    print("test: a missing netlist fails")
    result = run_check("none.v")
    assert result.returncode == 1
    assert "FAIL four-state reset: netlist" in result.stdout


def test_simulator_error_fails():
    print("test: a simulator that exits with an error fails the check")
    result = run_check("core.v", simulator="false {top} {files}")
    assert result.returncode == 1
    assert "FAIL simulation run: exit 1" in result.stdout


def test_port_table_mismatch_fails():
    print("test: a control output missing from the port tables fails")
    with tempfile.TemporaryDirectory() as folder:
        table = Path(folder) / "ports.rst"
        table.write_text((CASES / "ports.rst").read_text().replace("``out_ready``", "``out_taken``"))
        result = run_check("core.v", ports=table)
    assert result.returncode == 1
    assert "out_taken is not a port of tiny_core" in result.stdout
    assert "control outputs missing from the port tables: out_ready" in result.stdout


if __name__ == "__main__":
    for test in (test_good_block_passes, test_unreset_ready_fails, test_unknown_data_under_valid_fails,
                 test_missing_netlist_fails, test_simulator_error_fails, test_port_table_mismatch_fails):
        test()
    print("test_four_state: all passed")
