import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
SCRIPT = os.path.join(ROOT, "scripts", "compare_revision.py")

SPARES = ("patch_cell\tpatch_master\tspare\tspare_master\n"
          "eco1_u_a._27_\tsg13g2_inv_1\tspare_10_09_inv_1_0\tsg13g2_inv_1\n"
          "eco1_u_a._28_\tsg13g2_a22oi_1\tspare_09_09_a22oi_1_0\tsg13g2_a22oi_1\n")
NETS = ("# written by scripts/mask_changes.py from build/chiloe_fmx/finish/chiloe_fmx.def and {folder}\n"
        "_04297_\tMetal2\n"
        "_04309_\tMetal1 Metal2 Via1\n")
MASKS = ("# written by scripts/mask_changes.py from build/chiloe_fmx/finish/chiloe_fmx.def and {folder}\n"
         "cells: 12 in the base, 0 added, 0 removed, 0 moved or changed\n"
         "layer Metal1: changed on 1 nets\n"
         "layer Metal2: changed on 2 nets\n"
         "nets rerouted: 2 (0 supply)\n")


def revision(folder, spares=SPARES, nets=NETS, masks=MASKS):
    (folder / "route").mkdir(parents=True)
    (folder / "finish").mkdir()
    (folder / "route" / "spares_used.tsv").write_text(spares)
    (folder / "finish" / "rerouted_nets.txt").write_text(nets.format(folder=folder))
    (folder / "finish" / "mask_changes.txt").write_text(masks.format(folder=folder))
    return folder


def compare(reference, candidate):
    return subprocess.run([sys.executable, SCRIPT, str(reference), str(candidate), "--name", "eco1"],
                          capture_output=True, text=True)


def test_same_figures_pass_in_another_order(tmp_path):
    reference = revision(tmp_path / "reference")
    lines = SPARES.splitlines(keepends=True)
    candidate = revision(tmp_path / "candidate", spares=lines[0] + lines[2] + lines[1])
    result = compare(reference, candidate)
    assert result.returncode == 0, result.stdout
    assert result.stdout.splitlines() == [
        "eco1 spares used: 2 in the reference, 2 here, the same set, PASS",
        "eco1 nets rerouted: 2 in the reference, 2 here, the same set, PASS",
        "eco1 mask changes: 4 lines, the same text, PASS",
    ]


def test_other_spare_fails(tmp_path):
    reference = revision(tmp_path / "reference")
    candidate = revision(tmp_path / "candidate", spares=SPARES.replace("spare_10_09_inv_1_0", "spare_10_09_inv_1_1"))
    result = compare(reference, candidate)
    assert result.returncode == 1
    assert "eco1 spares used: 2 in the reference, 2 here, 1 lost and 1 new, FAIL" in result.stdout
    assert "  only here: eco1_u_a._27_\tsg13g2_inv_1\tspare_10_09_inv_1_1\tsg13g2_inv_1" in result.stdout
    assert "eco1 nets rerouted: 2 in the reference, 2 here, the same set, PASS" in result.stdout


def test_extra_net_and_changed_mask_fail(tmp_path):
    reference = revision(tmp_path / "reference")
    candidate = revision(tmp_path / "candidate", nets=NETS + "_04344_\tMetal3\n",
                         masks=MASKS.replace("Metal2: changed on 2", "Metal2: changed on 3"))
    result = compare(reference, candidate)
    assert result.returncode == 1
    assert "eco1 nets rerouted: 2 in the reference, 3 here, 0 lost and 1 new, FAIL" in result.stdout
    assert "eco1 mask changes: the text differs, FAIL" in result.stdout
    assert "  line 3: 'layer Metal2: changed on 2 nets' against 'layer Metal2: changed on 3 nets'" in result.stdout


def test_missing_file_fails(tmp_path):
    reference = revision(tmp_path / "reference")
    candidate = revision(tmp_path / "candidate")
    (candidate / "finish" / "rerouted_nets.txt").unlink()
    result = compare(reference, candidate)
    assert result.returncode == 1
    assert f"eco1 nets rerouted: FAIL, {candidate}/finish/rerouted_nets.txt is missing" in result.stdout
