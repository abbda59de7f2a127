#!/usr/bin/env python3
"""Kit file check

Holds the two kits' design files (designs/ccic.json, designs/ccic_ihp.json)
to one rule: every file that they name, RTL, bench, synthesis settings and
SDC, is the same file, unless it lies under rtl/KIT/ or constraints/KIT/. Seen to fail
with --designs naming a copy of designs/ccic_ihp.json whose file list had
rtl/ccic_engine.sv replaced by another path.
"""

import argparse
import json
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
KITS = {"sky130": "designs/ccic.json", "ihp": "designs/ccic_ihp.json"}


def kit_relative(path, kit):
    """Returns the path with its kit folder taken out, or None if it has none."""
    for top in ("rtl", "constraints"):
        prefix = f"{top}/{kit}/"
        if path.startswith(prefix):
            return f"{top}/KIT/{path[len(prefix):]}"
    return None


def files_of(design):
    files = list(design["files"]) + list(design.get("inc") or [])
    files += list(design["bench"]["files"]) + list(design["bench"].get("data") or [])
    flow = design.get("flow") or {}
    files += [flow["config"]] if flow.get("config") else []
    files += list(flow.get("sdc") or [])
    return files


def module_names(folder):
    names = set()
    for path in sorted((ROOT / folder).glob("*.sv")):
        names.update(re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.MULTILINE))
    return names


def main():
    parser = argparse.ArgumentParser(description="kit file check")
    parser.add_argument("--designs", nargs=2, metavar=("SKY130", "IHP"), help="design files to compare")
    args = parser.parse_args()
    paths = dict(zip(KITS, args.designs)) if args.designs else KITS
    failures = 0

    # read both design files
    lists = {}
    for kit, path in paths.items():
        design = json.loads((ROOT / path).read_text())
        lists[kit] = files_of(design)
        print(f"check_kit_files: {kit}: {len(lists[kit])} files from {path}", flush=True)

    # compare the files outside the kit folders
    shared = {kit: [f for f in files if kit_relative(f, kit) is None] for kit, files in lists.items()}
    for name in sorted(set(shared["sky130"]) ^ set(shared["ihp"])):
        print(f"check_kit_files: FAIL {name} is read by one kit only, outside rtl/KIT and constraints/KIT")
        failures += 1

    # match the kit folders' own files by name
    own = {kit: sorted(kit_relative(f, kit) for f in files if kit_relative(f, kit)) for kit, files in lists.items()}
    for name in sorted(set(own["sky130"]) ^ set(own["ihp"])):
        print(f"check_kit_files: FAIL {name} exists for one kit only")
        failures += 1

    # compare the wrappers' module names
    modules = {kit: module_names(f"rtl/{kit}") for kit in KITS}
    if modules["sky130"] != modules["ihp"]:
        print(f"check_kit_files: FAIL wrapper modules differ: {sorted(modules['sky130'] ^ modules['ihp'])}")
        failures += 1
    print(f"check_kit_files: wrappers {', '.join(sorted(modules['sky130']))}", flush=True)

    for name in sorted(set(shared["sky130"])):
        if not (ROOT / name).exists():
            print(f"check_kit_files: FAIL {name} does not exist")
            failures += 1

    if failures:
        print(f"check_kit_files: FAIL, {failures} problems")
        return 1
    print(f"check_kit_files: PASS, {len(shared['sky130'])} shared files, {len(own['sky130'])} kit files each")
    return 0


if __name__ == "__main__":
    sys.exit(main())
