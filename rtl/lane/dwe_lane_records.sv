// Record banks: two banks of STATES/4 macros and one bank tag per address.
// A read goes to the tagged bank, and the write of the same cycle goes to the
// other bank (bank 0 when nothing is read) and moves the tag there, so no
// macro is ever asked for two accesses. The read data is registered right at
// the macro outputs, and as zero when nothing was read.
module dwe_lane_records #(
  parameter int STATES = 8
) (
  input  logic                    clk,
  input  logic                    load_clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    read_request,
  input  logic [7:0]              read_addr,
  input  logic                    write_request,
  input  logic [7:0]              write_addr,
  input  logic [STATES-1:0][31:0] write_data,
  output logic [STATES-1:0][31:0] record
);

  localparam int WIDTH = 32 * STATES;
  localparam int MACROS = STATES / 4;

  // Bank tags, clock gated in groups of 16
  logic [255:0] tag;
  logic [15:0]  tag_clk;
  logic         read_bank;
  logic         write_bank;

  assign read_bank = tag[read_addr];
  assign write_bank = read_request & ~read_bank;

  for (genvar g = 0; g < 16; g++) begin : g_tag
    logic [15:0] group_tag;

    dwe_clock_gate u_gate (
      .clk      (clk),
      .enable   (write_request & (write_addr[7:4] == 4'(g))),
      .rst      (rst),
      .scan_en  (scan_en),
      .clk_gated(tag_clk[g])
    );

    always_ff @(posedge tag_clk[g]) begin
      if (rst) begin
        group_tag <= '0;
      end else if (write_request && write_addr[7:4] == 4'(g)) begin
        group_tag[write_addr[3:0]] <= write_bank;
      end
    end

    assign tag[16*g +: 16] = group_tag;
  end

  // Bank access
  logic [1:0]       bank_read;
  logic [1:0]       bank_write;
  logic [1:0]       bank_enable;
  logic [1:0][7:0]  bank_addr;
  logic [WIDTH-1:0] bank_rdata [2];


  // Checks wait for the reset
  logic checks_on;

  dwe_check_arm u_check_arm (
    .clk  (clk),
    .rst  (rst),
    .armed(checks_on)
  );
  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_read[b] = read_request & (read_bank == 1'(b));
    assign bank_write[b] = write_request & (write_bank == 1'(b));
    assign bank_enable[b] = bank_read[b] | bank_write[b];
    assign bank_addr[b] = bank_read[b] ? read_addr : write_addr;

    for (genvar m = 0; m < MACROS; m++) begin : g_macro
      dwe_sram_256x128 u_sram (
        .clk   (clk),
        .enable(bank_enable[b]),
        .write (bank_write[b]),
        .addr  (bank_addr[b]),
        .wdata (write_data[4*m +: 4]),
        .rdata (bank_rdata[b][128*m +: 128])
      );
    end

    // Each macro of a bank shares its enable, so this covers every macro
    a_one_access : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
      !(bank_read[b] && bank_write[b]));
  end

  // The next read of an address comes a pass after its write, so the two
  // never meet in one cycle
  a_read_before_write : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    !(read_request && write_request && read_addr == write_addr));

  // Read data register (edge 5)
  logic fetch_read;
  logic fetch_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_read <= 1'b0;
    end else begin
      fetch_read <= read_request;
    end
  end

  always_ff @(posedge clk) begin
    fetch_bank <= read_bank;
  end

  always_ff @(posedge load_clk) begin
    if (!fetch_read) begin
      record <= '0;
    end else if (fetch_bank) begin
      record <= bank_rdata[1];
    end else begin
      record <= bank_rdata[0];
    end
  end

endmodule
