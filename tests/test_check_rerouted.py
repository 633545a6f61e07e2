#!/usr/bin/env python3
"""Rerouted net check tests"""

import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts" / "check_rerouted.py"

# Two metals, one via and an inverter whose pins stand on M1. The property
# string holds a WIDTH statement that must not count as the layer's width.
LEF = """VERSION 5.8 ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS
LAYER M1
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  WIDTH 0.018 ;
END M1
LAYER V1
  TYPE CUT ;
END V1
LAYER M2
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  WIDTH 0.018 ;
  PROPERTY LEF58_WIDTHTABLE "
    WIDTHTABLE 0.018 0.036 ;
    WIDTH 0.5 ;
  " ;
END M2
VIA VIA12 Default
  LAYER M1 ;
    RECT -0.009 -0.011 0.009 0.011 ;
  LAYER M2 ;
    RECT -0.014 -0.009 0.014 0.009 ;
  LAYER V1 ;
    RECT -0.009 -0.009 0.009 0.009 ;
END VIA12
MACRO INV
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 0.216 BY 0.27 ;
  PIN A
    DIRECTION INPUT ;
    PORT
      LAYER M1 ;
        RECT 0.018 0.027 0.036 0.243 ;
    END
  END A
  PIN Y
    DIRECTION OUTPUT ;
    PORT
      LAYER M1 ;
        RECT 0.126 0.027 0.144 0.243 ;
    END
  END Y
  OBS
    LAYER M1 ;
      RECT 0 0 0.216 0.27 ;
  END
END INV
MACRO BUF
  CLASS CORE ;
  SIZE 0.216 BY 0.27 ;
  PIN A
    PORT
      LAYER M1 ;
        RECT 0.018 0.027 0.036 0.243 ;
    END
  END A
  PIN Y
    PORT
      LAYER M1 ;
        RECT 0.126 0.027 0.144 0.243 ;
    END
  END Y
END BUF
MACRO SHIFTED
  CLASS CORE ;
  ORIGIN 0.054 0 ;
  SIZE 0.216 BY 0.27 ;
  PIN A
    PORT
      LAYER M1 ;
        RECT -0.036 0.027 -0.018 0.243 ;
    END
  END A
  PIN Y
    PORT
      LAYER M1 ;
        RECT 0.072 0.027 0.090 0.243 ;
    END
  END Y
END SHIFTED
MACRO LOW
  CLASS CORE ;
  SIZE 0.216 BY 0.27 ;
  PIN A
    PORT
      LAYER M1 ;
        RECT 0.018 0.027 0.036 0.080 ;
    END
  END A
  PIN Y
    PORT
      LAYER M1 ;
        RECT 0.126 0.027 0.144 0.243 ;
    END
  END Y
END LOW
END LIBRARY
"""

# u3 is flipped, so its A pin lies at x 2180 to 2198 and its Y pin at 2072
# to 2090. n4 climbs to M2 within its path to reach the port out.
START = """# layout
VERSION 5.8 ;
DESIGN trial ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3000 1000 ) ;
VIAS 1 ;
    - VIA12_2 + RECT M1 ( -9 -20 ) ( 9 20 ) + RECT V1 ( -9 -9 ) ( 9 9 ) + RECT M2 ( -20 -9 ) ( 20 9 ) ;
END VIAS
COMPONENTS 3 ;
    - u1 INV + PLACED ( 0 0 ) N ;
    - u2 INV + PLACED ( 1000 0 ) N ;
    - u3 INV + FIXED ( 2000 0 ) FN ;
END COMPONENTS
PINS 2 ;
    - in + NET n3 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M1 ( -9 -20 ) ( 9 20 )
        + PLACED ( 27 300 ) N ;
    - out + NET n4 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M2 ( -9 -9 ) ( 9 9 )
        + FIXED ( 2500 150 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M2 36 + SHAPE FOLLOWPIN ( 0 270 ) ( 3000 270 ) ;
END SPECIALNETS
NETS 5 ;
    - n1 ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 135 135 ) ( 1027 * )
      NEW M1 ( 135 135 ) VIA12
      NEW M1 ( 1027 135 ) VIA12 ;
    - n2 ( u2 Y ) ( u3 A ) + USE SIGNAL
      + ROUTED M2 ( 1135 189 ) ( 2189 * )
      NEW M1 ( 1135 189 ) VIA12
      NEW M1 ( 2189 189 ) VIA12_2 ;
    - n3 ( PIN in ) ( u1 A ) + USE SIGNAL
      + ROUTED M1 ( 27 300 ) ( * 200 ) ;
    - n4 ( u3 Y ) ( PIN out ) + USE SIGNAL
      + ROUTED M1 ( 2081 150 ) VIA12 ( 2500 * ) ;
    - n5 ( u3 A ) + USE SIGNAL ;
END NETS
END DESIGN
"""

