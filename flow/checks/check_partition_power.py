#!/usr/bin/env python3
"""Every hardened partition carries its own run's power in the top's IR-drop run."""

import argparse
import json
import re
import sys

PARTITIONS = ("dwe_lane", "dwe_peak")

parser = argparse.ArgumentParser()
parser.add_argument("--report", default="build/signoff/dwe_top/report.json")
args = parser.parse_args()

try:
    report = json.load(open(args.report))
    power = report["checks"]["power"]
    drop = report["checks"]["ir"]
except (OSError, ValueError, KeyError) as error:
    sys.exit(f"FAIL  no power and IR-drop result in {args.report}: {error}")

# Sign-off states each partition's load in a note of its power check
loads = {}
for note in power.get("notes", []):
    found = re.match(r"each (\w+) counts with the ([\d.eE+-]+) mW of its own run", note)
    if found:
        loads[found[1]] = float(found[2])

failed = False
for name in PARTITIONS:
    milliwatts = loads.get(name)
    if milliwatts is None or milliwatts <= 0:
        print(f"FAIL  {name} carries no power of its own in the top's run")
        failed = True
    else:
        print(f"PASS  {name} carries {milliwatts:.3f} mW in the top's run")

if drop.get("status") not in ("pass", "fail"):
    print(f"FAIL  the top's IR-drop check did not run ({drop.get('status')})")
    failed = True
for item in drop.get("items", []):
    print(f"      {item['name']}: {item['status']}, {item['text']}")

sys.exit(1 if failed else 0)
