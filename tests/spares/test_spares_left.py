import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..'))
SCRIPT = os.path.join(ROOT, 'scripts', 'spares_left.py')
PLAN = os.path.join(ROOT, 'flow', 'chiloe_fmx', 'spare_plan.tsv')
TABLE = os.path.join(ROOT, 'runs', 'reports', 'spares_placed.tsv')

# point (9, 9) lies in the region of the revisions, point (0, 0) outside it
LEFT = ('spare\tspare_master\tx_um\ty_um\n'
        'spare_09_09_inv_1_0\tsg13g2_inv_1\t1040.0\t1090.0\n'
        'spare_09_09_inv_1_1\tsg13g2_inv_1\t1041.0\t1090.0\n'
        'spare_00_00_inv_1_0\tsg13g2_inv_1\t64.0\t64.0\n')


def run(tmp_path, need):
    left = tmp_path / 'left.tsv'
    left.write_text(LEFT)
    used = tmp_path / 'used.tsv'
    used.write_text('patch_cell\tpatch_master\tspare\tspare_master\n' +
                    ''.join(f'eco_{index}\tsg13g2_inv_1\tspare_x_{index}\tsg13g2_inv_1\n' for index in range(need)))
    return subprocess.run([sys.executable, SCRIPT, str(left), '--plan', PLAN, '--table', TABLE, '--need', str(used)],
                          capture_output=True, text=True)


def test_enough_left_in_the_region(tmp_path):
    result = run(tmp_path, 2)
    assert result.returncode == 0, result.stdout + result.stderr
    assert 'sg13g2_inv_1                      2              1                 2' in result.stdout


def test_a_shortfall_in_the_region_fails(tmp_path):
    result = run(tmp_path, 3)
    assert result.returncode == 1
    assert 'lacks sg13g2_inv_1' in result.stdout
