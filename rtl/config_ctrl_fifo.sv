// FIFO with a registered head

module config_ctrl_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 5
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic                       head_valid,
  output logic [WIDTH-1:0]           head_data,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int STORE   = DEPTH - 1;
  localparam int PTR_W   = (STORE > 1) ? $clog2(STORE) : 1;
  localparam int STORE_W = $clog2(STORE + 1);

  // Words behind the head, in a ring, so that a pop moves only the head and
  // a pointer instead of shifting every entry.
  logic [STORE-1:0][WIDTH-1:0] store;
  logic [PTR_W-1:0]            read_ptr;
  logic [PTR_W-1:0]            write_ptr;
  logic [STORE_W-1:0]          store_count;
  logic                        head_load;
  logic                        store_take;
  logic                        store_put;
  logic [WIDTH-1:0]            store_head;

  assign head_load  = pop || !head_valid;
  assign store_take = head_load && (store_count != '0);
  assign store_put  = push && !(head_load && (store_count == '0));

  function automatic logic [PTR_W-1:0] next_ptr(input logic [PTR_W-1:0] ptr);
    return (ptr == PTR_W'(STORE - 1)) ? '0 : ptr + PTR_W'(1);
  endfunction

  // Select the oldest stored word
  // The loop reads only entries that exist, because with three entries a
  // two-bit pointer could otherwise index past the end.
  always_comb begin
    store_head = store[0];
    for (int i = 1; i < STORE; i++) begin
      if (read_ptr == PTR_W'(i)) begin
        store_head = store[i];
      end
    end
  end

  // Count the head and the stored words
  // A word is stored only while the head is valid, so the sum is the queue
  // length and needs no register of its own.
  assign count = COUNT_W'(head_valid) + COUNT_W'(store_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      head_data   <= '0;
      store       <= '0;
      read_ptr    <= '0;
      write_ptr   <= '0;
      store_count <= '0;
    end else begin
      // Refill the head from the ring, or straight from the input
      if (store_take) begin
        head_valid <= 1'b1;
        head_data  <= store_head;
        read_ptr   <= next_ptr(read_ptr);
      end else if (head_load) begin
        head_valid <= push;
        if (push) begin
          head_data <= push_data;
        end
      end

      // Place the new word behind the others
      if (store_put) begin
        store[write_ptr] <= push_data;
        write_ptr        <= next_ptr(write_ptr);
      end

      store_count <= store_count + STORE_W'(store_put) - STORE_W'(store_take);
    end
  end

  // Never push into a full queue or pop an empty one
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && !pop && (count == COUNT_W'(DEPTH))));
      assert (!(pop && !head_valid));
    end
  end

endmodule
