#!/usr/bin/env python3
"""Floorplan check tests"""

import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts" / "check_floorplan.py"
CASES = ROOT / "tests" / "cases"
STATIC = ROOT / "tests" / "static_checks"
BANK_SETTINGS = [str(CASES / "floorplan_bank_good.mk"), str(STATIC / "bank_scan.mk")]
TOP_ARGS = ["--level", "top", "--settings", str(STATIC / "top_settings.mk"), "--lef", str(STATIC / "bank_outline.lef")]

# Planned bank outline (um)
DIE = (100.656, 77.76)
CORE = (1.08, 1.08, 99.576, 76.68)
SRAM = (8.36, 28.0)
CHANNEL = 6.0


def run_check(def_file, *args):
    command = [sys.executable, str(CHECK), str(def_file), *args]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    print(result.stdout, end="")
    print(result.stderr, end="", file=sys.stderr)
    return result


def chain_netlist(path, chains, length):
    """A netlist whose scan chains run through flops and buffers from scan_in to scan_out."""
    lines = ["module shakuhachi_bank (clk, scan_en, scan_in, scan_out);", "  input clk;", "  input scan_en;",
             f"  input [{chains - 1}:0] scan_in;", f"  output [{chains - 1}:0] scan_out;"]
    for chain in range(chains):
        previous = f"scan_in[{chain}]"
        for index in range(length):
            output = f"scan_out[{chain}]" if index == length - 1 else f"q_{chain}_{index}"
            lines.append(f"  SDFHx1_ASAP7_75t_R f_{chain}_{index} (.CLK(clk), .D(1'b0), .SE(scan_en), "
                         f".SI({previous}), .QN({output}));")
            if index < length - 1:
                lines.append(f"  BUFx2_ASAP7_75t_R b_{chain}_{index} (.A({output}), .Y(s_{chain}_{index}));")
                previous = f"s_{chain}_{index}"
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def good_bank_def(path, scanchains=True, utilization=0.54, spacers=0):
    """A bank as planned: 54 % utilization, SRAM columns at the east edge, pins west, 10 chains of 400."""
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN shakuhachi_bank ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {round(DIE[0] * 1000)} {round(DIE[1] * 1000)} ) ;"]

    # Rows and tracks
    rows = round((CORE[3] - CORE[1]) / 0.27)
    sites = round((CORE[2] - CORE[0]) / 0.054)
    for row in range(rows):
        y = round((CORE[1] + row * 0.27) * 1000)
        lines.append(f"ROW ROW_{row} asap7sc7p5t 1080 {y} {'N' if row % 2 == 0 else 'FS'} DO {sites} BY 1 "
                     "STEP 54 0 ;")
    lines.append("TRACKS Y 12 DO 1620 STEP 48 LAYER M4 ;")

    # SRAM columns, then flops up to 54 % of the core
    components = []
    south = 10.896
    for column in range(4):
        x = CORE[2] - SRAM[0] - (3 - column) * (SRAM[0] + CHANNEL)
        x = CORE[0] + int((x - CORE[0]) / 0.054 + 1e-6) * 0.054
        for level, y in enumerate((south, south + 28.032)):
            components.append(f"- way{2 * column + level} fakeregfile_64x64 + FIXED ( {round(x * 1000)} "
                              f"{round(y * 1000)} ) N + HALO 540 540 540 540 ;")
    core_area = (CORE[2] - CORE[0]) * (CORE[3] - CORE[1])
    flops = round((utilization * core_area - 8 * SRAM[0] * SRAM[1]) / (1.08 * 0.27))
    for index in range(flops):
        components.append(f"- flop{index} DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;")

    # Fill and decap, as a routed DEF holds them
    for index in range(spacers):
        master = "DECAPx10_ASAP7_75t_R" if index % 2 else "FILLER_ASAP7_75t_R"
        components.append(f"- spacer{index} {master} + PLACED ( 2160 2430 ) N ;")
    lines.append(f"COMPONENTS {len(components)} ;")
    lines += components
    lines.append("END COMPONENTS")

    # Pins on the west edge, probes north of inserts
    pins = ["probe_valid", "clk", "insert_valid"] + [f"scan_in[{i}]" for i in range(10)]
    lines.append(f"PINS {len(pins)} ;")
    for index, name in enumerate(pins):
        y = 70044 - index * 4800
        lines += [f"- {name} + NET {name} + DIRECTION INPUT + USE SIGNAL", "  + PORT",
                  "    + LAYER M4 ( -120 -12 ) ( 120 12 )", f"    + FIXED ( 120 {y} ) N ;"]
    lines.append("END PINS")

    # Ten chains sharing the flops
    if not scanchains:
        lines.append("END DESIGN")
        path.write_text("\n".join(lines) + "\n")
        return flops
    per_chain = 400
    lines.append("SCANCHAINS 10 ;")
    for chain in range(10):
        members = " ".join(f"flop{chain * per_chain + i} ( IN SI ) ( OUT QN )" for i in range(per_chain))
        lines += [f"- chain{chain}", f"  + START PIN scan_in[{chain}]", f"  + FLOATING {members}",
                  f"  + STOP PIN scan_out[{chain}] ;"]
    lines.append("END SCANCHAINS")
    lines.append("END DESIGN")
    path.write_text("\n".join(lines) + "\n")
    return flops


