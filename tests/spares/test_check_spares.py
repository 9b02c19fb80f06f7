import pathlib
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).resolve().parents[2] / "scripts" / "check_spares.py"

# a core of 35 rows from (2, 3) um, 229 sites wide, with one macro over lattice point (2, 2); the dense region
# holds points (0, 1), (0, 2), (1, 1) and (1, 2), and its clusters are 24.48 um wide against 18.72 um.
# Points (0, 4) and (2, 4) would leave the core and (2, 2) meets the macro's halo, so all three move.
PLAN = """# test plan
lattice\t40.0\t30.0\t10.0\t7.56
general\t2
dense\tleft\t5.0\t35.0\t60.0\t75.0
keepout\t2.0
reach\t4.0\t4.0
cell\tgeneral\t0\tsg13g2_sdfrbpq_1\t1
cell\tgeneral\t0\tsg13g2_tielo\t1
cell\tgeneral\t1\tsg13g2_inv_1\t2
cell\tgeneral\t1\tsg13g2_nand2_1\t1
cell\tgeneral\t1\tsg13g2_tiehi\t1
cell\tgeneral\t1\tsg13g2_tielo\t1
cell\tdense\t0\tsg13g2_sdfrbpq_1\t1
cell\tdense\t0\tsg13g2_nand2_1\t2
cell\tdense\t0\tsg13g2_tielo\t2
cell\tdense\t1\tsg13g2_inv_1\t3
cell\tdense\t1\tsg13g2_slgcp_1\t1
cell\tdense\t1\tsg13g2_tielo\t1
tie_loads\t5
"""

CELLS = {
    "sg13g2_tielo": (1.92, {"L_LO": "OUTPUT"}),
    "sg13g2_tiehi": (1.92, {"L_HI": "OUTPUT"}),
    "sg13g2_slgcp_1": (8.16, {"GATE": "INPUT", "SCE": "INPUT", "CLK": "INPUT", "GCLK": "OUTPUT"}),
    "sg13g2_inv_1": (1.44, {"A": "INPUT", "Y": "OUTPUT"}),
    "sg13g2_nand2_1": (1.92, {"A": "INPUT", "B": "INPUT", "Y": "OUTPUT"}),
    "sg13g2_sdfrbpq_1": (16.8, {"CLK": "INPUT", "D": "INPUT", "RESET_B": "INPUT", "SCD": "INPUT", "SCE": "INPUT",
                                "Q": "OUTPUT"}),
}


def lef():
    text = ["VERSION 5.8 ;", "PROPERTYDEFINITIONS", "  MACRO CatenaDesignType STRING ;", "END PROPERTYDEFINITIONS",
            "SITE CoreSite", "  CLASS CORE ;", "  SIZE 0.48 BY 3.78 ;", "END CoreSite"]
    for cell, (width, pins) in CELLS.items():
        text += [f"MACRO {cell}", "  CLASS CORE ;", f"  SIZE {width} BY 3.78 ;", "  SITE CoreSite ;"]
        for pin, direction in list(pins.items()) + [("VDD", "INOUT"), ("VSS", "INOUT")]:
            use = {"VDD": "POWER", "VSS": "GROUND"}.get(pin, "SIGNAL")
            text += [f"  PIN {pin}", f"    DIRECTION {direction} ;", f"    USE {use} ;", "    PORT",
                     "      LAYER Metal1 ;", "        RECT 0.1 0.1 0.3 0.3 ;", "    END", f"  END {pin}"]
        text += ["  PROPERTY CatenaDesignType \"deviceLevel\" ;", f"END {cell}"]
    text += ["MACRO RM_TEST_MACRO", "  CLASS BLOCK ;", "  SIZE 30 BY 20 ;",
             "  PIN A_CLK", "    DIRECTION INPUT ;", "    USE SIGNAL ;", "  END A_CLK",
             "  OBS", "    LAYER Metal1 ;", "      RECT 0 0 30 20 ;", "  END", "END RM_TEST_MACRO", "END LIBRARY"]
    return "\n".join(text) + "\n"


GENERAL = {(0, 0): (12000, 10560), (2, 0): (92000, 10560)}
DENSE = {(0, 1): (12000, 40560), (0, 2): (12000, 70560), (1, 1): (52000, 40560), (1, 2): (52000, 70560)}
# the nearest origins on two rows clear of the core's edge and of the macro's halo, which lies above (2, 2)
MOVED = {(0, 4): (12080, 127740), (2, 2): (92240, 86160), (2, 4): (92240, 127740)}


