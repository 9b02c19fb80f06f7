import os
import subprocess
import sys

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
SCRIPT = os.path.join(ROOT, "scripts", "compare_supply.py")

STRAP = "NEW Metal5 4000 + SHAPE STRIPE ( 2000 60000 ) ( 98000 60000 )"

DEF = f"""VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
VIAS 2 ;
    - via4_5_big + VIARULE via4Array + CUTSIZE 190 190  + LAYERS Metal4 Via4 Metal5  + CUTSPACING 290 290  + ENCLOSURE 110 225 50 225  + ROWCOL 8 6  ;
    - via5_6_big + VIARULE viagen56 + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 100 530 650 420  + ROWCOL 4 18  ;
END VIAS
COMPONENTS 0 ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal5 4000 + SHAPE STRIPE ( 2000 20000 ) ( 98000 20000 )
      {STRAP}
      NEW TopMetal1 16000 + SHAPE STRIPE ( 30000 2000 ) ( 30000 98000 )
      NEW Metal5 0 + SHAPE STRIPE ( 30000 20000 ) via5_6_big
      NEW Metal5 0 + SHAPE STRIPE ( 30000 60000 ) via5_6_big
      NEW Metal4 0 + SHAPE STRIPE ( 30000 60000 ) via4_5_big
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 2000 3780 ) ( 98000 3780 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal5 4000 + SHAPE STRIPE ( 2000 40000 ) ( 98000 40000 )
      NEW TopMetal1 16000 + SHAPE STRIPE ( 70000 2000 ) ( 70000 98000 )
      NEW Metal5 0 + SHAPE STRIPE ( 70000 40000 ) via5_6_big
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 2000 7560 ) ( 98000 7560 ) ;
END SPECIALNETS
NETS 1 ;
    - n1 ( u1 A ) ( u2 Y )
      + ROUTED Metal2 ( 1000 1000 ) ( 1000 5000 ) ;
END NETS
END DESIGN
"""


def compare(tmp_path, revision_text, base_text=DEF):
    base = tmp_path / "base.def"
    revision = tmp_path / "revision.def"
    base.write_text(base_text)
    if revision_text is not None:
        revision.write_text(revision_text)
    result = subprocess.run([sys.executable, SCRIPT, str(base), str(revision)], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_equal_grids_pass_with_counts(tmp_path):
    status, output = compare(tmp_path, DEF)
    assert status == 0, output
    assert output.startswith("PASS")
    rows = {tuple(line.split()[:2]): line.split()[2:] for line in output.splitlines()[2:]}
    assert rows[("VDD", "Metal5")] == ["2", "0"]
    assert rows[("VDD", "TopVia1")] == ["0", "2"]
    assert rows[("VDD", "Via4")] == ["0", "1"]
    assert rows[("VSS", "all")] == ["3", "1"]


def test_strap_written_the_other_way_passes(tmp_path):
    reversed_strap = "NEW Metal5 4000 + SHAPE STRIPE ( 98000 60000 ) ( 2000 * )"
    status, output = compare(tmp_path, DEF.replace(STRAP, reversed_strap))
    assert status == 0, output


def test_moved_metal5_strap_fails(tmp_path):
    status, output = compare(tmp_path, DEF.replace(STRAP, STRAP.replace("60000", "61000")))
    assert status == 1, output
    assert "VDD only in the base: wire Metal5 width 4000 STRIPE (2000 60000) (98000 60000)" in output
    assert "VDD only in the revision: wire Metal5 width 4000 STRIPE (2000 61000) (98000 61000)" in output


def test_removed_metal5_strap_fails(tmp_path):
    status, output = compare(tmp_path, DEF.replace("      " + STRAP + "\n", ""))
    assert status == 1, output
    assert "VDD: 1 shapes only in the base (Metal5 1)" in output
    assert "only in the revision" not in output


def test_removed_via_fails(tmp_path):
    via = "      NEW Metal5 0 + SHAPE STRIPE ( 70000 40000 ) via5_6_big\n"
    status, output = compare(tmp_path, DEF.replace(via, ""))
    assert status == 1, output
    assert "VSS: 1 shapes only in the base (TopVia1 1)" in output


def test_changed_via_definition_fails(tmp_path):
    status, output = compare(tmp_path, DEF.replace("ROWCOL 4 18", "ROWCOL 4 16"))
    assert status == 1, output
    assert "via via5_6_big is defined differently" in output


@pytest.mark.parametrize("name, edit", [
    ("missing net", lambda text: text.replace("SPECIALNETS 2", "SPECIALNETS 1").replace(
        text[text.index("    - VSS"):text.index("END SPECIALNETS")], "")),
    ("unparsed line", lambda text: text.replace(STRAP, STRAP + "\n      NEW Metal5 + SHAPE")),
    ("stray number", lambda text: text.replace(STRAP, STRAP + " 5")),
    ("unknown option", lambda text: text.replace("+ USE GROUND", "+ USE GROUND + BLOCKAGE")),
    ("wrong count", lambda text: text.replace("SPECIALNETS 2", "SPECIALNETS 3")),
    ("cut short", lambda text: text[:text.index("END SPECIALNETS")]),
    ("no end of design", lambda text: text.replace("END DESIGN\n", "")),
    ("supply in regular nets", lambda text: text.replace("- n1 (", "- VSS (")),
])
def test_unreadable_revision_fails(tmp_path, name, edit):
    status, output = compare(tmp_path, edit(DEF))
    assert status == 1, f"{name}: {output}"
    assert output.startswith("FAIL supply comparison did not complete"), output


def test_missing_file_fails(tmp_path):
    status, output = compare(tmp_path, None)
    assert status == 1, output
    assert "cannot read" in output
