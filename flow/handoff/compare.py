"""Endpoint slacks under the written form of the constraints against the source form."""

import argparse
import math
import re
import sys
from pathlib import Path

# Period of clk in func mode at each speed grade (ps), by the level's name:
# dwe_lane for the release, dwe_lane_1100 for the 1.1 GHz grade,
# dwe_lane_m256 and dwe_lane_wide for the derivatives. Shift is 10 ns at
# every grade. A form read at another grade (DWE_GRADE) stops the
# comparison, since both forms would agree on the wrong constraints.
GRADE_PERIOD_PS = {"": 1000.0, "1100": 909.0, "m256": 1000.0, "wide": 1000.0}
SHIFT_PERIOD_PS = 10000.0


def grade_of(level):
    found = re.search(r"_(\d+|m\d+|wide)$", level)
    return found[1] if found else ""


def periods(path):
    """Clock periods that the session read, from its side file."""
    found = {}
    side = path.with_name(path.name + ".periods")
    if side.exists():
        for line in side.read_text().splitlines():
            clock, period = line.split()
            found[clock] = float(period)
    return found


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

    lines = [f"{'level':<14} {'mode':<6} {'corner':<6} {'endpoints':>9} {'setup ps':>9} {'hold ps':>9}  worst setup, hold (source)"]
    failed = []
    largest = 0.0
    clock_periods = {}
    for source_path in sessions:
        level, mode, corner = source_path.name.split(".")[:3]
        written_path = source_path.with_name(f"{level}.{mode}.{corner}.written.tsv")
        if not written_path.exists():
            failed.append(f"{level} {mode} {corner}: no session with the written form")
            continue
        grade = grade_of(level)
        if grade not in GRADE_PERIOD_PS:
            failed.append(f"{level} {mode} {corner}: no clk period known for grade {grade}")
            continue
        want = SHIFT_PERIOD_PS if mode == "shift" else GRADE_PERIOD_PS[grade]
        for form, path in (("source", source_path), ("written", written_path)):
            got = periods(path).get("clk")
            if got is None or abs(got - want) > 0.01:
                failed.append(f"{level} {mode} {corner}: the {form} form gives clk "
                              f"{'no period' if got is None else f'a period of {got:g} ps'}, "
                              f"where {'the release' if not grade else 'grade ' + grade} has {want:g} ps")
        clock_periods.setdefault((mode, want), set()).add(level)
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
        lines.append(f"{level:<14} {mode:<6} {corner:<6} {len(names):>9} {setup:>9.3f} {hold:>9.3f}  "
                     f"{worst_setup:.3f}, {worst_hold:.3f}")
        largest = max(largest, setup, hold)
        if max(setup, hold) > args.tolerance:
            failed.append(f"{level} {mode} {corner}: slack differs by {max(setup, hold):.3f} ps")

    lines.append(f"largest difference {largest:.3f} ps, tolerance {args.tolerance:g} ps")
    for (mode, period), levels in sorted(clock_periods.items()):
        lines.append(f"clk period {period:g} ps in {mode}: {', '.join(sorted(levels))}")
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