def cluster(components, nets, i, j, x, y):
    prefix = f"spare_{i:02d}_{j:02d}_"
    row_1 = y + 3780
    components[prefix + "sdfrbpq_1_0"] = ("sg13g2_sdfrbpq_1", x, y, "N")
    components[prefix + "tielo_0"] = ("sg13g2_tielo", x + 16800, y, "N")
    components[prefix + "inv_1_0"] = ("sg13g2_inv_1", x, row_1, "FS")
    components[prefix + "inv_1_1"] = ("sg13g2_inv_1", x + 1440, row_1, "FS")
    components[prefix + "nand2_1_0"] = ("sg13g2_nand2_1", x + 2880, row_1, "FS")
    components[prefix + "tielo_1"] = ("sg13g2_tielo", x + 4800, row_1, "FS")
    components[prefix + "tiehi_0"] = ("sg13g2_tiehi", x + 6720, row_1, "FS")
    nets[prefix + "tie_0"] = [(prefix + "tielo_0", "L_LO")] + [
        (prefix + "sdfrbpq_1_0", pin) for pin in ("CLK", "D", "RESET_B", "SCD", "SCE")]
    nets[prefix + "tie_1"] = [(prefix + "tielo_1", "L_LO"), (prefix + "inv_1_0", "A"), (prefix + "inv_1_1", "A"),
                              (prefix + "nand2_1_0", "A"), (prefix + "nand2_1_0", "B")]


def dense_cluster(components, nets, i, j, x, y):
    prefix = f"spare_{i:02d}_{j:02d}_"
    row_1 = y + 3780
    components[prefix + "sdfrbpq_1_0"] = ("sg13g2_sdfrbpq_1", x, y, "N")
    components[prefix + "nand2_1_0"] = ("sg13g2_nand2_1", x + 16800, y, "N")
    components[prefix + "nand2_1_1"] = ("sg13g2_nand2_1", x + 18720, y, "N")
    components[prefix + "tielo_0"] = ("sg13g2_tielo", x + 20640, y, "N")
    components[prefix + "tielo_1"] = ("sg13g2_tielo", x + 22560, y, "N")
    for number in range(3):
        components[prefix + f"inv_1_{number}"] = ("sg13g2_inv_1", x + number * 1440, row_1, "FS")
    components[prefix + "tielo_2"] = ("sg13g2_tielo", x + 4320, row_1, "FS")
    components[prefix + "slgcp_1_0"] = ("sg13g2_slgcp_1", x + 6240, row_1, "FS")
    nets[prefix + "tie_0"] = [(prefix + "tielo_0", "L_LO")] + [
        (prefix + "sdfrbpq_1_0", pin) for pin in ("CLK", "D", "RESET_B", "SCD", "SCE")]
    nets[prefix + "tie_1"] = [(prefix + "tielo_1", "L_LO"), (prefix + "slgcp_1_0", "CLK")] + [
        (prefix + f"nand2_1_{number}", pin) for number in range(2) for pin in ("A", "B")]
    nets[prefix + "tie_2"] = [(prefix + "tielo_2", "L_LO"), (prefix + "slgcp_1_0", "GATE"), (prefix + "slgcp_1_0", "SCE")] + [
        (prefix + f"inv_1_{number}", "A") for number in range(3)]


def layout():
    components = {"u_ram": ("RM_TEST_MACRO", 95000, 62000, "N"), "u_logic": ("sg13g2_inv_1", 60000, 20120, "N")}
    nets = {"clk": [("PIN", "clk"), ("u_ram", "A_CLK")], "n1": [("u_logic", "Y")]}
    for (i, j), (x, y) in GENERAL.items():
        cluster(components, nets, i, j, x + 480, y)
    for (i, j), (x, y) in DENSE.items():
        dense_cluster(components, nets, i, j, x + 480, y)
    for (i, j), (x, y) in MOVED.items():
        cluster(components, nets, i, j, x, y)
    return components, nets


def remove_cluster(components, nets, i, j):
    prefix = f"spare_{i:02d}_{j:02d}_"
    for name in [name for name in components if name.startswith(prefix)]:
        del components[name]
    for name in [name for name in nets if name.startswith(prefix)]:
        del nets[name]


def render(components, nets, blockages=()):
    rows = [f"ROW ROW_{index} CoreSite 2000 {3000 + index * 3780} {'N' if index % 2 == 0 else 'FS'} "
            f"DO 229 BY 1 STEP 480 0 ;" for index in range(35)]
    text = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN tiny ;",
            "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 114000 138000 ) ;"] + rows
    text += ["PINS 1 ;", "    - clk + NET clk + DIRECTION INPUT + USE SIGNAL", "      + PORT",
             "        + LAYER Metal2 ( -100 -100 ) ( 100 100 )", "        + PLACED ( 0 20000 ) N ;", "END PINS"]
    if blockages:
        text.append(f"BLOCKAGES {len(blockages) + 1} ;")
        text.append("    - LAYER Metal1 RECT ( 0 0 ) ( 1000 1000 ) ;")
        for x0, y0, x1, y1 in blockages:
            text.append(f"    - PLACEMENT RECT ( {x0} {y0} ) ( {x1} {y1} ) ;")
        text.append("END BLOCKAGES")
    text.append(f"COMPONENTS {len(components)} ;")
    for name, (cell, x, y, orient) in components.items():
        status = "FIXED" if cell.startswith("RM_") else "PLACED"
        text.append(f"    - {name} {cell} + SOURCE TIMING + {status} ( {x} {y} ) {orient} ;")
    text += ["END COMPONENTS", "SPECIALNETS 1 ;", "    - VDD ( * VDD ) + USE POWER", "      + ROUTED Metal1 320 "
             "+ SHAPE FOLLOWPIN ( 2000 3000 ) ( 111920 3000 ) ;", "END SPECIALNETS"]
    text.append(f"NETS {len(nets)} ;")
    for name, pins in nets.items():
        connections = " ".join(f"( {inst} {pin} )" for inst, pin in pins)
        text.append(f"    - {name} {connections} + USE SIGNAL")
        text.append("      + ROUTED Metal2 ( 1000 2000 ) ( * 3000 ) via1_2_6280_440_1_4_410_410")
        text.append("      NEW Metal3 ( 1000 3000 ) ( 2000 * ) ;")
    text += ["END NETS", "END DESIGN"]
    return "\n".join(text) + "\n"


