import os
import subprocess
import sys

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
SCRIPT = os.path.join(ROOT, "scripts", "compare_pins.py")


def signal_pin(name, direction, layer, x, y):
    box = "( -100 -360 ) ( 100 360 )" if layer == "Metal4" else "( -360 -100 ) ( 360 100 )"
    return (f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL\n"
            f"      + PORT\n"
            f"        + LAYER {layer} {box}\n"
            f"        + PLACED ( {x} {y} ) N ;\n")


PINS = [
    signal_pin("rx[0]", "INPUT", "Metal4", 20000, 360),
    signal_pin("rx[1]", "INPUT", "Metal4", 21000, 360),
    signal_pin("tx[0]", "OUTPUT", "Metal4", 40000, 360),
    signal_pin("paddr[0]", "INPUT", "Metal3", 99640, 50000),
    signal_pin("paddr[1]", "INPUT", "Metal3", 99640, 50840),
    signal_pin("loc_valid", "INPUT", "Metal4", 60000, 99640),
    "    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER\n"
    "      + PORT\n"
    "        + LAYER TopMetal1 ( -8000 -40000 ) ( 8000 40000 )\n"
    "        + LAYER TopMetal1 ( 42000 -40000 ) ( 58000 40000 )\n"
    "        + FIXED ( 30000 50000 ) N ;\n",
]


def design(pins=PINS, count=None):
    return ("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN block ;\n"
            "UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 100000 100000 ) ;\n"
            f"PINS {len(pins) if count is None else count} ;\n" + "".join(pins) + "END PINS\nEND DESIGN\n")


DEF = design()


def compare(tmp_path, current_text, reference_text=DEF):
    reference = tmp_path / "reference.def"
    current = tmp_path / "current.def"
    reference.write_text(reference_text)
    if current_text is not None:
        current.write_text(current_text)
    result = subprocess.run([sys.executable, SCRIPT, str(reference), str(current)], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_equal_pins_pass_with_edge_counts(tmp_path):
    status, output = compare(tmp_path, DEF)
    assert status == 0, output
    assert output.startswith("PASS")
    assert "(3 south, 2 east, 1 north, 0 west)" in output


def test_pins_listed_in_another_order_pass(tmp_path):
    status, output = compare(tmp_path, design(list(reversed(PINS))))
    assert status == 0, output


def test_moved_pin_fails(tmp_path):
    status, output = compare(tmp_path, DEF.replace("( 40000 360 )", "( 41000 360 )"))
    assert status == 1, output
    assert "tx[0]: moved from (40000 360) N to (41000 360) N" in output
    assert "edge:" not in output


def test_swapped_pair_fails_with_the_order(tmp_path):
    swapped = DEF.replace("( 20000 360 )", "( swap )").replace("( 21000 360 )", "( 20000 360 )")
    status, output = compare(tmp_path, swapped.replace("( swap )", "( 21000 360 )"))
    assert status == 1, output
    assert "rx[0]: moved from (20000 360) N to (21000 360) N" in output
    assert "rx[1]: moved from (21000 360) N to (20000 360) N" in output
    assert "south edge: place 1 holds rx[1], rx[0] in the reference" in output
    assert "south edge: place 2 holds rx[0], rx[1] in the reference" in output


def test_pin_moved_to_another_edge_fails(tmp_path):
    status, output = compare(tmp_path, DEF.replace("( 60000 99640 )", "( 60000 360 )"))
    assert status == 1, output
    assert "north edge: loc_valid has left it" in output
    assert "south edge: loc_valid has joined it" in output


@pytest.mark.parametrize("edit, message", [
    (lambda text: text.replace("tx[0] + DIRECTION OUTPUT", "tx[0] + DIRECTION INOUT"),
     "tx[0]: direction OUTPUT in the reference, INOUT now"),
    (lambda text: text.replace("LAYER Metal3 ( -360 -100 ) ( 360 100 )\n        + PLACED ( 99640 50000 )",
                               "LAYER Metal5 ( -360 -100 ) ( 360 100 )\n        + PLACED ( 99640 50000 )"),
     "paddr[0]: layers Metal3 in the reference, Metal5 now"),
    (lambda text: text.replace("( -360 -100 ) ( 360 100 )\n        + PLACED ( 99640 50840 )",
                               "( -360 -200 ) ( 360 200 )\n        + PLACED ( 99640 50840 )"),
     "paddr[1]: shape differs"),
    (lambda text: text.replace("( 42000 -40000 ) ( 58000 40000 )", "( 43000 -40000 ) ( 59000 40000 )"),
     "VDD: shape differs"),
    (lambda text: text.replace("DIEAREA ( 0 0 ) ( 100000 100000 )", "DIEAREA ( 0 0 ) ( 100000 100480 )"),
     "die area differs"),
])
def test_changed_pin_fails(tmp_path, edit, message):
    status, output = compare(tmp_path, edit(DEF))
    assert status == 1, output
    assert message in output, output


def test_missing_and_added_pins_fail(tmp_path):
    pins = PINS[:2] + [signal_pin("tx[1]", "OUTPUT", "Metal4", 40000, 360)] + PINS[3:]
    status, output = compare(tmp_path, design(pins))
    assert status == 1, output
    assert "tx[0]: only in the reference" in output
    assert "tx[1]: only in the current floorplan" in output


@pytest.mark.parametrize("name, edit", [
    ("wrong count", lambda text: text.replace("PINS 7", "PINS 8")),
    ("unplaced pin", lambda text: text.replace("        + PLACED ( 40000 360 ) N ;\n", ";\n")),
    ("unknown option", lambda text: text.replace("+ USE POWER", "+ USE POWER + TAPER")),
    ("stray word", lambda text: text.replace("( 40000 360 ) N", "( 40000 360 ) N 5")),
    ("cut short", lambda text: text[:text.index("END PINS")]),
    ("no end of design", lambda text: text.replace("END DESIGN\n", "")),
    ("no die area", lambda text: text.replace("DIEAREA ( 0 0 ) ( 100000 100000 ) ;\n", "")),
    ("no pins", lambda text: design([])),
])
def test_unreadable_current_fails(tmp_path, name, edit):
    status, output = compare(tmp_path, edit(DEF))
    assert status == 1, f"{name}: {output}"
    assert output.startswith("FAIL pin comparison did not complete"), output


def test_missing_file_fails(tmp_path):
    status, output = compare(tmp_path, None)
    assert status == 1, output
    assert "cannot read" in output
