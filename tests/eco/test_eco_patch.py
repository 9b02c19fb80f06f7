import os
import subprocess
import sys

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..'))
SCRIPT = os.environ.get('ECO_PATCH', os.path.join(ROOT, 'scripts', 'eco_patch.py'))
CASES = os.path.join(ROOT, 'tests', 'cases', 'eco')
LIBERTY = os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms', 'ihp-sg13g2', 'lib',
                       'sg13g2_stdcell_slow_1p08V_125C.lib')



def tcl_list(text):
    items = []
    position = 0
    while True:
        while position < len(text) and text[position].isspace():
            position += 1
        if position >= len(text):
            return items
        if text[position] == '{':
            depth = 1
            start = position + 1
            position += 1
            while depth:
                if text[position] == '\\':
                    position += 1
                elif text[position] == '{':
                    depth += 1
                elif text[position] == '}':
                    depth -= 1
                position += 1
            items.append(text[start:position - 1])
        else:
            start = position
            while position < len(text) and not text[position].isspace():
                position += 1
            items.append(text[start:position])


def read_patch(path):
    words = tcl_list(open(path).read())
    values = {words[index + 1]: words[index + 2] for index in range(0, len(words), 3) if words[index] == 'set'}
    cells = {}
    for item in tcl_list(values['eco_new_cells']):
        name, master, pins = tcl_list(item)
        pins = tcl_list(pins)
        cells[name] = (master, {pins[index]: pins[index + 1] for index in range(0, len(pins), 2)})
    return {
        'nets': tcl_list(values['eco_new_nets']),
        'cells': cells,
        'reconnect': [tcl_list(item) for item in tcl_list(values['eco_reconnect'])],
        'remove': tcl_list(values['eco_remove_cells']),
        'registers': tcl_list(values['eco_new_registers']),
    }


def run_patch(folder, changed, *options, base='base.v', reference='reference.v'):
    outputs = {kind: str(folder / f'patch.{kind}') for kind in ('tcl', 'report', 'verilog')}
    command = [sys.executable, SCRIPT, '--liberty', LIBERTY, '--prefix', 'eco',
               '--base', os.path.join(CASES, base) if not os.path.isabs(base) else base,
               '--reference', os.path.join(CASES, reference),
               '--changed', os.path.join(CASES, changed),
               '--tcl', outputs['tcl'], '--report', outputs['report'], '--verilog', outputs['verilog'], *options]
    result = subprocess.run(command, capture_output=True, text=True)
    return result, outputs


def test_changed_port_takes_the_new_cone_only(tmp_path):
    result, outputs = run_patch(tmp_path, 'changed_port.v')
    assert result.returncode == 0, result.stderr
    patch = read_patch(outputs['tcl'])

    assert set(patch['cells']) == {'eco_u_pick._3_', 'eco_u_pick._4_', 'eco_u_pick._5_'}
    assert patch['cells']['eco_u_pick._4_'] == ('sg13g2_nor2b_1', {'A': 'n1', 'B_N': 'r1', 'Y': 'eco_u_pick._2_'})
    output = patch['cells']['eco_u_pick._5_'][1]['X']
    assert output in patch['nets']
    assert patch['reconnect'] == [['rebuffer1', 'A', output]]
    assert patch['remove'] == ['u_pick.u_and']
    assert patch['registers'] == []
    assert 'result: PASS' in open(outputs['report']).read()


def test_new_register_gets_its_cone(tmp_path):
    result, outputs = run_patch(tmp_path, 'changed_register.v')
    assert result.returncode == 0, result.stderr
    patch = read_patch(outputs['tcl'])

    assert patch['registers'] == ['seen$_DFF_PN0_']
    master, pins = patch['cells']['seen$_DFF_PN0_']
    assert master == 'sg13g2_dfrbpq_1'
    assert tcl_list(pins['CLK']) == ['clock', 'clk']
    assert pins['RESET_B'] == 'rst_n'
    assert patch['cells']['eco__26_'][1]['X'] == pins['D']
    assert patch['cells']['eco__25_'] == ('sg13g2_and2_1', {'A': 'n1', 'B': 'd3', 'X': 'eco__14_'})
    assert set(patch['cells']) == {'seen$_DFF_PN0_', 'eco__25_', 'eco__26_', 'eco_u_pick._2_', 'eco_u_pick._3_'}
    assert patch['cells']['eco_u_pick._3_'][1]['B'] == pins['Q']


