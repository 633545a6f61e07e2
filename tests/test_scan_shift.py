#!/usr/bin/env python3
"""Scan shift check tests"""

import os
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts" / "scan_shift.py"
CASES = ROOT / "tests" / "scan_shift"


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


def run_check(netlists, plans, top="tiny_bank", clocks=("clk",), extra=()):
    with tempfile.TemporaryDirectory() as folder:
        command = [sys.executable, str(CHECK), "--top", top, "--cell-models", cell_models(),
                   "--simulator", simulator_command(), "--work", folder, "--bits", "20",
                   "--hold", "scan_en=1", "--hold", "test_mode=1", "--synchronizer", "*.meta*", *extra]
        command += [argument for netlist in netlists for argument in ("--netlist", str(CASES / netlist))]
        command += [argument for module, plan in plans for argument in ("--expect", f"{module}={CASES / plan}")]
        command += [argument for clock in clocks for argument in ("--clock", clock)]
        result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    print(result.stdout, end="")
    print(result.stderr, end="", file=sys.stderr)
    return result


BANK_PLAN = [("tiny_bank", "bank_plan.log")]
TOP_PLANS = [("tiny_bank", "bank_plan.log"), ("tiny_top", "top_plan.log")]
TOP_CLOCKS = ("clk", "ring_clk:2.5")
TOP_HOLDS = ("--hold", "rst_n=1", "--hold", "ring_rst_n=1")


def test_good_bank_passes():
    print("test: a partition with two good chains passes")
    result = run_check(["bank.v"], BANK_PLAN)
    assert result.returncode == 0
    assert "PASS shift through every chain: 2 chains" in result.stdout


def test_good_top_passes():
    print("test: a top with two partitions and a chain on a second clock passes")
    result = run_check(["top.v", "bank.v"], TOP_PLANS, top="tiny_top", clocks=TOP_CLOCKS, extra=TOP_HOLDS)
    assert result.returncode == 0
    assert "PASS chain totals: 17 flops in 5 chains, 17 expected" in result.stdout
    assert "PASS shift through every chain: 5 chains" in result.stdout


def test_broken_chain_fails():
    print("test: a chain cut between two flops fails")
    result = run_check(["broken.v"], BANK_PLAN)
    assert result.returncode == 1
    assert "FAIL tiny_bank chains connected: 1 of 2; broken: 0 (after f1$_DFF_P_, 0 scan targets)" in result.stdout
    assert "not on a chain: f2$_DFF_P_" in result.stdout


def test_miscounted_chain_fails():
    print("test: a chain shorter than its plan fails")
    result = run_check(["bank.v"], [("tiny_bank", "short_plan.log")])
    assert result.returncode == 1
    assert "FAIL tiny_bank chain lengths: 1 has 4 own flops, 5 expected" in result.stdout


def test_wrong_polarity_fails():
    print("test: a chain with one inverter fails")
    result = run_check(["inverted.v"], BANK_PLAN)
    assert result.returncode == 1
    assert "FAIL tiny_bank chain polarity: 1 has 1 inverters besides its flops" in result.stdout


def test_unknown_output_fails():
    print("test: a chain behind a closed clock gate gives X and fails")
    result = run_check(["closed_gate.v"], BANK_PLAN)
    assert result.returncode == 1
    assert "X at scan_out[0]" in result.stdout and "X at scan_out[1]" in result.stdout


def test_scan_enable_tied_low_fails():
    print("test: a flop whose scan enable is tied low spoils the shifted data")
    result = run_check(["no_enable.v"], BANK_PLAN)
    assert result.returncode == 1
    assert "FAIL shift through every chain: 0:" in result.stdout


def test_synchronizer_end_fails():
    print("test: a chain ending on a synchronizer's first stage fails")
    result = run_check(["sync_end.v", "bank.v"], TOP_PLANS, top="tiny_top", clocks=TOP_CLOCKS, extra=TOP_HOLDS)
    assert result.returncode == 1
    assert "FAIL tiny_top chain ends: 4 ends on \\u_sync.meta$_DFF_P_" in result.stdout


def test_unparsed_line_fails():
    print("test: a netlist with a behavioral statement fails")
    result = run_check(["unparsed.v"], BANK_PLAN)
    assert result.returncode == 1
    assert "unparsed.v:40: unparsed text" in result.stdout


