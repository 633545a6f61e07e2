#!/usr/bin/env python3
"""SRAM place and bump model check tests"""

import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "check_footprint.py"
CASES = ROOT / "tests" / "footprint"
SRAM = "fakeregfile_64x64"


def check(build_def, *extra, count=3, release_def="release.def"):
    command = [sys.executable, str(SCRIPT), "--release-def", str(CASES / release_def),
               "--def", str(CASES / build_def), "--cell", SRAM]
    if count is not None:
        command += ["--count", str(count)]
    result = subprocess.run(command + list(extra), capture_output=True, text=True, timeout=60)
    print(result.stdout, end="")
    print(result.stderr, end="", file=sys.stderr)
    return result


def bumps(release, build):
    return ("--release-bumps", str(CASES / release), "--bumps", str(CASES / build))


def test_same_bank_passes():
    print("test: the release against itself passes")
    result = check("release.def")
    assert result.returncode == 0, f"exit {result.returncode}"
    assert "footprint: g_way_memory\\[1\\].u_sram.u_macro: fakeregfile_64x64 at (69.606, 44.544) um N in both" \
        in result.stdout
    assert "footprint: PASS, 3 macros as in the release" in result.stdout


def test_rewritten_bank_passes():
    print("test: other cells, routing and line breaks, with the SRAMs where they were, pass")
    result = check("rewritten.def", *bumps("bumps_release.toml", "bumps_release.toml"))
    assert result.returncode == 0, f"exit {result.returncode}"
    assert "footprint: PASS, 3 macros and the bump model as in the release" in result.stdout


def test_other_units_pass():
    print("test: the same places at 2000 units a micron pass")
    result = check("units.def")
    assert result.returncode == 0, f"exit {result.returncode}"
    assert "2000 units a micron" in result.stdout


def test_moved_sram_fails():
    print("test: an SRAM moved by one database unit fails")
    result = check("moved.def")
    assert result.returncode == 1
    assert ("footprint: FAIL: g_way_memory\\[1\\].u_sram.u_macro: fakeregfile_64x64 at (69.607, 44.544) um N "
            "in the build, fakeregfile_64x64 at (69.606, 44.544) um N in the release") in result.stdout
    assert "footprint: FAIL, 1 differences in 3 macros" in result.stdout


def test_flipped_sram_fails():
    print("test: an SRAM flipped in place fails")
    result = check("flipped.def")
    assert result.returncode == 1
    assert "(83.646, 16.320) um FN in the build" in result.stdout


def test_renamed_sram_fails():
    print("test: an SRAM under another name fails, as missing and as new")
    result = check("renamed.def")
    assert result.returncode == 1
    assert "footprint: FAIL: g_way_memory\\[2\\].u_sram.u_macro: missing from the build" in result.stdout
    assert "footprint: FAIL: g_way_memory\\[2\\].u_sram.u_macro_0: only in the build" in result.stdout


def test_missing_sram_fails():
    print("test: a bank with an SRAM fewer fails")
    result = check("missing.def")
    assert result.returncode == 1
    assert "footprint: FAIL: build holds 2 macros, not 3" in result.stdout
    assert "missing from the build" in result.stdout


def test_extra_sram_fails():
    print("test: a bank with an SRAM more fails, also without a count")
    result = check("extra.def", count=None)
    assert result.returncode == 1
    assert "footprint: FAIL: g_way_memory\\[3\\].u_sram.u_macro: only in the build" in result.stdout


def test_unplaced_sram_fails():
    print("test: an unplaced SRAM fails")
    result = check("unplaced.def")
    assert result.returncode == 1
    assert "fakeregfile_64x64 unplaced in the build" in result.stdout


def test_unplaced_in_release_fails():
    print("test: a release with an unplaced SRAM fails, even against the same bank")
    result = check("unplaced.def", release_def="unplaced.def")
    assert result.returncode == 1
    assert "footprint: FAIL: g_way_memory\\[2\\].u_sram.u_macro: unplaced in the release" in result.stdout


def test_wrong_count_fails():
    print("test: a release with fewer SRAMs than the bank must hold fails")
    result = check("release.def", count=8)
    assert result.returncode == 1
    assert "footprint: FAIL: release holds 3 macros, not 8" in result.stdout


def test_changed_bumps_fail():
    print("test: a bump model with one bump moved by 2 nm fails")
    result = check("release.def", *bumps("bumps_release.toml", "bumps_changed.toml"))
    assert result.returncode == 1
    assert "footprint: FAIL: bump model differs at line 5, column" in result.stdout
    assert "38.002" in result.stdout


def test_short_bumps_fail():
    print("test: a bump model that ends early fails")
    result = check("release.def", *bumps("bumps_release.toml", "bumps_short.toml"))
    assert result.returncode == 1
    assert "footprint: FAIL: bump model differs: 5 lines in the release, 4 in the build" in result.stdout


def test_missing_bumps_fail():
    print("test: a missing bump model fails")
    result = check("release.def", *bumps("bumps_release.toml", "no_bumps.toml"))
    assert result.returncode == 1
    assert "footprint: FAIL, cannot check:" in result.stdout
    assert "no_bumps.toml: no such file" in result.stdout


def test_unreadable_defs_fail():
    print("test: a DEF that can't be read fails, never passes")
    for name, says in (("truncated.def", "COMPONENTS section has no END COMPONENTS"),
                       ("miscounted.def", "COMPONENTS declares 7, the section holds 6"),
                       ("no_units.def", "no UNITS DISTANCE MICRONS line"),
                       ("bad_orientation.def", "has orientation 'R0'"),
                       ("no_such.def", "no such file")):
        result = check(name)
        assert result.returncode == 1, f"{name}: exit {result.returncode}"
        assert "footprint: FAIL, cannot check:" in result.stdout and says in result.stdout, name


def test_release_without_srams_fails():
    print("test: a release DEF without SRAMs fails rather than passing on nothing")
    command = [sys.executable, str(SCRIPT), "--release-def", str(CASES / "release.def"),
               "--def", str(CASES / "release.def"), "--cell", "fakeregfile_32x32"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    print(result.stdout, end="")
    assert result.returncode == 1
    assert "footprint: FAIL, cannot check:" in result.stdout and "no instance of fakeregfile_32x32" in result.stdout


def test_summary_file():
    print("test: the summary holds the verdict")
    with tempfile.TemporaryDirectory() as folder:
        summary = Path(folder) / "checks" / "summary.txt"
        result = check("moved.def", "--summary", str(summary))
        assert result.returncode == 1
        assert summary.read_text() == "footprint: FAIL, 1 differences in 3 macros\n"


TESTS = (test_same_bank_passes, test_rewritten_bank_passes, test_other_units_pass, test_moved_sram_fails,
         test_flipped_sram_fails, test_renamed_sram_fails, test_missing_sram_fails, test_extra_sram_fails,
         test_unplaced_sram_fails, test_unplaced_in_release_fails, test_wrong_count_fails, test_changed_bumps_fail,
         test_short_bumps_fail, test_missing_bumps_fail, test_unreadable_defs_fail, test_release_without_srams_fails,
         test_summary_file)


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
