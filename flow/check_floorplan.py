#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan
targets. Exits 1 on any miss."""

import argparse
import json
import os
import re
import sys
from collections import defaultdict

from floorplan import read_lef_sizes

UTILIZATION_START = (0.51, 0.53)
UTILIZATION_PLACED_MAX = 0.65
PIN_EDGE_TOLERANCE = 0.5
SCAN_EN_PORT_FANOUT_MAX = 64

# Expected edge of each signal port, first match wins
PIN_SIDES = {
    "dwe_lane": [(r".*", "north")],
    "dwe_peak": [(r"eg_.*", "east"), (r".*", "west")],
    "dwe_top": [
        (r"ig_.*", "west"),
        (r"eg_.*", "east"),
        (r"reg_.*", "north"),
        (r"(clk|rst_n|clk_reg|rst_reg_n)$", "north"),
        (r"scan_.*", "south"),
    ],
}
ROUTING = {
    "dwe_lane": {"MAX_ROUTING_LAYER": "M5", "pins": {"M4", "M5"}, "supply": {"M1", "M2", "M5"}},
    "dwe_peak": {"MAX_ROUTING_LAYER": "M5", "pins": {"M4", "M5"}, "supply": {"M1", "M2", "M5"}},
    "dwe_top": {"MAX_ROUTING_LAYER": "M7", "pins": {"M4", "M5", "M6", "M7"},
                "supply": {"M1", "M2", "M5", "M8", "M9"}},
}
# With the lanes in one row (the wide derivative), the top's scan ports stand
# on the north edge over the bus strip
ROW_PIN_SIDES = {"dwe_top": [(r"scan_.*", "north")]}
CHAINS = {"dwe_lane": 4, "dwe_peak": 4, "dwe_top": 5}
ORIENT = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}
SRAM_ORIENTS = {"N", "FN"}


def read_config(paths):
    settings = {}
    for path in paths:
        with open(path) as config:
            for line in config:
                match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
                if match and match.group(1) not in settings:
                    settings[match.group(1)] = match.group(2)
    return settings


def def_statements(path, section):
    """Statements of one DEF section, each as a list of words."""
    inside = False
    words = []
    with open(path) as design:
        for line in design:
            stripped = line.strip()
            if not inside:
                if stripped.startswith(section + " "):
                    inside = True
                continue
            if stripped.startswith("END " + section):
                break
            words.extend(stripped.split())
            if stripped.endswith(";"):
                yield words
                words = []


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "supply_layers": set()}
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                design["dbu"] = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                design["die"] = numbers
            elif line.startswith("COMPONENTS"):
                break
    dbu = design["dbu"]
    design["die"] = [v / dbu for v in design["die"]]

    for words in def_statements(path, "COMPONENTS"):
        name, master = words[1], words[2]
        place = None
        for status in ("PLACED", "FIXED", "FIRM", "COVER"):
            if status in words:
                k = words.index(status)
                place = (status, float(words[k + 2]) / dbu, float(words[k + 3]) / dbu, words[k + 5])
        design["components"][name] = {"master": master, "place": place}

    for words in def_statements(path, "PINS"):
        name = words[1]
        pin = {"use": "SIGNAL", "layers": set(), "place": None}
        for k, word in enumerate(words):
            if word == "USE":
                pin["use"] = words[k + 1]
            elif word == "LAYER":
                pin["layers"].add(words[k + 1])
            elif word in ("PLACED", "FIXED") and words[k + 1] == "(":
                pin["place"] = (float(words[k + 2]) / dbu, float(words[k + 3]) / dbu)
        design["pins"][name] = pin

    for words in def_statements(path, "SPECIALNETS"):
        for k, word in enumerate(words):
            # vias (width 0) and the fill patches in via stacks don't count
            if word in ("ROUTED", "NEW") and k + 5 < len(words) and words[k + 2] != "0" \
                    and words[k + 5] != "DRCFILL":
                design["supply_layers"].add(words[k + 1])

    for words in def_statements(path, "NETS"):
        terms = []
        for k, word in enumerate(words):
            if word == "(" and k + 3 < len(words) and words[k + 3] == ")":
                terms.append((words[k + 1], words[k + 2]))
        design["nets"][words[1]] = terms
    return design


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name:<22} {detail}")
        if not ok:
            self.failed += 1


def overlap(a, b, margin=0.001):
    return (a[0] + margin < b[2] and b[0] + margin < a[2]
            and a[1] + margin < b[3] and b[1] + margin < a[3])


def box(component, sizes):
    _, x, y, orient = component["place"]
    width, height = sizes[component["master"]]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def check_outline(report, design, plan):
    die = design["die"]
    planned = plan["die"]
    same = all(abs(a - b) < 0.002 for a, b in zip(die, planned))
    report.check("outline", same, f"die {die[2]:.3f} x {die[3]:.3f} um, planned "
                 f"{planned[2]:.3f} x {planned[3]:.3f}")


def check_utilization(report, level, design, plan, sizes):
    core = plan["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = 0.0
    blocks = 0.0
    for component in design["components"].values():
        width, height = sizes[component["master"]]
        if component["master"].startswith(("FILLER", "DECAP")):
            continue
        if width * height > 100:
            blocks += width * height
        else:
            cells += width * height
    if level == "dwe_top":
        free = core_area - blocks
        placed = cells / free
        report.check("utilization", placed <= UTILIZATION_PLACED_MAX,
                     f"top cells fill {100 * placed:.1f}% of the area outside the blocks")
        return
    start = plan["utilization"]
    low, high = UTILIZATION_START
    report.check("start utilization", low <= start <= high,
                 f"{100 * start:.1f}% from the netlist ({plan['contents']['source']}), "
                 f"target {100 * low:.0f} to {100 * high:.0f}%")
    placed = (cells + blocks) / core_area
    report.check("placed utilization", placed <= UTILIZATION_PLACED_MAX,
                 f"{100 * placed:.1f}% of the core, at most {100 * UTILIZATION_PLACED_MAX:.0f}%")


def check_macros(report, level, design, plan, sizes):
    planned = []
    if level == "dwe_top":
        for place in plan["lanes"]:
            planned.append(("dwe_lane", place))
        planned.append(("dwe_peak", plan["peak"]))
    for place in plan["macros"]:
        planned.append((plan["macro"], place))

    placed = defaultdict(list)
    for name, component in design["components"].items():
        if component["master"] in {m for m, _ in planned}:
            placed[component["master"]].append((name, component))
    misses = []
    for master, place in planned:
        candidates = placed[master]
        match = [c for c in candidates
                 if c[1]["place"] and abs(c[1]["place"][1] - place["x"]) < 0.002
                 and abs(c[1]["place"][2] - place["y"]) < 0.002]
        if not match:
            misses.append(f"no {master} at {place['x']:.3f} {place['y']:.3f}")
            continue
        name, component = match[0]
        status, _, _, orient = component["place"]
        if orient != ORIENT[place["orient"]]:
            misses.append(f"{name} is {orient}, planned {ORIENT[place['orient']]}")
        if status not in ("FIXED", "FIRM"):
            misses.append(f"{name} is {status}")
        if master.startswith("fakeram") and orient not in SRAM_ORIENTS:
            misses.append(f"{name} is {orient}, SRAMs stand N or FN only")
    count = sum(len(v) for v in placed.values())
    report.check("macro placement", not misses and count == len(planned),
                 "; ".join(misses[:4]) if misses else
                 f"{count} macros as planned, orientations "
                 + " ".join(ORIENT[p["orient"]] for _, p in planned))

    # Pins of every SRAM face logic: clear of the core edge and other macros
    core = plan["core"]
    halo_x = plan["macro_halo"][0]
    boxes = [box(c, sizes) for c in design["components"].values()
             if c["place"] and sizes[c["master"]][0] * sizes[c["master"]][1] > 100]
    blocked = []
    for name, component in design["components"].items():
        if not component["master"].startswith("fakeram"):
            continue
        outline = box(component, sizes)
        orient = component["place"][3]
        reach = 2 * halo_x
        if orient == "N":
            edge = outline[0]
            front = (edge - reach, outline[1], edge, outline[3])
            clear = edge - core[0] >= reach
        else:
            edge = outline[2]
            front = (edge, outline[1], edge + reach, outline[3])
            clear = core[2] - edge >= reach
        if not clear or any(overlap(front, other) for other in boxes if other != outline):
            blocked.append(name)
    report.check("SRAM pins face logic", not blocked,
                 f"blocked: {' '.join(blocked[:4])}" if blocked else
                 f"every SRAM has {2 * halo_x:.2f} um of logic side clear in front of its pins")


def check_keepouts(report, design, plan, sizes):
    halo_x, halo_y = plan["macro_halo"]
    keepouts = []
    for component in design["components"].values():
        width, height = sizes[component["master"]]
        if component["place"] and width * height > 100:
            x1, y1, x2, y2 = box(component, sizes)
            keepouts.append((x1 - halo_x, y1 - halo_y, x2 + halo_x, y2 + halo_y))
    intruders = []
    for name, component in design["components"].items():
        width, height = sizes[component["master"]]
        if width * height > 100 or not component["place"]:
            continue
        outline = box(component, sizes)
        if any(overlap(outline, k) for k in keepouts):
            intruders.append(name)
    report.check("macro keep-outs", not intruders,
                 f"{len(intruders)} cells inside, first {intruders[:3]}" if intruders else
                 f"no cell within {halo_x} um (x) and {halo_y} um (y) of a macro")


def check_pins(report, level, design, settings, plan):
    die = design["die"]
    rules = PIN_SIDES[level]
    if plan.get("arrangement") == "row":
        rules = ROW_PIN_SIDES.get(level, []) + rules
    sides = [(re.compile(p), s) for p, s in rules]
    wrong = []
    unplaced = []
    layers = set()
    for name, pin in design["pins"].items():
        if pin["use"] != "SIGNAL":
            continue
        if not pin["place"]:
            unplaced.append(name)
            continue
        layers |= pin["layers"]
        x, y = pin["place"]
        near = {"west": abs(x - die[0]), "east": abs(die[2] - x),
                "south": abs(y - die[1]), "north": abs(die[3] - y)}
        edge = min(near, key=near.get)
        if near[edge] > PIN_EDGE_TOLERANCE:
            edge = "inside"
        expected = next(s for p, s in sides if p.match(name))
        if edge != expected:
            wrong.append(f"{name} {edge}")
    report.check("pin sides", not wrong and not unplaced,
                 f"unplaced {unplaced[:3]} wrong {wrong[:4]}" if wrong or unplaced else
                 f"{sum(1 for p in design['pins'].values() if p['use'] == 'SIGNAL')} "
                 "signal pins on their edges")
    allowed = ROUTING[level]["pins"]
    report.check("pin layers", layers <= allowed,
                 f"{' '.join(sorted(layers))} within {' '.join(sorted(allowed))}")


def check_layers(report, level, design, settings):
    wanted = ROUTING[level]["MAX_ROUTING_LAYER"]
    given = settings.get("MAX_ROUTING_LAYER")
    report.check("routing layers", given == wanted and settings.get("MIN_ROUTING_LAYER") == "M2",
                 f"MIN_ROUTING_LAYER {settings.get('MIN_ROUTING_LAYER')}, "
                 f"MAX_ROUTING_LAYER {given}, limit {wanted}")
    supply = design["supply_layers"]
    allowed = ROUTING[level]["supply"]
    report.check("supply layers", bool(supply) and supply <= allowed,
                 f"{' '.join(sorted(supply))} within {' '.join(sorted(allowed))}")
    power_pins = {l for p in design["pins"].values() if p["use"] in ("POWER", "GROUND")
                  for l in p["layers"]}
    top_supply = max(allowed, key=lambda l: int(l[1:]))
    report.check("supply pins", bool(power_pins) and power_pins <= {top_supply},
                 f"supply pins on {' '.join(sorted(power_pins)) or 'nothing'}, "
                 f"expected {top_supply}")


def check_scan(report, level, design):
    components = design["components"]
    loads = defaultdict(list)
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            loads[net].append((inst, pin))
    net_of = {}
    for net, terms in design["nets"].items():
        for term in terms:
            net_of[term] = net

    def passthrough(inst):
        master = components[inst]["master"] if inst in components else ""
        return re.match(r"(BUF|INV|HB|CKINV|CKBUF)", master)

    def reach(net, pin_name):
        """Ends on pin_name reached from a net through buffers and inverters."""
        found = []
        todo = [net]
        seen = set()
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads[current]:
                if inst == "PIN":
                    if re.match(pin_name, pin):
                        found.append(("PIN", pin))
                elif pin == pin_name:
                    found.append((inst, pin))
                elif passthrough(inst) and pin == "A":
                    out = net_of.get((inst, "Y"))
                    if out:
                        todo.append(out)
        return found

    # Spare flops stand on no chain, with their scan enable tied low
    flops = {n for n, c in components.items()
             if c["master"].startswith("SDF") and not n.startswith("spare_")}
    plain = [n for n, c in components.items()
             if re.match(r"(DFF|ASYNC|DHL|DLL)", c["master"])]
    report.check("scan flops", not plain and bool(flops),
                 f"{len(plain)} plain registers left, first {plain[:3]}" if plain else
                 f"{len(flops)} scan flops, no plain register")

    chains = []
    problems = []
    for name in sorted(design["pins"], key=lambda n: [int(d) for d in re.findall(r"\d+", n)]):
        match = re.match(r"scan_in\[(\d+)\]$", name)
        if not match:
            continue
        index = match.group(1)
        net = net_of.get(("PIN", name))
        length = 0
        visited = set()
        flop = None
        while net:
            ends = reach(net, "SI")
            outs = [e for e in reach(net, rf"scan_out\[{index}\]$") if e[0] == "PIN"]
            if outs:
                chains.append((index, length))
                if flop and "stage1" in flop:
                    problems.append(f"chain {index} ends on synchronizer stage {flop}")
                break
            if len(ends) != 1 or ends[0][0] in visited:
                if length or ends:
                    problems.append(f"chain {index} breaks after {length} flops")
                break
            flop = ends[0][0]
            visited.add(flop)
            length += 1
            net = net_of.get((flop, "QN"))
    stitched = sum(length for _, length in chains)
    own = [c for c in chains if c[1] > 0]
    report.check("scan chains", len(own) == CHAINS[level] and stitched == len(flops) and not problems,
                 "; ".join(problems[:3]) if problems else
                 f"{len(own)} chains of {', '.join(str(l) for _, l in own)} flops "
                 f"({stitched} of {len(flops)}), {CHAINS[level]} expected")

    enable = net_of.get(("PIN", "scan_en"))
    enables = {n for n, c in components.items()
               if c["master"].startswith(("SDF", "ICG")) and not n.startswith("spare_")}
    reached = {inst for inst, _ in reach(enable, "SE")} if enable else set()
    fanout = len(loads.get(enable, [])) - 1 if enable else 0
    report.check("scan enable tree", reached == enables and fanout <= SCAN_EN_PORT_FANOUT_MAX,
                 f"scan_en reaches {len(reached)} of {len(enables)} SE pins, "
                 f"port net fanout {fanout} (at most {SCAN_EN_PORT_FANOUT_MAX})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(PIN_SIDES))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--config", nargs="+", required=True)
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--platform", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    args = parser.parse_args()

    for path in [args.def_file, args.floorplan, *args.config]:
        if not os.path.exists(path):
            print(f"FAIL  input                  {path} is missing")
            return 1

    lef_dir = os.path.join(args.platform, "lef")
    lefs = [os.path.join(lef_dir, f) for f in sorted(os.listdir(lef_dir))
            if re.match(r"(asap7sc7p5t_28_(L|SL|R)_1x|fakeram)", f)]
    sizes = read_lef_sizes(lefs + args.lef)
    with open(args.floorplan) as plans:
        plan = json.load(plans)["levels"][args.level]
    settings = read_config(args.config)
    design = read_def(args.def_file)
    missing = {c["master"] for c in design["components"].values()} - set(sizes)
    if missing:
        print(f"FAIL  input                  no LEF size for {sorted(missing)[:4]}")
        return 1

    report = Report()
    check_outline(report, design, plan)
    check_utilization(report, args.level, design, plan, sizes)
    check_macros(report, args.level, design, plan, sizes)
    check_keepouts(report, design, plan, sizes)
    check_pins(report, args.level, design, settings, plan)
    check_layers(report, args.level, design, settings)
    check_scan(report, args.level, design)
    print(f"{args.level}: {report.failed} of the checks failed" if report.failed
          else f"{args.level}: floorplan and scan checks passed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
