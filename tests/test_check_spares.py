#!/usr/bin/env python3
"""Spare check tests"""

import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts" / "check_spares.py"
LIST = ROOT / "scripts" / "spare_list.py"
CASES = ROOT / "tests" / "spares"
SETTINGS = CASES / "config.mk"
GOOD = (CASES / "good.def").read_text()


def run(text=None, path=None, settings=SETTINGS, extra=("--channel-buffers",)):
    with tempfile.TemporaryDirectory() as folder:
        if path is None:
            path = Path(folder) / "layout.def"
            path.write_text(text)
        command = [sys.executable, str(CHECK), str(path), "--settings", str(settings), *extra]
        result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    print(result.stdout, end="")
    print(result.stderr, end="", file=sys.stderr)
    return result


def edit(old, new, text=GOOD):
    assert old in text, old
    return text.replace(old, new)


def test_good_layout_passes():
    print("test: a cluster that holds every kind, tied and open, passes")
    result = run(GOOD)
    assert result.returncode == 0
    assert "PASS distance rule: 3 of 3 logic cells within 25 um" in result.stdout
    assert "9 passed, 0 failed" in result.stdout


def test_channel_buffer_needs_its_rule():
    print("test: the buffer under the blockage fails the distance rule without the channel rule")
    result = run(GOOD, extra=())
    assert result.returncode == 1
    assert "FAIL distance rule: 3 of 4 logic cells within 25 um" in result.stdout
    assert "channel_buffer at 59.10 um" in result.stdout


def test_logic_under_blockage_fails():
    print("test: a gate under a blockage is no channel buffer")
    text = edit("- channel_buffer BUFx2_ASAP7_75t_R", "- channel_buffer NAND2x1_ASAP7_75t_R")
    text = edit("( channel_buffer A ) + USE", "( channel_buffer A ) ( channel_buffer B ) + USE", text)
    result = run(text)
    assert result.returncode == 1
    assert "FAIL channel cells: 0 buffers and inverters under 1 placement blockages, and 1 other cells" in result.stdout


def test_removed_spare_fails():
    print("test: a layout with a spare removed fails")
    text = edit("    - spare_c00_nand2_1 NAND2x1_ASAP7_75t_L + FIXED ( 10216 10000 ) N ;\n", "")
    text = edit("COMPONENTS 9 ;", "COMPONENTS 8 ;", text)
    text = edit("( spare_c00_nand2_1 A )\n      ( spare_c00_nand2_1 B ) ", "\n      ", text)
    result = run(text)
    assert result.returncode == 1
    assert "FAIL cluster contents: 1 short: c00 (nand2 0 of 1)" in result.stdout
    assert "FAIL distance rule: 3 logic cells and no cluster with every kind unused" in result.stdout


def test_input_on_logic_net_fails():
    print("test: a spare input tied to a logic net fails")
    text = edit("( spare_c00_inv_1 A ) ", "")
    text = edit("- n1 ( logic_a Y ) ( logic_b A )", "- n1 ( logic_a Y ) ( logic_b A ) ( spare_c00_inv_1 A )", text)
    result = run(text)
    assert result.returncode == 1
    assert "FAIL spare inputs tied: 1 not: spare_c00_inv_1/A on n1" in result.stdout


def test_tie_feeding_logic_fails():
    print("test: a spare tie net that also feeds a logic cell fails")
    text = edit("- n0 ( channel_buffer Y ) ( logic_a A ) ( logic_a B )", "- n0 ( channel_buffer Y ) ( logic_a A )")
    text = edit("( spare_c00_sdfh_1 SI ) + USE SIGNAL", "( spare_c00_sdfh_1 SI ) ( logic_a B ) + USE SIGNAL", text)
    result = run(text)
    assert result.returncode == 1
    assert "FAIL spare inputs tied: 7 not: spare_c00_inv_1/A on spare_c00_tielo_1_net" in result.stdout


def test_open_clock_fails():
    print("test: a spare flop with its clock pin open fails")
    result = run(edit("( PIN clk ) ( spare_c00_sdfh_1 CLK ) ( reg_q CLK )", "( PIN clk ) ( reg_q CLK )"))
    assert result.returncode == 1
    assert "FAIL spare flop clocks: 1 open: spare_c00_sdfh_1/CLK" in result.stdout


