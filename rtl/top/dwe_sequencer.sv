// Tile queue, output pending flag and the peak's closing-tile controls.
// The queue has two places, running and next. A tile leaves the running place
// in the cycle its last beat or close marker leaves the ingress, and the next
// tile moves up at the same edge. A TILE write is placed by the queue as it
// stands at the start of the cycle, so a write that meets a leaving tile with
// both places held is refused, and one that lands in the next place while
// the running tile leaves runs from the following cycle.
module dwe_sequencer (
  input  logic        clk,
  input  logic        core_reset,

  input  logic        tile_write,
  input  logic [25:0] tile_config,
  output logic        tile_rejected,

  input  logic        tile_end,
  input  logic        output_start,
  input  logic        close_marker,
  input  logic [2:0]  error_fields,
  input  logic [7:0]  error_symbol,
  input  logic [7:0]  error_beat,
  input  logic        dropping,

  input  logic        sts_done,
  input  logic        sts_failed,
  output logic        summary_done,
  output logic        summary_failed,

  output logic        run_valid,
  output logic        run_valid_next,
  output logic [7:0]  run_tile,
  output logic [7:0]  run_last,
  output logic [4:0]  run_satellite,
  output logic [3:0]  run_shift_next,
  output logic        run_aid_enable,
  output logic        next_valid,
  output logic [4:0]  next_satellite,
  output logic        next_aid_enable,
  output logic        write_to_run,
  output logic        write_to_next,
  output logic        output_pending,
  output logic [23:0] status,

  output logic [7:0]  ctl_tile,
  output logic [7:0]  ctl_last,
  output logic [4:0]  ctl_satellite,
  output logic        ctl_failed,
  output logic [2:0]  ctl_error,
  output logic [7:0]  ctl_error_symbol,
  output logic [7:0]  ctl_error_beat
);

  logic [25:0] run_config;
  logic [25:0] run_config_next;
  logic [25:0] next_config;

  // queue places
  assign tile_rejected = tile_write & run_valid & next_valid;
  assign write_to_run = tile_write & ~next_valid & (~run_valid | tile_end);
  assign write_to_next = tile_write & run_valid & ~next_valid & ~tile_end;
  assign run_valid_next = (run_valid & ~tile_end) | (next_valid & tile_end) | write_to_run;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      run_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      run_valid <= run_valid_next;
      next_valid <= (next_valid & ~tile_end) | write_to_next;
    end
  end

  always_comb begin
    if (write_to_run) begin
      run_config_next = tile_config;
    end else if (tile_end) begin
      run_config_next = next_config;
    end else begin
      run_config_next = run_config;
    end
  end

  always_ff @(posedge clk) begin
    run_config <= run_config_next;
  end

  always_ff @(posedge clk) begin
    if (tile_write && !next_valid) begin
      next_config <= tile_config;
    end
  end

  // {aid enable, shift, satellite, last symbol, tile}
  assign run_tile = run_config[7:0];
  assign run_last = run_config[15:8];
  assign run_satellite = run_config[20:16];
  assign run_shift_next = run_config_next[24:21];
  assign run_aid_enable = run_config[25];
  assign next_satellite = next_config[20:16];
  assign next_aid_enable = next_config[25];

  // Registered at the top, since the peak sits at the far edge of the die.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      summary_done <= 1'b0;
      summary_failed <= 1'b0;
    end else begin
      summary_done <= sts_done;
      summary_failed <= sts_failed;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      output_pending <= 1'b0;
    end else if (output_start) begin
      output_pending <= 1'b1;
    end else if (summary_done) begin
      output_pending <= 1'b0;
    end
  end

  // closing tile for the peak
  always_ff @(posedge clk) begin
    if (core_reset) begin
      ctl_tile <= 8'd0;
      ctl_last <= 8'd0;
      ctl_satellite <= 5'd0;
      ctl_failed <= 1'b0;
      ctl_error <= 3'd0;
      ctl_error_symbol <= 8'd0;
      ctl_error_beat <= 8'd0;
    end else if (output_start) begin
      ctl_tile <= run_tile;
      ctl_last <= run_last;
      ctl_satellite <= run_satellite;
      ctl_failed <= close_marker;
      if (close_marker) begin
        ctl_error <= error_fields;
        ctl_error_symbol <= error_symbol;
        ctl_error_beat <= error_beat;
      end else begin
        ctl_error <= 3'd0;
        ctl_error_symbol <= 8'd0;
        ctl_error_beat <= 8'd0;
      end
    end
  end

  assign status = {next_valid ? next_config[7:0] : 8'd0,
                   run_valid ? run_tile : 8'd0,
                   4'd0,
                   dropping,
                   output_pending,
                   next_valid,
                   run_valid};

endmodule
