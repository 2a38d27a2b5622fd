// Register whose copies synthesis keeps apart, to split a wide fanout
module ctrl_dup #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

`ifdef SYNTHESIS
  // Yosys merges equal flip-flops that it infers, but never two placed
  // cells. Unused inputs stay open, because nextpnr refuses a constant there.
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    TRELLIS_FF u_ff (.CLK(clk), .DI(d[i]), .Q(q[i]));
  end
`else
  always_ff @(posedge clk)
    q <= d;
`endif

endmodule
