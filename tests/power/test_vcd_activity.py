import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
SCRIPT = os.path.join(ROOT, "scripts", "vcd_activity.py")

DUMP = """$date today $end
$timescale 1 ps $end
$scope module tb $end
$var reg 1 ! clk $end
$scope module dut $end
$var wire 1 ! clk $end
$var reg 4 " count [3:0] $end
$var reg 2 # entry[1] [1:0] $end
$var parameter 32 $ WIDTH [31:0] $end
$scope module u_gate $end
$var wire 1 % gated_clk $end
$upscope $end
$upscope $end
$upscope $end
$enddefinitions $end
#0
$dumpvars
0!
bx "
b0 #
0%
$end
#1000
1!
b0 "
1%
#2000
0!
0%
#3000
1!
b1 "
b10 #
#4000
0!
"""


def activity(tmp_path, text=DUMP, scope="tb.dut"):
    dump = tmp_path / "run.vcd"
    out = tmp_path / "activity.tsv"
    dump.write_text(text)
    result = subprocess.run([sys.executable, SCRIPT, str(dump), "--scope", scope, "--out", str(out)],
                            capture_output=True, text=True)
    rows = {}
    if out.exists():
        for line in out.read_text().splitlines():
            if not line.startswith("#"):
                name, density, duty = line.split("\t")
                rows[name] = (float(density), float(duty))
    return result, rows


def test_densities_and_duties_by_bit(tmp_path):
    result, rows = activity(tmp_path)
    assert result.returncode == 0, result.stderr
    assert rows["clk"] == (1.0, 0.5)
    assert rows["count[0]"] == (0.25, 0.25)
    assert rows["count[3]"] == (0.0, 0.0)
    assert rows["entry[1][1]"] == (0.25, 0.25)
    assert rows["entry[1][0]"] == (0.0, 0.0)
    assert rows["u_gate.gated_clk"] == (0.5, 0.25)
    assert "WIDTH[0]" not in rows and "tb.clk" not in rows


def test_unknown_scope_fails(tmp_path):
    result, rows = activity(tmp_path, scope="tb.other")
    assert result.returncode == 1
    assert "no variable below scope tb.other" in result.stderr
    assert not rows


def test_dump_without_time_fails(tmp_path):
    result, _ = activity(tmp_path, DUMP[:DUMP.index("#1000")])
    assert result.returncode == 1
    assert "no time after its start" in result.stderr


def test_cut_header_fails(tmp_path):
    result, _ = activity(tmp_path, DUMP[:DUMP.index("$enddefinitions")])
    assert result.returncode == 1
    assert "ends inside its header" in result.stderr


def test_missing_dump_fails(tmp_path):
    result = subprocess.run([sys.executable, SCRIPT, str(tmp_path / "none.vcd"), "--scope", "tb.dut", "--out",
                             str(tmp_path / "activity.tsv")], capture_output=True, text=True)
    assert result.returncode == 1
    assert "cannot read" in result.stderr
