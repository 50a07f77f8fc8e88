#!/usr/bin/env python3
"""Supply bumps of the top as sign-off's power.sources lists."""

import argparse
import json
import re
import sys
import tomllib

# Bump array
BUMP_PITCH = 50.0
PAD = 16.0
# Feed points along a strap: the pad's centre and this far to either side
POINT_STEP = 6.0
POINTS_PER_LINE = 4

NM = 1000


def nm(value):
    return round(value * NM)


def um(value):
    text = f"{value / NM:.3f}".rstrip("0")
    return text + "0" if text.endswith(".") else text


def load(path, reader):
    try:
        with open(path, "rb") as handle:
            return reader(handle)
    except FileNotFoundError:
        sys.exit(f"bumps: {path} does not exist")


def m9_straps(pdn_path):
    """Width, spacing, pitch and offset of the M9 pairs in the top's grid."""
    script = load(pdn_path, lambda handle: handle.read().decode())
    for line in script.splitlines():
        if line.lstrip().startswith("add_pdn_stripe") and re.search(r"-layer\s+M9\b", line):
            options = dict(re.findall(r"-(width|spacing|pitch|offset)\s+([0-9.]+)", line))
            missing = {"width", "spacing", "pitch", "offset"} - set(options)
            if missing:
                sys.exit(f"bumps: the M9 stripe in {pdn_path} has no {', '.join(sorted(missing))}")
            return {key: nm(float(value)) for key, value in options.items()}
    sys.exit(f"bumps: no M9 stripe in {pdn_path}")


def strap_centres(core, straps):
    """Centre lines of the M9 straps of each rail, in nm. The grid starts
    each pair with its ground strap, centred at the offset from the core's
    west edge, and lays a strap only where its whole width is in the core."""
    left, right = core[0], core[2]
    half = straps["width"] // 2
    centres = {"VSS": [], "VDD": []}
    first = left + straps["offset"]
    step = straps["width"] + straps["spacing"]
    while first + half <= right:
        for rail, centre in (("VSS", first), ("VDD", first + step)):
            if centre + half <= right:
                centres[rail].append(centre)
        first += straps["pitch"]
    return centres


def bump_axis(low, high):
    """Bump centres along one side of the die: as many as fit at the pitch
    with every pad on the die, the array centred on it."""
    pitch, pad = nm(BUMP_PITCH), nm(PAD)
    count = (high - low - pad) // pitch + 1
    start = low + (high - low - (count - 1) * pitch) // 2
    return [start + index * pitch for index in range(count)]


def sources(die, core, straps):
    """Feed points of each rail, row by row from the south, west to east.
    Bumps alternate VDD and VSS in a checkerboard with VDD at the south-west
    corner. A bump feeds every strap of its rail that lies wholly under its
    pad, at three points along the strap."""
    centres = strap_centres(core, straps)
    half_pad, half_strap = nm(PAD) // 2, straps["width"] // 2
    step = nm(POINT_STEP)
    points = {"VDD": [], "VSS": []}
    for row, y in enumerate(bump_axis(die[1], die[3])):
        for column, x in enumerate(bump_axis(die[0], die[2])):
            rail = "VDD" if (row + column) % 2 == 0 else "VSS"
            for centre in centres[rail]:
                if x - half_pad <= centre - half_strap and centre + half_strap <= x + half_pad:
                    points[rail] += [(centre, y + offset) for offset in (-step, 0, step)]
    return points


def toml_lines(points):
    lines = []
    for rail in ("VDD", "VSS"):
        entries = [f'["M9", {um(x)}, {um(y)}]' for x, y in points[rail]]
        lines.append(f"sources.{rail} = [")
        for start in range(0, len(entries), POINTS_PER_LINE):
            lines.append("  " + ", ".join(entries[start:start + POINTS_PER_LINE]) + ",")
        lines.append("]")
    return lines


def committed_sources(config_path):
    found = load(config_path, tomllib.load).get("power", {}).get("sources")
    if not found:
        sys.exit(f"bumps: {config_path} has no power.sources")
    return {rail: [(layer, nm(x), nm(y)) for layer, x, y in entries]
            for rail, entries in found.items()}


def write(config_path, points):
    """Put the lists in place of the configuration's own, which must stand
    as this script prints them, VDD first."""
    lines = load(config_path, lambda handle: handle.read().decode()).split("\n")
    try:
        start = lines.index("sources.VDD = [")
        end = lines.index("]", lines.index("sources.VSS = [", start))
    except ValueError:
        sys.exit(f"bumps: {config_path} has no sources.VDD and sources.VSS lists to replace")
    lines[start:end + 1] = toml_lines(points)
    with open(config_path, "w") as handle:
        handle.write("\n".join(lines))
    print(f"bumps: wrote {len(points['VDD'])} VDD and {len(points['VSS'])} VSS points into {config_path}")


def describe(entry):
    return "none" if entry is None else f"{entry[0]} {um(entry[1])} {um(entry[2])}"


def compare(config_path, points):
    committed = committed_sources(config_path)
    differences = 0
    for rail in sorted(set(committed) | set(points)):
        made = [("M9", x, y) for x, y in points.get(rail, [])]
        kept = committed.get(rail, [])
        status = "equal" if made == kept else "DIFFERS"
        print(f"{config_path}: {rail} {len(kept)} points committed, {len(made)} made, {status}")
        if made == kept:
            continue
        differences += 1
        for index in range(max(len(made), len(kept))):
            one = kept[index] if index < len(kept) else None
            other = made[index] if index < len(made) else None
            if one != other:
                print(f"  first difference at point {index}: committed {describe(one)}, "
                      f"made {describe(other)}")
                break
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("floorplan", help="floorplan.json of the build")
    parser.add_argument("--pdn", default="flow/dwe_top/pdn.tcl", help="the top's grid script")
    parser.add_argument("--check", metavar="CONFIG",
                        help="compare with this configuration's lists instead of printing")
    parser.add_argument("--write", metavar="CONFIG",
                        help="replace this configuration's lists instead of printing")
    args = parser.parse_args()

    top = load(args.floorplan, json.load)["levels"]["dwe_top"]
    die = [nm(value) for value in top["die"]]
    core = [nm(value) for value in top["core"]]
    points = sources(die, core, m9_straps(args.pdn))

    if args.check:
        print(f"{args.floorplan}: die {um(die[2] - die[0])} x {um(die[3] - die[1])} um")
        sys.exit(1 if compare(args.check, points) else 0)
    if args.write:
        write(args.write, points)
        return
    print("\n".join(toml_lines(points)))


if __name__ == "__main__":
    main()
