import pathlib
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).resolve().parents[2] / "scripts" / "memory_use.py"


def summary(tmp_path, rows, *extra):
    samples = tmp_path / "memory.tsv"
    samples.write_text("seconds\tin_use_gib\ttotal_gib\n" + "".join(f"{s}\t{u}\t47.19\n" for s, u in rows))
    return subprocess.run([sys.executable, str(SCRIPT), "--summary", str(samples), *extra],
                          capture_output=True, text=True)


def test_peak_within_limit(tmp_path):
    result = summary(tmp_path, [(0, 1.1), (5, 30.2), (10, 12.0)], "--limit", "42")
    assert result.returncode == 0
    assert "peak 30.2 GiB" in result.stdout
    assert "within the limit of 42.0 GiB" in result.stdout


def test_peak_over_limit_fails(tmp_path):
    # release 1.3's peak
    result = summary(tmp_path, [(0, 1.1), (2640, 46.58), (2700, 35.6)], "--limit", "42")
    assert result.returncode == 1
    assert "FAIL" in result.stdout


def test_no_samples_fails(tmp_path):
    result = summary(tmp_path, [], "--limit", "42")
    assert result.returncode != 0
