"""Timer sessions of the checks: each level's netlist and parasitics by stage."""

import os
import shlex
import subprocess

HERE = os.path.dirname(os.path.abspath(__file__))
CORNERS = {"SS": "slow", "FF": "fast"}
PARTITIONS = ("dwe_lane", "dwe_peak")


# Period of the core clock clk in func mode at each speed grade (ps): the
# release's 1,000 ps, the 1.1 GHz grade's 909 ps and the derivatives' (M256
# and wide) 1,000 ps. The constraints take the grade from DWE_GRADE
# (constraints/*.sdc), and so do the timer sessions, which inherit it; the
# scan shift clock is 10 ns at every grade.
RELEASE_GRADE = "1000"
GRADE_PERIOD_PS = {"1000": 1000.0, "1100": 909.0, "m256": 1000.0, "wide": 1000.0}
SHIFT_PERIOD_PS = 10000.0
PERIOD_TOLERANCE_PS = 0.01


class Missing(Exception):
    pass


class WrongGrade(RuntimeError):
    pass


def grade_of(grade):
    """The grade that the sessions must time, from --grade (None: the
    release). DWE_GRADE in the environment, which every timer session
    inherits and the constraints read, must name the same grade."""
    grade = grade or RELEASE_GRADE
    if grade not in GRADE_PERIOD_PS:
        raise WrongGrade(f"no period is known for grade {grade} (known: {', '.join(GRADE_PERIOD_PS)})")
    inherited = os.environ.get("DWE_GRADE")
    if (inherited or RELEASE_GRADE) != grade:
        raise WrongGrade(f"the timer sessions would read the constraints with DWE_GRADE="
                         f"{inherited if inherited is not None else '(unset)'}, not grade {grade}; "
                         f"run through make{' GRADE=' + grade if grade != RELEASE_GRADE else ' without GRADE'}, "
                         f"which exports DWE_GRADE")
    return grade


def expect_period(result, grade, mode, name):
    """The session's effective clk period must be the grade's (func) or the
    shift clock's: constraints read at another grade stop the check."""
    want = SHIFT_PERIOD_PS if mode == "shift" else GRADE_PERIOD_PS[grade]
    got = result["periods"].get("clk")
    if got is None:
        raise WrongGrade(f"{name}: the session reports no clk period")
    if abs(got - want) > PERIOD_TOLERANCE_PS:
        raise WrongGrade(f"{name}: clk period {got:g} ps in {mode} mode, where grade {grade} has {want:g} ps; "
                         f"the constraints were read at another grade (DWE_GRADE={os.environ.get('DWE_GRADE', '(unset)')})")
    return got


def need(path):
    if not os.path.exists(path):
        raise Missing(path)
    return path


def reused_levels(items):
    """LEVEL=BUILD pairs of --reuse: levels that a variant takes as they stand
    from another build folder (the derivative's peak from release 1.3's)."""
    reused = {}
    for item in items or ():
        level, _, build = item.partition("=")
        if level not in PARTITIONS or not build:
            raise ValueError(f"--reuse {item}: not LEVEL=BUILD for one of {', '.join(PARTITIONS)}")
        reused[level] = build
    return reused


def add_arguments(parser):
    """Arguments of every check that times the levels in sessions"""
    parser.add_argument("--build", default="build")
    parser.add_argument("--signoff", help="sign-off's run folders; default BUILD/signoff")
    parser.add_argument("--grade", help="speed grade that the sessions time (DWE_GRADE); default the release")
    parser.add_argument("--stages", nargs="+", required=True, help="LEVEL=signoff|routed|placed")
    parser.add_argument("--reuse", nargs="+", default=[], metavar="LEVEL=BUILD",
                        help="a partition taken as it stands from another build folder")
    parser.add_argument("--libs-SS", dest="libs_SS", nargs="+", required=True)
    parser.add_argument("--libs-FF", dest="libs_FF", nargs="+", required=True)
    parser.add_argument("--timer", required=True, help="command that runs a timer Tcl script")
    parser.add_argument("--estimator", help="command that estimates a placed level's parasitics")
    parser.add_argument("--work", required=True)


