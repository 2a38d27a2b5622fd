// Top-level testbench: processor links, QSPI master and SRAMs around tlsr_top
`timescale 1ps / 1ps

module tb_top #(
  parameter int SKU   = 0,
  parameter int FLOWS = 512
);

  import "DPI-C" function void tb_init(input int sku, input int flow_count);
  import "DPI-C" function int tb_link_drive(input int link, input longint now,
                                            output byte unsigned data, output bit dv,
                                            output bit er);
  import "DPI-C" function void tb_link_sample(input int link, input longint now,
                                              input byte unsigned data, input bit dv,
                                              input bit er);
  import "DPI-C" function int tb_poll(input longint now);
  import "DPI-C" function void tb_reset_ended(input int domain, input longint now);
  import "DPI-C" function void tb_irq(input int level, input longint now);
  import "DPI-C" function void tb_ring_low(input int link, input int bytes);
  import "DPI-C" function void tb_ring_write(input int link, input int address, input int enables,
                                             input longint now);
  import "DPI-C" function void tb_job(input int slot, input int flow, input int link,
                                      input int prep, input int epoch, input int link_epoch,
                                      input int length, input longint now);
  import "DPI-C" function void tb_results(input int count, input longint now);
  import "DPI-C" function void tb_result(input int slot, input int flow, input int prep,
                                         input int epoch, input longint now);
  import "DPI-C" function void tb_epoch(input int link, input int epoch, input longint now);
  import "DPI-C" function void tb_link_down(input int link, input int level, input longint now);

  logic        osc;
  logic        reset_n;
  logic [2:0]  rxc, rx_ctl;
  logic [11:0] rxd;
  wire  [2:0]  txc, tx_ctl;
  wire  [11:0] txd;
  logic        sclk, cs_n;
  wire  [3:0]  qspi_io;
  wire         irq_n;

  wire         sram0_clk, sram0_we_n, sram0_ce_n, sram1_clk, sram1_we_n, sram1_ce_n;
  wire  [20:0] sram0_a, sram1_a;
  wire  [3:0]  sram0_bw_n, sram1_bw_n;
  // The DQ stand-in waits on the pad to model its return delay, while the
  // SRAM model samples the same net on clock edges.
  /* verilator lint_off SYNCASYNCNET */
  wire  [35:0] sram0_dq, sram1_dq;
  /* verilator lint_on SYNCASYNCNET */

  // A netlist has its SKU and flow count built in, and its DQ pins reach
  // the SRAM models through the board delay.
`ifdef GATE
  wire  [35:0] sram0_pin, sram1_pin, sram0_oe_n, sram1_oe_n;

  `include "sram_enables.svh"

  sram_board u_board0 (.oe_n(sram0_oe_n), .pin(sram0_pin), .dq(sram0_dq));
  sram_board u_board1 (.oe_n(sram1_oe_n), .pin(sram1_pin), .dq(sram1_dq));

  tlsr_top u_dut (
`else
  tlsr_top #(.SKU(SKU), .FLOWS(FLOWS)) u_dut (
`endif
    .OSC_25M      (osc),
    .RESET_N      (reset_n),
    .RGMII_RXC    (rxc),
    .RGMII_RX_CTL (rx_ctl),
    .RGMII_RXD    (rxd),
    .RGMII_TXC    (txc),
    .RGMII_TX_CTL (tx_ctl),
    .RGMII_TXD    (txd),
    .QSPI_SCLK    (sclk),
    .QSPI_CS_N    (cs_n),
    .QSPI_IO      (qspi_io),
    .IRQ_N        (irq_n),
    .SRAM0_CLK    (sram0_clk),
    .SRAM0_A      (sram0_a),
`ifdef GATE
    .SRAM0_DQ     (sram0_pin),
`else
    .SRAM0_DQ     (sram0_dq),
`endif
    .SRAM0_WE_N   (sram0_we_n),
    .SRAM0_BW_N   (sram0_bw_n),
    .SRAM0_CE_N   (sram0_ce_n),
    .SRAM1_CLK    (sram1_clk),
    .SRAM1_A      (sram1_a),
`ifdef GATE
    .SRAM1_DQ     (sram1_pin),
`else
    .SRAM1_DQ     (sram1_dq),
