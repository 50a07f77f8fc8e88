#!/usr/bin/env python3
"""Flow settings of a variant against release 1.3's, from the flow's variable
dumps of one level: each variable that differs, with only the words that
differ. Build folders are taken out first, so that a setting counts and its
folder does not."""

import argparse
import re
import shlex
import sys


def read_vars(path, builds):
    settings = {}
    with open(path) as dump:
        for line in dump:
            match = re.match(r"export (\w+)=(.*)$", line.rstrip("\n"))
            if not match:
                continue
            value = match.group(2)
            for build in builds:
                value = value.replace(build, "BUILD")
            try:
                words = shlex.split(value)
            except ValueError:
                words = [value]
            settings[match.group(1)] = " ".join(words).split()
    return settings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", required=True, help="release 1.3's vars.sh")
    parser.add_argument("--variant", required=True, help="the variant's vars.sh")
    parser.add_argument("--build", action="append", default=[], help="a build folder to take out")
    parser.add_argument("--ignore", action="append", default=[], help="a variable that names the variant")
    args = parser.parse_args()

    builds = sorted(args.build, key=len, reverse=True)
    release = read_vars(args.release, builds)
    variant = read_vars(args.variant, builds)
    if not release or not variant:
        sys.exit("settings diff: a dump holds no variables")
    for name in sorted(set(release) | set(variant)):
        if name in args.ignore:
            continue
        old = release.get(name)
        new = variant.get(name)
        if old == new:
            continue
        if old is None or new is None:
            print(f"{name}: {'only in the variant' if old is None else 'only in the release'}: "
                  f"{' '.join(new if old is None else old)}")
            continue
        gone = [word for word in old if word not in new]
        added = [word for word in new if word not in old]
        print(f"{name}: {' '.join(gone) or '(nothing)'} -> {' '.join(added) or '(nothing)'}")


if __name__ == "__main__":
    main()