# n1 takes another track on M2
N1_START = """      + ROUTED M2 ( 135 135 ) ( 1027 * )
      NEW M1 ( 135 135 ) VIA12
      NEW M1 ( 1027 135 ) VIA12 ;"""
N1_MOVED = """      + ROUTED M2 ( 135 99 ) ( 1027 * )
      NEW M1 ( 135 99 ) VIA12
      NEW M1 ( 1027 99 ) VIA12 ;"""
RESULT = START.replace(N1_START, N1_MOVED)


def edit(old, new, text=RESULT):
    assert old in text, old
    return text.replace(old, new)


def run(result=RESULT, nets=("n1",), start=START, lef=LEF, missing=None):
    with tempfile.TemporaryDirectory() as folder:
        folder = Path(folder)
        paths = {"start": folder / "start.def", "result": folder / "result.def", "nets": folder / "nets.txt",
                 "lef": folder / "cells.lef"}
        paths["start"].write_text(start)
        paths["result"].write_text(result)
        paths["nets"].write_text("".join(f"{name}\n" for name in nets))
        paths["lef"].write_text(lef)
        if missing:
            paths[missing].unlink()
        report = folder / "report.txt"
        command = [sys.executable, str(CHECK), "--start", str(paths["start"]), "--result", str(paths["result"]),
                   "--nets", str(paths["nets"]), "--lef", str(paths["lef"]), "--report", str(report)]
        result = subprocess.run(command, capture_output=True, text=True, timeout=60)
        if result.returncode in (0, 1):
            assert report.read_text().startswith("Rerouted net check of ")
    print(result.stdout, end="")
    print(result.stderr, end="", file=sys.stderr)
    return result


def test_good_result_passes():
    print("test: a listed net on another track, joined to its pins, passes")
    result = run()
    assert result.returncode == 0
    assert "nets_rerouted 1" in result.stdout
    assert "PASS listed nets joined: 1 listed nets join all their pins" in result.stdout
    assert "9 passed, 0 failed" in result.stdout


def test_flipped_cell_joins():
    print("test: a listed net that ends on a flipped cell's pin is joined, and counts as not rerouted")
    result = run(nets=("n1", "n2", "n3", "n4", "n5"))
    assert result.returncode == 0
    assert "PASS listed nets joined: 4 listed nets join all their pins" in result.stdout
    assert "listed nets with the same wiring: 4 (n2, n3, n4, n5)" in result.stdout


def test_moved_cell_fails():
    print("test: a moved cell fails")
    result = run(edit("- u3 INV + FIXED ( 2000 0 ) FN", "- u3 INV + FIXED ( 2054 0 ) FN"))
    assert result.returncode == 1
    assert "FAIL components: 1 differ: u3 place FIXED 2000 0 FN -> FIXED 2054 0 FN" in result.stdout


def test_flipped_or_resized_cell_fails():
    print("test: a cell with another orientation or master fails")
    result = run(edit("- u3 INV + FIXED ( 2000 0 ) FN", "- u3 INV + FIXED ( 2000 0 ) N"))
    assert result.returncode == 1
    assert "FAIL components: 1 differ: u3 place" in result.stdout
    result = run(edit("- u2 INV + PLACED", "- u2 BUF + PLACED"))
    assert result.returncode == 1
    assert "FAIL components: 1 differ: u2 master INV -> BUF" in result.stdout
    result = run(edit("- u3 INV + FIXED ( 2000 0 ) FN", "- u3 INV + PLACED ( 2000 0 ) FN"))
    assert result.returncode == 1


