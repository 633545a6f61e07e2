#!/usr/bin/env python3
"""Bank and top release comparison tests"""

import hashlib
import os
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "compare_bank_release.py"
CASES = ROOT / "tests" / "bank_release"
PYTHON = os.environ.get("PYTHON_EXE") or sys.executable
BANK = "shakuhachi_bank"

# Place of each fixture in a build folder
PLACES = {
    "shakuhachi_bank.lef": f"{BANK}/views/{BANK}.lef",
    "netlist.v": f"{BANK}/synth/netlist.v",
    "shakuhachi_bank_routed.v": f"{BANK}/{BANK}_routed.v",
    "shakuhachi_bank_slow.lib": f"{BANK}/views/{BANK}_slow.lib",
    "shakuhachi_bank_typical.lib": f"{BANK}/views/{BANK}_typical.lib",
    "shakuhachi_bank_fast.lib": f"{BANK}/views/{BANK}_fast.lib",
}
GDS_PLACE = f"{BANK}/results/asap7/{BANK}/base/6_final.gds"

# Places of the top's fixtures
TOP = "shakuhachi"
TOP_CASES = ROOT / "tests" / "top_release"
TOP_RESULTS = f"{TOP}/results/asap7/{TOP}/base"
TOP_PLACES = {
    "netlist.v": f"{TOP}/synth/netlist.v",
    "shakuhachi_routed.v": f"{TOP}/{TOP}_routed.v",
    "6_final.v": f"{TOP_RESULTS}/6_final.v",
    "shakuhachi_routed.def": f"{TOP}/{TOP}_routed.def",
    "6_final.def": f"{TOP_RESULTS}/6_final.def",
    "shakuhachi.lef": f"{TOP}/views/{TOP}.lef",
    "shakuhachi_slow.lib": f"{TOP}/views/{TOP}_slow.lib",
    "shakuhachi_typical.lib": f"{TOP}/views/{TOP}_typical.lib",
    "shakuhachi_fast.lib": f"{TOP}/views/{TOP}_fast.lib",
}
TOP_GDS_PLACE = f"{TOP_RESULTS}/6_final.gds"
TOP_ODB_PLACE = f"{TOP_RESULTS}/6_final.odb"

# Stand-in for the routed database, which the comparison reads only as bytes
ODB_BYTES = bytes(range(256)) * 4


def make_build(folder, gds="reference.gds", **replaced):
    """A build folder of the reference fixtures, with some replaced by those of another folder."""
    for name, place in PLACES.items():
        target = folder / place
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(CASES / replaced.get(name, "reference") / name, target)
    target = folder / GDS_PLACE
    target.parent.mkdir(parents=True, exist_ok=True)
    shutil.copy(CASES / "gds" / gds, target)
    return folder


def make_top_build(folder, gds="reference.gds", **replaced):
    """A build folder of the top's reference fixtures, with some replaced by those of another folder."""
    for name, place in TOP_PLACES.items():
        target = folder / place
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(TOP_CASES / replaced.get(name, "reference") / name, target)
    shutil.copy(TOP_CASES / "gds" / gds, folder / TOP_GDS_PLACE)
    (folder / TOP_ODB_PLACE).write_bytes(ODB_BYTES)
    return folder


