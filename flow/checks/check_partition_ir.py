#!/usr/bin/env python3
"""Static IR drop of the top with each partition's current spread over its
M5 supply pins, beside the same network with the current on one row, and
the spread drop plus each partition's own drop against the rail's budget."""

import argparse
import json
import math
import os
import re
import subprocess
import sys
import tomllib

import numpy as np

# Ohm per square and per cut: the platform's per-um figures times the least
# width. M8 and M9 have none there and take M7's, the highest of the three.
OHMS = {"M1": 1.2675, "V1": 17.2, "M2": 0.8321, "V2": 17.2, "M3": 0.6539, "V3": 17.2,
        "M4": 0.4874, "V4": 11.8, "M5": 0.4632, "V5": 11.8, "M6": 0.3796, "V6": 8.2,
        "M7": 0.4010, "V7": 8.2, "M8": 0.4010, "V8": 6.3, "M9": 0.4010}
VOLTS = 0.7
ROW_PITCH = 540
PAD = 1.6
# Each rail's whole budget, the top's share and a partition's own together
CHIP_LIMIT = 3.0
TIE_OHMS = 0.01
NODE = re.compile(r"(?:ITerm)?Node_M(\d+)_(\d+)_(\d+)")


def read_deck(path):
    first, second, ohms = [], [], []
    for line in open(path):
        if line.startswith("R"):
            name, a, b, value = line.split()
            first.append(a)
            second.append(b)
            ohms.append(float(value[2:]))
    return first, second, np.array(ohms)


