import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..'))
SCRIPT = os.path.join(ROOT, 'scripts', 'hold_wires.py')
LEF = """LAYER Metal1
  TYPE ROUTING ;
  WIDTH 0.16 ;
END Metal1
LAYER Metal2
  TYPE ROUTING ;
  WIDTH 0.2 ;
END Metal2
"""
DEF = """VERSION 5.8 ;
COMPONENTS 2 ;
    - u1 sg13g2_inv_1 + PLACED ( 1000 1000 ) N ;
    - u2 sg13g2_inv_1 + PLACED ( 9000 1000 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 0 ) ( 9000 0 ) ;
END SPECIALNETS
NETS 3 ;
    - kept ( u1 Y ) ( u2 A )
      + ROUTED Metal2 ( 1200 1500 ) ( 9200 * ) Via1_YX
      NEW Metal1 ( 1200 1500 ) RECT ( -100 0 100 300 ) + USE SIGNAL ;
    - near ( u1 A )
      + ROUTED Metal2 ( 8000 5000 ) ( 8000 9000 ) ;
    - changed ( u2 Y )
      + ROUTED Metal2 ( 9300 1500 ) ( 9300 4000 ) ;
END NETS
END DESIGN
"""


def run(tmp_path, *arguments):
    return subprocess.run([sys.executable, SCRIPT, *arguments], capture_output=True, text=True, cwd=tmp_path)


def prepare(tmp_path, free=''):
    (tmp_path / 'tech.lef').write_text(LEF)
    (tmp_path / 'patched.def').write_text(DEF)
    (tmp_path / 'nets.txt').write_text('changed\n')
    (tmp_path / 'free.txt').write_text(free)


def test_hold_moves_every_other_net_to_special_wiring(tmp_path):
    prepare(tmp_path)
    result = run(tmp_path, 'hold', 'patched.def', '--nets', 'nets.txt', '--lef', 'tech.lef', '--free', 'free.txt',
                 '--changed-out', 'routed.txt', '--out', 'held.def')
    assert result.returncode == 0, result.stdout
    held = (tmp_path / 'held.def').read_text()
    specials = held.split('SPECIALNETS')[1]
    assert '- kept' in specials and '- near' in specials
    assert 'Metal2 200 ( 1200 1500 100 ) ( 9200 1500 100 )' in specials
    assert 'Via1_YX' in specials
    nets = held.split('\nNETS')[1]
    assert '- changed' in nets and 'ROUTED' not in nets
    assert (tmp_path / 'routed.txt').read_text().split() == ['changed']


def test_a_net_over_a_changed_pin_is_freed(tmp_path):
    prepare(tmp_path, free='7900 6000 8100 6500\n')
    result = run(tmp_path, 'hold', 'patched.def', '--nets', 'nets.txt', '--lef', 'tech.lef', '--free', 'free.txt',
                 '--changed-out', 'routed.txt', '--out', 'held.def')
    assert result.returncode == 0
    assert sorted((tmp_path / 'routed.txt').read_text().split()) == ['changed', 'near']


def test_splice_takes_the_routed_nets_alone(tmp_path):
    prepare(tmp_path)
    routed = DEF.replace('( 9300 1500 ) ( 9300 4000 )', '( 9300 1500 ) ( 9300 6000 )').replace(
        '( 1200 1500 ) ( 9200 * )', '( 1200 1700 ) ( 9200 * )')
    (tmp_path / 'routed.def').write_text(routed)
    result = run(tmp_path, 'splice', 'patched.def', '--routed', 'routed.def', '--nets', 'nets.txt', '--out', 'out.def')
    assert result.returncode == 0
    out = (tmp_path / 'out.def').read_text()
    assert '( 9300 1500 ) ( 9300 6000 )' in out
    assert '( 1200 1500 ) ( 9200 * )' in out


def test_splice_fails_when_a_net_is_missing(tmp_path):
    prepare(tmp_path)
    (tmp_path / 'routed.def').write_text(DEF.replace('- changed ( u2 Y )', '- other ( u2 Y )'))
    result = run(tmp_path, 'splice', 'patched.def', '--routed', 'routed.def', '--nets', 'nets.txt', '--out', 'out.def')
    assert result.returncode == 1


def test_an_unknown_layer_fails(tmp_path):
    prepare(tmp_path)
    (tmp_path / 'patched.def').write_text(DEF.replace('( 8000 5000 ) ( 8000 9000 )', '( 8000 5000 ) ( 8000 9000 )').replace(
        '+ ROUTED Metal2 ( 8000', '+ ROUTED Metal7 ( 8000'))
    result = run(tmp_path, 'hold', 'patched.def', '--nets', 'nets.txt', '--lef', 'tech.lef',
                 '--changed-out', 'routed.txt', '--out', 'held.def')
    assert result.returncode == 1
