// Aiding table and the engine's prefetch of known flags and data bits.
// We keep three pairs: the running tile's current symbol, its next symbol,
// and symbol 0 of the queued tile. Whenever one is missing the engine reads
// its word, one read at a time, and a register access waits while the engine
// reads. A symbol step, a tile change or a TILE write cancels a read in
// flight, which is then repeated for the new target.
module dwe_aiding (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,

  input  logic        run_valid,
  input  logic [4:0]  run_satellite,
  input  logic        run_aid_enable,
  input  logic [7:0]  expected_symbol,
  input  logic        next_valid,
  input  logic [4:0]  next_satellite,
  input  logic        next_aid_enable,

  input  logic        symbol_advance,
  input  logic        tile_end,
  input  logic        write_to_run,
  input  logic        write_to_next,

  output logic        aid_valid,
  output logic        aid_known,
  output logic        aid_bit,

  input  logic        table_request,
  input  logic        table_write,
  input  logic [7:0]  table_addr,
  input  logic [63:0] table_wdata,
  output logic        table_grant,
  output logic [63:0] table_word
);

  typedef enum logic [1:0] {
    TARGET_NOW,
    TARGET_QUEUED,
    TARGET_AHEAD
  } target_t;

  logic       now_known;
  logic       now_bit;
  logic       ahead_valid;
  logic       ahead_known;
  logic       ahead_bit;
  logic       queued_valid;
  logic       queued_known;
  logic       queued_bit;

  logic       need_now;
  logic       need_queued;
  logic       need_ahead;
  logic       engine_read;
  target_t    target;
  logic [7:0] engine_addr;
  logic       cancel;
  logic       fetch_issued;
  logic       fetch_returned;
  target_t    issued_target;
  target_t    returned_target;

  logic       macro_enable;
  logic [7:0] macro_addr;
  logic [63:0] macro_rdata;
  logic       word_load;
  logic       word_clock;

  logic [4:0] select_satellite;
  logic       select_enable;
  logic       fetched_known;
  logic       fetched_bit;

  // engine read scheduling
  assign need_now = run_valid & ~aid_valid;
  assign need_queued = next_valid & ~queued_valid;
  assign need_ahead = run_valid & ~ahead_valid;
  assign engine_read = ~fetch_issued & ~fetch_returned & (need_now | need_queued | need_ahead);

  always_comb begin
    if (need_now) begin
      target = TARGET_NOW;
      engine_addr = expected_symbol;
    end else if (need_queued) begin
      target = TARGET_QUEUED;
      engine_addr = 8'd0;
    end else begin
      target = TARGET_AHEAD;
      engine_addr = expected_symbol + 8'd1;
    end
  end

  assign cancel = symbol_advance | tile_end | write_to_run | write_to_next;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      fetch_issued <= 1'b0;
      fetch_returned <= 1'b0;
    end else begin
      fetch_issued <= engine_read & ~cancel;
      fetch_returned <= fetch_issued & ~cancel;
    end
  end

  always_ff @(posedge clk) begin
    issued_target <= target;
    returned_target <= issued_target;
  end

  // table port, engine first
  assign table_grant = ~engine_read;
  assign macro_enable = engine_read | table_request;
  assign macro_addr = engine_read ? engine_addr : table_addr;

  dwe_sram_256x64 u_table (
    .clk   (clk),
    .enable(macro_enable),
    .write (table_request & table_write & ~engine_read),
    .addr  (macro_addr),
    .wdata (table_wdata),
    .rdata (macro_rdata)
  );

  // word register behind the macro
  always_ff @(posedge clk) begin
    if (core_reset) begin
      word_load <= 1'b0;
    end else begin
      word_load <= engine_read | (table_request & ~table_write);
    end
  end

  dwe_clock_gate u_word_gate (
    .clk      (clk),
    .enable   (word_load),
    .rst      (core_reset),
    .scan_en  (scan_en),
    .clk_gated(word_clock)
  );

  always_ff @(posedge word_clock) begin
    table_word <= macro_rdata;
  end

  // bit pair of the target's satellite
  assign select_satellite = (returned_target == TARGET_QUEUED) ? next_satellite : run_satellite;
  assign select_enable = (returned_target == TARGET_QUEUED) ? next_aid_enable : run_aid_enable;
  assign fetched_known = select_enable & table_word[{select_satellite, 1'b1}];
  assign fetched_bit = select_enable & table_word[{select_satellite, 1'b0}];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      aid_valid <= 1'b0;
      ahead_valid <= 1'b0;
      queued_valid <= 1'b0;
    end else begin
      if (fetch_returned && !cancel) begin
        case (returned_target)
          TARGET_NOW: begin
            aid_valid <= 1'b1;
          end
          TARGET_QUEUED: begin
            queued_valid <= 1'b1;
          end
          default: begin
            ahead_valid <= 1'b1;
          end
        endcase
      end

      if (symbol_advance) begin
        aid_valid <= ahead_valid;
        ahead_valid <= 1'b0;
      end

      if (tile_end) begin
        aid_valid <= next_valid & queued_valid;
        ahead_valid <= 1'b0;
        queued_valid <= 1'b0;
      end

      if (write_to_run) begin
        aid_valid <= 1'b0;
        ahead_valid <= 1'b0;
      end

      if (write_to_next) begin
        queued_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_returned && !cancel) begin
      case (returned_target)
        TARGET_NOW: begin
          now_known <= fetched_known;
          now_bit <= fetched_bit;
        end
        TARGET_QUEUED: begin
          queued_known <= fetched_known;
          queued_bit <= fetched_bit;
        end
        default: begin
          ahead_known <= fetched_known;
          ahead_bit <= fetched_bit;
        end
      endcase
    end else if (symbol_advance) begin
      now_known <= ahead_known;
      now_bit <= ahead_bit;
    end else if (tile_end) begin
      now_known <= queued_known;
      now_bit <= queued_bit;
    end
  end

  assign aid_known = now_known;
  assign aid_bit = now_bit;

endmodule