def test_good_bank_passes():
    print("test: a bank as planned passes")
    with tempfile.TemporaryDirectory() as folder:
        def_file = Path(folder) / "bank.def"
        flops = good_bank_def(def_file)
        print(f"test: wrote {def_file.name} with {flops} flops")
        result = run_check(def_file, "--level", "bank", "--settings", *BANK_SETTINGS)
    assert result.returncode == 0
    assert " 0 failed" in result.stdout


def test_netlist_chains():
    print("test: chains traced through a netlist")
    with tempfile.TemporaryDirectory() as folder:
        def_file = Path(folder) / "bank.def"
        netlist = Path(folder) / "bank.v"
        good_bank_def(def_file, scanchains=False)
        chain_netlist(netlist, 10, 3)
        result = run_check(def_file, "--level", "bank", "--settings", *BANK_SETTINGS,
                           "--netlist", str(netlist))
    assert result.returncode == 0
    assert "PASS scan chain count: 10 own chains (0 to 9) from netlist" in result.stdout
    assert "PASS scan chain length: 3 to 3 flops" in result.stdout


def test_bad_bank_fails():
    print("test: a bank against the plan fails")
    result = run_check(CASES / "floorplan_bank_bad.def", "--level", "bank",
                       "--settings", str(CASES / "floorplan_bank_bad.mk"))
    assert result.returncode == 1
    for name in ("utilization", "SRAM orientation", "SRAM pin channels", "keep-outs", "bank pins",
                 "bank pin layers", "routing layers", "scan chains"):
        assert f"FAIL {name}:" in result.stdout, name


def test_bad_top_fails():
    print("test: a top against the plan fails")
    result = run_check(CASES / "floorplan_top_bad.def", "--level", "top",
                       "--settings", str(CASES / "floorplan_top_bad.mk"),
                       "--lef", str(CASES / "floorplan_bank_outline.lef"))
    assert result.returncode == 1
    for name in ("bank orientation", "bank channels", "core pins", "ring pins", "routing layers"):
        assert f"FAIL {name}:" in result.stdout, name
    for name in ("bank count", "probe pins", "test pins"):
        assert f"PASS {name}:" in result.stdout, name


def test_missing_file_fails():
    print("test: a missing DEF fails")
    result = run_check(CASES / "floorplan_none.def", "--level", "bank",
                       "--settings", *BANK_SETTINGS)
    assert result.returncode == 1
    assert "FAIL check ran:" in result.stdout


