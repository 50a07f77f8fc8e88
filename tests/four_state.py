#!/usr/bin/env python3
"""Four-state check: no control output of dwe_top is unknown once its reset has acted."""

import argparse
import os
import re
import subprocess
import sys

PORTS = re.compile(r"^PORTS (core|reg) (\d+) (before|after) (.*)$")
FIELD = re.compile(r"(\w+) ([01xXzZ]+)")


def check_run(command, run, log_dir):
    """Returns a list of problems; empty when the run is clean."""
    log_path = os.path.join(log_dir, run + ".four_state.log")
    try:
        result = subprocess.run(command + ["+test=" + run, "+ports"],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, check=False)
    except OSError as error:
        return ["simulator did not start: %s" % error]
    with open(log_path, "w") as handle:
        handle.write(result.stdout)

    lines = result.stdout.splitlines()
    problems = []
    unknown_before = False
    traced = {"core": 0, "reg": 0}
    for line in lines:
        match = PORTS.match(line)
        if not match:
            continue
        domain, cycle, when, rest = match.groups()
        traced[domain] += 1
        unknown = [name for name, value in FIELD.findall(rest) if re.search("[xXzZ]", value)]
        if not unknown:
            continue
        if when == "before":
            unknown_before = True
        elif len(problems) < 10:
            problems.append("cycle %s: %s unknown (%s)" % (cycle, ", ".join(unknown), rest))

    # A trace that is missing or never unknown means the check did not run as meant
    for domain, count in traced.items():
        if count == 0:
            problems.append("no %s port values printed" % domain)
    if traced["core"] and not unknown_before:
        problems.append("no unknown before reset, so the run was not four-state from X")
    if result.returncode != 0:
        problems.append("simulator exit %d" % result.returncode)
    # Verilator's closing report lines start with "- "
    closing = [line for line in lines if not line.startswith("- ")]
    if not closing or closing[-1].strip() != "BENCH PASS":
        problems.append("the bench did not end on BENCH PASS")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--runs", required=True, help="testbench runs, separated by spaces")
    parser.add_argument("--logs", required=True, help="folder for the run logs")
    parser.add_argument("command", nargs=argparse.REMAINDER,
                        help="-- and the simulator's command line with its plusargs")
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no simulator command after --")
    os.makedirs(args.logs, exist_ok=True)

    failed = 0
    for run in args.runs.split():
        problems = check_run(command, run, args.logs)
        print("%-14s %s" % (run, "clean" if not problems else "FAIL"))
        for problem in problems:
            print("    " + problem)
        failed += bool(problems)
    runs = len(args.runs.split())
    print("%d passed, %d failed" % (runs - failed, failed))
    return 1 if failed or not runs else 0


if __name__ == "__main__":
    sys.exit(main())
