// Simulation model of fakeram7_256x256, written from the kit's Liberty and
// LEF: 256 words of 256 bits, pins clk, ce_in, we_in, addr_in[7:0],
// wd_in[255:0] and rd_out[255:0]. Every input is sampled on the rising clock
// (setup_rising and hold_rising arcs) and rd_out changes only on it (a
// rising_edge arc): an enabled cycle reads the addressed word, and a write
// replaces the word after the read; rd_out holds between enabled cycles.
module fakeram7_256x256 (
  output logic [255:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] mem [0:255];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

endmodule