def test_spare_flop_with_prefix_passes():
    print("test: an unstitched spare flop passes when its prefix is left off the chains")
    result = run_check(["spare.v"], BANK_PLAN, extra=("--spare-prefix", "spare_"))
    assert result.returncode == 0
    assert "tiny_bank: 1 spare flops named spare_*, 0 of them used" in result.stdout
    assert "PASS tiny_bank unused spare flops: 1 off the chains" in result.stdout
    assert "PASS tiny_bank flops covered: 7 of 7 scan flops on a chain" in result.stdout


def test_spare_flop_without_prefix_fails():
    print("test: the same spare flop fails without the prefix rule")
    result = run_check(["spare.v"], BANK_PLAN)
    assert result.returncode == 1
    assert "FAIL tiny_bank flops covered: 7 of 8 scan flops on a chain, not on a chain: spare_c00_sdfh_1" \
        in result.stdout


SPARE_TOP = ["top_spares.v", "bank.v"]
SPARE_LISTS = ("--spare-prefix", "spare_", "--spares-used", f"tiny_top={CASES / 'spares_used.txt'}",
               "--spares-exempt", f"tiny_top={CASES / 'spares_exempt.txt'}")


def run_spares(netlists=SPARE_TOP, lists=SPARE_LISTS):
    return run_check(netlists, TOP_PLANS, top="tiny_top", clocks=TOP_CLOCKS, extra=TOP_HOLDS + lists)


def write_case(folder, name, text):
    path = Path(folder) / name
    path.write_text(text)
    return str(path)


def test_used_spare_flops_pass():
    print("test: a used spare flop stitched on a chain of its clock and one kept off with a reason pass")
    result = run_spares()
    assert result.returncode == 0
    assert "PASS tiny_top unused spare flops: 1 off the chains" in result.stdout
    assert "PASS tiny_top used spare flops: 1 on a chain of their own clock, 1 kept off with a reason" in result.stdout
    assert "PASS tiny_top chain lengths: own flops as planned, with 1 used spare flops stitched" in result.stdout
    assert "PASS chain totals: 18 flops in 5 chains, 18 expected, 1 of them used spare flops" in result.stdout
    assert "PASS shift through every chain: 5 chains, 20 pattern bits each after the flush, 1 used spare flops" \
        in result.stdout


def test_used_spare_flop_unstitched_fails():
    print("test: a used spare flop that is neither on a chain nor exempt fails")
    result = run_spares(lists=SPARE_LISTS[:4])
    assert result.returncode == 1
    assert "FAIL tiny_top used spare flops: 1 not: spare_c00_sdfh_1 on no chain and not exempt" in result.stdout
    assert "FAIL tiny_top flops covered: 4 of 5 scan flops on a chain, not on a chain: spare_c00_sdfh_1" \
        in result.stdout


def test_unlisted_spare_flop_stitched_fails():
    print("test: a spare flop on a chain that no used list names fails")
    result = run_spares(lists=SPARE_LISTS[:2])
    assert result.returncode == 1
    assert "FAIL tiny_top unused spare flops: 1 on a chain: spare_c00_sdfh_2 on chain 4" in result.stdout
    assert "FAIL tiny_top chain lengths: 4 has 4 own flops, 3 expected" in result.stdout


def test_used_spare_flop_other_clock_fails():
    print("test: a used spare flop stitched on a chain of another clock fails")
    text = (CASES / "top_spares.v").read_text()
    old = "spare_c00_sdfh_2 (.CLK(ring_leaf)"
    assert old in text
    with tempfile.TemporaryDirectory() as folder:
        netlist = write_case(folder, "top.v", text.replace(old, "spare_c00_sdfh_2 (.CLK(clk_east)"))
        result = run_spares([netlist, "bank.v"])
    assert result.returncode == 1
    assert "FAIL tiny_top used spare flops: 1 not: spare_c00_sdfh_2 on chain 4 of clk, ring_clk, its own clock clk" \
        in result.stdout
    assert "FAIL tiny_top chain clocks: 4 on clk, ring_clk, ring_clk expected" in result.stdout


