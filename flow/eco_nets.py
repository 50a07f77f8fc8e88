#!/usr/bin/env python3
"""Nets of a routed netlist that carry given functions of its registers.

A metal-only change taps existing logic, and the nets that carry a decode or
an enable have names that synthesis made up. Each net is simulated here on
random register values (the gates' functions come from the Liberty files),
and a net is taken for a function when its values match the function's in
two independent runs. Sign-off's equivalence check
proves the finished change.
"""

import argparse
import gzip
import importlib.util
import random
import re
import sys

PATTERNS = 8192


def liberty_functions(paths):
    functions = {}
    sequential = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                if re.match(r"\s*(ff|latch|clock_gating_integrated_cell|statetable)\b", line):
                    sequential.add(cell)
                match = re.match(r'\s*function\s*:\s*"(.*)"', line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return functions, sequential


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    cells = []
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
        master, name, connections = match.groups()
        if master in ("input", "output", "wire", "assign", "module"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", connections):
            pins[pin.group(1)] = pin.group(2).strip()
        cells.append((master, name.lstrip("\\"), pins))
    assigns = dict(re.findall(r"assign\s+(\S+)\s*=\s*(\S+)\s*;", body))
    return cells, assigns


class Simulation:
    def __init__(self, cells, assigns, functions, sequential, seed, biased):
        self.mask = (1 << PATTERNS) - 1
        self.random = random.Random(seed)
        self.functions = functions
        self.cells = cells
        self.assigns = assigns
        self.driver = {}
        self.values = {}
        self.registers = {}
        for index, (master, name, pins) in enumerate(cells):
            if master in sequential:
                if "QN" in pins or "Q" in pins:
                    value = self.random.getrandbits(PATTERNS)
                    # Registers drawn mostly 1 or mostly 0, so that wide decodes occur
                    for prefix, ones in biased.items():
                        if name.startswith(prefix):
                            for _ in range(2):
                                if ones:
                                    value |= self.random.getrandbits(PATTERNS)
                                else:
                                    value &= self.random.getrandbits(PATTERNS)
                            break
                    self.registers[name.split("$")[0]] = value
                    if "QN" in pins:
                        self.values[pins["QN"]] = ~value & self.mask
                    if "Q" in pins:
                        self.values[pins["Q"]] = value
                continue
            for pin, net in pins.items():
                if pin in functions.get(master, {}):
                    self.driver[net] = (index, pin)

    def register(self, name):
        if name not in self.registers:
            sys.exit(f"FAIL  no register {name} in the netlist")
        return self.registers[name]

    def net(self, name):
        pending = [name]
        while pending:
            current = pending[-1]
            if current in self.values:
                pending.pop()
                continue
            if current in ("1'b0", "1'h0"):
                self.values[current] = 0
            elif current in ("1'b1", "1'h1"):
                self.values[current] = self.mask
            elif current in self.assigns:
                source = self.assigns[current]
                if source not in self.values:
                    pending.append(source)
                    continue
                self.values[current] = self.values[source]
            elif current in self.driver:
                index, pin = self.driver[current]
                master, _, pins = self.cells[index]
                function = self.functions[master][pin]
                inputs = re.findall(r"\b([A-Za-z_]\w*)\b", function)
                missing = [pins[p] for p in inputs if pins[p] not in self.values]
                if missing:
                    pending.extend(missing)
                    continue
                values = {p: self.values[pins[p]] for p in inputs}
                expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
                expression = re.sub(r"\b([A-Za-z_]\w*)\b", r'values["\1"]', expression)
                self.values[current] = eval(expression) & self.mask
            else:
                # Macro and partition outputs and ports: free values
                self.values[current] = self.random.getrandbits(PATTERNS)
            pending.pop()
        return self.values[name]

    def all_nets(self):
        for net in list(self.driver):
            self.net(net)
        return self.values


def load_taps(path):
    spec = importlib.util.spec_from_file_location("taps", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--taps", required=True, help="Python file with BIASED, BLACK_BOXES and functions(register, mask)")
    parser.add_argument("--out", required=True, help="Tcl file: one 'set eco_tap(ROLE) NET' a function")
    args = parser.parse_args()

    taps = load_taps(args.taps)
    functions, sequential = liberty_functions(args.lib)
    cells, assigns = read_netlist(args.netlist)
    masters = {master for master, _, _ in cells}
    unknown = sorted(m for m in masters if m not in functions and m not in sequential
                     and not m.startswith(tuple(taps.BLACK_BOXES)))
    if unknown:
        sys.exit(f"FAIL  cells without a Liberty function: {' '.join(unknown[:5])}")

    matches = None
    for seed in (1, 2):
        simulation = Simulation(cells, assigns, functions, sequential, seed, taps.BIASED)
        values = simulation.all_nets()
        wanted = taps.functions(simulation.register, simulation.mask)
        found = {}
        for role, value in wanted.items():
            if value in (0, simulation.mask):
                sys.exit(f"FAIL  {role}: the function is constant on the random values")
            found[role] = {net for net, v in values.items() if v == value and net in simulation.driver}
        matches = found if matches is None else {role: matches[role] & found[role] for role in found}

    failures = 0
    lines = ["# Nets that carry the functions of eco taps, found by flow/eco_nets.py"]
    for role in sorted(matches):
        nets = matches[role]
        if not nets:
            print(f"FAIL  {role}: no net carries it")
            failures += 1
            continue
        # The gate's own output ahead of any repair buffer, then by name
        chosen = sorted(nets, key=lambda n: (n.startswith("net"), n))[0]
        print(f"found {role:<24} {chosen:<12} of {len(nets)}: {' '.join(sorted(nets)[:6])}")
        lines.append(f"set eco_tap({role}) {{{chosen}}}")
    if failures:
        sys.exit(1)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
