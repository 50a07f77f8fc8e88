// Cell hash, limits and plusargs of both testbenches
package dwe_tb_common_pkg;

  function automatic logic [31:0] xorshift32(logic [31:0] value);
    logic [31:0] h;
    h = value;
    h = h ^ (h << 13);
    h = h ^ (h >> 17);
    h = h ^ (h << 5);
    return h;
  endfunction

  // A zero seed would stay zero through xorshift32, so it is replaced.
  function automatic logic [31:0] cell_hash(logic [31:0] seed, logic [31:0] index);
    logic [31:0] h;
    h = seed ^ (index * 32'h9E3779B1);
    if (h == 32'd0) begin
      h = 32'h6D2B79F5;
    end
    return xorshift32(xorshift32(h));
  endfunction

  function automatic int shifted_noise(int value, logic [3:0] shift, logic off);
    if (off) begin
      return 0;
    end
    return value >>> shift;
  endfunction

  function automatic int clamp(int value, int lowest, int highest);
    if (value > highest) begin
      return highest;
    end
    if (value < lowest) begin
      return lowest;
    end
    return value;
  endfunction

  // Data-mode signal of one half, negated where the symbol's data bit is 1
  function automatic int data_signal(logic [15:0] amplitude, logic [31:0] dbits, logic [7:0] symbol);
    if (dbits[symbol[4:0]]) begin
      return -int'($signed(amplitude));
    end
    return int'($signed(amplitude));
  endfunction

  // Last lines of a failed run, in the form that the make targets search for
  function automatic void finish_failed(string test_name, int phase, realtime now, longint cycle, string message);
    $display("ERROR %s phase %0d, %0.1f ns, cycle %0d: %s", test_name, phase, now, cycle, message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic real clock_period_ns();
    real period_ns;
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    return period_ns;
  endfunction

  function automatic string test_from_plusargs();
    string name;
    if (!$value$plusargs("test=%s", name)) begin
      name = "workload";
    end
    return name;
  endfunction

endpackage
