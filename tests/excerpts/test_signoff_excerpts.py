import json
import os
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
SCRIPT = os.path.join(ROOT, "scripts", "signoff_excerpts.py")

PATH_REPORT = """Startpoint: u_a/Q (rising edge-triggered flip-flop clocked by clk_line)
Endpoint: u_b/D (rising edge-triggered flip-flop clocked by clk_line)
Path Group: clk_line
                                          0.9110   slack (MET)
"""


def make_run(run, markers, note):
    for mode, corner, name in (("func", "slow_1p08V_125C", "setup"), ("func", "fast_1p32V_m40C", "hold"),
                               ("shift", "fast_1p32V_m40C", "hold")):
        folder = run / "timing" / mode / corner
        folder.mkdir(parents=True)
        (folder / f"{name}.rpt").write_text(PATH_REPORT)
    item = {"name": "deck", "status": "pass", "text": f"ran 862 KLayout rules; markers in {markers}"}
    checks = {name: {"status": "pass", "items": [item], "notes": [note]} for name in ("ir", "drc", "lvs")}
    (run / "report.json").write_text(json.dumps({"name": "chiloe_fmx", "verdict": "PASS", "checks": checks}))


def excerpts(tmp_path, run_folder, markers, note="static, with ideal supplies"):
    repository = tmp_path / "repository"
    (repository / "scripts").mkdir(parents=True)
    shutil.copy(SCRIPT, repository / "scripts")
    cache = tmp_path / "cache"
    cache.mkdir()
    (repository / "build").symlink_to(cache)
    run = repository / run_folder
    run.mkdir(parents=True)
    make_run(run, markers(cache, repository), note)
    route_log = tmp_path / "route.log"
    route_log.write_text("[INFO GRT-0012] Found 0 antenna violations.\n")
    out = tmp_path / "excerpts.txt"
    result = subprocess.run([sys.executable, str(repository / "scripts" / "signoff_excerpts.py"), run_folder,
                             "--route-log", str(route_log), "--out", str(out)],
                            cwd=repository, capture_output=True, text=True)
    return result, out.read_text() if out.exists() else ""


def test_markers_in_the_cache_are_written_from_the_root(tmp_path):
    result, text = excerpts(tmp_path, "build/signoff/chiloe_fmx",
                            lambda cache, repository: cache / "signoff" / "chiloe_fmx" / "drc")
    assert result.returncode == 0, result.stderr
    assert "  deck: pass, ran 862 KLayout rules; markers in build/signoff/chiloe_fmx/drc\n" in text
    assert str(tmp_path) not in text


def test_paths_in_the_repository_and_elsewhere(tmp_path):
    result, text = excerpts(tmp_path, "build/signoff/chiloe_fmx",
                            lambda cache, repository: repository / "signoff" / "power.sources",
                            note="feeds from /opt/pdk/ihp-sg13g2, not from the run")
    assert result.returncode == 0, result.stderr
    assert "markers in signoff/power.sources\n" in text
    assert "note: feeds from /opt/pdk/ihp-sg13g2, not from the run" in text


def test_run_outside_the_repository_fails(tmp_path):
    outside = tmp_path / "elsewhere" / "chiloe_fmx"
    outside.mkdir(parents=True)
    make_run(outside, outside / "drc", "static")
    route_log = tmp_path / "route.log"
    route_log.write_text("[INFO GRT-0012] Found 0 antenna violations.\n")
    result = subprocess.run([sys.executable, SCRIPT, str(outside), "--route-log", str(route_log),
                             "--out", str(tmp_path / "excerpts.txt")], capture_output=True, text=True)
    assert result.returncode != 0
    assert "is outside the repository" in result.stderr
