#!/usr/bin/env python3
"""Write a stage's stamp file, a hash of its inputs, only when that hash changes.

make reruns a stage when its stamp is newer than its results. Because the stamp
is left untouched while the inputs keep their content, a fresh checkout or a
touched file does not rebuild anything.
"""

import argparse
import hashlib
import os
import sys


def digest(path):
    sha = hashlib.sha256()
    if os.path.isdir(path):
        for root, folders, files in os.walk(path):
            folders.sort()
            for name in sorted(files):
                full = os.path.join(root, name)
                sha.update(os.path.relpath(full, path).encode() + b"\0")
                sha.update(digest(full).encode())
        return sha.hexdigest()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("stamp")
    parser.add_argument("inputs", nargs="*", help="files or folders whose content the stage reads")
    parser.add_argument("--setting", action="append", default=[], help="a command or value that also shapes the result")
    args = parser.parse_args()

    missing = [path for path in args.inputs if not os.path.exists(path)]
    if missing:
        sys.exit(f"stamp.py: missing inputs of {args.stamp}: {' '.join(missing)}")

    lines = [f"setting {value}" for value in args.setting]
    lines += [f"{digest(path)}  {path}" for path in sorted(set(args.inputs))]
    text = "\n".join(lines) + "\n"

    try:
        with open(args.stamp) as handle:
            if handle.read() == text:
                return
    except FileNotFoundError:
        pass
    os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
    with open(args.stamp + ".new", "w") as handle:
        handle.write(text)
    os.replace(args.stamp + ".new", args.stamp)


if __name__ == "__main__":
    main()
