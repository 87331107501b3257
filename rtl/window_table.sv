// Window table: contexts, hits, commits, expiry and release selection

module window_table
  import ul_cwm_pkg::*;
#(
  parameter int CTX_ENTRIES = 48,
  parameter int KEY_W       = 47
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic [TIME_W-1:0]           now,
  input  logic                        time_valid,
  input  logic [15:0]                 horizon,

  // Key compare, stage moves of the match pipeline and hit read
  input  logic                        cmp_load,
  input  logic [KEY_W-1:0]            cmp_next,
  input  logic                        c_move,
  input  logic                        e_move,
  input  logic                        l_move,
  input  logic                        d_finish,
  input  logic                        e_valid,
  input  logic                        l_valid,
  input  logic                        same_c,
  input  logic                        same_e,
  input  logic                        same_l,
  output logic                        open_any,
  output logic [CTX_W-1:0]            open_idx,
  output logic [1:0]                  open_gen,
  output logic [GROUPS-1:0]           open_chunk_valid,
  output logic [8:0]                  open_lo,
  output logic [8:0]                  open_hi,
  output logic [TIME_W-1:0]           closed_deadline,
  output logic                        l_closed_any,

  // Free context
  output logic                        free_any,
  output logic [CTX_W-1:0]            free_idx,
  output logic [1:0]                  free_gen,

  // Context write from the match pipeline
  input  logic                        wr_en,
  input  logic                        wr_new,
  input  logic                        wr_correction,
  input  logic [CTX_W-1:0]            wr_idx,
  input  logic [KEY_W-1:0]            wr_key,
  input  logic [TIME_W-1:0]           wr_deadline,
  input  logic [8:0]                  wr_s,
  input  logic [PORTS-1:0]            wr_expected,
  input  logic [PORTS-1:0]            wr_port,
  input  logic [8:0]                  wr_lo,
  input  logic [8:0]                  wr_hi,
  input  logic [GROUPS-1:0]           wr_chunk_valid,

  // Frame status commits
  input  logic [PORTS-1:0]            cm_valid,
  input  commit_t [PORTS-1:0]         cm,
  output logic [PORTS-1:0]            cm_ready,
  output logic                        stale_commit,

  // Sections being read
  input  logic [2*PORTS-1:0]            rd_busy,
  input  logic [2*PORTS-1:0][CTX_W-1:0] rd_busy_ctx,

  // Release engine
  output logic                        rel_valid,
  output release_t                    rel,
  input  logic                        rel_ready,
  input  logic                        rel_done_valid,
  input  logic [CTX_W-1:0]            rel_done_ctx,

  // Chunks in use to give back
  output logic                        ret_valid,
  output logic [6:0]                  ret_stream,
  output logic [4:0]                  ret_count
);

  localparam logic [1:0] ST_FREE   = 2'd0;
  localparam logic [1:0] ST_OPEN   = 2'd1;
  localparam logic [1:0] ST_CLOSED = 2'd3;

  localparam int N = CTX_ENTRIES;
  localparam logic signed [31:0] WRAP_S = 32'sd640_000_000;
  localparam logic signed [31:0] HALF_S = 32'sd320_000_000;

  // Entry outputs
  logic [N-1:0][1:0]          e_state;
  logic [N-1:0]               e_correction;
  logic [N-1:0][1:0]          e_gen;
  logic [N-1:0][KEY_W-1:0]    e_key;
  logic [N-1:0][TIME_W-1:0]   e_deadline;
  logic [N-1:0][8:0]          e_s;
  logic [N-1:0][PORTS-1:0][8:0] e_counted;
  logic [N-1:0][PORTS-1:0]    e_expected;
  logic [N-1:0][PORTS-1:0]    e_joined;
  logic [N-1:0][PORTS-1:0]    e_full;
  logic [N-1:0][PORTS-1:0]    e_outstanding;
  logic [N-1:0]               e_errored;
  logic [N-1:0][8:0]          e_lo;
  logic [N-1:0][8:0]          e_hi;
  logic [N-1:0][GROUPS-1:0]   e_chunk_valid;
  logic [N-1:0]               e_ready;
  logic [N-1:0]               e_key_eq;
  logic [N-1:0]               e_cm_hit;

  // Hits of the headers in the encode, classify and decide stages
  logic [N-1:0]               open_hit_q;
  logic [N-1:0]               closed_hit_q;
  logic [N-1:0]               l_open_hit;
  logic [N-1:0]               l_closed_hit;
  logic [N-1:0]               d_hit;
  logic [N-1:0]               lock;

  // Per-entry strobes
  logic [N-1:0]               wr_sel;
  logic [N-1:0]               cm_sel;
  logic [N-1:0]               sc_sel;
  logic [N-1:0]               rel_mark;
  logic [N-1:0]               done_sel;

  // Registered commit
  logic                       cmq_valid;
  logic [CTX_W-1:0]           cmq_ctx;
  logic [1:0]                 cmq_gen;
  logic [PORTS-1:0]           cmq_port;
  logic [8:0]                 cmq_prbs;
  logic                       cmq_good;

  // Commit after the count is added
  logic                       cmc_valid;
  logic [CTX_W-1:0]           cmc_ctx;
  logic [1:0]                 cmc_gen;
  logic [PORTS-1:0]           cmc_port;
  logic [8:0]                 cmc_count;
  logic                       cmc_full;
  logic                       cmc_good;

  // Scan write
  logic                       sc4_valid;
  logic [CTX_W-1:0]           sc4_idx;
  logic [1:0]                 sc4_gen;
  logic                       sc4_past;

  // Release selection
  logic [N-1:0]               sel_q;
  logic                       sel_confirm;

  // Completed release
  logic                       dn_valid;
  logic [CTX_W-1:0]           dn_idx;

  logic [N-1:0] free_oh_q;

  // Copy the key register for each group of four entries
  // The copies load at the same edge as the match pipeline's key, so the
  // compare sees the same value without one net spanning every entry.
  localparam int KEY_COPIES = (N + 3) / 4;

  logic [KEY_COPIES-1:0][KEY_W-1:0] cmp_copy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmp_copy <= '0;
    end else if (cmp_load) begin
      for (int c = 0; c < KEY_COPIES; c++) begin
        cmp_copy[c] <= cmp_next;
      end
    end
  end

  for (genvar i = 0; i < N; i++) begin : g_ctx
    assign wr_sel[i]   = wr_en && (wr_idx == CTX_W'(i));
    assign cm_sel[i]   = cmc_valid && (cmc_ctx == CTX_W'(i));
    assign sc_sel[i]   = sc4_valid && sc4_past && !lock[i] && (sc4_idx == CTX_W'(i));
    assign rel_mark[i] = sel_q[i] && sel_confirm;
    assign done_sel[i] = dn_valid && (dn_idx == CTX_W'(i));

    ctx_entry #(
      .KEY_W (KEY_W)
    ) u_entry (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .cmp_key          (cmp_copy[i / 4]),
      .key_eq           (e_key_eq[i]),
      .wr_sel           (wr_sel[i]),
      .wr_new           (wr_new),
      .wr_correction    (wr_correction),
      .wr_key           (wr_key),
      .wr_deadline      (wr_deadline),
      .wr_s             (wr_s),
      .wr_expected      (wr_expected),
      .wr_port          (wr_port),
      .wr_lo            (wr_lo),
      .wr_hi            (wr_hi),
      .wr_chunk_valid   (wr_chunk_valid),
      .cm_sel           (cm_sel[i]),
      .cm_gen           (cmc_gen),
      .cm_port          (cmc_port),
      .cm_count         (cmc_count),
      .cm_full          (cmc_full),
      .cm_good          (cmc_good),
      .cm_hit           (e_cm_hit[i]),
      .sc_sel           (sc_sel[i]),
      .sc_gen           (sc4_gen),
      .rel_mark         (rel_mark[i]),
      .done_sel         (done_sel[i]),
      .state            (e_state[i]),
      .correction       (e_correction[i]),
      .gen              (e_gen[i]),
      .key              (e_key[i]),
      .deadline         (e_deadline[i]),
      .prbs_per_section (e_s[i]),
      .counted          (e_counted[i]),
      .expected         (e_expected[i]),
      .joined           (e_joined[i]),
      .full             (e_full[i]),
      .outstanding      (e_outstanding[i]),
      .errored          (e_errored[i]),
      .lo               (e_lo[i]),
      .hi               (e_hi[i]),
      .chunk_valid      (e_chunk_valid[i]),
      .ready            (e_ready[i])
    );
  end

  // Register the hit vectors of the key register
  // A correction context frees itself at its release, so only a normal
  // context counts as a closed hit and at most one can match. A context
  // marked releasing at the compare edge is registered as a closed hit.
  logic [N-1:0] open_now;
  logic [N-1:0] closed_now;
  logic [N-1:0] new_oh;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      open_now[i]   = e_key_eq[i] && (e_state[i] == ST_OPEN) && !rel_mark[i];
      closed_now[i] = e_key_eq[i] && ((e_state[i] != ST_OPEN) || rel_mark[i]) && !e_correction[i];
    end
  end

  assign new_oh = wr_new ? wr_sel : '0;

  // Keep every stage's hits in step with the context writes
  // A new context of the stage's key becomes its open hit, and a new context
  // of another key that takes a closed entry removes that closed hit, so
  // every header sees the writes of the headers ahead of it. An empty stage
  // holds no hits, because they lock their contexts.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_hit_q   <= '0;
      closed_hit_q <= '0;
      l_open_hit   <= '0;
      l_closed_hit <= '0;
      d_hit        <= '0;
    end else begin
      if (c_move) begin
        open_hit_q   <= same_c ? (open_now | new_oh) : (open_now & ~new_oh);
        closed_hit_q <= closed_now & ~new_oh;
      end else if (e_move || !e_valid) begin
        open_hit_q   <= '0;
        closed_hit_q <= '0;
      end else begin
        open_hit_q   <= same_e ? (open_hit_q | new_oh) : (open_hit_q & ~new_oh);
        closed_hit_q <= closed_hit_q & ~new_oh;
      end

      if (e_move) begin
        l_open_hit   <= same_e ? (open_hit_q | new_oh) : (open_hit_q & ~new_oh);
        l_closed_hit <= closed_hit_q & ~new_oh;
      end else if (l_move || !l_valid) begin
        l_open_hit   <= '0;
        l_closed_hit <= '0;
      end else begin
        l_open_hit   <= same_l ? (l_open_hit | new_oh) : (l_open_hit & ~new_oh);
        l_closed_hit <= l_closed_hit & ~new_oh;
      end

      if (l_move) begin
        d_hit <= l_open_hit | l_closed_hit;
      end else if (d_finish) begin
        d_hit <= '0;
      end
    end
  end

  assign lock         = open_hit_q | closed_hit_q | l_open_hit | l_closed_hit | d_hit;
  assign l_closed_any = |l_closed_hit;

  // Encode the hits and read the hit fields
  always_comb begin
    open_idx         = '0;
    open_gen         = '0;
    open_chunk_valid = '0;
    open_lo          = '0;
    open_hi          = '0;
    closed_deadline  = '0;
    for (int i = 0; i < N; i++) begin
      open_idx         |= {CTX_W{open_hit_q[i]}} & CTX_W'(i);
      open_gen         |= {2{open_hit_q[i]}} & e_gen[i];
      open_chunk_valid |= {GROUPS{open_hit_q[i]}} & e_chunk_valid[i];
      open_lo          |= {9{open_hit_q[i]}} & e_lo[i];
      open_hi          |= {9{open_hit_q[i]}} & e_hi[i];
      closed_deadline  |= {TIME_W{closed_hit_q[i]}} & e_deadline[i];
    end
  end

  assign open_any   = |open_hit_q;

  // Find the lowest free context
  // With no free context the lowest closed one is taken instead, so that
  // contexts kept for the correction horizon never block a new section.
  logic [N-1:0] free_vec;
  logic [N-1:0] closed_vec;
  logic [N-1:0] take_vec;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      free_vec[i]   = (e_state[i] == ST_FREE);
      closed_vec[i] = (e_state[i] == ST_CLOSED);
    end
    take_vec = (|free_vec) ? free_vec : closed_vec;
  end

  // Keep the any-free flag in its own register, since it steers the load
  // of the next header
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_oh_q <= '0;
      free_any  <= 1'b0;
    end else begin
      free_oh_q <= take_vec & (~take_vec + N'(1));
      free_any  <= |take_vec;
    end
  end

  always_comb begin
    free_idx = '0;
    free_gen = '0;
    for (int i = 0; i < N; i++) begin
      free_idx |= {CTX_W{free_oh_q[i]}} & CTX_W'(i);
      free_gen |= {2{free_oh_q[i]}} & e_gen[i];
    end
  end


  // Queue each reader's commits in a two-entry buffer
  // The ready is registered so that no reader's valid reaches the commit
  // arbiter in the cycle it is raised.
  logic [PORTS-1:0][1:0] cmf_count;
  commit_t [PORTS-1:0]   cmf_head;
  commit_t [PORTS-1:0]   cmf_next;
  logic [PORTS-1:0]      cmf_valid;
  logic [PORTS-1:0]      cm_push;
  logic [PORTS-1:0]      cm_grant;

  assign cm_push = cm_valid & cm_ready;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      cmf_valid[p] = (cmf_count[p] != 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmf_count <= '0;
      cmf_head  <= '0;
      cmf_next  <= '0;
      cm_ready  <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        case ({cm_push[p], cm_grant[p]})
          2'b10: begin
            cmf_count[p] <= cmf_count[p] + 2'd1;
            if (cmf_count[p] == 2'd0) begin
              cmf_head[p] <= cm[p];
            end else begin
              cmf_next[p] <= cm[p];
            end
          end
          2'b01: begin
            cmf_count[p] <= cmf_count[p] - 2'd1;
            cmf_head[p]  <= cmf_next[p];
          end
          2'b11: begin
            if (cmf_count[p] == 2'd1) begin
              cmf_head[p] <= cm[p];
            end else begin
              cmf_head[p] <= cmf_next[p];
              cmf_next[p] <= cm[p];
            end
          end
          default: ;
        endcase
        cm_ready[p] <= (cmf_count[p] + 2'(cm_push[p]) - 2'(cm_grant[p])) < 2'd2;
      end
    end
  end

  // Take one commit a cycle, round robin
  logic [1:0] cm_last;

  always_comb begin
    cm_grant = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (cm_grant == '0 && cmf_valid[p] && 2'(p) > cm_last) begin
        cm_grant[p] = 1'b1;
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      if (cm_grant == '0 && cmf_valid[p] && 2'(p) <= cm_last) begin
        cm_grant[p] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cm_last   <= 2'd3;
      cmq_valid <= 1'b0;
      cmq_ctx   <= '0;
      cmq_gen   <= '0;
      cmq_port  <= '0;
      cmq_prbs  <= '0;
      cmq_good  <= 1'b0;
    end else begin
      cmq_valid <= |cm_grant;
      if (|cm_grant) begin
        cmq_port <= cm_grant;
        for (int p = 0; p < PORTS; p++) begin
          if (cm_grant[p]) begin
            cm_last  <= 2'(p);
            cmq_ctx  <= cmf_head[p].ctx;
            cmq_gen  <= cmf_head[p].gen;
            cmq_prbs <= cmf_head[p].prbs;
            cmq_good <= cmf_head[p].good;
          end
        end
      end
    end
  end

  // Read the count of the committing port and the section size
  logic             cmb_valid;
  logic [CTX_W-1:0] cmb_ctx;
  logic [1:0]       cmb_gen;
  logic [PORTS-1:0] cmb_port;
  logic [8:0]       cmb_prbs;
  logic             cmb_good;
  logic [8:0]       cmb_counted;
  logic [8:0]       cmb_s;
  logic [8:0]       cm_counted_sel;
  logic [8:0]       cm_s_sel;
  logic [9:0]       cm_sum;

  always_comb begin
    cm_counted_sel = '0;
    cm_s_sel       = '0;
    for (int i = 0; i < N; i++) begin
      for (int p = 0; p < PORTS; p++) begin
        cm_counted_sel |= {9{cmq_ctx == CTX_W'(i) && cmq_port[p]}} & e_counted[i][p];
      end
      cm_s_sel |= {9{cmq_ctx == CTX_W'(i)}} & e_s[i];
    end
  end

  assign cm_sum = {1'b0, cmb_counted} + {1'b0, cmb_prbs};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmb_valid   <= 1'b0;
      cmb_ctx     <= '0;
      cmb_gen     <= '0;
      cmb_port    <= '0;
      cmb_prbs    <= '0;
      cmb_good    <= 1'b0;
      cmb_counted <= '0;
      cmb_s       <= '0;
      cmc_valid   <= 1'b0;
      cmc_ctx     <= '0;
      cmc_gen     <= '0;
      cmc_port    <= '0;
      cmc_count   <= '0;
      cmc_full    <= 1'b0;
      cmc_good    <= 1'b0;
    end else begin
      cmb_valid   <= cmq_valid;
      cmb_ctx     <= cmq_ctx;
      cmb_gen     <= cmq_gen;
      cmb_port    <= cmq_port;
      cmb_prbs    <= cmq_prbs;
      cmb_good    <= cmq_good;
      cmb_counted <= cm_counted_sel;
      cmb_s       <= cm_s_sel;

      // Add and saturate the count
      cmc_valid   <= cmb_valid;
      cmc_ctx     <= cmb_ctx;
      cmc_gen     <= cmb_gen;
      cmc_port    <= cmb_port;
      cmc_good    <= cmb_good;
      cmc_count   <= cm_sum[9] ? 9'h1FF : cm_sum[8:0];
      cmc_full    <= cm_sum >= {1'b0, cmb_s};
    end
  end

  // Count commits that found no live opening
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stale_commit <= 1'b0;
    end else begin
      stale_commit <= cmc_valid && !(|e_cm_hit);
    end
  end

  // Register the busy contexts of the readers
  logic [N-1:0] busy_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= '0;
    end else begin
      for (int i = 0; i < N; i++) begin
        busy_q[i] <= 1'b0;
        for (int p = 0; p < 2 * PORTS; p++) begin
          if (rd_busy[p] && rd_busy_ctx[p] == CTX_W'(i)) begin
            busy_q[i] <= 1'b1;
          end
        end
      end
    end
  end

  // Register the ready vector
  logic [N-1:0] ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= '0;
    end else begin
      ready_q <= e_ready & ~busy_q;
    end
  end

  // Select the lowest ready context, then confirm it a cycle later
  logic [N-1:0] sel_cand;
  logic         offer_free;

  assign sel_cand    = ready_q & ~lock;
  assign offer_free  = !rel_valid;
  assign sel_confirm = offer_free && |(sel_q & ready_q & ~lock);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sel_q <= '0;
    end else if (sel_q != '0) begin
      sel_q <= '0;
    end else if (offer_free) begin
      sel_q <= sel_cand & (~sel_cand + N'(1));
    end
  end

  // Load the offer from the selected entry
  release_t offer;

  release_t [N-1:0] entry_offer;

  always_comb begin
    offer = '0;
    for (int i = 0; i < N; i++) begin
      entry_offer[i].ctx         = CTX_W'(i);
      entry_offer[i].correction  = e_correction[i];
      entry_offer[i].errored     = e_errored[i] | (|e_outstanding[i]);
      entry_offer[i].incomplete  = |(e_expected[i] & ~e_full[i]);
      entry_offer[i].eaxc        = e_key[i][46:31];
      entry_offer[i].frame       = e_key[i][30:23];
      entry_offer[i].subframe    = e_key[i][22:19];
      entry_offer[i].slot        = e_key[i][18:16];
      entry_offer[i].symbol      = e_key[i][15:12];
      entry_offer[i].section_id  = e_key[i][11:0];
      entry_offer[i].lo_prb      = e_lo[i];
      entry_offer[i].hi_prb      = e_hi[i];
      entry_offer[i].expected    = e_expected[i];
      entry_offer[i].arrived     = e_joined[i];
      entry_offer[i].chunk_valid = e_chunk_valid[i];
      offer |= {$bits(release_t){sel_q[i]}} & entry_offer[i];
    end
  end

  // Load the offer while an entry is selected and confirm it apart
  // No offer is held while an entry is selected, so the data can be loaded
  // without waiting for the confirm.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_valid <= 1'b0;
      rel       <= '0;
    end else begin
      if (sel_q != '0) begin
        rel <= offer;
      end
      if (sel_confirm) begin
        rel_valid <= 1'b1;
      end else if (rel_ready) begin
        rel_valid <= 1'b0;
      end
    end
  end

  // Close a released context and give back its chunks in use
  logic [GROUPS-1:0] dn_chunks;
  logic [6:0]        dn_stream;
  logic              dn2_valid;
  logic [GROUPS-1:0] dn2_chunks;
  logic [6:0]        dn2_stream;

  always_comb begin
    dn_chunks = '0;
    dn_stream = '0;
    for (int i = 0; i < N; i++) begin
      dn_chunks |= {GROUPS{done_sel[i]}} & e_chunk_valid[i];
      dn_stream |= {7{done_sel[i]}} & e_key[i][37:31];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dn_valid   <= 1'b0;
      dn_idx     <= '0;
      dn2_valid  <= 1'b0;
      dn2_chunks <= '0;
      dn2_stream <= '0;
      ret_valid  <= 1'b0;
      ret_stream <= '0;
      ret_count  <= '0;
    end else begin
      dn_valid   <= rel_done_valid;
      dn_idx     <= rel_done_ctx;
      dn2_valid  <= dn_valid;
      dn2_chunks <= dn_chunks;
      dn2_stream <= dn_stream;
      ret_valid  <= dn2_valid;
      ret_stream <= dn2_stream;
      ret_count  <= ret_count_sum(dn2_chunks);
    end
  end

  function automatic logic [4:0] ret_count_sum(input logic [GROUPS-1:0] bits);
    logic [4:0] total;
    total = '0;
    for (int g = 0; g < GROUPS; g++) begin
      total = total + 5'(bits[g]);
    end
    return total;
  endfunction

  // Scan one context a cycle for its deadline
  logic [CTX_W-1:0]          sc_idx;
  logic                      sc1_valid;
  logic [CTX_W-1:0]          sc1_idx;
  logic [1:0]                sc1_gen;
  logic [TIME_W-1:0]         sc1_deadline;
  logic                      sc1_late_kind;
  logic                      sc2_valid;
  logic [CTX_W-1:0]          sc2_idx;
  logic [1:0]                sc2_gen;
  logic signed [31:0]        sc2_diff;
  logic                      sc2_late_kind;
  logic                      sc3_valid;
  logic [CTX_W-1:0]          sc3_idx;
  logic [1:0]                sc3_gen;
  logic signed [31:0]        sc3_diff;
  logic                      sc3_late_kind;
  logic [15:0]               horizon_eff;

  assign horizon_eff = (horizon < 16'd4096) ? 16'd4096 : horizon;

  logic              sc_read_valid;
  logic [1:0]        sc_read_gen;
  logic [TIME_W-1:0] sc_read_deadline;
  logic              sc_read_late_kind;

  always_comb begin
    sc_read_valid     = 1'b0;
    sc_read_gen       = '0;
    sc_read_deadline  = '0;
    sc_read_late_kind = 1'b0;
    for (int i = 0; i < N; i++) begin
      sc_read_valid     |= (sc_idx == CTX_W'(i)) &&
                           ((e_state[i] == ST_OPEN) || (e_state[i] == ST_CLOSED));
      sc_read_gen       |= {2{sc_idx == CTX_W'(i)}} & e_gen[i];
      sc_read_deadline  |= {TIME_W{sc_idx == CTX_W'(i)}} & e_deadline[i];
      sc_read_late_kind |= (sc_idx == CTX_W'(i)) &&
                           (e_correction[i] || (e_state[i] == ST_CLOSED));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sc_idx <= '0;
    end else if (sc_idx == CTX_W'(N - 1)) begin
      sc_idx <= '0;
    end else begin
      sc_idx <= sc_idx + CTX_W'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sc1_valid     <= 1'b0;
      sc1_idx       <= '0;
      sc1_gen       <= '0;
      sc1_deadline  <= '0;
      sc1_late_kind <= 1'b0;
      sc2_valid     <= 1'b0;
      sc2_idx       <= '0;
      sc2_gen       <= '0;
      sc2_diff      <= '0;
      sc2_late_kind <= 1'b0;
      sc3_valid     <= 1'b0;
      sc3_idx       <= '0;
      sc3_gen       <= '0;
      sc3_diff      <= '0;
      sc3_late_kind <= 1'b0;
      sc4_valid     <= 1'b0;
      sc4_idx       <= '0;
      sc4_gen       <= '0;
      sc4_past      <= 1'b0;
    end else begin
      // Read the scanned entry
      sc1_valid     <= sc_read_valid;
      sc1_idx       <= sc_idx;
      sc1_gen       <= sc_read_gen;
      sc1_deadline  <= sc_read_deadline;
      sc1_late_kind <= sc_read_late_kind;

      // Subtract the deadline from the present time
      sc2_valid     <= sc1_valid;
      sc2_idx       <= sc1_idx;
      sc2_gen       <= sc1_gen;
      sc2_diff      <= $signed({2'b00, now}) - $signed({2'b00, sc1_deadline});
      sc2_late_kind <= sc1_late_kind;

      // Reduce into the signed half range
      sc3_valid     <= sc2_valid;
      sc3_idx       <= sc2_idx;
      sc3_gen       <= sc2_gen;
      sc3_late_kind <= sc2_late_kind;
      if (sc2_diff >= HALF_S) begin
        sc3_diff <= sc2_diff - WRAP_S;
      end else if (sc2_diff < -HALF_S) begin
        sc3_diff <= sc2_diff + WRAP_S;
      end else begin
        sc3_diff <= sc2_diff;
      end

      // Compare with the threshold
      sc4_valid <= sc3_valid;
      sc4_idx   <= sc3_idx;
      sc4_gen   <= sc3_gen;
      sc4_past  <= !time_valid ||
                   (sc3_diff >= (sc3_late_kind ? $signed({16'd0, horizon_eff}) : 32'sd0));
    end
  end

endmodule
