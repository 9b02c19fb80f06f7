#!/usr/bin/env python3
"""Copy the base sources, apply a revision's patches and point the copy's design.json at the copy."""
import argparse
import json
import pathlib
import shutil
import subprocess
import sys

# the model tests also read the vector writer
COPIED = ["rtl", "tb", "model", "tests/model", "tests/cases", "design.json", "scripts/model_vectors.py"]


def apply(patch_file, out):
    with open(patch_file) as patch:
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--fuzz=0", "--no-backup-if-mismatch",
                                 "-d", str(out)], stdin=patch, capture_output=True, text=True)
    sys.stdout.write(result.stdout)
    # a hunk for a missing file is only skipped, with no reject file
    if "ignored" in result.stdout or "No file to patch" in result.stdout:
        sys.exit(f"eco_source: {patch_file} names a file that the copy lacks")
    return result


def hunks(text):
    """Each hunk of a unified diff as its lines, tagged ' ', '-' or '+'."""
    found = []
    for line in text.splitlines():
        if line.startswith("@@"):
            found.append([])
        elif found and line[:1] in (" ", "-", "+") and not line.startswith(("--- ", "+++ ")):
            found[-1].append((line[:1], line[1:]))
        elif found and line == "":
            found[-1].append((" ", ""))
    return [hunk for hunk in found if hunk]


def changes(hunk):
    return [item for item in hunk if item[0] != " "]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", action="append", required=True, help="applied in the order given")
    parser.add_argument("--compose", action="append", default=[],
                        help="applied last; carries the hunks that the patches leave rejected one after the other")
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

    # every hunk must match its context exactly; a patch that leaves a hunk out stops the build unless a
    # composing patch carries exactly that hunk
    rejected = []
    for patch_file in args.patch:
        result = apply(patch_file, out)
        rejects = sorted(out.rglob("*.rej"))
        if result.returncode != 0 and not (rejects and args.compose):
            sys.stderr.write(result.stderr)
            sys.exit(f"eco_source: {patch_file} does not apply")
        for reject in rejects:
            relative = reject.relative_to(out).as_posix()[:-4]
            found = hunks(reject.read_text())
            rejected.extend((patch_file, relative, hunk) for hunk in found)
            print(f"eco_source: {patch_file} leaves {len(found)} hunk(s) of {relative} to the composing patch")
            reject.unlink()
    # each composing hunk makes exactly the changes of a rejected hunk, only on other context, and each rejected
    # hunk has its composing hunk
    composed = []
    for patch_file in args.compose:
        for hunk in hunks(pathlib.Path(patch_file).read_text()):
            if not any(changes(hunk) == changes(item) for _, _, item in rejected):
                sys.exit(f"eco_source: {patch_file} carries a hunk that no patch left out")
            composed.append(changes(hunk))
        result = apply(patch_file, out)
        if result.returncode != 0 or list(out.rglob("*.rej")):
            sys.stderr.write(result.stderr)
            sys.exit(f"eco_source: {patch_file} does not apply")
    for patch_file, relative, hunk in rejected:
        if changes(hunk) not in composed:
            sys.exit(f"eco_source: a hunk of {patch_file} for {relative} is in no composing patch")
    if list(out.rglob("*.orig")):
        sys.exit("eco_source: patch left .orig files")

    # the copy's lists name the copy's files, relative to the project root as sign-off reads them
    design_file = out / "design.json"
    design = json.loads(design_file.read_text())
    prefix = out.as_posix().rstrip("/") + "/"
    design["files"] = [prefix + name for name in design["files"]]
    design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]
    design_file.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
