"""Collects the hand-off files of the three levels, of revision B's top and of
the speed grades' levels into one folder."""

import argparse
import hashlib
import json
import re
import shutil
import sys
from pathlib import Path

LEVELS = ("dwe_lane", "dwe_peak", "dwe_top", "dwe_top_revb")
PARTITIONS = ("dwe_lane", "dwe_peak")
CORNERS = ("SS", "TT", "FF")
VIEW_CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")
SRAMS = ("fakeram_256x128", "fakeram_256x64", "fakeram7_256x32", "fakeram7_256x256")

# Hand-off name of each top, with the flow variant that routed it
TOPS = {"dwe_top": "base", "dwe_top_revb": "revb"}

# Speed grades and derivatives collected by default (--grade, or
# --release-only for none). A grade's levels go by their sign-off
# configurations, LEVEL_GRADE, and come from the grade's build folder,
# build/gGRADE by default: the flow's results and partition views under
# flow/, the written views under handoff/views. The derivative M256 builds
# no peak: its top holds release 1.3's, which the release's entries carry.
# The wide derivative builds all three levels, as the grade does.
GRADES = ("1100", "m256", "wide")
GRADE_LEVELS = ("dwe_lane", "dwe_peak", "dwe_top")
REUSED = {"m256": ("dwe_peak",)}


class Grade:
    def __init__(self, text):
        self.name, _, build = text.partition("=")
        if not re.fullmatch(r"[a-z]?\d+|wide", self.name):
            raise argparse.ArgumentTypeError(f"--grade {text}: not GRADE or GRADE=BUILD")
        self.build = Path(build or f"build/g{self.name}")
        self.flow = self.build / "flow"
        self.views = self.flow / "views"
        self.written = self.build / "handoff" / "views"
        # The flow folder as sign-off's configurations and reports name it
        self.named = Path("build") / f"g{self.name}" / "flow"
        self.levels = [f"{level}_{self.name}" for level in GRADE_LEVELS
                       if level not in REUSED.get(self.name, ())]


GRADE_OF = {}


def grade_of(level):
    return GRADE_OF.get(level)


def design(level):
    if grade_of(level):
        return level[:-len(grade_of(level).name) - 1]
    return "dwe_top" if level in TOPS else level


def is_top(level):
    return design(level) == "dwe_top"


def results_of(level, flow):
    name = design(level)
    if grade_of(level):
        return grade_of(level).flow / name / "results" / "asap7" / name / "base"
    return flow / name / "results" / "asap7" / name / TOPS.get(level, "base")


def views_of(level, views):
    """The layout flow's partition views of the level's build."""
    return grade_of(level).views if grade_of(level) else views


def written_of(level, written):
    """Where the level's written views are: a grade's in its own hand-off folder."""
    return grade_of(level).written if grade_of(level) else written


def sources(level, flow, signoff, views, written):
    """Hand-off name and the file that it is copied from, for one level."""
    results = results_of(level, flow)
    written = written_of(level, written)
    files = [
        (f"{level}.odb", results / "6_final.odb"),
        (f"{level}.def", results / "6_final.def"),
        (f"{level}.gds", results / "6_final.gds"),
        (f"{level}.v", results / "6_final.v"),
        (f"{level}.sdc", Path("constraints") / f"{design(level)}.sdc"),
    ]
    files += [(f"{level}.{corner}.spef", signoff / level / "parasitics" / f"{corner}.spef") for corner in CORNERS]
    if design(level) in PARTITIONS:
        files.append((f"{level}.lef", written / f"{level}.lef"))
        files += [(f"{level}_{corner}.lib", written / f"{level}_{corner}.lib") for corner in VIEW_CORNERS]
    files += [(f"{level}.{mode}.{corner}.sdc", written / f"{level}.{mode}.{corner}.sdc")
              for mode in MODES for corner in CORNERS]
    return files


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def judged_files(level, flow, signoff):
    """Files that the level's sign-off run read, by the path that its report gives."""
    report = json.loads((signoff / level / "report.json").read_text())
    problems = []
    grade = grade_of(level)
    for name, digest in report["inputs"].items():
        path = Path(name)
        if grade and path.is_relative_to(grade.named):
            path = grade.flow / path.relative_to(grade.named)
        elif path.parts[:2] == ("build", "flow"):
            path = flow.joinpath(*path.parts[2:])
        elif path.parts[0] != "constraints":
            continue
        if not path.exists():
            problems.append(f"{level}: {path} that sign-off read is missing")
        elif sha256(path) != digest:
            problems.append(f"{level}: {path} is not the file that sign-off read")
    return problems


