// =============================================================================
// capelin_uoc_tb.sv   Self-checking testbench of the micro-op cache
// =============================================================================
module capelin_uoc_tb;
  import uoc_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // ===========================================================================
  // Clock, ports and design
  // ===========================================================================

  realtime period_ns;
  logic    clk;

  logic         rst_n;
  logic         fb_valid;
  logic [63:0]  fb_data;
  logic         fb_ready;
  logic         mr_valid;
  logic [47:2]  mr_pc;
  logic [2:0]   mr_count;
  logic         mr_ready;
  logic         dec_valid;
  logic [2:0]   dec_count;
  logic         dec_last;
  logic [255:0] dec_op;
  logic         flush_redirect;
  logic         flush_code;
  logic [5:0]   rn_valid;
  logic [383:0] rn_op;
  logic [2:0]   rn_credit;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  int unsigned  code_version;

  initial begin
    clk       = 0;
    period_ns = 1.176;
    if ($value$plusargs("period_ns=%f", period_ns))
      $display("clock period %0.3f ns", period_ns);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk)
    cycle_now <= cycle_now + 1;

  capelin_uoc dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .fb_valid       (fb_valid),
    .fb_data        (fb_data),
    .fb_ready       (fb_ready),
    .mr_valid       (mr_valid),
    .mr_pc          (mr_pc),
    .mr_count       (mr_count),
    .mr_ready       (mr_ready),
    .dec_valid      (dec_valid),
    .dec_count      (dec_count),
    .dec_last       (dec_last),
    .dec_op         (dec_op),
    .flush_redirect (flush_redirect),
    .flush_code     (flush_code),
    .rn_valid       (rn_valid),
    .rn_op          (rn_op),
    .rn_credit      (rn_credit),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Depth sweeps of tests/bench_depths.sh define DUT_UOQ_DEPTH. The sign-off
  // build leaves it undefined, so the design keeps its own default.
`ifdef DUT_UOQ_DEPTH
  defparam dut.UOQ_DEPTH = `DUT_UOQ_DEPTH;
  localparam int unsigned QUEUE_DEPTH = `DUT_UOQ_DEPTH;
`else
  localparam int unsigned QUEUE_DEPTH = 32;
