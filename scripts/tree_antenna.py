#!/usr/bin/env python3
"""Antenna ratios of the clock tree after routing"""
import os
import re
import sys

RATIO = re.compile(r"\s+(Partial|Cumulative) area ratio:\s+([\d.]+)\s*$")
REQUIRED = re.compile(r"\s+Required ratio:\s+([\d.]+)\s+\((.+)\)\s*$")
KINDS = [
    ("spine and groups", re.compile(r"^clk_(spine|group|leaf_macro)_")),
    ("columns", re.compile(r"^clk_column_")),
    ("taps", re.compile(r"^clk_tap_")),
    ("regions", re.compile(r"^clk_region_")),
    ("leaves", re.compile(r"^clk_leaf_")),
]


def fail(message):
    print(f"tree_antenna: FAIL {message}")
    sys.exit(1)


def worst_of(path):
    """Largest ratio / required over every pin, layer and rule of one report."""
    lines = open(path).read().splitlines()
    net = None
    pin = layer = None
    best = None
    pairs = 0
    for index, line in enumerate(lines):
        if line.startswith("Net:"):
            net = line.split()[1]
            continue
        match = re.match(r"\s+Pin:\s+(\S+)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r"\s+Layer:\s+(\S+)", line)
        if match:
            layer = match.group(1)
            continue
        match = RATIO.match(line)
        if match:
            if index + 1 >= len(lines):
                fail(f"{path}: a ratio without its required ratio")
            required = REQUIRED.match(lines[index + 1])
            if not required:
                fail(f"{path}: line {index + 2} is not a required ratio: {lines[index + 1]!r}")
            pairs += 1
            limit = float(required.group(1))
            if limit <= 0:
                continue  # no rule of this kind on this layer
            fraction = float(match.group(2)) / limit
            if best is None or fraction > best[0]:
                best = (fraction, pin, layer, match.group(2), required.group(1), required.group(2).strip())
            continue
        if line.strip() and not line.startswith(("Net:", " ")) and not line.startswith("["):
            fail(f"{path}: line {index + 1} not understood: {line!r}")
    if net is None or pairs == 0 or best is None:
        fail(f"{path}: no net or no ratio in the report")
    return net, best


def main():
    # The tree's own nets (clk_*) must stay below the margin, by default the
    # 0.9 of a limit above which the ECO's antenna repair adds a diode and
    # routes the net again. Other clock nets are reported and not judged.
    if len(sys.argv) not in (2, 3):
        fail("usage: tree_antenna.py FOLDER [MARGIN]")
    folder = sys.argv[1]
    margin = float(sys.argv[2]) if len(sys.argv) == 3 else 0.9
    listing = os.path.join(folder, "nets.txt")
    if not os.path.isfile(listing):
        fail(f"no {listing}")
    entries = [line.split() for line in open(listing) if line.strip()]
    if not entries:
        fail("no routed clock net was reported")
    judged = {}
    others = []
    over = []
    for entry in entries:
        if len(entry) != 2:
            fail(f"{listing}: line not understood: {' '.join(entry)!r}")
        file, name = entry
        path = os.path.join(folder, file)
        if not os.path.isfile(path):
            fail(f"no report {path} for {name}")
        net, best = worst_of(path)
        if net.replace("\\", "") != name.replace("\\", ""):
            fail(f"{path} is the report of {net}, not {name}")
        kind = next((label for label, pattern in KINDS if pattern.match(name)), None)
        record = (best[0], name, best)
        if kind is None:
            others.append(record)
            continue
        judged.setdefault(kind, []).append(record)
        if best[0] >= margin:
            over.append(record)
    if not judged:
        fail("no net of the tree (clk_*) among the clock nets")

    def line(record):
        fraction, name, (_, pin, layer, ratio, limit, rule) = record
        return f"{fraction:.3f} of a limit: {name}, {layer} {rule.lower()} {ratio} against {limit} at {pin}"

    for label, _ in KINDS:
        records = sorted(judged.get(label, []), reverse=True)
        if not records:
            continue
        above_half = sum(1 for record in records if record[0] > 0.5)
        print(f"tree_antenna: {label}: {len(records)} nets, {above_half} above 0.5; worst {line(records[0])}")
    tree = sorted((record for records in judged.values() for record in records), reverse=True)
    for record in tree[:5]:
        print(f"tree_antenna:   {line(record)}")
    if others:
        others.sort(reverse=True)
        print(f"tree_antenna: other clock nets (not judged): {len(others)}, worst {line(others[0])}")
    print(f"tree_antenna: {len(tree)} tree nets, worst {tree[0][0]:.3f} against the margin of {margin}")
    if over:
        for record in over:
            print(f"tree_antenna: over the margin: {line(record)}")
        fail(f"{len(over)} tree nets at or above {margin} of an antenna limit")
    print("tree_antenna: PASS")


if __name__ == "__main__":
    main()
