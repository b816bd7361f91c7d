// =============================================================================
// uoc_scoreboard.sv   Op stream and port protocol checks
// =============================================================================
module uoc_scoreboard
  import uoc_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flush_redirect,
  input  logic         flush_code,
  input  logic         fb_valid,
  input  logic [63:0]  fb_data,
  input  logic         fb_ready,
  input  logic         mr_valid,
  input  logic [47:2]  mr_pc,
  input  logic [2:0]   mr_count,
  input  logic         mr_ready,
  input  logic         dec_valid,
  input  logic [2:0]   dec_count,
  input  logic         dec_last,
  input  logic [255:0] dec_op,
  input  logic [5:0]   rn_valid,
  input  logic [383:0] rn_op,
  input  logic [2:0]   rn_credit,
  output int unsigned  code_version
);

  // ===========================================================================
  // Expected stream and counters
  // ===========================================================================

  instruction_t expected[$];

  int unsigned  blocks_accepted;
  longint       ops_delivered;
  int unsigned  requests_raised;
  int unsigned  requests_accepted;
  int unsigned  redirects;
  int unsigned  code_flushes;
  int unsigned  resets;
  int unsigned  configs_applied;
  logic [7:0]   last_enable;
  logic [3:0]   last_threshold;
  request_t     requests[$];
  request_t     raised[$];

  // Decoder ops on their way to rename, oldest first. An op that is not the
  // oldest of them was read from the cache.
  beat_op_t     passing[$];

  // Code versions only rise along the op stream. A cache line that follows
  // a decoder op taken after a code-write flush was read after that flush,
  // so it carries at least the version of that flush.
  int unsigned  newest_version;
  int unsigned  cache_floor;

  // Queue depth as built. With the rename output register it bounds the ops
  // that a code-write flush can find committed.
  int unsigned  queue_depth;

  // Alias case: ops of later blocks are expected with these PC bits 47:31
  bit           alias_active;
  logic [47:31] alias_high;

  // Latency of each block's first op, and rename cycle of each op PC
  bit           log_cycles;
  longint       block_latency[int unsigned];
  longint       rename_cycle[logic [47:0]];

  // Credits for the ops of the next cycle, counted at the ports. In a hit
  // stream the block must fill every lane that they allow.
  bit           lane_check;
  int           credits_available;
  int           credit_returned;
  bit           credits_ignored;

  bit           trace;
  longint       progress_limit;
  longint       last_progress;

  // Last cycles in which a port must stay quiet after a flush or reset
  longint       fb_low_until;
  longint       mr_low_until;
  longint       rn_low_until;
  longint       no_raise_from;
  longint       no_raise_until;

  // Previous cycles, and whether reset has acted yet
  logic         armed;
  logic         redirect_2;
  logic         rst_n_1, rst_n_2;
  logic         redirect_1;
  logic         mr_valid_1, mr_ready_1;
  logic [47:2]  mr_pc_1;
  logic [2:0]   mr_count_1;

  function void start();
    expected.delete();
    passing.delete();
    requests.delete();
    raised.delete();
    block_latency.delete();
    rename_cycle.delete();
    code_version      = 0;
    newest_version    = 0;
    cache_floor       = 0;
    queue_depth       = 32;
    blocks_accepted   = 0;
    ops_delivered     = 0;
    requests_raised   = 0;
    requests_accepted = 0;
    redirects         = 0;
    code_flushes      = 0;
    resets            = 0;
    configs_applied   = 0;
    last_enable       = 8'hFF;
    last_threshold    = 4'd2;
    alias_active      = 0;
    alias_high        = 0;
    log_cycles        = 0;
    lane_check        = 0;
    credits_available = 24;
    credit_returned   = 0;
    credits_ignored   = 1;
    trace             = 0;
    progress_limit    = 0;
    last_progress     = 0;
    armed             = 0;
    redirect_2        = 0;
    fb_low_until      = -1;
    mr_low_until      = -1;
    rn_low_until      = -1;
    no_raise_from     = 0;
    no_raise_until    = -1;
    rst_n_1           = 0;
    rst_n_2           = 0;
    redirect_1        = 0;
    mr_valid_1        = 0;
    mr_ready_1        = 0;
    mr_pc_1           = 0;
    mr_count_1        = 0;
  endfunction

  function bit requested(logic [47:0] pc, int unsigned count);
    foreach (requests[entry])
      if (requests[entry].pc == pc && requests[entry].count == count)
        return 1;
    return 0;
  endfunction

  function int unsigned accepted_count(logic [47:0] pc, int unsigned count);
    int unsigned total;
    total = 0;
    foreach (requests[entry])
      total += requests[entry].pc == pc && requests[entry].count == count;
    return total;
  endfunction

  // Cycle in which a request for this line was last raised, or -1
  function longint raised_in(logic [47:0] pc, int unsigned count);
    for (int entry = raised.size() - 1; entry >= 0; entry--)
      if (raised[entry].pc == pc && raised[entry].count == count)
        return raised[entry].cycle;
    return -1;
  endfunction

  function string describe(logic [47:0] pc, int unsigned low, int unsigned high);
    return $sformatf("PC %h versions %0d..%0d", pc, low, high);
  endfunction

  // ===========================================================================
  // Op check
  // ===========================================================================

  function void check_op(int unsigned lane, logic [63:0] op);
    instruction_t want;
    decoded_t     source;

    if (expected.size() == 0) begin
      fail("rename", $sformatf("lane %0d op %h (%s) with no instruction outstanding", lane, op, op_source(op)));
      return;
    end
    want = expected.pop_front();

    if (!decoded_ops.exists(op)) begin
      fail("rename", $sformatf("lane %0d op %h never came from the decoder, expected %s (block %0d instruction %0d)",
                               lane, op, describe(want.op_pc, want.oldest_version, code_version),
                               want.block, want.index));
    end else begin
      source = decoded_ops[op];
      if (source.pc != want.op_pc || source.version < want.oldest_version || source.version > code_version)
        fail("rename", $sformatf("lane %0d op %h (PC %h, version %0d), expected %s (block %0d instruction %0d)",
                                 lane, op, source.pc, source.version, describe(want.op_pc, want.oldest_version, code_version),
                                 want.block, want.index));

      // Source of the op
      if (passing.size() != 0 && passing[0].op == op) begin
        if (passing[0].flushes > cache_floor)
          cache_floor = passing[0].flushes;
        void'(passing.pop_front());
      end else if (source.version < cache_floor) begin
        fail("rename", $sformatf("lane %0d op %h (PC %h, version %0d) read from the cache behind a decoder line returned after code-write flush %0d",
                                 lane, op, source.pc, source.version, cache_floor));
      end

      if (source.version < newest_version)
        fail("rename", $sformatf("lane %0d op %h (PC %h, version %0d) after an op of version %0d",
                                 lane, op, source.pc, source.version, newest_version));
      else
        newest_version = source.version;
    end
    if (want.index == 0)
      block_latency[want.block] = cycle_now - want.accepted;
    if (log_cycles && !rename_cycle.exists(want.pc))
      rename_cycle[want.pc] = cycle_now;
  endfunction

  // ===========================================================================
  // Protocol checks
  // ===========================================================================

  always @(posedge clk)
    sample();

  task automatic sample();
    logic        fb_transfer;
    logic        mr_transfer;
    logic        mr_raise;
    logic [47:0] pc;
    int unsigned count;
    int          shown;
    int          allowed;
    instruction_t entry;

    if (trace)
      $display("cycle %0d rst_n %b redirect %b code %b | fb %b%b %h | mr %b%b %h %0d | dec %b %0d %b | rn %b %s credit %0d | expected %0d",
               cycle_now, rst_n, flush_redirect, flush_code, fb_valid, fb_ready, fb_data, mr_valid, mr_ready, {mr_pc, 2'b00},
               mr_count, dec_valid, dec_count, dec_last, rn_valid, op_source(rn_op[63:0]), rn_credit, expected.size());

    if (!armed) begin
      armed   = !rst_n;
      rst_n_1 = rst_n;
      return;
    end

    if ((rn_valid & (rn_valid + 6'd1)) != 0)
      fail("rename", $sformatf("rn_valid %b is not packed from lane 0", rn_valid));
    if (mr_valid && (mr_count == 0 || mr_count > 6))
      fail("miss request", $sformatf("mr_count %0d outside 1..6", mr_count));

    if (cycle_now <= fb_low_until && fb_ready)
      fail("fetch block", "fb_ready high in reset or in the cycle after a redirect");
    if (cycle_now <= mr_low_until && mr_valid)
      fail("miss request", "mr_valid high in reset or earlier than allowed after reset or a redirect");
    if (cycle_now <= rn_low_until && rn_valid != 0)
      fail("rename", "rn_valid high in reset or earlier than allowed after reset or a redirect");
    if (!rst_n_2 && rst_n_1 && !redirect_1 && !fb_ready)
      fail("fetch block", "fb_ready low in the second cycle after reset");
    if (redirect_2 && rst_n_2 && rst_n_1 && !redirect_1 && !fb_ready)
      fail("fetch block", "fb_ready low in the second cycle after a redirect");

    if (mr_valid_1 && !mr_ready_1 && rst_n_1 && !redirect_1)
      if (!mr_valid || mr_pc != mr_pc_1 || mr_count != mr_count_1)
        fail("miss request", $sformatf("request PC %h count %0d changed or withdrawn before mr_ready (now valid %b PC %h count %0d)",
                                       {mr_pc_1, 2'b00}, mr_count_1, mr_valid, {mr_pc, 2'b00}, mr_count));

    mr_raise = mr_valid && !(mr_valid_1 && !mr_ready_1 && rst_n_1 && !redirect_1);
    if (cycle_now >= no_raise_from && cycle_now <= no_raise_until && mr_raise)
      fail("miss request", $sformatf("request PC %h newly raised in cycle k+2 to k+4 of a code-write flush", {mr_pc, 2'b00}));

    if (!rst_n) begin
      fb_low_until = cycle_now + 1;
      mr_low_until = cycle_now + 5;
      rn_low_until = cycle_now + 9;
    end else if (flush_redirect) begin
      fb_low_until = fb_low_until > cycle_now + 1 ? fb_low_until : cycle_now + 1;
      mr_low_until = mr_low_until > cycle_now + 5 ? mr_low_until : cycle_now + 5;
      rn_low_until = rn_low_until > cycle_now + 1 ? rn_low_until : cycle_now + 1;
    end
    if (flush_code && rst_n) begin
      no_raise_from  = cycle_now + 2;
      no_raise_until = cycle_now + 4;
    end

    // -------------------------------------------------------------------------
    // Lanes against credits
    // -------------------------------------------------------------------------

    // A credit returned in cycle c is spent from cycle c+2. Reset and a
    // redirect restore all 24, and the credits of the cycle after are ignored.
    shown   = $countones(rn_valid);
    allowed = credits_available < 6 ? credits_available : 6;
    if (lane_check && rst_n && !flush_redirect && !credits_ignored && shown != allowed)
      fail("rename", $sformatf("%0d ops shown in a hit stream with %0d credits available", shown, credits_available));
    if (!rst_n || flush_redirect) begin
      credits_available = 24;
      credit_returned   = 0;
      credits_ignored   = 1;
    end else begin
      credits_available = credits_available - shown + credit_returned;
      credit_returned   = credits_ignored ? 0 : int'(rn_credit);
      credits_ignored   = 0;
    end

    // -------------------------------------------------------------------------
    // Transfers of this cycle
    // -------------------------------------------------------------------------

    fb_transfer = fb_valid && fb_ready;
    mr_transfer = mr_valid && mr_ready;

    if (flush_redirect || !rst_n) begin
      if (flush_redirect && rst_n && fb_transfer && fb_data[63:62] == KIND_CONFIG) begin
        last_enable    = fb_data[7:0];
        last_threshold = fb_data[11:8];
        configs_applied++;
      end
      expected.delete();
      passing.delete();
      if (flush_redirect)
        redirects++;
      if (!rst_n && rst_n_1)
        resets++;
      if (!rst_n) begin
        last_enable    = 8'hFF;
        last_threshold = 4'd2;
      end
      last_progress = cycle_now;
    end else begin
      for (int lane = 0; lane < 6; lane++)
        if (rn_valid[lane]) begin
          check_op(lane, rn_op[64*lane +: 64]);
          ops_delivered++;
          last_progress = cycle_now;
        end

      if (mr_raise) begin
        requests_raised++;
        raised.push_back('{pc: {mr_pc, 2'b00}, count: mr_count, cycle: cycle_now});
        if (raised.size() > 256)
          void'(raised.pop_front());
      end
      if (mr_transfer) begin
        requests_accepted++;
        requests.push_back('{pc: {mr_pc, 2'b00}, count: mr_count, cycle: cycle_now});
        if (requests.size() > 256)
          void'(requests.pop_front());
      end

      if (fb_transfer && fb_data[63:62] == KIND_BLOCK) begin
        pc    = {fb_data[45:0], 2'b00};
        count = fb_data[48:46] + 1;
        for (int unsigned index = 0; index < count; index++) begin
          entry.pc             = pc + 48'(4 * index);
          entry.op_pc          = alias_active ? {alias_high, entry.pc[30:0]} : entry.pc;
          entry.oldest_version = code_version;
          entry.accepted       = cycle_now;
          entry.block          = blocks_accepted;
          entry.index          = index;
          expected.push_back(entry);
        end
        blocks_accepted++;
      end
      if (fb_transfer && fb_data[63:62] == KIND_CONFIG) begin
        last_enable    = fb_data[7:0];
        last_threshold = fb_data[11:8];
        configs_applied++;
      end

      if (dec_valid)
        for (int lane = 0; lane < dec_count; lane++)
          passing.push_back('{op: dec_op[64*lane +: 64], flushes: code_version});
    end

    if (expected.size() == 0)
      last_progress = cycle_now;
    if (progress_limit != 0 && cycle_now - last_progress > progress_limit) begin
      fail("rename", $sformatf("no op for %0d cycles with PC %h outstanding", progress_limit, expected[0].pc));
      last_progress = cycle_now;
    end

    // Lines of blocks taken from cycle k-2 on are never committed to a path
    // at a code-write flush in cycle k, so they must carry the new code. Nor
    // are ops beyond a full queue and the rename output register.
    if (flush_code && rst_n) begin
      foreach (expected[entry])
        if (expected[entry].accepted + 2 >= cycle_now || entry >= queue_depth + 6)
          expected[entry].oldest_version = code_version + 1;
      code_version <= code_version + 1;
      code_flushes++;
    end

    rst_n_2    = rst_n_1;
    rst_n_1    = rst_n;
    redirect_2 = redirect_1;
    redirect_1 = flush_redirect;
    mr_valid_1 = mr_valid;
    mr_ready_1 = mr_ready;
    mr_pc_1    = mr_pc;
    mr_count_1 = mr_count;
  endtask

endmodule
