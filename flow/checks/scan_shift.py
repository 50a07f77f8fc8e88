#!/usr/bin/env python3
"""Scan shift simulation of a stitched netlist through every chain."""

import argparse
import os
import random
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

SCAN_FLOP = re.compile(r"SDF")
PLAIN_FLOP = re.compile(r"(DFF|ASYNC|DHL|DLL)")
CLOCK_PASS = {"A": "Y", "CLK": "GCLK"}
PATTERN_CYCLES = 128
HALF_PERIOD_NS = 5


class Tracer:
    def __init__(self, design, outputs):
        self.design = design
        self.drivers, self.loads = design.connectivity(outputs)
        self.roots = {}

    def cell(self, index):
        return self.design.cells[index]

    def pin_root(self, index, pin):
        bits = self.cell(index)[2].get(pin, [])
        return self.design.find(bits[0]) if len(bits) == 1 else None

    def passes(self, index):
        """Inversion of a single-input buffer or inverter, else None."""
        name, cell, pins = self.cell(index)
        if set(pins) != {"A", "Y"}:
            return None
        return 1 if re.match(r"(CK)?INV", cell) else 0

    def reach(self, root):
        """Scan inputs and ports reached through buffers and inverters."""
        found = []
        todo = [(root, 0)]
        seen = set()
        while todo:
            current, inverted = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.design.ports:
                found.append(("port", self.design.ports[current], inverted))
            for index, pin in self.loads.get(current, []):
                if pin == "SI":
                    found.append(("flop", index, inverted))
                elif pin == "A" and self.passes(index) is not None:
                    out = self.pin_root(index, "Y")
                    if out:
                        todo.append((out, inverted + self.passes(index)))
        return found

    def clock_root(self, index):
        root = self.pin_root(index, "CLK")
        path = []
        for _ in range(64):
            if root is None:
                return "undriven"
            if root in self.roots:
                break
            path.append(root)
            if root in self.design.ports:
                self.roots[root] = re.sub(r"\[\d+\]$", "", self.design.ports[root])
                break
            driver = self.drivers.get(root)
            source = None
            if driver:
                for pin_in, pin_out in CLOCK_PASS.items():
                    if driver[1] == pin_out and pin_in in self.cell(driver[0])[2]:
                        source = self.pin_root(driver[0], pin_in)
            if source is None:
                self.roots[root] = "undriven" if driver is None else self.cell(driver[0])[0]
                break
            root = source
        name = self.roots.get(root, "too deep")
        for node in path:
            self.roots[node] = name
        return name

    def chain(self, index):
        """Flops, inversions and end of the chain from scan_in[index]."""
        start = self.design.find(f"scan_in[{index}]")
        flops = []
        inversions = 0
        visited = set()
        root = start
        while True:
            ends = self.reach(root)
            ports = [e for e in ends if e[0] == "port" and e[1].startswith("scan_out")]
            scan_ins = [e for e in ends if e[0] == "flop"]
            if ports and not scan_ins:
                end = ports[0][1]
                inversions += ports[0][2]
                if end != f"scan_out[{index}]":
                    return flops, inversions, f"ends at {end}"
                return flops, inversions, None
            if len(scan_ins) != 1:
                where = f"after {len(flops)} flops" if flops else "at the port"
                what = "reaches no scan input or scan_out" if not scan_ins else \
                    f"fans out to {len(scan_ins)} scan inputs"
                return flops, inversions, f"{what} {where}"
            _, flop, inverted = scan_ins[0]
            if flop in visited:
                return flops, inversions, f"loops back to {self.cell(flop)[0]}"
            visited.add(flop)
            flops.append(flop)
            inversions += inverted + 1
            root = self.pin_root(flop, "QN")
            if root is None:
                return flops, inversions, f"{self.cell(flop)[0]} has no QN net"


