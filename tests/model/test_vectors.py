import filecmp
import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
CASE = os.path.join(ROOT, "tests", "cases", "model_short")


def test_case_matches_model(tmp_path):
    subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "model_vectors.py"), "--output", str(tmp_path)], check=True, capture_output=True)
    written = tmp_path / "model_short"
    names = sorted(os.listdir(CASE))
    assert names == sorted(os.listdir(written))
    match, mismatch, errors = filecmp.cmpfiles(CASE, written, names, shallow=False)
    assert mismatch == [] and errors == []
