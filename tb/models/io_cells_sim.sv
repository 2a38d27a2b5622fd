// Simulation stand-ins for the ECP5 I/O cells and PLL of rtl/top/ecp5
`timescale 1ps / 1ps

module ddr_in #(
  parameter int WIDTH = 1,
  // SCLK_CENTERED input delay, 39 steps of about 25 ps. The clock's
  // insertion, which the delay matches on the device, is not modelled.
  parameter int DELAY_PS = 975
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] pad,
  output logic [WIDTH-1:0] q_rise,
  output logic [WIDTH-1:0] q_fall
);

  logic [WIDTH-1:0] delayed, rise, fall;

  // Continuous, because an always @(pad) never wakes for a pin that holds
  // one level from time 0, and the registers would stay unknown.
  assign #(DELAY_PS) delayed = pad;

  always @(posedge clk) rise <= delayed;
  always @(negedge clk) fall <= delayed;

  always @(posedge clk) begin
    q_rise <= rise;
    q_fall <= fall;
  end

endmodule

module ddr_out #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d_rise,
  input  logic [WIDTH-1:0] d_fall,
  output logic [WIDTH-1:0] pad
);

  logic [WIDTH-1:0] first, second;

  always @(posedge clk) begin
    first  <= d_rise;
    second <= d_fall;
  end

  assign pad = clk ? first : second;

endmodule

// Free-running clocks with the PLL's periods and phases; lock after 2 us
module pll_main #(
  parameter int CAP_CPHASE = 4,
  parameter int CAP_FPHASE = 4
) (
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic clk_25m,   // the stand-in runs from its own delays
  /* verilator lint_on UNUSEDSIGNAL */
  output logic core_clk,
  output logic io_clk,
  output logic io_clk_90,
  output logic sram_cap_clk,
  output logic locked
);

  // VCO steps of 1,600 ps, fine steps of 200 ps, relative to CPHASE = 2
  localparam int CAP_DELAY = (CAP_CPHASE - 2) * 1600 + CAP_FPHASE * 200;

  initial begin
    core_clk = 0;
    forever #3200 core_clk = ~core_clk;
  end

  initial begin
    io_clk = 0;
    forever #4000 io_clk = ~io_clk;
  end

  initial begin
    io_clk_90 = 0;
    #2000;
    forever #4000 io_clk_90 = ~io_clk_90;
  end

  initial begin
    sram_cap_clk = 0;
    #(CAP_DELAY);
    forever #4000 sram_cap_clk = ~sram_cap_clk;
  end

  initial begin
    locked = 0;
    #2000000 locked = 1;
  end

endmodule
