// Core side of the register port and the register bank.
// The request level from clk_reg passes a two-flop synchronizer that no reset
// touches, and its rising edge copies the held address, direction and data.
// The access is performed once, outside either reset, and then the
// acknowledge and read-data registers hold until the synchronized request
// falls, whatever the core reset does meanwhile.
module dwe_regfile (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        port_reset_seen,

  input  logic        request,
  input  logic        hold_write,
  input  logic [5:0]  hold_addr,
  input  logic [31:0] hold_wdata,
  output logic        core_ack,
  output logic [31:0] core_rdata,

  output logic        tile_write,
  output logic [25:0] tile_config,
  input  logic        tile_rejected,
  input  logic [23:0] status,
  input  logic        summary_done,
  input  logic        summary_failed,
  input  logic        mismatch,

  output logic        table_request,
  output logic        table_write,
  output logic [7:0]  table_addr,
  output logic [63:0] table_wdata,
  input  logic        table_grant,
  input  logic [63:0] table_word
);

  localparam logic [5:0] ADDR_ID = 6'h00;
  localparam logic [5:0] ADDR_STATUS = 6'h01;
  localparam logic [5:0] ADDR_TILE = 6'h02;
  localparam logic [5:0] ADDR_ERRORS = 6'h03;
  localparam logic [5:0] ADDR_COUNT = 6'h04;
  localparam logic [5:0] ADDR_AID_ADDR = 6'h08;
  localparam logic [5:0] ADDR_AID_LO = 6'h09;
  localparam logic [5:0] ADDR_AID_HI = 6'h0A;

  localparam logic [31:0] IDENTIFIER = 32'h44574531;

  logic        request_synced;
  logic        request_seen;
  logic        access_write;
  logic [5:0]  access_addr;
  logic [31:0] access_wdata;
  logic        pending;
  logic        reads_table;
  logic        writes_table;
  logic        read_issued;
  logic        read_returned;
  logic        complete;
  logic        register_write;
  logic [31:0] read_value;

  logic [25:0] tile_register;
  logic [1:0]  errors;
  logic [15:0] completed_count;
  logic [15:0] failed_count;
  logic [7:0]  aid_addr;
  logic [31:0] aid_lo;

  // request crossing
  dwe_sync u_request_sync (
    .clk     (clk),
    .async_in(request),
    .sync_out(request_synced)
  );

  always_ff @(posedge clk) begin
    request_seen <= request_synced;
  end

  always_ff @(posedge clk) begin
    if (request_synced && !request_seen) begin
      access_write <= hold_write;
      access_addr <= hold_addr;
      access_wdata <= hold_wdata;
    end
  end

  // access control
  assign pending = request_synced & request_seen & ~core_ack & ~core_reset & ~port_reset_seen;
  assign reads_table = ~access_write & ((access_addr == ADDR_AID_LO) | (access_addr == ADDR_AID_HI));
  assign writes_table = access_write & (access_addr == ADDR_AID_HI);

  assign table_request = pending & ((reads_table & ~read_issued) | writes_table);
  assign table_write = writes_table;
  assign table_addr = aid_addr;
  assign table_wdata = {access_wdata, aid_lo};

  always_comb begin
    if (reads_table) begin
      complete = pending & read_returned;
    end else if (writes_table) begin
      complete = pending & table_grant;
    end else begin
      complete = pending;
    end
  end

  // A table read takes two cycles: the macro read, then the word register.
  always_ff @(posedge clk) begin
    if (core_reset || !request_synced || complete) begin
      read_issued <= 1'b0;
      read_returned <= 1'b0;
    end else begin
      if (table_request && table_grant && reads_table) begin
        read_issued <= 1'b1;
      end
      read_returned <= read_issued;
    end
  end

  // read data
  always_comb begin
    read_value = 32'd0;
    if (!access_write) begin
      case (access_addr)
        ADDR_ID:       read_value = IDENTIFIER;
        ADDR_STATUS:   read_value = {8'd0, status};
        ADDR_TILE:     read_value = {3'd0, tile_register[25:21], 3'd0, tile_register[20:0]};
        ADDR_ERRORS:   read_value = {30'd0, errors};
        ADDR_COUNT:    read_value = {failed_count, completed_count};
        ADDR_AID_ADDR: read_value = {24'd0, aid_addr};
        ADDR_AID_LO:   read_value = table_word[31:0];
        ADDR_AID_HI:   read_value = table_word[63:32];
        default:       read_value = 32'd0;
      endcase
    end
  end

  // Cleared by the falling request alone, so that an access performed before
  // a core reset still completes with its own data.
  always_ff @(posedge clk) begin
    if (!request_synced) begin
      core_ack <= 1'b0;
      core_rdata <= 32'd0;
    end else if (complete) begin
      core_ack <= 1'b1;
      core_rdata <= read_value;
    end
  end

  // register writes
  assign register_write = complete & access_write;
  assign tile_config = {access_wdata[28:24], access_wdata[20:0]};

  // The queue sees a TILE write one cycle after the access is performed,
  // which keeps the register decode out of the sequencer's paths. The written
  // value stays in the access registers until the request falls.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      tile_write <= 1'b0;
    end else begin
      tile_write <= register_write & (access_addr == ADDR_TILE);
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      tile_register <= 26'd0;
      errors <= 2'd0;
      aid_addr <= 8'd0;
      aid_lo <= 32'd0;
    end else begin
      if (tile_write && !tile_rejected) begin
        tile_register <= tile_config;
      end

      if (register_write && access_addr == ADDR_ERRORS) begin
        errors <= (errors & ~access_wdata[1:0]) | {mismatch, tile_write & tile_rejected};
      end else begin
        errors <= errors | {mismatch, tile_write & tile_rejected};
      end

      if (register_write && access_addr == ADDR_AID_ADDR) begin
        aid_addr <= access_wdata[7:0];
      end else if (complete && access_addr == ADDR_AID_HI) begin
        aid_addr <= aid_addr + 8'd1;
      end

      if (register_write && access_addr == ADDR_AID_LO) begin
        aid_lo <= access_wdata;
      end
    end
  end

  // tile counters
  always_ff @(posedge clk) begin
    if (core_reset) begin
      completed_count <= 16'd0;
      failed_count <= 16'd0;
    end else if (summary_done) begin
      if (summary_failed) begin
        failed_count <= failed_count + 16'd1;
      end else begin
        completed_count <= completed_count + 16'd1;
      end
    end
  end

endmodule
