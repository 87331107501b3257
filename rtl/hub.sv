// Hub: time base, match pipeline, window table and allocation

module hub
  import ul_cwm_pkg::*;
#(
  parameter int CTX_ENTRIES = 48
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  output logic                    init_done,

  // Configuration and time
  input  cfg_t                    cfg,
  input  logic                    epoch_load,
  input  logic [15:0]             epoch_count,
  input  logic [29:0]             epoch_time,
  output logic                    epoch_error,
  input  logic [15:0]             tod_time,
  input  logic                    tod_valid,
  output logic [TIME_W-1:0]       now,
  output logic                    time_valid,

  // Section headers from the port readers
  input  logic [PORTS-1:0]        hdr_valid,
  input  hdr_req_t [PORTS-1:0]    hdr,
  output logic [PORTS-1:0]        hdr_ready,
  output logic [PORTS-1:0]        res_valid,
  output hdr_res_t [PORTS-1:0]    res,

  // Slot map reads: port readers 0-3, release engine 4
  input  logic [PORTS:0]          sm_req,
  input  logic [PORTS:0][7:0]     sm_addr,
  output logic [PORTS:0]          sm_gnt,
  output logic [PORTS:0]          sm_rvalid,
  output logic [31:0]             sm_rdata,

  // Frame status commits
  input  logic [PORTS-1:0]        cm_valid,
  input  commit_t [PORTS-1:0]     cm,
  output logic [PORTS-1:0]        cm_ready,

  // Sections being read
  input  logic [2*PORTS-1:0]      rd_busy,
  input  logic [2*PORTS-1:0][CTX_W-1:0] rd_busy_ctx,

  // Release engine
  output logic                    rel_valid,
  output release_t                rel,
  input  logic                    rel_ready,
  input  logic                    chunk_free_valid,
  input  logic [5:0]              chunk_free,
  input  logic                    rel_done_valid,
  input  logic [CTX_W-1:0]        rel_done_ctx,

  // Arrival statistics
  output logic                    lat_valid,
  output logic [1:0]              lat_port,
  output logic [15:0]             lat_value,
  input  logic [PORTS-1:0][15:0]  offsets,

  // Stream table access from configuration
  input  logic                    st_valid,
  input  logic                    st_write,
  input  logic [6:0]              st_stream,
  input  logic [31:0]             st_wdata,
  output logic                    st_ready,
  output logic                    st_rvalid,
  output logic [63:0]             st_rdata,

  output hub_events_t             events,

  // Slot map SRAM
  output logic                    slotmap_ce,
  output logic                    slotmap_we,
  output logic [7:0]              slotmap_addr,
  output logic [31:0]             slotmap_wdata,
  input  logic [31:0]             slotmap_rdata,

  // Credit SRAM
  output logic                    credit_ce,
  output logic                    credit_we,
  output logic [6:0]              credit_addr,
  output logic [63:0]             credit_wdata,
  input  logic [63:0]             credit_rdata
);

  localparam int KEY_W = 47;

  // Sweep the slot map and the stream table after reset
  logic [8:0] sweep_count;
  logic       sweep_en;

  assign sweep_en = !sweep_count[8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_count <= '0;
      init_done   <= 1'b0;
    end else begin
      if (sweep_en) begin
        sweep_count <= sweep_count + 9'd1;
      end
      init_done <= sweep_count[8];
    end
  end

  // Register the configuration and the epoch pair at the hub's input
  // Both come from the north edge. The load pulse moves with its pair, and
  // the configuration holds for many cycles after each write.
  logic        cfg_enable_q;
  logic [1:0]  numerology_q;
  logic [15:0] deadline_base_q;
  logic [15:0] early_limit_q;
  logic [15:0] corr_horizon_q;
  logic        epoch_load_q;
  logic [15:0] epoch_count_q;
  logic [29:0] epoch_time_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_enable_q    <= 1'b0;
      numerology_q    <= '0;
      deadline_base_q <= '0;
      early_limit_q   <= '0;
      corr_horizon_q  <= '0;
      epoch_load_q    <= 1'b0;
      epoch_count_q   <= '0;
      epoch_time_q    <= '0;
    end else begin
      cfg_enable_q    <= cfg.enable;
      numerology_q    <= cfg.numerology;
      deadline_base_q <= cfg.deadline_base;
      early_limit_q   <= cfg.early_limit;
      corr_horizon_q  <= cfg.corr_horizon;
      epoch_load_q    <= epoch_load;
      epoch_count_q   <= epoch_count;
      epoch_time_q    <= epoch_time;
    end
  end

  // Time base
  logic [15:0] now_count;

  hub_time_base u_time_base (
    .clk         (clk),
    .rst_n       (rst_n),
    .tod_time    (tod_time),
    .tod_valid   (tod_valid),
    .epoch_load  (epoch_load_q),
    .epoch_count (epoch_count_q),
    .epoch_time  (epoch_time_q),
    .epoch_error (epoch_error),
    .now         (now),
    .now_count   (now_count),
    .time_valid  (time_valid)
  );

  // Stream table
  logic        mr_ready;
  logic        mr_valid;
  logic [6:0]  mr_stream;
  logic        rs_valid;
  logic [6:0]  rs_stream;
  logic [4:0]  rs_count;
  logic        rs_ack;
  logic        rs_done;
  logic        rs_ok;
  logic        ret_valid;
  logic [6:0]  ret_stream;
  logic [4:0]  ret_count;

  stream_table u_stream_table (
    .clk          (clk),
    .rst_n        (rst_n),
    .sweep_en     (sweep_en && !sweep_count[7]),
    .sweep_addr   (sweep_count[6:0]),
    .init_done    (init_done),
    .mr_ready     (mr_ready),
    .mr_valid     (mr_valid),
    .mr_stream    (mr_stream),
    .rs_valid     (rs_valid),
    .rs_stream    (rs_stream),
    .rs_count     (rs_count),
    .rs_ack       (rs_ack),
    .rs_done      (rs_done),
    .rs_ok        (rs_ok),
    .ret_valid    (ret_valid),
    .ret_stream   (ret_stream),
    .ret_count    (ret_count),
    .st_valid     (st_valid),
    .st_write     (st_write),
    .st_stream    (st_stream),
    .st_wdata     (st_wdata),
    .st_ready     (st_ready),
    .st_rvalid    (st_rvalid),
    .st_rdata     (st_rdata),
    .credit_ce    (credit_ce),
    .credit_we    (credit_we),
    .credit_addr  (credit_addr),
    .credit_wdata (credit_wdata),
    .credit_rdata (credit_rdata)
  );

  // Slot map port
  logic        int_valid;
  logic        int_write;
  logic [7:0]  int_addr;
  logic [31:0] int_wdata;

  slotmap_port u_slotmap_port (
    .clk           (clk),
    .rst_n         (rst_n),
    .sweep_en      (sweep_en),
    .sweep_addr    (sweep_count[7:0]),
    .init_done     (init_done),
    .int_valid     (int_valid),
    .int_write     (int_write),
    .int_addr      (int_addr),
    .int_wdata     (int_wdata),
    .sm_req        (sm_req),
    .sm_addr       (sm_addr),
    .sm_gnt        (sm_gnt),
    .sm_rvalid     (sm_rvalid),
    .sm_rdata      (sm_rdata),
    .slotmap_ce    (slotmap_ce),
    .slotmap_we    (slotmap_we),
    .slotmap_addr  (slotmap_addr),
    .slotmap_wdata (slotmap_wdata),
    .slotmap_rdata (slotmap_rdata)
  );

  // Free chunks
  logic       chunk_take;
  logic       chunk_cand_valid;
  logic [5:0] chunk_cand_idx;
  logic [6:0] chunk_free_count;

  chunk_alloc u_chunk_alloc (
    .clk        (clk),
    .rst_n      (rst_n),
    .take       (chunk_take),
    .cand_valid (chunk_cand_valid),
    .cand_idx   (chunk_cand_idx),
    .free_count (chunk_free_count),
    .ret_valid  (chunk_free_valid),
    .ret_chunk  (chunk_free)
  );

  // Register the window offsets at the hub's input
  // They change once an epoch, so the extra cycle is never seen.
  logic [PORTS-1:0][15:0] offsets_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offsets_q <= '0;
    end else begin
      offsets_q <= offsets;
    end
  end

  // Match pipeline
  logic                    cmp_load;
  logic [KEY_W-1:0]        cmp_next;
  logic                    c_move;
  logic                    e_move;
  logic                    l_move;
  logic                    d_finish;
  logic                    e_valid;
  logic                    l_valid;
  logic                    same_c;
  logic                    same_e;
  logic                    same_l;
  logic                    open_any;
  logic [CTX_W-1:0]        open_idx;
  logic [1:0]              open_gen;
  logic [GROUPS-1:0]       open_chunk_valid;
  logic [8:0]              open_lo;
  logic [8:0]              open_hi;
  logic [TIME_W-1:0]       closed_deadline;
  logic                    l_closed_any;
  logic                    free_any;
  logic [CTX_W-1:0]        free_idx;
  logic [1:0]              free_gen;
  logic                    wr_en;
  logic                    wr_new;
  logic                    wr_correction;
  logic [CTX_W-1:0]        wr_idx;
  logic [KEY_W-1:0]        wr_key;
  logic [TIME_W-1:0]       wr_deadline;
  logic [8:0]              wr_s;
  logic [PORTS-1:0]        wr_expected;
  logic [PORTS-1:0]        wr_port;
  logic [8:0]              wr_lo;
  logic [8:0]              wr_hi;
  logic [GROUPS-1:0]       wr_chunk_valid;
  hub_events_t             match_events;
  logic                    stale_commit;

  hub_match #(
    .KEY_W (KEY_W)
  ) u_match (
    .clk              (clk),
    .rst_n            (rst_n),
    .init_done        (init_done),
    .cfg_enable       (cfg_enable_q),
    .numerology       (numerology_q),
    .deadline_base    (deadline_base_q),
    .early_limit      (early_limit_q),
    .corr_horizon     (corr_horizon_q),
    .now              (now),
    .now_count        (now_count),
    .time_valid       (time_valid),
    .offsets          (offsets_q),
    .hdr_valid        (hdr_valid),
    .hdr              (hdr),
    .hdr_ready        (hdr_ready),
    .res_valid        (res_valid),
    .res              (res),
    .mr_ready         (mr_ready),
    .mr_valid         (mr_valid),
    .mr_stream        (mr_stream),
    .stream_word      (credit_rdata[13:0]),
    .rs_valid         (rs_valid),
    .rs_stream        (rs_stream),
    .rs_count         (rs_count),
    .rs_ack           (rs_ack),
    .rs_done          (rs_done),
    .rs_ok            (rs_ok),
    .cmp_load         (cmp_load),
    .cmp_next         (cmp_next),
    .c_move           (c_move),
    .e_move           (e_move),
    .l_move           (l_move),
    .d_finish         (d_finish),
    .e_valid          (e_valid),
    .l_valid          (l_valid),
    .same_c           (same_c),
    .same_e           (same_e),
    .same_l           (same_l),
    .open_any         (open_any),
    .open_idx         (open_idx),
    .open_gen         (open_gen),
    .open_chunk_valid (open_chunk_valid),
    .open_lo          (open_lo),
    .open_hi          (open_hi),
    .closed_deadline  (closed_deadline),
    .l_closed_any     (l_closed_any),
    .free_any         (free_any),
    .free_idx         (free_idx),
    .free_gen         (free_gen),
    .wr_en            (wr_en),
    .wr_new           (wr_new),
    .wr_correction    (wr_correction),
    .wr_idx           (wr_idx),
    .wr_key           (wr_key),
    .wr_deadline      (wr_deadline),
    .wr_s             (wr_s),
    .wr_expected      (wr_expected),
    .wr_port          (wr_port),
    .wr_lo            (wr_lo),
    .wr_hi            (wr_hi),
    .wr_chunk_valid   (wr_chunk_valid),
    .chunk_take       (chunk_take),
    .chunk_cand_valid (chunk_cand_valid),
    .chunk_cand_idx   (chunk_cand_idx),
    .chunk_free_count (chunk_free_count),
    .int_valid        (int_valid),
    .int_write        (int_write),
    .int_addr         (int_addr),
    .int_wdata        (int_wdata),
    .slotmap_rdata    (slotmap_rdata),
    .lat_valid        (lat_valid),
    .lat_port         (lat_port),
    .lat_value        (lat_value),
    .events           (match_events)
  );

  // Window table
  window_table #(
    .CTX_ENTRIES (CTX_ENTRIES),
    .KEY_W       (KEY_W)
  ) u_window_table (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .now              (now),
    .time_valid       (time_valid),
    .horizon          (corr_horizon_q),
    .cmp_load         (cmp_load),
    .cmp_next         (cmp_next),
    .c_move           (c_move),
    .e_move           (e_move),
    .l_move           (l_move),
    .d_finish         (d_finish),
    .e_valid          (e_valid),
    .l_valid          (l_valid),
    .same_c           (same_c),
    .same_e           (same_e),
    .same_l           (same_l),
    .open_any         (open_any),
    .open_idx         (open_idx),
    .open_gen         (open_gen),
    .open_chunk_valid (open_chunk_valid),
    .open_lo          (open_lo),
    .open_hi          (open_hi),
    .closed_deadline  (closed_deadline),
    .l_closed_any     (l_closed_any),
    .free_any         (free_any),
    .free_idx         (free_idx),
    .free_gen         (free_gen),
    .wr_en            (wr_en),
    .wr_new           (wr_new),
    .wr_correction    (wr_correction),
    .wr_idx           (wr_idx),
    .wr_key           (wr_key),
    .wr_deadline      (wr_deadline),
    .wr_s             (wr_s),
    .wr_expected      (wr_expected),
    .wr_port          (wr_port),
    .wr_lo            (wr_lo),
    .wr_hi            (wr_hi),
    .wr_chunk_valid   (wr_chunk_valid),
    .cm_valid         (cm_valid),
    .cm               (cm),
    .cm_ready         (cm_ready),
    .stale_commit     (stale_commit),
    .rd_busy          (rd_busy),
    .rd_busy_ctx      (rd_busy_ctx),
    .rel_valid        (rel_valid),
    .rel              (rel),
    .rel_ready        (rel_ready),
    .rel_done_valid   (rel_done_valid),
    .rel_done_ctx     (rel_done_ctx),
    .ret_valid        (ret_valid),
    .ret_stream       (ret_stream),
    .ret_count        (ret_count)
  );

  // Fields used by other units
  logic unused_cfg;

  assign unused_cfg = ^{cfg.hist_base, cfg.hist_shift, cfg.quantile, cfg.epoch_ticks,
                        cfg.offset_min, cfg.offset_max};

  // Events
  always_comb begin
    events              = match_events;
    events.stale_commit = stale_commit;
  end

endmodule
