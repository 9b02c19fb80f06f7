import os
import subprocess
import sys

import klayout.db as db

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
SCRIPT = os.path.join(ROOT, "scripts", "compare_gds.py")

METAL1 = (8, 0)
METAL1_TEXT = (8, 25)
METAL2 = (10, 0)


def block(moved=0, extra_layer=False, text_at=(500, 500), flat=False):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("block")
    cell = layout.create_cell("inv")
    metal1 = layout.layer(*METAL1)
    metal2 = layout.layer(*METAL2)
    cell.shapes(metal1).insert(db.Box(0, 0, 480, 3780))
    cell.shapes(metal1).insert(db.Box(1000 + moved, 0, 1300 + moved, 3780))
    if flat:
        for x in (0, 5000):
            for shape in cell.shapes(metal1).each():
                top.shapes(metal1).insert(shape.box.moved(x, 0))
        layout.delete_cell(cell.cell_index())
    else:
        top.insert(db.CellInstArray(cell.cell_index(), db.Trans(), db.Vector(5000, 0), db.Vector(0, 0), 2, 1))
    top.shapes(metal2).insert(db.Path([db.Point(0, 2000), db.Point(9000, 2000)], 200))
    top.shapes(layout.layer(*METAL1_TEXT)).insert(db.Text("A", *text_at))
    if extra_layer:
        top.shapes(layout.layer(14, 0)).insert(db.Box(0, 0, 100, 100))
    return layout


def write(tmp_path, name, layout):
    path = tmp_path / name
    layout.write(str(path))
    return path


def compare(reference, candidate):
    return subprocess.run([sys.executable, SCRIPT, str(reference), str(candidate), "--name", "block"],
                          capture_output=True, text=True)


def restamp(path):
    # the library's modification and access dates follow the record header of BGNLIB
    data = bytearray(path.read_bytes())
    start = data.index(b"\x00\x1c\x01\x02") + 4
    data[start:start + 24] = bytes([0, 99] * 12)
    path.write_bytes(bytes(data))


def test_same_layout_passes_with_counts(tmp_path):
    result = compare(write(tmp_path, "a.gds", block()), write(tmp_path, "b.gds", block()))
    assert result.returncode == 0, result.stdout
    assert "block: PASS, 3 layers" in result.stdout
    assert "     8/0           4           4      0.000         0          0         0" in result.stdout
    assert "    8/25           0           0      0.000         1          1         0" in result.stdout


def test_dates_and_hierarchy_are_ignored(tmp_path):
    reference = write(tmp_path, "a.gds", block())
    candidate = write(tmp_path, "b.gds", block(flat=True))
    restamp(candidate)
    assert reference.read_bytes()[:64] != candidate.read_bytes()[:64]
    result = compare(reference, candidate)
    assert result.returncode == 0, result.stdout
    assert "block: PASS" in result.stdout


def test_moved_shape_fails(tmp_path):
    result = compare(write(tmp_path, "a.gds", block()), write(tmp_path, "b.gds", block(moved=10)))
    assert result.returncode == 1
    assert "     8/0           4           4      0.151         0          0         0" in result.stdout
    assert "FAULT: layer 8/0: XOR of 0.151 um2" in result.stdout
    assert "block: FAIL, 1 differences" in result.stdout


def test_added_layer_fails(tmp_path):
    result = compare(write(tmp_path, "a.gds", block()), write(tmp_path, "b.gds", block(extra_layer=True)))
    assert result.returncode == 1
    assert "    14/0           0           1      0.010         0          0         0" in result.stdout
    assert "FAULT: layer 14/0" in result.stdout


def test_moved_text_fails(tmp_path):
    result = compare(write(tmp_path, "a.gds", block()), write(tmp_path, "b.gds", block(text_at=(500, 600))))
    assert result.returncode == 1
    assert "    8/25           0           0      0.000         1          1         2" in result.stdout
    assert "FAULT: layer 8/25: text 'A' at (0.500, 0.500) only in the reference" in result.stdout
    assert "FAULT: layer 8/25: text 'A' at (0.500, 0.600) only in the candidate" in result.stdout


def test_missing_or_broken_file_fails(tmp_path):
    reference = write(tmp_path, "a.gds", block())
    result = compare(reference, tmp_path / "none.gds")
    assert result.returncode == 1
    assert "block: FAIL" in result.stdout and "no such file" in result.stdout

    broken = tmp_path / "broken.gds"
    broken.write_bytes(reference.read_bytes()[:100])
    result = compare(reference, broken)
    assert result.returncode == 1
    assert "block: FAIL" in result.stdout
