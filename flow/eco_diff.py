#!/usr/bin/env python3
"""What a metal-only change altered between two DEFs of one design.

Prints the components that differ (there must be none for a metal-only
change), every net whose connections or wires changed, and for each layer
the wire and via segments removed and added. Fails on a changed component,
and on a change in any layer given with --frozen.
"""

import argparse
import re
import sys
from collections import Counter


def sections(path):
    text = open(path).read()
    found = {}
    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        if not match:
            sys.exit(f"FAIL  {path}: no {name} section")
        found[name] = [s.strip() for s in match.group(1).split(";") if s.strip()]
    return found


def by_name(statements):
    result = {}
    for statement in statements:
        match = re.match(r"-\s+(\S+)", statement)
        if match:
            result[match.group(1)] = statement
    return result


def net_parts(statement):
    """Connections and the wire segments of a net, each segment with its layer."""
    head = re.split(r"\+\s+(ROUTED|FIXED|COVER|SHIELD)", statement, maxsplit=1)[0]
    connections = set(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
    segments = Counter()
    for part in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\b", statement)[1:]:
        tokens = part.split()
        if not tokens:
            continue
        layer = tokens[0]
        segments[(layer, " ".join(tokens[1:]).split("+")[0].strip())] += 1
    return connections, segments


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--frozen", nargs="*", default=[], help="layers that must not change")
    args = parser.parse_args()

    start = sections(args.start)
    final = sections(args.final)
    failures = []

    components = (by_name(start["COMPONENTS"]), by_name(final["COMPONENTS"]))
    changed = sorted(n for n in set(components[0]) | set(components[1])
                     if components[0].get(n) != components[1].get(n))
    print(f"components: {len(components[1])}, changed {len(changed)}")
    for name in changed[:20]:
        failures.append(f"component {name} changed")
    pins = (by_name(start["PINS"]), by_name(final["PINS"]))
    if pins[0] != pins[1]:
        failures.append("pins changed")

    layers_removed = Counter()
    layers_added = Counter()
    for kind in ("NETS", "SPECIALNETS"):
        nets = (by_name(start[kind]), by_name(final[kind]))
        touched = []
        for name in sorted(set(nets[0]) | set(nets[1])):
            if nets[0].get(name) == nets[1].get(name):
                continue
            before = net_parts(nets[0].get(name, ""))
            after = net_parts(nets[1].get(name, ""))
            removed = before[1] - after[1]
            added = after[1] - before[1]
            for (layer, _), count in removed.items():
                layers_removed[layer] += count
            for (layer, _), count in added.items():
                layers_added[layer] += count
            status = "new" if name not in nets[0] else "removed" if name not in nets[1] else "changed"
            pins_changed = "pins changed" if before[0] != after[0] else "pins kept"
            layers = sorted({layer for layer, _ in removed} | {layer for layer, _ in added})
            touched.append(f"  {name:<40} {status:<8} {pins_changed:<13} {' '.join(layers)}")
        print(f"{kind.lower()} touched: {len(touched)}")
        print("\n".join(touched))

    print(f"{'layer':<8} {'removed':>8} {'added':>8}")
    for layer in sorted(set(layers_removed) | set(layers_added)):
        print(f"{layer:<8} {layers_removed[layer]:>8} {layers_added[layer]:>8}")
        if layer in args.frozen:
            failures.append(f"layer {layer} changed")
    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        sys.exit(1)
    print("PASS  no component, pin or frozen layer changed")


if __name__ == "__main__":
    main()
