#!/usr/bin/env python3
"""Track check tests"""

import os
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "check_lef_tracks.py"
CASES = ROOT / "tests" / "lef_tracks"
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
KIT_TRACKS = KIT / "openRoad" / "make_tracks.tcl"
KIT_TECH = KIT / "lef" / "asap7_tech_1x_201209.lef"

# The kit's figures for the pin layers, so that most cases run without the kit
LAYERS = ["--layer", "M4:H:0.048:0.012", "--layer", "M5:V:0.048:0.012", "--layer", "M7:V:0.064:0.016"]
ALL = ["--require", "R0", "--require", "MX", "--require", "MY", "--require", "R180"]


def check(lef, *args):
    command = [sys.executable, str(SCRIPT), str(lef), *args]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    print(result.stdout, end="")
    print(result.stderr, end="", file=sys.stderr)
    return result


def section(output, orientation):
    lines = output.splitlines()
    start = lines.index(orientation)
    end = start + 1
    while end < len(lines) and lines[end].startswith("  "):
        end += 1
    return "\n".join(lines[start:end])


def test_good_block():
    print("test: a block with every pin on track has a grid in every orientation")
    result = check(CASES / "good.lef", *LAYERS, *ALL)
    assert result.returncode == 0, f"exit {result.returncode}"
    assert "lef tracks: supply pin VDD left out, 1 shape on M6" in result.stdout
    assert "x: grid X = 0.000 + k * 0.048 um" in section(result.stdout, "R0")
    assert "y: grid Y = 0.024 + k * 0.048 um" in section(result.stdout, "MX")
    assert "x: grid X = 0.024 + k * 0.048 um" in section(result.stdout, "MY")
    assert "lef tracks: PASS, grid for R0 MX MY R180" in result.stdout


def test_off_track_pin():
    print("test: one M5 pin between two tracks leaves no grid")
    result = check(CASES / "off_track.lef", *LAYERS, "--require", "R0")
    assert result.returncode == 1, f"exit {result.returncode}"
    assert "x: M5 4 pin shapes, centre mod 0.048: 3 at 0.012, 1 at 0.024; on track for none" in result.stdout
    assert "x: M5 pins lie at 2 residues mod 0.048, so no M5 track offset puts them all on track" in result.stdout
    assert "lef tracks: FAIL, grid for no orientation, none for R0 MX MY R180; required R0" in result.stdout


def test_mixed_row_upright():
    print("test: a row of M5 and M7 pins has a 0.192 um grid in R0 and MX")
    result = check(CASES / "mixed_row.lef", *LAYERS, "--require", "R0", "--require", "MX")
    assert result.returncode == 0, f"exit {result.returncode}"
    assert "M7     V    0.064  0.016   -/-                    149.25        0.016 (width)" in result.stdout
    assert "x: grid X = 0.000 + k * 0.192 um" in section(result.stdout, "R0")
    assert "x: grid X = 0.000 + k * 0.192 um" in section(result.stdout, "MX")


def test_mixed_row_mirrored():
    print("test: the same row mirrored has no grid, and the M7 offsets that would give one are listed")
    result = check(CASES / "mixed_row.lef", *LAYERS, "--require", "MY")
    assert result.returncode == 1, f"exit {result.returncode}"
    mirrored = section(result.stdout, "MY")
    assert "x: M5 2 pin shapes, centre mod 0.048: 2 at 0.036; on track for X = 0.024 + k * 0.048 um" in mirrored
    assert "x: M7 2 pin shapes, centre mod 0.064: 2 at 0.000; on track for X = 0.016 + k * 0.064 um" in mirrored
    assert "x: with the other layers on their tracks, the M7 pins lie 0.008 um off theirs at best" in mirrored
    for offset, grid in (("0.008", "0.072"), ("0.024", "0.024"), ("0.040", "0.168"), ("0.056", "0.120")):
        assert f"x: an M7 track offset of {offset} um would give X = {grid} + k * 0.192 um" in mirrored, offset
    assert "x: an M5 track offset of 0.004 um would give X = 0.016 + k * 0.192 um" in mirrored
    assert "lef tracks: FAIL, grid for R0 MX, none for MY R180; required MY" in result.stdout


def test_mirrored_conflict_for_any_width():
    print("test: the mirrored row stays off track when the width is a whole number of M5 and M7 pitches")
    with tempfile.TemporaryDirectory() as folder:
        lef = Path(folder) / "wide.lef"
        text = (CASES / "mixed_row.lef").read_text()
        assert "SIZE 9.552 BY" in text
        lef.write_text(text.replace("SIZE 9.552 BY", "SIZE 9.6 BY"))
        result = check(lef, *LAYERS, "--require", "R180")
    assert result.returncode == 1, f"exit {result.returncode}"
    assert "M7     V    0.064  0.016   -/-                    150           0.000 (width)" in result.stdout
    assert "x: with the other layers on their tracks, the M7 pins lie 0.008 um off theirs at best" in result.stdout


def test_moved_m7_tracks():
    print("test: with M7 tracks at a 0.024 um offset the mirrored row lands and the upright one does not")
    moved = ["--layer", "M4:H:0.048:0.012", "--layer", "M5:V:0.048:0.012", "--layer", "M7:V:0.064:0.024"]
    result = check(CASES / "mixed_row.lef", *moved, "--require", "MY", "--require", "R180")
    assert result.returncode == 0, f"exit {result.returncode}"
    assert "x: grid X = 0.024 + k * 0.192 um" in section(result.stdout, "MY")
    assert "lef tracks: PASS, grid for MY R180, none for R0 MX" in result.stdout


