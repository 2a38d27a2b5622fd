// Pin cells and PLL as black boxes, so that read_slang leaves them to the
// simulation stand-ins of tb/models
(* blackbox *)
module ddr_in #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] pad,
  output logic [WIDTH-1:0] q_rise,
  output logic [WIDTH-1:0] q_fall
);
endmodule

(* blackbox *)
module ddr_out #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d_rise,
  input  logic [WIDTH-1:0] d_fall,
  output logic [WIDTH-1:0] pad
);
endmodule

(* blackbox *)
module pll_main #(
  parameter int CAP_CPHASE = 4,
  parameter int CAP_FPHASE = 4
) (
  input  logic clk_25m,
  output logic core_clk,
  output logic io_clk,
  output logic io_clk_90,
  output logic sram_cap_clk,
  output logic locked
);
endmodule

(* blackbox *)
module sram_dq_io #(
  parameter int WIDTH = 36
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] oe_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q,
  inout  wire  [WIDTH-1:0] pad
);
endmodule

(* blackbox *)
module sram_pin_out #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d_rise,
  input  logic [WIDTH-1:0] d_fall,
  output logic [WIDTH-1:0] pad
);
endmodule
