#!/usr/bin/env python3
"""Top outline aspect and channel widths from the top's DEF. Exits 1 on any miss."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
from check_floorplan import box, read_def, read_lef_sizes  # noqa: E402

ASPECT = 1.5
ASPECT_TOLERANCE = 0.05
CHANNEL_MAX_UM = 12.0
PARTITIONS = ("dwe_lane", "dwe_peak")


def read_core(path, dbu):
    """Bounding box of the rows, with the height of one row on top."""
    rows = []
    with open(path) as design:
        for line in design:
            match = re.match(r"ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", line)
            if match:
                x, y, count, _, step, _ = (int(v) for v in match.groups())
                rows.append((x, y, x + count * step))
            elif line.startswith("COMPONENTS"):
                break
    heights = sorted({y for _, y, _ in rows})
    pitch = min(b - a for a, b in zip(heights, heights[1:]))
    return (min(r[0] for r in rows) / dbu, heights[0] / dbu,
            max(r[2] for r in rows) / dbu, (heights[-1] + pitch) / dbu)


def gaps(spans, low, high):
    """Free stretches of [low, high] between spans."""
    found = []
    edge = low
    for start, end in sorted(spans):
        if start > edge + 0.001:
            found.append((edge, start))
        edge = max(edge, end)
    if high > edge + 0.001:
        found.append((edge, high))
    return found


def columns(boxes):
    """Partitions grouped into columns by overlap in x."""
    groups = []
    for outline in sorted(boxes):
        if groups and outline[0] < groups[-1][1]:
            groups[-1][1] = max(groups[-1][1], outline[2])
            groups[-1][2].append(outline)
        else:
            groups.append([outline[0], outline[2], [outline]])
    return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="partition views and macro LEFs")
    parser.add_argument("--aspect", type=float, default=ASPECT,
                        help=f"die width over height that the floorplan aims at, within {ASPECT_TOLERANCE}")
    args = parser.parse_args()
    if not args.aspect > 0:
        print(f"FAIL  --aspect {args.aspect} is no die aspect")
        return 1
    low, high = round(args.aspect - ASPECT_TOLERANCE, 3), round(args.aspect + ASPECT_TOLERANCE, 3)

    for path in [args.def_file] + args.lef:
        if not os.path.exists(path):
            print(f"FAIL  input {path} is missing")
            return 1
    sizes = read_lef_sizes(args.lef)
    design = read_def(args.def_file)
    core = read_core(args.def_file, design["dbu"])
    failed = 0

    def report(ok, item, detail):
        nonlocal failed
        print(f"{'pass' if ok else 'FAIL' if ok is False else 'info':<5} {item:<34} {detail}")
        failed += ok is False

    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = width / height
    report(low <= aspect <= high, "outline",
           f"{width:.3f} x {height:.3f} um, {aspect:.3f} to 1 (target {low:g} to {high:g})")
    report(None, "core", f"{core[0]:.3f} {core[1]:.3f} to {core[2]:.3f} {core[3]:.3f} um")

    blocks = {name: (c["master"], box(c, sizes)) for name, c in design["components"].items()
              if c["place"] and c["master"] in PARTITIONS}
    if not blocks:
        report(False, "partitions", "none in the DEF")
        return 1
    macros = {name: box(c, sizes) for name, c in design["components"].items()
              if c["place"] and c["master"] in sizes and c["master"] not in PARTITIONS
              and sizes[c["master"]][0] * sizes[c["master"]][1] > 100}

    def holds_macro(area):
        inside = [n for n, m in macros.items()
                  if m[0] < area[2] and area[0] < m[2] and m[1] < area[3] and area[1] < m[3]]
        return inside

    # Strips that run the core's full height between partition columns, and
    # then the gaps within each column
    outlines = [b for _, b in blocks.values()]
    channels = []
    for start, end in gaps([(b[0], b[2]) for b in outlines], core[0], core[2]):
        channels.append(("x", start, end, (start, core[1], end, core[3])))
    for left, right, members in columns(outlines):
        for start, end in gaps([(b[1], b[3]) for b in members], core[1], core[3]):
            channels.append((f"column at x {left:.3f}", start, end, (left, start, right, end)))

    # A strip that holds one of the top's macros is the top's logic strip,
    # which is no plain channel
    for axis, start, end, area in channels:
        inside = holds_macro(area)
        name = f"{'x' if axis == 'x' else 'y'} {start:.3f} to {end:.3f}"
        if inside:
            report(None, f"strip {name}", f"{end - start:.3f} um, holds {' '.join(inside)}")
        else:
            where = "between columns" if axis == "x" else axis
            report(end - start <= CHANNEL_MAX_UM, f"channel {name}",
                   f"{end - start:.3f} um ({where}, at most {CHANNEL_MAX_UM})")

    print(f"outline: {failed} of the checks failed" if failed else "outline: every check passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
