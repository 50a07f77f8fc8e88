#!/usr/bin/env python3
"""Size the die and the partitions from the synthesized netlists, and write
each level's floorplan settings and macro placement script."""

import argparse
import json
import math
import os
import re
import sys

# Placement grid of the kit
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
TRACK = 0.048
BLOCK_GRID = 0.432

# Partition outline
UTILIZATION = 0.52
PARTITION_MARGIN_X = 1.296
PARTITION_MARGIN_Y = 1.08
LANE_NORTH_SHARE = 0.6
MACRO_HALO_X = 2.16
MACRO_HALO_Y = 1.08
# Gap between neighbouring macros: abutted or 0.04 um apart, their M4
# obstructions and the wires to their end pins broke M4 spacing
MACRO_GAP = 0.48

# Lane height: at least one 8-row step of rows north and one south of the
# macros, beyond their halos and the partition margin
LANE_STRIP_STEPS = 2

# Top outline: width over height, release 1.3's unless the variant gives
# its own (--aspect)
ASPECT_RATIO = 1.5
TOP_MARGIN = 2.16
SPINE = 11.952
CHANNEL = 4.32
EAST_STRIP = 4.32
WEST_LOGIC_MIN = 8.64
# One row of lanes (--arrangement row): the bus runs in a strip along the
# lanes' north edges, and each lane holds its two record halves one above
# the other
BUS_STRIP = 8.1

# First estimates of scan cell area (um2), used until a level has a netlist
ESTIMATED_CELL_AREA = {"dwe_lane": 2750.0, "dwe_peak": 3100.0, "dwe_top": 1400.0}
PLANNED_MACROS = {
    "dwe_lane": {"fakeram_256x128": 4},
    "dwe_peak": {"fakeram7_256x32": 4},
    "dwe_top": {"fakeram_256x64": 1},
}
PARTITIONS = ("dwe_lane", "dwe_peak")

# Flops that the scan swap replaces, with the master that they become
SCAN_TWIN = [
    (re.compile(r"^DFFHQNx(\d)_(ASAP7_75t_\w+)$"), "SDFHx{0}_{1}"),
    (re.compile(r"^DFFHQx4_(ASAP7_75t_\w+)$"), "SDFHx4_{0}"),
    (re.compile(r"^DFFLQNx(\d)_(ASAP7_75t_\w+)$"), "SDFLx{0}_{1}"),
    (re.compile(r"^DFFLQx4_(ASAP7_75t_\w+)$"), "SDFLx4_{0}"),
]


def snap_up(value, grid):
    return math.ceil(round(value / grid, 6)) * grid


def snap_down(value, grid):
    return math.floor(round(value / grid, 6)) * grid


