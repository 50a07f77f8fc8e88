// Lane testbench script operations, tile streams and the cell generator
package dwe_lane_tb_pkg;

  import dwe_tb_common_pkg::*;

  // Script operations, as written by model/gen_lane_cases.py
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_DESC = 8'h01;
  localparam logic [7:0] OP_BEATS = 8'h02;
  localparam logic [7:0] OP_CLOSE = 8'h03;
  localparam logic [7:0] OP_RESET = 8'h04;
  localparam logic [7:0] OP_IDLE = 8'h05;
  localparam logic [7:0] OP_BUBBLES = 8'h06;
  localparam logic [7:0] OP_PHASE = 8'h07;
  localparam logic [7:0] OP_FIGURES_START = 8'h08;
  localparam logic [7:0] OP_FIGURES = 8'h09;

  localparam logic [31:0] RESET_WITH_BEAT = 32'h1;

  typedef struct {
    logic [7:0] last;
    logic [3:0] noise_shift;
    logic noise_off;
    logic [31:0] seed;
    logic [15:0] amp_i;
    logic [15:0] amp_q;
    logic [7:0] sig_mask;
    logic [7:0] sig_match;
    logic [31:0] dbits;
    logic [31:0] known;
    logic [31:0] bits;
  } stream_t;

  function automatic stream_t unpack_stream(logic [31:0] words [7]);
    stream_t stream;
    stream.last = words[0][7:0];
    stream.noise_shift = words[0][11:8];
    stream.noise_off = words[0][12];
    stream.seed = words[1];
    stream.amp_i = words[2][15:0];
    stream.amp_q = words[2][31:16];
    stream.sig_mask = words[3][7:0];
    stream.sig_match = words[3][15:8];
    stream.dbits = words[4];
    stream.known = words[5];
    stream.bits = words[6];
    return stream;
  endfunction

  // Scaled cell of one beat: noise from xorshift32 seeded by the stream's
  // seed, the symbol and the beat, plus a signal on the beats that match
  // sig_mask and sig_match. Returns {Q, I}.
  function automatic logic [15:0] cell_value(stream_t stream, logic [7:0] symbol, logic [7:0] beat);
    logic [31:0] index;
    logic [31:0] h;
    int noise_i;
    int noise_q;
    int signal_i;
    int signal_q;
    int value_i;
    int value_q;

    index = {16'd0, symbol, beat};
    h = cell_hash(stream.seed, index);

    noise_i = shifted_noise(int'($signed(h[7:0])), stream.noise_shift, stream.noise_off);
    noise_q = shifted_noise(int'($signed(h[15:8])), stream.noise_shift, stream.noise_off);

    signal_i = data_signal(stream.amp_i, stream.dbits, symbol);
    signal_q = data_signal(stream.amp_q, stream.dbits, symbol);
    if ((beat & stream.sig_mask) != stream.sig_match) begin
      signal_i = 0;
      signal_q = 0;
    end

    value_i = clamp(noise_i + signal_i, -127, 127);
    value_q = clamp(noise_q + signal_q, -127, 127);
    return {value_q[7:0], value_i[7:0]};
  endfunction

endpackage
