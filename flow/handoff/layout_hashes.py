#!/usr/bin/env python3
"""SHA-256 of every configuration's floorplan, pin, DEF and GDS files in a
build, or the difference between two such lists."""

import argparse
import sys
from pathlib import Path

from collect import sha256

# Build folder of each variant, and the levels it hardens
VARIANTS = [
    ("", "flow", ["dwe_lane", "dwe_peak", "dwe_top"]),
    ("_1100", "g1100/flow", ["dwe_lane", "dwe_peak", "dwe_top"]),
    ("_m256", "gm256/flow", ["dwe_lane", "dwe_top"]),
    ("_wide", "gwide/flow", ["dwe_lane", "dwe_peak", "dwe_top"]),
]

# Floorplan script output, the placed macros and pins, the routed layout
LEVEL_FILES = [
    "{level}/floorplan.mk",
    "{level}/macros.tcl",
    "{level}/results/asap7/{level}/base/2_2_floorplan_macro.tcl",
    "{level}/results/asap7/{level}/base/3_2_place_iop.tcl",
    "{level}/results/asap7/{level}/base/6_final.def",
    "{level}/results/asap7/{level}/base/6_final.gds",
]
REVB_FILES = [
    "dwe_top/results/asap7/dwe_top/revb/6_final.def",
    "dwe_top/results/asap7/dwe_top/revb/6_final.gds",
]


def listed_files(build):
    for suffix, folder, levels in VARIANTS:
        root = build / folder
        yield f"floorplan{suffix}", root / "floorplan.json"
        for level in levels:
            for pattern in LEVEL_FILES:
                yield level + suffix, root / pattern.format(level=level)
        if not suffix:
            for name in REVB_FILES:
                yield "dwe_top_revb", root / name


def write_list(build, out):
    missing = 0
    lines = ["# Written by flow/handoff/layout_hashes.py (make layout-hashes)",
             "configuration\tfile\tsha256"]
    for config, path in listed_files(build):
        name = str(path.relative_to(build))
        if path.is_file():
            lines.append(f"{config}\t{name}\t{sha256(path)}")
        else:
            lines.append(f"{config}\t{name}\tmissing")
            missing += 1
    text = "\n".join(lines) + "\n"
    if out:
        Path(out).write_text(text)
    else:
        sys.stdout.write(text)
    if missing:
        print(f"layout hashes: {missing} files missing", file=sys.stderr)
    return 1 if missing else 0


def read_list(path):
    found = {}
    header = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.startswith("#"):
            continue
        if not header:
            if line != "configuration\tfile\tsha256":
                raise SystemExit(f"{path}: not a layout hash list")
            header = True
            continue
        fields = line.split("\t")
        if len(fields) != 3:
            raise SystemExit(f"{path}:{number}: unparsed line")
        found[fields[1]] = (fields[0], fields[2])
    if not found:
        raise SystemExit(f"{path}: no files listed")
    return found


def compare(old_path, new_path):
    old = read_list(old_path)
    new = read_list(new_path)
    differ = 0
    for name in sorted(set(old) | set(new)):
        before = old.get(name, ("", "absent"))[1]
        after = new.get(name, ("", "absent"))[1]
        same = before == after and before not in ("missing", "absent")
        if not same:
            differ += 1
        print(f"{'same' if same else 'DIFF'}  {name}  {before[:12]}  {after[:12]}")
    print(f"layout hashes: {len(old)} files before, {len(new)} after, {differ} differ")
    return 1 if differ else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", help="build folder to list")
    parser.add_argument("--out", help="file for the list (standard output without it)")
    parser.add_argument("--compare", nargs=2, metavar=("BEFORE", "AFTER"),
                        help="two lists; exits 1 on any difference")
    args = parser.parse_args()
    if args.compare:
        return compare(*args.compare)
    if not args.build:
        parser.error("--build or --compare is needed")
    return write_list(Path(args.build), args.out)


if __name__ == "__main__":
    sys.exit(main())
