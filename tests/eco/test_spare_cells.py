import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..'))
SCRIPT = os.path.join(ROOT, 'scripts', 'spare_cells.py')
PLAN = os.path.join(ROOT, 'flow', 'chiloe_fmx', 'spare_plan.tsv')
LIBERTY = os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms', 'ihp-sg13g2', 'lib',
                       'sg13g2_stdcell_slow_1p08V_125C.lib')


def barred(plan):
    return subprocess.run([sys.executable, SCRIPT, '--plan', plan, '--liberty', LIBERTY], capture_output=True,
                          text=True)


def plan_cells():
    return {line.split()[3] for line in open(PLAN) if line.startswith('cell')}


def test_plan_cells_stay_free_and_other_gates_are_barred():
    result = barred(PLAN)
    assert result.returncode == 0, result.stderr
    cells = set(result.stdout.split())
    assert not cells & plan_cells()
    assert {'sg13g2_or2_1', 'sg13g2_nand2b_1', 'sg13g2_nor2b_1', 'sg13g2_a21o_1', 'sg13g2_inv_2'} <= cells


def test_registers_clock_gates_and_ties_are_left_to_the_flow():
    cells = set(barred(PLAN).stdout.split())
    assert not cells & {'sg13g2_dfrbpq_1', 'sg13g2_dfrbp_1', 'sg13g2_dllrq_1', 'sg13g2_lgcp_1', 'sg13g2_tiehi',
                        'sg13g2_fill_1'}


def test_a_cell_added_to_the_plan_is_freed(tmp_path):
    # the plan is read at each run, so a cell that it gains is no longer barred
    plan = tmp_path / 'spare_plan.tsv'
    plan.write_text(open(PLAN).read() + 'cell\tdense\t0\tsg13g2_or2_1\t1\n')
    cells = set(barred(str(plan)).stdout.split())
    assert 'sg13g2_or2_1' not in cells
    assert 'sg13g2_nand2b_1' in cells


def test_plan_without_cells_fails(tmp_path):
    plan = tmp_path / 'spare_plan.tsv'
    plan.write_text('lattice\t108.0\t113.4\t54.0\t56.7\n')
    result = barred(str(plan))
    assert result.returncode == 1
    assert 'no cell lines' in result.stderr
    assert result.stdout == ''
