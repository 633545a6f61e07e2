#!/usr/bin/env python3
"""DEF net splice tests"""

import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SPLICE = ROOT / "scripts" / "def_splice.py"

EDITED = """# layout
VERSION 5.8 ;
DESIGN trial ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3000 1000 ) ;
VIAS 1 ;
    - VIA12_2 + RECT M1 ( -9 -20 ) ( 9 20 ) + RECT V1 ( -9 -9 ) ( 9 9 ) + RECT M2 ( -20 -9 ) ( 20 9 ) ;
END VIAS
NONDEFAULTRULES 1 ;
    - WIDE
      + LAYER M2 WIDTH 36 SPACING 36
    ;
END NONDEFAULTRULES
COMPONENTS 2 ;
    - u1 INV + PLACED ( 0 0 ) N ;
    - u2 INV + PLACED ( 1000 0 ) N ;
END COMPONENTS
NETS 3 ;
    - n1 ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 135 135 ) ( 1027 * )
      NEW M1 ( 135 135 ) VIA12
      NEW M1 ( 1027 135 ) VIA12 ;
    - n2 ( u2 Y ) ( u1 A ) + USE SIGNAL ;
    - n3 ( u1 B ) ( u2 B ) + USE SIGNAL
      + ROUTED M2 ( 100 200 ) ( 1100 * ) ;
END NETS
END DESIGN
"""

# The scratch session's file: n3 held as a special net, n2 routed with a new via
ROUTED = """# layout
VERSION 5.8 ;
DESIGN trial ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3000 1000 ) ;
VIAS 2 ;
    - VIA12_2 + RECT M1 ( -9 -20 ) ( 9 20 ) + RECT V1 ( -9 -9 ) ( 9 9 ) + RECT M2 ( -20 -9 ) ( 20 9 ) ;
    - VIA12_3 + RECT M1 ( -9 -30 ) ( 9 30 ) + RECT V1 ( -9 -9 ) ( 9 9 ) + RECT M2 ( -30 -9 ) ( 30 9 ) ;
END VIAS
NONDEFAULTRULES 1 ;
    - WIDE
      + LAYER M2 WIDTH 36 SPACING 36
    ;
END NONDEFAULTRULES
COMPONENTS 2 ;
    - u1 INV + PLACED ( 0 0 ) N ;
    - u2 INV + PLACED ( 1000 0 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - n3 ( u1 B ) ( u2 B ) + ROUTED M2 18 ( 100 200 ) ( 1100 * ) ;
END SPECIALNETS
NETS 2 ;
    - n1 ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 135 99 ) ( 1027 * )
      NEW M1 ( 135 99 ) VIA12
      NEW M1 ( 1027 99 ) VIA12 ;
    - n2 ( u1 A ) ( u2 Y )
      + USE SIGNAL
      + ROUTED M2 ( 27 250 ) ( 1135 * )
      NEW M1 ( 27 250 ) VIA12_3
      NEW M1 ( 1135 250 ) VIA12_2 ;
END NETS
END DESIGN
"""


def run(nets=("n1", "n2"), edited=EDITED, routed=ROUTED, missing=None):
    with tempfile.TemporaryDirectory() as folder:
        folder = Path(folder)
        paths = {"edited": folder / "edited.def", "routed": folder / "routed.def", "nets": folder / "nets.txt"}
        paths["edited"].write_text(edited)
        paths["routed"].write_text(routed)
        paths["nets"].write_text("".join(f"{name}\n" for name in nets))
        if missing:
            paths[missing].unlink()
        output = folder / "spliced.def"
        command = [sys.executable, str(SPLICE), "--edited", str(paths["edited"]), "--routed", str(paths["routed"]),
                   "--nets", str(paths["nets"]), "--output", str(output)]
        result = subprocess.run(command, capture_output=True, text=True, timeout=60)
        result.spliced = output.read_text() if output.exists() else None
    print(result.stdout, end="")
    print(result.stderr, end="", file=sys.stderr)
    return result


def test_splice():
    print("test: the listed nets take the routed file's statements, with the new via, and nothing else changes")
    result = run()
    assert result.returncode == 0
    assert "def_splice: 2 nets spliced, 2 of them with wiring, 1 via definitions added" in result.stdout
    expected = EDITED.replace("VIAS 1 ;", "VIAS 2 ;").replace(
        "( 20 9 ) ;\nEND VIAS", "( 20 9 ) ;\n    - VIA12_3 + RECT M1 ( -9 -30 ) ( 9 30 ) + RECT V1 ( -9 -9 ) ( 9 9 ) "
        "+ RECT M2 ( -30 -9 ) ( 30 9 ) ;\nEND VIAS").replace(
        "      + ROUTED M2 ( 135 135 ) ( 1027 * )\n      NEW M1 ( 135 135 ) VIA12\n      NEW M1 ( 1027 135 ) VIA12 ;",
        "      + ROUTED M2 ( 135 99 ) ( 1027 * )\n      NEW M1 ( 135 99 ) VIA12\n      NEW M1 ( 1027 99 ) VIA12 ;").replace(
        "    - n2 ( u2 Y ) ( u1 A ) + USE SIGNAL ;\n",
        "    - n2 ( u1 A ) ( u2 Y )\n      + USE SIGNAL\n      + ROUTED M2 ( 27 250 ) ( 1135 * )\n"
        "      NEW M1 ( 27 250 ) VIA12_3\n      NEW M1 ( 1135 250 ) VIA12_2 ;\n")
    assert result.spliced == expected, result.spliced