`endif

  // ===========================================================================
  // Models
  // ===========================================================================

  uoc_fetch_source source (
    .clk            (clk),
    .rst_n          (rst_n),
    .flush_redirect (flush_redirect),
    .fb_ready       (fb_ready),
    .fb_valid       (fb_valid),
    .fb_data        (fb_data)
  );

  uoc_decoder_model decoder (
    .clk            (clk),
    .rst_n          (rst_n),
    .flush_redirect (flush_redirect),
    .flush_code     (flush_code),
    .code_version   (code_version),
    .mr_valid       (mr_valid),
    .mr_pc          (mr_pc),
    .mr_count       (mr_count),
    .mr_ready       (mr_ready),
    .dec_valid      (dec_valid),
    .dec_count      (dec_count),
    .dec_last       (dec_last),
    .dec_op         (dec_op)
  );

  uoc_rename_model rename (
    .clk            (clk),
    .rst_n          (rst_n),
    .flush_redirect (flush_redirect),
    .rn_valid       (rn_valid),
    .rn_credit      (rn_credit)
  );

  uoc_scoreboard scoreboard (
    .clk            (clk),
    .rst_n          (rst_n),
    .flush_redirect (flush_redirect),
    .flush_code     (flush_code),
    .fb_valid       (fb_valid),
    .fb_data        (fb_data),
    .fb_ready       (fb_ready),
    .mr_valid       (mr_valid),
    .mr_pc          (mr_pc),
    .mr_count       (mr_count),
    .mr_ready       (mr_ready),
    .dec_valid      (dec_valid),
    .dec_count      (dec_count),
    .dec_last       (dec_last),
    .dec_op         (dec_op),
    .rn_valid       (rn_valid),
    .rn_op          (rn_op),
    .rn_credit      (rn_credit),
    .code_version   (code_version)
  );

  // ===========================================================================
  // Run state
  // ===========================================================================

  string        test_name;
  longint       seed;
  longint       watchdog_cycles;
  Random        random;
  logic [47:31] high_bits;
  int unsigned  fresh_lines;

  int           hit_latency;
  int           passthrough_latency;
  real          hit_rate;
  realtime      window_start_ns;
  realtime      window_end_ns;

  always @(posedge clk)
    if (cycle_now >= watchdog_cycles) begin
      $display("ERROR cycle %0d watchdog: run did not finish within %0d cycles", cycle_now, watchdog_cycles);
      $display("BENCH FAIL");
      $finish;
    end

  // ===========================================================================
  // Steps and events
  // ===========================================================================

  // Tests act three quarters into a cycle, after the models have driven it and
  // before the design samples it.
  task automatic step(int unsigned cycles = 1);
    repeat (cycles) begin
      @(posedge clk);
      #(period_ns * 0.75);
    end
  endtask

  task automatic redirect();
    flush_redirect = 1;
    step();
    flush_redirect = 0;
  endtask

  task automatic code_write(bit with_redirect = 0);
    flush_code     = 1;
    flush_redirect = with_redirect;
    step();
    flush_code     = 0;
    flush_redirect = 0;
  endtask

  task automatic reset_pulse(int unsigned cycles);
    rst_n = 0;
    step(cycles);
    rst_n = 1;
  endtask

  function automatic logic [63:0] noise();
    return random.next();
  endfunction

  function automatic logic [47:0] pc_in_set(logic [19:0] tag, logic [5:0] set, logic [2:0] slot);
    return {high_bits, tag, set, slot, 2'b00};
  endfunction

  // New line start PC, never used before in this run
  function automatic logic [47:0] fresh_pc();
    fresh_lines++;
    return {high_bits, 31'h4000_0000 + 31'(fresh_lines * 64 + 8 * (fresh_lines % 3))};
  endfunction

  function automatic void push_block(logic [47:0] pc, int unsigned count);
    source.push(block_packet(pc, count, noise()));
  endfunction

  function automatic void push_config(logic [7:0] enable, logic [3:0] threshold);
    source.push(config_packet(enable, threshold, noise()));
  endfunction

  task automatic wait_source(int unsigned limit = 2000);
    int unsigned waited;
    waited = 0;
    while (!source.idle()) begin
      step();
      if (++waited > limit) begin
        fail(test_name, $sformatf("fetch source still holds %0d packets after %0d cycles", source.waiting(), limit));
        return;
      end
    end
  endtask

  // Everything accepted has reached rename and every credit has come back.
  task automatic drain(int unsigned limit = 4000);
    int unsigned waited;
    waited = 0;
    while (!source.idle() || fb_valid || scoreboard.expected.size() != 0 || !decoder.idle() || rename.owed != 0) begin
      step();
      if (++waited > limit) begin
        fail(test_name, $sformatf("not drained after %0d cycles: %0d packets waiting, %0d instructions expected (oldest PC %h), %0d requests at the decoder",
                                  limit, source.waiting(), scoreboard.expected.size(),
                                  scoreboard.expected.size() != 0 ? scoreboard.expected[0].pc : 48'h0, decoder.request_pc.size()));
        return;
      end
    end
    step(8);
  endtask

  // One line alone, drained. Returns the number of miss requests it raised.
  task automatic send_line(logic [47:0] pc, int unsigned count, output int unsigned raised);
    int unsigned raised_before;
    raised_before = scoreboard.requests_raised;
    push_block(pc, count);
    drain();
    raised = scoreboard.requests_raised - raised_before;
  endtask

  task automatic cache_line(logic [47:0] pc, int unsigned count);
    int unsigned raised;
    for (int attempt = 0; attempt < 8; attempt++) begin
      send_line(pc, count, raised);
      if (raised == 0)
        return;
    end
    fail(test_name, $sformatf("line PC %h count %0d still misses after 8 passes", pc, count));
  endtask

  task automatic expect_miss(logic [47:0] pc, int unsigned count, string why);
    int unsigned raised;
    send_line(pc, count, raised);
    if (raised == 0)
      fail(test_name, $sformatf("line PC %h count %0d hit, expected a miss request (%s)", pc, count, why));
    else if (!scoreboard.requested(pc, count))
      fail(test_name, $sformatf("no miss request for PC %h count %0d (%s)", pc, count, why));
  endtask

  task automatic expect_hit(logic [47:0] pc, int unsigned count, string why);
    int unsigned raised;
    send_line(pc, count, raised);
    if (raised != 0)
      fail(test_name, $sformatf("line PC %h count %0d raised %0d miss requests, expected a hit (%s)", pc, count, raised, why));
  endtask

  task automatic set_config(logic [7:0] enable, logic [3:0] threshold);
    push_config(enable, threshold);
    wait_source();
    step(2);
  endtask

  // Rename holds its credits. The design must send exactly 24 ops and stop.
  task automatic audit_credits(string when);
    longint ops_before;
    drain();
    rename.hold = 1;
    ops_before  = scoreboard.ops_delivered;
    for (int block = 0; block < 6; block++)
      push_block(fresh_pc(), 6);
    step(200);
    if (rename.owed != 24)
      fail(test_name, $sformatf("%s: %0d ops sent with rename holding its credits, expected 24", when,
                                scoreboard.ops_delivered - ops_before));
    rename.hold = 0;
    drain();
  endtask

  // Steps, and fails if a request for this line is offered while it must not be
  task automatic watch_request(logic [47:0] pc, int unsigned cycles, bit allowed, string why);
    bit reported;
    reported = 0;
    for (int unsigned cycle = 0; cycle < cycles; cycle++) begin
      step();
      if (!allowed && !reported && mr_valid && {mr_pc, 2'b00} == pc) begin
        fail(test_name, $sformatf("miss request for PC %h raised (%s)", pc, why));
        reported = 1;
      end
    end
  endtask

  // Packets queued at once go back to back with fb_ready high, because the
  // source places the next packet in the cycle after a transfer. A gap or a
  // packet out of order fails the case, since it would hide a held line.
  typedef logic [63:0] packet_list_t[$];

  task automatic send_packets(packet_list_t packets, output int unsigned raised);
    int unsigned raised_before;
    int unsigned sent;
    int unsigned waited;
    longint      first_cycle;

    raised_before = scoreboard.requests_raised;
    foreach (packets[index])
      source.push(packets[index]);

    sent   = 0;
    waited = 0;
    while (sent < packets.size() && waited < 100) begin
      step();
      waited++;
      if (fb_valid && fb_ready && rst_n) begin
        if (sent == 0)
          first_cycle = cycle_now;
        if (cycle_now != first_cycle + longint'(sent) || fb_data != packets[sent])
          fail(test_name, $sformatf("packet %0d of %0d sent in cycle %0d, expected packet %h back to back in cycle %0d",
                                    sent, packets.size(), cycle_now, packets[sent], first_cycle + longint'(sent)));
        sent++;
      end
    end
    if (sent < packets.size())
      fail(test_name, $sformatf("%0d of %0d packets sent after %0d cycles", sent, packets.size(), waited));

    drain();
    raised = scoreboard.requests_raised - raised_before;
  endtask

  // Block of eight, then twelve idle cycles on the link. fb_data is forced to
  // the block's own packet throughout, so the idle link reads as kind 0 while
  // fb_valid is low, and the held remainder must leave regardless.
  task automatic send_block_on_stale_link(logic [47:0] pc, output int unsigned raised);
    logic [63:0] packet;
    int unsigned raised_before;
    int unsigned waited;
    bit          sent;

    raised_before = scoreboard.requests_raised;
    packet        = block_packet(pc, 8, noise());
    force fb_data = packet;
    source.push(packet);

    sent   = 0;
    waited = 0;
    while (!sent && waited < 100) begin
      step();
      waited++;
      sent = fb_valid && fb_ready && rst_n;
    end
    if (!sent)
      fail(test_name, $sformatf("block of 8 at PC %h not sent after %0d cycles", pc, waited));

    for (int cycle = 0; cycle < 12; cycle++) begin
      step();
      if (fb_valid)
        fail(test_name, $sformatf("fb_valid high in cycle %0d after the block of 8 at PC %h, expected an idle link", cycle, pc));
    end
    release fb_data;

    drain();
    raised = scoreboard.requests_raised - raised_before;
  endtask

  // Resident hit lines that hold a given number of ops, the short line first
  logic [47:0] filler_pc[$];
  int unsigned filler_count[$];

  task automatic make_filler(int unsigned ops);
    filler_pc.delete();
    filler_count.delete();
    if (ops % 6 != 0) begin
      filler_pc.push_back(fresh_pc());
      filler_count.push_back(ops % 6);
    end
    for (int unsigned line = 0; line < ops / 6; line++) begin
      filler_pc.push_back(fresh_pc());
      filler_count.push_back(6);
    end
    foreach (filler_pc[line])
      cache_line(filler_pc[line], filler_count[line]);
  endtask

  function automatic void push_filler();
    foreach (filler_pc[line])
      push_block(filler_pc[line], filler_count[line]);
  endfunction

  // ===========================================================================
  // Traffic
  // ===========================================================================

  // Routines of sequential fetch blocks in a small code window, entered at
  // random, so lines are reused and also evicted.
  localparam int ROUTINES = 24;

  logic [47:0] routine_pc[ROUTINES];
  int unsigned routine_blocks[ROUTINES];
  int unsigned routine_size[ROUTINES][12];
  int unsigned routine_now;
  int unsigned routine_block;
  logic [47:0] routine_next_pc;

  function automatic void make_routines(int unsigned window_bytes);
    for (int r = 0; r < ROUTINES; r++) begin
      routine_pc[r]     = {high_bits, 31'h0001_0000 + 31'(random.below(window_bytes / 4) * 4)};
      routine_blocks[r] = random.range(2, 12);
      for (int b = 0; b < 12; b++)
        routine_size[r][b] = random.chance(40) ? 8 : random.range(1, 8);
    end
    jump_routine();
  endfunction

  function automatic void jump_routine();
    routine_now     = random.below(ROUTINES);
    routine_block   = 0;
    routine_next_pc = routine_pc[routine_now];
  endfunction

  function automatic void push_routine_block();
    int unsigned count;
    count = routine_size[routine_now][routine_block];
    push_block(routine_next_pc, count);
    routine_next_pc += 48'(4 * count);
    if (++routine_block == routine_blocks[routine_now])
      jump_routine();
  endfunction

  typedef struct {
    int unsigned redirect_permille;
    int unsigned code_permille;
    int unsigned reset_permille;
    int unsigned config_permille;
    int unsigned other_permille;
    bit          few_ways;
    bit          vary_models;
    int unsigned audit_every;
  } traffic_t;

  function automatic void vary_models();
    source.gap_percent    = random.chance(50) ? 0 : random.below(40);
    decoder.ready_percent = random.chance(50) ? 100 : random.range(30, 100);
    decoder.gap_percent   = random.chance(50) ? 0 : random.below(60);
    decoder.widest_beat   = random.range(1, 4);
    rename.stall_percent  = random.chance(60) ? 0 : random.below(50);
  endfunction

  task automatic traffic(int unsigned cycles, traffic_t mix);
    logic [7:0]  enable;
    int unsigned hold_left;

    hold_left = 0;
    for (int unsigned cycle = 0; cycle < cycles; cycle++) begin
      if (source.waiting() < 3)
        push_routine_block();

      if (mix.vary_models && cycle % 400 == 0)
        vary_models();

      // Rename stops now and then, so flushes also meet a full queue
      if (hold_left != 0) begin
        if (--hold_left == 0)
          rename.hold = 0;
      end else if (mix.vary_models && random.chance(1)) begin
        hold_left   = random.range(4, 40);
        rename.hold = 1;
      end

      if (mix.audit_every != 0 && cycle % mix.audit_every == mix.audit_every - 1) begin
        rename.hold = 0;
        hold_left   = 0;
        audit_credits("in traffic");
        vary_models();
      end

      if (random.below(1000) < mix.config_permille) begin
        enable = random.chance(50) ? 8'hFF : 8'(random.next());
        if (mix.few_ways)
          enable = 8'(1 << random.below(8)) | 8'(1 << random.below(8));
        push_config(enable, 4'(random.chance(50) ? random.below(3) : random.below(16)));
      end
      if (random.below(1000) < mix.other_permille)
        source.push(other_packet(random.chance(50) ? 2'd2 : 2'd3, noise()));

      if (random.below(1000) < mix.reset_permille) begin
        reset_pulse(random.chance(50) ? 1 : random.range(2, 12));
        jump_routine();
      end else if (random.below(1000) < mix.code_permille) begin
        code_write(random.chance(30));
      end else if (random.below(1000) < mix.redirect_permille) begin
        flush_redirect = 1;
        jump_routine();
        push_routine_block();
        step();
        flush_redirect = 0;
      end else begin
        step();
      end
    end
  endtask

  function automatic void quiet_models();
    source.gap_percent    = 0;
    decoder.ready_percent = 100;
    decoder.gap_percent   = 0;
    decoder.widest_beat   = 4;
    decoder.stall         = 0;
    rename.stall_percent  = 0;
    rename.hold           = 0;
    rename.pace           = 6;
    decoder.beat_plan.delete();
  endfunction

  // ===========================================================================
  // Hit stream
  // ===========================================================================

  // Straight-line loop of eight-instruction blocks. Its length is a multiple
  // of 24 instructions, so every pass forms the same six-op lines. The rate is
  // taken over a window in which no miss request is raised.
  task automatic hit_stream(logic [47:0] base, int unsigned blocks, int unsigned window, output real rate);
    int unsigned block;
    int unsigned quiet;
    int unsigned raised;
    longint      ops_before;
    int unsigned raised_before;

    block  = 0;
    quiet  = 0;
    raised = scoreboard.requests_raised;
    for (int unsigned cycle = 0; quiet < 400; cycle++) begin
      if (source.waiting() < 4) begin
        push_block(base + 48'(32 * block), 8);
        block = (block + 1) % blocks;
      end
      step();
      quiet  = scoreboard.requests_raised == raised ? quiet + 1 : 0;
      raised = scoreboard.requests_raised;
      if (cycle > 40000) begin
        fail(test_name, "no sustained hit stream after 40000 cycles of warm-up");
        rate = 0.0;
        drain();
        return;
      end
    end

    ops_before            = scoreboard.ops_delivered;
    raised_before         = scoreboard.requests_raised;
    window_start_ns       = $realtime;
    scoreboard.lane_check = 1;
    for (int unsigned cycle = 0; cycle < window; cycle++) begin
      if (source.waiting() < 4) begin
        push_block(base + 48'(32 * block), 8);
        block = (block + 1) % blocks;
      end
      step();
    end
    window_end_ns         = $realtime;
    scoreboard.lane_check = 0;
    rate                  = real'(scoreboard.ops_delivered - ops_before) / real'(window);
    if (scoreboard.requests_raised != raised_before)
      fail(test_name, $sformatf("%0d miss requests inside the hit window", scoreboard.requests_raised - raised_before));
    $display("hit stream: %0d ops in %0d cycles", scoreboard.ops_delivered - ops_before, window);
    drain();
  endtask

  // ===========================================================================
  // Tests
  // ===========================================================================

  // Peak workload: a sustained hit stream with random op contents
  task automatic test_workload();
    quiet_models();
    hit_stream({high_bits, 31'h0002_0000}, 96, 1200, hit_rate);
    $display("FIGURE hit_ops_per_cycle %0.2f", hit_rate);
    $display("FIGURE hit_window_start_ns %0.1f", window_start_ns);
    $display("FIGURE hit_window_end_ns %0.1f", window_end_ns);
    if (hit_rate < 5.99)
      fail(test_name, $sformatf("hit stream gives %0.2f ops per cycle, six are required", hit_rate));
  endtask

  // Hit and pass-through latency from an idle block with all credits
  task automatic test_latency();
    logic [47:0]  pc;
    int unsigned  raised;
    int unsigned  block;
    int           latency;
    int unsigned  sizes[4] = '{6, 8, 3, 1};
    int unsigned  passes;
    packet_list_t packets;
    logic [47:0]  remainder_pc;
    int           remainder_latency;
    string        follow_names[5] = '{"block of 2 then a configuration packet",
                                      "block of 2 then three packets of kind 2",
                                      "block of 2 then three packets of kind 3",
                                      "block of 2 then a sequential block of 2",
                                      "block of 2 then two sequential blocks of 2"};

    quiet_models();
    hit_latency = 0;
    foreach (sizes[size]) begin
      pc = fresh_pc();
      cache_line(pc, sizes[size] > 6 ? 6 : sizes[size]);
      if (sizes[size] > 6)
        cache_line(pc, sizes[size]);
      step(20);
      block = scoreboard.blocks_accepted;
      send_line(pc, sizes[size], raised);
      latency = scoreboard.block_latency.exists(block) ? int'(scoreboard.block_latency[block]) : -1;
      $display("hit latency, block of %0d instructions: %0d cycles", sizes[size], latency);
      if (raised != 0)
        fail(test_name, $sformatf("block of %0d instructions at PC %h missed in the latency case", sizes[size], pc));
      if (latency != (sizes[size] >= 6 ? 6 : 7))
        fail(test_name, $sformatf("hit latency %0d cycles for a block of %0d instructions, expected %0d", latency, sizes[size],
                                  sizes[size] >= 6 ? 6 : 7));
      if (latency > hit_latency)
        hit_latency = latency;
    end

    // Block of two, then other packets back to back
    foreach (follow_names[follow]) begin
      pc      = fresh_pc();
      packets = '{block_packet(pc, 2, noise())};
      case (follow)
        0: packets.push_back(config_packet(scoreboard.last_enable, scoreboard.last_threshold, noise()));
        1: repeat (3) packets.push_back(other_packet(2'd2, noise()));
        2: repeat (3) packets.push_back(other_packet(2'd3, noise()));
        3: packets.push_back(block_packet(pc + 48'd8, 2, noise()));
        4: begin
          packets.push_back(block_packet(pc + 48'd8, 2, noise()));
          packets.push_back(block_packet(pc + 48'd16, 2, noise()));
        end
      endcase

      // One pass leaves fill mode, so the sequence repeats until a pass
      // raises no request and the block is back in deliver mode.
      passes = 0;
      do begin
        send_packets(packets, raised);
        passes++;
      end while (raised != 0 && passes < 8);
      if (raised != 0)
        fail(test_name, $sformatf("%s at PC %h still misses after 8 passes", follow_names[follow], pc));

      step(20);
      block = scoreboard.blocks_accepted;
      send_packets(packets, raised);
      latency = scoreboard.block_latency.exists(block) ? int'(scoreboard.block_latency[block]) : -1;
      $display("hit latency, %s: %0d cycles", follow_names[follow], latency);
      if (raised != 0)
        fail(test_name, $sformatf("%s at PC %h missed in the latency case", follow_names[follow], pc));
      if (latency != 7)
        fail(test_name, $sformatf("hit latency %0d cycles for a %s, expected 7", latency, follow_names[follow]));
      if (latency > hit_latency)
        hit_latency = latency;
    end

    // Block of eight with kind 0 on the idle link. Its remainder enters the
    // FTQ at edge 1, so rename takes it one edge after the first line.
    pc           = fresh_pc();
    remainder_pc = pc + 48'd24;
    passes       = 0;
    do begin
      send_block_on_stale_link(pc, raised);
      passes++;
    end while (raised != 0 && passes < 8);
    if (raised != 0)
      fail(test_name, $sformatf("lines (%h, 6) and (%h, 2) still miss after 8 passes", pc, remainder_pc));

    step(20);
    block = scoreboard.blocks_accepted;
    scoreboard.rename_cycle.delete(pc);
    scoreboard.rename_cycle.delete(remainder_pc);
    scoreboard.log_cycles = 1;
    send_block_on_stale_link(pc, raised);
    scoreboard.log_cycles = 0;
    latency           = scoreboard.block_latency.exists(block) ? int'(scoreboard.block_latency[block]) : -1;
    remainder_latency = latency >= 0 && scoreboard.rename_cycle.exists(pc) && scoreboard.rename_cycle.exists(remainder_pc)
                      ? latency + int'(scoreboard.rename_cycle[remainder_pc] - scoreboard.rename_cycle[pc]) : -1;
    $display("hit latency, block of 8 with kind 0 on the idle link: %0d cycles", latency);
    $display("remainder line latency, block of 8 with kind 0 on the idle link: %0d cycles", remainder_latency);
    if (raised != 0)
      fail(test_name, $sformatf("%0d miss requests for lines (%h, 6) and (%h, 2), expected both to hit", raised, pc, remainder_pc));
    if (latency != 6)
      fail(test_name, $sformatf("hit latency %0d cycles for the block of 8 at PC %h with kind 0 on the idle link, expected 6", latency, pc));
    if (remainder_latency != 7)
      fail(test_name, $sformatf("remainder line (%h, 2) first sampled by rename at edge %0d, expected edge 7 with fb_valid low from edge 0",
                                remainder_pc, remainder_latency));
    if (latency > hit_latency)
      hit_latency = latency;

    decoder.log_beats      = 1;
    scoreboard.log_cycles  = 1;
    passthrough_latency    = 0;
    for (int width = 1; width <= 4; width++) begin
      decoder.widest_beat = width;
      pc = fresh_pc();
      step(20);
      send_line(pc, 6, raised);
      latency = decoder.first_beat_cycle.exists(pc) && scoreboard.rename_cycle.exists(pc)
              ? int'(scoreboard.rename_cycle[pc] - decoder.first_beat_cycle[pc]) : -1;
      $display("pass-through latency, beats of up to %0d ops: %0d cycles", width, latency);
      if (latency != 3)
        fail(test_name, $sformatf("pass-through latency %0d cycles for PC %h, expected 3", latency, pc));
      if (latency > passthrough_latency)
        passthrough_latency = latency;
    end
    decoder.log_beats     = 0;
    scoreboard.log_cycles = 0;
    decoder.widest_beat   = 4;

    $display("FIGURE hit_latency_cycles %0d", hit_latency);
    $display("FIGURE passthrough_latency_cycles %0d", passthrough_latency);
  endtask

  // Offer blocks, then flush at a given cycle counted from the first transfer.
  // Offset 0 flushes in the cycle of that transfer, which must drop it.
  task automatic flush_at(int unsigned offset, bit code, bit redirect_too);
    int unsigned waited;
    int unsigned accepted;
    waited   = 0;
    accepted = scoreboard.blocks_accepted;
    while (!(fb_valid && fb_ready && rst_n) && scoreboard.blocks_accepted == accepted && waited < 200) begin
      step();
      waited++;
    end
    if (offset > 0)
      step(offset);
    flush_code     = code;
    flush_redirect = redirect_too;
    step();
    flush_code     = 0;
    flush_redirect = 0;
  endtask

  // Redirect in every stage of the hit and miss paths
  task automatic test_redirect();
    logic [47:0] hot[3];
    logic [47:0] pc;
    real         rate;

    quiet_models();

    // Redirect while queued ops pour out as rename's credits come back
    for (int unsigned offset = 0; offset < 10; offset++) begin
      rename.hold = 1;
      for (int block = 0; block < 8; block++)
        push_block(fresh_pc(), 6);
      step(80);
      rename.hold = 0;
      step(offset);
      redirect();
      drain();
    end

    foreach (hot[line]) begin
      hot[line] = fresh_pc();
      cache_line(hot[line], 6);
    end
    for (int unsigned offset = 0; offset < 24; offset++)
      for (int path = 0; path < 3; path++) begin
        if (offset % 4 == 3) begin
          decoder.gap_percent  = 30;
          decoder.widest_beat  = 2;
          rename.stall_percent = 30;
        end else
          quiet_models();
        rename.hold = offset % 4 == 1;
        case (path)
          0: begin
            push_block(hot[0], 6);
            push_block(hot[1], 8);
            push_block(hot[2], 6);
          end
          1: begin
            push_block(fresh_pc(), 6);
            push_block(fresh_pc(), 8);
            push_block(fresh_pc(), 3);
          end
          default: begin
            push_block(fresh_pc(), 6);
            push_block(hot[1], 6);
            push_block(fresh_pc(), 5);
            push_block(hot[2], 6);
          end
        endcase
        flush_at(offset, 0, 1);
        rename.hold = 0;
        push_block(fresh_pc(), 4);
        push_block(hot[offset % 3], 6);
        drain();
      end

    // A fill whose last beat came before the redirect cycle is written, and
    // one whose last beat comes in that cycle is cancelled
    set_config(8'hFF, 4'd0);
    for (int round = 0; round < 8; round++) begin
      pc = fresh_pc();
      decoder.gap_percent = round < 4 ? 0 : 50;
      decoder.widest_beat = 1 + round % 4;
      push_block(pc, 6);
      for (int waited = 0; waited < 200 && !(dec_valid && dec_last); waited++)
        step();
      if (round % 2 == 1)
        step();
      redirect();
      drain();
      if (round % 2 == 0)
        expect_miss(pc, 6, "its last beat came in the redirect cycle, so its fill was cancelled");
      else
        expect_hit(pc, 6, "its fill was complete before the redirect, so it was written");
    end
    set_config(8'hFF, 4'd2);

    // Back-to-back redirects with the new path offered in the flush cycle
    for (int round = 0; round < 20; round++) begin
      push_block(hot[round % 3], 6);
      push_block(fresh_pc(), 6);
      step(random.range(1, 10));
      flush_redirect = 1;
      push_block(hot[(round + 1) % 3], 6);
      step();
      flush_redirect = round % 4 == 0;
      step();
      flush_redirect = 0;
    end
    drain();

    audit_credits("after redirects");
    quiet_models();
    hit_stream({high_bits, 31'h0003_0000}, 24, 200, rate);
    $display("hit stream after %0d redirects: %0.2f ops per cycle", scoreboard.redirects, rate);
    if (rate < 5.99)
      fail(test_name, $sformatf("%0.2f ops per cycle after redirects, six are required", rate));
  endtask

  // Code-write flush alone and with a redirect, in every stage
  task automatic test_code_flush();
    logic [47:0] hot[2];
    logic [47:0] cold[2];
    longint      flushed;

    quiet_models();
    set_config(8'hFF, 4'd0);
    for (int unsigned offset = 0; offset < 22; offset++)
      for (int kind = 0; kind < 4; kind++) begin
        foreach (hot[line]) begin
          hot[line] = pc_in_set(20'(offset * 4 + kind), 6'(line * 9 + offset), 3'(line));
          cache_line(hot[line], 6);
        end
        foreach (cold[line])
          cold[line] = fresh_pc();
        decoder.gap_percent = kind >= 2 ? 40 : 0;
        decoder.widest_beat = kind >= 2 ? 2 : 4;
        push_block(cold[0], 6);
        push_block(hot[0], 6);
        push_block(hot[1], 8);
        push_block(cold[1], 4);
        flush_at(offset, 1, kind % 2);
        if (kind % 2)
          push_block(fresh_pc(), 3);
        drain();

        // Accepted after the flush, so only new-code ops may come back
        push_block(hot[0], 6);
        push_block(cold[0], 6);
        push_block(hot[1], 8);
        push_block(cold[1], 4);
        drain();
      end

    // Flush in every stage of two fills back to back. A line whose request
    // was raised by edge k+1 is committed and never built, and a line
    // requested later is built from the new code.
    for (int unsigned offset = 0; offset < 24; offset++) begin
      quiet_models();
      decoder.gap_percent = offset % 2 == 0 ? 0 : 40;
      cold[0] = fresh_pc();
      cold[1] = fresh_pc();
      push_block(cold[0], 6);
      push_block(cold[1], 6);
      flush_at(offset, 1, 0);
      flushed = cycle_now - 1;
      drain();
      foreach (cold[line])
        if (scoreboard.raised_in(cold[line], 6) <= flushed + 1)
          expect_miss(cold[line], 6, "requested by edge k+1, so committed and not built");
        else
          expect_hit(cold[line], 6, "requested after the flush, so built from the new code");
    end

    // Hit lines waiting in the FTQ behind a full queue are not committed, so
    // after the flush they must come back with new code. The scoreboard holds
    // every op beyond a full queue and the rename output register to it.
    for (int round = 0; round < 4; round++) begin
      quiet_models();
      for (int line = 0; line < 18; line++)
        cache_line(pc_in_set(20'(3000 + line), 6'(line * 3), 3'(round)), 6);
      rename.hold = 1;
      for (int line = 0; line < 18; line++)
        push_block(pc_in_set(20'(3000 + line), 6'(line * 3), 3'(round)), 6);
      step(120);
      code_write(round % 2);
      step(round * 3);
      rename.hold = 0;
      drain();
    end
    set_config(8'hFF, 4'd2);
  endtask

  // Resets of one cycle and longer in mid-traffic, an access in the first
  // cycle after each, and a reset with rename's buffer full
  task automatic test_reset();
    traffic_t mix;
    logic [47:0] pc;

    mix = '{redirect_permille: 5, code_permille: 3, reset_permille: 0, config_permille: 4, other_permille: 2,
            few_ways: 0, vary_models: 1, audit_every: 0};
    make_routines(6144);
    decoder.noise_in_reset    = 1;
    rename.noise_when_ignored = 1;

    for (int round = 0; round < 40; round++) begin
      traffic(random.range(20, 200), mix);

      // First low cycle drops a transfer on either link
      if (round % 5 == 1)
        for (int waited = 0; waited < 100 && !(fb_valid && fb_ready); waited++)
          step();
      if (round % 5 == 2)
        for (int waited = 0; waited < 100 && !(mr_valid && mr_ready); waited++)
          step();

      rst_n = 0;
      if (round % 4 == 3) begin
        flush_code     = random.chance(50);
        flush_redirect = !flush_code || random.chance(50);
      end
      step(round % 3 == 0 ? 1 : random.range(2, 20));
      flush_code     = 0;
      flush_redirect = 0;
      // Offered in the last reset cycle, taken in the second cycle after it
      pc = fresh_pc();
      if (round % 2 == 0)
        push_block(pc, random.range(1, 8));
      else
        push_config(8'hFF, 4'(random.below(4)));
      rst_n = 1;
      // A redirect in cycle b holds fb_ready low one cycle longer, and a
      // code-write flush there has no visible effect
      flush_redirect = round % 8 == 5;
      flush_code     = round % 8 == 6;
      step();
      flush_redirect = 0;
      flush_code     = 0;
      if (round % 2 == 1)
        push_block(pc, random.range(1, 8));
      jump_routine();
    end
    quiet_models();
    drain();

    // Rename's buffer full when reset comes
    for (int round = 0; round < 4; round++) begin
      rename.hold = 1;
      for (int block = 0; block < 8; block++)
        push_block(fresh_pc(), 6);
      step(150);
      if (rename.owed != 24)
        fail(test_name, $sformatf("%0d ops held by rename before reset, expected a full buffer of 24", rename.owed));
      reset_pulse(round == 0 ? 1 : 3 * round);
      rename.hold = 0;
      audit_credits("after reset with rename's buffer full");
    end
    decoder.noise_in_reset    = 0;
    rename.noise_when_ignored = 0;

    // Reset clears every valid bit
    pc = fresh_pc();
    cache_line(pc, 6);
    reset_pulse(1);
    step(2);
    expect_miss(pc, 6, "reset clears the valid bits");
  endtask

  // ===========================================================================
  // One set of the cache
  // ===========================================================================

  // Lines sent one at a time into a single set, with the way enable, valid
  // bits, keys and pseudo-LRU tree of that set kept here
  logic [47:0] set_key[8];
  logic [7:0]  set_valid;
  logic [6:0]  set_tree;
  logic [7:0]  set_enable;

  function automatic void set_touch(int unsigned way);
    set_tree[0]                   = ~way[2];
    set_tree[1 + way[2]]          = ~way[1];
    set_tree[3 + {way[2], way[1]}] = ~way[0];
  endfunction

  function automatic int set_victim(logic [7:0] candidates);
    int unsigned node;
    int unsigned low;
    int unsigned width;
    if (candidates == 0)
      return -1;
    for (int way = 0; way < 8; way++)
      if (candidates[way] && !set_valid[way])
        return way;
    node  = 0;
    low   = 0;
    width = 8;
    while (width > 1) begin
      width = width / 2;
      if (set_tree[node] ? (((candidates >> (low + width)) & ((1 << width) - 1)) != 0)
                         : (((candidates >> low) & ((1 << width) - 1)) == 0))
        low = low + width;
      node = width == 4 ? 1 + low / 4 : (width == 2 ? 3 + low / 2 : node);
    end
    return low;
  endfunction

  // Sends one line and checks that it hits or misses as the set predicts
  task automatic set_send(logic [47:0] pc, int unsigned count);
    int unsigned raised;
    int          way;
    int          hit_way;
    hit_way = -1;
    for (way = 0; way < 8; way++)
      if (set_valid[way] && set_enable[way] && set_key[way] == {pc[30:2], 16'(count)})
        hit_way = way;
    send_line(pc, count, raised);
    if (hit_way >= 0) begin
      if (raised != 0)
        fail(test_name, $sformatf("PC %h missed, expected a hit in way %0d (tree %b, valid %b)", pc, hit_way, set_tree, set_valid));
      set_touch(hit_way);
    end else begin
      if (raised == 0)
        fail(test_name, $sformatf("PC %h hit, expected a miss (tree %b, valid %b)", pc, set_tree, set_valid));
      way = set_victim(set_enable);
      if (way >= 0) begin
        set_key[way]   = {pc[30:2], 16'(count)};
        set_valid[way] = 1;
        set_touch(way);
      end
    end
  endtask

  task automatic set_config_set(logic [7:0] enable);
    set_config(enable, 4'd0);
    set_valid  = set_valid & enable;
    set_enable = enable;
  endtask

  // Ways 0 and 1 only, emptied in every set
  task automatic two_empty_ways(logic [3:0] threshold);
    set_config(8'hFC, threshold);
    set_config(8'h03, threshold);
  endtask

  // Hit d is looked up while the fill of miss c chooses its victim in the
  // same set. The tree names d's way, so only the mask keeps d's line. The
  // last beat of c is let go at a range of cycles around d's lookup.
  task automatic late_hit_result();
    logic [47:0] a;
    logic [47:0] c;
    logic [47:0] d;
    int unsigned waited;

    for (int offset = -5; offset <= 5; offset++) begin
      quiet_models();
      two_empty_ways(4'd0);
      a = pc_in_set(20'(600 + 3 * (offset + 5)), 6'd9, 3'd1);
      c = pc_in_set(20'(601 + 3 * (offset + 5)), 6'd9, 3'd2);
      d = pc_in_set(20'(602 + 3 * (offset + 5)), 6'd9, 3'd3);
      cache_line(a, 6);
      cache_line(d, 6);
      expect_hit(a, 6, "held in way 0");

      decoder.beat_plan.push_back(4);
      decoder.beat_plan.push_back(2);
      push_block(c, 6);
      for (waited = 0; waited < 100 && !dec_valid; waited++)
        step();
      decoder.stall = 1;
      step(4);
      for (int cycle = -5; cycle <= 5; cycle++) begin
        if (cycle == 0)
          push_block(d, 6);
        if (cycle == offset)
          decoder.stall = 0;
        step();
      end
      drain();

      // Whether d kept its way or missed and was built again, a is the line
      // that ends up evicted
      expect_hit(c, 6, "filled into a way that no waiting hit named");
      expect_hit(d, 6, "kept by the victim mask, or built again after a miss");
      expect_miss(a, 6, "its way was the only candidate left");
    end
  endtask

  // With H = 1 the first hit after a miss goes to the decoder and switches
  // back, and the second waits for its read while the miss is filled
  task automatic mask_after_switch();
    logic [47:0] a;
    logic [47:0] b;
    logic [47:0] c;
    int unsigned waited;

    for (int round = 0; round < 8; round++) begin
      quiet_models();
      decoder.widest_beat = 1 + round % 4;
      two_empty_ways(4'd1);
      a = pc_in_set(20'(700 + 3 * round), 6'd12, 3'd0);
      b = pc_in_set(20'(701 + 3 * round), 6'd12, 3'd4);
      c = pc_in_set(20'(702 + 3 * round), 6'd12, 3'd5);
      cache_line(a, 6);
      cache_line(b, 6);

      push_block(c, 6);
      push_block(a, 6);
      push_block(a, 6);
      if (round >= 4) begin
        for (waited = 0; waited < 100 && !dec_valid; waited++)
          step();
        decoder.stall = 1;
        step(2 * (round - 3));
        decoder.stall = 0;
      end
      drain();

      expect_hit(a, 6, "its way was masked while its second copy waited");
      expect_hit(c, 6, "filled into the other way");
      expect_miss(b, 6, "its way took the fill");
    end
  endtask

  // One line in each of the 64 sets
  function automatic logic [47:0] set_line(int unsigned tag, int unsigned set);
    return pc_in_set(20'(tag + set), 6'(set), 3'(set % 8));
  endfunction

  // Every set sent as one stream of lines, counting the miss requests
  task automatic stream_every_set(int unsigned tag, output int unsigned raised);
    int unsigned raised_before;
    raised_before = scoreboard.requests_raised;
    for (int unsigned set = 0; set < 64; set++) begin
      push_block(set_line(tag, set), 6);
      while (source.waiting() > 4)
        step();
    end
    drain();
    raised = scoreboard.requests_raised - raised_before;
  endtask

  // Each way of clearing the valid bits must reach every set and every way
  task automatic clear_every_set();
    string       clears[3] = '{"a code-write flush", "a reset", "a configuration that disables every way"};
    int unsigned tag;
    int unsigned raised;
    logic [47:0] others[7];

    quiet_models();
    set_config(8'hFF, 4'd0);
    foreach (clears[clear]) begin
      tag = 800 + 64 * clear;
      for (int unsigned set = 0; set < 64; set++)
        send_line(set_line(tag, set), 6, raised);

      // Set 0 filled to all eight ways
      foreach (others[other]) begin
        others[other] = pc_in_set(20'(tag + 4000 + other), 6'd0, 3'(other));
        cache_line(others[other], 6);
      end
      foreach (others[other])
        expect_hit(others[other], 6, "one of eight lines in set 0");

      // A hit in fill mode raises a request, so the stream starts in deliver mode
      cache_line(set_line(tag, 0), 6);
      stream_every_set(tag, raised);
      if (raised != 0)
        fail(test_name, $sformatf("%0d of 64 lines, one in each set, missed after being filled", raised));

      case (clear)
        0: code_write();
        1: begin
          reset_pulse(1);
          step(2);
        end
        default: set_config(8'h00, 4'd0);
      endcase
      set_config(8'hFF, 4'd0);
      stream_every_set(tag, raised);
      if (raised != 64)
        fail(test_name, $sformatf("%0d of 64 lines, one in each set, still hit after %s", 64 - raised, clears[clear]));
      foreach (others[other])
        expect_miss(others[other], 6, $sformatf("set 0 was cleared by %s", clears[clear]));
    end
  endtask

  // Victim mask (a fill never takes a way that a waiting hit will read) and
  // fill writes against reads of the same bank
  task automatic test_fill();
    logic [47:0] line[4];
    logic [7:0]  pairs[3] = '{8'h11, 8'h03, 8'h90};
    logic [47:0] pc;

    quiet_models();
    foreach (pairs[pair]) begin
      set_config(pairs[pair], 4'd0);
      foreach (line[index])
        line[index] = pc_in_set(20'(100 * pair + index + 1), 6'(17 + pair), 3'(index));

      // Two ways, both holding lines that wait behind the miss
      cache_line(line[0], 6);
      cache_line(line[1], 6);
      push_block(line[2], 6);
      push_block(line[0], 6);
      push_block(line[1], 6);
      drain();
      expect_hit(line[0], 6, "its way was masked from the fill");
      expect_hit(line[1], 6, "its way was masked from the fill");

      // One waiting hit, so the fill must take the other way
      push_block(line[2], 6);
      push_block(line[0], 6);
      drain();
      expect_hit(line[0], 6, "its way was masked from the fill");
      expect_hit(line[2], 6, "it was filled into the unmasked way");
      expect_miss(line[1], 6, "its way was the only victim left");
    end

    // Lookup results that reach the FTQ around a fill's victim choice
    late_hit_result();
    mask_after_switch();
    set_config(8'hFF, 4'd0);

    // Valid bits of every set, cleared three ways
    clear_every_set();

    // Hammer one set with more lines than ways
    for (int round = 0; round < 3; round++) begin
      set_config(round == 0 ? 8'hFF : (round == 1 ? 8'h0F : 8'h81), 4'd0);
      decoder.gap_percent = 20 * round;
      for (int block = 0; block < 400; block++) begin
        pc = pc_in_set(20'(random.below(12) + 1000), 6'd40, 3'(random.below(2)));
        push_block(pc, random.chance(70) ? 6 : random.range(1, 8));
        if (source.waiting() > 4)
          step(random.below(4));
      end
      drain();
    end

    // Victim choice against the pseudo-LRU tree, from a reset set
    reset_pulse(2);
    step(2);
    set_valid  = 0;
    set_tree   = 0;
    set_enable = 8'hFF;
    set_config(8'hFF, 4'd0);
    for (int send = 0; send < 240; send++) begin
      if (send % 60 == 59)
        set_config_set(send == 239 ? 8'hFF : 8'(random.next()) | 8'h01);
      set_send(pc_in_set(20'(random.below(13) + 2000), 6'd55, 3'(1 + send % 2)), send % 2 == 0 ? 6 : 4);
    end
    set_config(8'hFF, 4'd2);
  endtask

  // Configuration packet on the link in the cycle of a redirect
  task automatic config_at_redirect(logic [7:0] enable, logic [3:0] threshold);
    int unsigned waited;
    source.push(other_packet(2'd2, noise()));
    push_config(enable, threshold);
    waited = 0;
    while (!(fb_valid && fb_ready && fb_data[63:62] == KIND_CONFIG) && waited < 200) begin
      step();
      waited++;
    end
    if (waited >= 200)
      fail(test_name, "configuration packet was never taken");
    redirect();
    drain();
  endtask

  // Hysteresis: after a miss, exactly H hits go to the decoder
  task automatic hysteresis();
    logic [47:0] a;
    logic [47:0] b;
    int unsigned thresholds[7] = '{1, 3, 4, 6, 9, 12, 15};
    int unsigned counted;

    a = pc_in_set(20'h00C01, 6'd60, 3'd0);
    b = pc_in_set(20'h00C02, 6'd61, 3'd0);
    set_config(8'hFF, 4'd0);
    cache_line(a, 6);
    cache_line(b, 6);
    foreach (thresholds[index]) begin
      set_config(8'hFF, 4'(thresholds[index]));
      scoreboard.requests.delete();
      push_block(fresh_pc(), 6);
      for (int line = 0; line < 18; line++)
        push_block(line % 2 == 0 ? a : b, 6);
      drain();
      counted = 0;
      foreach (scoreboard.requests[entry])
        counted += scoreboard.requests[entry].pc == a || scoreboard.requests[entry].pc == b;
      if (counted != thresholds[index])
        fail(test_name, $sformatf("H %0d: %0d hits after a miss went to the decoder", thresholds[index], counted));
    end

    // Lowering H below the count ends fill mode at the next hit
    set_config(8'hFF, 4'd15);
    push_block(fresh_pc(), 6);
    for (int line = 0; line < 8; line++)
      push_block(line % 2 == 0 ? a : b, 6);
    drain();
    set_config(8'hFF, 4'd3);
    scoreboard.requests.delete();
    for (int line = 0; line < 16; line++)
      push_block(line % 2 == 0 ? a : b, 6);
    drain();
    counted = scoreboard.requests.size();
    if (counted != 1)
      fail(test_name, $sformatf("H lowered from 15 to 3 at a count of 8: %0d hits went to the decoder, expected 1", counted));
    set_config(8'hFF, 4'd0);
  endtask

  // Way enables: disabled ways lose their lines, and configuration in the
  // cycle of a redirect still applies
  task automatic test_config();
    logic [47:0] x;
    logic [47:0] z;
    logic [47:0] y;
    traffic_t    mix;

    quiet_models();
    x = pc_in_set(20'h00AAA, 6'd5, 3'd0);
    z = pc_in_set(20'h00BBB, 6'd5, 3'd0);

    // Ways 1 and 2 would both match x if way 1 kept its line, and their OR
    // names way 3, which holds z.
    set_config(8'h08, 4'd0);
    cache_line(z, 6);
    set_config(8'h0A, 4'd0);
    cache_line(x, 6);
    set_config(8'h0C, 4'd0);
    expect_miss(x, 6, "its way was disabled");
    cache_line(x, 6);
    set_config(8'h0E, 4'd0);
    expect_hit(x, 6, "held once, in way 2");
    expect_hit(z, 6, "held in way 3");
    expect_hit(x, 6, "held once, in way 2");

    // A way disabled and enabled again comes back empty
    set_config(8'h02, 4'd0);
    cache_line(x, 6);
    set_config(8'h01, 4'd0);
    set_config(8'h03, 4'd0);
    expect_miss(x, 6, "its way was disabled, which cleared its valid bit");

    // Hits in fill mode go to the decoder until H of them have been counted
    hysteresis();

    // Enables taken at a redirect
    config_at_redirect(8'h00, 4'd0);
    expect_miss(x, 6, "every way disabled in the cycle of a redirect");
    expect_miss(x, 6, "every way still disabled");
    config_at_redirect(8'hFF, 4'd2);
    cache_line(x, 6);

    // Threshold taken at a redirect, seen on a hit that follows a miss
    y = fresh_pc();
    scoreboard.requests.delete();
    push_block(y, 6);
    push_block(x, 6);
    drain();
    if (!scoreboard.requested(x, 6))
      fail(test_name, "threshold 2 taken at a redirect, yet a hit after a miss was served from the cache");
    config_at_redirect(8'hFF, 4'd0);
    cache_line(x, 6);
    y = fresh_pc();
    scoreboard.requests.delete();
    push_block(y, 6);
    push_block(x, 6);
    drain();
    if (scoreboard.requested(x, 6))
      fail(test_name, "threshold 0 taken at a redirect, yet a hit after a miss went to the decoder");

    // Ways switched at random under traffic
    mix = '{redirect_permille: 2, code_permille: 1, reset_permille: 0, config_permille: 30, other_permille: 10,
            few_ways: 1, vary_models: 1, audit_every: 2000};
    make_routines(3072);
    traffic(6000, mix);
    quiet_models();
    set_config(8'hFF, 4'd2);
    drain();
  endtask

  // Three six-op misses behind a queue that rename has stopped draining. The
  // first line's beats move its ops from the reservation into the queue, and
  // the third request must wait until departures make room for it. With 16
  // ops fewer than the depth queued, a request that counted the last beat as
  // gone from the reservation but not yet in the queue would fit exactly.
  task automatic raise_against_beat();
    logic [47:0] missing[3];
    int unsigned plans[3][3] = '{'{4, 2, 0}, '{3, 3, 0}, '{4, 1, 1}};
    int unsigned queued;
    int unsigned raised_before;
    bit          room;

    quiet_models();
    set_config(8'hFF, 4'd1);
    for (int short_by = 16; short_by <= 18; short_by++)
      foreach (plans[plan]) begin
        queued = QUEUE_DEPTH - short_by;
        room   = queued + 18 <= QUEUE_DEPTH;
        make_filler(24 + queued);
        foreach (missing[line])
          missing[line] = fresh_pc();

        raised_before = scoreboard.requests_raised;
        rename.hold   = 1;
        for (int beat = 0; beat < 3; beat++)
          if (plans[plan][beat] != 0)
            decoder.beat_plan.push_back(plans[plan][beat]);
        push_filler();
        foreach (missing[line])
          push_block(missing[line], 6);
        watch_request(missing[2], 120, room,
                      $sformatf("%0d ops queued, 12 reserved, no credits, depth %0d", queued, QUEUE_DEPTH));

        if (!scoreboard.requested(missing[0], 6) || !scoreboard.requested(missing[1], 6))
          fail(test_name, $sformatf("first two of three misses not requested with %0d ops queued", queued));
        if (rename.owed != 24)
          fail(test_name, $sformatf("rename holds %0d ops, expected its full buffer of 24", rename.owed));
        rename.hold = 0;
        drain();
        if (scoreboard.requests_raised - raised_before != 3)
          fail(test_name, $sformatf("%0d miss requests for three missing lines behind hit lines",
                                    scoreboard.requests_raised - raised_before));
      end
  endtask

  // A miss line right behind a cache line read into a nearly full queue. Its
  // request waits for that line to be written, and then for room.
  task automatic raise_after_read();
    logic [47:0] hot;
    logic [47:0] cold;
    int unsigned raised_before;

    quiet_models();
    set_config(8'hFF, 4'd0);
    for (int unsigned queued = QUEUE_DEPTH - 14; queued <= QUEUE_DEPTH - 6; queued++) begin
      make_filler(24 + queued);
      hot  = fresh_pc();
      cold = fresh_pc();
      cache_line(hot, 6);

      raised_before = scoreboard.requests_raised;
      rename.hold   = 1;
      push_filler();
      push_block(hot, 6);
      push_block(cold, 6);
      watch_request(cold, 100, queued + 12 <= QUEUE_DEPTH,
                    $sformatf("%0d ops queued and a six-op cache line ahead, depth %0d", queued, QUEUE_DEPTH));

      if (rename.owed != 24)
        fail(test_name, $sformatf("rename holds %0d ops, expected its full buffer of 24", rename.owed));
      rename.hold = 0;
      drain();
      if (scoreboard.requests_raised - raised_before != 1)
        fail(test_name, $sformatf("%0d miss requests for one missing line behind hit lines",
                                  scoreboard.requests_raised - raised_before));
    end
  endtask

  // Hit stream while rename changes its pace, so the queue sits at its space
  // limit. The space check holds a read back only while the queue keeps more
  // than a line of ops, so every lane that the credits allow must be filled.
  // Below 17 entries the rule itself can leave the queue short for a cycle
  // after rename speeds up, and the lanes are then not checked.
  task automatic paced_hit_stream(logic [47:0] base, int unsigned blocks);
    int unsigned paces[10] = '{3, 6, 2, 6, 3, 5, 1, 6, 4, 3};
    int unsigned block;
    int unsigned raised_before;
    real         rate;

    quiet_models();
    hit_stream(base, blocks, 100, rate);

    block         = 0;
    raised_before = scoreboard.requests_raised;
    for (int unsigned cycle = 0; cycle < 120 * ($size(paces) + 1); cycle++) begin
      if (cycle == 60)
        scoreboard.lane_check = QUEUE_DEPTH >= 17;
      if (cycle % 120 == 0 && cycle / 120 < $size(paces))
        rename.pace = paces[cycle / 120];
      if (source.waiting() < 4) begin
        push_block(base + 48'(32 * block), 8);
        block = (block + 1) % blocks;
      end
      step();
    end
    scoreboard.lane_check = 0;
    if (scoreboard.requests_raised != raised_before)
      fail(test_name, $sformatf("%0d miss requests in a paced hit stream", scoreboard.requests_raised - raised_before));
    quiet_models();
    drain();
  endtask

  // Queue space with the depth as built, decoder ops still in the input
  // register, and hit lines alternating with decoder lines
  task automatic test_queue();
    logic [47:0] hot[4];
    real         rate;

    quiet_models();
    set_config(8'hFF, 4'd0);
    foreach (hot[line]) begin
      hot[line] = fresh_pc();
      cache_line(hot[line], 6);
    end
    for (int round = 0; round < 6; round++) begin
      decoder.gap_percent  = 10 * round;
      decoder.widest_beat  = 1 + round % 4;
      rename.stall_percent = round * 12;
      for (int block = 0; block < 150; block++) begin
        push_block(hot[block % 4], 6);
        push_block(block % 3 == 0 ? fresh_pc() : hot[(block + 1) % 4], random.range(1, 6));
        if (block % 16 == 0) begin
          rename.hold = 1;
          step(random.range(4, 30));
          rename.hold = 0;
        end
        while (source.waiting() > 4)
          step();
      end
      drain();
    end

    // Cache line right behind a decoder line whose last ops are still in
    // the input register, with the queue nearly full
    for (int queued = 3; queued <= 10; queued++)
      for (int count = 1; count <= 6; count++) begin
        quiet_models();
        rename.hold = 1;
        for (int line = 0; line < queued; line++)
          push_block(hot[line % 4], 6);
        push_block(fresh_pc(), count);
        push_block(hot[(queued + 1) % 4], 6);
        push_block(hot[(queued + 2) % 4], 6);
        step(40);
        rename.hold = 0;
        drain();
      end

    // Space counters against a beat in flight, and a raise against a read
    raise_against_beat();
    raise_after_read();

    // Queue at its space limit behind a slow rename
    paced_hit_stream({high_bits, 31'h0005_0000}, 24);

    // Hit stream with rename stopping and starting
    quiet_models();
    for (int block = 0; block < 400; block++) begin
      push_block(hot[block % 4], 6);
      if (block % 20 == 10)
        rename.hold = 1;
      if (block % 20 == 14)
        rename.hold = 0;
      while (source.waiting() > 4)
        step();
    end
    rename.hold = 0;
    drain();
    set_config(8'hFF, 4'd2);
    hit_stream({high_bits, 31'h0004_0000}, 24, 300, rate);
    $display("hit stream with the depth as built: %0.2f ops per cycle", rate);
    if (rate < 5.99)
      fail(test_name, $sformatf("%0.2f ops per cycle, six are required", rate));
  endtask

  // PCs that differ only in bits 47:31 share a line
  task automatic test_alias();
    logic [47:0] x;
    logic [47:0] y;
    logic [47:31] others[3];

    quiet_models();
    set_config(8'hFF, 4'd0);
    x         = pc_in_set(20'h12345, 6'd33, 3'd2);
    others[0] = high_bits ^ 17'h1_0000;
    others[1] = high_bits ^ 17'h0_0001;
    others[2] = ~high_bits;
    cache_line(x, 6);
    foreach (others[other]) begin
      y                       = {others[other], x[30:0]};
      scoreboard.alias_active = 1;
      scoreboard.alias_high   = x[47:31];
      expect_hit(y, 6, "bits 47:31 are not in the tag");
      scoreboard.alias_active = 0;
      expect_miss(y, 5 - other, "the op count is part of the key");
    end

    // A code-write flush ends the alias
    code_write();
    step(4);
    y = {others[0], x[30:0]};
    expect_miss(y, 6, "the cache was flushed");
    scoreboard.alias_active = 1;
    scoreboard.alias_high   = y[47:31];
    expect_hit(x, 6, "now the line of the other PC");
    scoreboard.alias_active = 0;
    set_config(8'hFF, 4'd2);
  endtask

  // A code-write flush never withdraws a raised miss request, and the line it
  // belongs to is delivered once and never built
  task automatic test_commit();
    logic [47:0] pc;
    int unsigned waited;
    int unsigned accepted;

    quiet_models();
    set_config(8'hFF, 4'd0);
    for (int unsigned offset = 0; offset < 12; offset++) begin
      pc                    = fresh_pc();
      decoder.ready_percent = 0;
      push_block(pc, 6);
      for (waited = 0; waited < 100 && !mr_valid; waited++)
        step();
      if (!mr_valid)
        fail(test_name, $sformatf("no miss request for PC %h", pc));
      step(offset);
      code_write(offset % 4 == 3);
      step(10);
      decoder.ready_percent = 100;
      drain();
      if (offset % 4 != 3)
        expect_miss(pc, 6, "its line was committed at the flush and not built");
    end

    // Flush a few cycles either side of the request being raised
    for (int unsigned offset = 0; offset < 10; offset++) begin
      decoder.ready_percent = offset % 2 == 0 ? 0 : 50;
      push_block(fresh_pc(), 6);
      push_block(fresh_pc(), 4);
      flush_at(offset, 1, 0);
      step(6);
      decoder.ready_percent = 100;
      drain();
    end

    // Flush in the cycle in which the request is raised, with mr_ready low
    // in that cycle and the next
    for (int round = 0; round < 8; round++) begin
      quiet_models();
      set_config(8'hFF, round % 2 == 0 ? 4'd0 : 4'd2);
      decoder.ready_percent = 0;
      pc = fresh_pc();
      accepted = scoreboard.accepted_count(pc, 6);
      push_block(pc, 6);
      if (round >= 4)
        push_block(fresh_pc(), 1 + round);
      for (waited = 0; waited < 100 && !mr_valid; waited++)
        step();
      if (!mr_valid || {mr_pc, 2'b00} != pc)
        fail(test_name, $sformatf("no miss request for PC %h", pc));

      code_write();
      if (!mr_valid || {mr_pc, 2'b00} != pc)
        fail(test_name, $sformatf("request for PC %h withdrawn after a code-write flush", pc));
      decoder.ready_percent = 100;
      step();
      if (!(mr_valid && mr_ready && {mr_pc, 2'b00} == pc))
        fail(test_name, $sformatf("request for PC %h not on the port when mr_ready rose", pc));
      drain();

      if (scoreboard.accepted_count(pc, 6) - accepted != 1)
        fail(test_name, $sformatf("request for PC %h accepted %0d times, expected once", pc,
                                  scoreboard.accepted_count(pc, 6) - accepted));
      expect_miss(pc, 6, "committed at the flush, so not built");
    end
    set_config(8'hFF, 4'd0);

    // Flush between the beats of a committed line
    for (int unsigned offset = 0; offset < 10; offset++) begin
      decoder.widest_beat = 2;
      decoder.gap_percent = 50;
      pc                  = fresh_pc();
      push_block(pc, 6);
      push_block(fresh_pc(), 6);
      for (waited = 0; waited < 100 && !dec_valid; waited++)
        step();
      step(offset % 3);
      code_write();
      drain();
      expect_miss(pc, 6, "committed line not built");
    end
    quiet_models();
    set_config(8'hFF, 4'd2);
  endtask

  task automatic test_random();
    traffic_t mix;

    mix = '{redirect_permille: 4, code_permille: 2, reset_permille: 1, config_permille: 3, other_permille: 3,
            few_ways: 0, vary_models: 1, audit_every: 2500};
    make_routines(random.chance(50) ? 4096 : 12288);
    decoder.noise_in_reset    = 1;
    rename.noise_when_ignored = 1;
    traffic(16000, mix);
    quiet_models();
    drain();
    audit_credits("after random traffic");
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  initial begin
    cycle_now   = 0;
    error_count = 0;
    error_limit = 20;
    fresh_lines = 0;
    hit_latency = 0;
    rst_n          = 0;
    flush_redirect = 0;
    flush_code     = 0;
    scan_en        = 0;
    scan_in        = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    watchdog_cycles = 100000;
    random          = new(seed);
    high_bits       = 17'(random.next());
    source.start(seed + 11);
    decoder.start(seed + 23);
    rename.start(seed + 37);
    scoreboard.start();
    scoreboard.progress_limit = 3000;
    scoreboard.queue_depth    = QUEUE_DEPTH;
    scoreboard.trace          = $test$plusargs("trace");
    $display("test %s seed %0d", test_name, seed);

    step(4);
    rst_n = 1;
    step(2);

    case (test_name)
      "workload": test_workload();
      "latency":  test_latency();
      "redirect": test_redirect();
      "code":     test_code_flush();
      "reset":    test_reset();
      "fill":     test_fill();
      "config":   test_config();
      "queue":    test_queue();
      "alias":    test_alias();
      "commit":   test_commit();
      "random":   test_random();
      default:    fail("bench", $sformatf("unknown test %s", test_name));
    endcase

    quiet_models();
    drain();
    $display("%0d cycles, %0d blocks, %0d ops, %0d miss requests, %0d redirects, %0d code-write flushes, %0d resets, peak rename buffer %0d",
             cycle_now, scoreboard.blocks_accepted, scoreboard.ops_delivered, scoreboard.requests_accepted,
             scoreboard.redirects, scoreboard.code_flushes, scoreboard.resets, rename.peak_occupancy);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
