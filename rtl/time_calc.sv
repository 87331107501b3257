// Nominal time, arrival, deadline and lateness

module time_calc
  import ul_cwm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Header, one cycle after arbitration
  input  logic                   in_valid,
  input  logic [1:0]             in_port,
  input  logic [7:0]             in_frame,
  input  logic [3:0]             in_subframe,
  input  logic [2:0]             in_slot,
  input  logic [3:0]             in_symbol,
  input  logic [15:0]            in_stamp,

  // Expected mask of the stream, one cycle later
  input  logic [PORTS-1:0]       in_expected,

  input  logic [TIME_W-1:0]      now,
  input  logic [15:0]             now_count,
  input  logic                   time_valid,
  input  logic [1:0]             numerology,
  input  logic [15:0]            deadline_base,
  input  logic [15:0]            early_limit,
  input  logic [15:0]            corr_horizon,
  input  logic [PORTS-1:0][15:0] offsets,

  output logic                   out_valid,
  output logic [1:0]             out_port,
  output logic                   out_time_ok,
  output logic                   out_early,
  output logic                   out_before,
  output logic                   out_in_horizon,
  output logic [TIME_W-1:0]      out_deadline,
  output logic [15:0]            out_lateness
);

  localparam logic signed [31:0] WRAP_S = 32'sd640_000_000;
  localparam logic signed [31:0] HALF_S = 32'sd320_000_000;

  // Tables of the shifted products
  // The numerology shift is folded into constant tables indexed by the
  // field and the numerology, so stage 2 is a plain sum. The frame product
  // is split by nibble for the same reason.
  function automatic logic [64*19-1:0] symbol_table();
    logic [64*19-1:0] table_bits;
    for (int mu = 0; mu < 4; mu++) begin
      for (int symbol = 0; symbol < 16; symbol++) begin
        table_bits[(mu * 16 + symbol) * 19 +: 19] = 19'((symbol * 17_857) >> mu);
      end
    end
    return table_bits;
  endfunction

  function automatic logic [32*21-1:0] slot_table();
    logic [32*21-1:0] table_bits;
    for (int mu = 0; mu < 4; mu++) begin
      for (int slot = 0; slot < 8; slot++) begin
        table_bits[(mu * 8 + slot) * 21 +: 21] = 21'((slot * 250_000) >> mu);
      end
    end
    return table_bits;
  endfunction

  function automatic logic [16*30-1:0] frame_table(input int scale);
    logic [16*30-1:0] table_bits;
    for (int nibble = 0; nibble < 16; nibble++) begin
      table_bits[nibble * 30 +: 30] = 30'(nibble * scale);
    end
    return table_bits;
  endfunction

  localparam logic [64*19-1:0] SYMBOL_TICKS     = symbol_table();
  localparam logic [32*21-1:0] SLOT_TICKS       = slot_table();
  localparam logic [16*30-1:0] FRAME_LOW_TICKS  = frame_table(2_500_000);
  localparam logic [16*30-1:0] FRAME_HIGH_TICKS = frame_table(40_000_000);

  // Stage 1: constant products and the stamp age
  logic              v1;
  logic [1:0]        port1;
  logic              ok1;
  logic [29:0]       frame_low1;
  logic [29:0]       frame_high1;
  logic [21:0]       subframe_ticks1;
  logic [20:0]       slot_ticks1;
  logic [18:0]       symbol_ticks1;
  logic [TIME_W-1:0] now1;
  logic [15:0]       age1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      v1              <= 1'b0;
      port1           <= '0;
      ok1             <= 1'b0;
      frame_low1      <= '0;
      frame_high1     <= '0;
      subframe_ticks1 <= '0;
      slot_ticks1     <= '0;
      symbol_ticks1   <= '0;
      now1            <= '0;
      age1            <= '0;
    end else begin
      v1              <= in_valid;
      port1           <= in_port;
      ok1             <= time_valid;
      frame_low1      <= FRAME_LOW_TICKS[in_frame[3:0] * 30 +: 30];
      frame_high1     <= FRAME_HIGH_TICKS[in_frame[7:4] * 30 +: 30];
      subframe_ticks1 <= 22'(in_subframe) * 22'd250_000;
      slot_ticks1     <= SLOT_TICKS[{numerology, in_slot} * 21 +: 21];
      symbol_ticks1   <= SYMBOL_TICKS[{numerology, in_symbol} * 19 +: 19];
      now1            <= now;
      age1            <= now_count - in_stamp;
    end
  end

  // Stage 2: sum the nominal time, place the stamp
  logic              v2;
  logic [1:0]        port2;
  logic              ok2;
  logic [29:0]       nominal2;
  logic signed [30:0] arrival2;
  logic [PORTS-1:0]  expected2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      v2        <= 1'b0;
      port2     <= '0;
      ok2       <= 1'b0;
      nominal2  <= '0;
      arrival2  <= '0;
      expected2 <= '0;
    end else begin
      v2        <= v1;
      port2     <= port1;
      ok2       <= ok1;
      nominal2  <= frame_high1 + frame_low1 + 30'(subframe_ticks1) + 30'(slot_ticks1) +
                   30'(symbol_ticks1);
      arrival2  <= $signed({1'b0, now1}) - $signed({15'd0, age1});
      expected2 <= in_expected;
    end
  end

  // Compare the window offsets ahead of their use
  // The offsets change once an epoch, so each pair is compared once into a
  // register, next to a copy of the offsets that goes with it. Entry [p][r]
  // compares port p with the r-th of the other three ports.
  logic [PORTS-1:0][15:0]      offset_copy;
  logic [PORTS-1:0][PORTS-2:0] offset_ge;

  function automatic int other_port(input int port, input int rank);
    return (rank < port) ? rank : rank + 1;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset_copy <= '0;
      offset_ge   <= '0;
    end else begin
      offset_copy <= offsets;
      for (int p = 0; p < PORTS; p++) begin
        for (int r = 0; r < PORTS - 1; r++) begin
          offset_ge[p][r] <= offsets[p] >= offsets[other_port(p, r)];
        end
      end
    end
  end

  // Stage 3: reduce both into the frame cycle, take the largest offset
  logic              v3;
  logic [1:0]        port3;
  logic              ok3;
  logic [29:0]       nominal3;
  logic [29:0]       arrival3;
  logic [16:0]       extra3;
  logic [PORTS-1:0]  offset_win;
  logic [15:0]       offset_max;

  // Pick the offset of an expected port that no other expected port exceeds
  always_comb begin
    offset_max = '0;
    for (int p = 0; p < PORTS; p++) begin
      offset_win[p] = expected2[p];
      for (int r = 0; r < PORTS - 1; r++) begin
        if (expected2[other_port(p, r)] && !offset_ge[p][r]) begin
          offset_win[p] = 1'b0;
        end
      end
      offset_max |= {16{offset_win[p]}} & offset_copy[p];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      v3       <= 1'b0;
      port3    <= '0;
      ok3      <= 1'b0;
      nominal3 <= '0;
      arrival3 <= '0;
      extra3   <= '0;
    end else begin
      v3       <= v2;
      port3    <= port2;
      ok3      <= ok2;
      nominal3 <= (nominal2 >= TIME_WRAP) ? nominal2 - TIME_WRAP : nominal2;
      arrival3 <= arrival2[30] ? 30'(arrival2 + WRAP_S) : arrival2[29:0];
      extra3   <= {1'b0, deadline_base} + {1'b0, offset_max};
    end
  end

  // Stage 4: lateness and deadline before_deadline reduction
  logic              v4;
  logic [1:0]        port4;
  logic              ok4;
  logic signed [31:0] lateness4;
  logic [30:0]       deadline4;
  logic [16:0]       extra4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      v4        <= 1'b0;
      port4     <= '0;
      ok4       <= 1'b0;
      lateness4 <= '0;
      deadline4 <= '0;
      extra4    <= '0;
    end else begin
      v4        <= v3;
      port4     <= port3;
      ok4       <= ok3;
      lateness4 <= $signed({2'b00, arrival3}) - $signed({2'b00, nominal3});
      deadline4 <= {1'b0, nominal3} + {14'd0, extra3};
      extra4    <= extra3;
    end
  end

  // Stage 5: reduce lateness and deadline
  logic              v5;
  logic [1:0]        port5;
  logic              ok5;
  logic signed [31:0] lateness5;
  logic [29:0]       deadline5;
  logic [16:0]       extra5;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      v5        <= 1'b0;
      port5     <= '0;
      ok5       <= 1'b0;
      lateness5 <= '0;
      deadline5 <= '0;
      extra5    <= '0;
    end else begin
      v5        <= v4;
      port5     <= port4;
      ok5       <= ok4;
      extra5    <= extra4;
      if (lateness4 >= HALF_S) begin
        lateness5 <= lateness4 - WRAP_S;
      end else if (lateness4 < -HALF_S) begin
        lateness5 <= lateness4 + WRAP_S;
      end else begin
        lateness5 <= lateness4;
      end
      deadline5 <= (deadline4 >= {1'b0, TIME_WRAP}) ? 30'(deadline4 - {1'b0, TIME_WRAP}) :
                   deadline4[29:0];
    end
  end

  // Stage 6: distance to the deadline, early check, saturated lateness
  logic              v6;
  logic [1:0]        port6;
  logic              ok6;
  logic signed [31:0] past6;
  logic              early6;
  logic [29:0]       deadline6;
  logic [15:0]       lateness6;
  // Nominal minus arrival is compared saturated to 16 bits, so a limit of
  // 32,767 or more never drops a header as early.

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      v6        <= 1'b0;
      port6     <= '0;
      ok6       <= 1'b0;
      past6     <= '0;
      early6    <= 1'b0;
      deadline6 <= '0;
      lateness6 <= '0;
    end else begin
      v6        <= v5;
      port6     <= port5;
      ok6       <= ok5;
      past6     <= lateness5 - $signed({15'd0, extra5});
      early6    <= (early_limit < 16'h7FFF) && (lateness5 < -$signed({16'd0, early_limit}));
      deadline6 <= deadline5;
      if (lateness5 > 32'sd32767) begin
        lateness6 <= 16'h7FFF;
      end else if (lateness5 < -32'sd32768) begin
        lateness6 <= 16'h8000;
      end else begin
        lateness6 <= lateness5[15:0];
      end
    end
  end

  // Stage 7: classify against the deadline and the correction horizon
  logic [15:0] horizon_eff;
  logic        before_deadline;
  logic [15:0] past_sat;

  assign horizon_eff = (corr_horizon < 16'd4096) ? 16'd4096 : corr_horizon;
  assign before_deadline      = past6[31] && (past6 >= -HALF_S);

  // Below the half range the true distance is a large positive one
  always_comb begin
    if (past6[31] || past6 > 32'sd32767) begin
      past_sat = 16'h7FFF;
    end else begin
      past_sat = past6[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid      <= 1'b0;
      out_port       <= '0;
      out_time_ok    <= 1'b0;
      out_early      <= 1'b0;
      out_before     <= 1'b0;
      out_in_horizon <= 1'b0;
      out_deadline   <= '0;
      out_lateness   <= '0;
    end else begin
      out_valid      <= v6;
      out_port       <= port6;
      out_time_ok    <= ok6;
      out_early      <= early6;
      out_before     <= before_deadline;
      out_in_horizon <= !before_deadline && (past_sat < horizon_eff);
      out_deadline   <= deadline6;
      out_lateness   <= lateness6;
    end
  end

endmodule