def test_driven_output_fails():
    print("test: a spare output that drives logic fails")
    text = edit("- n2 ( logic_b Y ) ( reg_q D )", "- n2 ( spare_c00_nand2_1 Y ) ( reg_q D )")
    text = edit("- n1 ( logic_a Y ) ( logic_b A )", "- n1 ( logic_a Y ) ( logic_b A ) ( logic_b Y )", text)
    result = run(text)
    assert result.returncode == 1
    assert "FAIL spare outputs open: 1 driven: spare_c00_nand2_1/Y drives reg_q/D" in result.stdout


def test_spare_on_scan_chain_fails():
    print("test: a spare flop whose SI follows a logic net fails")
    text = edit("( spare_c00_sdfh_1 SE ) ( spare_c00_sdfh_1 SI )", "( spare_c00_sdfh_1 SE )")
    text = edit("- n2 ( logic_b Y ) ( reg_q D )", "- n2 ( logic_b Y ) ( reg_q D ) ( spare_c00_sdfh_1 SI )", text)
    result = run(text)
    assert result.returncode == 1
    assert "FAIL spares off the scan chains: 1 not: spare_c00_sdfh_1 SI on n2" in result.stdout


CHANGED = (CASES / "changed.def").read_text()
USED = (CASES / "used.txt").read_text()


def run_used(text=CHANGED, used=USED, release=CASES / "good.def", summary=None):
    with tempfile.TemporaryDirectory() as folder:
        path = Path(folder) / "used.txt"
        path.write_text(used)
        extra = ["--channel-buffers", "--used", str(path)]
        extra += ["--release-def", str(release)] if release else []
        extra += ["--summary", str(summary)] if summary else []
        return run(text, extra=extra)


def test_used_spares_pass():
    print("test: a change that wired a spare gate and a spare flop into the logic passes with its list")
    with tempfile.TemporaryDirectory() as folder:
        summary = Path(folder) / "summary.txt"
        result = run_used(summary=summary)
        assert result.returncode == 0
        assert "PASS spares as released: 4 spares with the cells and places of the release" in result.stdout
        assert "PASS distance rule: 5 of 5 logic cells within 25 um of one of 1 clusters complete in the release" \
            in result.stdout
        assert "PASS used spare inputs: every input of 2 used spares on a driven logic net" in result.stdout
        assert "PASS used spare flops: 1 flops, CLK driven, SE and SI both wired on 0 and both on the tie on 1" \
            in result.stdout
        assert "13 passed, 0 failed" in result.stdout
        lines = summary.read_text().splitlines()
        assert lines[0].startswith("Spare cells of ") and "Result: 13 passed, 0 failed" in lines
        rows = {line.split()[0]: line.split() for line in lines if line.startswith(("spare_c00", "inv ", "nand2 ",
                                                                                    "sdfh", "c00 "))}
        assert rows["spare_c00_sdfh_1"][1:4] == ["sdfh", "c00", "off"]
        assert rows["inv"][1:4] == ["0", "1", "-"] and rows["nand2"][1:4] == ["1", "1", "19.70"]
        assert rows["c00"][1:] == ["0*", "1", "0*", "no"]
        assert "sdfh clk     0     1         -  none left" in lines


def test_used_spares_unlisted_fail():
    print("test: the same change without its list fails on the wired spares")
    result = run(CHANGED, extra=("--channel-buffers",))
    assert result.returncode == 1
    assert "FAIL spare inputs tied: 2 not: spare_c00_inv_1/A on n1; spare_c00_sdfh_1/D on n2" in result.stdout
    assert "FAIL spare outputs open: 2 driven: spare_c00_inv_1/Y drives reg_q/D" in result.stdout


