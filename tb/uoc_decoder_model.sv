// =============================================================================
// uoc_decoder_model.sv   Decoder answering miss requests with ops
// =============================================================================
module uoc_decoder_model
  import uoc_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flush_redirect,
  input  logic         flush_code,
  input  int unsigned  code_version,
  input  logic         mr_valid,
  input  logic [47:2]  mr_pc,
  input  logic [2:0]   mr_count,
  output logic         mr_ready,
  output logic         dec_valid,
  output logic [2:0]   dec_count,
  output logic         dec_last,
  output logic [255:0] dec_op
);

  // ===========================================================================
  // Outstanding requests and knobs
  // ===========================================================================

  logic [47:0] request_pc[$];
  int unsigned request_count[$];
  int unsigned request_version[$];
  int unsigned request_serial[$];
  int unsigned sent;
  int unsigned serial;

  int unsigned ready_percent;
  int unsigned gap_percent;
  int unsigned widest_beat;
  bit          noise_in_reset;
  bit          stall;
  int unsigned beat_plan[$];
  Random       random;

  // First-beat cycle of each line start PC, kept for the latency test
  bit          log_beats;
  longint      first_beat_cycle[logic [47:0]];

  logic         valid_next;
  logic         beat_real;
  logic [2:0]   count_next;
  logic         last_next;
  logic [255:0] op_next;
  logic         ready_next;
  int unsigned  accepted;

  function void start(longint unsigned seed);
    random         = new(seed);
    ready_percent  = 100;
    gap_percent    = 0;
    widest_beat    = 4;
    noise_in_reset = 0;
    stall          = 0;
    log_beats      = 0;
    valid_next     = 0;
    beat_real      = 0;
    count_next     = 0;
    last_next      = 0;
    op_next        = 0;
    ready_next     = 0;
    accepted       = 0;
    sent           = 0;
    serial         = 0;
    beat_plan.delete();
    clear();
  endfunction

  function void clear();
    request_pc.delete();
    request_count.delete();
    request_version.delete();
    request_serial.delete();
    sent = 0;
  endfunction

  function bit idle();
    return request_pc.size() == 0;
  endfunction

  // A serial whose op would repeat an earlier op of another PC or another
  // code version is skipped, so every op names one instruction.
  function bit serial_clashes(logic [47:0] pc, int unsigned count, int unsigned version, int unsigned candidate);
    logic [47:0] op_pc;
    logic [63:0] op;
    for (int unsigned index = 0; index < count; index++) begin
      op_pc = pc + 48'(4 * index);
      op    = op_of(op_pc, version, candidate);
      if (decoded_ops.exists(op) && (decoded_ops[op].pc != op_pc || decoded_ops[op].version != version))
        return 1;
    end
    return 0;
  endfunction

  // ===========================================================================
  // Requests and beats
  // ===========================================================================

  // A beat or request in a redirect cycle or in reset is dropped by both sides,
  // and the decoder forgets every request it holds.
  always @(posedge clk) begin
    int unsigned width;
    logic [47:0] pc;

    if (flush_redirect || !rst_n) begin
      clear();
      beat_real  = 0;
      valid_next = noise_in_reset && !rst_n && random.chance(50);
      count_next = 3'(random.range(1, 4));
      last_next  = random.chance(50);
      op_next    = {random.next(), random.next(), random.next(), random.next()};
    end else begin
      if (dec_valid && beat_real) begin
        sent += dec_count;
        if (dec_last) begin
          void'(request_pc.pop_front());
          void'(request_count.pop_front());
          void'(request_version.pop_front());
          void'(request_serial.pop_front());
          sent = 0;
        end
      end

      // The code is written before the flush cycle, so a request taken in
      // that cycle already decodes the new code.
      if (mr_valid && mr_ready) begin
        request_pc.push_back({mr_pc, 2'b00});
        request_count.push_back(mr_count);
        request_version.push_back(code_version + (flush_code ? 1 : 0));
        do
          serial++;
        while (serial_clashes({mr_pc, 2'b00}, mr_count, request_version[$], serial));
        request_serial.push_back(serial);
        accepted++;
      end

      valid_next = 0;
      beat_real  = 0;
      // A planned width replaces the drawn one, so the draws stay in step
      if (request_pc.size() != 0 && !stall && !random.chance(gap_percent)) begin
        width      = random.range(1, widest_beat);
        if (beat_plan.size() != 0)
          width = beat_plan.pop_front();
        if (width > request_count[0] - sent)
          width = request_count[0] - sent;
        valid_next = 1;
        beat_real  = 1;
        count_next = 3'(width);
        last_next  = sent + width == request_count[0];
        op_next    = {random.next(), random.next(), random.next(), random.next()};
        for (int lane = 0; lane < width; lane++) begin
          pc                     = request_pc[0] + 48'(4 * (sent + lane));
          op_next[64*lane +: 64] = op_of(pc, request_version[0], request_serial[0]);
          decoded_ops[op_next[64*lane +: 64]] = '{pc: pc, version: request_version[0]};
        end
        if (log_beats && sent == 0)
          first_beat_cycle[request_pc[0]] = cycle_now + 1;
      end
    end

    ready_next = random.chance(ready_percent);
  end

  always @(negedge clk) begin
    mr_ready  = ready_next;
    dec_valid = valid_next;
    dec_count = valid_next ? count_next : 3'(random.below(8));
    dec_last  = valid_next ? last_next : random.chance(50);
    dec_op    = op_next;
  end

endmodule