def spread_partitions(first, second, ohms, partitions, ties):
    """Cut each M5 pin strap inside a partition into row-pitch pieces and
    give every piece end a share of the strap's length."""
    weight = {name: {} for name in partitions}
    new_first, new_second, new_ohms = [], [], []
    for a, b, r in zip(first, second, ohms):
        if a in ties or b in ties:
            continue
        ma, mb = NODE.match(a), NODE.match(b)
        owner = None
        if ma and mb and ma[1] == "5" and mb[1] == "5" and ma[2] == mb[2]:
            x, ya, yb = int(ma[2]), int(ma[3]), int(mb[3])
            for name, (x0, y0, x1, y1) in partitions.items():
                if x0 <= x <= x1 and y0 <= min(ya, yb) and max(ya, yb) <= y1:
                    owner = name
        if owner is None:
            new_first.append(a)
            new_second.append(b)
            new_ohms.append(r)
            continue
        low, high = sorted((ya, yb))
        pieces = max(1, round((high - low) / ROW_PITCH))
        cuts = [low + (high - low) * k // pieces for k in range(pieces + 1)]
        names = [f"Node_M5_{x}_{y}" for y in cuts]
        for k in range(pieces):
            new_first.append(names[k])
            new_second.append(names[k + 1])
            new_ohms.append(r / pieces)
            for node in (names[k], names[k + 1]):
                weight[owner][node] = weight[owner].get(node, 0.0) + (cuts[k + 1] - cuts[k]) / 2
    return new_first, new_second, np.array(new_ohms), weight


def solve(first, second, ohms, loads, sources, volts):
    """Node voltages of the network, by conjugate gradients, with every
    node joined by a tie merged into one."""
    names = sorted(set(first) | set(second))
    index = {name: k for k, name in enumerate(names)}
    a = np.array([index[n] for n in first])
    b = np.array([index[n] for n in second])
    parent = np.arange(len(names))

    def root(k):
        while parent[k] != k:
            parent[k] = parent[parent[k]]
            k = parent[k]
        return k

    for i in np.nonzero(ohms <= TIE_OHMS)[0]:
        ra, rb = root(a[i]), root(b[i])
        if ra != rb:
            parent[max(ra, rb)] = min(ra, rb)
    group = np.array([root(k) for k in range(len(names))])
    keep = ohms > TIE_OHMS
    a, b, g = group[a[keep]], group[b[keep]], 1.0 / ohms[keep]
    join = a != b
    a, b, g = a[join], b[join], g[join]

    count = len(names)
    fixed = np.zeros(count, bool)
    for name in sources:
        fixed[group[index[name]]] = True
    current = np.zeros(count)
    for name, amps in loads.items():
        if name in index:
            current[group[index[name]]] += amps

    value = np.where(fixed, volts, 0.0)
    free = ~fixed
    diagonal = np.bincount(a, g, count) + np.bincount(b, g, count)
    into_fixed = np.bincount(a, g * value[b] * fixed[b], count) + np.bincount(b, g * value[a] * fixed[a], count)
    sign = -1.0 if volts > 0 else 1.0
    rhs = np.where(free, sign * current + into_fixed, 0.0)

    def apply(x):
        x = np.where(free, x, 0.0)
        y = diagonal * x - np.bincount(a, g * x[b], count) - np.bincount(b, g * x[a], count)
        return np.where(free, y, 0.0)

    inverse = np.where(free & (diagonal > 0), 1.0 / np.maximum(diagonal, 1e-30), 0.0)
    x = np.where(free, volts, 0.0)
    r = rhs - apply(x)
    z = inverse * r
    p = z.copy()
    rz = r @ z
    norm = np.linalg.norm(rhs)
    for _ in range(20000):
        q = apply(p)
        step = rz / (p @ q)
        x += step * p
        r -= step * q
        if np.linalg.norm(r) < 1e-9 * norm:
            break
        z = inverse * r
        rz, old = r @ z, rz
        p = z + (rz / old) * p
    x = np.where(fixed, value, x)
    return {name: x[group[k]] for name, k in index.items()}


def own_drops(signoff, level, run=None):
    """The partition's own drop per rail, from its sign-off run's ir items."""
    path = os.path.join(signoff, run or level, "report.json")
    try:
        checks = json.load(open(path))["checks"]
        items = checks["ir"]["items"]
    except (OSError, KeyError, ValueError) as error:
        sys.exit(f"FAIL  no ir items for {level} in {path}: {error}")
    drops = {}
    for item in items:
        found = re.fullmatch(r"drop/(\w+)", item["name"])
        value = re.match(r"([0-9.]+) %", item["text"])
        if not found or not value:
            sys.exit(f"FAIL  unreadable ir item of {level}: {item}")
        drops[found[1]] = float(value[1])
    if set(drops) != {"VDD", "VSS"}:
        sys.exit(f"FAIL  {level} has ir items for {sorted(drops)}, not VDD and VSS")
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", default="build/signoff")
    parser.add_argument("--top", default=None, help="the top's sign-off folder; default under --signoff")
    parser.add_argument("--config", default="signoff/dwe_top.toml")
    parser.add_argument("--limit", type=float, default=None, help="percent; default the top's")
    parser.add_argument("--work", default="build/checks/partition_ir")
    parser.add_argument("--openroad", default="openroad -threads 1 -exit")
    parser.add_argument("--partition-runs", nargs="+", default=[], metavar="LEVEL=RUN",
                        help="the partition's own sign-off run under --signoff (a speed grade's, "
                             "dwe_lane=dwe_lane_1100); default the run named after the level")
    parser.add_argument("--extra-power", nargs="+", default=[], metavar="LEVEL=MW",
                        help="power in mW added to every instance of the partition, beside its run's")
    args = parser.parse_args()
    runs = {level: level for level in ("dwe_lane", "dwe_peak")}
    for item in args.partition_runs:
        level, _, run = item.partition("=")
        if level not in runs or not run:
            sys.exit(f"FAIL  --partition-runs {item}: not LEVEL=RUN for dwe_lane or dwe_peak")
        runs[level] = run
    extra = {}
    for item in args.extra_power:
        level, _, text = item.partition("=")
        try:
            milliwatts = float(text)
        except ValueError:
            milliwatts = math.nan
        if level not in runs:
            sys.exit(f"FAIL  --extra-power {item}: {level} is not dwe_lane or dwe_peak")
        if level in extra:
            sys.exit(f"FAIL  --extra-power {item}: {level} is named twice")
        if not 0 <= milliwatts < math.inf:
            sys.exit(f"FAIL  --extra-power {item}: not a power of 0 mW or more")
        extra[level] = milliwatts

    os.makedirs(args.work, exist_ok=True)
    config = tomllib.load(open(args.config, "rb"))
    limits = tomllib.load(open(config["include"], "rb"))
    limit = args.limit if args.limit is not None else limits["limits"]["ir_drop_pct"]

    # A configuration that names its partitions' sign-off reports (a speed
    # grade's) must name the runs whose figures are read here
    for macro in config.get("macro", []):
        if macro.get("name") in runs and "report" in macro:
            read = os.path.join(args.signoff, runs[macro["name"]], "report.json")
            if os.path.realpath(macro["report"]) != os.path.realpath(read):
                sys.exit(f"FAIL  {args.config} takes {macro['name']} from {macro['report']}, "
                         f"and its own drop and power would be read from {read}")
    print("partition runs: " + ", ".join(os.path.join(args.signoff, runs[level]) for level in runs))

    # Bumps, the top's cells and each partition's own run
    for net, sources in config["power"]["sources"].items():
        with open(os.path.join(args.work, f"{net}.vsrc"), "w") as out:
            for _, x, y in sources:
                out.write(f"{x}, {y}, {PAD}, {VOLTS if net == 'VDD' else 0.0}\n")
    top = args.top or os.path.join(args.signoff, "dwe_top")
    try:
        own = {level: json.load(open(os.path.join(args.signoff, runs[level], "report.json")))["figures"]["power_mw"] / 1000
               for level in ("dwe_lane", "dwe_peak")}
        power = {}
        lines = open(os.path.join(top, "power", "instances.tsv")).read().splitlines()[1:]
    except (OSError, KeyError, ValueError) as error:
        sys.exit(f"FAIL  no power figures under {args.signoff}: {error}")
    # Extra power raises the partition's current by its ratio, and its own
    # drop with it, since a static drop is linear in the current
    scale = {}
    for level, milliwatts in extra.items():
        if own[level] <= 0:
            sys.exit(f"FAIL  {level} has no power of its own to add {milliwatts} mW to")
        scale[level] = (own[level] + milliwatts / 1000) / own[level]
        print(f"extra power: {level} {1000 * own[level]:.2f} mW + {milliwatts:g} mW = "
              f"{1000 * own[level] + milliwatts:.2f} mW an instance (current x {scale[level]:.3f})")
        own[level] += milliwatts / 1000
    for line in lines:
        fields = line.split("\t")
        power[fields[0]] = own.get(fields[1], float(fields[-1]))
    for level in extra:
        if level not in {line.split("\t")[1] for line in lines}:
            sys.exit(f"FAIL  --extra-power names {level}, which has no instance in {top}")
    with open(os.path.join(args.work, "power.tsv"), "w") as out:
        for name, watts in power.items():
            if watts > 0:
                out.write(f"{name}\t{watts}\n")

    env = dict(os.environ, IR_ODB=os.path.join(top, "layout", "final.odb"), IR_OUT=args.work,
               IR_POWER=os.path.join(args.work, "power.tsv"), IR_VOLTS=str(VOLTS),
               IR_OHMS=" ".join(f"{k} {v}" for k, v in OHMS.items()))
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "partition_ir.tcl")
    with open(os.path.join(args.work, "network.log"), "w") as log:
        done = subprocess.run(args.openroad.split() + [script], env=env, stdout=log, stderr=subprocess.STDOUT)
    if done.returncode != 0:
        sys.exit(f"FAIL  the network was not written (see {args.work}/network.log)")

    partitions = {}
    for line in open(os.path.join(args.work, "partitions.txt")):
        name, *box = line.split()
        partitions[name] = tuple(int(v) for v in box)
    masters = {fields.split("\t")[0]: fields.split("\t")[1] for fields in lines}
    own_drop = {level: own_drops(args.signoff, level, runs[level]) for level in ("dwe_lane", "dwe_peak")}
    for level in extra:
        scaled = {net: drop * scale[level] for net, drop in own_drop[level].items()}
        print(f"extra power: {level}'s own drop " + ", ".join(
            f"{net} {own_drop[level][net]:.2f}% to {scaled[net]:.2f}%" for net in sorted(scaled)))
        own_drop[level] = scaled
    totals = []

    failed = False
    print(f"{'net':4} {'instance':9} {'one row':>16} {'spread':>16}   limit {limit}%")
    for net in ("VDD", "VSS"):
        volts = VOLTS if net == "VDD" else 0.0
        first, second, ohms = read_deck(os.path.join(args.work, f"{net}.sp"))
        loads, ties = {}, {}
        pins = [line.split(",") for line in open(os.path.join(args.work, f"{net}.voltage.csv")).read().splitlines()[1:]]
        count = {}
        for inst, *_ in pins:
            count[inst] = count.get(inst, 0) + 1
        for inst, _, layer, x, y, _ in pins:
            node = f"ITermNode_{layer}_{round(float(x) * 1000)}_{round(float(y) * 1000)}"
            amps = power.get(inst, 0.0) / VOLTS / count[inst]
            loads[node] = loads.get(node, 0.0) + amps
            if inst in partitions:
                ties[node] = inst
        top_layer = [(name, int(found[2]) / 1000, int(found[3]) / 1000)
                     for name in set(first) | set(second)
                     if (found := NODE.match(name)) and found[1] == "9"]
        sources = {name for _, x, y in config["power"]["sources"][net] for name, nx, ny in top_layer
                   if abs(nx - x) <= PAD / 2 and abs(ny - y) <= PAD / 2}
        if not sources:
            sys.exit(f"FAIL  {net}: no M9 node under any bump")

        row = solve(first, second, ohms, loads, sources, volts)
        spread_first, spread_second, spread_ohms, weight = spread_partitions(first, second, ohms, partitions, ties)
        spread_loads = {node: amps for node, amps in loads.items() if node not in ties}
        for node, inst in ties.items():
            total = sum(weight[inst].values())
            for pin, length in weight[inst].items():
                spread_loads[pin] = spread_loads.get(pin, 0.0) + loads[node] * length / total
        spread = solve(spread_first, spread_second, spread_ohms, spread_loads, sources, volts)

        def worst(voltages, inside):
            drops = [abs(volts - v) for name, v in voltages.items() if inside(name)]
            return max(drops) if drops else 0.0

        for inst, (x0, y0, x1, y1) in sorted(partitions.items()):
            def inside(name, x0=x0, y0=y0, x1=x1, y1=y1):
                found = NODE.match(name)
                return found and x0 <= int(found[2]) <= x1 and y0 <= int(found[3]) <= y1
            one, many = worst(row, inside), worst(spread, inside)
            status = "FAIL" if 100 * many / VOLTS > limit else "pass"
            failed |= status == "FAIL"
            print(f"{net:4} {inst:9} {100 * one / VOLTS:6.2f}% {1000 * one:6.1f} mV "
                  f"{100 * many / VOLTS:6.2f}% {1000 * many:6.1f} mV   {status}")
            if masters.get(inst) not in own_drop:
                sys.exit(f"FAIL  {inst}: no partition run for its master {masters.get(inst)}")
            totals.append((net, inst, 100 * many / VOLTS, own_drop[masters[inst]][net]))
        one, many = worst(row, lambda name: True), worst(spread, lambda name: True)
        status = "FAIL" if 100 * many / VOLTS > limit else "pass"
        failed |= status == "FAIL"
        print(f"{net:4} {'all':9} {100 * one / VOLTS:6.2f}% {1000 * one:6.1f} mV "
              f"{100 * many / VOLTS:6.2f}% {1000 * many:6.1f} mV   {status}")

    print(f"\n{'net':4} {'instance':9} {'top spread':>10} {'own':>7} {'sum':>7}   limit {CHIP_LIMIT}%")
    for net, inst, top_drop, own in totals:
        status = "FAIL" if top_drop + own > CHIP_LIMIT else "pass"
        failed |= status == "FAIL"
        print(f"{net:4} {inst:9} {top_drop:9.2f}% {own:6.2f}% {top_drop + own:6.2f}%   {status}")

    print("partition IR: " + ("over the limit" if failed else "every drop within the limit"))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
