// Port reader context list, checked formally

module list_formal (
  input logic             clk,
  input logic             rst_n,
  input logic [3:0]       state,
  input logic [1:0]       sec_valid,
  input logic [31:0]      list_tail,
  input logic [31:0]      list_used,
  input logic [5:0]       list_count,
  input logic             list_pending,
  input logic             list_lookup,
  input logic [31:0][5:0] list_ctx,
  input logic [31:0][1:0] list_gen,
  input logic [31:0]      list_hit,
  input logic [5:0]       pending_ctx,
  input logic [1:0]       pending_gen,
  input logic             entering_commit,
  input logic             cm_take,
  input logic [4:0]       commit_index,
  input logic             cm_valid,
  input logic [5:0]       cm_ctx
);

  localparam logic [3:0] READ_COMMIT = 4'd7;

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

  // Keep a copy of the list whose tail entry is written in every cycle
  // The entry at the tail is read by nothing until its lookup writes it, so
  // the copy must give the same lookups and commits as the list itself.
  logic [31:0][5:0] copy_ctx;
  logic [5:0]       copy_cm_ctx;
  logic [31:0]      copy_hit;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 32; i++) begin
      if (list_tail[i]) begin
        copy_ctx[i] <= pending_ctx;
      end
    end
    if (entering_commit) begin
      copy_cm_ctx <= copy_ctx[0];
    end else if (cm_take) begin
      copy_cm_ctx <= copy_ctx[commit_index];
    end
  end

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      copy_hit[i] = list_used[i] && (copy_ctx[i] == pending_ctx) && (list_gen[i] == pending_gen);
    end
  end

  // Count the used entries
  logic [5:0] used_count;
  logic [4:0] loaded_index;

  always_comb begin
    used_count = '0;
    for (int i = 0; i < 32; i++) begin
      used_count = used_count + 6'(list_used[i]);
    end
  end

  assign loaded_index = commit_index - 5'd1;

  // Check the list shape and the commit count
  // A full list has no tail, and its count is then left free.
  always_comb begin
    if (reset_seen) begin
      assert ((list_tail & (list_tail - 32'd1)) == 32'd0);
      assert (list_used == list_tail - 32'd1);
      if (list_tail != 32'd0) begin
        assert (cm_valid ? (7'(used_count) == 7'(loaded_index) + 7'(list_count)) && (list_count != 6'd0)
                         : (used_count == list_count));
      end
      assert (sec_valid != 2'b10);
      assert (!cm_valid || (state == READ_COMMIT));
      assert ((state != READ_COMMIT) || ((sec_valid == 2'b00) && !list_pending && !list_lookup));
    end
  end

  // Check that the copy gives the same lookups and commits
  always_comb begin
    if (reset_seen) begin
      for (int i = 0; i < 32; i++) begin
        assert (!list_used[i] || (copy_ctx[i] == list_ctx[i]));
      end
      assert (copy_hit == list_hit);
      assert (!cm_valid || (copy_cm_ctx == cm_ctx));
    end
  end

endmodule

bind port_reader list_formal u_list_formal (
  .clk             (clk),
  .rst_n           (rst_n),
  .state           (state),
  .sec_valid       (sec_valid),
  .list_tail       (list_tail),
  .list_used       (list_used),
  .list_count      (list_count),
  .list_pending    (list_pending),
  .list_lookup     (list_lookup),
  .list_ctx        (list_ctx),
  .list_gen        (list_gen),
  .list_hit        (list_hit),
  .pending_ctx     (pending_ctx),
  .pending_gen     (pending_gen),
  .entering_commit (entering_commit),
  .cm_take         (cm_take),
  .commit_index    (commit_index),
  .cm_valid        (cm_valid),
  .cm_ctx          (cm.ctx)
);