def test_used_spare_left_tied_fails():
    print("test: a listed spare that the change left on its tie cell fails")
    text = edit("- n1 ( logic_a Y ) ( spare_c00_inv_1 A )", "- n1 ( logic_a Y )", CHANGED)
    text = edit("( spare_c00_tielo_1 L ) ( spare_c00_nand2_1 A )",
                "( spare_c00_tielo_1 L ) ( spare_c00_inv_1 A ) ( spare_c00_nand2_1 A )", text)
    result = run_used(text)
    assert result.returncode == 1
    assert "FAIL used spare inputs: 1 inputs still tied, 0 undriven: " \
        "spare_c00_inv_1/A on tie net spare_c00_tielo_1_net" in result.stdout
    assert "PASS spare inputs tied" in result.stdout
    text = edit("- n1 ( logic_a Y ) ( spare_c00_inv_1 A )", "- n1 ( logic_a Y )", CHANGED)
    text = edit("( spare_c00_sdfh_1 D ) ( PIN out_a )", "( spare_c00_sdfh_1 D )", text)
    text = edit("NETS 8 ;", "NETS 9 ;\n    - floating ( spare_c00_inv_1 A ) ( PIN out_a ) + USE SIGNAL ;", text)
    result = run_used(text)
    assert result.returncode == 1
    assert "FAIL used spare inputs: 0 inputs still tied, 1 undriven: spare_c00_inv_1/A on floating" in result.stdout
    result = run_used(GOOD)
    assert result.returncode == 1
    assert "FAIL used spare inputs: 2 inputs still tied" in result.stdout
    assert "FAIL used spare outputs: 2 drive nothing: spare_c00_inv_1, spare_c00_sdfh_1" in result.stdout


def test_unlisted_spare_wired_fails():
    print("test: a spare outside the list with an input on a logic net, or its output loaded, fails")
    text = edit("( spare_c00_nand2_1 A )\n      ( spare_c00_nand2_1 B )", "( spare_c00_nand2_1 A )\n     ", CHANGED)
    text = edit("- n0 ( channel_buffer Y ) ( logic_a A ) ( logic_a B )",
                "- n0 ( channel_buffer Y ) ( logic_a A ) ( logic_a B ) ( spare_c00_nand2_1 B )", text)
    result = run_used(text)
    assert result.returncode == 1
    assert "FAIL spare inputs tied: 1 not, among the spares outside the used list: spare_c00_nand2_1/B on n0" \
        in result.stdout
    result = run_used(used=USED.replace("spare_c00_sdfh_1 sdfh c00 register of n2 (clk)\n", ""))
    assert result.returncode == 1
    assert "FAIL spare inputs tied: 1 not, among the spares outside the used list: spare_c00_sdfh_1/D on n2" \
        in result.stdout
    assert "FAIL spare outputs open: 1 driven, among the spares outside the used list: " \
        "spare_c00_sdfh_1/QN drives logic_b/A" in result.stdout


def test_used_flop_scan_pins():
    print("test: a used spare flop with SI wired and SE still on the tie, or its clock open, fails; stitched passes")
    text = edit("( spare_c00_sdfh_1 SE ) ( spare_c00_sdfh_1 SI )", "( spare_c00_sdfh_1 SE )", CHANGED)
    text = edit("- n3 ( spare_c00_inv_1 Y ) ( reg_q D )",
                "- n3 ( spare_c00_inv_1 Y ) ( reg_q D ) ( spare_c00_sdfh_1 SI )", text)
    result = run_used(text)
    assert result.returncode == 1
    assert "SE and SI apart: spare_c00_sdfh_1 (SE tied, SI wired)" in result.stdout
    text = edit("( spare_c00_sdfh_1 SE )", "", text)
    text = edit("( channel_buffer A )", "( channel_buffer A ) ( spare_c00_sdfh_1 SE )", text)
    result = run_used(text)
    assert result.returncode == 0
    assert "PASS used spare flops: 1 flops, CLK driven, SE and SI both wired on 1 and both on the tie on 0" \
        in result.stdout
    result = run_used(edit("( PIN clk ) ( spare_c00_sdfh_1 CLK )", "( PIN clk )", CHANGED))
    assert result.returncode == 1
    assert "; CLK open: spare_c00_sdfh_1/CLK" in result.stdout


