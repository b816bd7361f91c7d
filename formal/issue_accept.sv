// =============================================================================
// issue_accept.sv   Data read never meets a miss accept
// =============================================================================

module issue_accept (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fb_valid,
  input  logic [63:0]  fb_data,
  input  logic         mr_ready,
  input  logic         dec_valid,
  input  logic [2:0]   dec_count,
  input  logic         dec_last,
  input  logic [255:0] dec_op,
  input  logic         flush_redirect,
  input  logic         flush_code,
  input  logic [2:0]   rn_credit,
  input  logic         scan_en,
  input  logic [15:0]  scan_in
);

  // ---------------------------------------------------------------------------
  // Block
  // ---------------------------------------------------------------------------

  logic         fb_ready;
  logic         mr_valid;
  logic [47:2]  mr_pc;
  logic [2:0]   mr_count;
  logic [5:0]   rn_valid;
  logic [383:0] rn_op;
  logic [15:0]  scan_out;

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

  // ---------------------------------------------------------------------------
  // Properties
  // ---------------------------------------------------------------------------

  // The state before the first reset is unknown, so the checks start in the
  // cycle after the first reset cycle.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (dut.reset) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (reset_seen) begin
      read_during_accept : assert (!(dut.read_issue && dut.request_accept));

      // Induction invariant. No miss request is pending after a cache line
      // issues, and a read needs a cache line last or no pending request.
      raised_after_cache : assert (!(dut.u_deliver.last_cache && dut.request_pending));

`ifdef NEGATIVE
      // Must fail, because a new miss can be raised as the last one is taken
      raise_during_accept : assert (!(dut.raise && dut.request_accept));
`endif
    end
  end

endmodule