def test_added_cell_fails():
    print("test: an added cell fails")
    result = run(edit("COMPONENTS 3 ;\n", "COMPONENTS 4 ;\n    - u4 BUF + PLACED ( 2500 0 ) N ;\n"))
    assert result.returncode == 1
    assert "FAIL components: 1 differ: u4 added" in result.stdout


def test_unlisted_net_rerouted_fails():
    print("test: an unlisted net on another track fails, even with its pins joined")
    result = run(edit("( 1135 189 ) ( 2189 * )\n      NEW M1 ( 1135 189 ) VIA12\n      NEW M1 ( 2189 189 )",
                      "( 1135 153 ) ( 2189 * )\n      NEW M1 ( 1135 153 ) VIA12\n      NEW M1 ( 2189 153 )"))
    assert result.returncode == 1
    assert "nets_rerouted 2" in result.stdout
    assert "FAIL unlisted nets: 1 rerouted: n2" in result.stdout


def test_reordered_paths_pass():
    print("test: the same paths in another order are the same wiring")
    result = run(edit("      NEW M1 ( 1135 189 ) VIA12\n      NEW M1 ( 2189 189 ) VIA12_2 ;",
                      "      NEW M1 ( 2189 189 ) VIA12_2\n      NEW M1 ( 1135 189 ) VIA12 ;"))
    assert result.returncode == 0
    assert "nets_rerouted 1" in result.stdout


def test_unlisted_connection_fails():
    print("test: an unlisted net with another pin fails")
    result = run(edit("- n5 ( u3 A ) + USE SIGNAL ;", "- n5 ( u3 A ) ( u2 A ) + USE SIGNAL ;"))
    assert result.returncode == 1
    assert "FAIL connections: 1 unlisted nets have other pins or options: n5" in result.stdout


def test_special_net_changed_fails():
    print("test: a special net with other wiring fails")
    result = run(edit("FOLLOWPIN ( 0 270 ) ( 3000 270 )", "FOLLOWPIN ( 0 270 ) ( 2900 270 )"))
    assert result.returncode == 1
    assert "FAIL special nets: 1 differ: VDD" in result.stdout


def test_port_changed_fails():
    print("test: a moved port fails")
    result = run(edit("+ PLACED ( 27 300 ) N ;", "+ PLACED ( 27 310 ) N ;"))
    assert result.returncode == 1
    assert "FAIL ports: 1 differ: in" in result.stdout


def test_open_net_fails():
    print("test: a listed net that stops short of its via, or lacks a via, is open")
    result = run(edit("+ ROUTED M2 ( 135 99 ) ( 1027 * )", "+ ROUTED M2 ( 135 99 ) ( 900 * )"))
    assert result.returncode == 1
    assert "FAIL listed nets joined: 1 open: n1 (u1/Y | u2/A)" in result.stdout
    result = run(edit("\n      NEW M1 ( 1027 99 ) VIA12 ;", " ;"))
    assert result.returncode == 1
    assert "FAIL listed nets joined: 1 open: n1" in result.stdout


def test_open_by_gap_of_one_unit_fails():
    print("test: a segment whose end is one unit short of the via's metal is open")
    # The M2 wire ends 9 past its last point, and VIA12's M2 metal starts 14 before its centre
    result = run(edit("+ ROUTED M2 ( 135 99 ) ( 1027 * )", "+ ROUTED M2 ( 135 99 ) ( 1004 * )"))
    assert result.returncode == 0
    result = run(edit("+ ROUTED M2 ( 135 99 ) ( 1027 * )", "+ ROUTED M2 ( 135 99 ) ( 1003 * )"))
    assert result.returncode == 1
    assert "FAIL listed nets joined" in result.stdout
    result = run(edit("+ ROUTED M2 ( 135 99 ) ( 1027 * )", "+ ROUTED M2 ( 1003 99 ) ( 135 * )"))
    assert result.returncode == 1
    assert "FAIL listed nets joined" in result.stdout
    # Upright, on M1: the pin ends at 243, and the wire 9 below its last point
    result = run(edit("+ ROUTED M1 ( 27 300 ) ( * 200 ) ;", "+ ROUTED M1 ( 27 300 ) ( * 252 ) ;"), nets=("n1", "n3"))
    assert result.returncode == 0
    result = run(edit("+ ROUTED M1 ( 27 300 ) ( * 200 ) ;", "+ ROUTED M1 ( 27 300 ) ( * 253 ) ;"), nets=("n1", "n3"))
    assert result.returncode == 1
    assert "FAIL listed nets joined: 1 open: n3 (PIN/in | u1/A)" in result.stdout


