// Clocks, per-domain resets and the lost-clock monitors. The PLL makes
// core_clk, io_clk, io_clk_90 and sram_cap_clk from the 25 MHz oscillator.
// Reset requests are gathered in the oscillator domain: the pin and PLL
// lock through a synchronizer, each RESET_CTRL request stretched to 1 us.
// They are asserted at once and released in step with each domain's clock. A link whose receive clock has not toggled for 2 us is
// down until the clock has run steadily for 10 us.
module clock_reset #(
  parameter int LOST_CYCLES   = 313,    // 2 us of core_clk
  parameter int STEADY_CYCLES = 1563,   // 10 us of core_clk
  parameter int GAP_CYCLES    = 16,     // longest toggle gap that still counts as running
  parameter int SOFT_CYCLES   = 25      // 1 us of the oscillator
) (
  input  logic       osc_25m,
  input  logic       reset_n,
  input  logic [2:0] rx_clk,
  input  logic [4:0] soft_reset,

  output logic       core_clk,
  output logic       io_clk,
  output logic       io_clk_90,
  output logic       sram_cap_clk,

  output logic       core_rst,
  output logic       io_rst,
  output logic       cap_rst,
  output logic       xrst_core,
  output logic       xrst_io,
  output logic [2:0] rx_rst,
  output logic [2:0] link_down,
  output logic [1:0] reset_seen
);

  logic locked;

  pll_main u_pll (
    .clk_25m      (osc_25m),
    .core_clk     (core_clk),
    .io_clk       (io_clk),
    .io_clk_90    (io_clk_90),
    .sram_cap_clk (sram_cap_clk),
    .locked       (locked)
  );

  // power-on and pin reset, oscillator domain
  logic por;
  reset_sync u_por (.clk(osc_25m), .rst_in(!reset_n || !locked), .rst_out(por));

  // RESET_CTRL requests cross by toggles that have no reset, because bit 0
  // resets the very domain that raised it. Configuration clears them.
  // soft_reset is ignored while core_rst is asserted, because the register
  // file clears it only at the first core_clk edge of its reset, and a toggle
  // that took it before then would never be known in a four-state run.
  /* verilator lint_off PROCASSINIT */
  logic [4:0] soft_toggle = '0;
  /* verilator lint_on PROCASSINIT */
  logic [4:0] soft_toggle_osc, soft_toggle_seen;

  always_ff @(posedge core_clk) soft_toggle <= soft_toggle ^ (soft_reset & {5{!core_rst}});

  cdc_sync #(.WIDTH(5)) u_soft_sync (
    .clk(osc_25m), .rst(1'b0), .d(soft_toggle), .q(soft_toggle_osc));

  // stretch each request to 1 us
  logic [4:0] soft_active;
  logic [4:0][4:0] soft_count;

  always_ff @(posedge osc_25m) begin
    soft_toggle_seen <= soft_toggle_osc;
    for (int i = 0; i < 5; i++) begin
      if (por) begin
        soft_count[i] <= '0;
      end else if (soft_toggle_osc[i] != soft_toggle_seen[i]) begin
        soft_count[i] <= 5'(SOFT_CYCLES);
      end else if (soft_count[i] != 0) begin
        soft_count[i] <= soft_count[i] - 1'b1;
      end
    end
  end

  always_comb
    for (int i = 0; i < 5; i++) soft_active[i] = (soft_count[i] != 0);

  // domain reset requests
  logic core_req, io_req;

  assign core_req = por || soft_active[0];
  assign io_req   = por || soft_active[1];

  reset_sync u_core_rst (.clk(core_clk),     .rst_in(core_req),           .rst_out(core_rst));
  reset_sync u_io_rst   (.clk(io_clk),       .rst_in(io_req),             .rst_out(io_rst));
  reset_sync u_cap_rst  (.clk(sram_cap_clk), .rst_in(io_req),             .rst_out(cap_rst));
  reset_sync u_xrst_c   (.clk(core_clk),     .rst_in(core_req || io_req), .rst_out(xrst_core));
  reset_sync u_xrst_i   (.clk(io_clk),       .rst_in(core_req || io_req), .rst_out(xrst_io));

  // io and receive-domain resets seen from core_clk
  logic io_req_core;
  logic [2:0] rx_soft_core;

  // registered first, so no logic of the oscillator domain feeds the
  // synchronizer
  logic [3:0] req_osc;

  always_ff @(posedge osc_25m) req_osc <= {soft_active[4:2], por || soft_active[1]};

  cdc_sync #(.WIDTH(4), .INIT(4'hF)) u_req_sync (
    .clk(core_clk), .rst(1'b0), .d(req_osc), .q({rx_soft_core, io_req_core}));

  // lost-clock monitors
  logic [2:0] lost;

  for (genvar l = 0; l < 3; l++) begin : g_monitor
    // No reset here: the receive domain is held in reset while its link is
    // down, and the monitor must still see the clock come back.
    /* verilator lint_off PROCASSINIT */
    logic toggle = 1'b0;
    /* verilator lint_on PROCASSINIT */
    always_ff @(posedge rx_clk[l]) toggle <= ~toggle;

    logic toggle_core, toggle_seen, edge_seen;
    cdc_sync u_toggle_sync (.clk(core_clk), .rst(1'b0), .d(toggle), .q(toggle_core));

    always_ff @(posedge core_clk) toggle_seen <= toggle_core;
    assign edge_seen = toggle_core != toggle_seen;

    logic [$clog2(LOST_CYCLES + 1)-1:0]   gap;
    logic [$clog2(STEADY_CYCLES + 1)-1:0] steady;
    logic                                 monitor_rst;

    // The counters take a copy of the core reset a cycle later, beside
    // them, so that core_rst's wide net is not in their data.
    reset_copy u_monitor_rst (.clk(core_clk), .rst_in(core_rst), .rst_out(monitor_rst));

    always_ff @(posedge core_clk) begin
      if (monitor_rst) begin
        gap     <= '0;
        steady  <= '0;
        lost[l] <= 1'b1;
      end else begin
        if (edge_seen)
          gap <= '0;
        else if (gap != LOST_CYCLES[$bits(gap)-1:0])
          gap <= gap + 1'b1;

        if (gap >= GAP_CYCLES[$bits(gap)-1:0])
          steady <= '0;
        else if (steady != STEADY_CYCLES[$bits(steady)-1:0])
          steady <= steady + 1'b1;

        if (gap == LOST_CYCLES[$bits(gap)-1:0])
          lost[l] <= 1'b1;
        else if (steady == STEADY_CYCLES[$bits(steady)-1:0])
          lost[l] <= 1'b0;
      end
    end

    // a link is down while lost, while its receive domain is reset alone,
    // and while io_clk is reset, which counts as a loss of every link
    always_ff @(posedge core_clk) begin
      if (core_rst) link_down[l] <= 1'b1;
      else          link_down[l] <= lost[l] || rx_soft_core[l] || io_req_core;
    end

    reset_sync u_rx_rst (.clk(rx_clk[l]), .rst_in(link_down[l] || core_rst), .rst_out(rx_rst[l]));
  end

  // one pulse after each core or io reset ends
  logic core_fresh, io_req_last;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      core_fresh  <= 1'b1;
      io_req_last <= 1'b0;
    end else begin
      core_fresh  <= 1'b0;
      io_req_last <= io_req_core;
    end
  end

  assign reset_seen[0] = core_fresh && !core_rst;
  assign reset_seen[1] = io_req_last && !io_req_core && !core_rst;

endmodule
