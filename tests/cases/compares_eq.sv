// Compares that flow/compares.v rewrites, at widths and signedness found in
// the design and at their edges: `make compare-proof` maps a copy with
// flow/compares.v and proves it equal to the original with the SAT solver
// of Yosys. COMPARES_MAP names the map, so a changed copy can be checked.
module compares_eq (
  input  logic [31:0]        a32, b32,
  input  logic signed [24:0] sa, sb,
  input  logic [14:0]        a15,
  input  logic [12:0]        b13,
  input  logic [4:0]         a5,
  input  logic               a1, b1,
  output logic [15:0]        y
);
  assign y[0]  = a15 <= {2'b0, b13};
  assign y[1]  = {2'b0, b13} <= a15;
  assign y[2]  = a15 > {2'b0, b13};
  assign y[3]  = a32 <= b32;
  assign y[4]  = a32 > b32;
  assign y[5]  = sa <= sb;
  assign y[6]  = sa > sb;
  assign y[7]  = a5 <= 5'd22;
  assign y[8]  = a5 > 5'd22;
  assign y[9]  = a32 <= 32'd4118;
  assign y[10] = a32 > 32'd32789;
  assign y[11] = a1 <= b1;
  assign y[12] = a1 > b1;
  assign y[13] = a15 <= b13;          // widths differ, zero-extended
  assign y[14] = sa > 25'sd0;
  assign y[15] = $signed(a5) <= sb;   // signed with signed
endmodule
