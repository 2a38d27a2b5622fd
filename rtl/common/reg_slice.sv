// Two-entry register slice on a valid and ready handshake: every output,
// the ready included, comes from a flip-flop or a two-way pick between
// flip-flops.
module reg_slice #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // The entries load on the write side only and the read side moves a
  // pointer, so out_ready, which the far end may gate with its own reset,
  // reaches no data enable.
  logic [WIDTH-1:0] entry [2];
  logic             wr_ptr, rd_ptr, push, pop;
  logic [1:0]       count;

  assign push      = in_valid && in_ready;
  assign pop       = out_valid && out_ready;
  assign out_data  = entry[rd_ptr];

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_ptr    <= 1'b0;
      rd_ptr    <= 1'b0;
      count     <= '0;
      in_ready  <= 1'b1;
      out_valid <= 1'b0;
    end else begin
      if (push) wr_ptr <= !wr_ptr;
      if (pop)  rd_ptr <= !rd_ptr;
      case ({push, pop})
        2'b10: begin
          count     <= count + 1'b1;
          in_ready  <= count == 2'd0;
          out_valid <= 1'b1;
        end
        2'b01: begin
          count     <= count - 1'b1;
          in_ready  <= 1'b1;
          out_valid <= count == 2'd2;
        end
        default: ;
      endcase
    end

    if (push) entry[wr_ptr] <= in_data;
  end

endmodule