def test_nearest_track():
    print("test: with M7 tracks 0.004 um short of the kit's, the upright row is 0.004 um off, not 0.012 um")
    shifted = ["--layer", "M4:H:0.048:0.012", "--layer", "M5:V:0.048:0.012", "--layer", "M7:V:0.064:0.020"]
    result = check(CASES / "mixed_row.lef", *shifted, "--require", "R0")
    assert result.returncode == 1, f"exit {result.returncode}"
    upright = section(result.stdout, "R0")
    assert "x: with the other layers on their tracks, the M7 pins lie 0.004 um off theirs at best" in upright
    assert "x: an M7 track offset of 0.016 um would give X = 0.000 + k * 0.192 um" in upright


def test_polygon_pin():
    print("test: a pin drawn as a polygon is not read and fails")
    result = check(CASES / "polygon.lef", *LAYERS)
    assert result.returncode == 1, f"exit {result.returncode}"
    assert "polygon.lef:27: POLYGON in a port of pin data[1] is not handled" in result.stdout


def test_layer_without_tracks():
    print("test: a pin on a layer without tracks fails")
    result = check(CASES / "good.lef", "--layer", "M5:V:0.048:0.012")
    assert result.returncode == 1, f"exit {result.returncode}"
    assert "pin ring_in is on M4, which has no tracks along its direction" in result.stdout


def test_supply_on_request():
    print("test: the supply pin is checked on request and fails without M6 tracks")
    result = check(CASES / "good.lef", *LAYERS, "--with-supply")
    assert result.returncode == 1, f"exit {result.returncode}"
    assert "pin VDD is on M6, which has no tracks along its direction" in result.stdout


def test_cut_lef():
    print("test: a LEF cut inside a pin fails")
    with tempfile.TemporaryDirectory() as folder:
        lef = Path(folder) / "cut.lef"
        lines = (CASES / "good.lef").read_text().splitlines()
        lef.write_text("\n".join(lines[:30]) + "\n")
        result = check(lef, *LAYERS)
    assert result.returncode == 1, f"exit {result.returncode}"
    assert "cut.lef: ends inside a statement" in result.stdout


def test_missing_lef():
    print("test: a missing LEF fails")
    result = check(CASES / "absent.lef", *LAYERS)
    assert result.returncode == 1, f"exit {result.returncode}"
    assert "lef tracks: FAIL, no LEF" in result.stdout


def test_unparsed_track_file():
    print("test: a track file line without the y tracks fails")
    with tempfile.TemporaryDirectory() as folder:
        tracks = Path(folder) / "tracks.tcl"
        tracks.write_text("make_tracks M5 -x_offset 0.012 -x_pitch 0.048\n")
        result = check(CASES / "good.lef", "--tracks", str(tracks), *LAYERS)
    assert result.returncode == 1, f"exit {result.returncode}"
    assert "tracks.tcl:1: unparsed line 'make_tracks M5 -x_offset 0.012 -x_pitch 0.048'" in result.stdout


def test_tracks_without_directions():
    print("test: the kit's track file alone gives no layer directions and fails")
    assert KIT_TRACKS.is_file(), f"no track file {KIT_TRACKS}"
    result = check(CASES / "good.lef", "--tracks", str(KIT_TRACKS))
    assert result.returncode == 1, f"exit {result.returncode}"
    assert "pin data[0] is on M5, whose direction is not known" in result.stdout


def test_kit_tracks():
    print("test: the kit's track file and technology LEF give the same figures")
    assert KIT_TRACKS.is_file(), f"no track file {KIT_TRACKS}"
    assert KIT_TECH.is_file(), f"no technology LEF {KIT_TECH}"
    result = check(CASES / "mixed_row.lef", "--tracks", str(KIT_TRACKS), "--tech-lef", str(KIT_TECH),
                   "--require", "R0")
    assert result.returncode == 0, f"exit {result.returncode}"
    assert "M5     V    0.048  0.012   0.048/0.0" in result.stdout
    assert "M7     V    0.064  0.016   0.064/-" in result.stdout
    assert "x: grid X = 0.000 + k * 0.192 um" in section(result.stdout, "R0")
    assert "lef tracks: PASS, grid for R0 MX, none for MY R180; required R0" in result.stdout


def test_report_file():
    print("test: the report file holds what was printed")
    with tempfile.TemporaryDirectory() as folder:
        report = Path(folder) / "out" / "tracks.txt"
        result = check(CASES / "good.lef", *LAYERS, "--report", str(report))
        assert result.returncode == 0, f"exit {result.returncode}"
        assert report.read_text() == result.stdout


TESTS = (test_good_block, test_off_track_pin, test_mixed_row_upright, test_mixed_row_mirrored,
         test_mirrored_conflict_for_any_width, test_moved_m7_tracks, test_nearest_track, test_polygon_pin,
         test_layer_without_tracks, test_supply_on_request, test_cut_lef, test_missing_lef, test_unparsed_track_file,
         test_tracks_without_directions, test_kit_tracks, test_report_file)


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
