"""Script cases and the command line shared by the case generators."""

import argparse
import os

from dwe_model import MASK32


class ScriptCase:
    """One bench script and the expectations of the model that go with it."""

    HEADER = ""
    OP_END = None
    OP_PHASE = None
    OP_FIGURES_START = None
    OP_FIGURES = None
    EXPECTED_SUFFIX = ""
    EXPECTED_NAME = ""
    EXPECTED_LEGEND = ""

    def __init__(self, name):
        self.name = name
        self.words = []
        self.phases = []

    def op(self, code, arg=0, *more):
        self.words.append((code & 0xFF) << 24 | (arg & 0xFFFFFF))
        self.words.extend(word & MASK32 for word in more)

    def phase(self, text):
        self.phases.append(text)
        self.op(self.OP_PHASE, len(self.phases))

    def figures_start(self):
        self.op(self.OP_FIGURES_START)

    def figures(self):
        self.op(self.OP_FIGURES)

    def finish(self):
        self.op(self.OP_END)

    def expected_lines(self):
        raise NotImplementedError

    def write_files(self, folder):
        expected = self.expected_lines()
        script = os.path.join(folder, self.name + ".hex")
        with open(script, "w") as handle:
            handle.write(self.HEADER + "\n")
            handle.write("// %d script words, %d %s\n"
                         % (len(self.words) + 2, len(expected), self.EXPECTED_NAME))
            handle.write("%08x\n%08x\n" % (len(self.words) + 2, len(expected)))
            for word in self.words:
                handle.write("%08x\n" % word)
        with open(os.path.join(folder, self.name + self.EXPECTED_SUFFIX + ".hex"), "w") as handle:
            handle.write(self.HEADER + "\n")
            handle.write("// %s\n" % self.EXPECTED_LEGEND)
            for line in expected:
                handle.write(line + "\n")


def build(case_class, runs, name, states):
    for run_name, function in runs:
        if run_name == name:
            case = case_class(name, states)
            function(case)
            case.finish()
            return case
    raise KeyError(name)


def main(description, case_class, runs, folder, states, summary):
    """Write the named runs, or all of them, and print summary(name, case) for each."""
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("--out", default=folder)
    parser.add_argument("--states", type=int, default=states)
    parser.add_argument("runs", nargs="*")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    names = args.runs or [name for name, _ in runs]
    for name in names:
        case = build(case_class, runs, name, args.states)
        case.write_files(args.out)
        print(summary(name, case))
