#!/usr/bin/env python3
import argparse
import collections
import os
import sys

LISTED = 5

# a table and a list compare as sets of rows, since their order can follow the router's
FIGURES = [
    ("route/spares_used.tsv", "spares used", "table"),
    ("finish/rerouted_nets.txt", "nets rerouted", "list"),
    ("finish/mask_changes.txt", "mask changes", "text"),
]


def lines(path):
    # comment lines name the folders that the file was written from, which differ between checkouts
    with open(path) as handle:
        return [line.rstrip("\n") for line in handle if line.strip() and not line.startswith("#")]


def compare(reference_path, candidate_path, name, kind):
    for path in (reference_path, candidate_path):
        if not os.path.isfile(path):
            return False, f"{name}: FAIL, {path} is missing"
    reference = lines(reference_path)
    candidate = lines(candidate_path)

    if kind == "text":
        if reference == candidate:
            return True, f"{name}: {len(reference)} lines, the same text, PASS"
        changed = [(number, old, new) for number, (old, new) in enumerate(zip(reference, candidate), 1) if old != new]
        listed = [f"  line {number}: {old!r} against {new!r}" for number, old, new in changed[:LISTED]]
        if len(reference) != len(candidate):
            listed.append(f"  {len(reference)} lines against {len(candidate)}")
        return False, "\n".join([f"{name}: the text differs, FAIL"] + listed)

    if kind == "table":
        if reference[:1] != candidate[:1]:
            return False, f"{name}: FAIL, columns {reference[:1]} against {candidate[:1]}"
        reference, candidate = reference[1:], candidate[1:]
    lost = collections.Counter(reference) - collections.Counter(candidate)
    new = collections.Counter(candidate) - collections.Counter(reference)
    summary = f"{name}: {len(reference)} in the reference, {len(candidate)} here"
    if not lost and not new:
        return True, f"{summary}, the same set, PASS"
    listed = [f"  only in the reference: {line}" for line in sorted(lost)[:LISTED]]
    listed += [f"  only here: {line}" for line in sorted(new)[:LISTED]]
    return False, "\n".join([f"{summary}, {sum(lost.values())} lost and {sum(new.values())} new, FAIL"] + listed)


def main():
    parser = argparse.ArgumentParser(description="compare a revision's spares, rerouted nets and mask changes")
    parser.add_argument("reference", help="the reference build's revision folder")
    parser.add_argument("candidate", help="this build's revision folder")
    parser.add_argument("--name", default="revision")
    args = parser.parse_args()

    passed = True
    for path, figure, kind in FIGURES:
        same, report = compare(os.path.join(args.reference, path), os.path.join(args.candidate, path),
                               f"{args.name} {figure}", kind)
        print(report)
        passed = passed and same
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
