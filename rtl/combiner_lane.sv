// Combiner lane: read-add-write of one bank pair

module combiner_lane
  import ul_cwm_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // Operation from the arbiter
  input  logic                     in_valid,
  input  logic [7:0]               in_addr,
  output logic                     busy,

  // Shared E3 data registers
  input  logic                     lane_release,
  input  logic [TAG_W-1:0]         lane_tag,
  input  logic [1:0]               lane_port,
  input  logic                     lane_last,
  input  logic [IQ_COMPONENTS-1:0][15:0] lane_contrib,

  // Sweep after reset
  input  logic                     sweep,
  input  logic [7:0]               sweep_addr,

  // Release read data
  output logic                     rel_valid,
  output logic [SUMS_W-1:0]        rel_sums,
  output logic                     rel_last,

  // Events
  output logic                     duplicate,
  output logic                     foreign_tag,

  // Bank pair
  output logic                     bank_ce,
  output logic                     bank_we,
  output logic [7:0]               bank_addr,
  output logic [511:0]             bank_wdata,
  input  logic [511:0]             bank_rdata
);

  localparam int WORD_W = WORD_TAG_LSB + TAG_W;

  // Copies of the forward select: four for the sums, one for the mask and tag
  localparam int FORWARD_COPIES = 5;
  localparam int SUMS_PER_COPY = IQ_COMPONENTS / 4;

  // E3 lane register, with the lane's own bank address
  logic                            lane_valid;
  logic [7:0]                      lane_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    lane_addr <= in_addr;
  end

  assign busy = lane_valid;

  // E4 registers, held by this lane so that none of them crosses to another pair
  logic                            read_valid;
  logic                            read_release;
  logic [TAG_W-1:0]                read_tag;
  logic [7:0]                      read_addr;
  logic [1:0]                      read_port;
  logic                            read_last;
  logic [IQ_COMPONENTS-1:0][15:0]  read_contrib;
  logic [FORWARD_COPIES-1:0]       read_same;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= lane_valid;
    end
  end

  // Compare with the operation one ahead a cycle early, for the forward select
  always_ff @(posedge clk) begin
    read_release <= lane_release;
    read_tag     <= lane_tag;
    read_addr    <= lane_addr;
    read_port    <= lane_port;
    read_last    <= lane_last;
    read_contrib <= lane_contrib;
    read_same    <= {FORWARD_COPIES{lane_addr == read_addr}};
  end

  // E5 add register, which also drives the write
  logic                            add_valid;
  logic                            add_release;
  logic [7:0]                      add_addr;
  logic                            add_last;
  logic [WORD_W-1:0]               add_word;
  logic                            add_duplicate;
  logic                            add_foreign;

  // Forward the add register on a slot match one cycle ahead
  // Both operations are on this lane when both valid bits are set, so the address
  // compare made a stage earlier is enough.
  logic [FORWARD_COPIES-1:0]       forward;
  logic [WORD_W-1:0]               old_word;

  assign forward = {FORWARD_COPIES{add_valid}} & read_same;

  for (genvar i = 0; i < IQ_COMPONENTS; i++) begin : g_forward
    assign old_word[i*SUM_W +: SUM_W] = forward[i / SUMS_PER_COPY] ? add_word[i*SUM_W +: SUM_W]
                                                                   : bank_rdata[i*SUM_W +: SUM_W];
  end

  assign old_word[WORD_W-1:SUMS_W] = forward[FORWARD_COPIES-1] ? add_word[WORD_W-1:SUMS_W]
                                                               : bank_rdata[WORD_W-1:SUMS_W];

  // Check the owner tag and the RU mask
  logic [TAG_W-1:0]                old_tag;
  logic [PORTS-1:0]                old_mask;
  logic [PORTS-1:0]                port_bit;
  logic                            tag_empty;
  logic                            tag_match;
  logic                            seen;
  logic                            prb_op;
  logic                            release_op;

  assign old_tag    = old_word[WORD_TAG_LSB +: TAG_W];
  assign old_mask   = old_word[WORD_MASK_LSB +: PORTS];
  assign port_bit   = PORTS'(1) << read_port;
  assign tag_empty  = (old_tag == TAG_EMPTY);
  assign tag_match  = (old_tag == read_tag);
  assign seen       = |(old_mask & port_bit);
  assign prb_op     = read_valid && !read_release && !sweep;
  assign release_op = read_valid && read_release && !sweep;

  // Select the new word
  logic                            take_new;
  logic                            take_sum;
  logic                            take_old;

  assign take_new = prb_op && tag_empty;
  assign take_sum = prb_op && tag_match && !seen;
  assign take_old = (prb_op && !tag_empty && !(tag_match && !seen)) || (release_op && tag_match);

  logic [WORD_W-1:0]               new_word;

  for (genvar i = 0; i < IQ_COMPONENTS; i++) begin : g_sum
    logic [SUM_W-1:0] old_sum;
    logic [SUM_W-1:0] contrib;
    logic [SUM_W-1:0] sum;

    assign old_sum = old_word[i*SUM_W +: SUM_W];
    assign contrib = SUM_W'(signed'(read_contrib[i]));
    assign sum     = old_sum + contrib;

    always_comb begin
      new_word[i*SUM_W +: SUM_W] = '0;
      if (take_sum) begin
        new_word[i*SUM_W +: SUM_W] = sum;
      end else if (take_new) begin
        new_word[i*SUM_W +: SUM_W] = contrib;
      end else if (take_old) begin
        new_word[i*SUM_W +: SUM_W] = old_sum;
      end
    end
  end

  // Release writes the empty tag and keeps the sums it returns
  always_comb begin
    new_word[WORD_MASK_LSB +: PORTS] = '0;
    new_word[WORD_TAG_LSB +: TAG_W]  = TAG_EMPTY;
    if (take_new) begin
      new_word[WORD_MASK_LSB +: PORTS] = port_bit;
      new_word[WORD_TAG_LSB +: TAG_W]  = read_tag;
    end else if (take_sum) begin
      new_word[WORD_MASK_LSB +: PORTS] = old_mask | port_bit;
      new_word[WORD_TAG_LSB +: TAG_W]  = old_tag;
    end else if (take_old) begin
      new_word[WORD_MASK_LSB +: PORTS] = old_mask;
      new_word[WORD_TAG_LSB +: TAG_W]  = prb_op ? old_tag : TAG_EMPTY;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_valid     <= 1'b0;
      add_release   <= 1'b0;
      add_duplicate <= 1'b0;
      add_foreign   <= 1'b0;
    end else begin
      add_valid     <= read_valid || sweep;
      add_release   <= release_op;
      add_duplicate <= prb_op && tag_match && seen;
      add_foreign   <= prb_op && !tag_empty && !tag_match;
    end
  end

  always_ff @(posedge clk) begin
    add_addr <= sweep ? sweep_addr : read_addr;
    add_last <= read_last;
    add_word <= new_word;
  end

  // Bank port: the arbiter keeps reads and writes apart
  assign bank_ce    = lane_valid || add_valid;
  assign bank_we    = add_valid;
  assign bank_addr  = add_valid ? add_addr : lane_addr;
  assign bank_wdata = 512'(add_word);

  // Release results
  assign rel_valid   = add_release;
  assign rel_sums    = add_word[SUMS_W-1:0];
  assign rel_last    = add_last;
  assign duplicate   = add_duplicate;
  assign foreign_tag = add_foreign;

  // Bits above the owner tag are always written as zero
  logic unused_rdata;
  assign unused_rdata = ^bank_rdata[511:WORD_W];

  // Check that a read never meets a write
  assert property (@(posedge clk) disable iff (!rst_n) !(lane_valid && add_valid));

  // Check the write-back latency of reader PRBs
  // A PRB taken into the operation register at E3 must be written at E7.
  assert property (@(posedge clk) disable iff (!rst_n)
    ($past(in_valid, 3) && !$past(read_release, 1)) |-> (bank_we && bank_addr == $past(lane_addr, 2)));

endmodule