def test_wrong_flip_is_open():
    print("test: a wire to where the flipped cell's pin would stand unflipped is open")
    text = edit("( 1135 189 ) ( 2189 * )\n      NEW M1 ( 1135 189 ) VIA12\n      NEW M1 ( 2189 189 )",
                "( 1135 189 ) ( 2027 * )\n      NEW M1 ( 1135 189 ) VIA12\n      NEW M1 ( 2027 189 )")
    result = run(text, nets=("n1", "n2"))
    assert result.returncode == 1
    assert "FAIL listed nets joined: 1 open: n2 (u2/Y | u3/A)" in result.stdout


def test_via_within_a_path_changes_layer():
    print("test: a via within a path takes the wire to the via's other metal")
    result = run(nets=("n1", "n4"))
    assert result.returncode == 0
    result = run(edit("( 2081 150 ) VIA12 ( 2500 * )", "( 2081 150 ) ( 2500 * )"), nets=("n1", "n4"))
    assert result.returncode == 1
    assert "FAIL listed nets joined: 1 open: n4 (PIN/out | u3/Y)" in result.stdout


def test_macro_origin():
    print("test: a macro's ORIGIN moves its pins")
    start = START.replace("- u2 INV + PLACED", "- u2 SHIFTED + PLACED")
    result = run(start.replace(N1_START, N1_MOVED), start=start)
    assert result.returncode == 0
    result = run(start.replace(N1_START, N1_MOVED).replace("( 1027 99 ) VIA12", "( 973 99 ) VIA12"), start=start)
    assert result.returncode == 1
    assert "FAIL listed nets joined: 1 open: n1" in result.stdout


def test_turned_cell():
    print("test: a cell turned by S or flipped by FS has its pins moved, and a rotated one can't be judged")
    # LOW's A pin spans y 27 to 80, and y 190 to 243 once turned or flipped
    high = N1_MOVED.replace(" 99 ", " 220 ")
    for orient, x in (("S", 1189), ("FS", 1027)):
        start = START.replace("- u2 INV + PLACED ( 1000 0 ) N", f"- u2 LOW + PLACED ( 1000 0 ) {orient}")
        assert run(start.replace(N1_START, high.replace("1027", str(x))), start=start).returncode == 0
        output = run(start.replace(N1_START, N1_MOVED.replace("1027", str(x))), start=start)
        assert output.returncode == 1
        assert "FAIL listed nets joined: 1 open: n1" in output.stdout
    start = START.replace("- u2 INV + PLACED ( 1000 0 ) N", "- u2 INV + PLACED ( 1000 0 ) E")
    output = run(start.replace(N1_START, N1_MOVED), start=start)
    assert output.returncode == 1
    assert "orientation E is not handled" in output.stdout


def test_layer_without_width_fails():
    print("test: a wire on a layer that the LEF gives no width fails")
    lef = LEF.replace("  DIRECTION HORIZONTAL ;\n  WIDTH 0.018 ;\n", "  DIRECTION HORIZONTAL ;\n")
    assert lef != LEF
    result = run(lef=lef)
    assert result.returncode == 1
    assert "layer M2 of net n1 has no width in the LEF files" in result.stdout


def test_unrouted_net_fails():
    print("test: a listed net with two pins and no wiring fails")
    result = run(edit("- n1 ( u1 Y ) ( u2 A ) + USE SIGNAL\n" + N1_MOVED, "- n1 ( u1 Y ) ( u2 A ) + USE SIGNAL ;"))
    assert result.returncode == 1
    assert "FAIL listed nets routed: 1 unrouted: n1" in result.stdout