def test_wrong_reuse_is_caught(tmp_path):
    # the term not(a) and c of the new rule is tied to the base's d2 or d3, which verification must reject
    result, outputs = run_patch(tmp_path, 'changed_port.v', '--force-match', 'u_pick._2_=n2')
    assert result.returncode == 1
    assert 'FAIL' in result.stderr
    assert not os.path.exists(outputs['tcl'])
    assert not os.path.exists(outputs['verilog'])
    assert 'result: FAIL' in open(outputs['report']).read()


def test_patched_netlist_equals_the_changed_one(tmp_path):
    result, outputs = run_patch(tmp_path, 'changed_register.v')
    assert result.returncode == 0, result.stderr
    folder = tmp_path / 'again'
    folder.mkdir()
    again, second = run_patch(folder, 'changed_register.v', base=outputs['verilog'], reference='changed_register.v')
    assert again.returncode == 0, again.stderr
    report = open(second['report']).read()
    assert 'differing before the patch: 0' in report
    assert read_patch(second['tcl'])['cells'] == {}


def test_cell_limit_fails_after_writing(tmp_path):
    result, outputs = run_patch(tmp_path, 'changed_port.v', '--max-cells', '2')
    assert result.returncode == 1
    assert 'more than 2 new cells' in result.stderr
    assert len(read_patch(outputs['tcl'])['cells']) == 3


def test_register_on_a_spare_pairs_through_the_map(tmp_path):
    # an earlier revision put seen on a spare flop; a later patch on its layout finds it by the spare map alone
    result, outputs = run_patch(tmp_path, 'changed_register.v')
    assert result.returncode == 0, result.stderr
    spare = 'spare_00_00_sdfrbpq_1_0'
    text = open(outputs['verilog']).read()
    assert ' seen$_DFF_PN0_ (' in text
    layout = tmp_path / 'layout.v'
    layout.write_text(text.replace(' seen$_DFF_PN0_ (', f' {spare} ('))
    spare_map = tmp_path / 'spares_map.tsv'
    spare_map.write_text('patch_cell\tpatch_master\tspare\tspare_master\n'
                         f'seen$_DFF_PN0_\tsg13g2_dfrbpq_1\t{spare}\tsg13g2_sdfrbpq_1\n')

    unmapped = tmp_path / 'unmapped'
    unmapped.mkdir()
    result, _ = run_patch(unmapped, 'changed_register.v', base=str(layout), reference='changed_register.v')
    assert result.returncode == 1
    assert 'disagree' in result.stderr

    mapped = tmp_path / 'mapped'
    mapped.mkdir()
    result, second = run_patch(mapped, 'changed_register.v', '--register-map', str(spare_map), base=str(layout),
                               reference='changed_register.v')
    assert result.returncode == 0, result.stderr
    assert read_patch(second['tcl'])['cells'] == {}
    assert spare in open(second['verilog']).read()


def test_register_map_naming_a_missing_spare_fails(tmp_path):
    spare_map = tmp_path / 'spares_map.tsv'
    spare_map.write_text('patch_cell\tpatch_master\tspare\tspare_master\n'
                         'seen$_DFF_PN0_\tsg13g2_dfrbpq_1\tspare_09_09_sdfrbpq_1_0\tsg13g2_sdfrbpq_1\n')
    result, _ = run_patch(tmp_path, 'changed_port.v', '--register-map', str(spare_map))
    assert result.returncode == 1
    assert 'is not in' in result.stderr



def loaded_base(folder, loads, copy_loads=0):
    # r1 and its copy on scan_out with extra inverters on them; the first on r1 gives its complement
    text = open(os.path.join(CASES, 'base.v')).read()
    readers = [('r1', index) for index in range(loads)] + [('scan_out', loads + index) for index in range(copy_loads)]
    cells = ''.join(f' sg13g2_inv_1 u_load{index} (.Y(load{index}), .A({net}));\n' for net, index in readers)
    wires = ''.join(f' wire load{index};\n' for _, index in readers)
    text = text.replace(' wire r1;\n', ' wire r1;\n' + wires).replace('endmodule', cells + 'endmodule')
    path = folder / f'base_{loads}_{copy_loads}.v'
    path.write_text(text)
    return str(path)