def run_check(release, build, summary=None, level=None):
    command = [PYTHON, str(SCRIPT), "--release", str(release), "--build", str(build)]
    if level:
        command += ["--level", level]
    if summary:
        command += ["--summary", str(summary)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    print(result.stdout, end="")
    print(result.stderr, end="", file=sys.stderr)
    return result


def compare_with_reference(gds="reference.gds", **replaced):
    with tempfile.TemporaryDirectory() as folder:
        release = make_build(Path(folder) / "release")
        build = make_build(Path(folder) / "build", gds, **replaced)
        return run_check(release, build)


def test_same_bank_written_again_passes():
    print("test: the same bank written again, with new GDS time stamps and Liberty dates, passes")
    first = hashlib.sha256((CASES / "gds" / "reference.gds").read_bytes()).hexdigest()
    second = hashlib.sha256((CASES / "gds" / "rewritten.gds").read_bytes()).hexdigest()
    assert first != second, "the rewritten GDS has the same bytes, so it tests nothing"
    with tempfile.TemporaryDirectory() as folder:
        release = make_build(Path(folder) / "release")
        build = make_build(Path(folder) / "build", "rewritten.gds", **{
            f"{BANK}_{corner}.lib": "redated" for corner in ("slow", "typical", "fast")})
        summary = Path(folder) / "checks" / "summary.txt"
        result = run_check(release, build, summary)
        assert summary.is_file(), "no summary written"
        text = summary.read_text()
    assert result.returncode == 0, "the same bank rejected"
    assert "verdict: PASS, 7 of 7 files equal" in result.stdout
    assert f"{first}  {second}  PASS equal by XOR" in text
    assert "PASS equal apart from date lines" in text
    assert "ignored: release 'date : \"Mon Mar  2 09:15:00 2026\" ;', build 'date : \"Mon May 11 17:40:30 2026\" ;'" \
        in text
    assert "top cell shakuhachi_bank in both" in text


def test_shape_moved_by_one_unit_fails():
    print("test: a GDS with one M2 shape moved by one database unit fails")
    result = compare_with_reference("moved.gds")
    assert result.returncode == 1
    assert "FAIL: layer 20/0: XOR has 2 polygons" in result.stdout
    assert "verdict: FAIL, 6 of 7 files equal" in result.stdout


def test_text_moved_fails():
    print("test: a GDS with its pin label moved by one database unit fails")
    result = compare_with_reference("moved_text.gds")
    assert result.returncode == 1
    assert "FAIL: layer 19/251: 2 texts differ in string or position" in result.stdout


def test_extra_layer_fails():
    print("test: a GDS with a layer that the release lacks fails")
    result = compare_with_reference("extra_layer.gds")
    assert result.returncode == 1
    assert "FAIL: layer 235/0 only in the build" in result.stdout
    assert "FAIL: layer 235/0: XOR has 1 polygons" in result.stdout


def test_renamed_top_fails():
    print("test: a GDS whose top cell has another name fails")
    result = compare_with_reference("renamed_top.gds")
    assert result.returncode == 1
    assert "FAIL: top cell shakuhachi_bank in the release, shakuhachi_bank_renamed in the build" in result.stdout


def test_unreadable_gds_fails():
    print("test: a GDS cut short fails as unreadable")
    with tempfile.TemporaryDirectory() as folder:
        release = make_build(Path(folder) / "release")
        build = make_build(Path(folder) / "build")
        gds = build / GDS_PLACE
        gds.write_bytes(gds.read_bytes()[:300])
        result = run_check(release, build)
    assert result.returncode == 1
    assert "FAIL: build GDS unreadable" in result.stdout
    assert "FAIL unreadable" in result.stdout


def test_changed_lef_fails():
    print("test: a LEF with the clk pin moved by one track fails")
    result = compare_with_reference(**{f"{BANK}.lef": "changed"})
    assert result.returncode == 1
    assert "FAIL: sha256 differs" in result.stdout
    assert "first difference at line 17: release 'RECT  -0.12 39.6 0.12 39.624 ;'" in result.stdout


def test_changed_netlist_fails():
    print("test: a routed netlist with one inverter resized fails")
    result = compare_with_reference(**{f"{BANK}_routed.v": "changed"})
    assert result.returncode == 1
    assert "first difference at line 22" in result.stdout
    assert "verdict: FAIL, 6 of 7 files equal (differ or missing: shakuhachi_bank/shakuhachi_bank_routed.v)" \
        in result.stdout


def test_changed_liberty_fails():
    print("test: a slow view whose minimum period changed along with its date fails")
    result = compare_with_reference(**{f"{BANK}_slow.lib": "changed"})
    assert result.returncode == 1
    assert "FAIL: content differs beyond the date lines" in result.stdout
    assert "2 lines differ in place" in result.stdout


def test_missing_file_fails():
    print("test: a build without its synthesized netlist fails")
    with tempfile.TemporaryDirectory() as folder:
        release = make_build(Path(folder) / "release")
        build = make_build(Path(folder) / "build")
        (build / PLACES["netlist.v"]).unlink()
        result = run_check(release, build)
    assert result.returncode == 1
    assert "FAIL missing" in result.stdout
    assert "missing in the build" in result.stdout


def test_missing_release_fails():
    print("test: a release folder that does not exist fails")
    with tempfile.TemporaryDirectory() as folder:
        build = make_build(Path(folder) / "build")
        result = run_check(Path(folder) / "no_release", build)
    assert result.returncode == 1
    assert "verdict: FAIL, 0 of 7 files equal" in result.stdout


def compare_top_with_reference(gds="reference.gds", **replaced):
    with tempfile.TemporaryDirectory() as folder:
        release = make_top_build(Path(folder) / "release")
        build = make_top_build(Path(folder) / "build", gds, **replaced)
        return run_check(release, build, level="top")


def test_same_top_written_again_passes():
    print("test: the same top written again, with new GDS time stamps, passes")
    first = hashlib.sha256((TOP_CASES / "gds" / "reference.gds").read_bytes()).hexdigest()
    second = hashlib.sha256((TOP_CASES / "gds" / "rewritten.gds").read_bytes()).hexdigest()
    assert first != second, "the rewritten GDS has the same bytes, so it tests nothing"
    with tempfile.TemporaryDirectory() as folder:
        release = make_top_build(Path(folder) / "release")
        build = make_top_build(Path(folder) / "build", "rewritten.gds")
        summary = Path(folder) / "checks" / "summary.txt"
        result = run_check(release, build, summary, level="top")
        assert summary.is_file(), "no summary written"
        text = summary.read_text()
    assert result.returncode == 0, "the same top rejected"
    assert "verdict: PASS, 7 of 7 files equal" in result.stdout
    assert text.startswith("Top release comparison")
    assert f"{first}  {second}  PASS equal by XOR" in text
    assert "shakuhachi/results/asap7/shakuhachi/base/6_final.odb" in text
    assert "top cell shakuhachi in both" in text


def test_top_shape_moved_fails():
    print("test: a top GDS with its M4 strap moved by one database unit fails")
    result = compare_top_with_reference("moved.gds")
    assert result.returncode == 1
    assert "FAIL: layer 40/0: XOR has 2 polygons" in result.stdout
    assert "verdict: FAIL, 6 of 7 files equal" in result.stdout


def test_shape_moved_in_placed_bank_fails():
    print("test: a top GDS with one M2 shape moved inside the bank cell fails in all four banks")
    result = compare_top_with_reference("moved_in_bank.gds")
    assert result.returncode == 1
    assert "FAIL: layer 20/0: XOR has 8 polygons" in result.stdout


def test_top_netlist_one_character_fails():
    print("test: a routed top netlist that differs by one character fails")
    result = compare_top_with_reference(**{f"{TOP}_routed.v": "changed"})
    assert result.returncode == 1
    assert "first difference at line 19: release 'INVx1_ASAP7_75t_SL _10053_ (.A(_02293_),'" in result.stdout
    assert f"verdict: FAIL, 6 of 7 files equal (differ or missing: {TOP}/{TOP}_routed.v)" in result.stdout


def test_top_def_one_unit_fails():
    print("test: a final top DEF with one wire end moved by one unit fails")
    result = compare_top_with_reference(**{"6_final.def": "changed"})
    assert result.returncode == 1
    assert "first difference at line 37" in result.stdout
    assert f"(differ or missing: {TOP_RESULTS}/6_final.def)" in result.stdout


def test_top_database_one_byte_fails():
    print("test: a routed top database that differs in one byte fails")
    with tempfile.TemporaryDirectory() as folder:
        release = make_top_build(Path(folder) / "release")
        build = make_top_build(Path(folder) / "build")
        changed = bytearray(ODB_BYTES)
        changed[700] ^= 0x01
        (build / TOP_ODB_PLACE).write_bytes(bytes(changed))
        result = run_check(release, build, level="top")
    assert result.returncode == 1
    assert "first difference at byte 700, 1024 bytes in the release, 1024 in the build" in result.stdout
    assert f"(differ or missing: {TOP_ODB_PLACE})" in result.stdout


def test_top_database_missing_fails():
    print("test: a top build without its routed database fails")
    with tempfile.TemporaryDirectory() as folder:
        release = make_top_build(Path(folder) / "release")
        build = make_top_build(Path(folder) / "build")
        (build / TOP_ODB_PLACE).unlink()
        result = run_check(release, build, level="top")
    assert result.returncode == 1
    assert "FAIL missing" in result.stdout
    assert "verdict: FAIL, 6 of 7 files equal" in result.stdout


def test_bank_fixtures_fail_at_top_level():
    print("test: a top comparison of builds that hold only the bank fails")
    with tempfile.TemporaryDirectory() as folder:
        release = make_build(Path(folder) / "release")
        build = make_build(Path(folder) / "build")
        result = run_check(release, build, level="top")
    assert result.returncode == 1
    assert "verdict: FAIL, 0 of 7 files equal" in result.stdout


TESTS = (test_same_bank_written_again_passes, test_shape_moved_by_one_unit_fails, test_text_moved_fails,
         test_extra_layer_fails, test_renamed_top_fails, test_unreadable_gds_fails, test_changed_lef_fails,
         test_changed_netlist_fails, test_changed_liberty_fails, test_missing_file_fails, test_missing_release_fails,
         test_same_top_written_again_passes, test_top_shape_moved_fails, test_shape_moved_in_placed_bank_fails,
         test_top_netlist_one_character_fails, test_top_def_one_unit_fails, test_top_database_one_byte_fails,
         test_top_database_missing_fails, test_bank_fixtures_fail_at_top_level)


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
