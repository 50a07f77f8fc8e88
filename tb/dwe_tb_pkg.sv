// Testbench script operations, tile descriptors and the cell data generator
package dwe_tb_pkg;

  import dwe_tb_common_pkg::*;

  // Script operations, as written by model/gen_cases.py
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_DESC = 8'h01;
  localparam logic [7:0] OP_TILE = 8'h02;
  localparam logic [7:0] OP_SEGMENT = 8'h03;
  localparam logic [7:0] OP_WAIT_INGRESS = 8'h04;
  localparam logic [7:0] OP_WAIT_EGRESS = 8'h05;
  localparam logic [7:0] OP_WAIT_CYCLES = 8'h06;
  localparam logic [7:0] OP_WAIT_STALL = 8'h07;
  localparam logic [7:0] OP_REG_WRITE = 8'h08;
  localparam logic [7:0] OP_REG_READ = 8'h09;
  localparam logic [7:0] OP_EG_MODE = 8'h0A;
  localparam logic [7:0] OP_EG_DROP = 8'h0B;
  localparam logic [7:0] OP_IG_MODE = 8'h0C;
  localparam logic [7:0] OP_CORE_RESET = 8'h0D;
  localparam logic [7:0] OP_REG_RESET = 8'h0E;
  localparam logic [7:0] OP_BOTH_RESET = 8'h0F;
  localparam logic [7:0] OP_SPECIAL = 8'h10;
  localparam logic [7:0] OP_FIGURES_START = 8'h11;
  localparam logic [7:0] OP_FIGURES = 8'h12;
  localparam logic [7:0] OP_AID_WRITE = 8'h13;
  localparam logic [7:0] OP_WAIT_SEGMENT = 8'h14;
  localparam logic [7:0] OP_PHASE = 8'h15;
  localparam logic [7:0] OP_EXPECT_IDLE = 8'h16;
  localparam logic [7:0] OP_WAIT_STATUS = 8'h17;
  localparam logic [7:0] OP_HOST_MODE = 8'h18;

  // Egress and ingress patterns
  localparam int EG_READY = 0;
  localparam int EG_HOLD = 1;
  localparam int EG_RANDOM = 2;
  localparam int IG_STEADY = 0;
  localparam int IG_RANDOM = 1;

  // Register host pace
  localparam int HOST_PLAIN = 0;
  localparam int HOST_EAGER = 1;

  // Sweeps coded in the bench
  localparam int SPECIAL_CORE_RESET_READ = 1;
  localparam int SPECIAL_CORE_RESET_WRITE = 2;
  localparam int SPECIAL_REG_RESET_READ = 3;
  localparam int SPECIAL_REG_RESET_WRITE = 4;

  // Register map
  localparam logic [5:0] REG_ID = 6'h00;
  localparam logic [5:0] REG_STATUS = 6'h01;
  localparam logic [5:0] REG_TILE = 6'h02;
  localparam logic [5:0] REG_ERRORS = 6'h03;
  localparam logic [5:0] REG_COUNT = 6'h04;
  localparam logic [5:0] REG_AID_ADDR = 6'h08;
  localparam logic [5:0] REG_AID_LO = 6'h09;
  localparam logic [5:0] REG_AID_HI = 6'h0A;

  localparam logic [1:0] KIND_MAP = 2'd0;
  localparam logic [1:0] KIND_LIST = 2'd1;
  localparam logic [1:0] KIND_SUMMARY = 2'd2;

  typedef struct {
    logic [31:0] tile_reg;
    logic [31:0] seed;
    logic [9:0] sig_mask;
    logic [9:0] sig_match;
    logic [3:0] noise_shift;
    logic noise_off;
    logic pattern;
    logic [31:0] dbits;
    logic [15:0] amp_i;
    logic [15:0] amp_q;
    logic [31:0] pattern_a;
    logic [31:0] pattern_b;
  } desc_t;

  typedef struct {
    int desc;
    logic [7:0] tag_tile;
    logic [7:0] symbol;
    logic [7:0] first;
    int count;
    int pause;
  } segment_t;

  function automatic desc_t unpack_desc(logic [31:0] words [8]);
    desc_t desc;
    desc.tile_reg = words[0];
    desc.seed = words[1];
    desc.sig_mask = words[2][25:16];
    desc.sig_match = words[2][9:0];
    desc.noise_shift = words[3][3:0];
    desc.noise_off = words[3][4];
    desc.pattern = words[3][5];
    desc.dbits = words[4];
    desc.amp_i = words[5][15:0];
    desc.amp_q = words[5][31:16];
    desc.pattern_a = words[6];
    desc.pattern_b = words[7];
    return desc;
  endfunction

  // Cell data: noise from xorshift32 seeded by the tile's seed, the symbol and
  // the cell, plus a signal on the cells that match sig_mask and sig_match.
  function automatic logic [31:0] cell_word(desc_t desc, logic [7:0] symbol, logic [9:0] cell_index);
    logic [31:0] index;
    logic [31:0] h;
    logic [31:0] pattern_word;
    int noise_i;
    int noise_q;
    int signal_i;
    int signal_q;
    int value_i;
    int value_q;

    index = {14'd0, symbol, cell_index};
    h = cell_hash(desc.seed, index);

    noise_i = shifted_noise(int'($signed(h[15:0])), desc.noise_shift, desc.noise_off);
    noise_q = shifted_noise(int'($signed(h[31:16])), desc.noise_shift, desc.noise_off);

    if (desc.pattern) begin
      pattern_word = symbol[0] ? desc.pattern_b : desc.pattern_a;
      signal_i = int'($signed(pattern_word[15:0]));
      signal_q = int'($signed(pattern_word[31:16]));
    end else begin
      signal_i = data_signal(desc.amp_i, desc.dbits, symbol);
      signal_q = data_signal(desc.amp_q, desc.dbits, symbol);
    end
    if ((cell_index & desc.sig_mask) != desc.sig_match) begin
      signal_i = 0;
      signal_q = 0;
    end

    value_i = clamp(noise_i + signal_i, -32768, 32767);
    value_q = clamp(noise_q + signal_q, -32768, 32767);
    return {value_q[15:0], value_i[15:0]};
  endfunction

  function automatic logic [127:0] beat_data(desc_t desc, logic [7:0] symbol, logic [7:0] beat);
    logic [127:0] data;
    for (int j = 0; j < 4; j++) begin
      data[32*j +: 32] = cell_word(desc, symbol, {beat, j[1:0]});
    end
    return data;
  endfunction

endpackage
