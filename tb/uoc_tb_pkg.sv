// =============================================================================
// uoc_tb_pkg.sv   Testbench types, op encoding and error log
// =============================================================================
package uoc_tb_pkg;

  // ===========================================================================
  // Run state
  // ===========================================================================

  longint      cycle_now;
  int unsigned error_count;
  int unsigned error_limit;

  function automatic void fail(string where, string what);
    error_count++;
    $display("ERROR cycle %0d %s: %s", cycle_now, where, what);
    if (error_count >= error_limit) begin
      $display("%0d errors, run stopped", error_count);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // ===========================================================================
  // Random numbers
  // ===========================================================================

  // Own generator, so a run repeats exactly whatever the simulator seeds.
  class Random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h632B_E59B_D9B4_E019;
      if (state == 0)
        state = 1;
    endfunction

    function longint unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int unsigned below(int unsigned limit);
      longint unsigned value;
      value = next();
      return limit == 0 ? 0 : int'(value % 64'(limit));
    endfunction

    function int unsigned range(int unsigned low, int unsigned high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction
  endclass

  // ===========================================================================
  // Ops and packets
  // ===========================================================================

  // Finalizer of SplitMix64, one to one on 64 bits
  function automatic logic [63:0] scramble(logic [63:0] value);
    logic [63:0] mix;
    mix = (value ^ (value >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    mix = (mix ^ (mix >> 27)) * 64'h94D0_49BB_1331_11EB;
    return mix ^ (mix >> 31);
  endfunction

  // No op field holds its PC or code version, so every bit of the queue and
  // the rename lanes is random. Only decoded_ops gives them. Each step is one
  // to one, so one PC and version give a different op for every serial, and
  // a copy read from the cache differs from a later pass-through of its line.
  function automatic logic [63:0] op_of(logic [47:0] pc, int unsigned version, int unsigned serial);
    logic [63:0] key;
    key = scramble({version[15:0], pc});
    return scramble(key ^ (64'(serial) * 64'h9E37_79B9_7F4A_7C15));
  endfunction

  // Every op that the decoder model has made, with its PC and code version
  typedef struct {
    logic [47:0] pc;
    int unsigned version;
  } decoded_t;

  decoded_t decoded_ops[logic [63:0]];

  function automatic string op_source(logic [63:0] op);
    if (!decoded_ops.exists(op))
      return "not from the decoder";
    return $sformatf("PC %h version %0d", decoded_ops[op].pc, decoded_ops[op].version);
  endfunction

  localparam logic [1:0] KIND_BLOCK  = 2'd0;
  localparam logic [1:0] KIND_CONFIG = 2'd1;

  // Reserved fields carry the caller's noise, which the block must ignore.
  function automatic logic [63:0] block_packet(logic [47:0] pc, int unsigned count, logic [63:0] noise);
    logic [63:0] packet;
    packet        = noise;
    packet[63:62] = KIND_BLOCK;
    packet[48:46] = 3'(count - 1);
    packet[45:0]  = pc[47:2];
    return packet;
  endfunction

  function automatic logic [63:0] config_packet(logic [7:0] enable, logic [3:0] threshold, logic [63:0] noise);
    logic [63:0] packet;
    packet        = noise;
    packet[63:62] = KIND_CONFIG;
    packet[11:8]  = threshold;
    packet[7:0]   = enable;
    return packet;
  endfunction

  function automatic logic [63:0] other_packet(logic [1:0] kind, logic [63:0] noise);
    logic [63:0] packet;
    packet        = noise;
    packet[63:62] = kind;
    return packet;
  endfunction

  // ===========================================================================
  // Scoreboard entries
  // ===========================================================================

  typedef struct {
    logic [47:0] pc;
    logic [47:0] op_pc;
    int unsigned oldest_version;
    longint      accepted;
    int unsigned block;
    int unsigned index;
  } instruction_t;

  typedef struct {
    logic [47:0] pc;
    int unsigned count;
    longint      cycle;
  } request_t;

  // Decoder op taken into the block, and the code-write flushes before it
  typedef struct {
    logic [63:0] op;
    int unsigned flushes;
  } beat_op_t;

endpackage
