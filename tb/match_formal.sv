// Match pipeline decide rules, checked formally

module match_formal (
  input logic       clk,
  input logic       rst_n,
  input logic [3:0] state,
  input logic [2:0] k_kind,
  input logic       k_quick,
  input logic       k_direct,
  input logic       l_valid,
  input logic [3:0] cl_timed,
  input logic       l_move
);

  localparam logic [3:0] S_IDLE   = 4'd0;
  localparam logic [3:0] S_DECIDE = 4'd1;
  localparam logic [3:0] S_WRITE  = 4'd8;
  localparam logic [2:0] K_DROP_LATE = 3'd3;

  // Start from the core reset
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (!reset_seen) begin
      assume (!rst_n);
    end
  end

  // Check the decide stage
  // A quick header (a drop, or an admit that lacks no chunk) finishes in the
  // decide cycle, so no reservation state ever holds one. The classify stage
  // therefore moves only in S_IDLE and S_DECIDE, and a move condition that
  // tests k_quick alone gives the same l_move.
  always_comb begin
    if (reset_seen) begin
      assert (!k_quick || k_direct || (k_kind <= K_DROP_LATE));
      assert ((state == S_IDLE) || (state == S_DECIDE) || !k_quick);
      assert (l_move == (l_valid && (cl_timed != 4'd0) && (state != S_WRITE)
                         && ((state == S_IDLE) || k_quick)));
    end
  end

endmodule

bind hub_match match_formal u_match_formal (
  .clk      (clk),
  .rst_n    (rst_n),
  .state    (state),
  .k_kind   (k_kind),
  .k_quick  (k_quick),
  .k_direct (k_direct),
  .l_valid  (l_valid),
  .cl_timed (cl_timed),
  .l_move   (l_move)
);
