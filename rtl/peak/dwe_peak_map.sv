// Metric map: one 256x32 macro per lane, address = beat
module dwe_peak_map (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [3:0]   write,
  input  logic [7:0]   write_addr,
  input  logic [127:0] write_data,
  input  logic         read,
  input  logic [7:0]   read_addr,
  input  logic         capture,

  output logic [127:0] read_data
);

  logic [3:0]   enable_q;
  logic [3:0]   write_q;
  logic [7:0]   addr_q;
  logic [127:0] data_q;
  logic [127:0] macro_data;
  logic         capture_clk;

  // Macro port register
  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q <= 4'd0;
      write_q  <= 4'd0;
    end else begin
      enable_q <= write | {4{read}};
      write_q  <= write;
    end
  end

  always_ff @(posedge clk) begin
    addr_q <= read ? read_addr : write_addr;
    data_q <= write_data;
  end

  for (genvar j = 0; j < 4; j++) begin : g_lane
    dwe_sram_256x32 u_sram (
      .clk   (clk),
      .enable(enable_q[j]),
      .write (write_q[j]),
      .addr  (addr_q),
      .wdata (data_q[32*j+:32]),
      .rdata (macro_data[32*j+:32])
    );
  end

  // Read data register
  dwe_clock_gate u_capture_gate (
    .clk      (clk),
    .enable   (capture),
    .rst      (rst),
    .scan_en  (scan_en),
    .clk_gated(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= macro_data;
  end

  // Checks wait for the reset
  logic checks_on;

  dwe_check_arm u_check_arm (
    .clk  (clk),
    .rst  (rst),
    .armed(checks_on)
  );

  // Checks
  always_ff @(posedge clk) begin
    if (!rst && checks_on) begin
      assert (!(read && write != 4'd0));
    end
  end

endmodule
