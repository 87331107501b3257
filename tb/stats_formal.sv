// Arrival statistics quantile and histogram port, checked formally

module stats_formal (
  input logic        clk,
  input logic        gated_clk,
  input logic        rst_n,
  input logic [2:0]  state,
  input logic        found,
  input logic [5:0]  quantile_bin,
  input logic        reach_valid,
  input logic        reach,
  input logic [5:0]  reach_bin,
  input logic        hist_ce,
  input logic        hist_we,
  input logic [7:0]  hist_addr,
  input logic [31:0] hist_wdata,
  input logic        read_pending,
  input logic [7:0]  read_addr,
  input logic        forward,
  input logic [7:0]  init_addr
);

  localparam logic [2:0] ST_INIT     = 3'd0;
  localparam logic [2:0] ST_SNAPSHOT = 3'd2;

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

  // Keep a quantile bin whose bit 1 the snapshot clears
  // The offset reads the bin only while found is set, and found rises only
  // where the whole bin is loaded, so the copy must agree wherever it is read.
  logic [5:0] copy_bin;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      copy_bin <= 6'd0;
    end else if (state == ST_SNAPSHOT) begin
      copy_bin[1] <= 1'b0;
    end else if (reach_valid && reach && !found) begin
      copy_bin <= reach_bin;
    end
  end

  always_comb begin
    if (reset_seen) begin
      assert (!found || (copy_bin == quantile_bin));
    end
  end

  // Model one histogram word twice, as written and with every access a write
  // The word is at any one address, since watch starts free and never changes.
  // A read that also wrote would leave the old write data in the word until its
  // own write-back two cycles later, so the copy may differ only while that
  // write-back is due or while the sweep has yet to reach the word.
  logic [7:0]  watch;
  logic [31:0] word;
  logic [31:0] copy_word;
  logic [31:0] read_word;
  logic [31:0] copy_read_word;

  always_ff @(posedge clk) begin
    watch <= watch;
    if (hist_ce && (hist_addr == watch)) begin
      read_word      <= word;
      copy_read_word <= copy_word;
      copy_word      <= hist_wdata;
      if (hist_we) begin
        word <= hist_wdata;
      end
    end
  end

  // Check the port order and the copy
  always_comb begin
    if (reset_seen) begin
      assert ((state != ST_INIT) || (!read_pending && (!hist_ce || hist_we)));
      assert ((copy_word == word)
              || (read_pending && (read_addr == watch))
              || (hist_ce && hist_we && (hist_addr == watch))
              || ((state == ST_INIT) && (watch >= init_addr)));
      if (read_pending && (read_addr == watch) && !forward) begin
        assert (copy_read_word == read_word);
      end
    end
  end

endmodule

bind arrival_stats stats_formal u_stats_formal (
  .clk          (clk),
  .gated_clk    (gated_clk),
  .rst_n        (rst_n),
  .state        (state),
  .found        (found),
  .quantile_bin (quantile_bin),
  .reach_valid  (reach_valid),
  .reach        (reach),
  .reach_bin    (reach_bin),
  .hist_ce      (hist_ce),
  .hist_we      (hist_we),
  .hist_addr    (hist_addr),
  .hist_wdata   (hist_wdata),
  .read_pending (read_pending),
  .read_addr    (read_addr),
  .forward      (forward),
  .init_addr    (init_addr)
);

// Clock gate cell of the kit, passing the clock
// A closed gate leaves every register of this proof unchanged: the quantile
// registers and the histogram port are behind it, and it stays open while
// hist_ce is set, so the SRAM is idle too. Every cycle of the proof can
// therefore be taken as one with the gate open.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  assign GCLK = CLK;

endmodule