def testbench(top, domains, cycles):
    ports = []
    for port in top.ports:
        width = ""
        if port in top.ranges:
            msb, lsb = top.ranges[port]
            width = f"[{msb}:{lsb}] "
        ports.append((top.directions[port], port, width))
    lines = ["`timescale 1ns/1ps", "module scan_tb;"]
    for direction, port, width in ports:
        if direction == "output":
            lines.append(f"  wire {width}{port};")
        elif port == "scan_en":
            lines.append(f"  logic {width}{port} = 1'b1;")
        else:
            lines.append(f"  logic {width}{port} = '0;")
    scan_msb = top.ranges["scan_in"][0]
    lines.append(f"  logic [{scan_msb}:0] pattern [0:{cycles - 1}];")
    lines.append("")
    connections = ",\n".join(f"    .{port}({port})" for _, port, _ in ports)
    lines.append(f"  {top.name} dut (\n{connections}\n  );")
    lines.append("")
    lines.append("  initial begin")
    for domain in domains:
        lines += [
            f"    $readmemb(\"{domain}.pattern\", pattern);",
            f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
            "      scan_in = pattern[cycle];",
            f"      #{HALF_PERIOD_NS / 2} {domain} = 1'b1;",
            f"      #{HALF_PERIOD_NS} {domain} = 1'b0;",
            f"      #{HALF_PERIOD_NS / 2} $display(\"SHIFT {domain} %0d %b\", cycle, scan_out);",
            "    end",
        ]
    lines += ["    $finish;", "  end", "", "endmodule", ""]
    return "\n".join(lines)


