#!/usr/bin/env python3
"""Placed cells of each level by origin, from its layout DEF and synthesized netlist."""

import argparse
import os
import re
import sys
from collections import Counter

PARTITIONS = ("dwe_lane", "dwe_peak")

# Instance names as the flow's steps make them, and the cell families each
# may use. A name that no rule takes, or a rule's name on another family,
# fails the count.
RULES = [
    ("spare", r"spare_\d+_(inv\d|nand|nor|select|flop|tie)$", r"(INV|NAND2|NOR2|AO22|SDFH|TIELO)x"),
    ("tap", r"(TAP_TAPCELL_ROW|PHY_EDGE_ROW)_", r"TAPCELL_"),
    ("fill", r"FILLER_", r"(FILLER|DECAP)"),
    ("hold", r"hold\d+$", r"(BUF|HB|INV|CKINV)"),
    ("repair", r"(rebuffer|load_slew|max_length|wire)\d+$", r"(BUF|HB|INV|CKINV)"),
    ("repair", r"remap\d+$", r"(INV|BUF|N?AND\d|X?N?OR\d|AOI?\d|OAI?\d|MAJ)"),
    ("clock", r"(clkbuf_|clk_centre\d*$)", r"(BUF|INV|CKINV|HB)"),
    ("port", r"(input|output|port_buffer|input_buffer)\d+$", r"(BUF|INV|HB)"),
]

ROWS = [
    ("logic", "synthesized logic"),
    ("repair", "timing repair"),
    ("hold", "hold buffers"),
    ("clock", "clock tree"),
    ("port", "port buffers"),
    ("tap", "taps"),
    ("spare", "spares"),
]


def plain(name):
    """Instance name without Verilog or DEF escapes."""
    return name.replace("\\", "")


def synthesized_names(path):
    names = set()
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                names.add(plain(match.group(2)))
    return names


def components(path):
    found = []
    inside = False
    with open(path) as design:
        for line in design:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    found.append((plain(match.group(1)), match.group(2)))
    return found


def classify(name, master, synthesized):
    if master in PARTITIONS or master.startswith("fakeram"):
        return "macro"
    if name in synthesized:
        return "logic"
    # A tie cell split off for each load is named after that load, and the
    # inverter that keeps a Q-only flop's polarity after the scan flop's
    copy = re.match(r"(.+)_\d+$", name)
    if copy and copy.group(1) in synthesized and master.startswith("TIE"):
        return "logic"
    inverter = re.match(r"(.+)_q$", name)
    if inverter and inverter.group(1) in synthesized and master.startswith("INV"):
        return "logic"
    for kind, name_rule, master_rule in RULES:
        if re.match(name_rule, name):
            return kind if re.match(master_rule, master) else None
    return None


def count_level(level, def_path, netlist_path):
    for path in (def_path, netlist_path):
        if not os.path.isfile(path):
            raise SystemExit(f"FAIL  {level}: {path} is missing")
    synthesized = synthesized_names(netlist_path)
    placed = components(def_path)
    if not synthesized or not placed:
        raise SystemExit(f"FAIL  {level}: no instances read from {netlist_path if not synthesized else def_path}")
    counts = Counter()
    blocks = Counter()
    unknown = []
    for name, master in placed:
        kind = classify(name, master, synthesized)
        if kind is None:
            unknown.append(f"{name} ({master})")
            continue
        counts[kind] += 1
        if kind == "macro" and master in PARTITIONS:
            blocks[master] += 1
    missing = len(synthesized) - sum(1 for name, _ in placed if name in synthesized)
    return counts, blocks, unknown, missing, len(synthesized)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", nargs="+", required=True, metavar="LEVEL=DEF,NETLIST",
                        help="each level's layout and synthesized netlist, the top's last")
    parser.add_argument("--csv", help="table to write as well")
    args = parser.parse_args()

    levels = {}
    failed = []
    for item in args.level:
        level, _, paths = item.partition("=")
        def_path, _, netlist_path = paths.partition(",")
        if not def_path or not netlist_path:
            print(f"FAIL  {item}: give LEVEL=DEF,NETLIST")
            return 1
        counts, blocks, unknown, missing, synthesized = count_level(level, def_path, netlist_path)
        if unknown:
            failed.append(f"{level}: {len(unknown)} cells of no known origin, first {' '.join(unknown[:4])}")
        levels[level] = (counts, blocks, missing, synthesized)

    names = list(levels)
    columns = names[:]
    chip = Counter()
    top_blocks = levels[names[-1]][1]
    if top_blocks:
        for block, copies in top_blocks.items():
            if block not in levels:
                failed.append(f"no layout given for the {copies} instances of {block}")
                continue
            for _ in range(copies):
                chip.update({k: v for k, v in levels[block][0].items() if k in dict(ROWS)})
        chip.update({k: v for k, v in levels[names[-1]][0].items() if k in dict(ROWS)})
        columns.append("chip")

    def figure(column, kind):
        return chip[kind] if column == "chip" else levels[column][0][kind]

    width = max(len(c) for c in columns) + 2
    table = [["cells"] + columns]
    for kind, label in ROWS:
        table.append([label] + [figure(c, kind) for c in columns])
    table.append(["placed cells"] + [sum(figure(c, k) for k, _ in ROWS) for c in columns])
    table.append(["of them not taps"] + [sum(figure(c, k) for k, _ in ROWS if k != "tap") for c in columns])
    table.append(["fill and decap, apart"] + [levels[c][0]["fill"] if c != "chip" else "" for c in columns])
    table.append(["macros, apart"] + [levels[c][0]["macro"] if c != "chip" else "" for c in columns])
    table.append(["synthesized cells"] + [levels[c][3] if c != "chip" else "" for c in columns])
    table.append(["of them not placed"] + [levels[c][2] if c != "chip" else "" for c in columns])
    for row in table:
        print(f"{row[0]:<24}" + "".join(f"{str(v):>{max(width, 9)}}" for v in row[1:]))
    if top_blocks:
        print("chip: " + " + ".join([names[-1]] + [f"{n} x {b}" for b, n in sorted(top_blocks.items())]))

    if args.csv:
        os.makedirs(os.path.dirname(os.path.abspath(args.csv)), exist_ok=True)
        with open(args.csv, "w") as text:
            for row in table:
                text.write(",".join(str(v) for v in row) + "\n")

    for failure in failed:
        print(f"FAIL  {failure}")
    print(f"cells: {'count failed' if failed else 'every placed cell has an origin'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