def test_moved_spare_fails():
    print("test: a changed layout whose spares differ from the release's fails")
    text = edit("- spare_c00_nand2_1 NAND2x1_ASAP7_75t_L + FIXED ( 10216 10000 )",
                "- spare_c00_nand2_1 NAND2x1_ASAP7_75t_L + FIXED ( 10270 10000 )", CHANGED)
    result = run_used(text)
    assert result.returncode == 1
    assert "FAIL spares as released: 1 differ: spare_c00_nand2_1 NAND2x1_ASAP7_75t_L at (10.216, 10.0, 'N') now" \
        in result.stdout
    with tempfile.TemporaryDirectory() as folder:
        release = Path(folder) / "release.def"
        text = edit("    - spare_c00_nand2_1 NAND2x1_ASAP7_75t_L + FIXED ( 10216 10000 ) N ;\n", "")
        release.write_text(edit("COMPONENTS 9 ;", "COMPONENTS 8 ;", text))
        result = run_used(release=release)
        assert result.returncode == 1
        assert "FAIL spares as released: 1 differ: spare_c00_nand2_1 added" in result.stdout
        assert "FAIL distance rule: 5 logic cells and no cluster complete in the release" in result.stdout
        extra = "\n    - spare_c00_nor2_1 NOR2x1_ASAP7_75t_L + FIXED ( 10400 10270 ) N ;"
        text = edit("COMPONENTS 9 ;", "COMPONENTS 10 ;" + extra)
        release.write_text(text)
        result = run_used(release=release)
        assert result.returncode == 1
        assert "FAIL spares as released: 1 differ: spare_c00_nor2_1 missing" in result.stdout


def test_bad_used_list_fails():
    print("test: a used list that is unparsed, wrong, or without the release layout fails")
    cases = [
        (USED + "spare_c00_nand2_1 nand2\n", "used.txt:5: not 'instance type cluster function'"),
        (USED + "spare_c00_nand2_1 nor2 c00 a gate\n", "listed as nor2 in c00, its name says nand2 in c00"),
        (USED + "spare_c00_inv_1 inv c00 again\n", "spare_c00_inv_1 is listed twice"),
        (USED + "spare_c00_inv_9 inv c00 a gate\n", "names spare_c00_inv_9, which the layout does not hold"),
        (USED + "spare_c00_tielo_1 tielo c00 a constant\n", "names the tie cell spare_c00_tielo_1"),
        (USED + "logic_a nand2 c00 a gate\n", "logic_a is not named spare_<cluster>_<type>_<n>"),
        ("# nothing used\n", "lists no spare"),
    ]
    for used, message in cases:
        result = run_used(used=used)
        assert result.returncode == 1 and "FAIL spare check: " in result.stdout and message in result.stdout, message
    result = run_used(release=None)
    assert result.returncode == 1 and "a used spare list needs the routed DEF of the release" in result.stdout


def test_far_cell_fails():
    print("test: a logic cell beyond the distance fails")
    result = run(edit("- logic_b INVx1_ASAP7_75t_R + PLACED ( 25000 15000 )", "- logic_b INVx1_ASAP7_75t_R + PLACED ( 40000 15000 )"))
    assert result.returncode == 1
    assert "1 beyond, such as logic_b at 34.04 um" in result.stdout


def test_missing_input_fails():
    print("test: a missing layout or settings file fails")
    result = run(path=CASES / "none.def")
    assert result.returncode == 1
    assert "FAIL spare check: DEF" in result.stdout and "none.def is missing" in result.stdout
    result = run(GOOD, settings=CASES / "none.mk")
    assert result.returncode == 1
    assert "none.mk are missing" in result.stdout


def test_unparsable_input_fails():
    print("test: a layout cut short or with a garbled component fails")
    result = run(GOOD[:GOOD.index("END COMPONENTS")])
    assert result.returncode == 1
    assert "FAIL spare check: " in result.stdout and "has no COMPONENTS section" in result.stdout
    result = run(edit("- logic_a NAND2x1_ASAP7_75t_R + PLACED ( 20000 10000 ) N ;", "- logic_a NAND2x1_ASAP7_75t_R + ;"))
    assert result.returncode == 1
    assert "component logic_a has no place" in result.stdout
    result = run(edit("COMPONENTS 9 ;", "COMPONENTS 10 ;"))
    assert result.returncode == 1
    assert "COMPONENTS declares 10 items and holds 9" in result.stdout


