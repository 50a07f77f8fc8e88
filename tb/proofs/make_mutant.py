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
  output logic [3:0]   noise_valid,
  output logic [3:0]   probe_in_valid,
  output logic [3:0]   probe_in_close,
  output logic         probe_rst,
  output logic [3:0]   probe_count,
  output logic         probe_ended,
  output logic [1:0]   probe_phase,
  output logic [2:0]   probe_read_stage,
  output logic         probe_readback,
  output logic [8:0]   probe_readback_addr,
  output logic [8:0]   probe_write_count,
  output logic [2:0]   probe_read_pointer,
  output logic [2:0]   probe_write_pointer,
  output logic [7:0]   probe_slot_last,
  output logic         probe_summary_offered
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
  assign probe_in_valid = in_valid;
  assign probe_in_close = in_close;
  assign probe_rst = rst;
  assign probe_count = count;

  // Output sequence
"""

# Copies of the sequencer and egress that show the state which the peak
# proof's induction steps name
PROBE_SEQUENCER = [
    ("  output logic       clear\n);\n",
     "  output logic       clear,\n"
     "  output logic       probe_ended,\n"
     "  output logic [1:0] probe_phase,\n"
     "  output logic [2:0] probe_read_stage,\n"
     "  output logic       probe_readback,\n"
     "  output logic [8:0] probe_readback_addr,\n"
     "  output logic [8:0] probe_write_count\n);\n"),
    ("  assign clear        = summary_taken;\n",
     "  assign clear        = summary_taken;\n"
     "  assign probe_ended = ended;\n"
     "  assign probe_phase = phase;\n"
     "  assign probe_read_stage = read_stage;\n"
     "  assign probe_readback = readback;\n"
     "  assign probe_readback_addr = readback_addr;\n"
     "  assign probe_write_count = write_count;\n"),
]

PROBE_EGRESS = [
    ("  output logic         eg_last\n);\n",
     "  output logic         eg_last,\n"
     "  output logic [2:0]   probe_read_pointer,\n"
     "  output logic [2:0]   probe_write_pointer,\n"
     "  output logic [7:0]   probe_slot_last,\n"
     "  output logic         probe_summary_offered\n);\n"),
    ("    assign slot[k] = word;\n",
     "    assign slot[k] = word;\n"
     "    assign probe_slot_last[k] = word[WORD-1];\n"),
    ("  assign summary_taken = ready_seen & summary_offered;\n",
     "  assign summary_taken = ready_seen & summary_offered;\n"
     "  assign probe_read_pointer = read_pointer;\n"
     "  assign probe_write_pointer = write_pointer;\n"
     "  assign probe_summary_offered = summary_offered;\n"),
]

PROBE_PEAK = [
    ("  dwe_peak_sequencer u_sequencer (\n", "  dwe_peak_sequencer_probe u_sequencer (\n"),
    ("    .clear        (clear)\n  );\n",
     "    .clear        (clear),\n"
     "    .probe_ended        (probe_ended),\n"
     "    .probe_phase        (probe_phase),\n"
     "    .probe_read_stage   (probe_read_stage),\n"
     "    .probe_readback     (probe_readback),\n"
     "    .probe_readback_addr(probe_readback_addr),\n"
     "    .probe_write_count  (probe_write_count)\n  );\n"),
    ("  dwe_peak_egress u_egress (\n", "  dwe_peak_egress_probe u_egress (\n"),
    ("    .eg_last      (eg_last)\n  );\n",
     "    .eg_last      (eg_last),\n"
     "    .probe_read_pointer   (probe_read_pointer),\n"
     "    .probe_write_pointer  (probe_write_pointer),\n"
     "    .probe_slot_last      (probe_slot_last),\n"
     "    .probe_summary_offered(probe_summary_offered)\n  );\n"),
]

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
    # The same mutant in revision B's register bank (make eco-src)
    "top6_revb": [
        ("build/eco/revb/src/rtl/top/dwe_regfile.sv", "dwe_regfile_mutant", [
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
        ] + PROBE_PEAK),
        ("rtl/peak/dwe_peak_sequencer.sv", "dwe_peak_sequencer_probe", PROBE_SEQUENCER),
        ("rtl/peak/dwe_peak_egress.sv", "dwe_peak_egress_probe", PROBE_EGRESS),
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
