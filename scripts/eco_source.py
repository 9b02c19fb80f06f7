#!/usr/bin/env python3
"""Copy the base sources, apply a revision's patch and point the copy's design.json at the copy."""
import argparse
import json
import pathlib
import shutil
import subprocess
import sys

COPIED = ["rtl", "tb", "model", "tests/model", "tests/cases", "design.json"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", action="append", required=True, help="applied in the order given")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    root = pathlib.Path.cwd()
    out = pathlib.Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for item in COPIED:
        source = root / item
        target = out / item
        if source.is_dir():
            shutil.copytree(source, target, ignore=shutil.ignore_patterns("__pycache__", "*.pyc"))
        else:
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(source, target)

    # a patch that does not apply cleanly stops the build
    for patch_file in args.patch:
        with open(patch_file) as patch:
            result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch", "-d", str(out)],
                                    stdin=patch, capture_output=True, text=True)
        sys.stdout.write(result.stdout)
        if result.returncode != 0 or list(out.rglob("*.rej")) or list(out.rglob("*.orig")):
            sys.stderr.write(result.stderr)
            sys.exit(f"eco_source: {patch_file} does not apply to the base")

    # the copy's lists name the copy's files, relative to the project root as sign-off reads them
    design_file = out / "design.json"
    design = json.loads(design_file.read_text())
    prefix = out.as_posix().rstrip("/") + "/"
    design["files"] = [prefix + name for name in design["files"]]
    design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]
    design_file.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
