// Yosys techmap, applied before synth_ecp5 (SYNTH_ECP5 in mk/flow.mk and
// scripts/ooc.sh): a <= b becomes !(b < a) and a > b becomes b < a.
//
// Yosys builds a < b and a >= b from the carry out of one subtraction, but
// a <= b and a > b also test the difference for zero: a 15-bit a <= b took
// 7 carry cells and 16 LUTs, as a tree of three LUT levels behind the
// chain, where b < a takes 7 carry cells and one LUT. The swap keeps each
// operand's width and signedness, and make compare-proof proves it for a
// set of widths, signed and unsigned.

(* techmap_celltype = "$le $gt" *)
module _le_gt_as_lt (A, B, Y);
  parameter A_SIGNED = 0;
  parameter B_SIGNED = 0;
  parameter A_WIDTH = 1;
  parameter B_WIDTH = 1;
  parameter Y_WIDTH = 1;
  parameter _TECHMAP_CELLTYPE_ = "";
  input  [A_WIDTH-1:0] A;
  input  [B_WIDTH-1:0] B;
  output [Y_WIDTH-1:0] Y;
  wire lt;
  \$lt #(.A_SIGNED(B_SIGNED), .B_SIGNED(A_SIGNED), .A_WIDTH(B_WIDTH), .B_WIDTH(A_WIDTH), .Y_WIDTH(1))
    _TECHMAP_REPLACE_ (.A(B), .B(A), .Y(lt));
  // b < a is a > b; its inverse is a <= b
  assign Y = (_TECHMAP_CELLTYPE_ == "$le") ? !lt : lt;
endmodule
