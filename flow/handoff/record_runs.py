#!/usr/bin/env python3
"""Appends a build's sign-off runs to the run table, named after the last recorded ones."""

import argparse
import csv
import json
import re
import subprocess
import sys
from pathlib import Path

# Sign-off configurations whose runs a build records: release 1.3's three
# levels and revision B's top, then each speed grade's levels
# (signoff/dwe_lane_1100.toml). Revision B's top and the grades' levels are
# named after their configurations. The derivative M256 has no peak of its
# own, and the wide derivative has all three levels.
RELEASE = ("dwe_lane", "dwe_peak", "dwe_top", "dwe_top_revb")
GRADES = ("1100", "m256", "wide")
GRADE_LEVELS = ("dwe_lane", "dwe_peak", "dwe_top")
REUSED = {"m256": ("dwe_peak",)}


def grade_levels(grades):
    return tuple(f"{level}_{grade}" for grade in grades for level in GRADE_LEVELS
                 if level not in REUSED.get(grade, ()))


def short(commit):
    return subprocess.run(["git", "rev-parse", "--short", commit], check=True,
                          capture_output=True, text=True).stdout.strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", type=Path, required=True, help="sign-off folder of the build")
    parser.add_argument("--runs", type=Path, required=True, help="the run table")
    parser.add_argument("--prefix", default="signoff", help="run names: PREFIX-N, N counting on")
    parser.add_argument("--commit", help="commit that built the layouts, the checkout's by default")
    parser.add_argument("--grade", action="append",
                        help=f"record this speed grade's runs (default every grade: {', '.join(GRADES)})")
    parser.add_argument("--grade-commit", action="append", default=[], metavar="GRADE=COMMIT",
                        help="commit that built a grade's layouts, where it is not the release's")
    parser.add_argument("--release-only", action="store_true",
                        help="record release 1.3's runs alone, for a build that has no grade runs")
    args = parser.parse_args()
    if args.release_only and args.grade:
        parser.error("--release-only and --grade exclude each other")
    grades = [] if args.release_only else args.grade or GRADES
    levels = RELEASE + grade_levels(grades)

    commit = short(args.commit or "HEAD")
    grade_commits = {}
    for item in args.grade_commit:
        grade, _, named = item.partition("=")
        if grade not in grades or not named:
            parser.error(f"--grade-commit {item}: not GRADE=COMMIT for a grade that is recorded")
        grade_commits.update({level: short(named) for level in grade_levels([grade])})
    with open(args.runs) as handle:
        reader = csv.DictReader(handle)
        fields = reader.fieldnames
        rows = list(reader)
    missing = [str(args.signoff / level / "report.json") for level in levels
               if not (args.signoff / level / "report.json").is_file()]
    if missing:
        graded = all(Path(path).parent.name not in RELEASE for path in missing)
        hint = "; a build without the grades' runs records release 1.3 alone with --release-only " \
            "(make handoff-record-runs HANDOFF_GRADES=)" if graded and grades else ""
        raise SystemExit(f"runs: no sign-off report {', '.join(missing)}; nothing recorded{hint}")
    numbers = [int(m.group(1)) for row in rows if (m := re.fullmatch(rf"{args.prefix}-(\d+)", row["run"]))]
    number = max(numbers, default=0)
    new = []
    for level in levels:
        report = json.loads((args.signoff / level / "report.json").read_text())
        figures = report["figures"]
        number += 1
        new.append({
            "run": f"{args.prefix}-{number:02d}", "commit": grade_commits.get(level, commit), "level": level,
            "stage": "signoff",
            "wns_ps": f"{figures['setup_slack_ns'] * 1000:.1f}", "tns_ps": "0.0" if figures["setup_slack_ns"] >= 0 else "",
            "hold_ps": f"{figures['hold_slack_ns'] * 1000:.1f}", "overflow": "",
            "drc": str(figures.get("drc_violations", "")),
            "cell_area_um2": f"{figures['cell_area_um2']:.1f}", "utilization_pct": f"{figures['utilisation_pct']:.1f}",
        })
    with open(args.runs, "a", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=fields, lineterminator="\n")
        writer.writerows(new)
    for row in new:
        print(f"runs: {row['run']} {row['level']} at {row['commit']}, setup {row['wns_ps']} ps, hold {row['hold_ps']} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
