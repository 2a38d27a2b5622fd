// Board between the FPGA's DQ pins and an SRAM model, for the netlist run
`timescale 1ps / 1ps

// The RTL run puts the read return delay in its sram_dq_io stand-in, but the
// netlist has the real pin cells, so the delay moves out here. The FPGA sees
// the SRAM side RETURN_PS late whenever its own driver is off, and the SRAM
// sees the FPGA's driver at once, exactly as with the stand-in.
module sram_board #(
  parameter int RETURN_PS = 4700
) (
  input  logic [35:0] oe_n,
  inout  wire  [35:0] pin,
  inout  wire  [35:0] dq
);

  logic [35:0] late;

  always @(dq) late <= #(RETURN_PS) dq;

  for (genvar i = 0; i < 36; i++) begin : g_bit
    assign dq[i]  = oe_n[i] ? 1'bz : pin[i];
    assign pin[i] = oe_n[i] ? late[i] : 1'bz;
  end

endmodule