def test_used_spare_flop_in_partition_passes():
    print("test: a used spare flop stitched in a partition counts once for each instance of it at the top")
    text = (CASES / "spare.v").read_text()
    for old, new in [(" wire spare_zero;", " wire spare_zero, spare_q;"),
                     ("BUFx2_ASAP7_75t_R out_buffer_0 (.A(q2)", "BUFx2_ASAP7_75t_R out_buffer_0 (.A(spare_q)"),
                     (".D(spare_zero), .SE(spare_zero), .SI(spare_zero), .QN()",
                      ".D(in_valid), .SE(scan_en), .SI(q2), .QN(spare_q)")]:
        assert old in text, old
        text = text.replace(old, new)
    with tempfile.TemporaryDirectory() as folder:
        bank = write_case(folder, "bank.v", text)
        used = write_case(folder, "used.txt", "spare_c00_sdfh_1 sdfh c00 copy of in_valid\n")
        result = run_check(["top.v", bank], TOP_PLANS, top="tiny_top", clocks=TOP_CLOCKS,
                           extra=TOP_HOLDS + ("--spare-prefix", "spare_", "--spares-used", f"tiny_bank={used}"))
    assert result.returncode == 0
    assert "PASS tiny_bank chain lengths: own flops as planned, with 1 used spare flops stitched" in result.stdout
    assert "PASS chain totals: 19 flops in 5 chains, 19 expected, 2 of them used spare flops" in result.stdout


def test_bad_spare_lists_fail():
    print("test: stale or unparsed used spare lists and exemptions fail")
    used = (CASES / "spares_used.txt").read_text()
    with tempfile.TemporaryDirectory() as folder:
        stale = write_case(folder, "stale.txt", "spare_c00_sdfh_2 kept off\nspare_c00_sdfh_3 not used\n")
        result = run_spares(lists=SPARE_LISTS[:4] + ("--spares-exempt", f"tiny_top={stale}"))
        assert result.returncode == 1
        assert "FAIL tiny_top scan exemptions: 1 name no used spare flop: spare_c00_sdfh_3" in result.stdout
        assert "spare_c00_sdfh_2 is kept off the chains by its exemption but is on chain 4" in result.stdout
        bare = write_case(folder, "bare.txt", "spare_c00_sdfh_1\n")
        result = run_spares(lists=SPARE_LISTS[:4] + ("--spares-exempt", f"tiny_top={bare}"))
        assert result.returncode == 1 and "bare.txt:1: spare_c00_sdfh_1 has no reason" in result.stdout
        extra = write_case(folder, "extra.txt", used + "spare_c01_sdfh_1 sdfh c01 not in the netlist\n")
        result = run_spares(lists=("--spare-prefix", "spare_", "--spares-used", f"tiny_top={extra}")
                            + SPARE_LISTS[4:])
        assert result.returncode == 1
        assert "FAIL tiny_top used spare list: 1 not in the netlist: spare_c01_sdfh_1" in result.stdout
        result = run_spares(lists=SPARE_LISTS[2:])
        assert result.returncode == 1 and "a used spare list or exemption needs --spare-prefix" in result.stdout
        result = run_spares(lists=("--spare-prefix", "spare_") + SPARE_LISTS[4:])
        assert result.returncode == 1 and "scan exemptions for tiny_top, which has no used spare list" in result.stdout


def test_missing_netlist_fails():
    print("test: a missing netlist fails")
    result = run_check(["none.v"], BANK_PLAN)
    assert result.returncode == 1
    assert "FAIL scan shift: netlist" in result.stdout and "is missing" in result.stdout


if __name__ == "__main__":
    for test in (test_good_bank_passes, test_good_top_passes, test_broken_chain_fails, test_miscounted_chain_fails,
                 test_wrong_polarity_fails, test_unknown_output_fails, test_scan_enable_tied_low_fails,
                 test_synchronizer_end_fails, test_unparsed_line_fails, test_spare_flop_with_prefix_passes,
                 test_spare_flop_without_prefix_fails, test_used_spare_flops_pass,
                 test_used_spare_flop_unstitched_fails, test_unlisted_spare_flop_stitched_fails,
                 test_used_spare_flop_other_clock_fails, test_used_spare_flop_in_partition_passes,
                 test_bad_spare_lists_fail, test_missing_netlist_fails):
        test()
    print("test_scan_shift: all passed")