def test_fill_not_counted():
    print("test: fill and decap in a routed bank leave the utilization at 54 %")
    with tempfile.TemporaryDirectory() as folder:
        def_file = Path(folder) / "bank.def"
        good_bank_def(def_file, spacers=4000)
        result = run_check(def_file, "--level", "bank", "--settings", *BANK_SETTINGS)
    assert result.returncode == 0
    assert "PASS utilization: 54.0 %" in result.stdout


def test_utilization_outside_fails():
    print("test: a bank at 57 % is outside 54 +/- 2")
    with tempfile.TemporaryDirectory() as folder:
        def_file = Path(folder) / "bank.def"
        good_bank_def(def_file, utilization=0.57)
        result = run_check(def_file, "--level", "bank", "--settings", *BANK_SETTINGS)
    assert result.returncode == 1
    assert "FAIL utilization: 57.0 %" in result.stdout


def test_good_top_passes():
    print("test: a top as planned passes, with its own chains counted apart from the banks' chains")
    result = run_check(STATIC / "top_good.def", *TOP_ARGS, "--netlist", str(STATIC / "top_chains.v"))
    assert result.returncode == 0
    assert "PASS bank channels: west 10.800 um, east 10.800 um" in result.stdout
    assert "PASS spine width: north 23.760 um, south 23.760 um" in result.stdout
    assert "PASS scan chain count: 2 own chains (2 to 3)" in result.stdout
    assert "PASS partition scan chains: 2 scan_in ports reach a partition first: u_bank0 0 to 1" in result.stdout
    assert "PASS scan chain length: 1 to 2 flops" in result.stdout


def test_bad_pin_sites_fail():
    print("test: a probe pin on M7, a core pin on a strap and M7 pins one track apart fail")
    result = run_check(STATIC / "top_bad_pins.def", *TOP_ARGS, "--netlist", str(STATIC / "top_chains.v"))
    assert result.returncode == 1
    assert "FAIL north pin layers: 0 of 1 on M5, others: probe0_valid" in result.stdout
    assert "FAIL south pin sites:" in result.stdout
    assert "core0_insert_valid on the M5 strap at 137.160" in result.stdout
    assert "rst_n 0.064 um from clk" in result.stdout
    assert "PASS south pin layers" in result.stdout


def test_wide_channel_fails():
    print("test: a 12.8 um channel between north and south banks fails")
    result = run_check(STATIC / "top_wide_channel.def", *TOP_ARGS, "--netlist", str(STATIC / "top_chains.v"))
    assert result.returncode == 1
    assert "FAIL bank channels: west 12.800 um, east 12.800 um" in result.stdout
    assert "1 failed" in result.stdout


def test_unstitched_chain_fails():
    print("test: a top whose ring chain is not stitched fails the chain count")
    result = run_check(STATIC / "top_good.def", *TOP_ARGS, "--netlist", str(STATIC / "top_chains_broken.v"))
    assert result.returncode == 1
    assert "FAIL scan chain count: 1 own chains (2)" in result.stdout


def test_missing_chain_plan_fails():
    print("test: settings without SCAN_CHAINS fail")
    with tempfile.TemporaryDirectory() as folder:
        def_file = Path(folder) / "bank.def"
        good_bank_def(def_file)
        result = run_check(def_file, "--level", "bank", "--settings", str(CASES / "floorplan_bank_good.mk"))
    assert result.returncode == 1
    assert "SCAN_CHAINS is not set" in result.stdout


TESTS = (test_good_bank_passes, test_netlist_chains, test_bad_bank_fails, test_bad_top_fails, test_missing_file_fails,
         test_fill_not_counted, test_utilization_outside_fails, test_good_top_passes, test_bad_pin_sites_fail, test_wide_channel_fails,
         test_unstitched_chain_fails, test_missing_chain_plan_fails)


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