def test_plan_mode():
    print("test: the distance rule against a plan, before any spare exists")
    text = edit("    - spare_c00_inv_1 INVx2_ASAP7_75t_L + FIXED ( 10000 10000 ) N ;\n", "")
    text = edit("COMPONENTS 9 ;", "COMPONENTS 8 ;", text)
    with tempfile.TemporaryDirectory() as folder:
        near = Path(folder) / "near.txt"
        near.write_text("# plan\nc00 11.0 10.1 42\n")
        far = Path(folder) / "far.txt"
        far.write_text("# plan\nc00 50.0 5.0 42\n")
        result = run(text, extra=("--channel-buffers", "--plan", str(near)))
        assert result.returncode == 1
        assert "FAIL no spares yet: 3 cells named spare_*" in result.stdout
        text = text.replace("spare_c00", "kept_c00")
        result = run(text, extra=("--channel-buffers", "--plan", str(near)))
        assert result.returncode == 0
        assert "PASS distance rule: 5 of 5 logic cells within 25 um of one of 1 clusters of the plan" in result.stdout
        result = run(text, extra=("--channel-buffers", "--plan", str(far)))
        assert result.returncode == 1
        assert "FAIL distance rule" in result.stdout


def test_spare_list():
    print("test: the spare list names every spare with its cluster and place, and fails on a missing layout")
    with tempfile.TemporaryDirectory() as folder:
        layout = Path(folder) / "layout.def"
        layout.write_text(GOOD)
        output = Path(folder) / "spares.txt"
        command = [sys.executable, str(LIST), str(layout), "--settings", str(SETTINGS), "--output", str(output)]
        result = subprocess.run(command, capture_output=True, text=True, timeout=60)
        print(result.stdout, end="")
        assert result.returncode == 0, result.stderr
        lines = output.read_text().splitlines()
        assert lines[0].startswith("# Generated by scripts/spare_list.py from ")
        rows = [line.split() for line in lines if line and not line.startswith("#")]
        assert [row[0] for row in rows] == ["spare_c00_inv_1", "spare_c00_nand2_1", "spare_c00_sdfh_1",
                                            "spare_c00_tielo_1"]
        assert rows[2][1:6] == ["SDFHx1_ASAP7_75t_R", "sdfh", "c00", "10.540", "10.000"]
        result = subprocess.run([sys.executable, str(LIST), str(Path(folder) / "none.def"), "--settings",
                                 str(SETTINGS), "--output", str(output)], capture_output=True, text=True, timeout=60)
        assert result.returncode == 1 and "none.def is missing" in result.stdout + result.stderr

        # Leave out the spares of a change
        layout.write_text(CHANGED)
        for used, code in (("used.txt", 0), ("none.txt", 1)):
            result = subprocess.run(command + ["--used", str(CASES / used)], capture_output=True, text=True,
                                    timeout=60)
            print(result.stdout, end="")
            assert result.returncode == code, result.stderr
        assert "used spare list" in result.stdout and "none.txt is missing" in result.stdout
        lines = output.read_text().splitlines()
        assert "# 2 spares used by a metal-only change are left out, as used.txt lists" in lines
        rows = [line.split() for line in lines if line and not line.startswith("#")]
        assert [row[0] for row in rows] == ["spare_c00_nand2_1", "spare_c00_tielo_1"]


if __name__ == "__main__":
    for test in (test_good_layout_passes, test_channel_buffer_needs_its_rule, test_logic_under_blockage_fails,
                 test_removed_spare_fails, test_input_on_logic_net_fails, test_tie_feeding_logic_fails,
                 test_open_clock_fails, test_driven_output_fails,
                 test_spare_on_scan_chain_fails, test_used_spares_pass, test_used_spares_unlisted_fail,
                 test_used_spare_left_tied_fails, test_unlisted_spare_wired_fails,
                 test_used_flop_scan_pins, test_moved_spare_fails, test_bad_used_list_fails,
                 test_far_cell_fails, test_missing_input_fails,
                 test_unparsable_input_fails, test_plan_mode, test_spare_list):
        test()
    print("test_check_spares: all passed")
