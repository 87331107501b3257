// Combiner: scheduler and four lanes

module combiner
  import ul_cwm_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  output logic                     init_done,

  // PRBs from the port readers
  input  logic [PORTS-1:0]         prb_valid,
  input  prb_t [PORTS-1:0]         prb,
  output logic [PORTS-1:0]         prb_ready,

  // Release operations
  input  logic                     rop_valid,
  input  release_op_t              rop,
  output logic                     rop_ready,
  output logic                     rdat_valid,
  output release_data_t            rdat,

  // Events
  output logic                     duplicate,
  output logic                     foreign_tag,
  output logic                     exponent_clamped,

  // Bank SRAMs, pair k is banks 2k (low half) and 2k+1
  output logic [7:0]               bank_ce,
  output logic [7:0]               bank_we,
  output logic [7:0][7:0]          bank_addr,
  output logic [7:0][255:0]        bank_wdata,
  input  logic [7:0][255:0]        bank_rdata
);

  localparam int LANES = 4;

  // Sweep every address to the empty tag
  logic                            sweep;
  logic [7:0]                      sweep_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep      <= 1'b1;
      sweep_addr <= '0;
      init_done  <= 1'b0;
    end else begin
      if (sweep) begin
        sweep_addr <= sweep_addr + 8'd1;
        if (sweep_addr == 8'hFF) begin
          sweep <= 1'b0;
        end
      end
      init_done <= !sweep;
    end
  end

  // Input registers, one PRB a port
  // Each reader sends at most one PRB every three cycles, so one entry with its ready
  // taken from the entry's own flag keeps up and keeps the reader's path local.
  logic [PORTS-1:0]                in_valid;
  logic [PORTS-1:0]                in_free;
  logic [PORTS-1:0]                in_load;
  logic [PORTS-1:0]                in_taken;
  logic [PORTS-1:0][CTX_W-1:0]     in_ctx;
  logic [PORTS-1:0][9:0]           in_slot;
  logic [PORTS-1:0][3:0]           in_exponent;
  logic [PORTS-1:0][IQ_W-1:0]      in_iq;

  assign prb_ready = in_free;
  assign in_load   = prb_valid & in_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= '0;
      in_free  <= '0;
    end else begin
      in_valid <= in_load | (in_valid & ~in_taken);
      in_free  <= ~(in_load | (in_valid & ~in_taken)) & {PORTS{init_done}};
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (in_load[p]) begin
        in_ctx[p]      <= prb[p].ctx;
        in_slot[p]     <= prb[p].slot;
        in_exponent[p] <= prb[p].exponent;
        in_iq[p]       <= prb[p].iq;
      end
    end
  end

  // Skid buffer for release operations
  logic                            rop_head_valid;
  release_op_t                     rop_head;
  logic                            rop_spare_valid;
  release_op_t                     rop_spare;
  logic                            rop_push;
  logic                            rop_pop;
  logic                            rop_free;

  assign rop_ready = rop_free;
  assign rop_push  = rop_valid && rop_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rop_head_valid  <= 1'b0;
      rop_spare_valid <= 1'b0;
      rop_free        <= 1'b0;
    end else begin
      if (!rop_head_valid || rop_pop) begin
        rop_head_valid <= rop_spare_valid || rop_push;
      end
      if (rop_spare_valid) begin
        rop_spare_valid <= !rop_pop;
      end else begin
        rop_spare_valid <= rop_push && rop_head_valid && !rop_pop;
      end
      rop_free <= init_done && !(rop_spare_valid ? !rop_pop : (rop_push && rop_head_valid && !rop_pop));
    end
  end

  always_ff @(posedge clk) begin
    if (!rop_head_valid || rop_pop) begin
      rop_head <= rop_spare_valid ? rop_spare : rop;
    end
    if (!rop_spare_valid) begin
      rop_spare <= rop;
    end
  end

  // Arbitrate the input registers and the release head
  logic [LANES-1:0]                lane_busy;
  logic [PORTS-1:0]                reader_eligible;
  logic                            release_eligible;
  logic                            release_blocked;
  logic [1:0]                      reader_next;
  logic                            release_turn;

  for (genvar p = 0; p < PORTS; p++) begin : g_eligible
    assign reader_eligible[p] = in_valid[p] && !lane_busy[in_slot[p][1:0]];
  end

  // Hold a release while a PRB of its context still waits in an input register
  // The reader drops busy when its last PRB enters the input register, so the release
  // of that context may reach the arbiter before the PRB has been taken.
  always_comb begin
    release_blocked = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      if (in_valid[p] && in_ctx[p] == rop_head.ctx) begin
        release_blocked = 1'b1;
      end
    end
  end

  assign release_eligible = rop_head_valid && !release_blocked && !lane_busy[rop_head.slot[1:0]];

  // Rotate priority over the readers from reader_next
  logic [PORTS-1:0]                reader_grant;
  logic                            reader_any;

  always_comb begin
    reader_grant = '0;
    for (int offset = PORTS - 1; offset >= 0; offset--) begin
      if (reader_eligible[2'(reader_next + 2'(offset))]) begin
        reader_grant = '0;
        reader_grant[2'(reader_next + 2'(offset))] = 1'b1;
      end
    end
    reader_any = |reader_eligible;
  end

  // Alternate readers and release when both wait
  logic                            take_release;
  logic                            take_reader;

  assign take_release = release_eligible && (!reader_any || release_turn);
  assign take_reader  = reader_any && !take_release;
  assign in_taken     = take_reader ? reader_grant : '0;
  assign rop_pop      = take_release;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reader_next  <= '0;
      release_turn <= 1'b0;
    end else begin
      if (take_reader) begin
        for (int p = 0; p < PORTS; p++) begin
          if (reader_grant[p]) begin
            reader_next <= 2'(p + 1);
          end
        end
        release_turn <= 1'b1;
      end else if (take_release) begin
        release_turn <= 1'b0;
      end
    end
  end

  // Operation register
  logic                            op_valid;
  logic                            op_release;
  logic [CTX_W-1:0]                op_ctx;
  logic [9:0]                      op_slot;
  logic [1:0]                      op_port;
  logic [3:0]                      op_exponent;
  logic [IQ_W-1:0]                 op_iq;
  logic                            op_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= take_reader || take_release;
    end
  end

  // Select the granted reader by AND-OR, so the grant is the only select
  logic [CTX_W-1:0]                grant_ctx;
  logic [9:0]                      grant_slot;
  logic [1:0]                      grant_port;
  logic [3:0]                      grant_exponent;
  logic [IQ_W-1:0]                 grant_iq;

  always_comb begin
    grant_ctx      = '0;
    grant_slot     = '0;
    grant_port     = '0;
    grant_exponent = '0;
    grant_iq       = '0;
    for (int p = 0; p < PORTS; p++) begin
      grant_ctx      = grant_ctx | (in_ctx[p] & {CTX_W{reader_grant[p]}});
      grant_slot     = grant_slot | (in_slot[p] & {10{reader_grant[p]}});
      grant_port     = grant_port | (2'(p) & {2{reader_grant[p]}});
      grant_exponent = grant_exponent | (in_exponent[p] & {4{reader_grant[p]}});
      grant_iq       = grant_iq | (in_iq[p] & {IQ_W{reader_grant[p]}});
    end
  end

  always_ff @(posedge clk) begin
    op_release  <= take_release;
    op_ctx      <= take_release ? rop_head.ctx : grant_ctx;
    op_slot     <= take_release ? rop_head.slot : grant_slot;
    op_last     <= rop_head.last;
    op_port     <= grant_port;
    op_exponent <= grant_exponent;
    op_iq       <= grant_iq;
  end

  // Decompress: mantissa times 2^min(e, 7)
  logic [2:0]                      shift;
  logic [IQ_COMPONENTS-1:0][15:0]  contrib;
  logic [TAG_W-1:0]                op_tag;

  assign shift  = op_exponent[3] ? 3'd7 : op_exponent[2:0];
  assign op_tag = TAG_W'(op_ctx) + TAG_W'(1);

  for (genvar i = 0; i < IQ_COMPONENTS; i++) begin : g_decompress
    logic signed [MANT_W-1:0] mantissa;

    assign mantissa   = op_iq[IQ_W-1-MANT_W*i -: MANT_W];
    assign contrib[i] = 16'(signed'(mantissa)) <<< shift;
  end

  // Count clamped exponents
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exponent_clamped <= 1'b0;
    end else begin
      exponent_clamped <= op_valid && !op_release && (op_exponent > 4'd7);
    end
  end

  // E3 data registers
  // One copy serves the four lanes, which take their own E4 copies of it.
  logic                            stage3_release;
  logic [TAG_W-1:0]                stage3_tag;
  logic [1:0]                      stage3_port;
  logic                            stage3_last;
  logic [IQ_COMPONENTS-1:0][15:0]  stage3_contrib;

  always_ff @(posedge clk) begin
    stage3_release <= op_release;
    stage3_tag     <= op_tag;
    stage3_port    <= op_port;
    stage3_last    <= op_last;
    stage3_contrib <= contrib;
  end

  // Lanes, one per bank pair
  logic [LANES-1:0]                lane_rel_valid;
  logic [LANES-1:0][SUMS_W-1:0]    lane_rel_sums;
  logic [LANES-1:0]                lane_rel_last;
  logic [LANES-1:0]                lane_duplicate;
  logic [LANES-1:0]                lane_foreign;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic         pair_ce;
    logic         pair_we;
    logic [7:0]   pair_addr;
    logic [511:0] pair_wdata;

    combiner_lane u_lane (
      .clk          (clk),
      .rst_n        (rst_n),
      .in_valid     (op_valid && (op_slot[1:0] == 2'(k))),
      .in_addr      (op_slot[9:2]),
      .busy         (lane_busy[k]),
      .lane_release (stage3_release),
      .lane_tag     (stage3_tag),
      .lane_port    (stage3_port),
      .lane_last    (stage3_last),
      .lane_contrib (stage3_contrib),
      .sweep        (sweep),
      .sweep_addr   (sweep_addr),
      .rel_valid    (lane_rel_valid[k]),
      .rel_sums     (lane_rel_sums[k]),
      .rel_last     (lane_rel_last[k]),
      .duplicate    (lane_duplicate[k]),
      .foreign_tag  (lane_foreign[k]),
      .bank_ce      (pair_ce),
      .bank_we      (pair_we),
      .bank_addr    (pair_addr),
      .bank_wdata   (pair_wdata),
      .bank_rdata   ({bank_rdata[2*k+1], bank_rdata[2*k]})
    );

    assign bank_ce[2*k]      = pair_ce;
    assign bank_ce[2*k+1]    = pair_ce;
    assign bank_we[2*k]      = pair_we;
    assign bank_we[2*k+1]    = pair_we;
    assign bank_addr[2*k]    = pair_addr;
    assign bank_addr[2*k+1]  = pair_addr;
    assign bank_wdata[2*k]   = pair_wdata[255:0];
    assign bank_wdata[2*k+1] = pair_wdata[511:256];
  end

  // Return release data, at most one lane a cycle
  // The release engine takes the contributing mask from the context, so the
  // mask field of the release data is driven as 0 and not registered.
  logic [SUMS_W-1:0]               rdat_sums_next;
  logic                            rdat_last_next;
  logic [SUMS_W-1:0]               rdat_sums;
  logic                            rdat_last;

  always_comb begin
    rdat_sums_next = '0;
    rdat_last_next = 1'b0;
    for (int k = 0; k < LANES; k++) begin
      if (lane_rel_valid[k]) begin
        rdat_sums_next = rdat_sums_next | lane_rel_sums[k];
        rdat_last_next = rdat_last_next | lane_rel_last[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rdat_valid  <= 1'b0;
      duplicate   <= 1'b0;
      foreign_tag <= 1'b0;
    end else begin
      rdat_valid  <= |lane_rel_valid;
      duplicate   <= |lane_duplicate;
      foreign_tag <= |lane_foreign;
    end
  end

  always_ff @(posedge clk) begin
    rdat_sums <= rdat_sums_next;
    rdat_last <= rdat_last_next;
  end

  always_comb begin
    rdat      = '0;
    rdat.sums = rdat_sums;
    rdat.last = rdat_last;
  end

  // The readers keep their own last flag
  logic unused_prb;
  always_comb begin
    unused_prb = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      unused_prb = unused_prb ^ prb[p].last;
    end
  end

  // Check the write-back latency from the input registers
  // A PRB loaded at E2 and granted in the next cycle is written at E7.
  for (genvar p = 0; p < PORTS; p++) begin : g_latency
    assert property (@(posedge clk) disable iff (!rst_n)
      ($past(in_load[p], 5) && $past(in_taken[p], 4))
      |-> (bank_we[{$past(in_slot[p][1:0], 4), 1'b0}]
           && bank_addr[{$past(in_slot[p][1:0], 4), 1'b0}] == $past(in_slot[p][9:2], 4)));
  end

endmodule
