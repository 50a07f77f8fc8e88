"""Writes the manifest of the hand-off folder: every file with its size, checksum, commit and sign-off run."""

import argparse
import csv
import hashlib
import json
import re
import struct
import subprocess
import sys
from pathlib import Path

# Revision B's top is named after its sign-off configuration
LEVELS = ("dwe_lane", "dwe_peak", "dwe_top", "dwe_top_revb")
# and so are the speed grades' levels, LEVEL_GRADE (signoff/dwe_lane_1100.toml),
# collected by default (--grade, or --release-only for none). The derivative
# M256 has no peak of its own, and the wide derivative has all three levels.
GRADES = ("1100", "m256", "wide")
GRADE_LEVELS = ("dwe_lane", "dwe_peak", "dwe_top")
REUSED = {"m256": ("dwe_peak",)}


def levels_of(grades):
    return list(LEVELS) + [f"{level}_{grade}" for grade in grades for level in GRADE_LEVELS
                           if level not in REUSED.get(grade, ())]


def grade_of(level, grades):
    return next((grade for grade in grades if level.endswith(f"_{grade}")), None)

# GDS records whose twelve 2-byte words are the creation and access dates
GDS_DATED = {0x01, 0x05}


def gds_without_dates(data):
    out = bytearray(data)
    at = 0
    while at + 4 <= len(out):
        length, record = struct.unpack_from(">HB", out, at)
        if length < 4:
            raise ValueError(f"GDS record of length {length} at byte {at}")
        if record in GDS_DATED:
            out[at + 4:at + length] = bytes(length - 4)
        at += length
    return bytes(out)


def spef_without_date(data):
    return re.sub(rb"(?m)^\*DATE .*\n", b"", data, count=1)


# Which files rebuild byte for byte, and what to leave out of the second
# checksum of those that don't. A stream whose dates are all zero
# (flow/gds_normalize.py) rebuilds byte for byte, and keeps the second
# checksum, which equals the first, so that it compares with a dated stream.
REBUILD = {
    ".gds": ("no: dates in the library and structure headers", gds_without_dates),
    ".spef": ("no: the *DATE line", spef_without_date),
}


def rebuild_of(path, data):
    rebuild, stable = REBUILD.get(path.suffix, ("yes", None))
    if path.suffix == ".gds" and stable(data) == data:
        return "yes", stable
    return rebuild, stable


def git(*words):
    return subprocess.run(["git", *words], check=True, capture_output=True, text=True).stdout.strip()