def found_latency(pattern, seen):
    """First shift, and inversion, at which scan_out repeats the pattern."""
    for shift in range(len(seen) - PATTERN_CYCLES + 1):
        window = seen[shift:shift + PATTERN_CYCLES]
        for inverted in (0, 1):
            if all(s == str(p ^ inverted) for s, p in zip(window, pattern)):
                return shift, inverted
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", nargs="+", required=True, help="top netlist first, then the partitions'")
    parser.add_argument("--cells", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--sim", required=True, help="simulator command with {files} and {top}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    failures = []
    absent = [path for path in args.netlist + args.cells if not os.path.isfile(path)]
    if absent:
        print(f"FAIL  input missing: {' '.join(absent)}")
        return 1
    modules = netlist.read_modules(args.netlist)
    design = netlist.Design(modules, args.top)
    outputs = netlist.cell_outputs(args.cells)
    missing = sorted({cell for _, cell, pins in design.cells if cell not in outputs and pins})
    if missing:
        print(f"FAIL  no model for {len(missing)} cells: {' '.join(missing[:6])}")
        return 1
    tracer = Tracer(design, outputs)

    # Structure of every chain
    scan_bits = [int(b) for b in re.findall(r"scan_in\[(\d+)\]", " ".join(design.top.bits("scan_in")))]
    scan_flops = {i for i, (name, cell, _) in enumerate(design.cells)
                  if SCAN_FLOP.match(cell) and not name.split("/")[-1].startswith("spare_")}
    plain = [design.cells[i][0] for i, (_, cell, _) in enumerate(design.cells)
             if PLAIN_FLOP.match(cell)]
    chains = {}
    on_chains = set()
    for index in sorted(scan_bits):
        flops, inversions, problem = tracer.chain(index)
        clocks = sorted({tracer.clock_root(f) for f in flops})
        chains[index] = {"flops": flops, "inversions": inversions, "clocks": clocks, "problem": problem}
        if problem:
            failures.append(f"chain {index} {problem}")
        if len(clocks) > 1:
            failures.append(f"chain {index} mixes clocks {' '.join(clocks)}")
        on_chains |= set(flops)
    off_chains = scan_flops - on_chains
    if off_chains:
        first = sorted(design.cells[i][0] for i in off_chains)[:3]
        failures.append(f"{len(off_chains)} scan flops on no chain, first {' '.join(first)}")
    if plain:
        failures.append(f"{len(plain)} registers without scan, first {' '.join(plain[:3])}")

    # Shift each clock's chains while the other clocks rest
    domains = sorted({c for chain in chains.values() for c in chain["clocks"]
                      if c in design.top.ports})
    if not domains:
        print("FAIL  no chain is clocked from a port")
        return 1
    longest = max(len(c["flops"]) for c in chains.values())
    if any(c["problem"] for c in chains.values()):
        longest = max(longest, len(scan_flops))
    cycles = longest + PATTERN_CYCLES + 2
    os.makedirs(args.work, exist_ok=True)
    generator = random.Random(args.seed)
    width = max(scan_bits) + 1
    patterns = {}
    for domain in domains:
        rows = [[generator.randint(0, 1) for _ in range(width)] for _ in range(cycles)]
        patterns[domain] = rows
        with open(os.path.join(args.work, f"{domain}.pattern"), "w") as text:
            for row in rows:
                text.write("".join(str(b) for b in reversed(row)) + "\n")
    with open(os.path.join(args.work, "scan_tb.sv"), "w") as text:
        text.write(testbench(design.top, domains, cycles))

    # Cells with no pins (taps) get empty modules
    sources = [os.path.abspath(p) for p in args.cells + args.netlist]
    stubs = sorted({cell for _, cell, pins in design.cells if cell not in outputs})
    if stubs:
        sources.append(os.path.abspath(os.path.join(args.work, "stubs.v")))
        with open(sources[-1], "w") as text:
            text.writelines(f"module {cell} ();\nendmodule\n" for cell in stubs)
    sources.append(os.path.abspath(os.path.join(args.work, "scan_tb.sv")))
    with open(os.path.join(args.work, "files.f"), "w") as text:
        text.writelines(path + "\n" for path in sources)

    command = args.sim.format(files="files.f", top="scan_tb")
    with open(os.path.join(args.work, "sim.log"), "w") as log:
        run = subprocess.run(shlex.split(command), cwd=args.work, stdout=log, stderr=subprocess.STDOUT)
    seen = {domain: [] for domain in domains}
    with open(os.path.join(args.work, "sim.log")) as log:
        for line in log:
            match = re.match(r"SHIFT (\S+) (\d+) ([01xXzZ]+)\s*$", line)
            if match:
                seen[match.group(1)].append(match.group(3).lower()[::-1])
    if run.returncode != 0 or any(len(s) != cycles for s in seen.values()):
        print(f"FAIL  simulation exit {run.returncode}, see {args.work}/sim.log")
        return 1

    # Each chain against its pattern, and still while another clock shifts
    print(f"{'chain':>5} {'clock':<8} {'flops':>5} {'inv':>4} {'simulated':>9}  result")
    for index, chain in sorted(chains.items()):
        length = len(chain["flops"])
        clock = chain["clocks"][0] if len(chain["clocks"]) == 1 else "mixed"
        expected_inverted = chain["inversions"] % 2
        result = "pass"
        measured = "none"
        if clock not in domains:
            result = "FAIL"
        for domain in domains:
            bits = [row[index] for row in seen[domain]]
            pattern = [row[index] for row in patterns[domain]]
            if domain == clock:
                found = found_latency(pattern, bits)
                if found:
                    shift, inverted = found
                    measured = f"{shift + 1}{'~' if inverted else ''}"
                    if shift + 1 != length or inverted != expected_inverted or chain["problem"]:
                        result = "FAIL"
                else:
                    result = "FAIL"
            elif len(set(bits)) != 1:
                result = "FAIL"
                measured += f", moves on {domain}"
        if result != "pass":
            failures.append(f"chain {index} simulated {measured}, expected {length}"
                            f"{'~' if expected_inverted else ''}")
        print(f"{index:>5} {clock:<8} {length:>5} {chain['inversions']:>4} {measured:>9}  {result}")

    # Spare flops count once a change has put them on a chain
    total = sum(len(c["flops"]) for c in chains.values())
    print(f"{len(chains)} chains, {total} of {len(scan_flops | on_chains)} scan flops, "
          f"{cycles} shift cycles on each of {' '.join(domains)}; '~' marks an inverted chain")
    for failure in failures:
        print(f"FAIL  {failure}")
    print(f"{args.top}: scan shift {'failed' if failures else 'passed'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
