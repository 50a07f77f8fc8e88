#!/usr/bin/env python3
"""Appends a build's sign-off runs to the run table, named after the last recorded ones."""

import argparse
import csv
import json
import re
import subprocess
import sys
from pathlib import Path

# Revision B's top is named after its sign-off configuration
LEVELS = ("dwe_lane", "dwe_peak", "dwe_top", "dwe_top_revb")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", type=Path, required=True, help="sign-off folder of the build")
    parser.add_argument("--runs", type=Path, required=True, help="the run table")
    parser.add_argument("--prefix", default="signoff", help="run names: PREFIX-N, N counting on")
    parser.add_argument("--commit", help="commit that built the layouts, the checkout's by default")
    args = parser.parse_args()

    commit = subprocess.run(["git", "rev-parse", "--short", args.commit or "HEAD"], check=True,
                            capture_output=True, text=True).stdout.strip()
    with open(args.runs) as handle:
        reader = csv.DictReader(handle)
        fields = reader.fieldnames
        rows = list(reader)
    missing = [str(args.signoff / level / "report.json") for level in LEVELS
               if not (args.signoff / level / "report.json").is_file()]
    if missing:
        raise SystemExit(f"runs: no sign-off report {', '.join(missing)}; nothing recorded")
    numbers = [int(m.group(1)) for row in rows if (m := re.fullmatch(rf"{args.prefix}-(\d+)", row["run"]))]
    number = max(numbers, default=0)
    new = []
    for level in LEVELS:
        report = json.loads((args.signoff / level / "report.json").read_text())
        figures = report["figures"]
        number += 1
        new.append({
            "run": f"{args.prefix}-{number:02d}", "commit": commit, "level": level, "stage": "signoff",
            "wns_ps": f"{figures['setup_slack_ns'] * 1000:.1f}", "tns_ps": "0.0" if figures["setup_slack_ns"] >= 0 else "",
            "hold_ps": f"{figures['hold_slack_ns'] * 1000:.1f}", "overflow": "",
            "drc": str(figures.get("drc_violations", "")),
            "cell_area_um2": f"{figures['cell_area_um2']:.1f}", "utilization_pct": f"{figures['utilisation_pct']:.1f}",
        })
    with open(args.runs, "a", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=fields, lineterminator="\n")
        writer.writerows(new)
    for row in new:
        print(f"runs: {row['run']} {row['level']} at {commit}, setup {row['wns_ps']} ps, hold {row['hold_ps']} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