def gds_cells(path):
    import klayout.db as db
    layout = db.Layout()
    layout.read(str(path))
    found = {}
    for name in PARTITIONS + SRAMS:
        cell = layout.cell(name)
        if cell is not None:
            shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
            found[name] = shapes + cell.child_instances()
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", type=Path, required=True)
    parser.add_argument("--signoff", type=Path, required=True)
    parser.add_argument("--views", type=Path, required=True, help="the layout flow's partition views")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--check", action="store_true", help="look for the inputs and copy nothing")
    parser.add_argument("--grade", action="append", type=Grade, metavar="GRADE[=BUILD]",
                        help=f"a speed grade to collect, from its build folder (build/gGRADE); "
                             f"default {', '.join(GRADES)}")
    parser.add_argument("--release-only", action="store_true",
                        help="collect release 1.3 alone, for a build without the grades' runs")
    args = parser.parse_args()
    written = args.out / "views"
    if args.release_only and args.grade:
        parser.error("--release-only and --grade exclude each other")
    grades = [] if args.release_only else args.grade or [Grade(name) for name in GRADES]
    for grade in grades:
        GRADE_OF.update({level: grade for level in grade.levels})
    levels = list(LEVELS) + [level for grade in grades for level in grade.levels]

    # Inputs
    missing = []
    for level in levels:
        for _, path in sources(level, args.flow, args.signoff, args.views, written):
            if args.check and path.parent == written_of(level, written):
                # Before the views are written: the layout flow's, by the
                # design's name
                path = views_of(level, args.views) / (design(level) + path.name[len(level):])
                if path.suffix == ".sdc":
                    continue
            if not path.is_file() or path.stat().st_size == 0:
                missing.append(str(path))
        if not (args.signoff / level / "report.json").is_file():
            missing.append(str(args.signoff / level / "report.json"))
    if missing:
        print("handoff: missing inputs:\n  " + "\n  ".join(missing), file=sys.stderr)
        return 1

    # Sign-off must have judged these very layouts and constraints
    problems = []
    for level in levels:
        problems += judged_files(level, args.flow, args.signoff)

    # A grade's run must be a run of the grade's configuration, on the
    # grade's layout
    for level in levels:
        if not grade_of(level):
            continue
        report = json.loads((args.signoff / level / "report.json").read_text())
        own_def = results_of(level, args.flow) / "6_final.def"
        grade = grade_of(level)
        read = {grade.flow / Path(name).relative_to(grade.named) for name in report["inputs"]
                if Path(name).is_relative_to(grade.named)}
        if report.get("name") != level or own_def not in read:
            problems.append(f"{level}: {args.signoff / level} is not a sign-off run of {level} on {own_def}")

    # Revision B's run also read revision A's DEF, as the start of the
    # change, so it must be seen to have read its own
    report = json.loads((args.signoff / "dwe_top_revb" / "report.json").read_text())
    revb_def = results_of("dwe_top_revb", args.flow) / "6_final.def"
    read = {args.flow.joinpath(*Path(name).parts[2:]) for name in report["inputs"]
            if Path(name).parts[:2] == ("build", "flow")}
    if report.get("name") != "dwe_top_revb" or revb_def not in read:
        problems.append(f"dwe_top_revb: {args.signoff / 'dwe_top_revb'} is not a sign-off run of {revb_def}")

    # Each top's stream holds the partitions' layouts; the kit draws no SRAM
    empty = set()
    tops = [level for level in levels if is_top(level)]
    for top in tops:
        top_gds = results_of(top, args.flow) / "6_final.gds"
        cells = gds_cells(top_gds)
        for name in PARTITIONS:
            if not cells.get(name):
                problems.append(f"{top}: {top_gds} holds no layout of {name}")
        empty.update(name for name in SRAMS if name in cells and not cells[name])
    if problems:
        print("handoff: " + "\n  ".join(problems), file=sys.stderr)
        return 1
    print(f"handoff: inputs present; the GDS of {' and '.join(tops)} holds {', '.join(PARTITIONS)}; "
          f"SRAM cells without layout (the kit draws none): {', '.join(n for n in SRAMS if n in empty) or 'none'}")
    if args.check:
        return 0

    # Copies
    for level in levels:
        folder = args.out / level
        if folder.exists():
            shutil.rmtree(folder)
        folder.mkdir(parents=True)
        for name, path in sources(level, args.flow, args.signoff, args.views, written):
            shutil.copyfile(path, folder / name)
        print(f"handoff: {folder}: {len(list(folder.iterdir()))} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
