// Stream table port of u_credit

module stream_table
  import ul_cwm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Sweep after reset
  input  logic        sweep_en,
  input  logic [6:0]  sweep_addr,
  input  logic        init_done,

  // Read for the match pipeline, data on credit_rdata two cycles later
  output logic        mr_ready,
  input  logic        mr_valid,
  input  logic [6:0]  mr_stream,

  // Reservation of chunks against the cap
  input  logic        rs_valid,
  input  logic [6:0]  rs_stream,
  input  logic [4:0]  rs_count,
  output logic        rs_ack,
  output logic        rs_done,
  output logic        rs_ok,

  // Chunks given back at the end of a release
  input  logic        ret_valid,
  input  logic [6:0]  ret_stream,
  input  logic [4:0]  ret_count,

  // Configuration access
  input  logic        st_valid,
  input  logic        st_write,
  input  logic [6:0]  st_stream,
  input  logic [31:0] st_wdata,
  output logic        st_ready,
  output logic        st_rvalid,
  output logic [63:0] st_rdata,

  // Credit SRAM
  output logic        credit_ce,
  output logic        credit_we,
  output logic [6:0]  credit_addr,
  output logic [63:0] credit_wdata,
  input  logic [63:0] credit_rdata
);

  typedef enum logic [1:0] {
    OP_RESERVE,
    OP_RETURN,
    OP_CONFIG
  } op_t;

  typedef enum logic [1:0] {
    PH_IDLE,
    PH_READ,
    PH_DATA,
    PH_WRITE
  } phase_t;

  phase_t      phase;
  logic        ret_pending;
  logic [6:0]  ret_pending_stream;
  logic [4:0]  ret_pending_count;
  logic        ret_spare;
  logic [6:0]  ret_spare_stream;
  logic [4:0]  ret_spare_count;
  logic [6:0]  used;
  logic [6:0]  cap;
  logic [7:0]  used_sum;
  logic        fits;
  logic [6:0]  used_new;
  logic [63:0] new_word;
  op_t         op;
  logic [4:0]  op_count;
  logic [31:0] op_wdata;
  logic [6:0]  op_stream;

  // Serve one request when no read-modify-write is between its read and write
  // The match read goes first because arbitration of the readers waits on it.
  logic        can_accept;
  logic        take_return;
  logic        take_reserve;
  logic        take_config;
  logic        take_match;
  logic        cfg_held;
  logic        cfg_write;
  logic [6:0]  cfg_stream;
  logic [31:0] cfg_wdata;

  assign can_accept   = init_done && !sweep_en && (phase == PH_IDLE || phase == PH_WRITE);
  assign mr_ready     = can_accept;
  assign take_match   = can_accept && mr_valid;
  assign take_return  = can_accept && !mr_valid && ret_pending;
  assign rs_ack       = can_accept && !mr_valid && !ret_pending && rs_valid;
  assign take_reserve = rs_ack;
  assign take_config  = can_accept && !mr_valid && !ret_pending && !rs_valid && cfg_held;

  // Hold one configuration access and answer its ready from a register
  // The port order above depends on the readers' headers, which must not
  // reach configuration in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_held   <= 1'b0;
      cfg_write  <= 1'b0;
      cfg_stream <= '0;
      cfg_wdata  <= '0;
      st_ready   <= 1'b0;
    end else begin
      if (st_valid && st_ready) begin
        cfg_held   <= 1'b1;
        cfg_write  <= st_write;
        cfg_stream <= st_stream;
        cfg_wdata  <= st_wdata;
        st_ready   <= 1'b0;
      end else if (take_config) begin
        cfg_held <= 1'b0;
        st_ready <= 1'b1;
      end else begin
        st_ready <= !cfg_held;
      end
    end
  end

  // Queue two returns, since releases can end every three cycles and each
  // return holds the port for three
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_pending        <= 1'b0;
      ret_pending_stream <= '0;
      ret_pending_count  <= '0;
      ret_spare          <= 1'b0;
      ret_spare_stream   <= '0;
      ret_spare_count    <= '0;
    end else if (take_return || !ret_pending) begin
      ret_pending        <= ret_spare || ret_valid;
      ret_pending_stream <= ret_spare ? ret_spare_stream : ret_stream;
      ret_pending_count  <= ret_spare ? ret_spare_count : ret_count;
      ret_spare          <= ret_spare && ret_valid;
      ret_spare_stream   <= ret_stream;
      ret_spare_count    <= ret_count;
    end else if (ret_valid) begin
      ret_spare        <= 1'b1;
      ret_spare_stream <= ret_stream;
      ret_spare_count  <= ret_count;
    end
  end

  // Drive the port from registers
  logic config_read1;
  logic config_read2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_ce    <= 1'b0;
      credit_we    <= 1'b0;
      credit_addr  <= '0;
      credit_wdata <= '0;
      phase        <= PH_IDLE;
      op           <= OP_RESERVE;
      op_count     <= '0;
      op_wdata     <= '0;
      op_stream    <= '0;
      config_read1 <= 1'b0;
      config_read2 <= 1'b0;
    end else begin
      credit_ce    <= 1'b0;
      credit_we    <= 1'b0;
      config_read1 <= 1'b0;
      config_read2 <= config_read1;

      case (phase)
        PH_READ:  phase <= PH_DATA;
        PH_DATA:  phase <= PH_WRITE;
        default:  phase <= PH_IDLE;
      endcase

      if (sweep_en) begin
        credit_ce    <= 1'b1;
        credit_we    <= 1'b1;
        credit_addr  <= sweep_addr;
        credit_wdata <= '0;
      end else if (take_match) begin
        credit_ce   <= 1'b1;
        credit_addr <= mr_stream;
      end else if (take_return || take_reserve || (take_config && cfg_write)) begin
        credit_ce   <= 1'b1;
        credit_addr <= take_return ? ret_pending_stream : (take_reserve ? rs_stream : cfg_stream);
        phase       <= PH_READ;
        op          <= take_return ? OP_RETURN : (take_reserve ? OP_RESERVE : OP_CONFIG);
        op_count    <= take_return ? ret_pending_count : rs_count;
        op_wdata    <= cfg_wdata;
        op_stream   <= take_return ? ret_pending_stream : (take_reserve ? rs_stream : cfg_stream);
      end else if (take_config) begin
        credit_ce    <= 1'b1;
        credit_addr  <= cfg_stream;
        config_read1 <= 1'b1;
      end

      // Write back the modified word
      if (phase == PH_DATA) begin
        credit_ce    <= 1'b1;
        credit_we    <= 1'b1;
        credit_addr  <= op_stream;
        credit_wdata <= new_word;
      end
    end
  end

  // Modify the word read

  assign used     = credit_rdata[38:32];
  assign cap      = credit_rdata[20:14];
  assign used_sum = {1'b0, used} + {3'd0, op_count};
  assign fits     = used_sum <= {1'b0, cap};

  always_comb begin
    used_new = used;
    case (op)
      OP_RESERVE: used_new = fits ? used_sum[6:0] : used;
      OP_RETURN:  used_new = (used >= {2'd0, op_count}) ? used - {2'd0, op_count} : 7'd0;
      default:    used_new = used;
    endcase
    new_word = {25'd0, used_new, (op == OP_CONFIG) ? op_wdata : credit_rdata[31:0]};
  end

  // Return read data and the reservation outcome
  // Configuration reads return the used count and the low 21 bits of the
  // stream word, so only those are held. The other bits read as 0.
  logic [6:0]  read_used;
  logic [20:0] read_low;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_rvalid <= 1'b0;
      read_used <= '0;
      read_low  <= '0;
      rs_done   <= 1'b0;
      rs_ok     <= 1'b0;
    end else begin
      st_rvalid <= config_read2;
      if (config_read2) begin
        read_used <= credit_rdata[38:32];
        read_low  <= credit_rdata[20:0];
      end
      rs_done <= (phase == PH_DATA) && (op == OP_RESERVE);
      rs_ok   <= fits;
    end
  end

  assign st_rdata = {25'd0, read_used, 11'd0, read_low};

  // Bits above the used count are always written as zero
  logic unused_credit_bits;
  assign unused_credit_bits = ^credit_rdata[63:39];

endmodule
