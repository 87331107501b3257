// Slot map port of u_slotmap

module slotmap_port
  import ul_cwm_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // Sweep after reset
  input  logic                sweep_en,
  input  logic [7:0]          sweep_addr,
  input  logic                init_done,

  // Reservation access, read data on slotmap_rdata two cycles later
  input  logic                int_valid,
  input  logic                int_write,
  input  logic [7:0]          int_addr,
  input  logic [31:0]         int_wdata,

  // Reads of the port readers and the release engine
  input  logic [PORTS:0]      sm_req,
  input  logic [PORTS:0][7:0] sm_addr,
  output logic [PORTS:0]      sm_gnt,
  output logic [PORTS:0]      sm_rvalid,
  output logic [31:0]         sm_rdata,

  // Slot map SRAM
  output logic                slotmap_ce,
  output logic                slotmap_we,
  output logic [7:0]          slotmap_addr,
  output logic [31:0]         slotmap_wdata,
  input  logic [31:0]         slotmap_rdata
);

  localparam int REQ = PORTS + 1;

  // Register the requests at the hub's input
  logic [REQ-1:0]      req_q;
  logic [REQ-1:0][7:0] addr_q;
  logic [REQ-1:0]      gnt_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_q    <= '0;
      addr_q   <= '0;
      gnt_last <= '0;
    end else begin
      req_q    <= sm_req;
      addr_q   <= sm_addr;
      gnt_last <= sm_gnt;
    end
  end

  // Pick a reader, round robin
  // A registered request lags its requester by a cycle, so the grants of
  // the last two cycles are masked to avoid granting one request twice.
  logic [REQ-1:0] cand;
  logic [REQ-1:0] pick;
  logic [2:0]     last;
  logic           ext_go;

  assign cand   = req_q & ~sm_gnt & ~gnt_last;
  assign ext_go = init_done && !sweep_en && !int_valid && (cand != '0);

  always_comb begin
    pick = '0;
    for (int r = 0; r < REQ; r++) begin
      if (pick == '0 && cand[r] && 3'(r) > last) begin
        pick[r] = 1'b1;
      end
    end
    for (int r = 0; r < REQ; r++) begin
      if (pick == '0 && cand[r] && 3'(r) <= last) begin
        pick[r] = 1'b1;
      end
    end
  end

  // Register the access, the grant and the read tag
  logic [REQ-1:0] tag1;
  logic [REQ-1:0] tag2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slotmap_ce    <= 1'b0;
      slotmap_we    <= 1'b0;
      slotmap_addr  <= '0;
      slotmap_wdata <= '0;
      sm_gnt        <= '0;
      last          <= 3'(REQ - 1);
      tag1          <= '0;
      tag2          <= '0;
    end else begin
      slotmap_ce <= 1'b0;
      slotmap_we <= 1'b0;
      sm_gnt     <= '0;
      tag1       <= '0;
      tag2       <= tag1;
      if (int_valid) begin
        slotmap_ce    <= 1'b1;
        slotmap_we    <= int_write;
        slotmap_addr  <= int_addr;
        slotmap_wdata <= int_wdata;
      end else if (sweep_en) begin
        slotmap_ce    <= 1'b1;
        slotmap_we    <= 1'b1;
        slotmap_addr  <= sweep_addr;
        slotmap_wdata <= '0;
      end else if (ext_go) begin
        slotmap_ce <= 1'b1;
        sm_gnt     <= pick;
        tag1       <= pick;
        for (int r = 0; r < REQ; r++) begin
          if (pick[r]) begin
            slotmap_addr <= addr_q[r];
            last         <= 3'(r);
          end
        end
      end
    end
  end

  // Register the five chunk numbers of the read word for the requester
  // Bits 31:30 of a slot map word are always written as 0.
  logic [29:0] rdata_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sm_rvalid <= '0;
      rdata_q   <= '0;
    end else begin
      sm_rvalid <= tag2;
      if (tag2 != '0) begin
        rdata_q <= slotmap_rdata[29:0];
      end
    end
  end

  assign sm_rdata = {2'b00, rdata_q};

  always_ff @(posedge clk) begin
    if (rst_n && tag2 != '0) begin
      assert (slotmap_rdata[31:30] == 2'b00);
    end
  end

endmodule
