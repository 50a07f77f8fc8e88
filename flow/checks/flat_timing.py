#!/usr/bin/env python3
"""Flat timing across the hierarchy at SS and FF, both modes. Exits 1 on a negative slack."""

import argparse
import csv
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sessions  # noqa: E402

LANES = ("u_lane0", "u_lane1", "u_lane2", "u_lane3")
# The top's own ports are named without an instance ("-"). scan_en is left
# out: case analysis holds it in both modes, so it times no path.
GROUPS = [(lane, pattern) for lane in LANES for pattern in ("cell_*", "res_*")] + \
    [("u_peak", pattern) for pattern in ("res_*", "ctl_*", "sts_*", "eg_*")] + \
    [("-", pattern) for pattern in ("ig_*", "eg_*", "reg_*", "scan_in*", "scan_out*")]
MODES = ("func", "shift")
FIELDS = ["mode", "corner", "instance", "ports", "pins", "setup_wns_ps", "setup_tns_ps",
          "hold_wns_ps", "hold_tns_ps"]
PORT_FIELDS = ["mode", "corner", "instance", "port", "bits", "setup_ps", "hold_ps"]


def worst(values):
    timed = [v for v in values if v != "none"]
    return min(timed) if timed else "none"


def print_ports(port_rows):
    """Each lane port in func mode, worst over the instances at each corner."""
    corners = list(sessions.CORNERS)
    ports = sorted({row["port"] for row in port_rows if row["mode"] == "func"})
    header = "".join(f"{side + ' ' + corner:>12}" for corner in corners for side in ("setup", "hold"))
    print(f"{'lane port':<14}{'bits':>5}{header}   worst setup at")
    for port in ports:
        cells = ""
        setups = []
        bits = ""
        for corner in corners:
            found = [r for r in port_rows if r["mode"] == "func" and r["corner"] == corner and r["port"] == port]
            bits = found[0]["bits"] if found else bits
            for side in ("setup_ps", "hold_ps"):
                value = worst(r[side] for r in found)
                cells += f"{value:>12.1f}" if value != "none" else f"{'none':>12}"
            setups += [(r["setup_ps"], r["instance"], corner) for r in found if r["setup_ps"] != "none"]
        at = min(setups)[1:] if setups else ("-", "")
        print(f"{port:<14}{bits:>5}{cells}   {' '.join(at)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sessions.add_arguments(parser)
    parser.add_argument("--sdc", default="constraints/dwe_top.sdc")
    parser.add_argument("--table", required=True, help="CSV written here")
    parser.add_argument("--port-table", help="CSV of every lane port of each instance, written here")
    args = parser.parse_args()

    opened = sessions.open_levels(args, ("dwe_top",) + sessions.PARTITIONS)
    if opened is None:
        return 1
    grade, libs, sources = opened
    instances = {lane: "dwe_lane" for lane in LANES}
    instances["u_peak"] = "dwe_peak"
    netlists = [source.netlist for source in sources.values()]

    rows = []
    port_rows = []
    failures = []
    periods = []
    try:
        for mode in MODES:
            for corner in sessions.CORNERS:
                spefs = [("-", sources["dwe_top"].spef(corner))] + \
                    [(i, sources[level].spef(corner)) for i, level in instances.items()]
                result = sessions.session(args.timer, args.work, f"flat_{mode}_{corner}", "dwe_top",
                                          libs[corner], netlists, spefs, args.sdc, mode, corner, GROUPS,
                                          ports=LANES if args.port_table else ())
                periods.append((mode, sessions.expect_period(result, grade, mode, f"flat_{mode}_{corner}")))
                summary = result["summary"]
                rows.append({"mode": mode, "corner": corner, "instance": "dwe_top", "ports": "all",
                             "pins": "", "setup_wns_ps": summary["setup_wns"],
                             "setup_tns_ps": summary["setup_tns"], "hold_wns_ps": summary["hold_wns"],
                             "hold_tns_ps": summary["hold_tns"]})
                for group in result["groups"]:
                    instance = "dwe_top" if group["instance"] == "-" else group["instance"]
                    rows.append({"mode": mode, "corner": corner, "instance": instance,
                                 "ports": group["pattern"], "pins": group["pins"],
                                 "setup_wns_ps": "none" if group["setup"] is None else group["setup"],
                                 "setup_tns_ps": "", "hold_wns_ps": "none" if group["hold"] is None else group["hold"],
                                 "hold_tns_ps": ""})
                for port in result["instance_ports"]:
                    port_rows.append({"mode": mode, "corner": corner, "instance": port["instance"],
                                      "port": port["port"], "bits": port["bits"],
                                      "setup_ps": "none" if port["setup"] is None else port["setup"],
                                      "hold_ps": "none" if port["hold"] is None else port["hold"]})
    except (RuntimeError, sessions.Missing) as error:
        print(f"FAIL  {error}")
        return 1

    # A port group with no timed path in func mode is a broken link, not a pass
    for row in rows:
        where = f"{row['mode']} {row['corner']} {row['instance']} {row['ports']}"
        for side in ("setup_wns_ps", "hold_wns_ps"):
            value = row[side]
            if value == "none":
                if row["mode"] == "func":
                    failures.append(f"{where}: no {side.split('_')[0]} path")
            elif value < 0:
                failures.append(f"{where}: {side.split('_')[0]} {value:.1f} ps")

    # Single lane ports: scan ports and a reset may time no path in a mode,
    # which the groups above answer for, so only a negative slack counts
    for row in port_rows:
        for side in ("setup_ps", "hold_ps"):
            if row[side] != "none" and row[side] < 0:
                failures.append(f"{row['mode']} {row['corner']} {row['instance']}/{row['port']}: "
                                f"{side.split('_')[0]} {row[side]:.1f} ps")
    if args.port_table and not port_rows:
        failures.append("no lane port was timed")

    with open(args.table, "w", newline="") as table:
        writer = csv.DictWriter(table, fieldnames=FIELDS)
        writer.writeheader()
        writer.writerows(rows)
    if args.port_table:
        with open(args.port_table, "w", newline="") as table:
            writer = csv.DictWriter(table, fieldnames=PORT_FIELDS)
            writer.writeheader()
            writer.writerows(port_rows)

    print(f"{'mode':<6}{'corner':<7}{'instance':<9}{'ports':<8}{'pins':>5}{'setup':>10}{'TNS':>11}"
          f"{'hold':>10}{'TNS':>11}")
    for row in rows:
        cells = [f"{row[key]:>{width}.1f}" if isinstance(row[key], float) else f"{row[key]:>{width}}"
                 for key, width in (("setup_wns_ps", 10), ("setup_tns_ps", 11),
                                    ("hold_wns_ps", 10), ("hold_tns_ps", 11))]
        print(f"{row['mode']:<6}{row['corner']:<7}{row['instance']:<9}{row['ports']:<8}{row['pins']:>5}"
              + "".join(cells))
    print(f"table: {args.table} (ps)")
    if port_rows:
        print_ports(port_rows)
        print(f"lane ports: {args.port_table} (ps, every instance)")
    print(f"grade {grade}: clk period " + ", ".join(f"{p:g} ps in {m}" for m, p in dict(periods).items())
          + f" (DWE_GRADE={os.environ.get('DWE_GRADE', '(unset)')})")
    for failure in failures:
        print(f"FAIL  {failure}")
    print(f"flat timing: {len(failures)} negative or missing slacks" if failures else
          "flat timing: every slack is positive")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
