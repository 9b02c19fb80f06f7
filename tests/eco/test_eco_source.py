import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..'))
SCRIPT = os.path.join(ROOT, 'scripts', 'eco_source.py')

BASE = 'begin\none\ntwo\nthree\nfour\nfive\nsix\nseven\nend\n'


def tree(folder):
    for name in ('rtl', 'tb', 'model', 'tests/model', 'tests/cases'):
        (folder / name).mkdir(parents=True)
    (folder / 'tb' / 'bench.sv').write_text(BASE)
    (folder / 'design.json').write_text('{"files": [], "bench": {"files": ["tb/bench.sv"]}}\n')


def patch(folder, name, old, new, header=''):
    old_file, new_file = folder / 'old', folder / 'new'
    old_file.write_text(old)
    new_file.write_text(new)
    result = subprocess.run(['diff', '-u', '--label', 'a/tb/bench.sv', '--label', 'b/tb/bench.sv', str(old_file),
                             str(new_file)], capture_output=True, text=True)
    path = folder / name
    path.write_text(header + result.stdout)
    return str(path)


def source(folder, *arguments):
    return subprocess.run([sys.executable, SCRIPT, *arguments, '--out', str(folder / 'out')], cwd=folder,
                          capture_output=True, text=True)


def two_patches(folder):
    # the second adds a line after 'four', whose neighbour the first one changes
    first = BASE.replace('five\n', 'five, changed\n')
    second = BASE.replace('four\n', 'four\nadded\n')
    both = first.replace('four\n', 'four\nadded\n')
    return (patch(folder, 'first.patch', BASE, first), patch(folder, 'second.patch', BASE, second),
            patch(folder, 'compose.patch', first, both, 'carries the added line after the changed one\n\n'), both)


def test_patches_that_compose_apply(tmp_path):
    tree(tmp_path)
    first, _, _, _ = two_patches(tmp_path)
    result = source(tmp_path, '--patch', first)
    assert result.returncode == 0, result.stderr
    assert 'five, changed' in (tmp_path / 'out' / 'tb' / 'bench.sv').read_text()


def test_a_rejected_hunk_stops_the_copy(tmp_path):
    tree(tmp_path)
    first, second, _, _ = two_patches(tmp_path)
    result = source(tmp_path, '--patch', first, '--patch', second)
    assert result.returncode != 0
    assert 'does not apply' in result.stderr


def test_a_composing_patch_carries_the_rejected_hunk(tmp_path):
    tree(tmp_path)
    first, second, compose, both = two_patches(tmp_path)
    result = source(tmp_path, '--patch', first, '--patch', second, '--compose', compose)
    assert result.returncode == 0, result.stderr
    assert (tmp_path / 'out' / 'tb' / 'bench.sv').read_text() == both
    assert not list((tmp_path / 'out').rglob('*.rej'))


def test_a_composing_patch_without_the_hunk_fails(tmp_path):
    tree(tmp_path)
    first, second, _, _ = two_patches(tmp_path)
    other = patch(tmp_path, 'other.patch', BASE.replace('five\n', 'five, changed\n'),
                  BASE.replace('five\n', 'five, changed\n').replace('seven\n', 'seven\nelse\n'))
    result = source(tmp_path, '--patch', first, '--patch', second, '--compose', other)
    assert result.returncode != 0
    assert 'in no composing patch' in result.stderr