def um(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def scan_master(master):
    for pattern, twin in SCAN_TWIN:
        match = pattern.match(master)
        if match:
            return twin.format(*match.groups())
    return master


def read_netlist(path):
    """Return {module: [(master, instance), ...]} of a structural netlist."""
    modules = {}
    current = None
    statement = ""
    keywords = {"input", "output", "inout", "wire", "assign", "reg", "supply0",
                "supply1", "tri", "wand", "wor", "parameter", "localparam"}
    with open(path) as netlist:
        text = re.sub(r"/\*.*?\*/", "", netlist.read(), flags=re.S)
    for line in text.splitlines():
        line = line.split("//")[0]
        if not line.strip():
            continue
        statement += " " + line.strip()
        if not (statement.rstrip().endswith(";") or statement.strip() == "endmodule"):
            continue
        words = statement.split()
        statement = ""
        if words[0] == "module":
            current = re.split(r"[\s(;#]", " ".join(words[1:]).strip())[0]
            modules[current] = []
        elif words[0] == "endmodule":
            current = None
        elif current and words[0] not in keywords and len(words) > 1:
            instance = words[1]
            if instance.startswith("#"):
                continue
            modules[current].append((words[0], instance))
    return modules


def netlist_contents(path, top, sizes):
    """Cell area after the scan swap, cell and flop counts and macro masters."""
    modules = read_netlist(path)
    if top not in modules:
        sys.exit(f"floorplan: {path} has no module {top}")
    result = {"cells": 0, "flops": 0, "area": 0.0, "macros": {}}

    def walk(module):
        for master, _ in modules[module]:
            if master in PARTITIONS and module == top and master != top:
                continue
            if master in modules:
                walk(master)
                continue
            twin = scan_master(master)
            if twin not in sizes:
                sys.exit(f"floorplan: no LEF size for {twin} in {path}")
            width, height = sizes[twin]
            if master.startswith("fakeram"):
                result["macros"][master] = result["macros"].get(master, 0) + 1
                continue
            result["cells"] += 1
            result["area"] += width * height
            if twin != master or master.startswith("SDF"):
                result["flops"] += 1

    walk(top)
    return result


def level_contents(level, synth_dir, sizes):
    path = os.path.join(synth_dir, level, "synth.v")
    if os.path.exists(path):
        contents = netlist_contents(path, level, sizes)
        contents["source"] = os.path.relpath(path)
    else:
        contents = {"cells": None, "flops": None, "area": ESTIMATED_CELL_AREA[level],
                    "macros": dict(PLANNED_MACROS[level]), "source": "estimate"}
    contents["macro_area"] = sum(sizes[m][0] * sizes[m][1] * n
                                 for m, n in contents["macros"].items())
    return contents


def partition_width(core_area, height):
    core_height = height - 2 * PARTITION_MARGIN_Y
    return snap_up(core_area / core_height, BLOCK_GRID) + 2 * PARTITION_MARGIN_X


def peak_height(lane_height):
    core = snap_down(2 * lane_height + SPINE - 2 * PARTITION_MARGIN_Y, ROW_HEIGHT)
    return core + 2 * PARTITION_MARGIN_Y


def west_strip_width(top, sizes, core_height):
    aid_width = max(sizes[m][0] for m in top["macros"])
    needed = (top["area"] + top["macro_area"]) / UTILIZATION / core_height
    least = aid_width + 2 * MACRO_HALO_X + WEST_LOGIC_MIN
    return snap_up(max(needed, least), BLOCK_GRID)


def top_outline(lane_height, lane_area, peak_area, top, sizes):
    core_height = 2 * lane_height + SPINE
    lane_width = partition_width(lane_area, lane_height)
    peak_width = partition_width(peak_area, peak_height(lane_height))
    west = west_strip_width(top, sizes, core_height)
    core_width = (west + CHANNEL + 2 * lane_width + CHANNEL + CHANNEL + peak_width
                  + EAST_STRIP)
    return {
        "die": (core_width + 2 * TOP_MARGIN, core_height + 2 * TOP_MARGIN),
        "lane": (lane_width, lane_height),
        "peak": (peak_width, peak_height(lane_height)),
        "west_strip": west,
    }


def top_outline_row(lane_height, lane_area, peak_area, top, sizes):
    core_height = lane_height + BUS_STRIP
    peak_die_height = snap_down(core_height - 2 * PARTITION_MARGIN_Y, ROW_HEIGHT) \
        + 2 * PARTITION_MARGIN_Y
    lane_width = partition_width(lane_area, lane_height)
    peak_width = partition_width(peak_area, peak_die_height)
    west = west_strip_width(top, sizes, core_height)
    core_width = (west + CHANNEL + 4 * lane_width + 3 * CHANNEL + CHANNEL + peak_width
                  + EAST_STRIP)
    return {
        "die": (core_width + 2 * TOP_MARGIN, core_height + 2 * TOP_MARGIN),
        "lane": (lane_width, lane_height),
        "peak": (peak_width, peak_die_height),
        "west_strip": west,
        "arrangement": "row",
    }


def solve_die(lane_area, peak_area, top, sizes, lane_macro_height, aspect, arrangement):
    """Lane height (a whole number of 8-row steps) that brings the die
    nearest the aspect ratio."""
    step = 8 * ROW_HEIGHT
    stacked = 2 if arrangement == "row" else 1
    lowest = (stacked * lane_macro_height + (stacked - 1) * MACRO_GAP
              + 2 * (MACRO_HALO_Y + PARTITION_MARGIN_Y) + LANE_STRIP_STEPS * step)
    outline_of = top_outline_row if arrangement == "row" else top_outline
    best = None
    height = snap_up(lowest, step)
    while height < 4 * lowest:
        outline = outline_of(height, lane_area, peak_area, top, sizes)
        width, die_height = outline["die"]
        error = abs(width / die_height - aspect)
        if best is None or error < best[0]:
            best = (error, outline)
        height += step
    return best[1]


def lane_core(outline):
    width, height = outline["lane"]
    return width, height, (PARTITION_MARGIN_X, PARTITION_MARGIN_Y,
                           width - PARTITION_MARGIN_X, height - PARTITION_MARGIN_Y)


def lane_result(width, height, core, macro, macros, region, top_row, bottom_row, macro_height):
    return {
        "die": [0, 0, width, height],
        "core": list(core),
        "macro": macro,
        "macros": macros,
        "logic_region_width": region,
        "north_strip": core[3] - top_row - macro_height,
        "south_strip": bottom_row - core[1],
    }


def lane_plan(outline, sizes, contents):
    macro = next(iter(contents["macros"]))
    if contents["macros"][macro] == 2:
        return lane_plan_wide(outline, sizes, contents)
    if outline.get("arrangement") == "row":
        return lane_plan_stacked(outline, sizes, contents)
    macro_width, macro_height = sizes[macro]
    width, height, core = lane_core(outline)
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    region = snap_down((core_width - 4 * macro_width - MACRO_GAP) / 2, SITE_WIDTH)
    south = (core_height - macro_height) * (1 - LANE_NORTH_SHARE)
    y = snap_down(core[1] + south, TRACK)
    column_1 = core[0] + macro_width + region
    columns = [
        (core[0], "MY"),
        (column_1, "R0"),
        (snap_up(column_1 + macro_width + MACRO_GAP, SITE_WIDTH), "MY"),
        (snap_down(core[2] - macro_width, SITE_WIDTH), "R0"),
    ]
    macros = [{"x": x, "y": y, "orient": o} for x, o in columns]
    return lane_result(width, height, core, macro, macros, region, y, y, macro_height)


def lane_plan_wide(outline, sizes, contents):
    """Derivative M256: one 256x256 macro a record bank. The two banks stand
    at the core's west and east ends, pins facing each other across one
    logic region that holds the write data, the read select, the record
    register and the sums behind it."""
    macro = next(iter(contents["macros"]))
    macro_width, macro_height = sizes[macro]
    width, height, core = lane_core(outline)
    core_height = core[3] - core[1]
    south = (core_height - macro_height) * (1 - LANE_NORTH_SHARE)
    y = snap_down(core[1] + south, TRACK)
    west = core[0]
    east = snap_down(core[2] - macro_width, SITE_WIDTH)
    macros = [{"x": west, "y": y, "orient": "MY"},
              {"x": east, "y": y, "orient": "R0"}]
    return lane_result(width, height, core, macro, macros, east - (west + macro_width),
                       y, y, macro_height)


def lane_plan_stacked(outline, sizes, contents):
    """Lane of the one-row arrangement: record half 0 in the south row and
    half 1 in the north row, each half's two banks facing each other across
    one logic region that runs the lane's full height."""
    macro = next(iter(contents["macros"]))
    macro_width, macro_height = sizes[macro]
    width, height, core = lane_core(outline)
    core_height = core[3] - core[1]
    pitch = snap_up(macro_height + MACRO_GAP, TRACK)
    free = core_height - pitch - macro_height
    south = snap_down(core[1] + free * (1 - LANE_NORTH_SHARE), TRACK)
    north = south + pitch
    west = core[0]
    east = snap_down(core[2] - macro_width, SITE_WIDTH)
    macros = [{"x": west, "y": south, "orient": "MY"},
              {"x": east, "y": south, "orient": "R0"},
              {"x": west, "y": north, "orient": "MY"},
              {"x": east, "y": north, "orient": "R0"}]
    return lane_result(width, height, core, macro, macros, east - (west + macro_width),
                       north, south, macro_height)


def peak_plan(outline, sizes, contents):
    macro = next(iter(contents["macros"]))
    macro_width, macro_height = sizes[macro]
    width, height = outline["peak"]
    core = (PARTITION_MARGIN_X, PARTITION_MARGIN_Y,
            width - PARTITION_MARGIN_X, height - PARTITION_MARGIN_Y)
    west = snap_up(core[0], SITE_WIDTH)
    east = snap_down(core[2] - macro_width, SITE_WIDTH)
    low = snap_up(core[1], TRACK)
    high = low + snap_up(macro_height + MACRO_GAP, TRACK)
    places = [(west, low, "MY"), (east, low, "R0"), (west, high, "MY"), (east, high, "R0")]
    return {
        "die": [0, 0, width, height],
        "core": list(core),
        "macro": macro,
        "macros": [{"x": x, "y": y, "orient": o} for x, y, o in places],
        "pocket": [west + macro_width, low, east, high + macro_height],
    }


def aiding_table(sizes, contents, core, west):
    """The aiding table in the west strip's north corner"""
    aid = next(iter(contents["macros"]))
    aid_width, aid_height = sizes[aid]
    return aid, {"x": snap_down(core[0] + west - aid_width, SITE_WIDTH),
                 "y": snap_down(core[3] - aid_height, TRACK), "orient": "R0"}


def top_result(outline, core, lanes, peak_x, aid, aid_place, arrangement=None):
    width, height = outline["die"]
    peak_width, peak_die_height = outline["peak"]
    plan = {"die": [0, 0, width, height], "core": list(core)}
    if arrangement:
        plan["arrangement"] = arrangement
    plan.update({
        "lane": list(outline["lane"]),
        "lanes": lanes,
        "peak": {"x": peak_x, "y": core[1], "orient": "R0",
                 "size": [peak_width, peak_die_height]},
        "macro": aid,
        "macros": [aid_place],
        "west_strip": [core[0], core[0] + outline["west_strip"]],
    })
    return plan


def top_plan(outline, sizes, contents):
    width, height = outline["die"]
    lane_width, lane_height = outline["lane"]
    west = outline["west_strip"]
    core = (TOP_MARGIN, TOP_MARGIN, width - TOP_MARGIN, height - TOP_MARGIN)
    lane_x = [core[0] + west + CHANNEL,
              core[0] + west + CHANNEL + lane_width + CHANNEL]
    lane_y = [core[1], core[1] + lane_height + SPINE]
    lanes = [
        {"x": lane_x[0], "y": lane_y[0], "orient": "R0"},
        {"x": lane_x[1], "y": lane_y[0], "orient": "R0"},
        {"x": lane_x[0], "y": lane_y[1], "orient": "MX"},
        {"x": lane_x[1], "y": lane_y[1], "orient": "MX"},
    ]
    peak_x = lane_x[1] + lane_width + CHANNEL
    aid, aid_place = aiding_table(sizes, contents, core, west)
    plan = top_result(outline, core, lanes, peak_x, aid, aid_place)
    plan["spine"] = [lane_y[0] + lane_height, lane_y[1]]
    plan["channels"] = {"west": CHANNEL, "middle": CHANNEL, "east": CHANNEL,
                        "east_strip": EAST_STRIP, "spine": SPINE}
    return plan


def top_plan_row(outline, sizes, contents):
    width, height = outline["die"]
    lane_width, lane_height = outline["lane"]
    west = outline["west_strip"]
    core = (TOP_MARGIN, TOP_MARGIN, width - TOP_MARGIN, height - TOP_MARGIN)
    first = core[0] + west + CHANNEL
    lanes = [{"x": first + index * (lane_width + CHANNEL), "y": core[1], "orient": "R0"}
             for index in range(4)]
    peak_x = lanes[3]["x"] + lane_width + CHANNEL
    aid, aid_place = aiding_table(sizes, contents, core, west)
    spine = [core[1] + lane_height, core[3]]
    plan = top_result(outline, core, lanes, peak_x, aid, aid_place, arrangement="row")
    plan["spine"] = spine
    plan["clock_root"] = [width / 2, (spine[0] + spine[1]) / 2]
    plan["channels"] = {"west": CHANNEL, "between_lanes": CHANNEL, "east": CHANNEL,
                        "east_strip": EAST_STRIP, "bus_strip": BUS_STRIP}
    return plan


def floorplan_mk(plan):
    die = " ".join(um(v) for v in plan["die"])
    core = " ".join(um(v) for v in plan["core"])
    return (
        "# Written by flow/floorplan.py\n"
        f"export DIE_AREA = {die}\n"
        f"export CORE_AREA = {core}\n"
        f"export MACRO_ROWS_HALO_X = {um(MACRO_HALO_X)}\n"
        f"export MACRO_ROWS_HALO_Y = {um(MACRO_HALO_Y)}\n"
        + (f"export CLOCK_ROOT = {um(plan['clock_root'][0])} {um(plan['clock_root'][1])}\n"
           if "clock_root" in plan else "")
    )


TCL_FIND = """\
proc find_masters {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $name} {
      lappend found $inst
    }
  }
  return [lsort -command compare_inst_names $found]
}

proc compare_inst_names {a b} {
  return [string compare -nocase [$a getName] [$b getName]]
}

proc place_at {inst x y orient} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}
"""


def macro_script(level, name, master, count, body):
    return (
        "# Written by flow/floorplan.py\n\n"
        + TCL_FIND
        + f"""
set {name} [find_masters {master}]
if {{[llength ${name}] != {count}}} {{
  error "{level} floorplan: [llength ${name}] {master}, {count} expected"
}}
"""
        + body
    )


def place_loop(level, name, comment, macros, row_y=None):
    # Macros of one row share y, the others carry their own
    if row_y is None:
        places = " ".join(f"{{{um(m['x'])} {um(m['y'])} {m['orient']}}}" for m in macros)
        head, item, fields = "", "place", "x y orient"
    else:
        places = " ".join(f"{{{um(m['x'])} {m['orient']}}}" for m in macros)
        head, item, fields = f"set y {um(row_y)}\n", "column", "x orient"
    return f"""
{comment}
{head}foreach inst ${name} {item} {{{places}}} {{
  lassign ${item} {fields}
  place_at $inst $x $y $orient
  puts "{level} floorplan: [$inst getName] at $x $y $orient"
}}
"""


def lane_tcl(plan):
    pairing = """
# Record halves, paired by their shared write data
set halves [dict create]
foreach inst $rams {
  set net [[$inst findITerm "wd_in\\[0\\]"] getNet]
  set key [expr {$net eq "NULL" ? [$inst getName] : [$net getName]}]
  dict lappend halves $key $inst
}
set ordered {}
if {[dict size $halves] == 2} {
  foreach key [dict keys $halves] {
    lappend pairs [dict get $halves $key]
  }
  foreach pair [lsort -command {apply {{a b} {
    compare_inst_names [lindex $a 0] [lindex $b 0]
  }}} $pairs] {
    lappend ordered {*}$pair
  }
} else {
  puts "lane floorplan: write data not shared in pairs, macros taken in name order"
  set ordered $rams
}
"""
    return macro_script("lane", "rams", plan["macro"], 4, pairing + place_loop(
        "lane", "ordered", "# One row, pins of each pair facing the logic between them",
        plan["macros"], row_y=plan["macros"][0]["y"]))


def lane_tcl_stacked(plan):
    pairing = """
# Record halves, paired by their shared write data
set halves [dict create]
foreach inst $rams {
  set net [[$inst findITerm "wd_in\\[0\\]"] getNet]
  if {$net eq "NULL"} {
    error "lane floorplan: [$inst getName] has no write data"
  }
  dict lappend halves [$net getName] $inst
}
if {[dict size $halves] != 2} {
  error "lane floorplan: write data not shared in pairs"
}
set pairs [lsort -command {apply {{a b} {
  compare_inst_names [lindex $a 0] [lindex $b 0]
}}} [dict values $halves]]
set ordered [concat {*}$pairs]
"""
    return macro_script("lane", "rams", plan["macro"], 4, pairing + place_loop(
        "lane", "ordered",
        "# Half 0 in the south row, half 1 in the north row, pins facing the region",
        plan["macros"]))


def lane_tcl_wide(plan):
    return macro_script("lane", "rams", plan["macro"], 2, place_loop(
        "lane", "rams",
        "# Bank 0 west and bank 1 east, in name order, pins facing the logic between",
        plan["macros"], row_y=plan["macros"][0]["y"]))


def peak_tcl(plan):
    return macro_script("peak", "maps", plan["macro"], 4, place_loop(
        "peak", "maps",
        "# Two columns at the south end, pins facing each other across a pocket",
        plan["macros"]))


def top_tcl(plan):
    peak = plan["peak"]
    aid = plan["macros"][0]
    lane_comment = ("# Lanes in one row, pins north to the bus strip"
                    if plan.get("arrangement") == "row"
                    else "# Lanes in two rows facing the spine, lanes 2 and 3 mirrored")
    return (
        "# Written by flow/floorplan.py\n\n"
        + TCL_FIND
        + f"""
set lanes [find_masters dwe_lane]
set peaks [find_masters dwe_peak]
set tables [find_masters {plan['macro']}]
if {{[llength $lanes] != 4 || [llength $peaks] != 1 || [llength $tables] != 1}} {{
  error "top floorplan: 4 lanes, 1 peak and 1 aiding table expected"
}}
"""
        + place_loop("top", "lanes", lane_comment, plan["lanes"])
        + f"""
# Peak in the east strip
place_at [lindex $peaks 0] {um(peak['x'])} {um(peak['y'])} {peak['orient']}

# Aiding table in the west strip, pins west to the sequencer
place_at [lindex $tables 0] {um(aid['x'])} {um(aid['y'])} {aid['orient']}
"""
    )


def write_if_changed(path, text):
    if os.path.exists(path):
        with open(path) as old:
            if old.read() == text:
                return
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as new:
        new.write(text)
    print(f"floorplan: wrote {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--synth", default="build/synth")
    parser.add_argument("--out", default="build/flow")
    parser.add_argument("--platform", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--reuse-peak", metavar="FLOORPLAN_JSON",
                        help="a hardened peak reused as it is: its outline and contents "
                             "come from this build's floorplan, and the lane keeps the "
                             "height that the peak was sized against")
    parser.add_argument("--aspect", type=float, default=ASPECT_RATIO,
                        help="die width over height that the lane height is solved for")
    parser.add_argument("--arrangement", choices=("rows", "row"), default="rows",
                        help="lanes in two rows of two on a spine (release 1.3), or in one "
                             "row under a bus strip")
    args = parser.parse_args()

    lef_dir = os.path.join(args.platform, "lef")
    lefs = [os.path.join(lef_dir, f) for f in (
        "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "asap7sc7p5t_28_R_1x_220121a.lef", "fakeram_256x128.lef",
        "fakeram_256x64.lef", "fakeram7_256x32.lef", "fakeram7_256x256.lef")]
    sizes = read_lef_sizes(lefs)

    reused = None
    if args.reuse_peak:
        with open(args.reuse_peak) as plan_file:
            reused = json.load(plan_file)["levels"]
    levels = ("dwe_lane", "dwe_top") if reused else ("dwe_lane", "dwe_peak", "dwe_top")
    contents = {level: level_contents(level, args.synth, sizes) for level in levels}
    if reused:
        contents["dwe_peak"] = reused["dwe_peak"]["contents"]
    lane = contents["dwe_lane"]
    peak = contents["dwe_peak"]
    top = contents["dwe_top"]
    lane_area = (lane["area"] + lane["macro_area"]) / UTILIZATION
    peak_area = (peak["area"] + peak["macro_area"]) / UTILIZATION
    lane_macro_height = max(sizes[m][1] for m in lane["macros"])

    if reused:
        # The peak's outline is fixed, and with it the lane's height
        outline = top_outline(reused["dwe_lane"]["die"][3], lane_area, peak_area, top, sizes)
        if [round(v, 6) for v in outline["peak"]] != [round(v, 6) for v in reused["dwe_peak"]["die"][2:]]:
            sys.exit(f"floorplan: peak outline {outline['peak']} differs from the reused "
                     f"peak's {reused['dwe_peak']['die'][2:]}")
    else:
        outline = solve_die(lane_area, peak_area, top, sizes, lane_macro_height, args.aspect,
                            args.arrangement)
    plans = {
        "dwe_lane": lane_plan(outline, sizes, lane),
        "dwe_peak": reused["dwe_peak"] if reused else peak_plan(outline, sizes, peak),
        "dwe_top": (top_plan_row if outline.get("arrangement") == "row" else top_plan)(
            outline, sizes, top),
    }
    for level, plan in plans.items():
        core = plan["core"]
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        plan["contents"] = contents[level]
        if level in PARTITIONS:
            plan["utilization"] = (contents[level]["area"]
                                   + contents[level]["macro_area"]) / core_area
        else:
            blocks = 4 * outline["lane"][0] * outline["lane"][1] \
                + outline["peak"][0] * outline["peak"][1]
            plan["utilization"] = (top["area"] + top["macro_area"]) / (core_area - blocks)
        plan["macro_halo"] = [MACRO_HALO_X, MACRO_HALO_Y]

    lane_writer = lane_tcl
    if len(plans["dwe_lane"]["macros"]) == 2:
        lane_writer = lane_tcl_wide
    elif outline.get("arrangement") == "row":
        lane_writer = lane_tcl_stacked
    writers = {"dwe_lane": lane_writer,
               "dwe_peak": peak_tcl, "dwe_top": top_tcl}
    for level, plan in plans.items():
        if reused and level == "dwe_peak":
            continue
        folder = os.path.join(args.out, level)
        write_if_changed(os.path.join(folder, "floorplan.mk"), floorplan_mk(plan))
        write_if_changed(os.path.join(folder, "macros.tcl"), writers[level](plan))
    summary = {"aspect_ratio": outline["die"][0] / outline["die"][1],
               "target_utilization": UTILIZATION, "levels": plans}
    write_if_changed(os.path.join(args.out, "floorplan.json"),
                     json.dumps(summary, indent=2, default=float) + "\n")

    width, height = outline["die"]
    print(f"floorplan: die {um(width)} x {um(height)} um, aspect {width / height:.2f}")
    for level, plan in plans.items():
        die = plan["die"]
        print(f"floorplan: {level} {um(die[2])} x {um(die[3])} um, "
              f"utilization {100 * plan['utilization']:.1f}% "
              f"({plan['contents']['source']})")


if __name__ == "__main__":
    main()