def test_one_net_leaves_the_via_out():
    print("test: a splice that needs no new via leaves VIAS alone")
    result = run(nets=("n1",))
    assert result.returncode == 0
    assert "1 nets spliced, 1 of them with wiring, 0 via definitions added" in result.stdout
    assert "VIAS 1 ;" in result.spliced and "VIA12_3" not in result.spliced
    assert "( 135 99 ) ( 1027 * )" in result.spliced and "n2 ( u2 Y ) ( u1 A ) + USE SIGNAL ;" in result.spliced


def test_unwired_net_is_counted():
    print("test: a listed net that the router left without wiring is spliced and counted as such")
    routed = ROUTED.replace("    - n2 ( u1 A ) ( u2 Y )\n      + USE SIGNAL\n      + ROUTED M2 ( 27 250 ) ( 1135 * )\n"
                            "      NEW M1 ( 27 250 ) VIA12_3\n      NEW M1 ( 1135 250 ) VIA12_2 ;",
                            "    - n2 ( u1 A ) ( u2 Y ) + USE SIGNAL ;")
    assert routed != ROUTED
    result = run(routed=routed)
    assert result.returncode == 0
    assert "2 nets spliced, 1 of them with wiring, 0 via definitions added" in result.stdout


def test_held_net_fails():
    print("test: a listed net that the routed file holds as a special net fails")
    result = run(nets=("n1", "n3"))
    assert result.returncode == 1
    assert "changed net n3 is not among the nets of" in result.stdout and "but among its special nets" in result.stdout
    assert result.spliced is None


def test_other_pins_fail():
    print("test: a routed net with other pins than the edited one fails")
    result = run(routed=ROUTED.replace("- n2 ( u1 A ) ( u2 Y )", "- n2 ( u1 A ) ( u2 Y ) ( u2 B )"))
    assert result.returncode == 1
    assert "changed net n2 has other pins in" in result.stdout


def test_unknown_net_fails():
    print("test: a listed net missing from the edited file fails")
    result = run(nets=("n1", "n9"))
    assert result.returncode == 1
    assert "changed net n9 is not among the nets of" in result.stdout


def test_other_via_definition_fails():
    print("test: a via that the two files define otherwise fails")
    result = run(routed=ROUTED.replace("- VIA12_2 + RECT M1 ( -9 -20 ) ( 9 20 )", "- VIA12_2 + RECT M1 ( -9 -24 ) ( 9 24 )"))
    assert result.returncode == 1
    assert "via VIA12_2 is defined otherwise in the two files" in result.stdout


def test_unknown_rule_fails():
    print("test: a spliced net on a rule that the edited file lacks fails")
    result = run(routed=ROUTED.replace("      + USE SIGNAL\n      + ROUTED M2 ( 27 250 )",
                                       "      + USE SIGNAL + NONDEFAULTRULE DOUBLE\n      + ROUTED M2 ( 27 250 )"))
    assert result.returncode == 1
    assert "changed net n2 takes rule DOUBLE" in result.stdout
    result = run(routed=ROUTED.replace("      + USE SIGNAL\n      + ROUTED M2 ( 27 250 )",
                                       "      + USE SIGNAL + NONDEFAULTRULE WIDE\n      + ROUTED M2 ( 27 250 )"))
    assert result.returncode == 0


def test_other_design_fails():
    print("test: a routed file of another die fails")
    result = run(routed=ROUTED.replace("DIEAREA ( 0 0 ) ( 3000 1000 )", "DIEAREA ( 0 0 ) ( 3000 1200 )"))
    assert result.returncode == 1
    assert "DIEAREA differs" in result.stdout


def test_unreadable_inputs_fail():
    print("test: a missing file, a miscounted section, an endless statement and an empty list fail")
    result = run(missing="routed")
    assert result.returncode == 1
    assert "routed.def is missing" in result.stdout
    result = run(edited=EDITED.replace("NETS 3 ;", "NETS 4 ;"))
    assert result.returncode == 1
    assert "NETS declares 4 statements and holds 3" in result.stdout
    result = run(edited=EDITED.replace("( 1100 * ) ;\nEND NETS", "( 1100 * )\nEND NETS"))
    assert result.returncode == 1
    assert "statement of n3 has no end" in result.stdout
    result = run(nets=())
    assert result.returncode == 1
    assert "names no net" in result.stdout
    result = run(nets=("n1", "n1"))
    assert result.returncode == 1
    assert "names a net twice" in result.stdout


if __name__ == "__main__":
    for test in (test_splice, test_one_net_leaves_the_via_out, test_unwired_net_is_counted, test_held_net_fails, test_other_pins_fail,
                 test_unknown_net_fails, test_other_via_definition_fails, test_unknown_rule_fails,
                 test_other_design_fails, test_unreadable_inputs_fail):
        test()
    print("test_def_splice: all passed")
