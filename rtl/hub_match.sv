// Header arbitration, match pipeline and chunk reservation

module hub_match
  import ul_cwm_pkg::*;
#(
  parameter int KEY_W = 47
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    init_done,

  input  logic                    cfg_enable,
  input  logic [1:0]              numerology,
  input  logic [15:0]             deadline_base,
  input  logic [15:0]             early_limit,
  input  logic [15:0]             corr_horizon,
  input  logic [TIME_W-1:0]       now,
  input  logic [15:0]             now_count,
  input  logic                    time_valid,
  input  logic [PORTS-1:0][15:0]  offsets,

  // Section headers from the port readers
  input  logic [PORTS-1:0]        hdr_valid,
  input  hdr_req_t [PORTS-1:0]    hdr,
  output logic [PORTS-1:0]        hdr_ready,
  output logic [PORTS-1:0]        res_valid,
  output hdr_res_t [PORTS-1:0]    res,

  // Stream table
  input  logic                    mr_ready,
  output logic                    mr_valid,
  output logic [6:0]              mr_stream,
  input  logic [13:0]             stream_word,
  output logic                    rs_valid,
  output logic [6:0]              rs_stream,
  output logic [4:0]              rs_count,
  input  logic                    rs_ack,
  input  logic                    rs_done,
  input  logic                    rs_ok,

  // Window table
  output logic                    cmp_load,
  output logic [KEY_W-1:0]        cmp_next,
  output logic                    c_move,
  output logic                    e_move,
  output logic                    l_move,
  output logic                    d_finish,
  output logic                    e_valid,
  output logic                    l_valid,
  output logic                    same_c,
  output logic                    same_e,
  output logic                    same_l,
  input  logic                    open_any,
  input  logic [CTX_W-1:0]        open_idx,
  input  logic [1:0]              open_gen,
  input  logic [GROUPS-1:0]       open_chunk_valid,
  input  logic [8:0]              open_lo,
  input  logic [8:0]              open_hi,
  input  logic [TIME_W-1:0]       closed_deadline,
  input  logic                    l_closed_any,
  input  logic                    free_any,
  input  logic [CTX_W-1:0]        free_idx,
  input  logic [1:0]              free_gen,
  output logic                    wr_en,
  output logic                    wr_new,
  output logic                    wr_correction,
  output logic [CTX_W-1:0]        wr_idx,
  output logic [KEY_W-1:0]        wr_key,
  output logic [TIME_W-1:0]       wr_deadline,
  output logic [8:0]              wr_s,
  output logic [PORTS-1:0]        wr_expected,
  output logic [PORTS-1:0]        wr_port,
  output logic [8:0]              wr_lo,
  output logic [8:0]              wr_hi,
  output logic [GROUPS-1:0]       wr_chunk_valid,

  // Free chunks
  output logic                    chunk_take,
  input  logic                    chunk_cand_valid,
  input  logic [5:0]              chunk_cand_idx,
  input  logic [6:0]              chunk_free_count,

  // Slot map access
  output logic                    int_valid,
  output logic                    int_write,
  output logic [7:0]              int_addr,
  output logic [31:0]             int_wdata,
  input  logic [31:0]             slotmap_rdata,

  // Arrival statistics
  output logic                    lat_valid,
  output logic [1:0]              lat_port,
  output logic [15:0]             lat_value,

  output hub_events_t             events
);

  // Hold one header of each reader at the hub's edge
  // The ready is registered, so no reader's valid reaches the arbiter, the
  // stream table or configuration in the cycle it is raised.
  logic [PORTS-1:0]     held;
  hdr_req_t [PORTS-1:0] held_hdr;
  logic [PORTS-1:0]     hdr_take;
  logic [PORTS-1:0]     held_next;

  assign hdr_take = hdr_valid & hdr_ready;

  // Arbitrate the held headers, round robin
  logic [PORTS-1:0] arb_pick;
  logic [1:0]       arb_last;
  logic [1:0]       arb_port;
  logic             arb_go;
  logic             arb_room;
  logic             reserve_wait;

  always_comb begin
    arb_pick = '0;
    arb_port = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (arb_pick == '0 && held[p] && 2'(p) > arb_last) begin
        arb_pick[p] = 1'b1;
        arb_port    = 2'(p);
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      if (arb_pick == '0 && held[p] && 2'(p) <= arb_last) begin
        arb_pick[p] = 1'b1;
        arb_port    = 2'(p);
      end
    end
  end

  // Make no match read while a reservation waits for the stream table
  // The table serves match reads first, so a steady stream of headers would
  // otherwise hold the reservation off.
  assign arb_go    = init_done && mr_ready && arb_room && !reserve_wait && (held != '0);
  assign mr_valid  = arb_go;
  assign mr_stream = held_hdr[arb_port].eaxc[6:0];

  assign held_next = (held | hdr_take) & ~(arb_go ? arb_pick : '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held      <= '0;
      held_hdr  <= '0;
      hdr_ready <= '0;
    end else begin
      held      <= held_next;
      hdr_ready <= init_done ? ~held_next : '0;
      for (int p = 0; p < PORTS; p++) begin
        if (hdr_take[p]) begin
          held_hdr[p] <= hdr[p];
        end
      end
    end
  end

  // Pass the arbitrated header's time fields to time_calc
  logic        a_valid;
  logic [1:0]  a_port;
  logic [7:0]  a_frame;
  logic [3:0]  a_subframe;
  logic [2:0]  a_slot;
  logic [3:0]  a_symbol;
  logic [15:0] a_stamp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arb_last   <= 2'd3;
      a_valid    <= 1'b0;
      a_port     <= '0;
      a_frame    <= '0;
      a_subframe <= '0;
      a_slot     <= '0;
      a_symbol   <= '0;
      a_stamp    <= '0;
    end else begin
      a_valid <= arb_go;
      if (arb_go) begin
        arb_last   <= arb_port;
        a_port     <= arb_port;
        a_frame    <= held_hdr[arb_port].frame;
        a_subframe <= held_hdr[arb_port].subframe;
        a_slot     <= held_hdr[arb_port].slot;
        a_symbol   <= held_hdr[arb_port].symbol;
        a_stamp    <= held_hdr[arb_port].stamp;
      end
    end
  end

  // Queue the arbitrated keys for the compare, two deep
  logic [1:0][KEY_W-1:0] kq_key;
  logic [1:0][8:0]       kq_start;
  logic [1:0][8:0]       kq_num;
  logic [1:0][1:0]       kq_port;
  logic                  kq_wr;
  logic                  kq_rd;
  logic [1:0]            kq_count;
  logic                  kq_pop;
  logic [KEY_W-1:0]      arb_key;

  assign arb_key = {held_hdr[arb_port].eaxc, held_hdr[arb_port].frame, held_hdr[arb_port].subframe,
                    held_hdr[arb_port].slot, held_hdr[arb_port].symbol, held_hdr[arb_port].section_id};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kq_key   <= '0;
      kq_start <= '0;
      kq_num   <= '0;
      kq_port  <= '0;
      kq_wr    <= 1'b0;
      kq_rd    <= 1'b0;
      kq_count <= '0;
    end else begin
      if (arb_go) begin
        kq_key[kq_wr]   <= arb_key;
        kq_start[kq_wr] <= held_hdr[arb_port].start_prb;
        kq_num[kq_wr]   <= held_hdr[arb_port].num_prb;
        kq_port[kq_wr]  <= arb_port;
        kq_wr           <= !kq_wr;
      end
      if (kq_pop) begin
        kq_rd <= !kq_rd;
      end
      kq_count <= kq_count + 2'(arb_go) - 2'(kq_pop);
    end
  end

  // Stream words and time results, in arbitration order
  // Each entry is written in two steps as the stream word and then the time
  // results arrive, and it is read by the classify stage.
  localparam int CLASS_DEPTH = 8;

  logic [CLASS_DEPTH-1:0]              cl_enable;
  logic [CLASS_DEPTH-1:0][PORTS-1:0]   cl_expected;
  logic [CLASS_DEPTH-1:0][8:0]         cl_s;
  logic [CLASS_DEPTH-1:0]              cl_time_ok;
  logic [CLASS_DEPTH-1:0]              cl_early;
  logic [CLASS_DEPTH-1:0]              cl_before;
  logic [CLASS_DEPTH-1:0]              cl_horizon;
  logic [CLASS_DEPTH-1:0][TIME_W-1:0]  cl_deadline;
  logic [2:0]                          cl_stream_wr;
  logic [2:0]                          cl_time_wr;
  logic [2:0]                          cl_rd;
  logic [3:0]                          cl_timed;
  logic [3:0]                          flight_count;
  logic                                w_valid;

  // Bound the headers between arbitration and decide by the entries
  assign arb_room = (kq_count != 2'd2) && (flight_count != 4'(CLASS_DEPTH));

  // Time calculation
  logic              tc_valid;
  logic [1:0]        tc_port;
  logic              tc_time_ok;
  logic              tc_early;
  logic              tc_before;
  logic              tc_in_horizon;
  logic [TIME_W-1:0] tc_deadline;
  logic [15:0]       tc_lateness;

  time_calc u_time_calc (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (a_valid),
    .in_port        (a_port),
    .in_frame       (a_frame),
    .in_subframe    (a_subframe),
    .in_slot        (a_slot),
    .in_symbol      (a_symbol),
    .in_stamp       (a_stamp),
    .in_expected    (stream_word[3:0]),
    .now            (now),
    .now_count      (now_count),
    .time_valid     (time_valid),
    .numerology     (numerology),
    .deadline_base  (deadline_base),
    .early_limit    (early_limit),
    .corr_horizon   (corr_horizon),
    .offsets        (offsets),
    .out_valid      (tc_valid),
    .out_port       (tc_port),
    .out_time_ok    (tc_time_ok),
    .out_early      (tc_early),
    .out_before     (tc_before),
    .out_in_horizon (tc_in_horizon),
    .out_deadline   (tc_deadline),
    .out_lateness   (tc_lateness)
  );

  // Send every header with a valid time to the statistics
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lat_valid <= 1'b0;
      lat_port  <= '0;
      lat_value <= '0;
    end else begin
      lat_valid <= tc_valid && tc_time_ok;
      lat_port  <= tc_port;
      lat_value <= tc_lateness;
    end
  end

  // Write the entries and count the headers in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid      <= 1'b0;
      cl_enable    <= '0;
      cl_expected  <= '0;
      cl_s         <= '0;
      cl_time_ok   <= '0;
      cl_early     <= '0;
      cl_before    <= '0;
      cl_horizon   <= '0;
      cl_deadline  <= '0;
      cl_stream_wr <= '0;
      cl_time_wr   <= '0;
      cl_rd        <= '0;
      cl_timed     <= '0;
      flight_count <= '0;
    end else begin
      w_valid <= a_valid;
      if (w_valid) begin
        cl_enable[cl_stream_wr]   <= stream_word[4];
        cl_expected[cl_stream_wr] <= stream_word[3:0];
        cl_s[cl_stream_wr]        <= stream_word[13:5];
        cl_stream_wr              <= cl_stream_wr + 3'd1;
      end
      if (tc_valid) begin
        cl_time_ok[cl_time_wr]  <= tc_time_ok;
        cl_early[cl_time_wr]    <= tc_early;
        cl_before[cl_time_wr]   <= tc_before;
        cl_horizon[cl_time_wr]  <= tc_in_horizon;
        cl_deadline[cl_time_wr] <= tc_deadline;
        cl_time_wr              <= cl_time_wr + 3'd1;
      end
      if (l_move) begin
        cl_rd <= cl_rd + 3'd1;
      end
      cl_timed     <= cl_timed + 4'(tc_valid) - 4'(l_move);
      flight_count <= flight_count + 4'(arb_go) - 4'(l_move);
    end
  end

  // Decide and reservation states
  typedef enum logic [3:0] {
    S_IDLE,
    S_DECIDE,
    S_CAP,
    S_CAP_WAIT,
    S_ALLOC,
    S_MAP_RD,
    S_MAP_WAIT,
    S_MAP_WR,
    S_WRITE
  } state_t;

  typedef enum logic [2:0] {
    K_DROP_TIME,
    K_DROP_STREAM,
    K_DROP_EARLY,
    K_DROP_LATE,
    K_ADMIT,
    K_NEW,
    K_NEW_CORR
  } kind_t;

  typedef enum logic [3:0] {
    R_NONE,
    R_ADMIT,
    R_NEW,
    R_NEW_CORR,
    R_DROP_TIME,
    R_DROP_STREAM,
    R_DROP_EARLY,
    R_DROP_LATE,
    R_DROP_TABLE,
    R_DROP_POOL,
    R_DROP_CREDIT
  } outcome_t;

  state_t   state;
  outcome_t finish;

  // Compare stage
  logic             c_valid;
  logic [KEY_W-1:0] c_key;
  logic [8:0]       c_start;
  logic [8:0]       c_num;
  logic [1:0]       c_port;

  // Encode stage
  logic [KEY_W-1:0] e_key;
  logic [8:0]       e_start;
  logic [8:0]       e_num;
  logic [1:0]       e_port;

  // Classify stage
  logic [KEY_W-1:0]  l_key;
  logic [8:0]        l_start;
  logic [8:0]        l_end;
  logic [GROUPS-1:0] l_range;
  logic [1:0]        l_port;
  logic              h_open;
  logic [CTX_W-1:0]  h_idx;
  logic [1:0]        h_gen;
  logic [GROUPS-1:0] h_chunk_valid;
  logic [8:0]        h_lo;
  logic [8:0]        h_hi;
  logic [TIME_W-1:0] h_closed_deadline;

  // Decide stage
  logic [1:0]        b_port;
  logic [PORTS-1:0]  b_port_oh;
  logic [KEY_W-1:0]  b_key;
  logic [PORTS-1:0]  b_expected;
  logic [8:0]        b_s;
  logic [CTX_W-1:0]  d_idx;
  logic [1:0]        d_gen;
  kind_t             k_kind;
  logic              k_new;
  logic              k_direct;
  logic              k_quick;
  logic [GROUPS-1:0] k_lack;
  logic [4:0]        k_lack_count;
  logic [8:0]        k_lo;
  logic [8:0]        k_hi;
  logic [GROUPS-1:0] k_chunk_valid;
  logic [TIME_W-1:0] k_deadline;
  logic [3:0]        k_words;

  assign b_port_oh = PORTS'(1) << b_port;

  // Move the stages, the decide stage first
  // A reservation's context write holds the classify stage for a cycle, so
  // that a header behind it reclassifies against the written context.
  logic l_hold;

  assign l_hold   = (state == S_WRITE);
  assign l_move   = l_valid && (cl_timed != 4'd0) && !l_hold
                    && ((state == S_IDLE) || ((state == S_DECIDE) && k_quick));
  assign e_move   = e_valid && (!l_valid || l_move);
  assign c_move   = c_valid && (!e_valid || e_move);
  assign kq_pop   = (kq_count != 2'd0) && (!c_valid || c_move);
  assign cmp_load = kq_pop;
  assign cmp_next = kq_key[kq_rd];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
      c_key   <= '0;
      c_start <= '0;
      c_num   <= '0;
      c_port  <= '0;
      e_valid <= 1'b0;
      e_key   <= '0;
      e_start <= '0;
      e_num   <= '0;
      e_port  <= '0;
    end else begin
      if (kq_pop) begin
        c_valid <= 1'b1;
        c_key   <= kq_key[kq_rd];
        c_start <= kq_start[kq_rd];
        c_num   <= kq_num[kq_rd];
        c_port  <= kq_port[kq_rd];
      end else if (c_move) begin
        c_valid <= 1'b0;
      end
      if (c_move) begin
        e_valid <= 1'b1;
        e_key   <= c_key;
        e_start <= c_start;
        e_num   <= c_num;
        e_port  <= c_port;
      end else if (e_move) begin
        e_valid <= 1'b0;
      end
    end
  end

  // Compare every stage's key with the header that writes the context
  assign same_c = (c_key == b_key);
  assign same_e = (e_key == b_key);
  assign same_l = (l_key == b_key);

  // Context write of this cycle, forwarded to the younger headers of its key
  logic [1:0] wr_gen;
  logic       forward_e;
  logic       forward_l;

  assign forward_e = wr_en && same_e;
  assign forward_l = wr_en && same_l;

  // Range of the header in PRBs and in groups
  logic [8:0] span;
  logic [8:0] end_prb;

  assign span    = (e_num == 9'd0) ? 9'(MAX_PRBS) : e_num;
  assign end_prb = e_start + span - 9'd1;

  // Load the classify stage with the read fields or the forwarded write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l_valid           <= 1'b0;
      l_key             <= '0;
      l_start           <= '0;
      l_end             <= '0;
      l_range           <= '0;
      l_port            <= '0;
      h_open            <= 1'b0;
      h_idx             <= '0;
      h_gen             <= '0;
      h_chunk_valid     <= '0;
      h_lo              <= '0;
      h_hi              <= '0;
      h_closed_deadline <= '0;
    end else begin
      if (e_move) begin
        l_valid           <= 1'b1;
        l_key             <= e_key;
        l_start           <= e_start;
        l_end             <= end_prb;
        l_port            <= e_port;
        h_closed_deadline <= closed_deadline;
        for (int g = 0; g < GROUPS; g++) begin
          l_range[g] <= (5'(g) >= e_start[8:4]) && (5'(g) <= end_prb[8:4]);
        end
        if (forward_e) begin
          h_open        <= 1'b1;
          h_idx         <= wr_idx;
          h_gen         <= wr_gen;
          h_chunk_valid <= wr_chunk_valid;
          h_lo          <= wr_lo;
          h_hi          <= wr_hi;
        end else begin
          h_open        <= open_any;
          h_idx         <= open_idx;
          h_gen         <= open_gen;
          h_chunk_valid <= open_chunk_valid;
          h_lo          <= open_lo;
          h_hi          <= open_hi;
        end
      end else begin
        if (l_move) begin
          l_valid <= 1'b0;
        end
        if (forward_l && !l_move) begin
          h_open        <= 1'b1;
          h_idx         <= wr_idx;
          h_gen         <= wr_gen;
          h_chunk_valid <= wr_chunk_valid;
          h_lo          <= wr_lo;
          h_hi          <= wr_hi;
        end
      end
    end
  end

  // Stream word and time results of the classified header
  logic              l_enable;
  logic [PORTS-1:0]  l_expected;
  logic [PORTS-1:0]  l_port_oh;
  logic              l_time_ok;
  logic              l_early;
  logic              l_before;
  logic              l_in_horizon;

  assign l_enable     = cl_enable[cl_rd];
  assign l_expected   = cl_expected[cl_rd];
  assign l_port_oh    = PORTS'(1) << l_port;
  assign l_time_ok    = cl_time_ok[cl_rd];
  assign l_early      = cl_early[cl_rd];
  assign l_before     = cl_before[cl_rd];
  assign l_in_horizon = cl_horizon[cl_rd];

  // Groups that the header needs and the context lacks
  logic [GROUPS-1:0] lack;
  logic [4:0]        lack_count;

  assign lack = l_range & ~(h_open ? h_chunk_valid : '0);

  always_comb begin
    lack_count = '0;
    for (int g = 0; g < GROUPS; g++) begin
      lack_count = lack_count + 5'(lack[g]);
    end
  end

  // Classify the header
  kind_t kind_next;

  always_comb begin
    if (!l_time_ok) begin
      kind_next = K_DROP_TIME;
    end else if (!cfg_enable || !l_enable || !(|(l_expected & l_port_oh))) begin
      kind_next = K_DROP_STREAM;
    end else if (l_early) begin
      kind_next = K_DROP_EARLY;
    end else if (h_open) begin
      kind_next = K_ADMIT;
    end else if (l_closed_any) begin
      kind_next = K_NEW_CORR;
    end else if (l_before) begin
      kind_next = K_NEW;
    end else if (l_in_horizon) begin
      kind_next = K_NEW_CORR;
    end else begin
      kind_next = K_DROP_LATE;
    end
  end

  // Widen the range by the context's, or by the direct admit deciding now
  // A direct admit of the same key changes only lo and hi, so both are
  // computed in parallel and the forward only selects.
  logic       forward_now;
  logic [8:0] lo_read;
  logic [8:0] hi_read;
  logic [8:0] lo_forward;
  logic [8:0] hi_forward;

  assign forward_now = (state == S_DECIDE) && k_direct && same_l;
  assign lo_read     = (h_open && h_lo < l_start) ? h_lo : l_start;
  assign hi_read     = (h_open && h_hi > l_end) ? h_hi : l_end;
  assign lo_forward  = (k_lo < l_start) ? k_lo : l_start;
  assign hi_forward  = (k_hi > l_end) ? k_hi : l_end;

  // Load the decide stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_port        <= '0;
      b_key         <= '0;
      b_expected    <= '0;
      b_s           <= '0;
      d_idx         <= '0;
      d_gen         <= '0;
      k_kind        <= K_DROP_TIME;
      k_new         <= 1'b0;
      k_direct      <= 1'b0;
      k_quick       <= 1'b0;
      k_lack        <= '0;
      k_lack_count  <= '0;
      k_lo          <= '0;
      k_hi          <= '0;
      k_chunk_valid <= '0;
      k_deadline    <= '0;
      k_words       <= '0;
    end else if (l_move) begin
      b_port        <= l_port;
      b_key         <= l_key;
      b_expected    <= l_expected;
      b_s           <= cl_s[cl_rd];
      d_idx         <= h_idx;
      d_gen         <= h_gen;
      k_lack        <= lack;
      k_lack_count  <= lack_count;
      k_chunk_valid <= lack | (h_open ? h_chunk_valid : '0);
      k_lo          <= forward_now ? lo_forward : lo_read;
      k_hi          <= forward_now ? hi_forward : hi_read;
      k_deadline    <= (l_closed_any && !h_open) ? h_closed_deadline : cl_deadline[cl_rd];
      for (int w = 0; w < 4; w++) begin
        k_words[w] <= |(lack & (GROUPS'(5'h1F) << (5 * w)));
      end
      k_kind        <= kind_next;
      k_new         <= (kind_next == K_NEW) || (kind_next == K_NEW_CORR);
      k_direct      <= (lack == '0) && (kind_next == K_ADMIT);
      k_quick       <= ((lack == '0) && (kind_next == K_ADMIT)) || (kind_next == K_DROP_TIME)
                       || (kind_next == K_DROP_STREAM) || (kind_next == K_DROP_EARLY)
                       || (kind_next == K_DROP_LATE);
    end
  end

  // Reservation
  logic [CTX_W-1:0]       ctx_sel;
  logic [1:0]             gen_sel;
  logic [GROUPS-1:0]      remaining;
  logic [GROUPS-1:0]      group_oh;
  logic [GROUPS-1:0][5:0] chunk_of;
  logic [3:0]             words_left;
  logic [3:0]             word_oh;
  logic [1:0]             word_idx;
  logic                   pool_short;

  assign group_oh = remaining & (~remaining + GROUPS'(1));
  assign word_oh  = words_left & (~words_left + 4'd1);

  always_comb begin
    word_idx = '0;
    for (int w = 0; w < 4; w++) begin
      if (word_oh[w]) begin
        word_idx = 2'(w);
      end
    end
  end

  // Decide the outcome
  // The pool is compared with the lacking chunks at the decide edge and the
  // drop is taken in S_CAP, which keeps the free count out of the load path.
  logic decide_write;

  always_comb begin
    finish       = R_NONE;
    decide_write = 1'b0;
    if (state == S_DECIDE) begin
      case (k_kind)
        K_DROP_TIME:   finish = R_DROP_TIME;
        K_DROP_STREAM: finish = R_DROP_STREAM;
        K_DROP_EARLY:  finish = R_DROP_EARLY;
        K_DROP_LATE:   finish = R_DROP_LATE;
        default: begin
          if (k_new && !free_any) begin
            finish = R_DROP_TABLE;
          end else if (k_direct) begin
            decide_write = 1'b1;
            finish       = R_ADMIT;
          end
        end
      endcase
    end else if (state == S_CAP && pool_short) begin
      finish = R_DROP_POOL;
    end else if (state == S_CAP_WAIT && rs_done && !rs_ok) begin
      finish = R_DROP_CREDIT;
    end else if (state == S_WRITE) begin
      finish = (k_kind == K_ADMIT) ? R_ADMIT : ((k_kind == K_NEW) ? R_NEW : R_NEW_CORR);
    end
  end

  assign d_finish     = (finish != R_NONE);
  assign reserve_wait = (state == S_CAP);

  // Step the decide stage and the reservation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= S_IDLE;
      pool_short <= 1'b0;
      ctx_sel    <= '0;
      gen_sel    <= '0;
      remaining  <= '0;
      chunk_of   <= '0;
      words_left <= '0;
    end else begin
      case (state)
        S_DECIDE: begin
          pool_short <= {2'd0, k_lack_count} > chunk_free_count;
          ctx_sel    <= k_new ? free_idx : d_idx;
          gen_sel    <= k_new ? free_gen + 2'd1 : d_gen;
          remaining  <= k_lack;
          if (finish == R_NONE) begin
            state <= S_CAP;
          end
        end

        S_CAP: begin
          if (rs_ack) begin
            state <= S_CAP_WAIT;
          end
        end

        S_CAP_WAIT: begin
          if (rs_done && rs_ok) begin
            state <= S_ALLOC;
          end
        end

        // Take one chunk a cycle for each lacking group
        S_ALLOC: begin
          if (chunk_cand_valid) begin
            for (int g = 0; g < GROUPS; g++) begin
              if (group_oh[g]) begin
                chunk_of[g] <= chunk_cand_idx;
              end
            end
            remaining <= remaining & ~group_oh;
            if ((remaining & ~group_oh) == '0) begin
              words_left <= k_words;
              state      <= k_new ? S_MAP_WR : S_MAP_RD;
            end
          end
        end

        // Write each slot map word touched, merged with its read for an open context
        S_MAP_RD: state <= S_MAP_WAIT;
        S_MAP_WAIT: state <= S_MAP_WR;
        S_MAP_WR: begin
          words_left <= words_left & ~word_oh;
          if ((words_left & ~word_oh) == '0) begin
            state <= S_WRITE;
          end else begin
            state <= k_new ? S_MAP_WR : S_MAP_RD;
          end
        end

        default: ;
      endcase

      // Take the next header as the present one finishes
      if (finish != R_NONE) begin
        state <= S_IDLE;
      end
      if (l_move) begin
        state <= S_DECIDE;
      end
    end
  end

  // Reserve against the stream cap
  assign rs_valid  = (state == S_CAP) && !pool_short;
  assign rs_stream = b_key[37:31];
  assign rs_count  = k_lack_count;

  assign chunk_take = (state == S_ALLOC);

  // Slot map read and merged write
  // A new context's word is written without a read, because its entries
  // outside the reserved groups are never read.
  logic [4*5-1:0]      lack_padded;
  logic [4*5-1:0][5:0] chunk_padded;
  logic [31:0]         merged;

  assign lack_padded  = {2'b00, k_lack};
  assign chunk_padded = {12'd0, chunk_of};

  always_comb begin
    merged = '0;
    for (int i = 0; i < 5; i++) begin
      merged[6*i +: 6] = k_new ? 6'd0 : slotmap_rdata[6*i +: 6];
      if (lack_padded[5 * word_idx + 3'(i)]) begin
        merged[6*i +: 6] = chunk_padded[5 * word_idx + 3'(i)];
      end
    end
  end

  assign int_valid = (state == S_MAP_RD) || (state == S_MAP_WR);
  assign int_write = (state == S_MAP_WR);
  assign int_addr  = {ctx_sel, word_idx};
  assign int_wdata = merged;

  // Write the context
  assign wr_en          = decide_write || (state == S_WRITE);
  assign wr_new         = k_new;
  assign wr_correction  = (k_kind == K_NEW_CORR);
  assign wr_idx         = (state == S_DECIDE) ? d_idx : ctx_sel;
  assign wr_gen         = (state == S_DECIDE) ? d_gen : gen_sel;
  assign wr_key         = b_key;
  assign wr_deadline    = k_deadline;
  assign wr_s           = b_s;
  assign wr_expected    = (k_kind == K_NEW_CORR) ? b_port_oh : b_expected;
  assign wr_port        = b_port_oh;
  assign wr_lo          = k_lo;
  assign wr_hi          = k_hi;
  assign wr_chunk_valid = k_chunk_valid;

  // Return the result and count the outcome
  // The stale commit count is kept by the window table.
  logic [1:0]       res_gen;
  logic [CTX_W-1:0] res_ctx;
  hdr_res_t         res_q;
  logic [9:0]       outcome_q;

  assign res_ctx = (state == S_DECIDE) ? d_idx : ctx_sel;
  assign res_gen = (state == S_DECIDE) ? d_gen : gen_sel;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= '0;
      res_q     <= '0;
      outcome_q <= '0;
    end else begin
      res_valid <= '0;
      outcome_q <= '0;
      if (finish != R_NONE) begin
        res_valid[b_port] <= 1'b1;
        res_q.admit       <= (finish == R_ADMIT) || (finish == R_NEW) || (finish == R_NEW_CORR);
        res_q.ctx         <= res_ctx;
        res_q.gen         <= res_gen;
        outcome_q         <= {(finish == R_ADMIT) || (finish == R_NEW) || (finish == R_NEW_CORR),
                              finish == R_NEW,
                              finish == R_NEW_CORR,
                              finish == R_DROP_TIME,
                              finish == R_DROP_STREAM,
                              finish == R_DROP_EARLY,
                              finish == R_DROP_LATE,
                              finish == R_DROP_TABLE,
                              finish == R_DROP_POOL,
                              finish == R_DROP_CREDIT};
      end
    end
  end

  assign res    = {PORTS{res_q}};
  assign events = {outcome_q, 1'b0};

endmodule
