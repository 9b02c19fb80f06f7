import os
import subprocess
import sys

import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import scan_capture  # noqa: E402

SCRIPT = os.path.join(ROOT, "scripts", "scan_capture.py")
NETLIST = os.path.join(HERE, "tiny.v")


def capture(tmp_path, netlist, run=None):
    run = run or os.environ.get("SCAN_SIM_RUN")
    if not run:
        pytest.fail("SCAN_SIM_RUN names no simulator; make model-tests sets it")
    command = [sys.executable, SCRIPT, "--netlist", netlist, "--chains", os.path.join(HERE, "chains.tsv"),
               "--models", os.path.join(HERE, "cells.v"), "--liberty", os.path.join(HERE, "gates.lib"),
               "--out", str(tmp_path / "out"), "--run", run, "--solver", os.environ.get("SCAN_SOLVER", "z3 -smt2"),
               "--top", "tiny", "--patterns", "6", "--jobs", "1", "--timeout", "120"]
    return subprocess.run(command, capture_output=True, text=True, timeout=300)


def rewired(tmp_path, *extra):
    out = str(tmp_path / "rewired.v")
    result = subprocess.run([sys.executable, os.path.join(HERE, "gates_on_scan_mode.py"), NETLIST, out, *extra],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
    return out, result.stdout


def test_capture_passes(tmp_path):
    result = capture(tmp_path, NETLIST)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "registers: 7 on 2 chains, 4 behind 3 clock gates, 3 behind none; 2 lockup latches" in result.stdout
    assert "clock gates covered: 2 of 3" in result.stdout
    assert "1 gate: with the enable low every register's D equals its shifted value (proved)" in result.stdout
    assert result.stdout.splitlines()[-1].endswith(" failed") and ", 0 failed" in result.stdout.splitlines()[-1]


def test_gates_on_scan_mode_fail(tmp_path):
    netlist, said = rewired(tmp_path)
    assert said.startswith("3 sg13g2_slgcp_1")
    result = capture(tmp_path, netlist)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "wrong behind u_x.u_a_gate.u_cell (closed)" in result.stdout
    assert "wrong behind gate_c (closed)" in result.stdout
    assert "wrong behind gate_b" not in result.stdout


def test_inverted_clock_fails(tmp_path):
    netlist = tmp_path / "inverted.v"
    text = open(NETLIST).read().replace(".CLK(clock_b_leaf)", ".CLK(clock_b_inverted)")
    netlist.write_text(text)
    result = capture(tmp_path, str(netlist), run="false {files}")
    assert result.returncode == 2
    assert "f3 is clocked through an odd number of inverters" in result.stdout


def test_clock_from_the_wrong_root_fails(tmp_path):
    netlist = tmp_path / "root.v"
    netlist.write_text(open(NETLIST).read().replace("(.GATE(q5), .SCE(scan_en), .CLK(pclk)",
                                                    "(.GATE(q5), .SCE(scan_en), .CLK(clk_line)"))
    result = capture(tmp_path, str(netlist), run="false {files}")
    assert result.returncode == 2
    assert "f6 is clocked from clk_line, the chain table says pclk" in result.stdout


def test_failed_simulation_is_no_pass(tmp_path):
    result = capture(tmp_path, NETLIST, run="false {files}")
    assert result.returncode == 2
    assert result.stdout.splitlines()[-1] == "0 passed, 1 failed"


def test_cell_functions():
    terms = {pin: pin.lower() for pin in ("A", "A1", "A2", "B", "B1", "B_N", "S", "S0", "S1", "A0", "A3")}
    assert scan_capture.smt_expression("~((A1 & A2) | B1)", terms) == "(not (or (and a1 a2) b1))"
    assert scan_capture.smt_expression("~A ^ B", terms) == "(xor (not a) b)"
    assert scan_capture.smt_expression("A | B & B1", terms) == "(or a (and b b1))"
    assert scan_capture.smt_expression("S0 ? (S1 ? A3 : A1) : (S1 ? A2 : A0)", terms) == \
        "(ite s0 (ite s1 a3 a1) (ite s1 a2 a0))"
    with pytest.raises(scan_capture.Failure):
        scan_capture.smt_expression("A + B", terms)


def test_pack_keeps_targets_that_disagree_apart():
    packed = scan_capture.pack([{(0, 1): 1, (0, 2): 0}, {(0, 2): 0, (1, 0): 1}, {(0, 1): 0}])
    assert packed == [{(0, 1): 1, (0, 2): 0, (1, 0): 1}, {(0, 1): 0}]
