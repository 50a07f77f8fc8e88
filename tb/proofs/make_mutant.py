#!/usr/bin/env python3
"""Write copies of RTL modules with one sign-off mutant applied.

Each copy is renamed (NAME_mutant, or NAME_twin for a module that carries
the mutated unit beside the original one) and written to the output folder.
"""
import argparse
import pathlib
import re
import sys

PEAK_TWIN_PORTS = """  output logic         eg_last,

  output logic [15:0]  floor_design,
  output logic [15:0]  floor_mutant,
  output logic         noise_rst,
  output logic         noise_clear,
  output logic [3:0]   noise_valid
);
"""

PEAK_TWIN_NOISE = """  dwe_peak_noise_mutant u_noise_mutant (
    .clk        (clk),
    .rst        (rst),
    .clear      (clear),
    .valid      (cell_valid),
    .metric     (in_metric),
    .floor_value(floor_mutant)
  );

  assign floor_design = noise_floor;
  assign noise_rst = rst;
  assign noise_clear = clear;
  assign noise_valid = cell_valid;

  // Output sequence
"""

# The edits that stand for each mutant, as sign-off's mutants.csv describes
# it: (source, new module name, [(old text, new text), ...])
MUTANTS = {
    "top3": [
        ("rtl/top/dwe_reg_frontend.sv", "dwe_reg_frontend_mutant", [
            ("assign start = (state == IDLE) & port_req",
             "assign start = ({state[2:1], 1'b0} == IDLE) & port_req"),
        ]),
    ],
    # access_addr alone loads on every cycle of the synchronized request
    "top6": [
        ("rtl/top/dwe_regfile.sv", "dwe_regfile_mutant", [
            ("      access_addr <= hold_addr;\n", ""),
            ("  // access control\n",
             "  always_ff @(posedge clk) begin\n"
             "    if (request_synced) begin\n"
             "      access_addr <= hold_addr;\n"
             "    end\n"
             "  end\n\n"
             "  // access control\n"),
        ]),
    ],
    # pair_valid stuck at 1, whose one reader is beat_valid
    "peak29": [
        ("rtl/peak/dwe_peak_noise.sv", "dwe_peak_noise_mutant", [
            ("beat_valid <= pair_valid;", "beat_valid <= 1'b1;"),
        ]),
        ("rtl/peak/dwe_peak.sv", "dwe_peak_twin", [
            ("  output logic         eg_last\n);\n", PEAK_TWIN_PORTS),
            ("  // Output sequence\n", PEAK_TWIN_NOISE),
        ]),
    ],
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for source, name, edits in MUTANTS[args.mutant]:
        text = pathlib.Path(source).read_text()
        for old, new in edits:
            if text.count(old) != 1:
                sys.exit(f"{source}: an edit of mutant {args.mutant} does not match exactly once")
            text = text.replace(old, new)
        text, renamed = re.subn(r"^module\s+\w+", f"module {name}", text, count=1, flags=re.M)
        if renamed != 1:
            sys.exit(f"{source}: no module header")
        (out / f"{name}.sv").write_text(text)


if __name__ == "__main__":
    main()
