import pathlib
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).resolve().parents[2] / "scripts" / "clock_tree_stats.py"

DEF = """VERSION 5.8 ;
DESIGN tiny ;
COMPONENTS 5 ;
    - root sg13g2_buf_16 + PLACED ( 0 0 ) N ;
    - gate sg13g2_slgcp_1 + PLACED ( 0 0 ) N ;
    - flop_free sg13g2_sdfrbpq_1 + PLACED ( 0 0 ) N ;
    - flop_gated sg13g2_sdfrbpq_1 + PLACED ( 0 0 ) N ;
    - ram RM_IHPSG13_1P_512x32_c2_bm_bist + PLACED ( 0 0 ) N ;
END COMPONENTS
NETS 3 ;
    - clk_line ( PIN clk_line ) ( root A ) + USE CLOCK ;
    - clk_free ( root X ) ( gate CLK ) ( flop_free CLK ) {MACRO_FREE} + USE CLOCK ;
    - clk_gated ( gate GCLK ) ( flop_gated CLK ) {MACRO_GATED} + USE CLOCK ;
END NETS
END DESIGN
"""


def run(tmp_path, gated):
    text = DEF.replace("{MACRO_FREE}", "" if gated else "( ram A_CLK )").replace("{MACRO_GATED}", "( ram A_CLK )" if gated else "")
    path = tmp_path / "tiny.def"
    path.write_text(text)
    return subprocess.run([sys.executable, str(SCRIPT), str(path)], capture_output=True, text=True)


def test_macro_on_free_net_passes(tmp_path):
    result = run(tmp_path, gated=False)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "1 registers behind clock gates" in result.stdout


def test_macro_behind_gate_fails(tmp_path):
    result = run(tmp_path, gated=True)
    assert result.returncode != 0
    assert "ram/A_CLK" in result.stderr