`endif
    .SRAM1_WE_N   (sram1_we_n),
    .SRAM1_BW_N   (sram1_bw_n),
    .SRAM1_CE_N   (sram1_ce_n)
  );

  sram_nobl #(.NAME("sram0")) u_sram0 (
    .clk(sram0_clk), .ce_n(sram0_ce_n), .we_n(sram0_we_n), .bw_n(sram0_bw_n),
    .a(sram0_a), .dq(sram0_dq));

  sram_nobl #(.NAME("sram1"), .INDEX(1)) u_sram1 (
    .clk(sram1_clk), .ce_n(sram1_ce_n), .we_n(sram1_we_n), .bw_n(sram1_bw_n),
    .a(sram1_a), .dq(sram1_dq));

  // oscillator and pin reset
  initial begin
    osc = 0;
    forever #20000 osc = ~osc;
  end

  initial begin
    reset_n = 0;
    tb_init(SKU, FLOWS);
    #1000000 reset_n = 1;
  end

  // Processor side of each link. Data changes a quarter period before each
  // RXC edge, as a transmitter with internal delay sends it.
  for (genvar l = 0; l < 3; l++) begin : g_link
    logic [3:0] nibble = 0;
    logic ctl = 0, clock = 0;
    logic [3:0] tx_low;
    logic tx_dv;

    assign rxd[4*l +: 4] = nibble;
    assign rx_ctl[l] = ctl;
    assign rxc[l] = clock;

    initial begin
      int period;
      byte unsigned data;
      bit dv, er;
      forever begin
        period = tb_link_drive(l, $time, data, dv, er);
        if (period == 0) begin
          clock = 0;
          #1000;
        end else begin
          nibble = data[3:0];
          ctl = dv;
          #(period / 4) clock = 1;
          #(period / 4);
          nibble = data[7:4];
          ctl = dv ^ er;
          #(period / 4) clock = 0;
          #(period - 3 * (period / 4));
        end
      end
    end

    always @(posedge txc[l]) begin
      tx_low <= txd[4*l +: 4];
      tx_dv <= tx_ctl[l];
    end

    always @(negedge txc[l])
      tb_link_sample(l, $time, {txd[4*l +: 4], tx_low}, tx_dv, tx_dv ^ tx_ctl[l]);
  end

  qspi_master u_qspi (.sclk(sclk), .cs_n(cs_n), .io(qspi_io));

  // reset ends and IRQ_N, for the suites
  always @(negedge u_dut.core_rst) tb_reset_ended(0, $time);
  always @(negedge u_dut.io_rst) tb_reset_ended(1, $time);
  for (genvar l = 0; l < 3; l++) begin : g_rx_reset
    always @(negedge u_dut.rx_rst[l]) tb_reset_ended(2 + l, $time);
  end
  always @(irq_n) tb_irq({31'd0, irq_n}, $time);

  logic measuring = 0;

  // The probes below read buses of tlsr_top that synthesis merges or renames,
  // so a netlist run has no seal times, job checks or ring figures.
`ifndef GATE
  // Writes into the egress rings time each seal, for the flush bound. A
  // write of an old epoch is dropped by the link, so it is left out here.
  always @(posedge u_dut.core_clk)
    for (int l = 0; l < 3; l++)
      if (u_dut.ring_valid[l] && u_dut.ring_ready[l] && u_dut.ring_wr[l].epoch == u_dut.link_epoch[l])
        tb_ring_write(l, int'(u_dut.ring_wr[l].addr), int'(u_dut.ring_wr[l].be), $time);

  // Jobs, results and link epochs, for the stale-job and key preparation
  // checks
  always @(posedge u_dut.core_clk) begin
    for (int e = 0; e < 5; e++)
      if (u_dut.job_valid[e] && u_dut.job_ready[e])
        tb_job(e, int'(u_dut.job[e].flow), int'(u_dut.job[e].link), int'(u_dut.job[e].prep),
               int'(u_dut.job[e].epoch),
               u_dut.job[e].link < 3 ? int'(u_dut.link_epoch[u_dut.job[e].link]) : -1,
               int'(u_dut.job[e].length), $time);
    if (|u_dut.res_valid) begin
      tb_results($countones(u_dut.res_valid), $time);
      for (int e = 0; e < 5; e++)
        if (u_dut.res_valid[e])
          tb_result(e, int'(u_dut.res[e].flow), int'(u_dut.res[e].prep), int'(u_dut.res[e].epoch),
                    $time);
    end
  end

  for (genvar l = 0; l < 3; l++) begin : g_epoch
    always @(u_dut.link_epoch[l]) tb_epoch(l, int'(u_dut.link_epoch[l]), $time);
    always @(u_dut.link_down[l]) tb_link_down(l, int'(u_dut.link_down[l]), $time);
  end

  // lowest free egress ring space while traffic runs
  int ring_low [3];

  initial
    for (int l = 0; l < 3; l++) ring_low[l] = 32768;

  always @(posedge u_dut.core_clk)
    if (measuring)
      for (int l = 0; l < 3; l++)
        if (int'(u_dut.eg_free[l]) < ring_low[l]) ring_low[l] <= int'(u_dut.eg_free[l]);
`endif

  initial begin
    int result;
    forever begin
      #100000;
      result = tb_poll($time);
      measuring = (result & 4) != 0;
      if ((result & 3) != 0) begin
`ifndef GATE
        for (int l = 0; l < 3; l++) tb_ring_low(l, ring_low[l]);
`endif
        u_sram0.report();
        u_sram1.report();
        if ((result & 3) == 2) $fatal(1, "testbench: FAIL");
        $finish;
      end
    end
  end

endmodule