def run(tmp_path, *arguments, plan=PLAN):
    (tmp_path / "plan.tsv").write_text(plan)
    (tmp_path / "cells.lef").write_text(lef())
    result = subprocess.run([sys.executable, str(SCRIPT), "--plan", str(tmp_path / "plan.tsv"),
                             "--lef", str(tmp_path / "cells.lef"), *arguments], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def check_def(tmp_path, text, *arguments, plan=PLAN):
    path = tmp_path / "tiny.def"
    path.write_text(text)
    return run(tmp_path, "--def", str(path), *arguments, plan=plan)


def fail_lines(output):
    return [line for line in output.splitlines() if line.startswith("FAIL")]


SUMMARY = ("5 general and 4 dense clusters at 9 points of the plan, 3 of them moved, "
           "75 cells (22 sg13g2_inv_1, 13 sg13g2_nand2_1, 9 sg13g2_sdfrbpq_1, 4 sg13g2_slgcp_1, 5 sg13g2_tiehi, "
           "22 sg13g2_tielo), 22 tie nets with up to 5 loads")


def test_good_layout_passes(tmp_path):
    status, output = check_def(tmp_path, render(*layout()))
    assert status == 0, output
    assert output == f"PASS spares of {tmp_path / 'tiny.def'}: {SUMMARY}\n"


def test_moved_cluster_within_reach_passes(tmp_path):
    components, nets = layout()
    remove_cluster(components, nets, 0, 4)
    cluster(components, nets, 0, 4, 12080 + 3840, 127740 - 3780)
    status, output = check_def(tmp_path, render(components, nets))
    assert status == 0, output


def test_missing_moved_cluster_fails(tmp_path):
    components, nets = layout()
    remove_cluster(components, nets, 2, 2)
    status, output = check_def(tmp_path, render(components, nets))
    assert status == 1, output
    assert fail_lines(output)[0] == "FAIL cluster 02_02: general cluster missing at its moved point (92.24, 86.16) um"
    assert len(fail_lines(output)) == 2


def test_moved_cluster_beyond_reach_fails(tmp_path):
    # clear of the halo below the macro, but the origin above it is nearer
    components, nets = layout()
    remove_cluster(components, nets, 2, 2)
    cluster(components, nets, 2, 2, 92240, 52140)
    status, output = check_def(tmp_path, render(components, nets))
    assert status == 1, output
    assert fail_lines(output)[:-1] == ["FAIL cluster 02_02: origin (92.24, 52.14) um is (0.00, -34.02) um from its "
                                       "moved point, beyond the reach of (4.00, 4.00) um"]


def test_cluster_on_macro_halo_fails(tmp_path):
    components, nets = layout()
    remove_cluster(components, nets, 2, 2)
    cluster(components, nets, 2, 2, 92240, 86160 - 3780)
    status, output = check_def(tmp_path, render(components, nets))
    assert status == 1, output
    assert fail_lines(output)[:-1] == ["FAIL cluster 02_02: overlaps the halo of macro u_ram"]


def test_blockage_moves_point(tmp_path):
    components, nets = layout()
    blockages = [(10000, 8000, 20000, 20000)]
    status, output = check_def(tmp_path, render(components, nets, blockages))
    assert status == 1, output
    assert fail_lines(output)[:-1] == [
        "FAIL cluster 00_00: overlaps the blockage at (10.00, 8.00) um",
        "FAIL cluster 00_00: origin (12.48, 10.56) um is (-7.76, 0.00) um from its moved point, "
        "beyond the reach of (4.00, 4.00) um"]
    remove_cluster(components, nets, 0, 0)
    cluster(components, nets, 0, 0, 20240, 10560)
    status, output = check_def(tmp_path, render(components, nets, blockages))
    assert status == 0, output
    assert "at 9 points of the plan, 4 of them moved" in output


def test_no_legal_origin_fails(tmp_path):
    status, output = check_def(tmp_path, render(*layout()), plan=PLAN.replace("keepout\t2.0", "keepout\t100.0"))
    assert status == 1, output
    assert "FAIL cluster 00_00: no legal origin on the rows for its general cluster" in output
    assert "FAIL cluster 01_01: no legal origin on the rows for its dense cluster" in output


def test_moved_cluster_fails(tmp_path):
    components, nets = layout()
    for name in [name for name in components if name.startswith("spare_01_01_")]:
        cell, x, y, orient = components[name]
        components[name] = (cell, x + 10000, y, orient)
    status, output = check_def(tmp_path, render(components, nets))
    assert status == 1, output
    assert fail_lines(output)[0] == ("FAIL cluster 01_01: origin (62.48, 40.56) um is (10.48, 0.00) um from its point, "
                                     "beyond the reach of (4.00, 4.00) um")


def test_overlapping_clusters_fail(tmp_path):
    components, nets = layout()
    for name in [name for name in components if name.startswith("spare_01_01_")]:
        cell, x, y, orient = components[name]
        components[name] = (cell, x - 40000 + 9600, y - 30000, orient)
    status, output = check_def(tmp_path, render(components, nets))
    assert status == 1, output
    assert "FAIL cluster 00_00 and cluster 01_01 overlap" in output


def test_missing_cluster_fails(tmp_path):
    components, nets = layout()
    remove_cluster(components, nets, 0, 2)
    status, output = check_def(tmp_path, render(components, nets))
    assert status == 1, output
    assert fail_lines(output)[0] == "FAIL cluster 00_02: dense cluster missing at its point (12.00, 70.56) um"
    assert len(fail_lines(output)) == 2


def test_extra_cluster_fails(tmp_path):
    components, nets = layout()
    cluster(components, nets, 1, 0, 52480, 10560)
    status, output = check_def(tmp_path, render(components, nets))
    assert status == 1, output
    assert fail_lines(output)[0] == "FAIL cluster 01_00: not a point of the plan, its 7 cells are extra"
    assert "5 general and 4 dense clusters, 1 extra, at 9 points of the plan" in fail_lines(output)[-1]


# kinds

def test_general_cluster_at_dense_point_fails(tmp_path):
    components, nets = layout()
    remove_cluster(components, nets, 0, 2)
    cluster(components, nets, 0, 2, 12480, 70560)
    status, output = check_def(tmp_path, render(components, nets))
    assert status == 1, output
    assert fail_lines(output)[:-1] == [
        "FAIL cluster 00_02: holds a general cluster, its point takes a dense one",
        "FAIL 21 sg13g2_inv_1 in all, the plan gives 22 for 5 general and 4 dense clusters",
        "FAIL 12 sg13g2_nand2_1 in all, the plan gives 13 for 5 general and 4 dense clusters",
        "FAIL 3 sg13g2_slgcp_1 in all, the plan gives 4 for 5 general and 4 dense clusters",
        "FAIL 6 sg13g2_tiehi in all, the plan gives 5 for 5 general and 4 dense clusters",
        "FAIL 21 sg13g2_tielo in all, the plan gives 22 for 5 general and 4 dense clusters"]


def test_dense_cluster_at_general_point_fails(tmp_path):
    components, nets = layout()
    remove_cluster(components, nets, 0, 0)
    dense_cluster(components, nets, 0, 0, 12480, 10560)
    status, output = check_def(tmp_path, render(components, nets))
    assert status == 1, output
    assert fail_lines(output)[0] == "FAIL cluster 00_00: holds a dense cluster, its point takes a general one"


def test_dense_cluster_short_of_a_cell_fails(tmp_path):
    components, nets = layout()
    del components["spare_01_02_inv_1_2"]
    nets["spare_01_02_tie_2"].remove(("spare_01_02_inv_1_2", "A"))
    status, output = check_def(tmp_path, render(components, nets))
    assert status == 1, output
    assert fail_lines(output)[:2] == [
        "FAIL cluster 01_02: 2 sg13g2_inv_1, the plan gives 3 to a dense cluster",
        "FAIL 21 sg13g2_inv_1 in all, the plan gives 22 for 5 general and 4 dense clusters"]


def test_point_moved_by_dense_box_passes(tmp_path):
    # a general cluster fits at (2, 0) but a dense one would leave the core, so it moves west
    components, nets = layout()
    remove_cluster(components, nets, 2, 0)
    dense_cluster(components, nets, 2, 0, 87440, 10560)
    plan = PLAN.replace("keepout", "dense\tright\t85.0\t5.0\t100.0\t15.0\nkeepout")
    status, output = check_def(tmp_path, render(components, nets), plan=plan)
    assert status == 0, output
    assert "4 general and 5 dense clusters at 9 points of the plan, 4 of them moved" in output
    status, output = check_def(tmp_path, render(components, nets))
    assert status == 1, output
    assert fail_lines(output)[0] == "FAIL cluster 02_00: holds a dense cluster, its point takes a general one"


def test_extra_cell_fails(tmp_path):
    components, nets = layout()
    components["spare_00_00_inv_1_2"] = ("sg13g2_inv_1", 12480 + 6720, 14340, "FS")
    nets["spare_00_00_tie_0"].append(("spare_00_00_inv_1_2", "A"))
    status, output = check_def(tmp_path, render(components, nets))
    assert status == 1, output
    assert "FAIL cluster 00_00: 3 sg13g2_inv_1, the plan gives 2 to a general cluster" in output
    assert "FAIL spare_00_00_tie_0: 6 input pins, more than 5" in output
    assert "FAIL 23 sg13g2_inv_1 in all, the plan gives 22 for 5 general and 4 dense clusters" in output


def test_missing_cell_fails(tmp_path):
    components, nets = layout()
    del components["spare_02_00_nand2_1_0"]
    nets["spare_02_00_tie_1"] = [pin for pin in nets["spare_02_00_tie_1"] if pin[0] != "spare_02_00_nand2_1_0"]
    status, output = check_def(tmp_path, render(components, nets))
    assert status == 1, output
    assert "FAIL cluster 02_00: 0 sg13g2_nand2_1, the plan gives 1 to a general cluster" in output


def test_misnumbered_cell_fails(tmp_path):
    components, nets = layout()
    components["spare_02_00_inv_1_2"] = components.pop("spare_02_00_inv_1_1")
    nets["spare_02_00_tie_1"] = [("spare_02_00_inv_1_2" if inst == "spare_02_00_inv_1_1" else inst, pin)
                                 for inst, pin in nets["spare_02_00_tie_1"]]
    status, output = check_def(tmp_path, render(components, nets))
    assert status == 1, output
    assert fail_lines(output)[0] == "FAIL cluster 02_00: its inv_1 cells are numbered [0, 2], not from 0 up"


def test_name_of_other_cell_fails(tmp_path):
    components, nets = layout()
    cell, x, y, orient = components["spare_00_00_inv_1_1"]
    components["spare_00_00_inv_1_1"] = ("sg13g2_nand2_1", x, y, orient)
    status, output = check_def(tmp_path, render(components, nets))
    assert status == 1, output
    assert "FAIL spare_00_00_inv_1_1: the name says sg13g2_inv_1, the instance is a sg13g2_nand2_1" in output


def test_untied_input_fails(tmp_path):
    components, nets = layout()
    nets["spare_00_00_tie_1"].remove(("spare_00_00_nand2_1_0", "B"))
    status, output = check_def(tmp_path, render(components, nets))
    assert status == 1, output
    assert fail_lines(output) == ["FAIL spare_00_00_nand2_1_0/B: input not tied",
                                  f"FAIL spares of {tmp_path / 'tiny.def'}: 1 failures; {SUMMARY}"]


def test_input_on_other_cluster_tie_fails(tmp_path):
    components, nets = layout()
    nets["spare_00_00_tie_1"].remove(("spare_00_00_nand2_1_0", "B"))
    nets["spare_00_02_tie_1"].append(("spare_00_00_nand2_1_0", "B"))
    status, output = check_def(tmp_path, render(components, nets))
    assert status == 1, output
    assert "FAIL spare_00_00_nand2_1_0/B: input on spare_00_02_tie_1, not a tie net of its own cluster" in output


def test_input_on_logic_net_fails(tmp_path):
    components, nets = layout()
    nets["spare_00_00_tie_1"].remove(("spare_00_00_inv_1_0", "A"))
    nets["n1"].append(("spare_00_00_inv_1_0", "A"))
    status, output = check_def(tmp_path, render(components, nets))
    assert status == 1, output
    assert "FAIL spare_00_00_inv_1_0/A: input on n1, not a tie net of its own cluster" in output


def test_connected_output_fails(tmp_path):
    components, nets = layout()
    nets["n1"].append(("spare_01_01_inv_1_1", "Y"))
    status, output = check_def(tmp_path, render(components, nets))
    assert status == 1, output
    assert fail_lines(output)[0] == "FAIL spare_01_01_inv_1_1/Y: output connected to n1"


def test_output_on_tie_net_fails(tmp_path):
    components, nets = layout()
    nets["spare_01_01_tie_1"].append(("spare_01_01_inv_1_1", "Y"))
    status, output = check_def(tmp_path, render(components, nets))
    assert status == 1, output
    assert "FAIL spare_01_01_inv_1_1/Y: output connected to spare_01_01_tie_1" in output
    assert "FAIL spare_01_01_tie_1: driven by spare_01_01_inv_1_1/Y, spare_01_01_tielo_1/L_LO" in output


def test_clock_gate_on_clock_net_fails(tmp_path):
    components, nets = layout()
    nets["spare_01_01_tie_1"].remove(("spare_01_01_slgcp_1_0", "CLK"))
    nets["clk"].append(("spare_01_01_slgcp_1_0", "CLK"))
    status, output = check_def(tmp_path, render(components, nets))
    assert status == 1, output
    assert fail_lines(output)[:-1] == ["FAIL spare_01_01_slgcp_1_0/CLK: input on clk, not a tie net of its own cluster"]


def test_clock_gate_driving_a_leaf_fails(tmp_path):
    components, nets = layout()
    nets["leaf"] = [("spare_01_02_slgcp_1_0", "GCLK"), ("u_logic", "A")]
    status, output = check_def(tmp_path, render(components, nets))
    assert status == 1, output
    assert fail_lines(output)[:-1] == ["FAIL spare_01_02_slgcp_1_0/GCLK: output connected to leaf"]


def test_untied_clock_gate_enable_fails(tmp_path):
    components, nets = layout()
    nets["spare_00_01_tie_2"].remove(("spare_00_01_slgcp_1_0", "SCE"))
    status, output = check_def(tmp_path, render(components, nets))
    assert status == 1, output
    assert "FAIL spare_00_01_slgcp_1_0/SCE: input not tied" in output


def test_tie_high_driving_logic_fails(tmp_path):
    components, nets = layout()
    nets["n1"].append(("spare_02_00_tiehi_0", "L_HI"))
    status, output = check_def(tmp_path, render(components, nets))
    assert status == 1, output
    assert fail_lines(output)[:-1] == ["FAIL spare_02_00_tiehi_0/L_HI: output connected to n1"]


def test_tie_high_on_tie_net_fails(tmp_path):
    components, nets = layout()
    nets["spare_02_00_tie_1"].append(("spare_02_00_tiehi_0", "L_HI"))
    status, output = check_def(tmp_path, render(components, nets))
    assert status == 1, output
    assert "FAIL spare_02_00_tiehi_0/L_HI: output connected to spare_02_00_tie_1" in output
    assert "FAIL spare_02_00_tie_1: driven by spare_02_00_tiehi_0/L_HI, spare_02_00_tielo_1/L_LO" in output


def test_tie_net_over_its_loads_fails(tmp_path):
    components, nets = layout()
    nets["spare_02_00_tie_1"].remove(("spare_02_00_inv_1_0", "A"))
    nets["spare_02_00_tie_0"].append(("spare_02_00_inv_1_0", "A"))
    status, output = check_def(tmp_path, render(components, nets))
    assert status == 1, output
    assert fail_lines(output)[0] == "FAIL spare_02_00_tie_0: 6 input pins, more than 5"


def test_tie_net_with_logic_fails(tmp_path):
    components, nets = layout()
    nets["spare_02_00_tie_0"].append(("u_logic", "A"))
    status, output = check_def(tmp_path, render(components, nets))
    assert status == 1, output
    assert fail_lines(output)[0] == "FAIL spare_02_00_tie_0: also connects u_logic/A"


def test_tie_on_wrong_net_fails(tmp_path):
    components, nets = layout()
    nets["spare_02_00_tie_0"][0] = ("spare_02_00_tielo_1", "L_LO")
    nets["spare_02_00_tie_1"][0] = ("spare_02_00_tielo_0", "L_LO")
    status, output = check_def(tmp_path, render(components, nets))
    assert status == 1, output
    assert "FAIL spare_02_00_tielo_0/L_LO: drives spare_02_00_tie_1, not spare_02_00_tie_0" in output


def test_unreadable_def_line_fails(tmp_path):
    text = render(*layout()).replace("( 12480 10560 ) N", "( 12480 ten ) N")
    status, output = check_def(tmp_path, text)
    assert status == 1, output
    assert "did not complete" in output
    assert "unreadable component - spare_00_00_sdfrbpq_1_0" in output


def test_unreadable_plan_line_fails(tmp_path):
    plan = PLAN.replace("sg13g2_nand2_1\t1", "sg13g2_nand2_1\tone")
    status, output = check_def(tmp_path, render(*layout()), plan=plan)
    assert status == 1, output
    assert "plan.tsv:10: unreadable line" in output


def test_unknown_plan_key_fails(tmp_path):
    status, output = check_def(tmp_path, render(*layout()), plan=PLAN + "halo\t3.0\n")
    assert status == 1, output
    assert "unreadable line 'halo\\t3.0'" in output


def test_plan_without_reach_fails(tmp_path):
    status, output = check_def(tmp_path, render(*layout()), plan=PLAN.replace("reach\t4.0\t4.0\n", ""))
    assert status == 1, output
    assert "has no reach line" in output


def test_unknown_plan_cell_fails(tmp_path):
    status, output = check_def(tmp_path, render(*layout()), plan=PLAN + "cell\tdense\t1\tsg13g2_nor2_1\t1\n")
    assert status == 1, output
    assert "the plan names sg13g2_nor2_1, which the layout's library does not hold" in output


def test_unknown_cluster_kind_fails(tmp_path):
    status, output = check_def(tmp_path, render(*layout()), plan=PLAN + "cell\tsparse\t1\tsg13g2_inv_1\t1\n")
    assert status == 1, output
    assert "plan.tsv:20: unreadable line 'cell\\tsparse\\t1\\tsg13g2_inv_1\\t1'" in output


def test_old_cell_line_fails(tmp_path):
    status, output = check_def(tmp_path, render(*layout()), plan=PLAN + "cell\t1\tsg13g2_inv_1\t1\n")
    assert status == 1, output
    assert "plan.tsv:20: unreadable line 'cell\\t1\\tsg13g2_inv_1\\t1'" in output


def test_plan_cell_listed_twice_fails(tmp_path):
    status, output = check_def(tmp_path, render(*layout()), plan=PLAN + "cell\tdense\t1\tsg13g2_inv_1\t1\n")
    assert status == 1, output
    assert "plan.tsv:20: sg13g2_inv_1 is listed twice in row 1 of a dense cluster" in output


def test_dense_region_without_dense_cells_fails(tmp_path):
    plan = "".join(line for line in PLAN.splitlines(True) if not line.startswith("cell\tdense"))
    status, output = check_def(tmp_path, render(*layout()), plan=plan)
    assert status == 1, output
    assert "plan.tsv gives the dense clusters no cells" in output


def test_dense_cells_without_tie_fails(tmp_path):
    plan = "".join(line for line in PLAN.splitlines(True) if not line.startswith("cell\tdense\t0\tsg13g2_tielo"))
    plan = plan.replace("cell\tdense\t1\tsg13g2_tielo", "cell\tdense\t1\tsg13g2_nand2_1")
    status, output = check_def(tmp_path, render(*layout()), plan=plan)
    assert status == 1, output
    assert "plan.tsv gives the dense clusters no sg13g2_tielo" in output


def test_plan_without_dense_region_passes_general_clusters(tmp_path):
    components, nets = layout()
    for i, j in DENSE:
        remove_cluster(components, nets, i, j)
    cluster(components, nets, 0, 2, 12480, 70560)
    plan = "".join(line for line in PLAN.splitlines(True) if not line.startswith(("dense", "cell\tdense")))
    status, output = check_def(tmp_path, render(components, nets), plan=plan)
    assert status == 0, output
    assert "6 general and 0 dense clusters at 6 points of the plan, 3 of them moved" in output


def test_empty_def_fails(tmp_path):
    status, output = check_def(tmp_path, "")
    assert status == 1, output
    assert output.startswith("FAIL") and "tiny.def is empty" in output


def test_empty_plan_fails(tmp_path):
    status, output = check_def(tmp_path, render(*layout()), plan="")
    assert status == 1, output
    assert "plan.tsv is empty" in output


def test_def_without_spares_fails(tmp_path):
    components, nets = layout()
    components = {name: value for name, value in components.items() if not name.startswith("spare_")}
    nets = {name: value for name, value in nets.items() if not name.startswith("spare_")}
    status, output = check_def(tmp_path, render(components, nets))
    assert status == 1, output
    assert "the layout holds no spare cells" in output


def test_def_without_nets_fails(tmp_path):
    text = render(*layout())
    text = text[:text.index("NETS ")] + "END DESIGN\n"
    status, output = check_def(tmp_path, text)
    assert status == 1, output
    assert "has no NETS section" in output


def test_cut_def_fails(tmp_path):
    text = render(*layout())
    status, output = check_def(tmp_path, text[:text.index("END NETS")])
    assert status == 1, output
    assert "ends inside NETS" in output


def test_blockage_of_layer_is_no_obstacle(tmp_path):
    text = render(*layout(), blockages=[(0, 0, 1000, 1000)])
    text = text.replace("- PLACEMENT RECT ( 0 0 ) ( 1000 1000 )", "- LAYER Metal2 RECT ( 0 0 ) ( 114000 138000 )")
    status, output = check_def(tmp_path, text)
    assert status == 0, output


def test_polygon_blockage_fails(tmp_path):
    text = render(*layout(), blockages=[(0, 0, 1000, 1000)])
    text = text.replace("- PLACEMENT RECT ( 0 0 ) ( 1000 1000 )", "- PLACEMENT POLYGON ( 0 0 ) ( 1000 0 ) ( 0 1000 )")
    status, output = check_def(tmp_path, text)
    assert status == 1, output
    assert "did not complete" in output and "a placement blockage that is not a rectangle" in output


def test_unknown_master_fails(tmp_path):
    components, nets = layout()
    components["u_other"] = ("sg13g2_xor2_1", 70000, 20120, "N")
    status, output = check_def(tmp_path, render(components, nets))
    assert status == 1, output
    assert "no LEF holds sg13g2_xor2_1" in output


# registers far from the clusters

def with_registers(components):
    # (100, 60) um is within one pitch of the moved cluster (2, 2) alone
    components["u_near"] = ("sg13g2_sdfrbpq_1", 14000, 12000, "N")
    components["u_far"] = ("sg13g2_sdfrbpq_1", 100000, 60000, "N")
    return components


def test_coverage_counts_registers(tmp_path):
    components, nets = layout()
    status, output = check_def(tmp_path, render(with_registers(components), nets), "--coverage")
    assert status == 0, output
    assert ("COVER 0 of 2 registers (0.00%) lie more than 40.00 um in x or 30.00 um in y from every cluster "
            "origin\n") in output


def test_coverage_without_moved_cluster(tmp_path):
    components, nets = layout()
    remove_cluster(components, nets, 2, 2)
    status, output = check_def(tmp_path, render(with_registers(components), nets), "--coverage")
    assert status == 1, output
    assert "COVER 1 of 2 registers (50.00%) lie more than" in output
    assert "FAIL cluster 02_02: general cluster missing at its moved point" in output


def test_coverage_without_registers_fails(tmp_path):
    status, output = check_def(tmp_path, render(*layout()), "--coverage")
    assert status == 1, output
    assert "did not complete: the layout holds no registers" in output


def test_coverage_of_table_is_refused(tmp_path):
    _, _, table = write_table(tmp_path)
    status, output = run(tmp_path, "--table", str(table), "--coverage")
    assert status == 2, output
    assert "--write and --coverage need --def" in output


# table

def write_table(tmp_path, components=None, nets=None):
    if components is None:
        components, nets = layout()
    table = tmp_path / "spares.tsv"
    status, output = check_def(tmp_path, render(components, nets), "--write", str(table))
    return status, output, table


def test_table_of_good_layout_passes(tmp_path):
    status, output, table = write_table(tmp_path)
    assert status == 0, output
    text = table.read_text()
    assert text.startswith(f"# written by scripts/check_spares.py from {tmp_path / 'tiny.def'}\n")
    assert "macro\tu_ram\tRM_TEST_MACRO\t95000\t62000\t125000\t82000\n" in text
    assert ("spare\tspare_00_00_nand2_1_0\tsg13g2_nand2_1\t15360\t14340\tFS\tA=spare_00_00_tie_1\t"
            "B=spare_00_00_tie_1\tY=-\n") in text
    assert "net\tspare_00_00_tie_0\t6\n" in text
    assert "site_width\t480\nrow\t2000\t3000\t111920\n" in text
    status, output = run(tmp_path, "--table", str(table))
    assert status == 0, output
    assert output == f"PASS spares of {table}: {SUMMARY}\n"


def test_table_of_bad_layout_fails_alike(tmp_path):
    components, nets = layout()
    nets["n1"].append(("spare_01_01_inv_1_1", "Y"))
    nets["spare_02_00_tie_0"].append(("u_logic", "A"))
    status, from_def, table = write_table(tmp_path, components, nets)
    assert status == 1
    status, from_table = run(tmp_path, "--table", str(table))
    assert status == 1, from_table
    assert fail_lines(from_table)[:-1] == fail_lines(from_def)[:-1]
    assert "FAIL spare_02_00_tie_0: also connects u_logic/A" in from_table


def test_table_with_untied_input_fails(tmp_path):
    _, _, table = write_table(tmp_path)
    table.write_text(table.read_text().replace("A=spare_01_01_tie_1\tB=spare_01_01_tie_1", "A=-\tB=spare_01_01_tie_1"))
    status, output = run(tmp_path, "--table", str(table))
    assert status == 1, output
    assert "FAIL spare_01_01_nand2_1_0/A: input not tied" in output


def test_unreadable_table_line_fails(tmp_path):
    _, _, table = write_table(tmp_path)
    table.write_text(table.read_text().replace("\t15360\t14340\tFS", "\t15360\t14340 FS"))
    status, output = run(tmp_path, "--table", str(table))
    assert status == 1, output
    assert "did not complete" in output and "unreadable line 'spare\\tspare_00_00_nand2_1_0" in output


def test_table_keeps_blockages(tmp_path):
    components, nets = layout()
    remove_cluster(components, nets, 0, 0)
    cluster(components, nets, 0, 0, 20240, 10560)
    blockages = [(10000, 8000, 20000, 20000)]
    table = tmp_path / "spares.tsv"
    status, output = check_def(tmp_path, render(components, nets, blockages), "--write", str(table))
    assert status == 0, output
    assert "blockage\t10000\t8000\t20000\t20000\n" in table.read_text()
    status, output = run(tmp_path, "--table", str(table))
    assert status == 0, output
    table.write_text(table.read_text().replace("blockage\t10000\t8000\t20000\t20000\n", ""))
    status, output = run(tmp_path, "--table", str(table))
    assert status == 1, output
    assert "FAIL cluster 00_00: origin (20.24, 10.56) um is (8.24, 0.00) um from its point" in output


def test_table_without_rows_fails(tmp_path):
    _, _, table = write_table(tmp_path)
    table.write_text("".join(line for line in table.read_text().splitlines(True) if not line.startswith("row\t")))
    status, output = run(tmp_path, "--table", str(table))
    assert status == 1, output
    assert "has no row line" in output


def test_table_without_core_fails(tmp_path):
    _, _, table = write_table(tmp_path)
    table.write_text("".join(line for line in table.read_text().splitlines(True) if not line.startswith("core")))
    status, output = run(tmp_path, "--table", str(table))
    assert status == 1, output
    assert "has no core line" in output


def test_empty_table_fails(tmp_path):
    table = tmp_path / "spares.tsv"
    table.write_text("")
    status, output = run(tmp_path, "--table", str(table))
    assert status == 1, output
    assert "spares.tsv is empty" in output


def test_table_of_comments_only_fails(tmp_path):
    table = tmp_path / "spares.tsv"
    table.write_text("# written by scripts/check_spares.py from nothing\n")
    status, output = run(tmp_path, "--table", str(table))
    assert status == 1, output
    assert "has no units line" in output


def test_missing_table_fails(tmp_path):
    status, output = run(tmp_path, "--table", str(tmp_path / "absent.tsv"))
    assert status == 1, output
    assert "cannot read" in output and "absent.tsv" in output


def test_scattered_dense_cluster_fails(tmp_path):
    components, nets = layout()
    cell, x, y, orient = components["spare_01_01_nand2_1_0"]
    components["spare_01_01_nand2_1_0"] = (cell, x + 20000, y, orient)
    status, output = check_def(tmp_path, render(components, nets))
    assert status == 1, output
    assert fail_lines(output)[0] == ("FAIL cluster 01_01: spreads over 38.72 by 7.56 um, more than the 24.48 by "
                                     "7.56 um of a dense cluster")


def test_scattered_general_cluster_fails(tmp_path):
    # 19.92 um fits a dense cluster, not a general one
    components, nets = layout()
    cell, x, y, orient = components["spare_00_00_tielo_1"]
    components["spare_00_00_tielo_1"] = (cell, 12480 + 18000, y, orient)
    status, output = check_def(tmp_path, render(components, nets))
    assert status == 1, output
    assert fail_lines(output)[0] == ("FAIL cluster 00_00: spreads over 19.92 by 7.56 um, more than the 18.72 by "
                                     "7.56 um of a general cluster")
