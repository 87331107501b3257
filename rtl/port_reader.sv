// Port reader: sections and PRBs from one elastic buffer

module port_reader
  import ul_cwm_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         eb_hold,

  // Elastic buffer words
  input  logic         rd_valid,
  input  logic [63:0]  rd_data,
  output logic         rd_ready,

  // Section header to the match pipeline
  output logic         hdr_valid,
  output hdr_req_t     hdr,
  input  logic         hdr_ready,
  input  logic         res_valid,
  input  hdr_res_t     res,

  // Slot map reads
  output logic         sm_req,
  output logic [7:0]   sm_addr,
  input  logic         sm_gnt,
  input  logic         sm_rvalid,
  input  logic [31:0]  sm_rdata,

  // PRBs to the combiner
  output logic         prb_valid,
  output prb_t         prb,
  input  logic         prb_ready,

  // Admitted sections with PRBs still to hand over
  output logic [1:0]             busy,
  output logic [1:0][CTX_W-1:0]  busy_ctx,

  // Frame status commits
  output logic         cm_valid,
  output commit_t      cm,
  input  logic         cm_ready,

  output port_events_t events
);

  typedef enum logic [3:0] {
    READ_DESC,
    READ_HEADER,
    READ_CHECK,
    READ_FIT,
    READ_REQUEST,
    READ_PRB,
    READ_TRAIL,
    READ_COMMIT,
    READ_ABORT
  } read_state_t;

  localparam int LIST_SIZE = 32;
  localparam int PRB_UNITS = 7;

  read_state_t state;

  // Unit queue: four 4-byte units, the head in unit 0
  logic [3:0][31:0] queue;
  logic [2:0]       queue_count;
  logic [1:0]       pop;
  logic             push;
  logic             flush;
  logic [31:0]      head0;
  logic [31:0]      head1;

  assign head0 = queue[0];
  assign head1 = queue[1];
  assign push  = rd_valid && rd_ready;

  // Queue count after each pop count
  // Select with a case, since pop never reaches 3 and an index would read
  // past the end of the three entries.
  logic [2:0][2:0] count_after;
  logic [2:0]      room_after;
  logic [2:0]      count_popped;
  logic            room_popped;
  logic [2:0]      count_next;

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      count_after[p] = queue_count - 3'(p) + (push ? 3'd2 : 3'd0);
      room_after[p]  = (count_after[p] <= 3'd2);
    end
    case (pop)
      2'd1: begin
        count_popped = count_after[1];
        room_popped  = room_after[1];
      end
      2'd2: begin
        count_popped = count_after[2];
        room_popped  = room_after[2];
      end
      default: begin
        count_popped = count_after[0];
        room_popped  = room_after[0];
      end
    endcase
    count_next = flush ? 3'd0 : count_popped;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= count_next;
    end
  end

  // Take a word only while the queue keeps room for it
  // The buffer clears its own output while it holds, so eb_hold needs no term here.
  logic abort_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_ready <= 1'b1;
    end else begin
      rd_ready <= (flush || room_popped) && !abort_next;
    end
  end

  // Build the queue for each pop count, then select by pop
  // Only the final select waits for pop, which comes late from the PRB logic.
  logic [7:0][31:0]      queue_padded;
  logic [2:0][3:0][31:0] queue_after;
  logic [3:0][31:0]      queue_popped;

  assign queue_padded = {128'h0, queue};

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      for (int k = 0; k < 4; k++) begin
        if (push && (3'(k) == queue_count - 3'(p))) begin
          queue_after[p][k] = rd_data[63:32];
        end else if (push && (3'(k) == queue_count - 3'(p) + 3'd1)) begin
          queue_after[p][k] = rd_data[31:0];
        end else begin
          queue_after[p][k] = queue_padded[k + p];
        end
      end
    end
  end

  always_comb begin
    case (pop)
      2'd1:    queue_popped = queue_after[1];
      2'd2:    queue_popped = queue_after[2];
      default: queue_popped = queue_after[0];
    endcase
  end

  always_ff @(posedge clk) begin
    queue <= queue_popped;
  end

  // Frame and section registers
  logic [63:13]     descriptor;
  logic             units_odd;
  logic [12:0]      units_left;
  logic [5:0]       section_count;
  logic [31:0]      section_word;
  logic             frame_good;
  logic             walk_skip;
  logic [8:0]       prbs_left;
  logic [2:0]       unit_index;
  logic             hold_seen;

  // Local copies of the output valids
  // The output registers drive long wires to the hub and combiner, so the reader's
  // own logic reads these copies instead.
  logic             hdr_pending;
  logic             prb_pending;
  logic             sm_pending;

  // Decode the section header
  logic [9:0]  sec_start;
  logic [8:0]  sec_num;
  logic [11:0] sec_units;
  logic [10:0] sec_end;
  logic        sec_skip;
  logic        sec_fits;
  logic [8:0]  fit_count;

  assign sec_start = section_word[17:8];
  assign sec_num   = (section_word[7:0] == 8'd0) ? 9'd273 : {1'b0, section_word[7:0]};
  assign sec_units = {sec_num, 3'd0} - {3'd0, sec_num};
  assign sec_end   = {1'b0, sec_start} + {2'd0, sec_num};
  assign sec_skip  = section_word[19] || section_word[18] || (sec_end > 11'd273) || (section_count > 6'd32);
  assign sec_fits  = units_left >= {1'b0, sec_units};

  // Divide the units left by 7 where the PRBs run past the frame, exact below 5,461 units
  // Register the two halves of the product in every cycle and add them in the fit state.
  // The count stays still from the check on, so the sum is that of the check cycle.
  logic [22:0] fit_high;
  logic [22:0] fit_low;
  logic [22:0] fit_sum;

  always_ff @(posedge clk) begin
    fit_high <= (23'(units_left[10:0]) << 11) + (23'(units_left[10:0]) << 8);
    fit_low  <= (23'(units_left[10:0]) << 5) + (23'(units_left[10:0]) << 2) + 23'(units_left[10:0]);
  end

  assign fit_sum   = fit_high + fit_low;
  assign fit_count = fit_sum[22:14];

  // Sections requested and not yet handed over, the oldest in entry 0
  // Results return in request order and fill the oldest entry without one.
  logic [1:0]             sec_valid;
  logic [1:0]             sec_res;
  logic [1:0]             sec_admit;
  logic [1:0][CTX_W-1:0]  sec_ctx;
  logic [1:0][1:0]        sec_gen;
  logic [1:0][3:0]        sec_first;
  logic [1:0][4:0]        sec_group;
  logic [1:0][8:0]        sec_prbs;
  logic                   sec_push;
  logic                   sec_pop;

  // Section being handed over, from entry 0
  logic             issuing;
  logic             add_mode;
  logic [8:0]       issue_left;
  logic [CTX_W-1:0] section_ctx;
  logic             issue_start;
  logic             issue_direct;
  logic             issue_parked;
  logic             issue_go;
  logic             issue_ready;

  // Parked PRBs: exponent and mantissas
  logic [1:0][IQ_W+3:0] park;
  logic [1:0]           park_count;
  logic                 park_wr;
  logic                 park_rd;
  logic                 park_push;

  // Slot map word of the PRB being handed over
  logic [3:0]  prb_number;
  logic [2:0]  group_entry;
  logic [1:0]  group_word;
  logic        map_valid;
  logic [1:0]  map_index;
  logic [29:0] map_word;
  logic        slot_valid;
  logic [9:0]  slot_value;
  logic        map_wait;
  logic        map_hit;
  logic        map_prefetch;
  logic        map_start;
  logic [1:0]  map_target;
  logic [5:0]  chunk;

  assign map_hit      = map_valid && (map_index == group_word);
  assign map_prefetch = slot_valid && (issue_left >= 9'd2) && (prb_number == 4'hF) && (group_entry == 3'd4)
                        && !(map_valid && map_index == group_word + 2'd1);
  assign map_target   = slot_valid ? group_word + 2'd1 : group_word;
  assign map_start    = issuing && add_mode && !sm_pending && !map_wait && (issue_left != 9'd0)
                        && ((!slot_valid && !map_hit) || map_prefetch);
  always_comb begin
    case (group_entry)
      3'd0:    chunk = map_word[5:0];
      3'd1:    chunk = map_word[11:6];
      3'd2:    chunk = map_word[17:12];
      3'd3:    chunk = map_word[23:18];
      default: chunk = map_word[29:24];
    endcase
  end

  // Context list of the frame
  logic [LIST_SIZE-1:0][CTX_W-1:0] list_ctx;
  logic [LIST_SIZE-1:0][1:0]       list_gen;
  logic [LIST_SIZE-1:0][8:0]       list_prbs;
  logic [5:0]                      list_count;
  logic [LIST_SIZE-1:0]            list_used;
  logic [LIST_SIZE-1:0]            list_tail;
  logic [LIST_SIZE-1:0]            list_select;
  logic [8:0]                      list_total;
  logic                            list_ready;
  logic                            list_pending;
  logic                            list_lookup;
  logic                            list_write;
  logic                            list_idle;
  logic                            lookup_hit;
  logic [1:0]                      lookup_half;
  logic [LIST_SIZE-1:0]            lookup_match;
  logic [CTX_W-1:0]                pending_ctx;
  logic [1:0]                      pending_gen;
  logic [LIST_SIZE-1:0]            list_hit;
  logic [8:0]                      match_prbs;

  assign list_idle = !list_pending && !list_lookup;

  // Compare the pending context with every used entry
  always_comb begin
    for (int i = 0; i < LIST_SIZE; i++) begin
      list_hit[i] = list_used[i] && (list_ctx[i] == pending_ctx) && (list_gen[i] == pending_gen);
    end
  end

  assign lookup_hit = |lookup_half;

  // Read the matching entry, which is unique
  always_comb begin
    match_prbs = '0;
    for (int i = 0; i < LIST_SIZE; i++) begin
      match_prbs = match_prbs | (lookup_match[i] ? list_prbs[i] : 9'd0);
    end
  end

  // Room for a finished PRB
  // A PRB goes straight to the PRB register when its section is the only
  // one open, its result is in and nothing is parked; otherwise it is parked,
  // so a free parking place is room enough. A skipped section's PRB waits
  // while PRBs of a dropped section are parked, so that one drop is counted
  // a cycle.
  logic       prb_room;
  logic       prb_cross;
  logic       prb_done;
  logic [1:0] prb_take;
  logic       walk_room;

  assign walk_room = (park_count == 2'd0) && issuing && !sec_valid[1] && issue_ready;
  assign prb_room  = walk_skip ? !((park_count != 2'd0) && !add_mode) : (park_count != 2'd2);
  assign prb_cross = (prbs_left >= 9'd2) && (units_left >= 13'd8);

  // Leave eb_hold out of the take, it gates only what outlives the frame
  // Under hold the queue is cleared and the frame abandoned, so the units and
  // counts that move then are never read. The PRB valid, the list count and the
  // events still wait for the end of hold.
  always_comb begin
    prb_take = 2'd0;
    prb_done = 1'b0;
    if (unit_index == 3'd6) begin
      if (prb_room && queue_count != 3'd0) begin
        prb_done = 1'b1;
        prb_take = (prb_cross && queue_count >= 3'd2) ? 2'd2 : 2'd1;
      end
    end else if (unit_index == 3'd5) begin
      if (queue_count >= 3'd2 && prb_room) begin
        prb_done = 1'b1;
        prb_take = 2'd2;
      end else if (queue_count != 3'd0) begin
        prb_take = 2'd1;
      end
    end else begin
      prb_take = (queue_count >= 3'd2) ? 2'd2 : 2'(queue_count);
    end
  end

  // Section results and abort conditions
  logic prb_taken;
  logic section_end;
  logic hold_rise;
  logic in_frame;
  logic aborting;
  logic abort_done;
  logic drained;
  logic walk_prb;

  assign prb_taken   = prb_pending && prb_ready;
  assign section_end = (state == READ_PRB) && (unit_index == 3'd0) && (prbs_left == 9'd0 || units_left < 13'(PRB_UNITS));
  assign hold_rise   = eb_hold && !hold_seen;
  assign in_frame    = (state != READ_DESC) && (state != READ_COMMIT) && (state != READ_ABORT);
  assign aborting    = (state == READ_ABORT);
  assign drained     = !sec_valid[0] && list_idle && !list_write;
  assign abort_done  = aborting && !hdr_pending && !prb_pending && !sm_pending && !map_wait && drained;
  assign abort_next  = (eb_hold && in_frame) || (aborting && !abort_done);
  assign flush       = eb_hold;
  assign walk_prb    = (state == READ_PRB) && prb_done && !section_end;

  // Walk the byte stream
  // The status waits until every section of the frame is handed over, so
  // that the commits carry the final counts.
  logic status_seen;

  assign status_seen = (state == READ_HEADER) && (units_left == 13'd0) && drained
                       && (queue_count >= (units_odd ? 3'd1 : 3'd2));

  // Commit handshake
  logic cm_take;

  assign cm_take = cm_valid && cm_ready;

  // Enter the commit state with a list to send
  logic entering_commit;

  assign entering_commit = (list_count != 6'd0) && ((status_seen && !eb_hold) || abort_done);

  // Take a section header only once the previous one is taken, since it
  // reloads the header register
  always_comb begin
    pop = 2'd0;
    case (state)
      READ_DESC: begin
        if (queue_count >= 3'd2) begin
          pop = 2'd2;
        end
      end
      READ_HEADER: begin
        if (status_seen) begin
          pop = units_odd ? 2'd1 : 2'd2;
        end else if (units_left != 13'd0 && queue_count != 3'd0 && !hdr_pending) begin
          pop = 2'd1;
        end
      end
      READ_PRB: begin
        if (!section_end) begin
          pop = prb_take;
        end
      end
      READ_TRAIL: begin
        if (units_left >= 13'd2 && queue_count >= 3'd2) begin
          pop = 2'd2;
        end else if (units_left != 13'd0 && queue_count != 3'd0) begin
          pop = 2'd1;
        end
      end
      default: begin
      end
    endcase
  end

  // Request a section while an entry is free
  assign sec_push = (state == READ_REQUEST) && !hdr_pending && !sec_valid[1] && !eb_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= READ_DESC;
      hold_seen     <= 1'b0;
      units_left    <= '0;
      section_count <= '0;
      frame_good    <= 1'b0;
      walk_skip     <= 1'b0;
      prbs_left     <= '0;
      unit_index    <= '0;
      hdr_valid     <= 1'b0;
      hdr_pending   <= 1'b0;
    end else begin
      hold_seen <= eb_hold;

      if ((state == READ_HEADER || state == READ_PRB || state == READ_TRAIL) && pop != 2'd0) begin
        units_left <= units_left - 13'(pop);
      end

      if (hdr_pending && hdr_ready) begin
        hdr_valid   <= 1'b0;
        hdr_pending <= 1'b0;
      end

      case (state)
        READ_DESC: begin
          if (pop == 2'd2 && !eb_hold) begin
            descriptor    <= {head0, head1[31:13]};
            units_odd     <= head1[0];
            units_left    <= head1[12:0];
            section_count <= '0;
            state         <= READ_HEADER;
          end
        end

        READ_HEADER: begin
          if (status_seen) begin
            frame_good <= head0[31];
            state      <= (list_count != 6'd0) ? READ_COMMIT : READ_DESC;
          end else if (pop == 2'd1) begin
            section_word  <= head0;
            section_count <= (section_count == 6'h3F) ? section_count : section_count + 6'd1;
            state         <= READ_CHECK;
          end
        end

        READ_CHECK: begin
          if (sec_skip) begin
            walk_skip  <= 1'b1;
            prbs_left  <= sec_num;
            unit_index <= '0;
            state      <= READ_PRB;
          end else if (sec_fits) begin
            prbs_left <= sec_num;
            state     <= READ_REQUEST;
          end else begin
            state <= READ_FIT;
          end
        end

        READ_FIT: begin
          if (fit_count == 9'd0) begin
            state <= READ_TRAIL;
          end else begin
            prbs_left <= fit_count;
            state     <= READ_REQUEST;
          end
        end

        READ_REQUEST: begin
          if (sec_push) begin
            hdr_valid   <= 1'b1;
            hdr_pending <= 1'b1;
            walk_skip   <= 1'b0;
            unit_index  <= '0;
            state       <= READ_PRB;
          end
        end

        READ_PRB: begin
          if (section_end) begin
            state <= (prbs_left == 9'd0) ? READ_HEADER : READ_TRAIL;
          end else begin
            if (prb_done) begin
              prbs_left <= prbs_left - 9'd1;
            end
            unit_index <= (prb_done && prb_take == 2'd2 && unit_index == 3'd6) ? 3'd1
                          : prb_done ? 3'd0
                          : unit_index + 3'(prb_take);
          end
        end

        READ_TRAIL: begin
          if (units_left == 13'd0) begin
            state <= READ_HEADER;
          end
        end

        READ_COMMIT: begin
          if (list_count == 6'd0 || (list_count == 6'd1 && cm_take)) begin
            state <= READ_DESC;
          end
        end

        READ_ABORT: begin
          if (abort_done) begin
            frame_good <= 1'b0;
            state      <= (list_count != 6'd0) ? READ_COMMIT : READ_DESC;
          end
        end

        default: begin
          state <= READ_DESC;
        end
      endcase

      // Abandon the frame when the buffer enters hold
      if (eb_hold && in_frame) begin
        state <= READ_ABORT;
      end
    end
  end

  // Header request
  // Load the key in every check, since no request is open then
  always_ff @(posedge clk) begin
    if (state == READ_CHECK) begin
      hdr.eaxc       <= descriptor[63:48];
      hdr.frame      <= descriptor[47:40];
      hdr.subframe   <= descriptor[39:36];
      hdr.slot       <= descriptor[35:33];
      hdr.symbol     <= descriptor[32:29];
      hdr.section_id <= section_word[31:20];
      hdr.start_prb  <= sec_start[8:0];
      hdr.num_prb    <= sec_num;
      hdr.stamp      <= descriptor[28:13];
    end
    if (state == READ_FIT) begin
      hdr.num_prb <= fit_count;
    end
  end

  // Keep the requested sections and their results
  logic result_slot;

  assign result_slot = sec_valid[0] && sec_res[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sec_valid <= '0;
      sec_res   <= '0;
      sec_admit <= '0;
      sec_ctx   <= '0;
      sec_gen   <= '0;
      sec_first <= '0;
      sec_group <= '0;
      sec_prbs  <= '0;
    end else begin
      logic [1:0]             valid_next;
      logic [1:0]             res_next;
      logic [1:0]             admit_next;
      logic [1:0][CTX_W-1:0]  ctx_next;
      logic [1:0][1:0]        gen_next;
      logic [1:0][3:0]        first_next;
      logic [1:0][4:0]        group_next;
      logic [1:0][8:0]        prbs_next;

      valid_next = sec_valid;
      res_next   = sec_res;
      admit_next = sec_admit;
      ctx_next   = sec_ctx;
      gen_next   = sec_gen;
      first_next = sec_first;
      group_next = sec_group;
      prbs_next  = sec_prbs;

      if (sec_push) begin
        valid_next[sec_valid[0]] = 1'b1;
        res_next[sec_valid[0]]   = 1'b0;
        first_next[sec_valid[0]] = hdr.start_prb[3:0];
        group_next[sec_valid[0]] = group_of(hdr.start_prb[8:4]);
        prbs_next[sec_valid[0]]  = prbs_left;
      end
      if (res_valid) begin
        res_next[result_slot]   = 1'b1;
        admit_next[result_slot] = res.admit;
        ctx_next[result_slot]   = res.ctx;
        gen_next[result_slot]   = res.gen;
      end

      // Shift the younger entry down as the oldest leaves
      if (sec_pop) begin
        sec_valid <= {1'b0, valid_next[1]};
        sec_res   <= {1'b0, res_next[1]};
        sec_admit <= {1'b0, admit_next[1]};
        sec_ctx   <= {CTX_W'(0), ctx_next[1]};
        sec_gen   <= {2'd0, gen_next[1]};
        sec_first <= {4'd0, first_next[1]};
        sec_group <= {5'd0, group_next[1]};
        sec_prbs  <= {9'd0, prbs_next[1]};
      end else begin
        sec_valid <= valid_next;
        sec_res   <= res_next;
        sec_admit <= admit_next;
        sec_ctx   <= ctx_next;
        sec_gen   <= gen_next;
        sec_first <= first_next;
        sec_group <= group_next;
        sec_prbs  <= prbs_next;
      end
    end
  end

  // Start handing over the oldest section once its result is in
  // The kept slot map word is discarded at every start, because another
  // port's header may have added chunks to it since.
  assign issue_start = !issuing && sec_valid[0] && sec_res[0] && list_idle && !sm_pending && !map_wait;

  // Hand over one PRB, from the walk or from the parking
  assign issue_ready  = !add_mode || (slot_valid && list_ready && !prb_pending);
  assign issue_direct = walk_prb && !walk_skip && walk_room;
  assign issue_parked = (park_count != 2'd0) && issuing && issue_ready && !eb_hold && !aborting;
  assign issue_go     = issue_direct || issue_parked;
  assign park_push    = walk_prb && !walk_skip && !walk_room;

  // Leave the oldest entry after its last PRB, or at once in an abort
  assign sec_pop = issuing && ((add_mode && prb_taken && prb.last)
                               || (!add_mode && issue_go && issue_left == 9'd1)
                               || (aborting && !prb_pending));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing    <= 1'b0;
      add_mode   <= 1'b0;
      issue_left <= '0;
    end else begin
      if (issue_start) begin
        issuing    <= 1'b1;
        add_mode   <= sec_admit[0];
        issue_left <= sec_prbs[0];
      end else if (issue_go) begin
        issue_left <= issue_left - 9'd1;
      end
      if (sec_pop) begin
        issuing <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_start) begin
      section_ctx <= sec_ctx[0];
    end
  end

  // PRB assembly, unit 0 without its reserved bits
  logic [PRB_UNITS-2:1][31:0] assembly_high;
  logic [27:0]                unit0;
  logic [PRB_UNITS-2:0][31:0] assembly;
  logic [31:0]                unit5;
  logic [31:0]                unit6;

  assign assembly = {assembly_high, 4'd0, unit0};
  assign unit5    = (unit_index == 3'd5) ? head0 : assembly[5];
  assign unit6    = (unit_index == 3'd6) ? head0 : head1;

  // Park the PRBs that cannot go straight on, two deep
  logic [IQ_W+3:0] walk_data;

  assign walk_data = {assembly[0][27:24], assembly[0][23:0], assembly[1], assembly[2], assembly[3],
                      assembly[4], unit5, unit6};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      park_count <= '0;
      park_wr    <= 1'b0;
      park_rd    <= 1'b0;
    end else if (eb_hold || aborting) begin
      park_count <= '0;
      park_wr    <= 1'b0;
      park_rd    <= 1'b0;
    end else begin
      if (park_push) begin
        park_wr <= !park_wr;
      end
      if (issue_parked) begin
        park_rd <= !park_rd;
      end
      park_count <= park_count + 2'(park_push) - 2'(issue_parked);
    end
  end

  // Load every free place in every cycle, so that the finished PRB is
  // captured without the walk's late take in the enable
  logic [1:0] park_free;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      park_free[k] = (park_count == 2'd0) || ((park_count == 2'd1) && (park_rd != 1'(k)));
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (park_free[k]) begin
        park[k] <= walk_data;
      end
    end
  end

  // Slot of the PRB being handed over
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_valid  <= 1'b0;
      slot_valid <= 1'b0;
      sm_req     <= 1'b0;
      sm_pending <= 1'b0;
      map_wait   <= 1'b0;
    end else begin
      if (sm_rvalid && map_wait) begin
        map_valid <= 1'b1;
        map_index <= sm_addr[1:0];
        map_word  <= sm_rdata[29:0];
        map_wait  <= 1'b0;
      end

      if (map_start) begin
        sm_req     <= 1'b1;
        sm_pending <= 1'b1;
        sm_addr    <= {section_ctx, map_target};
      end
      if (sm_pending && sm_gnt) begin
        sm_req     <= 1'b0;
        sm_pending <= 1'b0;
        map_wait   <= 1'b1;
      end

      if (issue_start) begin
        map_valid   <= 1'b0;
        prb_number  <= sec_first[0];
        group_entry <= sec_group[0][2:0];
        group_word  <= sec_group[0][4:3];
        slot_valid  <= 1'b0;
      end else if (issue_go) begin
        prb_number <= prb_number + 4'd1;
        slot_valid <= 1'b0;
        if (prb_number == 4'hF) begin
          group_entry <= (group_entry == 3'd4) ? 3'd0 : group_entry + 3'd1;
          group_word  <= (group_entry == 3'd4) ? group_word + 2'd1 : group_word;
        end
      end else if (!slot_valid && map_hit) begin
        slot_valid <= 1'b1;
      end
    end
  end

  // Load the slot whenever it is not valid, since it is read only once valid
  always_ff @(posedge clk) begin
    if (!slot_valid && map_hit) begin
      slot_value <= {chunk, prb_number};
    end
  end

  // Split a group number into its slot map word and entry
  function automatic logic [4:0] group_of(logic [4:0] group);
    logic [1:0] word;
    logic [2:0] entry;
    word  = (group >= 5'd15) ? 2'd3 : (group >= 5'd10) ? 2'd2 : (group >= 5'd5) ? 2'd1 : 2'd0;
    entry = 3'(group - 5'(word) * 5'd5);
    return {word, entry};
  endfunction

  logic prb_counted;

  assign prb_counted = issue_go && add_mode && !eb_hold;

  // Write the units at and after the unit index without waiting for the take
  // A unit written before it is taken is written again when it is taken, and the
  // PRB register reads only units below the index. Unit 0 of the next PRB is the
  // exception, because the finished PRB still reads unit 0 in that cycle.
  always_ff @(posedge clk) begin
    if (state == READ_PRB) begin
      for (int k = 1; k < PRB_UNITS - 1; k++) begin
        if (unit_index == 3'(k)) begin
          assembly_high[k] <= head0;
        end else if (unit_index == 3'(k - 1)) begin
          assembly_high[k] <= head1;
        end
      end
      if (unit_index == 3'd0) begin
        unit0 <= head0[27:0];
      end else if (unit_index == 3'd6 && prb_done && prb_take == 2'd2) begin
        unit0 <= head1[27:0];
      end
    end
  end

  // Track the PRB register in the output valid and its local copy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prb_valid   <= 1'b0;
      prb_pending <= 1'b0;
    end else begin
      if (prb_taken) begin
        prb_valid   <= 1'b0;
        prb_pending <= 1'b0;
      end
      if (prb_counted) begin
        prb_valid   <= 1'b1;
        prb_pending <= 1'b1;
      end
    end
  end

  // Load the PRB register in every cycle that it is free
  // The load enable is then a register, and the PRB completed in a cycle is the
  // one captured at its end. A parked PRB goes first, since a PRB goes
  // straight on only while nothing is parked.
  always_ff @(posedge clk) begin
    if (!prb_pending) begin
      prb.ctx  <= section_ctx;
      prb.slot <= slot_value;
      prb.last <= (issue_left == 9'd1);
      if (park_count != 2'd0) begin
        {prb.exponent, prb.iq} <= park[park_rd];
      end else begin
        {prb.exponent, prb.iq} <= walk_data;
      end
    end
  end

  // Admitted sections
  assign busy[0]     = sec_valid[0] && sec_res[0] && sec_admit[0];
  assign busy[1]     = sec_valid[1] && sec_res[1] && sec_admit[1];
  assign busy_ctx[0] = sec_ctx[0];
  assign busy_ctx[1] = sec_ctx[1];

  // Add each admitted context to the list once, as its section starts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_count   <= '0;
      list_used    <= '0;
      list_tail    <= LIST_SIZE'(1);
      list_ready   <= 1'b0;
      list_pending <= 1'b0;
      list_lookup  <= 1'b0;
      list_write   <= 1'b0;
    end else begin
      if (issue_start && sec_admit[0]) begin
        list_pending <= 1'b1;
        list_ready   <= 1'b0;
      end

      // Compare in one cycle, read the count in the next
      if (list_pending) begin
        list_pending <= 1'b0;
        list_lookup  <= 1'b1;
      end

      if (list_lookup) begin
        list_lookup <= 1'b0;
        list_ready  <= 1'b1;
        if (!lookup_hit) begin
          list_count <= list_count + 6'd1;
          list_used  <= {list_used[LIST_SIZE-2:0], 1'b1};
          list_tail  <= {list_tail[LIST_SIZE-2:0], 1'b0};
        end
      end

      list_write <= prb_counted;

      // Empty the list with the last commit
      if (cm_take) begin
        list_count <= list_count - 6'd1;
        if (list_count == 6'd1) begin
          list_used <= '0;
          list_tail <= LIST_SIZE'(1);
        end
      end
    end
  end

  // Register the comparison
  always_ff @(posedge clk) begin
    if (issue_start) begin
      pending_ctx <= sec_ctx[0];
      pending_gen <= sec_gen[0];
    end
    if (list_pending) begin
      lookup_half  <= {|list_hit[LIST_SIZE-1:LIST_SIZE/2], |list_hit[LIST_SIZE/2-1:0]};
      lookup_match <= list_hit;
    end
  end

  // Select the entry of the section and count its PRBs
  always_ff @(posedge clk) begin
    if (list_lookup) begin
      list_select <= lookup_hit ? lookup_match : list_tail;
      list_total  <= lookup_hit ? match_prbs : 9'd0;
    end else if (prb_counted && list_total != 9'h1FF) begin
      list_total <= list_total + 9'd1;
    end
  end

  // Write list entries, the PRB count one cycle after it moves
  always_ff @(posedge clk) begin
    for (int i = 0; i < LIST_SIZE; i++) begin
      if (list_lookup && !lookup_hit && list_tail[i]) begin
        list_ctx[i]  <= pending_ctx;
        list_gen[i]  <= pending_gen;
        list_prbs[i] <= '0;
      end else if (list_write && list_select[i]) begin
        list_prbs[i] <= list_total;
      end
    end
  end

  // Load each commit from the list at the commit index
  // The list stays in place, so cm_ready reaches only the commit register.
  logic [4:0] commit_index;

  always_ff @(posedge clk) begin
    if (entering_commit) begin
      cm.ctx       <= list_ctx[0];
      cm.gen       <= list_gen[0];
      cm.prbs      <= list_prbs[0];
      commit_index <= 5'd1;
    end else if (cm_take) begin
      cm.ctx       <= list_ctx[commit_index];
      cm.gen       <= list_gen[commit_index];
      cm.prbs      <= list_prbs[commit_index];
      commit_index <= commit_index + 5'd1;
    end
  end

  // Raise the commit with the list entry at its head
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cm_valid <= 1'b0;
    end else if (state == READ_COMMIT) begin
      cm_valid <= (list_count > (cm_take ? 6'd1 : 6'd0));
    end else begin
      cm_valid <= entering_commit;
    end
  end

  assign cm.good = frame_good;

  // Count events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events <= '0;
    end else begin
      events                      <= '0;
      events.frame_good           <= status_seen && head0[31];
      events.frame_bad            <= status_seen && !head0[31];
      events.dropped_overflow     <= status_seen ? head0[23:16] : 8'd0;
      events.dropped_malformed    <= status_seen ? head0[15:8] : 8'd0;
      events.dropped_invalid_time <= status_seen ? head0[7:0] : 8'd0;
      events.frame_truncated      <= hold_rise && (in_frame || queue_count != 3'd0);
      events.section_skipped      <= (state == READ_CHECK) && sec_skip;
      events.prb_dropped          <= ((walk_prb && walk_skip) || (issue_go && !add_mode)) && !eb_hold;
      events.prb_combined         <= prb_counted;
    end
  end

endmodule