def test_missing_listed_net_fails():
    print("test: a listed net missing from the result fails")
    result = run(nets=("n1", "n9"))
    assert result.returncode == 1
    assert "FAIL listed nets present: 1 missing: n9" in result.stdout


def test_pin_without_shapes_fails():
    print("test: a listed net on a pin that the LEF leaves without shapes can't be judged, and fails")
    lef = LEF.replace("  PIN Y\n    DIRECTION OUTPUT ;\n    PORT\n      LAYER M1 ;\n        RECT 0.126 0.027 0.144 0.243 ;\n"
                      "    END\n  END Y", "  PIN Y\n    DIRECTION OUTPUT ;\n  END Y")
    assert lef != LEF
    result = run(lef=lef)
    assert result.returncode == 1
    assert "FAIL rerouted net check: pin u1/Y of net n1 has no shapes" in result.stdout


def test_unknown_via_fails():
    print("test: a via that no file defines, or one that a via rule generates, fails")
    result = run(edit("NEW M1 ( 1027 99 ) VIA12 ;", "NEW M1 ( 1027 99 ) VIA99 ;"))
    assert result.returncode == 1
    assert "via VIA99 is defined neither in the DEF nor in the LEF files" in result.stdout
    generated = "    - VIA12_4 + VIARULE M2_M1 + CUTSIZE 18 18 + LAYERS M1 V1 M2 + CUTSPACING 18 18 + ENCLOSURE 0 0 2 0 ;\n"
    text = edit("VIAS 1 ;\n", "VIAS 2 ;\n" + generated).replace("NEW M1 ( 1027 99 ) VIA12 ;", "NEW M1 ( 1027 99 ) VIA12_4 ;")
    result = run(text, start=START.replace("VIAS 1 ;\n", "VIAS 2 ;\n" + generated))
    assert result.returncode == 1
    assert "via VIA12_4 is generated by a via rule" in result.stdout


def test_property_width_is_not_the_layer_width():
    print("test: a WIDTH inside a property string leaves the layer's width alone")
    # At a width of 500 the short wire would reach the via and hide the open
    result = run(edit("+ ROUTED M2 ( 135 99 ) ( 1027 * )", "+ ROUTED M2 ( 135 99 ) ( 900 * )"))
    assert result.returncode == 1
    assert "FAIL listed nets joined" in result.stdout


def test_unreadable_inputs_fail():
    print("test: a missing file, a miscounted section and an unparsed statement fail")
    result = run(missing="result")
    assert result.returncode == 1
    assert "result.def is missing" in result.stdout
    result = run(edit("NETS 5 ;", "NETS 6 ;"))
    assert result.returncode == 1
    assert "NETS declares 6 statements and holds 5" in result.stdout
    result = run(edit("    - n5 ( u3 A ) + USE SIGNAL ;", "    n5 ( u3 A ) + USE SIGNAL ;"))
    assert result.returncode == 1
    assert "expected a statement" in result.stdout
    result = run(edit("+ ROUTED M1 ( 27 300 ) ( * 200 ) ;", "+ ROUTED M1 ( * 300 ) ( * 200 ) ;"), nets=("n1", "n3"))
    assert result.returncode == 1
    assert "starts a path with '*'" in result.stdout
    result = run(nets=())
    assert result.returncode == 1
    assert "names no net" in result.stdout


if __name__ == "__main__":
    for test in (test_good_result_passes, test_flipped_cell_joins, test_moved_cell_fails,
                 test_flipped_or_resized_cell_fails, test_added_cell_fails, test_unlisted_net_rerouted_fails,
                 test_reordered_paths_pass, test_unlisted_connection_fails, test_special_net_changed_fails,
                 test_port_changed_fails, test_open_net_fails, test_open_by_gap_of_one_unit_fails,
                 test_wrong_flip_is_open, test_via_within_a_path_changes_layer, test_macro_origin,
                 test_turned_cell, test_layer_without_width_fails, test_unrouted_net_fails, test_missing_listed_net_fails,
                 test_pin_without_shapes_fails, test_unknown_via_fails, test_property_width_is_not_the_layer_width,
                 test_unreadable_inputs_fail):
        test()
    print("test_check_rerouted: all passed")
