// First-word-fall-through FIFO in EBR for the due order of one link
module ctrl_fifo #(
  parameter int WIDTH = 34,
  parameter int DEPTH = 512
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head,
  output logic [$clog2(DEPTH):0] used   // entries in the memory, the head register aside
);

  localparam int AW = $clog2(DEPTH);

  logic [AW:0] wr_ptr, rd_ptr;
  logic fetch, fetched;

  // One read in flight feeds the head register. The pointers carry a wrap
  // bit, so a full memory is not taken for an empty one.
  assign fetch = wr_ptr != rd_ptr && !fetched && (!head_valid || pop);
  assign used  = wr_ptr - rd_ptr;

  // the pointers wrap at a power of two, so the memory is rounded up to one
  ctrl_ram #(.WIDTH(WIDTH), .DEPTH(2 ** AW)) u_mem (
    .clk   (clk),
    .we    (push),
    .waddr (wr_ptr[AW-1:0]),
    .wdata (push_data),
    .re    (fetch),
    .raddr (rd_ptr[AW-1:0]),
    .load  (fetched),
    .rdata (head)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      fetched <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      if (push) wr_ptr <= wr_ptr + 1'b1;
      if (fetch) rd_ptr <= rd_ptr + 1'b1;
      fetched <= fetch;
      if (fetched)
        head_valid <= 1'b1;
      else if (pop)
        head_valid <= 1'b0;
    end
  end

endmodule
