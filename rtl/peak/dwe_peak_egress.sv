// Egress buffer and port register
//
// Every outgoing beat passes an 8-slot buffer and then the egress port
// register. At most one source pushes in a cycle, and a push is only made
// while the buffer count is below 8, so the late eg_ready never takes part
// in a push decision. eg_ready reaches only the port register's load and the
// buffer pop.
module dwe_peak_egress (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         push_map,
  input  logic [127:0] map_data,
  input  logic         push_readback,
  input  logic [127:0] readback_data,
  input  logic         push_list,
  input  logic [127:0] list_data,
  input  logic         push_summary,
  input  logic [63:0]  summary_data,

  output logic [3:0]   count,
  output logic         summary_taken,

  input  logic         eg_ready,
  output logic         eg_valid,
  output logic [127:0] eg_data,
  output logic [1:0]   eg_kind,
  output logic         eg_last
);

  localparam int WORD = 131;

  logic            push;
  logic [WORD-1:0] push_word;
  logic [127:0]    push_data;
  logic [1:0]      push_kind;

  logic [2:0]      write_pointer;
  logic [2:0]      read_pointer;
  logic            not_empty;
  logic            load;
  logic            pop;

  logic [7:0]      slot_clk;
  logic [WORD-1:0] slot [8];
  logic [WORD-1:0] head;

  logic            ready_seen;
  logic            summary_offered;

  // Source select
  assign push = push_map | push_readback | push_list | push_summary;

  always_comb begin
    push_data = ({128{push_map}} & map_data)
              | ({128{push_readback}} & readback_data)
              | ({128{push_list}} & list_data)
              | ({128{push_summary}} & {64'd0, summary_data});
  end

  assign push_kind = {push_summary, push_list};
  assign push_word = {push_summary, push_kind, push_data};

  // Slots
  for (genvar k = 0; k < 8; k++) begin : g_slot
    dwe_clock_gate u_slot_gate (
      .clk      (clk),
      .enable   (push && write_pointer == 3'(k)),
      .rst      (rst),
      .scan_en  (scan_en),
      .clk_gated(slot_clk[k])
    );

    logic [WORD-1:0] word;

    always_ff @(posedge slot_clk[k]) begin
      word <= push_word;
    end

    assign slot[k] = word;
  end

  assign head = slot[read_pointer];

  // Pointers and count
  assign not_empty = count != 4'd0;
  assign load      = !eg_valid | eg_ready;
  assign pop       = load & not_empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      count         <= 4'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      case ({push, pop})
        2'b10:   count <= count + 4'd1;
        2'b01:   count <= count - 4'd1;
        default: count <= count;
      endcase
    end
  end

  // Port register
  // Not clock gated: its load comes straight from the eg_ready port, and a
  // clock gate's enable setup would add to the port's input budget. The
  // register holds through its own load select instead, as the lane's
  // input data register does.
  always_ff @(posedge clk) begin
    if (rst) begin
      eg_last <= 1'b0;
      eg_kind <= 2'd0;
    end else if (pop) begin
      eg_last <= head[WORD-1];
      eg_kind <= head[WORD-2:WORD-3];
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      eg_data <= head[127:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      eg_valid <= 1'b0;
    end else if (load) begin
      eg_valid <= not_empty;
    end
  end

  // Summary taken
  // eg_ready is only sampled here, and the take is decoded from the sampled
  // copies one cycle later to keep the late input off any logic.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_seen      <= 1'b0;
      summary_offered <= 1'b0;
    end else begin
      ready_seen      <= eg_ready;
      summary_offered <= eg_valid & eg_last;
    end
  end

  assign summary_taken = ready_seen & summary_offered;

  // Checks
  logic [3:0] sources;

  assign sources = {push_map, push_readback, push_list, push_summary};

  // Checks wait for the reset
  logic checks_on;

  dwe_check_arm u_check_arm (
    .clk  (clk),
    .rst  (rst),
    .armed(checks_on)
  );

  always_ff @(posedge clk) begin
    if (!rst && checks_on) begin
      assert (!(push && count == 4'd8));
      assert ((sources & (sources - 4'd1)) == 4'd0);
    end
  end

endmodule
