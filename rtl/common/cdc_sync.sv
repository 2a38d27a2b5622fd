// Two-flop synchronizer for a level
module cdc_sync #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] INIT = '0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  (* async_reg = "true" *) logic [WIDTH-1:0] meta;

  always_ff @(posedge clk) begin
    if (rst) begin
      meta <= INIT;
      q    <= INIT;
    end else begin
      meta <= d;
      q    <= meta;
    end
  end

endmodule

// Reset synchronizer: asserts at once, releases two edges after rst_in falls
module reset_sync (
  input  logic clk,
  input  logic rst_in,
  output logic rst_out
);

  // Asserted from configuration, as the set flip-flops come up on the
  // device, so the reset is known before its first clock edge.
  /* verilator lint_off PROCASSINIT */
  (* async_reg = "true" *) logic [1:0] stage = 2'b11;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk or posedge rst_in) begin
    if (rst_in) stage <= 2'b11;
    else        stage <= {stage[0], 1'b0};
  end

  assign rst_out = stage[1];

endmodule

// Pulse crossing by a toggle: one pulse in gives one pulse out. Pulses
// must be at least three destination cycles apart.
module cdc_pulse (
  input  logic src_clk,
  input  logic src_rst,
  input  logic src_pulse,
  input  logic dst_clk,
  input  logic dst_rst,
  output logic dst_pulse
);

  logic toggle, toggle_sync, toggle_seen;

  always_ff @(posedge src_clk) begin
    if (src_rst)        toggle <= 1'b0;
    else if (src_pulse) toggle <= ~toggle;
  end

  cdc_sync u_sync (.clk(dst_clk), .rst(dst_rst), .d(toggle), .q(toggle_sync));

  always_ff @(posedge dst_clk) begin
    if (dst_rst) toggle_seen <= 1'b0;
    else         toggle_seen <= toggle_sync;
  end

  assign dst_pulse = toggle_sync ^ toggle_seen;

endmodule

// Registered copies of a reset, one per region. Synthesis keeps them apart.
module reset_copy #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_in,
  output logic [COPIES-1:0] rst_out
);

  // Each copy comes out of configuration asserted, as the synchronizer it
  // copies does, so its region is never out of reset before the first edge.
`ifdef SYNTHESIS
  // Yosys merges equal flip-flops that it infers, but never two placed
  // cells. Unused inputs stay open, because nextpnr refuses a constant there.
  for (genvar i = 0; i < COPIES; i++) begin : g_copy
    TRELLIS_FF #(.REGSET("SET")) u_ff (.CLK(clk), .DI(rst_in), .Q(rst_out[i]));
  end
`else
  /* verilator lint_off PROCASSINIT */
  logic [COPIES-1:0] copies = '1;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk)
    copies <= {COPIES{rst_in}};

  assign rst_out = copies;
`endif

endmodule
