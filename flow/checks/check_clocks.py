#!/usr/bin/env python3
"""Clock insertion delay and skew per level and flat. Exits 1 on any miss."""

import argparse
import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sessions  # noqa: E402

SPREAD_MAX_PS = 50
PIN_TOLERANCE_PS = 30
PIN_CORNER = "SS"
INSTANCES = {"u_lane0": "dwe_lane", "u_lane1": "dwe_lane", "u_lane2": "dwe_lane",
             "u_lane3": "dwe_lane", "u_peak": "dwe_peak"}


class Report:
    def __init__(self):
        self.failed = 0

    def line(self, ok, scope, corner, item, detail):
        status = "pass" if ok is None or ok else "FAIL"
        if ok is None:
            status = "info"
        print(f"{status:<5} {scope:<9} {corner:<3} {item:<22} {detail}")
        if ok is False:
            self.failed += 1


def spread(report, scope, corner, clock, arrivals, port=None):
    """Mean, insertion and the register farthest from the mean, flops only."""
    flops = [(pin, time) for pin, cell, time in arrivals if not cell.startswith(("fakeram", "dwe_"))]
    macros = [time for pin, cell, time in arrivals if cell.startswith("fakeram")]
    if not flops:
        report.line(False, scope, corner, f"{clock} registers", "no register is clocked")
        return None
    mean = sum(t for _, t in flops) / len(flops)
    far_pin, far_time = max(flops, key=lambda f: abs(f[1] - mean))
    insertion = f", insertion {mean - port:.1f} ps from the {clock} pin" if port is not None else ""
    report.line(None, scope, corner, f"{clock} arrival",
                f"mean {mean:.1f} ps over {len(flops)} flops, {min(t for _, t in flops):.1f} to "
                f"{max(t for _, t in flops):.1f}{insertion}"
                + (f"; SRAMs {min(macros):.1f} to {max(macros):.1f}" if macros else ""))
    report.line(abs(far_time - mean) <= SPREAD_MAX_PS, scope, corner, f"{clock} spread",
                f"{abs(far_time - mean):.1f} ps from the mean at {far_pin} "
                f"(at most {SPREAD_MAX_PS})")
    return mean


# Clock latency that each partition's constraints assume at its pin, as its
# own session reads them (the arrival at its clk port): it differs by grade
PIN_LATENCY_PS = {}


def pin_latency(report, scope, corner, pin, level, time):
    target = PIN_LATENCY_PS[level]
    judged = corner == PIN_CORNER
    ok = abs(time - target) <= PIN_TOLERANCE_PS if judged else None
    report.line(ok, scope, corner, f"{pin} latency",
                f"{time:.1f} ps, assumed {target:g} ps"
                + (f" (within {PIN_TOLERANCE_PS})" if judged else ", judged at SS"))


def by_clock(registers):
    clocks = defaultdict(list)
    for clock, pin, cell, time in registers:
        clocks[clock].append((pin, cell, time))
    return clocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sessions.add_arguments(parser)
    parser.add_argument("--constraints", default="constraints")
    args = parser.parse_args()

    opened = sessions.open_levels(args, ("dwe_lane", "dwe_peak", "dwe_top"))
    if opened is None:
        return 1
    grade, libs, sources = opened

    report = Report()
    level_means = {}
    periods = []
    release_periods = []
    try:
        # Each partition alone, from its own clock pin. A reused partition
        # reads its constraints at the release, as its own sign-off run did.
        for level in sessions.PARTITIONS:
            source = sources[level]
            sdc = os.path.join(args.constraints, f"{level}.sdc")
            own_grade = sessions.RELEASE_GRADE if source.reused else grade
            for corner in sessions.CORNERS:
                result = sessions.session(args.timer, args.work, f"{level}_{corner}", level, libs[corner],
                                          [source.netlist], [("-", source.spef(corner))], sdc,
                                          "func", corner, release=source.reused)
                period = sessions.expect_period(result, own_grade, "func", f"{level}_{corner}")
                (release_periods if source.reused else periods).append(period)
                if "clk" not in result["ports"]:
                    raise RuntimeError(f"{level}_{corner}: no arrival at the clk port")
                PIN_LATENCY_PS.setdefault(level, result["ports"]["clk"])
                for clock, arrivals in by_clock(result["registers"]).items():
                    mean = spread(report, level, corner, clock, arrivals, result["ports"].get(clock))
                    level_means[level, corner, clock] = mean

        # The top with the partitions' views: arrival at their clock pins
        top = sources["dwe_top"]
        sdc = os.path.join(args.constraints, "dwe_top.sdc")
        pins = [f"{instance}/clk" for instance in INSTANCES]
        for corner in sessions.CORNERS:
            result = sessions.session(args.timer, args.work, f"dwe_top_{corner}", "dwe_top",
                                      libs[corner] + top.view_libs(corner), [top.netlist],
                                      [("-", top.spef(corner))], sdc, "func", corner, pins=pins)
            periods.append(sessions.expect_period(result, grade, "func", f"dwe_top_{corner}"))
            for clock, arrivals in by_clock(result["registers"]).items():
                spread(report, "dwe_top", corner, clock, arrivals, result["ports"].get(clock))
            for pin in pins:
                pin_latency(report, "dwe_top", corner, pin, INSTANCES[pin.split("/")[0]], result["pins"][pin])

        # Flat: each instance's registers against its level's own run, whose
        # constraints assume the pin latency. The hierarchical pin itself has
        # no arrival of its own in the timer.
        netlists = [top.netlist] + [sources[level].netlist for level in sessions.PARTITIONS]
        for corner in sessions.CORNERS:
            spefs = [("-", top.spef(corner))] + [(i, sources[l].spef(corner)) for i, l in INSTANCES.items()]
            result = sessions.session(args.timer, args.work, f"flat_{corner}", "dwe_top", libs[corner],
                                      netlists, spefs, sdc, "func", corner)
            periods.append(sessions.expect_period(result, grade, "func", f"flat_{corner}"))
            grouped = defaultdict(list)
            for clock, pin, cell, time in result["registers"]:
                instance = pin.split("/")[0] if pin.split("/")[0] in INSTANCES else "top"
                grouped[instance, clock].append((pin, cell, time))
            for (instance, clock), arrivals in sorted(grouped.items()):
                mean = spread(report, f"flat {instance}", corner, clock, arrivals)
                level = INSTANCES.get(instance)
                if level and mean is not None and (level, corner, clock) in level_means:
                    latency = PIN_LATENCY_PS[level] + mean - level_means[level, corner, clock]
                    pin_latency(report, f"flat {instance}", corner, "clk", level, latency)
            everything = [time for clock, pin, cell, time in result["registers"]
                          if clock == "clk" and not cell.startswith("fakeram")]
            report.line(None, "flat", corner, "clk skew",
                        f"{max(everything) - min(everything):.1f} ps over {len(everything)} flops of the chip")
    except (RuntimeError, sessions.Missing) as error:
        print(f"FAIL  {error}")
        return 1

    print(f"grade {grade}: clk period {', '.join(sorted({f'{p:g}' for p in periods}))} ps in all {len(periods)} "
          f"sessions (DWE_GRADE={os.environ.get('DWE_GRADE', '(unset)')})"
          + (f", and {', '.join(sorted({f'{p:g}' for p in release_periods}))} ps in the "
             f"{len(release_periods)} release sessions of the reused partition" if release_periods else ""))
    print(f"clocks: {report.failed} of the checks failed" if report.failed else "clocks: every check passed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
