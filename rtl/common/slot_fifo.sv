// Synchronous FIFO in distributed RAM for the engine slot and its port queues, head shown ahead
module slot_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                push,
  input  logic [WIDTH-1:0]    push_data,
  input  logic                pop,
  output logic                valid,
  output logic [WIDTH-1:0]    data
);

  // pointers carry one extra bit to tell full from empty
  logic [WIDTH-1:0]    store [1 << DEPTH_LOG2];
  logic [DEPTH_LOG2:0] write_ptr, read_ptr, level;

  assign data  = store[read_ptr[DEPTH_LOG2-1:0]];
  assign level = write_ptr - read_ptr;

  always_ff @(posedge clk)
    if (push) store[write_ptr[DEPTH_LOG2-1:0]] <= push_data;

  // Valid is a register so that the reader's enables start at a flop. A pop
  // is only allowed while valid, so a push always leaves an entry behind.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      valid     <= 1'b0;
    end else begin
      if (push) write_ptr <= write_ptr + 1'b1;
      if (pop)  read_ptr  <= read_ptr + 1'b1;
      valid <= push || (pop ? level != 1 : level != 0);
    end
  end

endmodule
