// Write-back latency probe

`timescale 1ns / 1ps

package writeback_probe_pkg;
  import ul_cwm_pkg::*;

  localparam int LIMIT = 7;
  localparam int CONTENT_W = IQ_W + 4;
  localparam int READ_HISTORY = 4096;
  localparam int BANKS = 8;
  localparam int LANES = 4;
  localparam int MAX_CYCLES = 256;

  // Causes of a wait at the arbiter
  localparam int CAUSES = 3;
  localparam int CAUSE_PAIR = 0;
  localparam int CAUSE_PORT = 1;
  localparam int CAUSE_RELEASE = 2;
  localparam string CAUSE_NAMES [CAUSES] = '{"pair", "port", "release"};

  typedef enum int {
    WALK_HEADER,
    WALK_PRB,
    WALK_TRAIL
  } walk_t;

  // A PRB found in the write history of a buffer
  typedef struct {
    logic [CONTENT_W-1:0] content;
    longint               last_word;
  } candidate_t;

  typedef struct {
    longint at_edge;
    longint word;
  } read_t;

  typedef struct {
    int         port;
    logic [9:0] slot;
    longint     e0;
    longint     e1;
    longint     e2;
    longint     e3;
    bit         located;
    bit         held;
    int         cause;
    bit         behind;
  } record_t;

  typedef struct {
    bit         release_op;
    int         id;
    logic [7:0] address;
  } operation_t;

  // Core edge count, advanced once per core cycle at the falling edge
  longint core_edge = 0;
  int     read_edges = 0;
  bit     trace = 0;
  bit     grant_ahead = 0;
  int     sweep_edges = 0;
  bit     configured = 0;
  string  case_names [$];

  // Write side of each buffer
  longint               word_count [PORTS];
  longint               word_at [PORTS][64];
  int                   expected_address [PORTS];
  bit                   resync [PORTS];
  int                   frame_words_left [PORTS];
  int                   units_total [PORTS];
  int                   unit_next [PORTS];
  walk_t                walk [PORTS];
  int                   prbs_left [PORTS];
  int                   prb_unit [PORTS];
  logic [CONTENT_W-1:0] prb_content [PORTS];
  candidate_t           candidates [PORTS][$];
  read_t                reads [PORTS][$];
  bit                   walk_read_at [PORTS][longint];

  // Samples of the current core edge
  bit         reader_posted [PORTS];
  bit         reader_valid [PORTS];
  bit         reader_ready [PORTS];
  prb_t       reader_prb [PORTS];
  bit         bank_posted [BANKS];
  logic [7:0] bank_address [BANKS];

  // PRBs between the port reader and the bank
  record_t    records [int];
  int         next_id = 0;
  int         presented [PORTS][$];
  bit         pending [PORTS];
  int         occupant [PORTS];
  bit         arbiter_held [PORTS];
  int         held_cause [PORTS];
  operation_t lanes [LANES][$];

  // Results of the present segment and of the run
  int     case_index = -1;
  bit     last_rst_n = 0;
  bit     segment_active = 0;
  int     segment_measured = 0;
  int     segment_excluded = 0;
  int     segment_by_cause [CAUSES];
  int     segment_max = -1;
  int     segment_over = 0;
  int     measured = 0;
  int     excluded = 0;
  int     excluded_by_cause [CAUSES];
  int     excluded_behind = 0;
  int     asked = 0;
  int     asked_by_cause [CAUSES];
  int     ask_wait_cause [PORTS];
  bit     ask_open [PORTS];
  longint ask_edge [PORTS];
  int     longest_ask_wait = 0;
  int     unmatched = 0;
  int     faults = 0;
  int     passed_over = 0;
  int     lost_at_reset = 0;
  int     worst_cycles = -1;
  string  worst_text = "";
  int     over_limit = 0;
  int     waited_before_e1 = 0;
  int     histogram [MAX_CYCLES + 1];
  int     shortest_read_to_e1 = -1;

  function automatic void configure();
    string list;
    int    start;
    if (configured) begin
      return;
    end
    configured = 1;
    void'($value$plusargs("writeback_read_edges=%d", read_edges));
    trace = $test$plusargs("writeback_trace");
    if (!$value$plusargs("test=%s", list)) begin
      list = "workload";
    end
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == "+") begin
        if (i > start) begin
          case_names.push_back(list.substr(start, i - 1));
        end
        start = i + 1;
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      expected_address[p] = 0;
      resync[p] = 1;
      word_count[p] = 0;
      occupant[p] = -1;
      pending[p] = 0;
      arbiter_held[p] = 0;
      for (int a = 0; a < 64; a++) begin
        word_at[p][a] = -1;
      end
    end
    for (int c = 0; c <= MAX_CYCLES; c++) begin
      histogram[c] = 0;
    end
    for (int c = 0; c < CAUSES; c++) begin
      excluded_by_cause[c] = 0;
      segment_by_cause[c] = 0;
      asked_by_cause[c] = 0;
    end
    $display("writeback: probe attached, E0 is the buffer read plus %0d edges, limit %0d cycles",
             read_edges, LIMIT);
  endfunction

  // Read the number after a name in a hierarchical path
  function automatic int index_after(input string path, input string name);
    int value;
    int digits;
    for (int i = 0; i + name.len() <= path.len(); i++) begin
      if (path.substr(i, i + name.len() - 1) == name) begin
        value = 0;
        digits = 0;
        for (int k = i + name.len(); k < path.len() && path[k] >= "0" && path[k] <= "9"; k++) begin
          value = value * 10 + int'(path[k] - "0");
          digits++;
        end
        if (digits > 0) begin
          return value;
        end
      end
    end
    $error("writeback: no %s in the instance path %s", name, path);
    return -1;
  endfunction

  function automatic void fault(input string message);
    faults++;
    if (faults <= 20) begin
      $display("writeback: FAULT %s", message);
    end
  endfunction

  // Walk the byte stream of one buffer from its writes
  // A write that does not follow the last one marks a reset of the buffer, so the
  // walk waits for address 0, where both pointers restart, and takes a descriptor there.
  function automatic void buffer_write(input int port, input logic [5:0] address, input logic [63:0] data);
    longint word;
    if (int'(address) != expected_address[port]) begin
      resync[port] = 1;
    end
    expected_address[port] = (int'(address) + 1) % 64;
    word = word_count[port];
    word_count[port]++;
    word_at[port][address] = word;
    if (resync[port]) begin
      if (address != 6'd0) begin
        return;
      end
      resync[port] = 0;
      frame_words_left[port] = 0;
    end
    if (frame_words_left[port] == 0) begin
      units_total[port] = int'(data[12:0]);
      unit_next[port] = 0;
      walk[port] = WALK_HEADER;
      frame_words_left[port] = (units_total[port] + 2) / 2;
      return;
    end
    frame_words_left[port]--;
    take_unit(port, data[63:32], word);
    take_unit(port, data[31:0], word);
  endfunction

  function automatic void take_unit(input int port, input logic [31:0] unit, input longint word);
    int position;
    position = unit_next[port];
    unit_next[port]++;
    if (position >= units_total[port]) begin
      return;
    end
    case (walk[port])
      WALK_HEADER: begin
        prbs_left[port] = (unit[7:0] == 8'd0) ? 273 : int'(unit[7:0]);
        prb_unit[port] = 0;
        walk[port] = WALK_PRB;
      end
      WALK_PRB: begin
        if (prb_unit[port] == 0) begin
          if (position + 7 > units_total[port]) begin
            walk[port] = WALK_TRAIL;
            return;
          end
          prb_content[port] = CONTENT_W'(unit[27:0]);
        end else begin
          prb_content[port] = {prb_content[port][CONTENT_W-33:0], unit};
        end
        prb_unit[port]++;
        if (prb_unit[port] == 7) begin
          candidate_t found;
          found.content = prb_content[port];
          found.last_word = word;
          candidates[port].push_back(found);
          prb_unit[port] = 0;
          prbs_left[port]--;
          if (prbs_left[port] == 0) begin
            walk[port] = WALK_HEADER;
          end
        end
      end
      default: begin
      end
    endcase
  endfunction

  function automatic void buffer_read(input int port, input logic [5:0] address, input longint at_edge);
    read_t entry;
    entry.at_edge = at_edge;
    entry.word = word_at[port][address];
    reads[port].push_back(entry);
    if (reads[port].size() > READ_HISTORY) begin
      read_t oldest;
      oldest = reads[port].pop_front();
      walk_read_at[port].delete(oldest.at_edge);
    end
  endfunction

  // Mark a read of the header walk, which a PRB's last word may share
  function automatic void walk_read(input int port, input longint at_edge);
    walk_read_at[port][at_edge] = 1;
  endfunction

  function automatic bit prb_read_at(input int port, input int index);
    return !walk_read_at[port].exists(reads[port][index].at_edge);
  endfunction

  // Find E0 of a PRB that entered the reader's PRB register at edge e1
  // E0 is the first read of the PRB's last word after the latest read, before e1, of the
  // word before it, which holds only this PRB's bytes, plus read_edges. With 0, E0 is the
  // read edge at the buffer's read port, as the specification defines it; release 1.0
  // defined it as the reader's take, 2 edges later. Reads of the last word for a section
  // header or for the next PRB are thereby passed over. A reader granted ahead may wait
  // between its first words and its last, so the walk's reads, which it marks, are
  // passed over as well.
  function automatic void locate(input int id, input logic [CONTENT_W-1:0] content);
    int     port;
    int     match;
    int     second_last;
    int     last;
    longint last_word;
    port = records[id].port;
    match = -1;
    foreach (candidates[port][i]) begin
      if (candidates[port][i].content == content) begin
        match = i;
        break;
      end
    end
    if (match < 0) begin
      unmatched++;
      fault($sformatf("port %0d slot %0d: PRB not found in the buffer's write history", port, records[id].slot));
      return;
    end
    last_word = candidates[port][match].last_word;
    passed_over += match;
    for (int i = 0; i <= match; i++) begin
      void'(candidates[port].pop_front());
    end
    second_last = -1;
    for (int i = reads[port].size() - 1; i >= 0; i--) begin
      if (reads[port][i].at_edge <= records[id].e1 - 1 && reads[port][i].word == last_word - 1
          && prb_read_at(port, i)) begin
        second_last = i;
        break;
      end
    end
    last = -1;
    if (second_last >= 0) begin
      for (int i = second_last + 1; i < reads[port].size(); i++) begin
        if (reads[port][i].at_edge <= records[id].e1 - 1 && reads[port][i].word == last_word
            && prb_read_at(port, i)) begin
          last = i;
          break;
        end
      end
    end
    if (last < 0) begin
      unmatched++;
      fault($sformatf("port %0d slot %0d: no read of its last word before E1", port, records[id].slot));
      return;
    end
    records[id].e0 = reads[port][last].at_edge + read_edges;
    if (shortest_read_to_e1 < 0 || records[id].e1 - reads[port][last].at_edge < shortest_read_to_e1) begin
      shortest_read_to_e1 = int'(records[id].e1 - reads[port][last].at_edge);
    end
    if (records[id].e0 >= records[id].e1) begin
      fault($sformatf("port %0d slot %0d: E0 at or after E1, so %0d read edges are too many",
                      port, records[id].slot, read_edges));
      return;
    end
    records[id].located = 1;
  endfunction

  // Count one PRB at its bank write
  function automatic void finish(input int id);
    record_t record;
    int      cycles;
    record = records[id];
    records.delete(id);
    if (!record.located) begin
      return;
    end
    cycles = int'(core_edge - record.e0);
    if (trace) begin
      $display("writeback: trace port %0d slot %0d E0 %0d E1 %0d E2 %0d E3 %0d write %0d, %0d cycles%s",
               record.port, record.slot, record.e0, record.e1, record.e2, record.e3, core_edge, cycles,
               record.held ? {", held for ", CAUSE_NAMES[record.cause]} : "");
    end
    if (cycles < 0) begin
      fault($sformatf("port %0d slot %0d written before its E0", record.port, record.slot));
      return;
    end
    if (record.held) begin
      excluded++;
      segment_excluded++;
      excluded_by_cause[record.cause]++;
      segment_by_cause[record.cause]++;
      if (record.behind) begin
        excluded_behind++;
      end
      return;
    end
    measured++;
    segment_measured++;
    histogram[cycles > MAX_CYCLES ? MAX_CYCLES : cycles]++;
    if (record.e1 - record.e0 > 1) begin
      waited_before_e1++;
    end
    if (cycles > LIMIT) begin
      over_limit++;
      segment_over++;
    end
    if (cycles > segment_max) begin
      segment_max = cycles;
    end
    if (cycles > worst_cycles) begin
      worst_cycles = cycles;
      worst_text = $sformatf("port %0d slot %0d %0d cycles (E0 to E1 %0d, E1 to E2 %0d, E2 to E3 %0d, E3 to bank write %0d) at %0t in %s",
                             record.port, record.slot, cycles, record.e1 - record.e0, record.e2 - record.e1,
                             record.e3 - record.e2, core_edge - record.e3, $realtime, case_name(case_index));
    end
    if (measured % 1000 == 0) begin
      $display("writeback: %0d PRBs measured, %0d excluded, longest %0d cycles", measured, excluded, worst_cycles);
    end
  endfunction

  // Name a case by the core resets seen, since the bench resets every domain before each case
  function automatic string case_name(input int index);
    if (index >= 0 && index < case_names.size()) begin
      return case_names[index];
    end
    return $sformatf("reset segment %0d", index + 1);
  endfunction

  function automatic string cause_list(input int counts [CAUSES]);
    string text;
    text = "";
    for (int c = 0; c < CAUSES; c++) begin
      text = {text, c == 0 ? "" : ", ", $sformatf("%s %0d", CAUSE_NAMES[c], counts[c])};
    end
    return text;
  endfunction

  // Name the cause of a wait in the input register of a port
  // A pair held for the write two operations ahead is a conflict of the banks
  // themselves, and it is named first, since the PRB could not have gone then.
  function automatic int wait_cause(input int port, input logic [3:0] lane_busy, input logic [1:0] pair,
                                    input bit take_release, input bit take_reader);
    if (lane_busy[pair]) begin
      return CAUSE_PAIR;
    end
    if (take_release) begin
      return CAUSE_RELEASE;
    end
    if (!take_reader) begin
      fault($sformatf("port %0d held on a free pair with nothing granted", port));
    end
    return CAUSE_PORT;
  endfunction

  function automatic void close_segment();
    if (!segment_active) begin
      return;
    end
    if (records.size() != 0) begin
      lost_at_reset += records.size();
      $display("writeback: %0d PRBs were still in flight at the reset", records.size());
    end
    $display("writeback: %s: %0d PRBs measured, %0d over %0d cycles, %0d excluded (%s), longest %0d cycles",
             case_name(case_index), segment_measured, segment_over, LIMIT, segment_excluded,
             cause_list(segment_by_cause), segment_max);
    segment_active = 0;
    for (int c = 0; c < CAUSES; c++) begin
      segment_by_cause[c] = 0;
    end
    segment_over = 0;
    segment_measured = 0;
    segment_excluded = 0;
    segment_max = -1;
  endfunction

  function automatic void clear();
    records.delete();
    for (int p = 0; p < PORTS; p++) begin
      presented[p].delete();
      pending[p] = 0;
      occupant[p] = -1;
      arbiter_held[p] = 0;
      ask_open[p] = 0;
      candidates[p].delete();
      reads[p].delete();
      walk_read_at[p].delete();
      resync[p] = 1;
      for (int a = 0; a < 64; a++) begin
        word_at[p][a] = -1;
      end
    end
    for (int k = 0; k < LANES; k++) begin
      lanes[k].delete();
    end
  endfunction

  // Resolve one core edge once every tap has posted its samples
  function automatic void settle(input bit rst_n, input bit sweep,
                                 input logic [PORTS-1:0] in_load, input logic [PORTS-1:0] in_valid,
                                 input logic [PORTS-1:0] in_taken, input logic [PORTS-1:0][9:0] in_slot,
                                 input logic [LANES-1:0] lane_busy, input bit take_release, input bit take_reader,
                                 input bit op_release, input logic [9:0] op_slot,
                                 input logic [PORTS-1:0] ask_pending, input logic [PORTS-1:0][1:0] ask_pair,
                                 input logic [PORTS-1:0] ask_granted);
    core_edge++;
    if (rst_n && !last_rst_n) begin
      case_index++;
    end
    last_rst_n = rst_n;

    // Clear at a core reset
    if (!rst_n) begin
      close_segment();
      clear();
      for (int p = 0; p < PORTS; p++) begin
        reader_posted[p] = 0;
      end
      for (int b = 0; b < BANKS; b++) begin
        bank_posted[b] = 0;
      end
      return;
    end

    // Match bank writes to the operations in flight on each pair
    // The sweep writes one edge after the combiner leaves it, so a write with no operation
    // in flight is taken as the sweep's until two edges after that.
    sweep_edges = sweep ? 2 : (sweep_edges > 0 ? sweep_edges - 1 : 0);
    for (int k = 0; k < LANES; k++) begin
      if (bank_posted[2 * k]) begin
        if (lanes[k].size() == 0) begin
          if (sweep_edges == 0) begin
            fault($sformatf("bank pair %0d written at address %0d with no operation in flight", k, bank_address[2 * k]));
          end
        end else begin
          operation_t operation;
          operation = lanes[k].pop_front();
          if (operation.address != bank_address[2 * k]) begin
            fault($sformatf("bank pair %0d written at address %0d, expected %0d", k, bank_address[2 * k],
                            operation.address));
          end
          if (!operation.release_op && records.exists(operation.id)) begin
            finish(operation.id);
          end
        end
      end
    end

    // Take new PRBs from the port readers
    for (int p = 0; p < PORTS; p++) begin
      if (reader_posted[p] && reader_valid[p]) begin
        if (!pending[p]) begin
          record_t record;
          int      id;
          id = next_id;
          next_id++;
          record.port = p;
          record.slot = reader_prb[p].slot;
          record.e0 = -1;
          record.e1 = core_edge - 1;
          record.e2 = -1;
          record.e3 = -1;
          record.located = 0;
          record.held = 0;
          record.cause = CAUSE_PAIR;
          record.behind = 0;
          records[id] = record;
          presented[p].push_back(id);
          pending[p] = 1;
          segment_active = 1;
          locate(id, {reader_prb[p].exponent, reader_prb[p].iq});
        end
        if (reader_ready[p]) begin
          pending[p] = 0;
        end
      end
      reader_posted[p] = 0;
    end

    // Mark PRBs held by the arbiter, and those waiting behind them
    // A PRB meets a bank conflict when the arbiter does not take it in the cycle after it
    // enters the input register (pair busy, another port or a release granted), or when it
    // waits in the reader's register because the arbiter held the PRB ahead at the edge
    // before. A wait for the input register's own refill edge is counted, not excluded.
    // The first cycle of a wait names its cause, and a PRB behind takes the cause of the
    // PRB that held it.
    for (int p = 0; p < PORTS; p++) begin
      if (in_valid[p] && !in_taken[p] && occupant[p] >= 0 && records.exists(occupant[p])
          && !records[occupant[p]].held) begin
        records[occupant[p]].held = 1;
        records[occupant[p]].cause = wait_cause(p, lane_busy, in_slot[p][1:0], take_release, take_reader);
      end
      if (arbiter_held[p] && !in_load[p] && presented[p].size() != 0 && records.exists(presented[p][0])
          && !records[presented[p][0]].held) begin
        records[presented[p][0]].held = 1;
        records[presented[p][0]].cause = held_cause[p];
        records[presented[p][0]].behind = 1;
      end
      arbiter_held[p] = in_valid[p] && !in_taken[p];
      if (arbiter_held[p] && occupant[p] >= 0 && records.exists(occupant[p])) begin
        held_cause[p] = records[occupant[p]].cause;
      end
    end

    // Name the waits of requests ahead of the last-word read
    // With a grant ahead of the read, a PRB waits in the buffer, so these waits are
    // counted apart and leave its write-back time as it is.
    for (int p = 0; p < PORTS; p++) begin
      if (ask_pending[p] && !ask_open[p]) begin
        ask_open[p] = 1;
        ask_edge[p] = core_edge;
        ask_wait_cause[p] = -1;
      end
      if (ask_open[p] && !ask_granted[p] && ask_wait_cause[p] < 0) begin
        ask_wait_cause[p] = wait_cause(p, lane_busy, ask_pair[p], take_release, take_reader);
      end
      if (ask_open[p] && ask_granted[p]) begin
        ask_open[p] = 0;
        asked++;
        if (core_edge - ask_edge[p] > longest_ask_wait) begin
          longest_ask_wait = int'(core_edge - ask_edge[p]);
        end
        if (ask_wait_cause[p] >= 0) begin
          asked_by_cause[ask_wait_cause[p]]++;
        end
      end
    end

    // Queue the operations on their bank pairs in the order of the operation register
    // A release is seen one edge after it enters the operation register, at the edge
    // at which the PRB granted behind it is seen, so it is queued first.
    if (op_release) begin
      operation_t operation;
      operation.release_op = 1;
      operation.id = -1;
      operation.address = op_slot[9:2];
      lanes[op_slot[1:0]].push_back(operation);
    end
    for (int p = 0; p < PORTS; p++) begin
      if (in_taken[p]) begin
        operation_t operation;
        if (occupant[p] < 0) begin
          fault($sformatf("port %0d granted with no PRB seen entering the input register", p));
          continue;
        end
        if (records.exists(occupant[p])) begin
          records[occupant[p]].e3 = core_edge;
          if (records[occupant[p]].slot != in_slot[p]) begin
            fault($sformatf("port %0d granted slot %0d, expected %0d", p, in_slot[p], records[occupant[p]].slot));
          end
        end
        operation.release_op = 0;
        operation.id = occupant[p];
        operation.address = in_slot[p][9:2];
        lanes[in_slot[p][1:0]].push_back(operation);
        occupant[p] = -1;
      end
    end

    // Load the input registers
    for (int p = 0; p < PORTS; p++) begin
      if (in_load[p]) begin
        if (presented[p].size() == 0) begin
          fault($sformatf("port %0d input register loaded with no PRB presented", p));
          continue;
        end
        occupant[p] = presented[p].pop_front();
        if (records.exists(occupant[p])) begin
          records[occupant[p]].e2 = core_edge;
        end
      end
    end

    for (int b = 0; b < BANKS; b++) begin
      bank_posted[b] = 0;
    end
  endfunction

  // Report the run
  function automatic void report();
    bit failed;
    close_segment();
    $display("writeback: %0d PRBs measured, %0d excluded for a bank conflict, %0d not located, %0d probe faults",
             measured, excluded, unmatched, faults);
    $display("writeback: %0d PRBs passed over in the buffers (dropped or skipped sections), %0d lost at resets",
             passed_over, lost_at_reset);
    for (int c = 0; c <= MAX_CYCLES; c++) begin
      if (histogram[c] != 0) begin
        $display("writeback: %s%0d cycles: %0d PRBs", c == MAX_CYCLES ? "at least " : "", c, histogram[c]);
      end
    end
    $display("writeback: excluded by cause: %s, of which %0d behind a held PRB of their port",
             cause_list(excluded_by_cause), excluded_behind);
    if (grant_ahead) begin
      $display("writeback: %0d PRBs granted ahead of the last-word read, waits in the buffer: %s, longest %0d cycles",
               asked, cause_list(asked_by_cause), longest_ask_wait);
    end
    $display("writeback: %0d measured PRBs waited more than one cycle between E0 and E1", waited_before_e1);
    $display("writeback: shortest buffer read to E1 was %0d edges", shortest_read_to_e1);
    if (worst_cycles >= 0) begin
      $display("writeback: worst PRB %s", worst_text);
    end
    $display("FIGURE writeback_cycles %0d", worst_cycles);
    $display("FIGURE writeback_measured %0d", measured);
    $display("FIGURE writeback_excluded %0d", excluded);
    for (int c = 0; c < CAUSES; c++) begin
      $display("FIGURE writeback_excluded_%s %0d", CAUSE_NAMES[c], excluded_by_cause[c]);
    end
    if (grant_ahead) begin
      $display("FIGURE writeback_granted_ahead %0d", asked);
      for (int c = 0; c < CAUSES; c++) begin
        $display("FIGURE writeback_buffer_wait_%s %0d", CAUSE_NAMES[c], asked_by_cause[c]);
      end
    end
    failed = 0;
    if (measured == 0) begin
      $display("writeback: FAIL no PRB was measured");
      failed = 1;
    end
    if (worst_cycles > LIMIT) begin
      $display("writeback: FAIL %0d PRBs took more than %0d cycles, the longest %0d", over_limit, LIMIT, worst_cycles);
      failed = 1;
    end
    if (unmatched != 0 || faults != 0) begin
      $display("writeback: FAIL the probe lost track of %0d PRBs and saw %0d faults", unmatched, faults);
      failed = 1;
    end
    if (failed) begin
      $error("writeback latency check failed");
    end else begin
      $display("writeback: PASS longest %0d cycles over %0d PRBs", worst_cycles, measured);
    end
  endfunction

endpackage

// Elastic buffer tap
module writeback_buffer_tap (
  input logic        wclk,
  input logic        wen,
  input logic [5:0]  waddr,
  input logic [63:0] wdata,
  input logic        rclk,
  input logic        ren,
  input logic [5:0]  raddr
);

  int port;

  initial begin
    writeback_probe_pkg::configure();
    port = writeback_probe_pkg::index_after($sformatf("%m"), "g_port[");
  end

  always @(posedge wclk) begin
    if (wen === 1'b1 && port >= 0) begin
      writeback_probe_pkg::buffer_write(port, waddr, wdata);
    end
  end

  always @(posedge rclk) begin
    if (ren === 1'b1 && port >= 0) begin
      writeback_probe_pkg::buffer_read(port, raddr, writeback_probe_pkg::core_edge + 1);
    end
  end

endmodule

// Port reader output tap
module writeback_reader_tap
  import ul_cwm_pkg::*;
(
  input logic clk,
  input logic prb_valid,
  input prb_t prb,
  input logic prb_ready,
  input logic walk_read
);

  int port;

  initial begin
    writeback_probe_pkg::configure();
    port = writeback_probe_pkg::index_after($sformatf("%m"), "g_port[");
  end

  always @(posedge clk) begin
    if (port >= 0) begin
      writeback_probe_pkg::reader_posted[port] = 1;
      writeback_probe_pkg::reader_valid[port] = (prb_valid === 1'b1);
      writeback_probe_pkg::reader_ready[port] = (prb_ready === 1'b1);
      writeback_probe_pkg::reader_prb[port] = prb;
      if (walk_read === 1'b1) begin
        writeback_probe_pkg::walk_read(port, writeback_probe_pkg::core_edge + 1);
      end
    end
  end

endmodule

// Bank tap
module writeback_bank_tap (
  input logic       clk,
  input logic       ce,
  input logic       we,
  input logic [7:0] addr
);

  int bank;

  initial begin
    writeback_probe_pkg::configure();
    bank = writeback_probe_pkg::index_after($sformatf("%m"), "u_bank");
  end

  always @(posedge clk) begin
    if (ce === 1'b1 && we === 1'b1 && bank >= 0) begin
      writeback_probe_pkg::bank_posted[bank] = 1;
      writeback_probe_pkg::bank_address[bank] = addr;
    end
  end

endmodule

// Combiner tap, which also resolves each edge and reports the run
module writeback_combiner_tap
  import ul_cwm_pkg::*;
(
  input logic                    clk,
  input logic                    rst_n,
  input logic                    sweep,
  input logic [PORTS-1:0]        in_load,
  input logic [PORTS-1:0]        in_valid,
  input logic [PORTS-1:0]        in_taken,
  input logic [PORTS-1:0][9:0]   in_slot,
  input logic [3:0]              lane_busy,
  input logic                    take_release,
  input logic                    take_reader,
  input logic                    op_release,
  input logic [9:0]              op_slot,
  input logic [PORTS-1:0]        ask_pending,
  input logic [PORTS-1:0][1:0]   ask_pair,
  input logic [PORTS-1:0]        ask_granted
);

  logic                  sampled_rst_n;
  logic                  sampled_sweep;
  logic [PORTS-1:0]      sampled_load;
  logic [PORTS-1:0]      sampled_valid;
  logic [PORTS-1:0]      sampled_taken;
  logic [PORTS-1:0][9:0] sampled_slot;
  logic [3:0]            sampled_lane_busy;
  logic                  sampled_release;
  logic                  sampled_reader;
  logic                  sampled_op_release;
  logic [9:0]            sampled_op_slot;
  logic [PORTS-1:0]      sampled_ask_pending;
  logic [PORTS-1:0][1:0] sampled_ask_pair;
  logic [PORTS-1:0]      sampled_ask_granted;

  initial begin
    writeback_probe_pkg::configure();
`ifdef WRITEBACK_GRANT_AHEAD
    writeback_probe_pkg::grant_ahead = 1;
