// In-band configuration, registers and counters

module config_ctrl
  import ul_cwm_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    ready_in,

  // Configuration stream
  input  logic [63:0]             cfg_data,
  input  logic                    cfg_valid,
  input  logic                    cfg_sop,
  input  logic                    cfg_eop,
  input  logic [2:0]              cfg_mty,
  output logic                    cfg_ready,

  // Registers
  output cfg_t                    cfg,
  output logic                    epoch_load,
  output logic [15:0]             epoch_count,
  output logic [29:0]             epoch_time,
  input  logic                    epoch_error,
  input  logic [TIME_W-1:0]       now,
  input  logic                    time_valid,
  input  logic                    tod_valid,

  // Window offsets
  input  logic [PORTS-1:0][15:0]  offsets,
  output logic                    off_wr_valid,
  output logic [1:0]              off_wr_port,
  output logic [15:0]             off_wr_value,

  // Stream table
  output logic                    st_valid,
  output logic                    st_write,
  output logic [6:0]              st_stream,
  output logic [31:0]             st_wdata,
  input  logic                    st_ready,
  input  logic                    st_rvalid,
  input  logic [63:0]             st_rdata,

  // Histogram reads
  output logic                    hr_valid,
  output logic [7:0]              hr_addr,
  input  logic                    hr_ready,
  input  logic                    hr_rvalid,
  input  logic [31:0]             hr_rdata,

  // Events
  input  port_events_t [PORTS-1:0] port_events,
  input  hub_events_t             hub_events,
  input  out_events_t             out_events,

  // Responses to the egress packer
  output logic                    resp_valid,
  output logic [63:0]             resp_data,
  output logic                    resp_last,
  input  logic                    resp_ready
);

  localparam int IN_DEPTH   = 5;
  localparam int RESP_DEPTH = 4;
  localparam int COUNTERS   = 51;
  localparam int INC_W      = 9;
  localparam int IN_COUNT_W   = $clog2(IN_DEPTH + 1);
  localparam int RESP_COUNT_W = $clog2(RESP_DEPTH + 1);

  localparam logic [31:0] VERSION = 32'h0001_0000;
  localparam logic [15:0] HORIZON_MIN = 16'd4096;
  localparam logic [29:0] EPOCH_MIN   = 30'd4096;

  // Counter numbers, port counters first (kind * 4 + port)
  localparam int CNT_FRAMES_GOOD      = 0;
  localparam int CNT_FRAMES_BAD       = 4;
  localparam int CNT_MALFORMED        = 8;
  localparam int CNT_NO_TIME          = 12;
  localparam int CNT_DROPPED          = 16;
  localparam int CNT_SECTIONS_SKIPPED = 20;
  localparam int CNT_PRBS_COMBINED    = 24;
  localparam int CNT_PRBS_DROPPED     = 28;
  localparam int CNT_HEADERS_ADMITTED = 32;
  localparam int CNT_CONTEXTS_OPENED  = 33;
  localparam int CNT_CORR_OPENED      = 34;
  localparam int CNT_DROP_TIME        = 35;
  localparam int CNT_DROP_STREAM      = 36;
  localparam int CNT_DROP_EARLY       = 37;
  localparam int CNT_DROP_LATE        = 38;
  localparam int CNT_DROP_TABLE       = 39;
  localparam int CNT_DROP_POOL        = 40;
  localparam int CNT_DROP_CREDIT      = 41;
  localparam int CNT_DUPLICATE        = 42;
  localparam int CNT_EXP_CLAMPED      = 43;
  localparam int CNT_SECTIONS_SENT    = 44;
  localparam int CNT_CORR_SENT        = 45;
  localparam int CNT_ERRORED_SENT     = 46;
  localparam int CNT_INCOMPLETE_SENT  = 47;
  localparam int CNT_CFG_ERRORS       = 48;
  localparam int CNT_STALE_COMMITS    = 49;
  localparam int CNT_FOREIGN_TAG      = 50;

  // Register numbers in the low page (address / 4)
  localparam logic [4:0] REG_VERSION       = 5'd0;
  localparam logic [4:0] REG_CONTROL       = 5'd1;
  localparam logic [4:0] REG_STATUS        = 5'd2;
  localparam logic [4:0] REG_EPOCH_COUNT   = 5'd3;
  localparam logic [4:0] REG_EPOCH_TIME    = 5'd4;
  localparam logic [4:0] REG_NUMEROLOGY    = 5'd5;
  localparam logic [4:0] REG_DEADLINE_BASE = 5'd6;
  localparam logic [4:0] REG_CORR_HORIZON  = 5'd7;
  localparam logic [4:0] REG_EARLY_LIMIT   = 5'd8;
  localparam logic [4:0] REG_HIST_CTRL     = 5'd9;
  localparam logic [4:0] REG_EPOCH_TICKS   = 5'd10;
  localparam logic [4:0] REG_OFFSET_LIMITS = 5'd11;
  localparam logic [4:0] REG_PORT_OFFSET0  = 5'd12;
  localparam logic [4:0] REG_PORT_OFFSET1  = 5'd13;
  localparam logic [4:0] REG_PORT_OFFSET2  = 5'd14;
  localparam logic [4:0] REG_PORT_OFFSET3  = 5'd15;
  localparam logic [4:0] REG_NOW           = 5'd16;

  typedef enum logic [1:0] {
    OP_NONE,
    OP_WRITE,
    OP_READ
  } cmd_op_t;

  typedef enum logic [2:0] {
    SPACE_NONE,
    SPACE_REG,
    SPACE_COUNTER,
    SPACE_STREAM_LO,
    SPACE_STREAM_HI,
    SPACE_HIST
  } cmd_space_t;

  typedef enum logic [2:0] {
    PH_EXEC,
    PH_HEADER1,
    PH_WAIT_READY,
    PH_WAIT_DATA,
    PH_END
  } cmd_phase_t;

  // Input register
  // The stream's inputs arrive late in the cycle, so they are registered
  // before any logic and cfg_ready is counted against the words in flight.
  logic        word_valid;
  logic        head_sop;
  logic        head_eop;
  logic [2:0]  head_mty;
  logic [63:0] head_data;
  logic [15:0] head_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      head_sop   <= 1'b0;
      head_eop   <= 1'b0;
      head_mty   <= 3'd0;
      head_data  <= 64'd0;
    end else begin
      word_valid <= cfg_valid && cfg_ready;
      head_sop   <= cfg_sop;
      head_eop   <= cfg_eop;
      head_mty   <= cfg_mty;
      head_data  <= cfg_data;
    end
  end

  assign head_addr = head_data[47:32];

  // Packet parser
  logic        in_packet;
  logic        packet_ok;
  logic [7:0]  packet_tag;
  logic        item_valid;
  cmd_op_t     item_op;
  logic        item_end;
  logic [1:0]  parse_errors;

  always_comb begin
    item_valid   = 1'b0;
    item_op      = OP_NONE;
    item_end     = 1'b0;
    parse_errors = 2'd0;
    if (head_sop) begin
      // Close a packet that had no end
      item_valid   = in_packet;
      item_end     = in_packet;
      parse_errors = 2'(in_packet) + 2'((head_data[63:56] != 8'hC1) || (head_eop && (head_mty != 3'd0)));
    end else if (in_packet) begin
      if (packet_ok && head_eop && (head_mty != 3'd0)) begin
        item_valid   = 1'b1;
        item_end     = 1'b1;
        parse_errors = 2'd1;
      end else if (packet_ok) begin
        item_end = head_eop;
        case (head_data[63:62])
          2'b01:   item_op = OP_WRITE;
          2'b10:   item_op = OP_READ;
          default: item_op = OP_NONE;
        endcase
        item_valid = (item_op != OP_NONE) || head_eop;
      end else begin
        item_valid = head_eop;
        item_end   = head_eop;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet  <= 1'b0;
      packet_ok  <= 1'b0;
      packet_tag <= 8'd0;
    end else if (word_valid) begin
      if (head_sop) begin
        in_packet  <= !head_eop;
        packet_ok  <= (head_data[63:56] == 8'hC1) && !(head_eop && (head_mty != 3'd0));
        packet_tag <= head_data[55:48];
      end else if (head_eop) begin
        in_packet <= 1'b0;
      end
    end
  end

  // Address decode
  cmd_space_t item_space;
  logic [5:0] item_index;

  always_comb begin
    item_space = SPACE_NONE;
    item_index = head_addr[7:2];
    if (head_addr[1:0] != 2'd0) begin
      item_space = SPACE_NONE;
    end else if ((head_addr[15:7] == 9'd0) && (head_addr[6:2] <= REG_NOW)) begin
      item_space = SPACE_REG;
    end else if ((head_addr[15:8] == 8'h01) && (head_addr[7:2] < 6'(COUNTERS))) begin
      item_space = SPACE_COUNTER;
    end else if (head_addr[15:10] == 6'b000100) begin
      item_space = head_addr[2] ? SPACE_STREAM_HI : SPACE_STREAM_LO;
    end else if (head_addr[15:10] == 6'b001000) begin
      item_space = SPACE_HIST;
    end
  end

  // Command queue
  localparam int ITEM_W = 2 + 3 + 6 + 16 + 32 + 8 + 1;

  logic                  item_push;
  logic [ITEM_W-1:0]     item_word;
  logic                  queue_valid;
  logic [ITEM_W-1:0]     queue_word;
  logic [IN_COUNT_W-1:0] queue_count;
  logic                  cmd_take;
  logic                  queue_pop;

  assign item_push = word_valid && item_valid;
  assign item_word = {item_op, item_space, item_index, head_addr, head_data[31:0], packet_tag, item_end};
  assign queue_pop = cmd_take && queue_valid;

  config_ctrl_fifo #(
    .WIDTH (ITEM_W),
    .DEPTH (IN_DEPTH)
  ) u_in_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (item_push),
    .push_data  (item_word),
    .pop        (queue_pop),
    .head_valid (queue_valid),
    .head_data  (queue_word),
    .count      (queue_count)
  );

  // Hold the stream off during the sweep and while the queue is full
  // Pops are left out so that cfg_ready waits on no command logic. Counting the
  // word in the input register and a word taken now as queued keeps room for both.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ready <= 1'b0;
    end else begin
      cfg_ready <= ready_in
                && ((IN_COUNT_W + 1)'(queue_count) + (IN_COUNT_W + 1)'(word_valid)
                    + (IN_COUNT_W + 1)'(cfg_ready) < (IN_COUNT_W + 1)'(IN_DEPTH));
    end
  end

  // Command stage
  logic        cmd_valid;
  cmd_op_t     cmd_op;
  cmd_space_t  cmd_space;
  logic [5:0]  cmd_index;
  logic [15:0] cmd_addr;
  logic [31:0] cmd_data;
  logic [7:0]  cmd_tag;
  logic        cmd_end;
  logic        cmd_local_write;
  logic        cmd_offset;
  cmd_phase_t  phase;
  logic        resp_open;
  logic [1:0]  cmd_age;

  cmd_op_t     next_op;
  cmd_space_t  next_space;
  logic [5:0]  next_index;
  logic [15:0] next_addr;
  logic [31:0] next_data;
  logic [7:0]  next_tag;
  logic        next_end;

  assign {next_op, next_space, next_index, next_addr, next_data, next_tag, next_end} = queue_word;

  logic        emit_word;
  logic [63:0] emit_data;
  logic        emit_end;
  logic        credit_take;
  logic        credit_ok;
  logic        cmd_done;
  logic        finish;
  logic        exec_now;
  logic        reg_write;
  logic        ext_issue;
  logic        local_ready;
  logic [31:0] local_value;
  logic        ext_valid;
  logic [31:0] ext_value;
  logic        st_taken;
  logic        hr_taken;

  logic [RESP_COUNT_W-1:0] resp_credit;
  logic [COUNTERS-1:0][31:0] counter_value;

  assign credit_ok = (resp_credit != '0);

  // Hold the next command until an epoch load has taken effect
  // The time base needs a few cycles to check and load the pair, and a STATUS
  // read behind the load must see its outcome through the status register and
  // the read register, which add two cycles to the six the load takes.
  logic [3:0] load_settle;
  logic [1:0] offset_settle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_settle <= 4'd0;
    end else if (epoch_load) begin
      load_settle <= 4'd8;
    end else if (load_settle != 4'd0) begin
      load_settle <= load_settle - 4'd1;
    end
  end

  // Local reads use a value registered from the command's index, so a read
  // waits one cycle after its command is taken, and a window offset written
  // just before waits until the statistics show it.
  assign local_ready = (cmd_age != 2'd0) && !(cmd_offset && (offset_settle != 2'd0));

  assign exec_now  = cmd_valid && !epoch_load && (load_settle == 4'd0) && (phase == PH_EXEC);
  assign reg_write = exec_now && cmd_local_write;
  assign cmd_take  = !cmd_valid || cmd_done;

  // Step through the command, one action a cycle
  always_comb begin
    emit_word   = 1'b0;
    emit_data   = {16'd0, cmd_addr, local_value};
    emit_end    = 1'b0;
    credit_take = 1'b0;
    finish      = 1'b0;
    cmd_done    = 1'b0;
    ext_issue   = 1'b0;
    if (cmd_valid && !epoch_load && (load_settle == 4'd0)) begin
      case (phase)
        PH_EXEC: begin
          if (cmd_op == OP_READ) begin
            // Each response word needs a credit
            if (credit_ok && !resp_open) begin
              emit_word   = 1'b1;
              emit_data   = {8'h03, 8'h00, cmd_tag, 40'd0};
              credit_take = 1'b1;
            end else if (credit_ok && ((cmd_space == SPACE_STREAM_LO) || (cmd_space == SPACE_STREAM_HI)
                                       || (cmd_space == SPACE_HIST))) begin
              ext_issue   = 1'b1;
              credit_take = 1'b1;
            end else if (credit_ok && local_ready) begin
              emit_word   = 1'b1;
              credit_take = 1'b1;
              finish      = 1'b1;
            end
          end else if ((cmd_op == OP_WRITE) && (cmd_space == SPACE_STREAM_LO)) begin
            ext_issue = 1'b1;
          end else begin
            finish = 1'b1;
          end
        end
        PH_HEADER1: begin
          if (credit_ok) begin
            emit_word   = 1'b1;
            emit_data   = 64'd0;
            credit_take = 1'b1;
          end
        end
        PH_WAIT_READY: begin
          if (st_taken && st_write) begin
            finish = 1'b1;
          end
        end
        PH_WAIT_DATA: begin
          if (ext_valid) begin
            emit_word = 1'b1;
            emit_data = {16'd0, cmd_addr, ext_value};
            finish    = 1'b1;
          end
        end
        PH_END: begin
          emit_end = 1'b1;
          cmd_done = 1'b1;
        end
        default: begin
          cmd_done = 1'b1;
        end
      endcase
      if (finish && !(cmd_end && resp_open)) begin
        cmd_done = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid       <= 1'b0;
      cmd_op          <= OP_NONE;
      cmd_space       <= SPACE_NONE;
      cmd_index       <= 6'd0;
      cmd_addr        <= 16'd0;
      cmd_data        <= 32'd0;
      cmd_tag         <= 8'd0;
      cmd_end         <= 1'b0;
      cmd_local_write <= 1'b0;
      cmd_offset      <= 1'b0;
      cmd_age         <= 2'd0;
      phase           <= PH_EXEC;
      resp_open       <= 1'b0;
    end else begin
      if (cmd_age != 2'd3) begin
        cmd_age <= cmd_age + 2'd1;
      end

      if (cmd_valid) begin
        case (phase)
          PH_EXEC: begin
            if (emit_word && !resp_open) begin
              phase <= PH_HEADER1;
            end else if (ext_issue) begin
              phase <= PH_WAIT_READY;
            end
          end
          PH_HEADER1: begin
            if (emit_word) begin
              resp_open <= 1'b1;
              phase     <= PH_EXEC;
            end
          end
          PH_WAIT_READY: begin
            if ((st_taken && !st_write) || hr_taken) begin
              phase <= PH_WAIT_DATA;
            end
          end
          PH_END: begin
            resp_open <= 1'b0;
          end
          default: begin
          end
        endcase
        if (finish && cmd_end && resp_open) begin
          phase <= PH_END;
        end
      end

      // Take the next command
      if (cmd_take) begin
        cmd_valid       <= queue_valid;
        cmd_op          <= next_op;
        cmd_space       <= next_space;
        cmd_index       <= next_index;
        cmd_addr        <= next_addr;
        cmd_data        <= next_data;
        cmd_tag         <= next_tag;
        cmd_end         <= next_end;
        cmd_local_write <= (next_op == OP_WRITE) && (next_space != SPACE_STREAM_LO);
        cmd_offset      <= (next_space == SPACE_REG) && (next_index[4:2] == 3'd3);
        cmd_age         <= 2'd0;
        phase           <= ((next_op == OP_NONE) && next_end) ? PH_END : PH_EXEC;
      end
    end
  end

  // Stream table and histogram requests
  // The hub's ready only clears the request and is noted for the next cycle,
  // so it reaches no command logic in the cycle it arrives.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_valid  <= 1'b0;
      st_write  <= 1'b0;
      st_stream <= 7'd0;
      st_wdata  <= 32'd0;
      st_taken  <= 1'b0;
      hr_valid  <= 1'b0;
      hr_addr   <= 8'd0;
      hr_taken  <= 1'b0;
    end else begin
      st_taken <= st_valid && st_ready;
      hr_taken <= hr_valid && hr_ready;

      if (ext_issue && (cmd_space != SPACE_HIST)) begin
        st_valid  <= 1'b1;
        st_write  <= (cmd_op == OP_WRITE);
        st_stream <= cmd_addr[9:3];
        st_wdata  <= {11'd0, cmd_data[20:0]};
      end else if (st_ready) begin
        st_valid <= 1'b0;
      end

      if (ext_issue && (cmd_space == SPACE_HIST)) begin
        hr_valid <= 1'b1;
        hr_addr  <= cmd_addr[9:2];
      end else if (hr_ready) begin
        hr_valid <= 1'b0;
      end
    end
  end

  // Register read data from the hub and the statistics
  // Only one read is out at a time, so the word is held until its command takes it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ext_valid <= 1'b0;
      ext_value <= 32'd0;
    end else begin
      if (st_rvalid) begin
        ext_valid <= 1'b1;
        ext_value <= (cmd_space == SPACE_STREAM_HI) ? {25'd0, st_rdata[38:32]} : {11'd0, st_rdata[20:0]};
      end else if (hr_rvalid) begin
        ext_valid <= 1'b1;
        ext_value <= hr_rdata;
      end else if (finish && (phase == PH_WAIT_DATA)) begin
        ext_valid <= 1'b0;
      end
    end
  end

  // Bits outside the fields of STREAM_LO and STREAM_HI
  logic unused_stream_bits;

  assign unused_stream_bits = ^{st_rdata[63:39], st_rdata[31:21]};

  // Registers
  logic [15:0] corr_horizon_raw;
  logic [29:0] epoch_ticks_raw;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg.enable        <= 1'b0;
      epoch_load        <= 1'b0;
      epoch_count       <= 16'd0;
      epoch_time        <= 30'd0;
      cfg.numerology    <= 2'd0;
      cfg.deadline_base <= 16'd2500;
      corr_horizon_raw  <= 16'd12500;
      cfg.corr_horizon  <= 16'd12500;
      cfg.early_limit   <= 16'd25000;
      cfg.hist_base     <= 16'hFC00;
      cfg.hist_shift    <= 4'd6;
      cfg.quantile      <= 8'd243;
      epoch_ticks_raw   <= 30'd250000;
      cfg.epoch_ticks   <= 30'd250000;
      cfg.offset_min    <= 16'd0;
      cfg.offset_max    <= 16'd10000;
      off_wr_valid      <= 1'b0;
      off_wr_port       <= 2'd0;
      off_wr_value      <= 16'd0;
      offset_settle     <= 2'd0;
    end else begin
      epoch_load   <= 1'b0;
      off_wr_valid <= 1'b0;
      if (offset_settle != 2'd0) begin
        offset_settle <= offset_settle - 2'd1;
      end
      if (reg_write && (cmd_space == SPACE_REG)) begin
        case (cmd_index[4:0])
          REG_CONTROL: begin
            cfg.enable     <= cmd_data[0];
            epoch_load     <= cmd_data[1];
          end
          REG_EPOCH_COUNT: epoch_count <= cmd_data[15:0];
          REG_EPOCH_TIME: epoch_time <= cmd_data[29:0];
          REG_NUMEROLOGY: cfg.numerology <= cmd_data[1:0];
          REG_DEADLINE_BASE: cfg.deadline_base <= cmd_data[15:0];
          REG_CORR_HORIZON: begin
            corr_horizon_raw <= cmd_data[15:0];
            cfg.corr_horizon <= (cmd_data[15:0] < HORIZON_MIN) ? HORIZON_MIN : cmd_data[15:0];
          end
          REG_EARLY_LIMIT: cfg.early_limit <= cmd_data[15:0];
          REG_HIST_CTRL: begin
            cfg.hist_base  <= cmd_data[15:0];
            cfg.hist_shift <= cmd_data[19:16];
            cfg.quantile   <= cmd_data[31:24];
          end
          REG_EPOCH_TICKS: begin
            epoch_ticks_raw <= cmd_data[29:0];
            cfg.epoch_ticks <= (cmd_data[29:0] < EPOCH_MIN) ? EPOCH_MIN : cmd_data[29:0];
          end
          REG_OFFSET_LIMITS: begin
            cfg.offset_min <= cmd_data[15:0];
            cfg.offset_max <= cmd_data[31:16];
          end
          REG_PORT_OFFSET0, REG_PORT_OFFSET1, REG_PORT_OFFSET2, REG_PORT_OFFSET3: begin
            off_wr_valid  <= 1'b1;
            off_wr_port   <= cmd_index[1:0];
            off_wr_value  <= cmd_data[15:0];
            offset_settle <= 2'd3;
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Register the status inputs and the time
  logic [3:0]        status_q;
  logic [TIME_W-1:0] now_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_q <= 4'd0;
      now_q    <= '0;
    end else begin
      status_q <= {epoch_error, ready_in, tod_valid, time_valid};
      now_q    <= now;
    end
  end

  // Local read data, registered from the command's index
  logic [31:0] reg_value;

  always_comb begin
    case (cmd_index[4:0])
      REG_VERSION:       reg_value = VERSION;
      REG_CONTROL:       reg_value = {31'd0, cfg.enable};
      REG_STATUS:        reg_value = {28'd0, status_q};
      REG_EPOCH_COUNT:   reg_value = {16'd0, epoch_count};
      REG_EPOCH_TIME:    reg_value = {2'd0, epoch_time};
      REG_NUMEROLOGY:    reg_value = {30'd0, cfg.numerology};
      REG_DEADLINE_BASE: reg_value = {16'd0, cfg.deadline_base};
      REG_CORR_HORIZON:  reg_value = {16'd0, corr_horizon_raw};
      REG_EARLY_LIMIT:   reg_value = {16'd0, cfg.early_limit};
      REG_HIST_CTRL:     reg_value = {cfg.quantile, 4'd0, cfg.hist_shift, cfg.hist_base};
      REG_EPOCH_TICKS:   reg_value = {2'd0, epoch_ticks_raw};
      REG_OFFSET_LIMITS: reg_value = {cfg.offset_max, cfg.offset_min};
      REG_PORT_OFFSET0, REG_PORT_OFFSET1, REG_PORT_OFFSET2, REG_PORT_OFFSET3: reg_value = {16'd0, offsets[cmd_index[1:0]]};
      REG_NOW:           reg_value = {2'd0, now_q};
      default:           reg_value = 32'd0;
    endcase
  end

  // Select the counter of the command
  // The loop reads only counters that exist, so an index past the last one
  // reads 0 without indexing past the end of the array.
  logic [31:0] counter_read;

  always_comb begin
    counter_read = 32'd0;
    for (int i = 0; i < COUNTERS; i++) begin
      counter_read |= (cmd_index == 6'(i)) ? counter_value[i] : 32'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_value <= 32'd0;
    end else begin
      case (cmd_space)
        SPACE_REG:     local_value <= reg_value;
        SPACE_COUNTER: local_value <= counter_read;
        default:       local_value <= 32'd0;
      endcase
    end
  end

  // Response words, the newest held back until the packet shows whether it is the last
  logic        pend_valid;
  logic [63:0] pend_data;
  logic        resp_push;
  logic        resp_push_last;
  logic        resp_pop;
  logic [RESP_COUNT_W-1:0] resp_count;

  assign resp_push      = pend_valid && (emit_word || emit_end);
  assign resp_push_last = emit_end;
  assign resp_pop       = resp_valid && resp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pend_valid  <= 1'b0;
      pend_data   <= 64'd0;
      resp_credit <= RESP_COUNT_W'(RESP_DEPTH);
    end else begin
      if (emit_word) begin
        pend_valid <= 1'b1;
        pend_data  <= emit_data;
      end else if (emit_end) begin
        pend_valid <= 1'b0;
      end
      resp_credit <= resp_credit - RESP_COUNT_W'(credit_take) + RESP_COUNT_W'(resp_pop);
    end
  end

  config_ctrl_fifo #(
    .WIDTH (65),
    .DEPTH (RESP_DEPTH)
  ) u_resp_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (resp_push),
    .push_data  ({resp_push_last, pend_data}),
    .pop        (resp_pop),
    .head_valid (resp_valid),
    .head_data  ({resp_last, resp_data}),
    .count      (resp_count)
  );

  // Credits keep the response queue from overflowing
  always_ff @(posedge clk) begin
    if (rst_n && resp_push && !resp_pop) begin
      assert (resp_count != RESP_COUNT_W'(RESP_DEPTH));
    end
  end

  // Register the events one cycle before counting
  port_events_t [PORTS-1:0] port_events_q;
  hub_events_t              hub_events_q;
  out_events_t              out_events_q;
  logic [1:0]               cfg_errors_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_events_q <= '0;
      hub_events_q  <= '0;
      out_events_q  <= '0;
      cfg_errors_q  <= 2'd0;
    end else begin
      port_events_q <= port_events;
      hub_events_q  <= hub_events;
      out_events_q  <= out_events;
      cfg_errors_q  <= word_valid ? parse_errors : 2'd0;
    end
  end

  // Counter increments and clears
  logic [COUNTERS-1:0][INC_W-1:0] increment;
  logic [COUNTERS-1:0]            counter_clear;

  always_comb begin
    increment = '0;
    for (int p = 0; p < PORTS; p++) begin
      increment[CNT_FRAMES_GOOD + p]      = INC_W'(port_events_q[p].frame_good);
      increment[CNT_FRAMES_BAD + p]       = INC_W'(port_events_q[p].frame_bad);
      increment[CNT_MALFORMED + p]        = INC_W'(port_events_q[p].dropped_malformed);
      increment[CNT_NO_TIME + p]          = INC_W'(port_events_q[p].dropped_invalid_time);
      increment[CNT_DROPPED + p]          = INC_W'(port_events_q[p].dropped_overflow)
                                          + INC_W'(port_events_q[p].frame_truncated);
      increment[CNT_SECTIONS_SKIPPED + p] = INC_W'(port_events_q[p].section_skipped);
      increment[CNT_PRBS_COMBINED + p]    = INC_W'(port_events_q[p].prb_combined);
      increment[CNT_PRBS_DROPPED + p]     = INC_W'(port_events_q[p].prb_dropped);
    end
    increment[CNT_HEADERS_ADMITTED] = INC_W'(hub_events_q.hdr_admit);
    increment[CNT_CONTEXTS_OPENED]  = INC_W'(hub_events_q.ctx_alloc);
    increment[CNT_CORR_OPENED]      = INC_W'(hub_events_q.corr_alloc);
    increment[CNT_DROP_TIME]        = INC_W'(hub_events_q.drop_time);
    increment[CNT_DROP_STREAM]      = INC_W'(hub_events_q.drop_stream);
    increment[CNT_DROP_EARLY]       = INC_W'(hub_events_q.drop_early);
    increment[CNT_DROP_LATE]        = INC_W'(hub_events_q.drop_late);
    increment[CNT_DROP_TABLE]       = INC_W'(hub_events_q.drop_table);
    increment[CNT_DROP_POOL]        = INC_W'(hub_events_q.drop_pool);
    increment[CNT_DROP_CREDIT]      = INC_W'(hub_events_q.drop_credit);
    increment[CNT_DUPLICATE]        = INC_W'(out_events_q.duplicate);
    increment[CNT_EXP_CLAMPED]      = INC_W'(out_events_q.exponent_clamped);
    increment[CNT_SECTIONS_SENT]    = INC_W'(out_events_q.section_sent);
    increment[CNT_CORR_SENT]        = INC_W'(out_events_q.correction_sent);
    increment[CNT_ERRORED_SENT]     = INC_W'(out_events_q.errored_sent);
    increment[CNT_INCOMPLETE_SENT]  = INC_W'(out_events_q.incomplete_sent);
    increment[CNT_CFG_ERRORS]       = INC_W'(cfg_errors_q);
    increment[CNT_STALE_COMMITS]    = INC_W'(hub_events_q.stale_commit);
    increment[CNT_FOREIGN_TAG]      = INC_W'(out_events_q.foreign_tag);
  end

  always_comb begin
    counter_clear = '0;
    for (int i = 0; i < COUNTERS; i++) begin
      counter_clear[i] = reg_write && (cmd_space == SPACE_COUNTER) && (cmd_index == 6'(i));
    end
  end

  config_ctrl_counters #(
    .COUNT (COUNTERS),
    .INC_W (INC_W)
  ) u_counters (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (increment),
    .clear     (counter_clear),
    .value     (counter_value)
  );

endmodule
