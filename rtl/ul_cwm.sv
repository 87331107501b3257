// Uplink combining-window manager

module ul_cwm
  import ul_cwm_pkg::*;
#(
  parameter int CTX_ENTRIES = 12
) (
  // Core clock, configuration and O-DU egress
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [63:0]  cfg_data,
  input  logic         cfg_valid,
  input  logic         cfg_sop,
  input  logic         cfg_eop,
  input  logic [2:0]   cfg_mty,
  output logic         cfg_ready,
  output logic [127:0] odu_data,
  output logic         odu_valid,
  output logic         odu_sop,
  output logic         odu_eop,
  output logic [3:0]   odu_mty,
  input  logic         odu_ready,

  // Time of day
  input  logic         tod_clk,
  input  logic         tod_rst_n,
  input  logic [15:0]  tod_gray,

  // RU port 0
  input  logic         rx_clk0,
  input  logic         rx_rst_n0,
  input  logic [63:0]  rx0_data,
  input  logic         rx0_valid,
  input  logic         rx0_sop,
  input  logic         rx0_eop,
  input  logic [2:0]   rx0_mty,
  input  logic         rx0_err,

  // RU port 1
  input  logic         rx_clk1,
  input  logic         rx_rst_n1,
  input  logic [63:0]  rx1_data,
  input  logic         rx1_valid,
  input  logic         rx1_sop,
  input  logic         rx1_eop,
  input  logic [2:0]   rx1_mty,
  input  logic         rx1_err,

  // RU port 2
  input  logic         rx_clk2,
  input  logic         rx_rst_n2,
  input  logic [63:0]  rx2_data,
  input  logic         rx2_valid,
  input  logic         rx2_sop,
  input  logic         rx2_eop,
  input  logic [2:0]   rx2_mty,
  input  logic         rx2_err,

  // RU port 3
  input  logic         rx_clk3,
  input  logic         rx_rst_n3,
  input  logic [63:0]  rx3_data,
  input  logic         rx3_valid,
  input  logic         rx3_sop,
  input  logic         rx3_eop,
  input  logic [2:0]   rx3_mty,
  input  logic         rx3_err,

  // Scan
  input  logic         scan_en,
  input  logic [9:0]   scan_in,
  output logic [9:0]   scan_out
);

  // Chains are stitched after placement
  assign scan_out = '0;

  // Port arrays
  logic [PORTS-1:0]        rx_clk;
  logic [PORTS-1:0]        rx_arst_n;
  logic [PORTS-1:0][63:0]  rx_data;
  logic [PORTS-1:0]        rx_valid;
  logic [PORTS-1:0]        rx_sop;
  logic [PORTS-1:0]        rx_eop;
  logic [PORTS-1:0][2:0]   rx_mty;
  logic [PORTS-1:0]        rx_err;

  assign rx_clk    = {rx_clk3, rx_clk2, rx_clk1, rx_clk0};
  assign rx_arst_n = {rx_rst_n3, rx_rst_n2, rx_rst_n1, rx_rst_n0};
  assign rx_data   = {rx3_data, rx2_data, rx1_data, rx0_data};
  assign rx_valid  = {rx3_valid, rx2_valid, rx1_valid, rx0_valid};
  assign rx_sop    = {rx3_sop, rx2_sop, rx1_sop, rx0_sop};
  assign rx_eop    = {rx3_eop, rx2_eop, rx1_eop, rx0_eop};
  assign rx_mty    = {rx3_mty, rx2_mty, rx1_mty, rx0_mty};
  assign rx_err    = {rx3_err, rx2_err, rx1_err, rx0_err};

  // Domain resets
  logic                    core_rst_sync_n;
  logic                    tod_rst_sync_n;
  logic [PORTS-1:0]        rx_rst_sync_n;

  reset_sync u_core_rst_sync (
    .clk    (core_clk),
    .arst_n (core_rst_n),
    .rst_n  (core_rst_sync_n)
  );

  reset_sync u_tod_rst_sync (
    .clk    (tod_clk),
    .arst_n (tod_rst_n),
    .rst_n  (tod_rst_sync_n)
  );

  // Time of day capture
  logic [15:0]             tod_gray_capt;
  logic                    tod_busy;
  logic [PORTS:0]          tod_hold;

  tod_capture #(
    .RECEIVERS (PORTS + 1)
  ) u_tod_capture (
    .clk             (tod_clk),
    .rst_n           (tod_rst_sync_n),
    .gray_in         (tod_gray),
    .peer_hold_async (tod_hold),
    .busy            (tod_busy),
    .gray_out        (tod_gray_capt)
  );

  // Core copy of the time of day
  logic [15:0]             core_tod_time;
  logic                    core_tod_valid;

  tod_sync u_tod_sync_core (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .gray_async      (tod_gray_capt),
    .peer_busy_async (tod_busy),
    .hold            (tod_hold[PORTS]),
    .time_count      (core_tod_time),
    .valid           (core_tod_valid)
  );

  // Core readiness after the sweep
  logic                    hub_init_done;
  logic                    comb_init_done;
  logic                    stats_init_done;
  logic                    core_ready;

  assign core_ready = hub_init_done & comb_init_done & stats_init_done;

  // Port sites
  logic [PORTS-1:0]        eb_rd_valid;
  logic [PORTS-1:0][63:0]  eb_rd_data;
  logic [PORTS-1:0]        eb_rd_ready;
  logic [PORTS-1:0]        eb_core_hold;

  logic [PORTS-1:0]        hdr_valid;
  hdr_req_t [PORTS-1:0]    hdr;
  logic [PORTS-1:0]        hdr_ready;
  logic [PORTS-1:0]        res_valid;
  hdr_res_t [PORTS-1:0]    res;

  logic [PORTS:0]          sm_req;
  logic [PORTS:0][7:0]     sm_addr;
  logic [PORTS:0]          sm_gnt;
  logic [PORTS:0]          sm_rvalid;
  logic [31:0]             sm_rdata;

  logic [PORTS-1:0]        prb_valid;
  prb_t [PORTS-1:0]        prb;
  logic [PORTS-1:0]        prb_ready;

  logic [2*PORTS-1:0]      rd_busy;
  logic [2*PORTS-1:0][CTX_W-1:0] rd_busy_ctx;

  logic [PORTS-1:0]        cm_valid;
  commit_t [PORTS-1:0]     cm;
  logic [PORTS-1:0]        cm_ready;

  port_events_t [PORTS-1:0] port_events;

  for (genvar p = 0; p < PORTS; p++) begin : g_port

    // Port reset
    reset_sync u_rx_rst_sync (
      .clk    (rx_clk[p]),
      .arst_n (rx_arst_n[p]),
      .rst_n  (rx_rst_sync_n[p])
    );

    // Port copy of the time of day
    logic [15:0] rx_tod_time;
    logic        rx_tod_valid;

    tod_sync u_tod_sync (
      .clk             (rx_clk[p]),
      .rst_n           (rx_rst_sync_n[p]),
      .gray_async      (tod_gray_capt),
      .peer_busy_async (tod_busy),
      .hold            (tod_hold[p]),
      .time_count      (rx_tod_time),
      .valid           (rx_tod_valid)
    );

    // Elastic buffer write side
    logic        wr_busy;
    logic        wr_hold;
    logic        rd_busy_level;
    logic        rd_hold_level;
    logic        parse_valid;
    logic [63:0] parse_data;
    logic        eb_full;
    logic        ram_wen;
    logic [5:0]  ram_waddr;
    logic [63:0] ram_wdata;
    logic        ram_ren;
    logic [5:0]  ram_raddr;
    logic [63:0] ram_rdata;
    logic [6:0]  wptr_gray;
    logic [6:0]  rptr_gray;

    rx_parser u_rx_parser (
      .clk       (rx_clk[p]),
      .rst_n     (~wr_hold),
      .in_data   (rx_data[p]),
      .in_valid  (rx_valid[p]),
      .in_sop    (rx_sop[p]),
      .in_eop    (rx_eop[p]),
      .in_mty    (rx_mty[p]),
      .in_err    (rx_err[p]),
      .tod_time  (rx_tod_time),
      .tod_valid (rx_tod_valid),
      .out_valid (parse_valid),
      .out_data  (parse_data),
      .out_full  (eb_full)
    );

    eb_write u_eb_write (
      .clk             (rx_clk[p]),
      .rst_n           (rx_rst_sync_n[p]),
      .peer_busy_async (rd_busy_level),
      .peer_hold_async (rd_hold_level),
      .busy            (wr_busy),
      .hold            (wr_hold),
      .wr_valid        (parse_valid),
      .wr_data         (parse_data),
      .full            (eb_full),
      .ram_wen         (ram_wen),
      .ram_waddr       (ram_waddr),
      .ram_wdata       (ram_wdata),
      .wptr_gray       (wptr_gray),
      .rptr_gray_async (rptr_gray)
    );

    // Copy the end of the sweep into the port site
    logic read_ready;

    always_ff @(posedge core_clk) begin
      if (!core_rst_sync_n) begin
        read_ready <= 1'b0;
      end else begin
        read_ready <= core_ready;
      end
    end

    // Elastic buffer read side, held until the sweep ends
    eb_read u_eb_read (
      .clk             (core_clk),
      .rst_n           (core_rst_sync_n & read_ready),
      .peer_busy_async (wr_busy),
      .peer_hold_async (wr_hold),
      .busy            (rd_busy_level),
      .hold            (rd_hold_level),
      .rd_valid        (eb_rd_valid[p]),
      .rd_data         (eb_rd_data[p]),
      .rd_ready        (eb_rd_ready[p]),
      .ram_ren         (ram_ren),
      .ram_raddr       (ram_raddr),
      .ram_rdata       (ram_rdata),
      .rptr_gray       (rptr_gray),
      .wptr_gray_async (wptr_gray)
    );

    assign eb_core_hold[p] = rd_hold_level;

    port_reader u_port_reader (
      .clk       (core_clk),
      .rst_n     (core_rst_sync_n),
      .eb_hold   (eb_core_hold[p]),
      .rd_valid  (eb_rd_valid[p]),
      .rd_data   (eb_rd_data[p]),
      .rd_ready  (eb_rd_ready[p]),
      .hdr_valid (hdr_valid[p]),
      .hdr       (hdr[p]),
      .hdr_ready (hdr_ready[p]),
      .res_valid (res_valid[p]),
      .res       (res[p]),
      .sm_req    (sm_req[p]),
      .sm_addr   (sm_addr[p]),
      .sm_gnt    (sm_gnt[p]),
      .sm_rvalid (sm_rvalid[p]),
      .sm_rdata  (sm_rdata),
      .prb_valid (prb_valid[p]),
      .prb       (prb[p]),
      .prb_ready (prb_ready[p]),
      .busy      (rd_busy[2*p +: 2]),
      .busy_ctx  (rd_busy_ctx[2*p +: 2]),
      .cm_valid  (cm_valid[p]),
      .cm        (cm[p]),
      .cm_ready  (cm_ready[p]),
      .events    (port_events[p])
    );

    // Elastic buffer memory
    eb_ram u_eb (
      .wclk  (rx_clk[p]),
      .wen   (ram_wen),
      .waddr (ram_waddr),
      .wdata (ram_wdata),
      .rclk  (core_clk),
      .ren   (ram_ren),
      .raddr (ram_raddr),
      .rdata (ram_rdata)
    );

  end

  // Configuration
  cfg_t                    cfg;
  logic                    epoch_load;
  logic [15:0]             epoch_count;
  logic [29:0]             epoch_time;
  logic                    epoch_error;
  logic [TIME_W-1:0]       now;
  logic                    time_valid;
  logic [PORTS-1:0][15:0]  offsets;
  logic                    off_wr_valid;
  logic [1:0]              off_wr_port;
  logic [15:0]             off_wr_value;
  logic                    st_valid;
  logic                    st_write;
  logic [6:0]              st_stream;
  logic [31:0]             st_wdata;
  logic                    st_ready;
  logic                    st_rvalid;
  logic [63:0]             st_rdata;
  logic                    hr_valid;
  logic [7:0]              hr_addr;
  logic                    hr_ready;
  logic                    hr_rvalid;
  logic [31:0]             hr_rdata;
  hub_events_t             hub_events;
  out_events_t             out_events;
  logic                    resp_valid;
  logic [63:0]             resp_data;
  logic                    resp_last;
  logic                    resp_ready;

  // Release path
  logic                    rel_valid;
  release_t                rel;
  logic                    rel_ready;
  logic                    chunk_free_valid;
  logic [5:0]              chunk_free;
  logic                    rel_done_valid;
  logic [CTX_W-1:0]        rel_done_ctx;
  logic                    rop_valid;
  release_op_t             rop;
  logic                    rop_ready;
  logic                    rdat_valid;
  release_data_t           rdat;
  logic                    sec_valid;
  logic [127:0]            sec_header;
  logic                    sec_ready;
  logic                    pd_valid;
  logic [223:0]            pd_data;
  logic                    pd_last;
  logic                    pd_ready;
  logic                    lat_valid;
  logic [1:0]              lat_port;
  logic [15:0]             lat_value;

  // Memory ports
  logic                    slotmap_ce;
  logic                    slotmap_we;
  logic [7:0]              slotmap_addr;
  logic [31:0]             slotmap_wdata;
  logic [31:0]             slotmap_rdata;
  logic                    credit_ce;
  logic                    credit_we;
  logic [6:0]              credit_addr;
  logic [63:0]             credit_wdata;
  logic [63:0]             credit_rdata;
  logic                    hist_ce;
  logic                    hist_we;
  logic [7:0]              hist_addr;
  logic [31:0]             hist_wdata;
  logic [31:0]             hist_rdata;
  logic [7:0]              bank_ce;
  logic [7:0]              bank_we;
  logic [7:0][7:0]         bank_addr;
  logic [7:0][255:0]       bank_wdata;
  logic [7:0][255:0]       bank_rdata;

  hub #(
    .CTX_ENTRIES (CTX_ENTRIES)
  ) u_hub (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .init_done        (hub_init_done),
    .cfg              (cfg),
    .epoch_load       (epoch_load),
    .epoch_count      (epoch_count),
    .epoch_time       (epoch_time),
    .epoch_error      (epoch_error),
    .tod_time         (core_tod_time),
    .tod_valid        (core_tod_valid),
    .now              (now),
    .time_valid       (time_valid),
    .hdr_valid        (hdr_valid),
    .hdr              (hdr),
    .hdr_ready        (hdr_ready),
    .res_valid        (res_valid),
    .res              (res),
    .sm_req           (sm_req),
    .sm_addr          (sm_addr),
    .sm_gnt           (sm_gnt),
    .sm_rvalid        (sm_rvalid),
    .sm_rdata         (sm_rdata),
    .cm_valid         (cm_valid),
    .cm               (cm),
    .cm_ready         (cm_ready),
    .rd_busy          (rd_busy),
    .rd_busy_ctx      (rd_busy_ctx),
    .rel_valid        (rel_valid),
    .rel              (rel),
    .rel_ready        (rel_ready),
    .chunk_free_valid (chunk_free_valid),
    .chunk_free       (chunk_free),
    .rel_done_valid   (rel_done_valid),
    .rel_done_ctx     (rel_done_ctx),
    .lat_valid        (lat_valid),
    .lat_port         (lat_port),
    .lat_value        (lat_value),
    .offsets          (offsets),
    .st_valid         (st_valid),
    .st_write         (st_write),
    .st_stream        (st_stream),
    .st_wdata         (st_wdata),
    .st_ready         (st_ready),
    .st_rvalid        (st_rvalid),
    .st_rdata         (st_rdata),
    .events           (hub_events),
    .slotmap_ce       (slotmap_ce),
    .slotmap_we       (slotmap_we),
    .slotmap_addr     (slotmap_addr),
    .slotmap_wdata    (slotmap_wdata),
    .slotmap_rdata    (slotmap_rdata),
    .credit_ce        (credit_ce),
    .credit_we        (credit_we),
    .credit_addr      (credit_addr),
    .credit_wdata     (credit_wdata),
    .credit_rdata     (credit_rdata)
  );

  logic comb_duplicate;
  logic comb_foreign_tag;
  logic comb_exponent_clamped;

  combiner u_combiner (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .init_done        (comb_init_done),
    .prb_valid        (prb_valid),
    .prb              (prb),
    .prb_ready        (prb_ready),
    .rop_valid        (rop_valid),
    .rop              (rop),
    .rop_ready        (rop_ready),
    .rdat_valid       (rdat_valid),
    .rdat             (rdat),
    .duplicate        (comb_duplicate),
    .foreign_tag      (comb_foreign_tag),
    .exponent_clamped (comb_exponent_clamped),
    .bank_ce          (bank_ce),
    .bank_we          (bank_we),
    .bank_addr        (bank_addr),
    .bank_wdata       (bank_wdata),
    .bank_rdata       (bank_rdata)
  );

  logic rel_section_sent;
  logic rel_correction_sent;
  logic rel_errored_sent;
  logic rel_incomplete_sent;

  release_engine u_release_engine (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .rel_valid        (rel_valid),
    .rel              (rel),
    .rel_ready        (rel_ready),
    .chunk_free_valid (chunk_free_valid),
    .chunk_free       (chunk_free),
    .rel_done_valid   (rel_done_valid),
    .rel_done_ctx     (rel_done_ctx),
    .sm_req           (sm_req[PORTS]),
    .sm_addr          (sm_addr[PORTS]),
    .sm_gnt           (sm_gnt[PORTS]),
    .sm_rvalid        (sm_rvalid[PORTS]),
    .sm_rdata         (sm_rdata),
    .rop_valid        (rop_valid),
    .rop              (rop),
    .rop_ready        (rop_ready),
    .rdat_valid       (rdat_valid),
    .rdat             (rdat),
    .sec_valid        (sec_valid),
    .sec_header       (sec_header),
    .sec_ready        (sec_ready),
    .pd_valid         (pd_valid),
    .pd_data          (pd_data),
    .pd_last          (pd_last),
    .pd_ready         (pd_ready),
    .section_sent     (rel_section_sent),
    .correction_sent  (rel_correction_sent),
    .errored_sent     (rel_errored_sent),
    .incomplete_sent  (rel_incomplete_sent)
  );

  assign out_events.duplicate        = comb_duplicate;
  assign out_events.foreign_tag      = comb_foreign_tag;
  assign out_events.exponent_clamped = comb_exponent_clamped;
  assign out_events.section_sent     = rel_section_sent;
  assign out_events.correction_sent  = rel_correction_sent;
  assign out_events.errored_sent     = rel_errored_sent;
  assign out_events.incomplete_sent  = rel_incomplete_sent;

  egress_packer u_egress_packer (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .sec_valid  (sec_valid),
    .sec_header (sec_header),
    .sec_ready  (sec_ready),
    .pd_valid   (pd_valid),
    .pd_data    (pd_data),
    .pd_last    (pd_last),
    .pd_ready   (pd_ready),
    .resp_valid (resp_valid),
    .resp_data  (resp_data),
    .resp_last  (resp_last),
    .resp_ready (resp_ready),
    .odu_data   (odu_data),
    .odu_valid  (odu_valid),
    .odu_sop    (odu_sop),
    .odu_eop    (odu_eop),
    .odu_mty    (odu_mty),
    .odu_ready  (odu_ready)
  );

  arrival_stats u_arrival_stats (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .init_done    (stats_init_done),
    .cfg          (cfg),
    .now          (now),
    .time_valid   (time_valid),
    .lat_valid    (lat_valid),
    .lat_port     (lat_port),
    .lat_value    (lat_value),
    .offsets      (offsets),
    .off_wr_valid (off_wr_valid),
    .off_wr_port  (off_wr_port),
    .off_wr_value (off_wr_value),
    .hr_valid     (hr_valid),
    .hr_addr      (hr_addr),
    .hr_ready     (hr_ready),
    .hr_rvalid    (hr_rvalid),
    .hr_rdata     (hr_rdata),
    .hist_ce      (hist_ce),
    .hist_we      (hist_we),
    .hist_addr    (hist_addr),
    .hist_wdata   (hist_wdata),
    .hist_rdata   (hist_rdata)
  );

  config_ctrl u_config_ctrl (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .ready_in     (core_ready),
    .cfg_data     (cfg_data),
    .cfg_valid    (cfg_valid),
    .cfg_sop      (cfg_sop),
    .cfg_eop      (cfg_eop),
    .cfg_mty      (cfg_mty),
    .cfg_ready    (cfg_ready),
    .cfg          (cfg),
    .epoch_load   (epoch_load),
    .epoch_count  (epoch_count),
    .epoch_time   (epoch_time),
    .epoch_error  (epoch_error),
    .now          (now),
    .time_valid   (time_valid),
    .tod_valid    (core_tod_valid),
    .offsets      (offsets),
    .off_wr_valid (off_wr_valid),
    .off_wr_port  (off_wr_port),
    .off_wr_value (off_wr_value),
    .st_valid     (st_valid),
    .st_write     (st_write),
    .st_stream    (st_stream),
    .st_wdata     (st_wdata),
    .st_ready     (st_ready),
    .st_rvalid    (st_rvalid),
    .st_rdata     (st_rdata),
    .hr_valid     (hr_valid),
    .hr_addr      (hr_addr),
    .hr_ready     (hr_ready),
    .hr_rvalid    (hr_rvalid),
    .hr_rdata     (hr_rdata),
    .port_events  (port_events),
    .hub_events   (hub_events),
    .out_events   (out_events),
    .resp_valid   (resp_valid),
    .resp_data    (resp_data),
    .resp_last    (resp_last),
    .resp_ready   (resp_ready)
  );

  // Combining banks
  bank_ram u_bank0 (.clk(core_clk), .ce(bank_ce[0]), .we(bank_we[0]), .addr(bank_addr[0]), .wdata(bank_wdata[0]), .rdata(bank_rdata[0]));
  bank_ram u_bank1 (.clk(core_clk), .ce(bank_ce[1]), .we(bank_we[1]), .addr(bank_addr[1]), .wdata(bank_wdata[1]), .rdata(bank_rdata[1]));
  bank_ram u_bank2 (.clk(core_clk), .ce(bank_ce[2]), .we(bank_we[2]), .addr(bank_addr[2]), .wdata(bank_wdata[2]), .rdata(bank_rdata[2]));
  bank_ram u_bank3 (.clk(core_clk), .ce(bank_ce[3]), .we(bank_we[3]), .addr(bank_addr[3]), .wdata(bank_wdata[3]), .rdata(bank_rdata[3]));
  bank_ram u_bank4 (.clk(core_clk), .ce(bank_ce[4]), .we(bank_we[4]), .addr(bank_addr[4]), .wdata(bank_wdata[4]), .rdata(bank_rdata[4]));
  bank_ram u_bank5 (.clk(core_clk), .ce(bank_ce[5]), .we(bank_we[5]), .addr(bank_addr[5]), .wdata(bank_wdata[5]), .rdata(bank_rdata[5]));
  bank_ram u_bank6 (.clk(core_clk), .ce(bank_ce[6]), .we(bank_we[6]), .addr(bank_addr[6]), .wdata(bank_wdata[6]), .rdata(bank_rdata[6]));
  bank_ram u_bank7 (.clk(core_clk), .ce(bank_ce[7]), .we(bank_we[7]), .addr(bank_addr[7]), .wdata(bank_wdata[7]), .rdata(bank_rdata[7]));

  // Hub memories
  map_ram u_slotmap (
    .clk   (core_clk),
    .ce    (slotmap_ce),
    .we    (slotmap_we),
    .addr  (slotmap_addr),
    .wdata (slotmap_wdata),
    .rdata (slotmap_rdata)
  );

  credit_ram u_credit (
    .clk   (core_clk),
    .ce    (credit_ce),
    .we    (credit_we),
    .addr  (credit_addr),
    .wdata (credit_wdata),
    .rdata (credit_rdata)
  );

  map_ram u_hist (
    .clk   (core_clk),
    .ce    (hist_ce),
    .we    (hist_we),
    .addr  (hist_addr),
    .wdata (hist_wdata),
    .rdata (hist_rdata)
  );

endmodule
