"""Endpoint slacks under the written form of the constraints against the source form."""

import argparse
import math
import sys
from pathlib import Path


def read(path):
    slacks = {}
    with open(path) as handle:
        next(handle)
        for line in handle:
            name, setup, hold = line.rstrip("\n").split("\t")
            slacks[name] = (float(setup), float(hold))
    return slacks


def difference(source, written):
    """Largest slack difference (ps), where a finite slack on one side only counts as infinite."""
    worst = 0.0
    for a, b in zip(source, written):
        if math.isinf(a) or math.isinf(b) or abs(a) > 1e29 or abs(b) > 1e29:
            if (abs(a) > 1e29) != (abs(b) > 1e29):
                return math.inf
            continue
        worst = max(worst, abs(a - b))
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--report", type=Path, required=True)
    args = parser.parse_args()

    sessions = sorted(args.work.glob("*.source.tsv"))
    if not sessions:
        print(f"compare: no sessions in {args.work}", file=sys.stderr)
        return 1

    lines = [f"{'level':<12} {'mode':<6} {'corner':<6} {'endpoints':>9} {'setup ps':>9} {'hold ps':>9}  worst setup, hold (source)"]
    failed = []
    largest = 0.0
    for source_path in sessions:
        level, mode, corner = source_path.name.split(".")[:3]
        written_path = source_path.with_name(f"{level}.{mode}.{corner}.written.tsv")
        if not written_path.exists():
            failed.append(f"{level} {mode} {corner}: no session with the written form")
            continue
        source, written = read(source_path), read(written_path)
        if source.keys() != written.keys():
            only = sorted(set(source) ^ set(written))
            failed.append(f"{level} {mode} {corner}: {len(only)} endpoints timed by one form only, such as {only[0]}")
            continue
        names = sorted(source)
        setup = difference([source[n][0] for n in names], [written[n][0] for n in names])
        hold = difference([source[n][1] for n in names], [written[n][1] for n in names])
        finite = [source[n] for n in names if abs(source[n][0]) < 1e29]
        worst_setup = min((s for s, _ in finite), default=math.inf)
        worst_hold = min((h for _, h in finite if abs(h) < 1e29), default=math.inf)
        lines.append(f"{level:<12} {mode:<6} {corner:<6} {len(names):>9} {setup:>9.3f} {hold:>9.3f}  "
                     f"{worst_setup:.3f}, {worst_hold:.3f}")
        largest = max(largest, setup, hold)
        if max(setup, hold) > args.tolerance:
            failed.append(f"{level} {mode} {corner}: slack differs by {max(setup, hold):.3f} ps")

    lines.append(f"largest difference {largest:.3f} ps, tolerance {args.tolerance:g} ps")
    lines += [f"MISMATCH {item}" for item in failed]
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failed:
        print("compare: the written form does not time as the source form", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
