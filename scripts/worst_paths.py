#!/usr/bin/env python3
"""Worst path of a sign-off timing report"""
import re
import sys


def paths(text):
    """Split a report into its paths, each with its slack"""
    blocks = re.split(r"\n(?=Startpoint: )", text)
    result = []
    for block in blocks:
        if not block.startswith("Startpoint: "):
            continue
        match = re.search(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not match:
            sys.exit(f"worst_paths: a path without a slack line: {block.splitlines()[0]}")
        result.append((float(match.group(1)), block.rstrip()))
    return result


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: worst_paths.py REPORT [GROUP]")
    report = sys.argv[1]
    group = sys.argv[2] if len(sys.argv) > 2 else None
    try:
        with open(report) as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"worst_paths: {error}")

    # Keep the paths of one group when one is named
    found = paths(text)
    if group:
        found = [entry for entry in found if re.search(rf"^Path Group: {re.escape(group)}$", entry[1], re.M)]
    if not found:
        sys.exit(f"worst_paths: no path{' of group ' + group if group else ''} in {report}")
    slack, block = min(found, key=lambda entry: entry[0])
    print(f"# written by scripts/worst_paths.py: worst of {len(found)} paths in {report}, slack {slack:.4f} ns")
    print(block)


if __name__ == "__main__":
    main()
