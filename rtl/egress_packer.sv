// Egress packer: section and response packets on the O-DU stream

module egress_packer (
  input  logic         clk,
  input  logic         rst_n,

  // Section packets
  input  logic         sec_valid,
  input  logic [127:0] sec_header,
  output logic         sec_ready,
  input  logic         pd_valid,
  input  logic [223:0] pd_data,
  input  logic         pd_last,
  output logic         pd_ready,

  // Configuration responses, two words to the header beat
  input  logic         resp_valid,
  input  logic [63:0]  resp_data,
  input  logic         resp_last,
  output logic         resp_ready,

  // O-DU stream
  output logic [127:0] odu_data,
  output logic         odu_valid,
  output logic         odu_sop,
  output logic         odu_eop,
  output logic [3:0]   odu_mty,
  input  logic         odu_ready
);

  typedef enum logic [1:0] {
    IDLE,
    RECORDS,
    FLUSH,
    RESPONSE
  } state_t;

  // Bytes left over from the previous record, in units of 4
  typedef enum logic [1:0] {
    CARRY_0  = 2'd0,
    CARRY_4  = 2'd1,
    CARRY_8  = 2'd2,
    CARRY_12 = 2'd3
  } carry_t;

  state_t              state;
  carry_t              carry;
  logic [95:0]         carry_data;
  logic                second;
  logic                last_section;
  logic [15:0]         sequence_number;
  logic [63:0]         held_word;
  logic                odd_word;
  logic                first_beat;
  logic                spare_valid;
  logic                can_push;

  // Push only while the spare entry is free, so odu_ready stays at the outputs
  assign can_push = !spare_valid;

  // Header register
  // A header comes once a packet, so one entry freed a cycle after it is taken is enough.
  logic                sec_held;
  logic [127:16]       held_header;
  logic                sec_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sec_held  <= 1'b0;
      sec_ready <= 1'b0;
    end else begin
      sec_held  <= (sec_valid && sec_ready) || (sec_held && !sec_take);
      sec_ready <= !((sec_valid && sec_ready) || (sec_held && !sec_take));
    end
  end

  always_ff @(posedge clk) begin
    if (sec_valid && sec_ready) begin
      held_header <= sec_header[127:16];
    end
  end

  // Two-entry skid buffer for PRB records
  logic                record_valid;
  logic [223:0]        record_data;
  logic                record_last;
  logic                record_spare_valid;
  logic [223:0]        record_spare_data;
  logic                record_spare_last;
  logic                record_push;
  logic                pd_take;
  logic                record_spare_next;

  assign record_push       = pd_valid && pd_ready;
  assign record_spare_next = record_spare_valid ? !pd_take : (record_push && record_valid && !pd_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid       <= 1'b0;
      record_spare_valid <= 1'b0;
      pd_ready           <= 1'b0;
    end else begin
      if (!record_valid || pd_take) begin
        record_valid <= record_spare_valid || record_push;
      end
      record_spare_valid <= record_spare_next;
      pd_ready           <= !record_spare_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!record_valid || pd_take) begin
      record_data <= record_spare_valid ? record_spare_data : pd_data;
      record_last <= record_spare_valid ? record_spare_last : pd_last;
    end
    if (!record_spare_valid) begin
      record_spare_data <= pd_data;
      record_spare_last <= pd_last;
    end
  end

  // Choose a packet in turn
  logic                pick_section;
  logic                pick_response;

  assign pick_section  = (state == IDLE) && sec_held && record_valid && (!resp_valid || !last_section);
  assign pick_response = (state == IDLE) && resp_valid && !pick_section;

  // Form the next beat
  logic                beat_valid;
  logic [127:0]        beat_data;
  logic                beat_sop;
  logic                beat_eop;
  logic [3:0]          beat_mty;
  logic                record_done;
  carry_t              carry_next;
  logic [95:0]         carry_data_next;

  always_comb begin
    beat_valid      = 1'b0;
    beat_data       = '0;
    beat_sop        = 1'b0;
    beat_eop        = 1'b0;
    beat_mty        = '0;
    sec_take       = 1'b0;
    pd_take        = 1'b0;
    resp_ready      = 1'b0;
    record_done     = 1'b0;
    carry_next      = carry;
    carry_data_next = carry_data;

    case (state)
      IDLE: begin
        if (pick_section && can_push) begin
          beat_valid = 1'b1;
          beat_data  = {held_header, sequence_number};
          beat_sop   = 1'b1;
          sec_take  = 1'b1;
        end
      end

      RECORDS: begin
        if (record_valid && can_push) begin
          beat_valid = 1'b1;
          case (carry)
            CARRY_0: begin
              beat_data       = record_data[223:96];
              record_done     = 1'b1;
              carry_next      = CARRY_12;
              carry_data_next = record_data[95:0];
            end
            CARRY_12: begin
              beat_data       = second ? record_data[191:64] : {carry_data, record_data[223:192]};
              record_done     = second;
              carry_next      = CARRY_8;
              carry_data_next = {record_data[63:0], 32'b0};
            end
            CARRY_8: begin
              beat_data       = second ? record_data[159:32] : {carry_data[95:32], record_data[223:160]};
              record_done     = second;
              carry_next      = CARRY_4;
              carry_data_next = {record_data[31:0], 64'b0};
            end
            default: begin
              beat_data       = second ? record_data[127:0] : {carry_data[95:64], record_data[223:128]};
              record_done     = second;
              carry_next      = CARRY_0;
              carry_data_next = '0;
            end
          endcase
          pd_take = record_done;
          beat_eop = record_done && record_last && (carry_next == CARRY_0);
        end
      end

      FLUSH: begin
        if (can_push) begin
          beat_valid = 1'b1;
          beat_data  = {carry_data, 32'b0};
          beat_eop   = 1'b1;
          beat_mty   = 4'(16 - 4 * int'(carry));
        end
      end

      default: begin
        if (resp_valid && (can_push || (!odd_word && !resp_last))) begin
          resp_ready = 1'b1;
          if (odd_word) begin
            beat_valid = 1'b1;
            beat_data  = {held_word, resp_data};
            if (first_beat) begin
              beat_data[15:0] = sequence_number;
            end
            beat_sop   = first_beat;
            beat_eop   = resp_last;
          end else if (resp_last) begin
            beat_valid = 1'b1;
            beat_data  = {resp_data, 64'b0};
            beat_sop   = first_beat;
            beat_eop   = 1'b1;
            beat_mty   = 4'd8;
          end
        end
      end
    endcase
  end

  // Packet state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state           <= IDLE;
      carry           <= CARRY_0;
      second          <= 1'b0;
      last_section    <= 1'b0;
      sequence_number <= '0;
      odd_word        <= 1'b0;
      first_beat      <= 1'b0;
    end else begin
      if (beat_valid && beat_sop) begin
        sequence_number <= sequence_number + 16'd1;
      end

      case (state)
        IDLE: begin
          if (pick_section && can_push) begin
            state        <= RECORDS;
            carry        <= CARRY_0;
            second       <= 1'b0;
            last_section <= 1'b1;
          end else if (pick_response) begin
            state        <= RESPONSE;
            odd_word     <= 1'b0;
            first_beat   <= 1'b1;
            last_section <= 1'b0;
          end
        end

        RECORDS: begin
          if (beat_valid) begin
            second <= !record_done;
            if (record_done) begin
              carry <= carry_next;
              if (record_last) begin
                state <= (carry_next == CARRY_0) ? IDLE : FLUSH;
              end
            end
          end
        end

        FLUSH: begin
          if (beat_valid) begin
            state <= IDLE;
          end
        end

        default: begin
          if (resp_ready) begin
            odd_word <= !odd_word;
            if (beat_valid) begin
              first_beat <= 1'b0;
            end
            if (resp_last) begin
              state <= IDLE;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (record_done) begin
      carry_data <= carry_data_next;
    end
    if (resp_ready && !odd_word) begin
      held_word <= resp_data;
    end
  end

  // Bytes 14-15 carry the sequence number instead
  logic unused_header;
  assign unused_header = ^sec_header[15:0];

  // Two-entry skid buffer at the outputs
  logic                pop;
  logic [127:0]        spare_data;
  logic                spare_sop;
  logic                spare_eop;
  logic [3:0]          spare_mty;

  assign pop = odu_valid && odu_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      odu_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (!odu_valid || pop) begin
        odu_valid <= spare_valid || beat_valid;
      end
      if (spare_valid) begin
        spare_valid <= !pop;
      end else begin
        spare_valid <= beat_valid && odu_valid && !pop;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!odu_valid || pop) begin
      odu_data <= spare_valid ? spare_data : beat_data;
      odu_sop  <= spare_valid ? spare_sop : beat_sop;
      odu_eop  <= spare_valid ? spare_eop : beat_eop;
      odu_mty  <= spare_valid ? spare_mty : beat_mty;
    end
    if (!spare_valid) begin
      spare_data <= beat_data;
      spare_sop  <= beat_sop;
      spare_eop  <= beat_eop;
      spare_mty  <= beat_mty;
    end
  end

endmodule