def new_reader(folder, base):
    result, outputs = run_patch(folder, 'changed_port.v', base=base)
    assert result.returncode == 0, result.stderr
    patch = read_patch(outputs['tcl'])
    return patch['cells']['eco_u_pick._4_'][1]['B_N'], patch['cells']


def test_net_with_room_is_read_as_it_is(tmp_path):
    net, cells = new_reader(tmp_path, loaded_base(tmp_path, 5))
    assert net == 'r1'
    assert len(cells) == 3


def test_net_at_its_fanout_limit_gives_way_to_a_copy(tmp_path):
    # r1 has 8 loads, the liberty's default_max_fanout, so the new nor2b reads the buffered copy of r1
    net, cells = new_reader(tmp_path, loaded_base(tmp_path, 6))
    assert net == 'scan_out'
    assert len(cells) == 3


def test_net_and_copy_at_the_limit_give_way_to_an_inverted_complement(tmp_path):
    net, cells = new_reader(tmp_path, loaded_base(tmp_path, 6, copy_loads=7))
    assert cells['eco_inv_r1'] == ('sg13g2_inv_1', {'A': 'load0', 'Y': net})
    assert len(cells) == 4


def spare_plan(folder, cells):
    path = folder / 'spare_plan.tsv'
    path.write_text('# cells of each kind of cluster: kind, row within the cluster, cell, count\n'
                    + ''.join(f'cell\tgeneral\t1\t{cell}\t1\n' for cell in cells))
    return str(path)


def test_patch_of_spare_cells_passes_the_plan(tmp_path):
    plan = spare_plan(tmp_path, ['sg13g2_and2_1', 'sg13g2_nor2b_1', 'sg13g2_or2_1', 'sg13g2_inv_1'])
    result, outputs = run_patch(tmp_path, 'changed_port.v', '--spare-plan', plan)
    assert result.returncode == 0, result.stderr
    assert len(read_patch(outputs['tcl'])['cells']) == 3
    assert 'new gates of cells that the spare set lacks: none' in open(outputs['report']).read()


def test_gate_that_the_plan_lacks_fails(tmp_path):
    # the plan of the spare set holds no or2, which the changed rule needs
    plan = spare_plan(tmp_path, ['sg13g2_and2_1', 'sg13g2_nor2b_1', 'sg13g2_inv_1'])
    result, outputs = run_patch(tmp_path, 'changed_port.v', '--spare-plan', plan)
    assert result.returncode == 1
    assert '1 new gates are of cells that the spare set lacks (sg13g2_or2_1 1)' in result.stderr
    assert not os.path.exists(outputs['tcl'])
    assert not os.path.exists(outputs['verilog'])
    report = open(outputs['report']).read()
    assert 'new gates of cells that the spare set lacks: sg13g2_or2_1 1' in report
    assert 'result: FAIL' in report


def test_new_register_is_not_held_to_the_plan(tmp_path):
    plan = spare_plan(tmp_path, ['sg13g2_and2_1', 'sg13g2_or2_1', 'sg13g2_inv_1'])
    result, outputs = run_patch(tmp_path, 'changed_register.v', '--spare-plan', plan)
    assert result.returncode == 0, result.stderr
    assert read_patch(outputs['tcl'])['registers'] == ['seen$_DFF_PN0_']


def test_inverter_of_the_patch_comes_from_the_plan(tmp_path):
    plan = spare_plan(tmp_path, ['sg13g2_and2_1', 'sg13g2_nor2b_1', 'sg13g2_or2_1'])
    result, _ = run_patch(tmp_path, 'changed_port.v', '--spare-plan', plan, base=loaded_base(tmp_path, 6, copy_loads=7))
    assert result.returncode == 1
    assert 'no inverter among the cells of the spare set' in result.stderr


def test_plan_naming_an_unknown_cell_fails(tmp_path):
    plan = spare_plan(tmp_path, ['sg13g2_and2_1', 'sg13g2_nor2b_1', 'sg13g2_or2_1', 'sg13g2_or2_9'])
    result, _ = run_patch(tmp_path, 'changed_port.v', '--spare-plan', plan)
    assert result.returncode == 1
    assert 'sg13g2_or2_9 is in no liberty file' in result.stderr
