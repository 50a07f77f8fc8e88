"""Timer sessions of the checks: each level's netlist and parasitics by stage."""

import os
import shlex
import subprocess

HERE = os.path.dirname(os.path.abspath(__file__))
CORNERS = {"SS": "slow", "FF": "fast"}
PARTITIONS = ("dwe_lane", "dwe_peak")


class Missing(Exception):
    pass


def need(path):
    if not os.path.exists(path):
        raise Missing(path)
    return path


class Sources:
    """Where a level's netlist, parasitics and views come from at one stage."""

    def __init__(self, build, level, stage, estimator, work, libs):
        self.build = build
        self.level = level
        self.stage = stage
        self.estimator = estimator
        self.work = work
        self.libs = libs
        results = os.path.join(build, "flow", level, "results", "asap7", level, "base")
        if stage.startswith("signoff"):
            # signoff:RUN takes the layout of another sign-off run of the level
            out = os.path.join(build, "signoff", stage.partition(":")[2] or level)
            self.netlist = need(os.path.join(out, "layout", "final.v"))
            self.spefs = {c: need(os.path.join(out, "parasitics", f"{c}.spef")) for c in CORNERS}
        elif stage == "routed":
            self.netlist = need(os.path.join(results, "6_final.v"))
            spef = need(os.path.join(results, "6_final.spef"))
            self.spefs = {c: spef for c in CORNERS}
        elif stage == "placed":
            self.netlist = need(os.path.join(results, "3_place.v"))
            self.database = need(os.path.join(results, "3_place.odb"))
            self.constraints = need(os.path.join(results, "3_place.sdc"))
            self.spefs = None
        else:
            raise ValueError(f"unknown stage {stage}")
        views = "abstract" if stage == "placed" else "views"
        self.views = os.path.join(build, "flow", views)

    def view_libs(self, corner):
        return [need(os.path.join(self.views, f"{p}_{CORNERS[corner]}.lib")) for p in PARTITIONS]

    def spef(self, corner):
        if self.spefs is None:
            # One estimate serves both corners, as the wire values have one set
            path = os.path.join(self.work, f"{self.level}.estimated.spef")
            libs = self.libs["SS"] + (self.view_libs("SS") if self.level == "dwe_top" else [])
            environment = {
                "CHECK_LIBS": " ".join(libs),
                "CHECK_DB": self.database,
                "CHECK_SDC": self.constraints,
                "CHECK_RC": os.path.join(os.path.dirname(HERE), "set_rc.tcl"),
                "CHECK_OUT": path,
            }
            run_tool(self.estimator, os.path.join(HERE, "estimate_parasitics.tcl"), environment,
                     os.path.join(self.work, f"{self.level}.estimate.log"))
            self.spefs = {c: need(path) for c in CORNERS}
        return self.spefs[corner]

    def describe(self):
        parasitics = "placement estimate" if self.stage == "placed" else \
            ", ".join(sorted({os.path.relpath(s, self.build) for s in self.spefs.values()}))
        return f"{self.level}: {self.stage}, {os.path.relpath(self.netlist, self.build)}, {parasitics}"


def run_tool(timer, script, environment, log):
    command = shlex.split(timer) + [script]
    # The layout flow's switch would leave scan_en free in both modes
    inherited = {k: v for k, v in os.environ.items() if k not in ("SDC_FREE_SCAN_EN", "SDC_INPUT_HOLD_MARGIN", "SDC_MODE")}
    with open(log, "w") as text:
        run = subprocess.run(command, env={**inherited, **environment}, stdout=text,
                             stderr=subprocess.STDOUT)
    if run.returncode != 0:
        raise RuntimeError(f"timer exit {run.returncode}, see {log}")


def session(timer, work, name, top, libs, netlists, spefs, sdc, mode, corner, groups=(), pins=()):
    """Run the timer once and read back its summary, port groups and clock arrivals."""
    out = os.path.join(work, name)
    environment = {
        "CHECK_TOP": top,
        "CHECK_LIBS": " ".join(libs),
        "CHECK_NETLISTS": " ".join(netlists),
        "CHECK_SPEFS": " ".join(f"{instance} {spef}" for instance, spef in spefs),
        "CHECK_SDC": sdc,
        "CHECK_MODE": mode,
        "CHECK_CORNER": corner,
        "CHECK_OUT": out,
        "CHECK_GROUPS": " ".join(f"{instance} {pattern}" for instance, pattern in groups),
        "CHECK_CLOCK_PINS": " ".join(pins),
    }
    run_tool(timer, os.path.join(HERE, "timing.tcl"), environment, out + ".log")

    result = {"summary": {}, "groups": [], "registers": [], "pins": {}, "ports": {}}
    with open(out + ".summary") as text:
        for line in text:
            key, value = line.split()
            result["summary"][key] = float(value)
    with open(out + ".groups") as text:
        for line in text:
            instance, pattern, count, setup, hold = line.split()
            result["groups"].append({
                "instance": instance, "pattern": pattern, "pins": int(count),
                "setup": None if setup == "none" else float(setup),
                "hold": None if hold == "none" else float(hold),
            })
    with open(out + ".clocks") as text:
        for line in text:
            kind, clock, pin, cell, early, late = line.split()
            middle = (float(early) + float(late)) / 2
            if kind == "register":
                result["registers"].append((clock, pin, cell, middle))
            else:
                result[kind + "s"][pin] = middle
    return result
