// Release engine: slot reads, recompression, section packets

module release_engine
  import ul_cwm_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // Contexts to release
  input  logic          rel_valid,
  input  release_t      rel,
  output logic          rel_ready,
  output logic          chunk_free_valid,
  output logic [5:0]    chunk_free,
  output logic          rel_done_valid,
  output logic [CTX_W-1:0] rel_done_ctx,

  // Slot map reads
  output logic          sm_req,
  output logic [7:0]    sm_addr,
  input  logic          sm_gnt,
  input  logic          sm_rvalid,
  input  logic [31:0]   sm_rdata,

  // Bank operations
  output logic          rop_valid,
  output release_op_t   rop,
  input  logic          rop_ready,
  input  logic          rdat_valid,
  input  release_data_t rdat,

  // Section packets to the egress packer
  output logic          sec_valid,
  output logic [127:0]  sec_header,
  input  logic          sec_ready,
  output logic          pd_valid,
  output logic [223:0]  pd_data,
  output logic          pd_last,
  input  logic          pd_ready,

  output logic          section_sent,
  output logic          correction_sent,
  output logic          errored_sent,
  output logic          incomplete_sent
);

  // Records buffered after recompression, and records in flight before it
  localparam int RECORD_DEPTH = 5;
  localparam int CREDITS = RECORD_DEPTH + 2;
  localparam int RECORD_W = 225;
  localparam int COUNT_W = $clog2(CREDITS + 1);

  typedef enum logic [1:0] {
    IDLE,
    MAP,
    ISSUE
  } state_t;

  state_t                    state;
  logic                      gclk;
  logic                      active;
  logic                      header_pending;
  logic                      data_valid;
  logic [RECORD_DEPTH:0]     record_valid;

  // Gate the clock while no context is held
  clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (active || rel_valid || !rst_n),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // Context registers
  logic [CTX_W-1:0]          ctx;
  logic [8:0]                hi_prb;
  logic [GROUPS-1:0]         chunk_valid;
  logic [1:0]                word_last;
  logic                      take;

  assign rel_ready = (state == IDLE) && !header_pending;
  assign take      = rel_valid && rel_ready;

  // Slot map word of a group: g div 5
  function automatic logic [1:0] map_word(input logic [4:0] group);
    if (group >= 5'd15) begin
      return 2'd3;
    end else if (group >= 5'd10) begin
      return 2'd2;
    end else if (group >= 5'd5) begin
      return 2'd1;
    end
    return 2'd0;
  endfunction

  always_ff @(posedge gclk) begin
    if (take) begin
      ctx         <= rel.ctx;
      hi_prb      <= rel.hi_prb;
      chunk_valid <= rel.chunk_valid;
      word_last   <= map_word(rel.hi_prb[8:4]);
    end
  end

  // Build the header beat
  logic [127:16]             header;
  logic [8:0]                prb_count;

  assign prb_count = rel.hi_prb - rel.lo_prb + 9'd1;

  always_comb begin
    header          = '0;
    header[127:120] = rel.correction ? 8'h02 : 8'h01;
    header[112]     = rel.errored;
    header[113]     = rel.incomplete;
    header[111:96]  = rel.eaxc;
    header[95:88]   = rel.frame;
    header[87:84]   = rel.subframe;
    header[82:80]   = rel.slot;
    header[75:72]   = rel.symbol;
    header[71:60]   = rel.section_id;
    header[59:56]   = rel.arrived;
    header[55:40]   = 16'(rel.lo_prb);
    header[39:24]   = 16'(prb_count);
    header[19:16]   = rel.expected;
  end

  // Offer the header beat once the first record of the section is at the head
  // The packer then sends the header and the records back to back, so a section
  // never holds the egress while its slots are still being read. The records of a
  // section wait for its header, because the packer takes both through registers.
  logic                      header_sent;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      header_pending <= 1'b0;
    end else if (take) begin
      header_pending <= 1'b1;
    end else if (sec_ready && sec_valid) begin
      header_pending <= 1'b0;
    end
  end

  assign sec_valid = header_pending && record_valid[0] && !header_sent;

  // Hold the header without bytes 14-15, which the packer fills with the sequence number
  logic [127:16]             sec_header_high;

  always_ff @(posedge gclk) begin
    if (take) begin
      sec_header_high <= header;
    end
  end

  assign sec_header = {sec_header_high, 16'd0};

  // Count sent packets when the header beat is taken
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      section_sent    <= 1'b0;
      correction_sent <= 1'b0;
      errored_sent    <= 1'b0;
      incomplete_sent <= 1'b0;
    end else begin
      section_sent    <= sec_valid && sec_ready && !sec_header[121];
      correction_sent <= sec_valid && sec_ready && sec_header[121];
      errored_sent    <= sec_valid && sec_ready && sec_header[112];
      incomplete_sent <= sec_valid && sec_ready && sec_header[113];
    end
  end

  // Slot map reads, one word per request
  logic [1:0]                request_word;
  logic [1:0]                receive_word;
  logic [GROUPS*6-1:0]       chunks;
  logic                      map_received;

  assign sm_addr      = {ctx, request_word};
  assign map_received = sm_rvalid && (receive_word == word_last);

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      sm_req <= 1'b0;
    end else if (take) begin
      sm_req <= 1'b1;
    end else if (sm_gnt && request_word == word_last) begin
      sm_req <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (take) begin
      request_word <= map_word(rel.lo_prb[8:4]);
      receive_word <= map_word(rel.lo_prb[8:4]);
    end else begin
      if (sm_req && sm_gnt) begin
        request_word <= request_word + 2'd1;
      end
      if (sm_rvalid) begin
        receive_word <= receive_word + 2'd1;
      end
    end
  end

  // Group g's chunk sits at bits 6g, since word w holds groups 5w to 5w+4
  always_ff @(posedge gclk) begin
    for (int w = 0; w < 4; w++) begin
      if (sm_rvalid && receive_word == 2'(w)) begin
        for (int e = 0; e < 5; e++) begin
          if (5 * w + e < GROUPS) begin
            chunks[6*(5*w+e) +: 6] <= sm_rdata[6*e +: 6];
          end
        end
      end
    end
  end

  // Walk the PRBs from lo to hi
  logic [8:0]                prb_index;
  logic [4:0]                group;
  logic                      has_chunk;
  logic                      at_last;
  logic                      credit_ok;
  logic                      issue_op;
  logic                      issue_zero;
  logic [COUNT_W-1:0]        inflight;
  logic [COUNT_W-1:0]        outstanding;
  logic                      op_taken;
  logic                      record_taken;

  // Pad the group tables to 32 entries for the 5-bit group index
  logic [31:0]               valid_table;
  logic [32*6-1:0]           chunk_table;

  assign valid_table = 32'(chunk_valid);
  assign chunk_table = (32*6)'(chunks);
  assign group       = prb_index[8:4];
  assign has_chunk   = valid_table[group];
  assign at_last   = (prb_index == hi_prb);
  assign credit_ok = (inflight != COUNT_W'(CREDITS));
  assign op_taken  = rop_valid && rop_ready;

  // Issue an operation only when a record slot is free for its data
  // A PRB without a chunk is fed as zeros straight into the recompression, and only
  // once no operation is outstanding, so that it never meets returning data.
  assign issue_op   = (state == ISSUE) && has_chunk && credit_ok && (!rop_valid || rop_ready);
  assign issue_zero = (state == ISSUE) && !has_chunk && credit_ok && (outstanding == '0);

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (take) begin
            state <= MAP;
          end
        end
        MAP: begin
          if (map_received) begin
            state <= ISSUE;
          end
        end
        default: begin
          if ((issue_op || issue_zero) && at_last) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge gclk) begin
    if (take) begin
      prb_index <= rel.lo_prb;
    end else if (issue_op || issue_zero) begin
      prb_index <= prb_index + 9'd1;
    end
  end

  // Operation register
  logic                      rop_group_end;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      rop_valid <= 1'b0;
    end else if (issue_op) begin
      rop_valid <= 1'b1;
    end else if (rop_ready) begin
      rop_valid <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (issue_op) begin
      rop.ctx       <= ctx;
      rop.slot      <= {chunk_table[6*group +: 6], prb_index[3:0]};
      rop.last      <= at_last;
      rop_group_end <= at_last || (prb_index[3:0] == 4'hF);
    end
  end

  // Track operations without data yet, and records not yet sent
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      outstanding <= '0;
      inflight    <= '0;
    end else begin
      outstanding <= outstanding + COUNT_W'(issue_op) - COUNT_W'(data_valid);
      inflight    <= inflight + COUNT_W'(issue_op || issue_zero) - COUNT_W'(record_taken);
    end
  end

  // Return each chunk after its last operation is taken
  logic                      last_issued;
  logic [CTX_W-1:0]          last_ctx;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      chunk_free_valid <= 1'b0;
      last_issued      <= 1'b0;
      rel_done_valid   <= 1'b0;
    end else begin
      chunk_free_valid <= op_taken && rop_group_end;
      last_issued      <= (op_taken && rop.last) || (issue_zero && at_last);
      rel_done_valid   <= last_issued;
    end
  end

  always_ff @(posedge gclk) begin
    if (op_taken) begin
      chunk_free <= rop.slot[9:4];
    end
    if (op_taken && rop.last) begin
      last_ctx <= rop.ctx;
    end else if (issue_zero && at_last) begin
      last_ctx <= ctx;
    end
    if (last_issued) begin
      rel_done_ctx <= last_ctx;
    end
  end

  // Register the release data at the engine
  logic [SUMS_W-1:0]         data_sums;
  logic                      data_last;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= rdat_valid;
    end
  end

  always_ff @(posedge gclk) begin
    data_sums <= rdat.sums;
    data_last <= rdat.last;
  end

  // Recompress returned sums and zero PRBs in order
  logic                      pack_in_valid;
  logic [SUMS_W-1:0]         pack_in_sums;
  logic                      pack_in_last;
  logic                      pack_in_ready;
  logic                      pack_valid;
  logic [223:0]              pack_data;
  logic                      pack_last;
  logic                      pack_ready;

  assign pack_in_valid = data_valid || issue_zero;
  assign pack_in_sums  = data_valid ? data_sums : '0;
  assign pack_in_last  = data_valid ? data_last : at_last;

  recompress u_recompress (
    .clk       (gclk),
    .rst_n     (rst_n),
    .in_valid  (pack_in_valid),
    .in_sums   (pack_in_sums),
    .in_last   (pack_in_last),
    .in_ready  (pack_in_ready),
    .out_valid (pack_valid),
    .out_data  (pack_data),
    .out_last  (pack_last),
    .out_ready (pack_ready)
  );

  // Record queue, head at entry 0
  logic [RECORD_DEPTH:0][RECORD_W-1:0]    record;
  logic                                   record_push;

  assign record_valid[RECORD_DEPTH] = 1'b0;
  assign record[RECORD_DEPTH]       = '0;
  assign pack_ready   = !record_valid[RECORD_DEPTH-1];
  assign record_push  = pack_valid && pack_ready;
  assign record_taken = pd_valid && pd_ready;

  // Shift on a pop, and push behind the last valid entry
  for (genvar i = 0; i < RECORD_DEPTH; i++) begin : g_record
    logic load_next;
    logic load_push;

    assign load_next = record_taken && record_valid[i+1];
    if (i == 0) begin : g_head
      assign load_push = record_push && (record_taken ? !record_valid[1] : !record_valid[0]);
    end else begin : g_body
      assign load_push = record_push && (record_taken ? (record_valid[i] && !record_valid[i+1])
                                                      : (record_valid[i-1] && !record_valid[i]));
    end

    always_ff @(posedge gclk) begin
      if (!rst_n) begin
        record_valid[i] <= 1'b0;
      end else if (record_taken || load_push) begin
        record_valid[i] <= record_valid[i+1] || load_push;
      end
    end

    always_ff @(posedge gclk) begin
      if (load_next) begin
        record[i] <= record[i+1];
      end else if (load_push) begin
        record[i] <= {pack_last, pack_data};
      end
    end
  end

  // Track whether the section at the head has sent its header
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      header_sent <= 1'b0;
    end else if (sec_valid && sec_ready) begin
      header_sent <= 1'b1;
    end else if (record_taken && pd_last) begin
      header_sent <= 1'b0;
    end
  end

  assign pd_valid = record_valid[0] && header_sent;
  assign pd_data  = record[0][223:0];
  assign pd_last  = record[0][224];

  // Keep the clock running until every record and pulse has left
  assign active = (state != IDLE) || header_pending || (inflight != '0) || (outstanding != '0)
                  || chunk_free_valid || last_issued || rel_done_valid
                  || section_sent || correction_sent || errored_sent || incomplete_sent;

  // Credits keep room for every returning operation
  assert property (@(posedge clk) disable iff (!rst_n) pack_in_valid |-> pack_in_ready);
  assert property (@(posedge clk) disable iff (!rst_n) !(data_valid && issue_zero));

  // The header takes the contributing mask from the context
  logic unused_bits;
  assign unused_bits = ^{sm_rdata[31:30], rdat.mask};

endmodule
