#!/usr/bin/env python3
"""SLVT share of the cells per level and over the chip. Exits 1 on any miss."""

import argparse
import os
import re
import sys
from collections import Counter

SLVT_MAX = 0.28
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")
PARTITIONS = ("dwe_lane", "dwe_peak")


def count_cells(path):
    """Logic cells by threshold flavor, and the partition instances."""
    flavors = Counter()
    blocks = Counter()
    inside = False
    with open(path) as design:
        for line in design:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
            if not match:
                continue
            master = match.group(1)
            if master in PARTITIONS:
                blocks[master] += 1
            elif PHYSICAL.match(master) or master.startswith("fakeram"):
                continue
            else:
                flavor = re.search(r"_ASAP7_75t_([A-Z]+)$", master)
                flavors[flavor.group(1) if flavor else "other"] += 1
    return flavors, blocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="defs", nargs="+", required=True, help="LEVEL=DEF, the top's last")
    args = parser.parse_args()

    counts = {}
    for item in args.defs:
        level, path = item.split("=", 1)
        if not os.path.exists(path):
            print(f"FAIL  input {path} is missing")
            return 1
        counts[level] = count_cells(path)

    failed = 0
    print(f"{'level':<10}{'cells':>8}{'LVT':>8}{'SLVT':>8}{'other':>7}{'SLVT share':>12}")

    def line(name, flavors):
        nonlocal failed
        total = sum(flavors.values())
        share = flavors["SL"] / total if total else 1.0
        other = total - flavors["L"] - flavors["SL"]
        ok = total > 0 and share <= SLVT_MAX
        failed += not ok
        print(f"{name:<10}{total:>8}{flavors['L']:>8}{flavors['SL']:>8}{other:>7}"
              f"{100 * share:>11.1f}%  {'pass' if ok else 'FAIL'}")

    chip = Counter()
    top = list(counts)[-1]
    for level, (flavors, _) in counts.items():
        line(level, flavors)
    flavors, blocks = counts[top]
    chip.update(flavors)
    for block, instances in blocks.items():
        if block not in counts:
            print(f"FAIL  no DEF given for {instances} instances of {block}")
            return 1
        for _ in range(instances):
            chip.update(counts[block][0])
    if blocks:
        line("chip", chip)
        print("chip: " + " + ".join([top] + [f"{n} x {b}" for b, n in sorted(blocks.items())]))
    print(f"at most {100 * SLVT_MAX:.0f}% SLVT of the logic cells (taps, fill, decap and macros aside)")
    print(f"vt: {failed} of the checks failed" if failed else "vt: every check passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
