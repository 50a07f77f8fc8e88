#!/usr/bin/env python3
"""Routing layers of each level from its routed DEF, and of each partition's view. Exits 1 on any miss."""

import argparse
import os
import re
import sys
from collections import defaultdict

PARTITION_TOP = 5
TOP_SUPPLY = ("M8", "M9")
METAL = re.compile(r"M(\d+)$")


def statements(path, section):
    inside = False
    words = []
    with open(path) as design:
        for line in design:
            if not inside:
                inside = line.startswith(section + " ")
                continue
            if line.startswith("END " + section):
                break
            words.extend(line.replace("(", " ( ").replace(")", " ) ").split())
            if line.rstrip().endswith(";"):
                yield words
                words = []


def wiring(words):
    """Wire length in um by layer, from the points of each routed element."""
    lengths = defaultdict(float)
    layer = None
    last = None
    k = 0
    while k < len(words):
        word = words[k]
        if word in ("ROUTED", "NEW", "FIXED", "COVER") and k + 1 < len(words):
            layer = words[k + 1]
            last = None
            k += 2
            continue
        if word == "RECT":
            k += 6
            continue
        if word == "(" and layer and k + 3 < len(words):
            x, y = words[k + 1], words[k + 2]
            x = last[0] if x == "*" and last else x
            y = last[1] if y == "*" and last else y
            point = (int(x), int(y))
            if last:
                lengths[layer] += abs(point[0] - last[0]) + abs(point[1] - last[1])
            last = point
            k = words.index(")", k) + 1
            continue
        k += 1
    return lengths


def read_wiring(path):
    kinds = {"signal": defaultdict(float), "clock": defaultdict(float), "supply": defaultdict(float)}
    dbu = 1000.0
    with open(path) as design:
        for line in design:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(line.split()[3])
                break
    for words in statements(path, "SPECIALNETS"):
        for layer, length in wiring(words).items():
            kinds["supply"][layer] += length / dbu
    for words in statements(path, "NETS"):
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        kind = "clock" if use == "CLOCK" else "supply" if use in ("POWER", "GROUND") else "signal"
        for layer, length in wiring(words).items():
            kinds[kind][layer] += length / dbu
    return kinds


def view_layers(path):
    layers = defaultdict(set)
    section = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] in ("PIN", "OBS"):
                section = "pins" if words[0] == "PIN" else "obstructions"
            elif words[0] == "LAYER" and section:
                layers[section].add(words[1])
    return layers


def metal(layer):
    match = METAL.match(layer)
    return int(match.group(1)) if match else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="defs", nargs="+", required=True, help="LEVEL=routed DEF")
    parser.add_argument("--view", nargs="*", default=[], help="LEVEL=partition LEF view")
    args = parser.parse_args()

    failed = 0

    def report(ok, item, detail):
        nonlocal failed
        print(f"{'info' if ok is None else 'pass' if ok else 'FAIL':<5} {item:<28} {detail}")
        failed += ok is False

    for item in args.defs + args.view:
        if not os.path.exists(item.split("=", 1)[1]):
            print(f"FAIL  input {item.split('=', 1)[1]} is missing")
            return 1

    # Wire length by layer and kind at every level
    for item in args.defs:
        level, path = item.split("=", 1)
        kinds = read_wiring(path)
        for kind, lengths in kinds.items():
            used = sorted((l for l in lengths if lengths[l] > 0), key=metal)
            report(None, f"{level} {kind}", ", ".join(f"{l} {lengths[l]:.0f}" for l in used) + " um"
                   if used else "no wires")
        if level == "dwe_top":
            supply = kinds["supply"]
            others = [l for l in TOP_SUPPLY for kind in ("signal", "clock") if kinds[kind].get(l, 0) > 0]
            report(all(supply.get(l, 0) > 0 for l in TOP_SUPPLY) and not others, f"{level} mesh",
                   f"supply {', '.join(f'{l} {supply.get(l, 0):.0f} um' for l in TOP_SUPPLY)}"
                   + (f"; signal or clock wires on {' '.join(sorted(set(others)))}" if others else
                      ", and no other net there"))

    # The top routes over each partition above its top layer
    for item in args.view:
        level, path = item.split("=", 1)
        layers = view_layers(path)
        for section in ("pins", "obstructions"):
            high = sorted(l for l in layers[section] if metal(l) > PARTITION_TOP)
            metals = sorted((l for l in layers[section] if metal(l)), key=metal)
            report(not high and bool(metals), f"{level} view {section}",
                   f"{' '.join(metals) or 'none'}" + (f", above M{PARTITION_TOP}: {' '.join(high)}" if high
                                                     else f", none above M{PARTITION_TOP}"))

    print(f"layers: {failed} of the checks failed" if failed else "layers: every check passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
