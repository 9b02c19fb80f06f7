import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..'))
MASKS = os.path.join(ROOT, 'scripts', 'mask_changes.py')
FROZEN = os.path.join(ROOT, 'scripts', 'eco_frozen.py')

BASE = """VERSION 5.8 ;
VIAS 1 ;
    - via1_array + VIARULE via1Array + CUTSIZE 190 190 + LAYERS Metal1 Via1 Metal2 + ROWCOL 1 4 ;
END VIAS
COMPONENTS 2 ;
    - u1 sg13g2_inv_1 + PLACED ( 1000 1000 ) N ;
    - spare_00_00_nand2_1_0 sg13g2_nand2_1 + FIXED ( 5000 1000 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 0 ) ( 9000 0 ) ;
END SPECIALNETS
NETS 2 ;
    - a ( u1 Y ) ( spare_00_00_nand2_1_0 A )
      + ROUTED Metal2 ( 1200 1500 ) ( 5200 * ) Via2_YX
      NEW Metal1 ( 1200 1500 ) via1_array ;
    - b ( u1 A )
      + ROUTED Metal3 ( 800 800 ) ( 800 2000 ) ;
END NETS
END DESIGN
"""


def masks(tmp_path, revision_text):
    base = tmp_path / 'base.def'
    revision = tmp_path / 'revision.def'
    base.write_text(BASE)
    revision.write_text(revision_text)
    return subprocess.run([sys.executable, MASKS, str(base), str(revision), '--nets', str(tmp_path / 'nets.txt')],
                          capture_output=True, text=True)


def test_same_layout_changes_nothing(tmp_path):
    result = masks(tmp_path, BASE)
    assert result.returncode == 0
    assert 'nets rerouted: 0' in result.stdout
    assert 'changed on' not in result.stdout


def test_a_moved_wire_changes_its_layers(tmp_path):
    result = masks(tmp_path, BASE.replace('( 5200 * ) Via2_YX', '( 5600 * ) Via2_YX'))
    assert result.returncode == 0
    assert 'layer Metal2: changed on 1 nets' in result.stdout
    assert 'layer Via2: changed on 1 nets' in result.stdout
    assert 'layer Metal3: changed on 1 nets' in result.stdout
    assert 'layer Metal1: unchanged' in result.stdout
    assert 'nets rerouted: 1' in result.stdout
    assert (tmp_path / 'nets.txt').read_text().splitlines()[1].startswith('a\t')


def test_a_moved_cell_is_counted(tmp_path):
    result = masks(tmp_path, BASE.replace('( 1000 1000 ) N', '( 1480 1000 ) N'))
    assert '1 moved or changed' in result.stdout


def test_an_unknown_via_fails(tmp_path):
    result = masks(tmp_path, BASE.replace('via1_array ;', 'strange_via ;'))
    assert result.returncode == 1
    assert result.stdout.startswith('FAIL')


def test_a_missing_section_fails(tmp_path):
    result = masks(tmp_path, BASE.replace('NETS 2 ;', 'NOTNETS 2 ;'))
    assert result.returncode == 1


def frozen(tmp_path, rows):
    table = tmp_path / 'spares_used.tsv'
    table.write_text('patch_cell\tpatch_master\tspare\tspare_master\n' + ''.join('\t'.join(row) + '\n' for row in rows))
    return subprocess.run([sys.executable, FROZEN, str(table), '--revision', 'eco9'], capture_output=True, text=True)


def test_frozen_excepts_the_spare_flops_alone(tmp_path):
    result = frozen(tmp_path, [('u_a.flag$_DFF_PN0_', 'sg13g2_dfrbpq_1', 'spare_03_04_sdfrbpq_1_0', 'sg13g2_sdfrbpq_1'),
                               ('u_a._12_', 'sg13g2_inv_1', 'spare_03_04_inv_1_0', 'sg13g2_inv_1')])
    assert result.returncode == 0
    assert '"spare_03_04_sdfrbpq_1_0",  # spare flop for u_a.flag$_DFF_PN0_' in result.stdout
    assert 'inv_1' not in result.stdout


def test_frozen_refuses_another_table(tmp_path):
    table = tmp_path / 'spares_used.tsv'
    table.write_text('cell\tspare\n')
    result = subprocess.run([sys.executable, FROZEN, str(table), '--revision', 'eco9'], capture_output=True, text=True)
    assert result.returncode != 0
