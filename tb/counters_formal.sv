// Counter rules, checked formally

module counters_formal #(
  parameter int COUNT = 51,
  parameter int INC_W = 9
) (
  input logic                        clk,
  input logic                        rst_n,
  input logic [COUNT-1:0][INC_W-1:0] increment,
  input logic [COUNT-1:0]            clear
);

  logic [COUNT-1:0][31:0] value;

  config_ctrl_counters #(
    .COUNT (COUNT),
    .INC_W (INC_W)
  ) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (increment),
    .clear     (clear),
    .value     (value)
  );

  // Keep the previous cycle's inputs and values
  logic                        started;
  logic                        last_rst_n;
  logic [COUNT-1:0][INC_W-1:0] last_increment;
  logic [COUNT-1:0]            last_clear;
  logic [COUNT-1:0][31:0]      last_value;

  initial started = 1'b0;

  always_ff @(posedge clk) begin
    started        <= 1'b1;
    last_rst_n     <= rst_n;
    last_increment <= increment;
    last_clear     <= clear;
    last_value     <= value;
  end

  // Check each counter
  // The start state is left free, so a counter that is already full is covered without
  // counting 2^32 events up to it.
  for (genvar i = 0; i < COUNT; i++) begin : g_check
    logic [32:0] sum;

    assign sum = {1'b0, last_value[i]} + 33'(last_increment[i]);

    always_comb begin
      if (started) begin
        if (!last_rst_n) begin
          assert (value[i] == 32'd0);
        end else if (last_clear[i]) begin
          assert (value[i] == 32'(last_increment[i]));
        end else begin
          assert (value[i] == (sum[32] ? 32'hFFFF_FFFF : sum[31:0]));
        end
      end
    end
  end

endmodule