def runs_of(table, chosen, signoff, commit, levels=LEVELS, commits=None):
    """Run name, commit and verdict of each level's sign-off in this build.

    A level's run is the first signoff row of the table recorded at the
    build's commit (that of the level's grade in commits, if it has one)
    whose setup and hold equal those of the build's report, or the row
    named with --run, which must match the same way. A build whose runs
    are not recorded stops the manifest.
    """
    commits = commits or {}
    build_commit = commit
    with open(table) as handle:
        rows = [row for row in csv.DictReader(handle) if row["stage"] == "signoff"]
    found = {}
    for level in levels:
        report = json.loads((signoff / level / "report.json").read_text())
        figures = report["figures"]
        measured = (round(figures["setup_slack_ns"] * 1000, 1), round(figures["hold_slack_ns"] * 1000, 1))
        candidates = [row for row in rows if row["level"] == level]
        commit = commits.get(grade_of(level, commits), build_commit)
        if level in chosen:
            candidates = [row for row in candidates if row["run"] == chosen[level]]
            if not candidates:
                raise SystemExit(f"manifest: no sign-off run {chosen[level]} of {level} in {table}")
        matching = [row for row in candidates
                    if commit.startswith(row["commit"]) and (float(row["wns_ps"]), float(row["hold_ps"])) == measured]
        if not matching:
            last = candidates[-1] if candidates else None
            seen = f"; the last recorded is {last['run']} at {last['commit']} with ({last['wns_ps']}, {last['hold_ps']}) ps" \
                if last else ""
            raise SystemExit(f"manifest: no recorded sign-off run of {level} matches this build (commit {commit[:7]}, "
                             f"setup and hold {measured} ps in {signoff / level}){seen}; record the build's runs "
                             f"with make handoff-record-runs")
        row = matching[0]
        found[level] = (row["run"], row["commit"], report["verdict"])
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", type=Path, required=True)
    parser.add_argument("--signoff", type=Path, required=True)
    parser.add_argument("--runs", type=Path, required=True, help="the run table")
    parser.add_argument("--run", action="append", default=[], help="LEVEL=RUN, where the last one is not the run")
    parser.add_argument("--commit", help="commit that built the layouts, the checkout's by default")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--grade", action="append", help=f"a speed grade in the hand-off; default {', '.join(GRADES)}")
    parser.add_argument("--grade-commit", action="append", default=[], metavar="GRADE=COMMIT",
                        help="commit that built a grade's layouts, where it is not the release's")
    parser.add_argument("--release-only", action="store_true", help="release 1.3 alone, no grade")
    args = parser.parse_args()
    if args.release_only and args.grade:
        parser.error("--release-only and --grade exclude each other")
    grades = [] if args.release_only else args.grade or GRADES
    levels = levels_of(grades)
    grade_commits = dict(item.split("=", 1) for item in args.grade_commit)
    unknown = sorted(set(grade_commits) - set(grades))
    if unknown:
        parser.error(f"--grade-commit names {', '.join(unknown)}, which the hand-off does not hold")

    chosen = dict(item.split("=", 1) for item in args.run)
    unknown = sorted(set(chosen) - set(levels))
    if unknown:
        parser.error(f"--run names {', '.join(unknown)}, which the hand-off does not hold")
    build_commit = args.commit or git("rev-parse", "HEAD")
    runs = runs_of(args.runs, chosen, args.signoff, build_commit, levels, grade_commits)
    head = git("rev-parse", "--short", "HEAD")
    # Run records and this manifest change with every build and bear on no
    # constraint
    if git("status", "--porcelain", "--untracked-files=no", "--", ".", ":!runs", ":!handoff/manifest.txt"):
        head += "+changes"

    rows = []
    for level in levels:
        folder = args.handoff / level
        files = sorted(folder.iterdir()) if folder.is_dir() else []
        if not files:
            raise SystemExit(f"manifest: nothing in {folder}; run make handoff")
        run, run_commit, _ = runs[level]
        for path in files:
            data = path.read_bytes()
            rebuild, stable = rebuild_of(path, data)
            # The written constraints and the source copies are made from
            # the checkout, everything else from the layout that was signed off
            commit = head if path.suffix == ".sdc" else run_commit
            rows.append([f"{level}/{path.name}", str(len(data)), hashlib.sha256(data).hexdigest(), commit, run,
                         rebuild, hashlib.sha256(stable(data)).hexdigest() if stable else ""])

    lines = [
        "# Hand-off manifest of Namangan-DWE, generated by flow/handoff/manifest.py",
        "# (make handoff). Change the generator, not this file.",
        "#",
        "# The files lie under build/handoff/ after make handoff. Commit is the",
        "# commit of the sign-off run for the layout files, their parasitics and",
        "# views, and the checkout that ran make handoff for the constraints.",
        "# rebuild says whether a rebuild from the same commit gives the same",
        "# bytes, and for the files that carry dates the last column is the",
        "# checksum without them.",
        "#",
        "# level     run         commit   verdict",
    ]
    for level in levels:
        run, run_commit, verdict = runs[level]
        lines.append(f"# {level:<9} {run:<11} {run_commit:<8} {verdict}")
    lines.append("#")
    lines.append("\t".join(["file", "bytes", "sha256", "commit", "run", "rebuild", "sha256_without_dates"]))
    lines += ["\t".join(row) for row in rows]
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print(f"manifest: {len(rows)} files in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