`endif
  end

  // Sample with the design at the rising edge
  always @(posedge clk) begin
    sampled_rst_n = (rst_n === 1'b1);
    sampled_sweep = (sweep === 1'b1);
    sampled_load = in_load;
    sampled_valid = in_valid;
    sampled_taken = in_taken;
    sampled_slot = in_slot;
    sampled_lane_busy = lane_busy;
    sampled_release = (take_release === 1'b1);
    sampled_reader = (take_reader === 1'b1);
    sampled_op_release = (op_release === 1'b1);
    sampled_op_slot = op_slot;
    sampled_ask_pending = ask_pending;
    sampled_ask_pair = ask_pair;
    sampled_ask_granted = ask_granted;
  end

  // Resolve at the falling edge, after every tap has posted the rising edge
  always @(negedge clk) begin
    writeback_probe_pkg::settle(sampled_rst_n, sampled_sweep, sampled_load, sampled_valid, sampled_taken,
                                sampled_slot, sampled_lane_busy, sampled_release, sampled_reader,
                                sampled_op_release, sampled_op_slot, sampled_ask_pending, sampled_ask_pair,
                                sampled_ask_granted);
  end

  final begin
    writeback_probe_pkg::report();
  end

endmodule

bind eb_ram writeback_buffer_tap u_writeback_tap (
  .wclk  (wclk),
  .wen   (wen),
  .waddr (waddr),
  .wdata (wdata),
  .rclk  (rclk),
  .ren   (ren),
  .raddr (raddr)
);

// A reader granted ahead of its last-word read holds a PRB in its register for one cycle
`ifdef WRITEBACK_GRANT_AHEAD
bind port_reader writeback_reader_tap u_writeback_tap (
  .clk       (clk),
  .prb_valid (prb_valid),
  .prb       (prb),
  .prb_ready (1'b1),
  .walk_read (walk_read)
);
`else
bind port_reader writeback_reader_tap u_writeback_tap (
  .clk       (clk),
  .prb_valid (prb_valid),
  .prb       (prb),
  .prb_ready (prb_ready),
  .walk_read (1'b0)
);
`endif

bind bank_ram writeback_bank_tap u_writeback_tap (
  .clk  (clk),
  .ce   (ce),
  .we   (we),
  .addr (addr)
);

`ifdef WRITEBACK_GRANT_AHEAD
bind combiner writeback_combiner_tap u_writeback_tap (
  .clk          (clk),
  .rst_n        (rst_n),
  .sweep        (sweep),
  .in_load      (in_load),
  .in_valid     (in_valid),
  .in_taken     (in_taken),
  .in_slot      (in_slot),
  .lane_busy    (lane_busy),
  .take_release (take_release),
  .take_reader  (take_reader),
  .op_release   (op_valid && op_release),
  .op_slot      (op_slot),
  .ask_pending  (ask_pending),
  .ask_pair     (ask_pair),
  .ask_granted  (reader_grant & {PORTS{take_reader}})
);
`else
bind combiner writeback_combiner_tap u_writeback_tap (
  .clk          (clk),
  .rst_n        (rst_n),
  .sweep        (sweep),
  .in_load      (in_load),
  .in_valid     (in_valid),
  .in_taken     (in_taken),
  .in_slot      (in_slot),
  .lane_busy    (lane_busy),
  .take_release (take_release),
  .take_reader  (take_reader),
  .op_release   (op_valid && op_release),
  .op_slot      (op_slot),
  .ask_pending  ('0),
  .ask_pair     ('0),
  .ask_granted  ('0)
);
`endif
