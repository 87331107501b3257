// Top-level testbench of ul_cwm

`timescale 1ns / 1ps

module ul_cwm_tb;

  localparam int PORTS = 4;
  localparam int STREAM_DEPTH = 16384;
  localparam int CFG_DEPTH = 4096;
  localparam int CTL_DEPTH = 64;
  localparam int BEAT_DEPTH = 32768;
  localparam int PACKET_DEPTH = 1024;
  localparam int RESPONSE_DEPTH = 4096;
  localparam int PARAM_DEPTH = 16;
  localparam int RX_BEATS = 1024;

  // Design ports
  logic         core_clk;
  logic         core_rst_n;
  logic [63:0]  cfg_data;
  logic         cfg_valid;
  logic         cfg_sop;
  logic         cfg_eop;
  logic [2:0]   cfg_mty;
  logic         cfg_ready;
  logic [127:0] odu_data;
  logic         odu_valid;
  logic         odu_sop;
  logic         odu_eop;
  logic [3:0]   odu_mty;
  logic         odu_ready;
  logic         tod_clk;
  logic         tod_rst_n;
  logic [15:0]  tod_gray;
  logic         scan_en;
  logic [9:0]   scan_in;
  logic [9:0]   scan_out;

  logic [PORTS-1:0]       rx_clk;
  logic [PORTS-1:0]       rx_rst_n;
  logic [PORTS-1:0][63:0] rx_data;
  logic [PORTS-1:0]       rx_valid;
  logic [PORTS-1:0]       rx_sop;
  logic [PORTS-1:0]       rx_eop;
  logic [PORTS-1:0][2:0]  rx_mty;
  logic [PORTS-1:0]       rx_err;

  ul_cwm dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .cfg_data   (cfg_data),
    .cfg_valid  (cfg_valid),
    .cfg_sop    (cfg_sop),
    .cfg_eop    (cfg_eop),
    .cfg_mty    (cfg_mty),
    .cfg_ready  (cfg_ready),
    .odu_data   (odu_data),
    .odu_valid  (odu_valid),
    .odu_sop    (odu_sop),
    .odu_eop    (odu_eop),
    .odu_mty    (odu_mty),
    .odu_ready  (odu_ready),
    .tod_clk    (tod_clk),
    .tod_rst_n  (tod_rst_n),
    .tod_gray   (tod_gray),
    .rx_clk0    (rx_clk[0]),
    .rx_rst_n0  (rx_rst_n[0]),
    .rx0_data   (rx_data[0]),
    .rx0_valid  (rx_valid[0]),
    .rx0_sop    (rx_sop[0]),
    .rx0_eop    (rx_eop[0]),
    .rx0_mty    (rx_mty[0]),
    .rx0_err    (rx_err[0]),
    .rx_clk1    (rx_clk[1]),
    .rx_rst_n1  (rx_rst_n[1]),
    .rx1_data   (rx_data[1]),
    .rx1_valid  (rx_valid[1]),
    .rx1_sop    (rx_sop[1]),
    .rx1_eop    (rx_eop[1]),
    .rx1_mty    (rx_mty[1]),
    .rx1_err    (rx_err[1]),
    .rx_clk2    (rx_clk[2]),
    .rx_rst_n2  (rx_rst_n[2]),
    .rx2_data   (rx_data[2]),
    .rx2_valid  (rx_valid[2]),
    .rx2_sop    (rx_sop[2]),
    .rx2_eop    (rx_eop[2]),
    .rx2_mty    (rx_mty[2]),
    .rx2_err    (rx_err[2]),
    .rx_clk3    (rx_clk[3]),
    .rx_rst_n3  (rx_rst_n[3]),
    .rx3_data   (rx_data[3]),
    .rx3_valid  (rx_valid[3]),
    .rx3_sop    (rx_sop[3]),
    .rx3_eop    (rx_eop[3]),
    .rx3_mty    (rx_mty[3]),
    .rx3_err    (rx_err[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Case files
  string       test;
  real         core_period;
  logic [63:0] params [PARAM_DEPTH];
  logic [79:0] cfg_stream [CFG_DEPTH];
  logic [127:0] controls [CTL_DEPTH];
  logic [127:0] exp_beats [BEAT_DEPTH];
  logic [255:0] exp_packets [PACKET_DEPTH];
  logic [95:0] exp_responses [RESPONSE_DEPTH];
  bit          named = 0;
  bit          loaded = 0;
  int          packet_count;
  real         watchdog_ns;
  real         origin_ns;
  int          parked;
  string       case_names [$];
  string       failed_names;
  int          failed_count;

  // Bench state
  int  failures;
  int  checks;
  bit  matched [PACKET_DEPTH];
  int  matched_count;
  int  unexpected;
  int  expected_sequence;
  real credit_bytes;
  bit  ending;
  bit  core_reset_acted;
  int  core_reset_edges;
  real first_sop_ns [PORTS];
  real last_eop_ns [PORTS];
  bit  measuring;
  logic [1:0]  odu_mode;
  logic [15:0] odu_lfsr;

  task automatic fail(input string message);
    failures++;
    $display("[%0t] FAIL %s", $time, message);
  endtask

  task automatic pass(input string message);
    checks++;
    $display("[%0t] CHECK %s: ok", $time, message);
  endtask

  // Time since the start of the case
  function automatic real case_time();
    return $realtime - origin_ns;
  endfunction

  // Find a missing case file
  function automatic string missing_file(input string name);
    string suffixes [10] = '{"par", "cfg", "ctl", "exp", "pkt", "rsp", "port0", "port1", "port2", "port3"};
    foreach (suffixes[s]) begin
      string path;
      int    descriptor;
      path = {"tests/cases/", name, ".", suffixes[s], ".hex"};
      descriptor = $fopen(path, "r");
      if (descriptor == 0) begin
        return path;
      end
      $fclose(descriptor);
    end
    return "";
  endfunction

  // Load the case
  // Clear every table first, because $readmemh leaves the entries that a file does not hold.
  task automatic load_case(input string name);
    test = name;
    $display("ul_cwm_tb: test %s, core clock period %0.3f ns", test, core_period);
    named = 1;
    for (int i = 0; i < PARAM_DEPTH; i++) begin
      params[i] = 'x;
    end
    for (int i = 0; i < CFG_DEPTH; i++) begin
      cfg_stream[i] = 'x;
    end
    for (int i = 0; i < CTL_DEPTH; i++) begin
      controls[i] = 'x;
    end
    for (int i = 0; i < BEAT_DEPTH; i++) begin
      exp_beats[i] = 'x;
    end
    for (int i = 0; i < PACKET_DEPTH; i++) begin
      exp_packets[i] = 'x;
    end
    for (int i = 0; i < RESPONSE_DEPTH; i++) begin
      exp_responses[i] = 'x;
    end
    $readmemh({"tests/cases/", test, ".par.hex"}, params);
    $readmemh({"tests/cases/", test, ".cfg.hex"}, cfg_stream);
    $readmemh({"tests/cases/", test, ".ctl.hex"}, controls);
    $readmemh({"tests/cases/", test, ".exp.hex"}, exp_beats);
    $readmemh({"tests/cases/", test, ".pkt.hex"}, exp_packets);
    $readmemh({"tests/cases/", test, ".rsp.hex"}, exp_responses);
    packet_count = int'(params[1]);
    watchdog_ns = real'(params[2]) / 1000.0;
    measuring = params[11][0];
    if (packet_count > PACKET_DEPTH) begin
      fail("case has more expected packets than the bench holds");
    end
    $display("ul_cwm_tb: %0d expected packets, watchdog at %0.0f ns", packet_count, watchdog_ns);
  endtask

  // Core clock
  // Split the period into whole picoseconds, so 0.709 ns runs as 354 ps high and 355 ps low
  initial begin
    real high;
    core_clk = 0;
    forever begin
      wait (loaded);
      high = real'(int'(core_period * 500.0 - 0.5)) / 1000.0;
      #(origin_ns + 0.5 - $realtime);
      while (loaded) begin
        core_clk = 1;
        #(high);
        core_clk = 0;
        #(core_period - high);
      end
      parked++;
    end
  end

  // ToD clock and Gray count
  logic [15:0] tod_count;

  initial begin
    tod_clk = 0;
    tod_count = 16'd0;
    tod_gray = 16'd0;
    forever begin
      wait (loaded);
      tod_count = params[0][15:0] - 16'd1;
      tod_gray = tod_count ^ (tod_count >> 1);
      #(origin_ns + 1.0 - $realtime);
      while (loaded) begin
        tod_clk = 1;
        tod_count = tod_count + 16'd1;
        #(0.05);
        tod_gray = tod_count ^ (tod_count >> 1);
        #(1.95);
        tod_clk = 0;
        #(2.0);
      end
      parked++;
    end
  end

  // Port clocks, with the period and phase of each port
  for (genvar p = 0; p < PORTS; p++) begin : g_rx_clock
    initial begin
      real period;
      real next_edge;
      rx_clk[p] = 0;
      forever begin
        wait (loaded);
        period = real'(params[3 + p]) / 1.0e6;
        next_edge = real'(params[7 + p]) / 1.0e6;
        #(origin_ns + next_edge - $realtime);
        while (loaded) begin
          rx_clk[p] = 1;
          #(period / 2.0);
          rx_clk[p] = 0;
          next_edge = next_edge + period;
          #(origin_ns + next_edge - $realtime);
        end
        parked++;
      end
    end
  end

  // Resets and control events
  task automatic run_stimulus();
    #(40.0);
    core_rst_n = 1;
    tod_rst_n = 1;
    rx_rst_n = '1;
    for (int i = 0; i < CTL_DEPTH; i++) begin
      logic [7:0]  code;
      logic [55:0] argument;
      real         at_ns;
      code = controls[i][127:120];
      argument = controls[i][119:64];
      at_ns = real'(controls[i][63:0]) / 1000.0;
      if (at_ns > case_time()) begin
        #(at_ns - case_time());
      end
      if (code == 8'h01) begin
        apply_reset(argument[7:0], real'(argument[55:8]) / 1000.0);
      end else if (code == 8'h02) begin
        odu_mode = argument[1:0];
        $display("[%0t] egress ready mode %0d", $time, odu_mode);
      end else if (code == 8'h03) begin
        tod_count = tod_count + argument[15:0];
        $display("[%0t] ToD count moved by %0d during its reset", $time, argument[15:0]);
      end else begin
        $display("[%0t] stimulus complete, draining the egress", $time);
        ending = 1;
        break;
      end
    end
  endtask

  task automatic apply_reset(input logic [7:0] which, input real width);
    $display("[%0t] reset %0d asserted for %0.3f ns", $time, which, width);
    if (which == 0) begin
      core_rst_n = 0;
    end else if (which == 5) begin
      tod_rst_n = 0;
    end else begin
      rx_rst_n[which - 1] = 0;
    end
    #(width);
    core_rst_n = 1;
    tod_rst_n = 1;
    rx_rst_n = '1;
    $display("[%0t] reset %0d released", $time, which);
  endtask

  // Header rate
  // Counted at the ports, since the bench may not look inside the design: a word that the
  // case marks holds the end of a section header.
  logic [PORTS-1:0] header_mark;
  int               header_count [PORTS];
  real              header_first_ns [PORTS];
  real              header_last_ns [PORTS];
  real              section_last_ns;
  logic [7:0]       egress_type;

  initial begin
    header_mark = '0;
    section_last_ns = -1.0;
    egress_type = '0;
    for (int p = 0; p < PORTS; p++) begin
      header_count[p] = 0;
      header_first_ns[p] = -1.0;
      header_last_ns[p] = -1.0;
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_header_rate
    always @(posedge rx_clk[p]) begin
      if (rx_valid[p] && header_mark[p]) begin
        if (header_count[p] == 0) begin
          header_first_ns[p] = $realtime;
        end
        header_count[p] = header_count[p] + 1;
        header_last_ns[p] = $realtime;
      end
    end
  end

  always @(posedge core_clk) begin
    if (core_rst_n && odu_valid === 1'b1 && odu_ready) begin
      if (odu_sop) begin
        egress_type = odu_data[127:120];
      end
      if (odu_eop && (egress_type == 8'h01 || egress_type == 8'h02)) begin
        section_last_ns = $realtime;
      end
    end
  end

  // Port drivers
  for (genvar p = 0; p < PORTS; p++) begin : g_ru
    logic [79:0] stream [STREAM_DEPTH];
    int          index;
    bit          measured;

    initial begin
      forever begin
        wait (named);
        for (int i = 0; i < STREAM_DEPTH; i++) begin
          stream[i] = 'x;
        end
        $readmemh($sformatf("tests/cases/%s.port%0d.hex", test, p), stream);
        index = 0;
        measured = 0;
        rx_valid[p] = 0;
        rx_data[p] = '0;
        rx_sop[p] = 0;
        rx_eop[p] = 0;
        rx_mty[p] = '0;
        rx_err[p] = 0;
        wait (!named);
      end
    end

    always @(posedge rx_clk[p]) begin
      logic [79:0] entry;
      if (rx_valid[p] && measured) begin
        if (rx_sop[p] && first_sop_ns[p] < 0.0) begin
          first_sop_ns[p] = $realtime;
        end
        if (rx_eop[p]) begin
          last_eop_ns[p] = $realtime;
        end
      end
      if (loaded) begin
        entry = stream[index];
        if (entry[79:72] == 8'h01 && case_time() >= real'(entry[63:0]) / 1000.0) begin
          index++;
          entry = stream[index];
        end
        if (entry[79:72] == 8'h00) begin
          rx_valid[p] <= 1;
          rx_data[p] <= entry[63:0];
          rx_sop[p] <= entry[64];
          rx_eop[p] <= entry[65];
          rx_mty[p] <= entry[68:66];
          rx_err[p] <= entry[69];
          measured <= entry[70];
          header_mark[p] <= entry[71];
          index++;
        end else begin
          rx_valid[p] <= 0;
          rx_sop[p] <= 0;
          rx_eop[p] <= 0;
          rx_mty[p] <= '0;
          rx_err[p] <= 0;
          header_mark[p] <= 0;
        end
      end
    end
  end

  // Configuration driver
  int cfg_index;

  always @(posedge core_clk) begin
    logic [79:0] entry;
    if (loaded && (!cfg_valid || cfg_ready === 1'b1)) begin
      if (cfg_valid) begin
        cfg_index++;
      end
      entry = cfg_stream[cfg_index];
      if (entry[79:72] == 8'h01 && case_time() >= real'(entry[63:0]) / 1000.0) begin
        cfg_index++;
        entry = cfg_stream[cfg_index];
      end
      if (entry[79:72] == 8'h00) begin
        cfg_valid <= 1;
        cfg_data <= entry[63:0];
        cfg_sop <= entry[64];
        cfg_eop <= entry[65];
        cfg_mty <= entry[68:66];
      end else begin
        cfg_valid <= 0;
        cfg_sop <= 0;
        cfg_eop <= 0;
        cfg_mty <= '0;
      end
    end
  end

  // Egress ready pattern
  always @(posedge core_clk) begin
    odu_lfsr <= {odu_lfsr[14:0], odu_lfsr[15] ^ odu_lfsr[13] ^ odu_lfsr[12] ^ odu_lfsr[10]};
    case (odu_mode)
      2'd1: odu_ready <= odu_lfsr[0] | odu_lfsr[3];
      2'd2: odu_ready <= 0;
      default: odu_ready <= 1;
    endcase
  end

  // Output checks while the core is in reset
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_reset_edges <= core_reset_edges + 1;
      if (core_reset_edges >= 3) begin
        core_reset_acted <= 1;
        if (odu_valid !== 1'b0 || cfg_ready !== 1'b0) begin
          fail($sformatf("odu_valid %b, cfg_ready %b during the core reset", odu_valid, cfg_ready));
        end
      end
    end else begin
      core_reset_edges <= 0;
      if (core_reset_acted && ($isunknown(odu_valid) || $isunknown(cfg_ready))) begin
        fail($sformatf("unknown control output: odu_valid %b, cfg_ready %b", odu_valid, cfg_ready));
      end
    end
  end

  // Output checks after a core reset in mid-run
  // Allow one core edge for the synchronous reset of the output registers, then
  // hold both outputs low while the sweep runs.
  int core_reset_age;

  always @(negedge core_rst_n) begin
    if (core_reset_acted) begin
      core_reset_age = 0;
    end
  end

  always @(posedge core_clk) begin
    if (core_reset_age >= 0) begin
      if (core_reset_age >= 1 && (odu_valid !== 1'b0 || cfg_ready !== 1'b0)) begin
        fail($sformatf("odu_valid %b, cfg_ready %b at core edge %0d after the core reset",
                       odu_valid, cfg_ready, core_reset_age + 1));
      end
      core_reset_age = (core_reset_age >= 64) ? -1 : core_reset_age + 1;
    end
  end

  // Egress collector
  logic [127:0] rx_beats [RX_BEATS];
  int           beat_count;
  bit           in_packet;
  logic [127:0] held_data;
  logic [6:0]   held_control;
  bit           held;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      if (in_packet) begin
        $display("[%0t] packet cut by the core reset after %0d beats, discarded", $time, beat_count);
      end
      in_packet <= 0;
      beat_count <= 0;
      held <= 0;
      expected_sequence <= 0;
    end else if (core_reset_acted && odu_valid === 1'b1) begin
      if (held && (odu_data !== held_data || {odu_sop, odu_eop, odu_mty} !== held_control)) begin
        fail("egress beat changed while odu_ready was low");
      end
      held <= !odu_ready;
      held_data <= odu_data;
      held_control <= {odu_sop, odu_eop, odu_mty};
      if (odu_ready) begin
        collect_beat();
      end
    end else if (core_reset_acted && held) begin
      fail("odu_valid fell before its beat was taken");
      held <= 0;
    end
  end

  task automatic collect_beat();
    if ($isunknown({odu_data, odu_sop, odu_eop, odu_mty})) begin
      fail("unknown bits in an egress beat");
    end
    if (odu_sop && in_packet) begin
      fail($sformatf("sop inside a packet after %0d beats", beat_count));
      beat_count = 0;
    end
    if (!odu_sop && !in_packet) begin
      fail("egress beat outside a packet");
      return;
    end
    if (!odu_eop && odu_mty != 0) begin
      fail("odu_mty set on a beat other than the last");
    end
    if (beat_count < RX_BEATS) begin
      rx_beats[beat_count] = odu_data;
    end
    beat_count = beat_count + 1;
    in_packet = !odu_eop;
    if (odu_eop) begin
      check_packet(beat_count, odu_mty);
      beat_count = 0;
    end
  endtask

  // Byte access into received and expected beats
  function automatic logic [7:0] rx_byte(input int position);
    return rx_beats[position / 16][127 - 8 * (position % 16) -: 8];
  endfunction

  function automatic logic [7:0] exp_byte(input int beat, input int position);
    return exp_beats[beat + position / 16][127 - 8 * (position % 16) -: 8];
  endfunction

  function automatic string describe(input int beats);
    logic [127:0] h;
    h = rx_beats[0];
    return $sformatf("type %0d flags %0d eAxC %0d frame %0d sf %0d slot %0d sym %0d sec %0d mask %h prbs %0d+%0d expected %h",
                     h[127:120], h[119:112], h[111:96], h[95:88], h[87:84], h[82:80], h[75:72],
                     h[71:60], h[59:56], h[55:40], h[39:24], h[23:16]);
  endfunction

  // Scoreboard
  task automatic check_packet(input int beats, input logic [3:0] mty);
    int   length;
    int   seq_number;
    int   kind;
    int   found;
    logic [255:0] entry;

    length = 16 * beats - int'(mty);
    kind = int'(rx_byte(0));
    seq_number = {rx_byte(14), rx_byte(15)};
    if (beats > RX_BEATS) begin
      fail($sformatf("egress packet of %0d beats is longer than any section", beats));
      return;
    end
    if ($isunknown({rx_byte(14), rx_byte(15)}) || seq_number != expected_sequence) begin
      fail($sformatf("sequence number %0d, expected %0d", seq_number, expected_sequence));
    end
    expected_sequence = seq_number + 1;

    // Find the expected packet with the same header
    found = -1;
    for (int i = 0; i < packet_count && found < 0; i++) begin
      bit same;
      entry = exp_packets[i];
      if (matched[i] || int'(entry[207:200]) != kind) begin
        continue;
      end
      same = 1;
      if (kind == 3) begin
        same = rx_byte(2) === exp_byte(int'(entry[255:224]), 2);
      end else begin
        for (int b = 0; b < 14; b++) begin
          if (rx_byte(b) !== exp_byte(int'(entry[255:224]), b)) begin
            same = 0;
          end
        end
      end
      if (same) begin
        found = i;
      end
    end
    if (found < 0) begin
      unexpected++;
      fail($sformatf("unexpected egress packet: %s", describe(beats)));
      report_nearest();
      return;
    end
    matched[found] = 1;
    matched_count++;
    entry = exp_packets[found];
    if (kind == 3) begin
      check_response(entry, beats, mty);
    end else begin
      check_section(entry, length);
    end
  endtask

  task automatic report_nearest();
    for (int i = 0; i < packet_count; i++) begin
      logic [255:0] entry;
      bit same;
      entry = exp_packets[i];
      if (matched[i] || entry[207:200] == 8'd3) begin
        continue;
      end
      same = 1;
      for (int b = 2; b < 7; b++) begin
        if (rx_byte(b) != exp_byte(int'(entry[255:224]), b)) begin
          same = 0;
        end
      end
      if (same && rx_byte(7) == exp_byte(int'(entry[255:224]), 7)) begin
        $display("    nearest expected header: %h", exp_beats[int'(entry[255:224])]);
        $display("    seen header:             %h", rx_beats[0]);
      end
    end
  endtask

  task automatic check_section(input logic [255:0] entry, input int length);
    int  base;
    int  alternate;
    int  expected_length;
    int  prbs;
    int  cut_low;
    int  cut_high;
    int  switched;
    int  errors;

    base = int'(entry[255:224]);
    expected_length = int'(entry[223:208]);
    alternate = int'(entry[159:128]);
    cut_low = int'(entry[191:176]);
    cut_high = int'(entry[175:160]);
    errors = 0;
    if (length != expected_length) begin
      fail($sformatf("%s: length %0d bytes, expected %0d", describe(1), length, expected_length));
      return;
    end
    prbs = (length - 16) / 28;

    // A port cut by its reset added a prefix of its PRBs: find where it stops
    switched = prbs;
    for (int k = 0; k < prbs; k++) begin
      bit same;
      bit same_alternate;
      same = 1;
      same_alternate = entry[193];
      for (int b = 0; b < 28; b++) begin
        if (rx_byte(16 + 28 * k + b) !== exp_byte(base, 16 + 28 * k + b)) begin
          same = 0;
        end
        if (entry[193] && rx_byte(16 + 28 * k + b) !== exp_byte(alternate, 16 + 28 * k + b)) begin
          same_alternate = 0;
        end
      end
      if (entry[193] && same_alternate && !same && switched == prbs) begin
        switched = k;
      end else if (entry[193] && same_alternate && switched < prbs) begin
      end else if (!same || (switched < prbs && !same_alternate)) begin
        if (errors < 4) begin
          fail($sformatf("%s: PRB %0d differs", describe(1), k));
          $display("    seen     %h", rx_bytes_of(16 + 28 * k));
          $display("    expected %h", exp_bytes_of(base, 16 + 28 * k));
        end
        errors++;
      end
    end
    if (entry[193] && (switched < cut_low || switched > cut_high)) begin
      fail($sformatf("%s: the cut port's PRBs end at %0d, expected %0d to %0d",
                     describe(1), switched, cut_low, cut_high));
      errors++;
    end
    if (errors == 0) begin
      credit_bytes = credit_bytes + real'(entry[127:96]);
      pass($sformatf("%s", describe(1)));
    end
  endtask

  function automatic logic [223:0] rx_bytes_of(input int position);
    logic [223:0] value;
    for (int b = 0; b < 28; b++) begin
      value[223 - 8 * b -: 8] = rx_byte(position + b);
    end
    return value;
  endfunction

  function automatic logic [223:0] exp_bytes_of(input int beat, input int position);
    logic [223:0] value;
    for (int b = 0; b < 28; b++) begin
      value[223 - 8 * b -: 8] = exp_byte(beat, position + b);
    end
    return value;
  endfunction

  task automatic check_response(input logic [255:0] entry, input int beats, input logic [3:0] mty);
    int first;
    int count;
    int words;
    first = int'(entry[95:64]);
    count = int'(entry[63:48]);
    words = 2 * (beats - 1) - (mty == 4'd8 ? 1 : 0);
    for (int b = 1; b < 14; b++) begin
      if (b != 2 && rx_byte(b) !== 8'h00) begin
        fail($sformatf("response tag %0d: header byte %0d is %h", rx_byte(2), b, rx_byte(b)));
      end
    end
    if (words != count || (mty != 4'd0 && mty != 4'd8)) begin
      fail($sformatf("response tag %0d: %0d words with mty %0d, expected %0d words",
                     rx_byte(2), words, mty, count));
      return;
    end
    for (int w = 0; w < count; w++) begin
      logic [63:0] word;
      logic [95:0] expected;
      int          address;
      logic [31:0] data;
      for (int b = 0; b < 8; b++) begin
        word[63 - 8 * b -: 8] = rx_byte(16 + 8 * w + b);
      end
      expected = exp_responses[first + w];
      address = int'(expected[95:64]);
      data = word[31:0];
      if ($isunknown(word[47:0])) begin
        fail($sformatf("response tag %0d word %0d has unknown bits: %h", rx_byte(2), w, word));
      end else if (int'(word[47:32]) != address) begin
        fail($sformatf("response tag %0d word %0d: address %04h, expected %04h", rx_byte(2), w,
                       word[47:32], address));
      end else if (data < expected[63:32] || data > expected[31:0]) begin
        if (expected[63:32] == expected[31:0]) begin
          fail($sformatf("register %04h %s = %0d, expected %0d", address, register_name(address),
                         data, expected[63:32]));
        end else begin
          fail($sformatf("register %04h %s = %0d, expected %0d to %0d", address, register_name(address),
                         data, expected[63:32], expected[31:0]));
        end
      end else begin
        pass($sformatf("register %04h %s = %0d", address, register_name(address), data));
      end
    end
  endtask

  function automatic string register_name(input int address);
    string ports [8] = '{"FRAMES_GOOD", "FRAMES_BAD", "MALFORMED", "NO_TIME", "DROPPED",
                         "SECTIONS_SKIPPED", "PRBS_COMBINED", "PRBS_DROPPED"};
    string core [19] = '{"HEADERS_ADMITTED", "CONTEXTS_OPENED", "CORRECTIONS_OPENED", "DROP_TIME",
                         "DROP_STREAM", "DROP_EARLY", "DROP_LATE", "DROP_TABLE", "DROP_POOL",
                         "DROP_CREDIT", "DUPLICATE", "EXPONENT_CLAMPED", "SECTIONS_SENT",
                         "CORRECTIONS_SENT", "ERRORED_SENT", "INCOMPLETE_SENT", "CFG_ERRORS",
                         "STALE_COMMITS", "FOREIGN_TAG"};
    case (address)
      'h0000: return "VERSION";
      'h0004: return "CONTROL";
      'h0008: return "STATUS";
      'h000C: return "EPOCH_COUNT";
      'h0010: return "EPOCH_TIME";
      'h0014: return "NUMEROLOGY";
      'h0018: return "DEADLINE_BASE";
      'h001C: return "CORR_HORIZON";
      'h0020: return "EARLY_LIMIT";
      'h0024: return "HIST_CTRL";
      'h0028: return "EPOCH_TICKS";
      'h002C: return "OFFSET_LIMITS";
      'h0040: return "NOW";
      default: ;
    endcase
    if (address >= 'h30 && address < 'h40) begin
      return $sformatf("PORT_OFFSET%0d", (address - 'h30) / 4);
    end
    if (address >= 'h100 && address < 'h180) begin
      return $sformatf("PORT%0d_%s", (address / 4) % 4, ports[(address - 'h100) / 16]);
    end
    if (address >= 'h180 && address < 'h1CC) begin
      return core[(address - 'h180) / 4];
    end
    if (address >= 'h1000 && address < 'h1400) begin
      return $sformatf("STREAM_%s(%0d)", address % 8 == 0 ? "LO" : "HI", (address - 'h1000) / 8);
    end
    if (address >= 'h2000 && address < 'h2400) begin
      return $sformatf("HIST(%0d,%0d)", (address - 'h2000) / 256, ((address - 'h2000) / 4) % 64);
    end
    return "unmapped";
  endfunction

  // End of run
  function automatic int missing_count();
    int count;
    count = 0;
    for (int i = 0; i < packet_count; i++) begin
      if (!matched[i] && !exp_packets[i][192]) begin
        count++;
      end
    end
    return count;
  endfunction

  // Run the stimulus and drain the egress, within the watchdog
  task automatic run_case();
    fork
      begin
        run_stimulus();
        wait (ending);
        while (missing_count() > 0 && case_time() < watchdog_ns) begin
          #(100.0);
        end
        #(2000.0);
      end
      begin
        #(watchdog_ns + 2500.0);
        $display("[%0t] watchdog expired", $time);
      end
    join_any
    disable fork;
  endtask

  task automatic finish_run();
    int missing;
    missing = 0;
    for (int i = 0; i < packet_count; i++) begin
      if (!matched[i] && !exp_packets[i][192]) begin
        logic [255:0] entry;
        entry = exp_packets[i];
        missing++;
        if (missing <= 20) begin
          $display("    missing: %h", exp_beats[int'(entry[255:224])]);
        end
        fail($sformatf("expected packet %0d never left the egress", i));
      end
    end
    if (in_packet) begin
      fail("egress packet still open at the end");
    end
    if (cfg_stream[cfg_index][79:72] != 8'h0F) begin
      fail($sformatf("configuration stimulus not taken: stopped at entry %0d", cfg_index));
    end else begin
      pass("every configuration packet was taken");
    end
    if (measuring) begin
      report_throughput();
    end
    report_header_rate();
    $display("SUMMARY test %s: %0d checks passed, %0d failures, %0d of %0d packets matched, %0d missing, %0d unexpected",
             test, checks, failures, matched_count, packet_count, missing, unexpected);
    if (failures == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      failed_names = {failed_names, " ", test};
      failed_count++;
    end
  endtask

  task automatic report_header_rate();
    int  total;
    real first;
    real last;
    real cycles;
    total = 0;
    first = -1.0;
    last = -1.0;

    // Report each port, then the four together
    for (int p = 0; p < PORTS; p++) begin
      if (header_count[p] < 2) begin
        continue;
      end
      cycles = (header_last_ns[p] - header_first_ns[p]) / core_period;
      $display("RATE port %0d: %0d headers in %0.0f core cycles, %0.2f core cycles a header",
               p, header_count[p], cycles, cycles / real'(header_count[p] - 1));
      total = total + header_count[p];
      if (first < 0.0 || header_first_ns[p] < first) begin
        first = header_first_ns[p];
      end
      if (header_last_ns[p] > last) begin
        last = header_last_ns[p];
      end
    end
    if (total < 2) begin
      return;
    end
    cycles = (last - first) / core_period;
    $display("RATE ports together: %0d headers in %0.0f core cycles, %0.2f core cycles a header, %0.4f headers a core cycle",
             total, cycles, cycles / real'(total - 1), real'(total - 1) / cycles);

    // Time the drain, from the last header in to the last section packet out
    if (section_last_ns < last) begin
      $display("RATE no section packet left after the last header");
      return;
    end
    cycles = (section_last_ns - first) / core_period;
    $display("RATE last section packet %0.0f core cycles after the last header; %0d headers in %0.0f core cycles to it, %0.2f core cycles a header",
             (section_last_ns - last) / core_period, total, cycles, cycles / real'(total));
  endtask

  task automatic report_throughput();
    real first;
    real last;
    real window;
    first = -1.0;
    last = -1.0;
    for (int p = 0; p < PORTS; p++) begin
      if (first_sop_ns[p] >= 0.0 && (first < 0.0 || first_sop_ns[p] < first)) begin
        first = first_sop_ns[p];
      end
      if (last_eop_ns[p] > last) begin
        last = last_eop_ns[p];
      end
    end
    window = last - first + 2.56;
    if (first < 0.0 || window <= 0.0) begin
      fail("no measured frame was sent");
      return;
    end
    $display("measuring window %0.1f ns, %0.0f ingress bytes of fully combined packets", window, credit_bytes);
    $display("FIGURE mprb_per_s %0.2f", credit_bytes / 28.0 / window * 1000.0);
  endtask

  // Case sequence
  // A run may name several cases (+test=late+errors), each started from a reset of every
  // domain with its own clocks. A failed case does not stop the later ones. Its $error is
  // raised once at the end of the run, because the simulator stops at the first $error.

  // Clear the bench state that a case changes
  task automatic clear_bench();
    failures = 0;
    checks = 0;
    matched_count = 0;
    unexpected = 0;
    expected_sequence = 0;
    credit_bytes = 0.0;
    ending = 0;
    measuring = 0;
    parked = 0;
    for (int i = 0; i < PACKET_DEPTH; i++) begin
      matched[i] = 0;
    end
    for (int p = 0; p < PORTS; p++) begin
      first_sop_ns[p] = -1.0;
      last_eop_ns[p] = -1.0;
      header_count[p] = 0;
      header_first_ns[p] = -1.0;
      header_last_ns[p] = -1.0;
    end
    header_mark = '0;
    section_last_ns = -1.0;
    egress_type = '0;
    cfg_index = 0;
    cfg_valid = 0;
    cfg_data = '0;
    cfg_sop = 0;
    cfg_eop = 0;
    cfg_mty = '0;
    odu_mode = 2'd0;
    odu_lfsr = 16'hACE1;
    odu_ready = 1;
    core_reset_acted = 0;
    core_reset_edges = 0;
    core_reset_age = -1;
    beat_count = 0;
    in_packet = 0;
    held = 0;
    held_data = '0;
    held_control = '0;
  endtask

  initial begin : run_cases
    string list;
    int    start;
    $timeformat(-9, 1, " ns", 10);
    core_rst_n = 0;
    tod_rst_n = 0;
    rx_rst_n = '0;
    scan_en = 0;
    scan_in = '0;
    origin_ns = 0.0;
    failed_names = "";
    failed_count = 0;
    if (!$value$plusargs("test=%s", list)) begin
      list = "workload";
    end
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 0.709;
    end

    // Split the list at each plus sign
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == "+") begin
        if (i > start) begin
          case_names.push_back(list.substr(start, i - 1));
        end
        start = i + 1;
      end
    end
    if (case_names.size() == 0) begin
      $display("ul_cwm_tb: no case named in +test=%s", list);
      failed_names = " (none)";
      failed_count = 1;
    end

    // Run each case from reset
    foreach (case_names[c]) begin
      if (missing_file(case_names[c]) != "") begin
        $display("FAIL test %s: %s not found", case_names[c], missing_file(case_names[c]));
        $display("BENCH FAIL");
        failed_names = {failed_names, " ", case_names[c]};
        failed_count++;
        continue;
      end
      if (c > 0) begin
        origin_ns = $ceil($realtime + 100.0);
        #(origin_ns - $realtime);
      end
      if (case_names.size() > 1) begin
        $display("[%0t] case %0d of %0d", $time, c + 1, case_names.size());
      end
      clear_bench();
      load_case(case_names[c]);
      loaded = 1;
      run_case();

      // Stop every clock low, judge the case, then hold every domain in reset
      loaded = 0;
      wait (parked == PORTS + 2);
      finish_run();
      core_rst_n = 0;
      tod_rst_n = 0;
      rx_rst_n = '0;
      named = 0;
    end

    // Judge the run
    if (case_names.size() != 1) begin
      $display("RUN %0d cases, %0d failed%s", case_names.size(), failed_count, failed_names);
      if (failed_count == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
      end
    end
    if (failed_count > 0) begin
      $error("test%s failed", failed_names);
    end
    $finish;
  end

endmodule
