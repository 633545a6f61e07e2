#!/usr/bin/env python3
"""Bank release comparison tests"""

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


def run_check(release, build, summary=None):
    command = [PYTHON, str(SCRIPT), "--release", str(release), "--build", str(build)]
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


TESTS = (test_same_bank_written_again_passes, test_shape_moved_by_one_unit_fails, test_text_moved_fails,
         test_extra_layer_fails, test_renamed_top_fails, test_unreadable_gds_fails, test_changed_lef_fails,
         test_changed_netlist_fails, test_changed_liberty_fails, test_missing_file_fails, test_missing_release_fails)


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
