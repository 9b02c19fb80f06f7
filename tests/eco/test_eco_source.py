import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..'))
SCRIPT = os.path.join(ROOT, 'scripts', 'eco_source.py')

BASE = 'begin\none\ntwo\nthree\nfour\nfive\nsix\nseven\nend\n'


def tree(folder, text=BASE):
    for name in ('rtl', 'tb', 'model', 'tests/model', 'tests/cases', 'scripts'):
        (folder / name).mkdir(parents=True)
    (folder / 'scripts' / 'model_vectors.py').write_text('')
    (folder / 'tb' / 'bench.sv').write_text(text)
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


def test_a_composing_patch_with_another_change_fails(tmp_path):
    tree(tmp_path)
    first, second, _, _ = two_patches(tmp_path)
    changed = BASE.replace('five\n', 'five, changed\n')
    other = patch(tmp_path, 'other.patch', changed, changed.replace('seven\n', 'seven\nelse\n'))
    result = source(tmp_path, '--patch', first, '--patch', second, '--compose', other)
    assert result.returncode != 0
    assert 'carries a hunk that no patch left out' in result.stderr


def test_a_rejected_deletion_needs_its_composing_hunk(tmp_path):
    # the second patch deletes line 11, next to the first one's change, and adds a line far from it
    long = ''.join(f'line {number}\n' for number in range(1, 21))
    tree(tmp_path, long)
    changed = long.replace('line 10\n', 'line 10, changed\n')
    first = patch(tmp_path, 'first.patch', long, changed)
    second = patch(tmp_path, 'second.patch', long, long.replace('line 11\n', '').replace('line 1\n', 'line 1\nstart\n'))
    started = changed.replace('line 1\n', 'line 1\nstart\n')
    result = source(tmp_path, '--patch', first, '--patch', second)
    assert result.returncode != 0
    assert 'does not apply' in result.stderr
    deletion = patch(tmp_path, 'deletion.patch', started, started.replace('line 11\n', ''))
    result = source(tmp_path, '--patch', first, '--patch', second, '--compose', deletion)
    assert result.returncode == 0, result.stderr
    assert (tmp_path / 'out' / 'tb' / 'bench.sv').read_text() == started.replace('line 11\n', '')


def test_a_hunk_for_a_missing_file_fails(tmp_path):
    tree(tmp_path)
    first, second, compose, _ = two_patches(tmp_path)
    missing = tmp_path / 'missing.patch'
    missing.write_text(open(second).read() + open(second).read().replace('tb/bench.sv', 'tb/absent.sv'))
    result = source(tmp_path, '--patch', first, '--patch', str(missing), '--compose', compose)
    assert result.returncode != 0
    assert 'names a file that the copy lacks' in result.stderr
