#!/usr/bin/env python3
"""Tests of the changed nets' slack report"""

import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "net_slack.py"
CASES = ROOT / "tests" / "net_slack"
REPORTS = ("changed_SS", "changed_FF", "release_SS", "release_FF")


def run(folder=CASES, nets=None):
    """The report on the case files of a folder."""
    with tempfile.TemporaryDirectory() as out:
        result = subprocess.run(
            [sys.executable, str(SCRIPT), "--nets", str(nets or CASES / "nets.txt"),
             "--changed", str(Path(folder) / "changed_SS.txt"), str(Path(folder) / "changed_FF.txt"),
             "--release", str(Path(folder) / "release_SS.txt"), str(Path(folder) / "release_FF.txt"),
             "--summary", str(Path(out) / "summary.txt"), "--table", str(Path(out) / "table.txt")],
            capture_output=True, text=True)
        table = (Path(out) / "table.txt").read_text() if (Path(out) / "table.txt").exists() else ""
    print(result.stdout)
    return result, table


def edited(folder, report, change):
    """Copy the cases into a folder with one report changed."""
    for name in REPORTS:
        text = (CASES / f"{name}.txt").read_text()
        if name == report:
            text = change(text)
        (Path(folder) / f"{name}.txt").write_text(text)
    return folder


def test_cases_pass():
    print("test: the case files pass, with the tie and scan-enable nets untimed and the new net absent in 1.3")
    result, table = run()
    assert result.returncode == 0
    assert "nets: 4 (1 new, 2 released logic, 1 tie)" in result.stdout
    assert "setup at SS: 2 nets timed, worst 38.27 on _07018_ (driver _14836_/Y)" in result.stdout
    assert "setup at SS, nets of release 1.3: largest change -100.69 on _07018_ (138.96 to 38.27)" in result.stdout
    assert "hold at FF: 2 nets timed, worst 16.14 on eco_core1_flag" in result.stdout
    assert "untimed at SS: 1 nets driven by a tie cell, 1 held by the func mode's case analysis" in result.stdout
    assert "net slack: PASS, 0 failures" in result.stdout
    assert table.splitlines()[3].startswith("_07018_")


def test_negative_slack_fails():
    print("test: a changed net with negative hold slack fails")
    with tempfile.TemporaryDirectory() as folder:
        result, _ = run(edited(folder, "changed_FF", lambda text: text.replace(" 16.14", " -0.40")))
    assert result.returncode == 1
    assert "FAIL eco_core1_flag: hold slack -0.40 ps at FF" in result.stdout


def test_untimed_logic_net_fails():
    print("test: a changed net that nothing times, driven by logic, fails")
    with tempfile.TemporaryDirectory() as folder:
        result, _ = run(edited(folder, "changed_SS", lambda text: text.replace(
            "net eco_core1_flag spare_c05_nand2_1/Y NAND2x1_ASAP7_75t_L 61.12",
            "untimed eco_core1_flag spare_c05_nand2_1/Y NAND2x1_ASAP7_75t_L none")))
    assert result.returncode == 1
    assert "FAIL eco_core1_flag: untimed at SS, driven by spare_c05_nand2_1/Y" in result.stdout


def test_absent_net_fails():
    print("test: a listed net that the changed top lacks fails")
    with tempfile.TemporaryDirectory() as folder:
        result, _ = run(edited(folder, "changed_SS", lambda text: text.replace(
            "net eco_core1_flag spare_c05_nand2_1/Y NAND2x1_ASAP7_75t_L 61.12", "absent eco_core1_flag")))
    assert result.returncode == 1
    assert "FAIL eco_core1_flag: absent from the changed top" in result.stdout


def test_unparsed_line_stops():
    print("test: a line the report can't parse stops it")
    with tempfile.TemporaryDirectory() as folder:
        result, _ = run(edited(folder, "release_FF", lambda text: text.replace(
            "untimed net3871 load_slew3903/Y BUFx3_ASAP7_75t_R case", "untimed net3871 load_slew3903/Y BUFx3_ASAP7_75t_R")))
    assert result.returncode == 2
    assert "line 11 can't be parsed" in result.stdout


def test_session_stopped_early_stops():
    print("test: a report without its closing count, from a session that stopped, stops the report")
    with tempfile.TemporaryDirectory() as folder:
        result, _ = run(edited(folder, "changed_SS", lambda text: text.replace("nets 4\n", "")))
    assert result.returncode == 2
    assert "has no closing count" in result.stdout


def test_other_net_list_stops():
    print("test: reports of another net list stop the report")
    with tempfile.TemporaryDirectory() as folder:
        nets = Path(folder) / "nets.txt"
        nets.write_text((CASES / "nets.txt").read_text() + "net9999\n")
        result, _ = run(nets=nets)
    assert result.returncode == 2
    assert "lists other nets than" in result.stdout


def test_wrong_corner_stops():
    print("test: a fast-corner report given as the slow one stops the report")
    with tempfile.TemporaryDirectory() as folder:
        result, _ = run(edited(folder, "changed_SS", lambda text: text.replace("corner SS", "corner FF")))
    assert result.returncode == 2
    assert "is changed FF setup, expected changed SS setup" in result.stdout


if __name__ == "__main__":
    for name, test in list(globals().items()):
        if name.startswith("test_"):
            test()
    print("test_net_slack: all passed")
