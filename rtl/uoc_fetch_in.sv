// =============================================================================
// uoc_fetch_in.sv   Fetch-block link, packet decode and line builder
// =============================================================================

module uoc_fetch_in (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic        flush_redirect,
  input  logic        reset,
  input  logic        redirect,
  input  logic        fb_valid,
  input  logic [63:0] fb_data,
  output logic        fb_ready,
  input  logic [4:0]  free_count,
  output logic [1:0]  alloc_count,
  output logic [47:2] line0_pc,
  output logic [2:0]  line0_count,
  output logic [47:2] line1_pc,
  output logic [2:0]  line1_count,
  output logic        config_load,
  output logic [11:0] config_packet
);

  // ---------------------------------------------------------------------------
  // Packet decode
  // ---------------------------------------------------------------------------

  localparam logic [1:0] KIND_BLOCK  = 2'd0;
  localparam logic [1:0] KIND_CONFIG = 2'd1;

  logic        accept;
  logic        block;
  logic [47:2] block_pc;
  logic [3:0]  block_size;

  assign accept        = fb_valid & fb_ready;
  assign block         = accept & (fb_data[63:62] == KIND_BLOCK);
  assign config_load   = accept & (fb_data[63:62] == KIND_CONFIG);
  assign config_packet = fb_data[11:0];
  assign block_pc      = fb_data[45:0];
  assign block_size    = {1'b0, fb_data[48:46]} + 4'd1;

  // ---------------------------------------------------------------------------
  // Line builder
  // ---------------------------------------------------------------------------

  // The held partial line is kept as a base PC and a whole number of lines
  // past it, and its end as a register of its own. Every wide sum is formed
  // from registers, both outcomes of the join test are prepared in parallel,
  // and the compare against the port only selects between them.
  logic        partial_valid;
  logic [47:2] base_pc;
  logic [1:0]  base_lines;
  logic [2:0]  partial_count;
  logic [47:2] partial_end;
  logic [47:2] partial_pc;
  logic [47:2] partial_plus_six;
  logic        partial_clk;

  assign partial_pc       = base_pc + 46'(6 * base_lines);
  assign partial_plus_six = base_pc + 46'(6 * base_lines + 6);

  // Join test
  logic sequential;
  logic block_partial;
  logic join_block;

  assign sequential    = &(block_pc ~^ partial_end);
  assign block_partial = block & partial_valid;
  assign join_block    = block_partial & sequential;

  // Joined block. A held line that holds the first instruction of a block
  // (partial_start) leaves in the cycle after that block, so a joining block
  // that leaves it under six instructions closes it at its joined count.
  logic       partial_start;
  logic [3:0] join_total;
  logic [1:0] join_lines;
  logic       join_close;
  logic [1:0] join_alloc;
  logic [3:0] join_rest;

  assign join_total = {1'b0, partial_count} + block_size;
  assign join_lines = (join_total >= 4'd12) ? 2'd2 : ((join_total >= 4'd6) ? 2'd1 : 2'd0);
  assign join_close = join_block & partial_start & (join_lines == 2'd0);
  assign join_alloc = join_close ? 2'd1 : join_lines;
  assign join_rest  = join_close ? 4'd0 : join_total - 4'(6 * join_lines);

  // Block alone, after a held line is closed, or no block. In a cycle without
  // an accepted block the held line leaves if an FTQ entry is free at the
  // start of the cycle and it holds the first instruction of a block, or no
  // fetch block waits on the link (fb_valid low or a packet of another kind).
  logic       block_waiting;
  logic       emit_alone;
  logic       alone_lines;
  logic [3:0] alone_rest;
  logic [1:0] other_alloc;

  assign block_waiting = fb_valid & (fb_data[63:62] == KIND_BLOCK);
  assign emit_alone  = ~block & partial_valid & (free_count != 5'd0)
                     & (partial_start | ~block_waiting);
  assign alone_lines = block_size >= 4'd6;
  assign alone_rest  = alone_lines ? block_size - 4'd6 : block_size;
  assign other_alloc = block ? ({1'b0, alone_lines} + {1'b0, partial_valid}) : {1'b0, emit_alone};

  // Lines to the FTQ
  assign line0_pc    = partial_valid ? partial_pc : block_pc;
  assign line0_count = (partial_valid & ~join_block) ? partial_count
                     : (join_close ? join_total[2:0] : 3'd6);
  assign line1_pc    = join_block ? partial_plus_six : block_pc;
  assign line1_count = 3'd6;
  assign alloc_count = join_block ? join_alloc : other_alloc;

  // Partial line state
  logic [3:0] rest;

  assign rest = join_block ? join_rest : alone_rest;

  always_ff @(posedge clk) begin
    if (reset | redirect) begin
      partial_valid <= 1'b0;
    end else if (block) begin
      partial_valid <= rest != 4'd0;
    end else if (emit_alone) begin
      partial_valid <= 1'b0;
    end
  end

  uoc_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (block),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    base_pc       <= join_block ? partial_pc : block_pc;
    base_lines    <= join_block ? join_lines : {1'b0, alone_lines};
    partial_count <= rest[2:0];
    partial_end   <= block_pc + 46'(block_size);
    partial_start <= join_block ? (join_lines == 2'd0) : ~alone_lines;
  end

  // ---------------------------------------------------------------------------
  // Ready
  // ---------------------------------------------------------------------------

  // Room for two more lines after this cycle's allocation, tested for each
  // allocation count. This cycle's frees are left out, so the free count can
  // lag by one cycle.
  logic [3:0] room;
  logic       other_room;
  logic       join_room;
  logic       roomy;

  assign room[0]    = free_count >= 5'd2;
  assign room[1]    = free_count >= 5'd3;
  assign room[2]    = free_count >= 5'd4;
  assign room[3]    = free_count >= 5'd5;
  assign other_room = room[other_alloc];
  assign join_room  = room[join_alloc];
  assign roomy      = join_block ? join_room : other_room;

  // The raw rst_n and flush_redirect clear the next state, so no block is taken
  // in a cycle whose logic is in reset or about to be emptied.
  always_ff @(posedge clk) begin
    fb_ready <= rst_n & ~flush_redirect & (reset | redirect | roomy);
  end

endmodule