def open_levels(args, levels):
    """Grade, Liberty by corner and the sources of each level, or None after
    a FAIL line"""
    os.makedirs(args.work, exist_ok=True)
    libs = {"SS": args.libs_SS, "FF": args.libs_FF}
    stages = dict(s.split("=") for s in args.stages)
    try:
        grade = grade_of(args.grade)
    except WrongGrade as error:
        print(f"FAIL  {error}")
        return None
    try:
        reused = reused_levels(args.reuse)
        sources = {level: Sources(args.build, level, stages[level], args.estimator or args.timer,
                                  args.work, libs, args.signoff, reused)
                   for level in levels}
    except ValueError as error:
        print(f"FAIL  {error}")
        return None
    except Missing as missing:
        print(f"FAIL  input missing: {missing}")
        return None
    for source in sources.values():
        print(f"from {source.describe()}")
    return grade, libs, sources


class Sources:
    """Where a level's netlist, parasitics and views come from at one stage.
    A reused partition's layout and views are those of its own build folder,
    and its views are the routed ones at every stage of the top."""

    def __init__(self, build, level, stage, estimator, work, libs, signoff=None, reused=None):
        reused = reused or {}
        self.reused = level in reused
        build = reused.get(level, build)
        self.build = build
        self.level = level
        self.stage = stage
        self.estimator = estimator
        self.work = work
        self.libs = libs
        results = os.path.join(build, "flow", level, "results", "asap7", level, "base")
        if stage.startswith("signoff"):
            # signoff:RUN takes the layout of another sign-off run of the level.
            # Runs are under BUILD/signoff unless the sign-off folder is given.
            out = os.path.join(signoff or os.path.join(build, "signoff"), stage.partition(":")[2] or level)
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
        self.partition_views = {p: os.path.join(reused[p], "flow", "views") if p in reused
                                else os.path.join(build, "flow", views) for p in PARTITIONS}

    def view_libs(self, corner):
        return [need(os.path.join(self.partition_views[p], f"{p}_{CORNERS[corner]}.lib")) for p in PARTITIONS]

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

    def show(self, path):
        """A path inside the build folder from there, any other, or any of a
        reused level, as given."""
        inside = os.path.relpath(path, self.build)
        return path if self.reused or inside.startswith(os.pardir + os.sep) else inside

    def describe(self):
        parasitics = "placement estimate" if self.stage == "placed" else \
            ", ".join(sorted({self.show(s) for s in self.spefs.values()}))
        reused = f" (reused from {self.build})" if self.reused else ""
        return f"{self.level}{reused}: {self.stage}, {self.show(self.netlist)}, {parasitics}"


def run_tool(timer, script, environment, log, release=False):
    """Runs one timer script. A release session (a reused partition's own
    constraints) reads them without DWE_GRADE, as its sign-off run did."""
    command = shlex.split(timer) + [script]
    # The layout flow's switch would leave scan_en free in both modes
    dropped = ("SDC_FREE_SCAN_EN", "SDC_INPUT_HOLD_MARGIN", "SDC_MODE") + (("DWE_GRADE",) if release else ())
    inherited = {k: v for k, v in os.environ.items() if k not in dropped}
    with open(log, "w") as text:
        run = subprocess.run(command, env={**inherited, **environment}, stdout=text,
                             stderr=subprocess.STDOUT)
    if run.returncode != 0:
        raise RuntimeError(f"timer exit {run.returncode}, see {log}")


def session(timer, work, name, top, libs, netlists, spefs, sdc, mode, corner, groups=(), pins=(),
            release=False, ports=()):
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
        "CHECK_PORT_INSTANCES": " ".join(ports),
    }
    run_tool(timer, os.path.join(HERE, "timing.tcl"), environment, out + ".log", release)

    result = {"summary": {}, "groups": [], "registers": [], "pins": {}, "ports": {}, "periods": {},
              "instance_ports": []}
    with open(out + ".periods") as text:
        for line in text:
            clock, period = line.split()
            result["periods"][clock] = float(period)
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
    if ports:
        with open(out + ".ports") as text:
            for line in text:
                instance, port, bits, setup, hold = line.split()
                result["instance_ports"].append({
                    "instance": instance, "port": port, "bits": int(bits),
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
