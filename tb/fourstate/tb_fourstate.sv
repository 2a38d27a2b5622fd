// Four-state run of tlsr_top in Icarus
`timescale 1ps / 1ps

module tb_fourstate;

  logic        osc = 0;
  logic        reset_n = 0;
  logic [2:0]  rxc = 0;
  logic        sclk = 0;
  logic        cs_n = 1;
  logic        qspi_drive = 0;
  logic [3:0]  qspi_out = 0;
  wire  [2:0]  txc, tx_ctl;
  wire  [11:0] txd;
  wire  [3:0]  qspi_io;
  wire         irq_n;
  wire         sram0_clk, sram0_we_n, sram0_ce_n, sram1_clk, sram1_we_n, sram1_ce_n;
  wire  [20:0] sram0_a, sram1_a;
  wire  [3:0]  sram0_bw_n, sram1_bw_n;
  wire  [35:0] sram0_dq, sram1_dq;

  assign qspi_io = qspi_drive ? qspi_out : 4'bz;

  tlsr_top u_dut (
    .OSC_25M      (osc),
    .RESET_N      (reset_n),
    .RGMII_RXC    (rxc),
    .RGMII_RX_CTL (3'b000),
    .RGMII_RXD    (12'h000),
    .RGMII_TXC    (txc),
    .RGMII_TX_CTL (tx_ctl),
    .RGMII_TXD    (txd),
    .QSPI_SCLK    (sclk),
    .QSPI_CS_N    (cs_n),
    .QSPI_IO      (qspi_io),
    .IRQ_N        (irq_n),
    .SRAM0_CLK    (sram0_clk),
    .SRAM0_A      (sram0_a),
    .SRAM0_DQ     (sram0_dq),
    .SRAM0_WE_N   (sram0_we_n),
    .SRAM0_BW_N   (sram0_bw_n),
    .SRAM0_CE_N   (sram0_ce_n),
    .SRAM1_CLK    (sram1_clk),
    .SRAM1_A      (sram1_a),
    .SRAM1_DQ     (sram1_dq),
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

  // oscillator and receive clocks
  always #20000 osc = ~osc;
  always #4000 rxc[0] = ~rxc[0];
  always #4001 rxc[1] = ~rxc[1];
  always #3999 rxc[2] = ~rxc[2];

  // checks
  localparam int CONTROLS = 12;
  string names [CONTROLS] = '{"RGMII_TX_CTL", "RGMII_TXC", "IRQ_N", "qspi_io_oe",
                              "SRAM0_CLK, CE_N, WE_N, BW_N", "SRAM1_CLK, CE_N, WE_N, BW_N",
                              "SRAM0 DQ enables", "SRAM1 DQ enables", "SRAM0_A of an access",
                              "SRAM1_A of an access", "QSPI_IO in the read data", "ID"};
  int unknowns [CONTROLS];
  int errors = 0;
  bit core_out = 0, io_out = 0, rx_out = 0;

  initial
    for (int i = 0; i < CONTROLS; i++) unknowns[i] = 0;

  // The first unknown of each control is printed, and all are counted.
  task automatic unknown(input int index, input logic [63:0] value);
    if (unknowns[index] == 0) $display("FAIL %0t ps: %s is %0b", $time, names[index], value);
    unknowns[index]++;
    errors++;
  endtask

  always @(tx_ctl or rx_out)
    if (rx_out && ^tx_ctl === 1'bx) unknown(0, 64'(tx_ctl));

  always @(txc or io_out)
    if (io_out && ^txc === 1'bx) unknown(1, 64'(txc));

  always @(irq_n or core_out)
    if (core_out && irq_n !== 1'b0 && irq_n !== 1'b1) unknown(2, 64'(irq_n));

  always @(u_dut.qspi_io_oe or core_out)
    if (core_out && u_dut.qspi_io_oe !== 1'b0 && u_dut.qspi_io_oe !== 1'b1) unknown(3, 64'(u_dut.qspi_io_oe));

  always @(sram0_clk or sram0_ce_n or sram0_we_n or sram0_bw_n or io_out)
    if (io_out && ^{sram0_clk, sram0_ce_n, sram0_we_n, sram0_bw_n} === 1'bx)
      unknown(4, 64'({sram0_clk, sram0_ce_n, sram0_we_n, sram0_bw_n}));

  always @(sram1_clk or sram1_ce_n or sram1_we_n or sram1_bw_n or io_out)
    if (io_out && ^{sram1_clk, sram1_ce_n, sram1_we_n, sram1_bw_n} === 1'bx)
      unknown(5, 64'({sram1_clk, sram1_ce_n, sram1_we_n, sram1_bw_n}));

  // one enable register per DQ pin in the stand-in
  always @(u_dut.u_sram.u_ctrl.u_dq0.tri_q or io_out)
    if (io_out && ^u_dut.u_sram.u_ctrl.u_dq0.tri_q === 1'bx) unknown(6, 64'(u_dut.u_sram.u_ctrl.u_dq0.tri_q));

  always @(u_dut.u_sram.u_ctrl.u_dq1.tri_q or io_out)
    if (io_out && ^u_dut.u_sram.u_ctrl.u_dq1.tri_q === 1'bx) unknown(7, 64'(u_dut.u_sram.u_ctrl.u_dq1.tri_q));

  always @(sram0_a or sram0_ce_n or io_out)
    if (io_out && sram0_ce_n === 1'b0 && ^sram0_a === 1'bx) unknown(8, 64'(sram0_a));

  always @(sram1_a or sram1_ce_n or io_out)
    if (io_out && sram1_ce_n === 1'b0 && ^sram1_a === 1'bx) unknown(9, 64'(sram1_a));

  // QSPI, mode 0 at 50 MHz
  task automatic clock_nibble(input logic [3:0] nibble, input bit drive);
    qspi_out = nibble;
    qspi_drive = drive;
    #10000 sclk = 1;
    #10000 sclk = 0;
  endtask

  task automatic read_register(input logic [23:0] address, output logic [31:0] word);
    logic [7:0] command;
    command = 8'hEB;
    cs_n = 0;
    #10000;
    for (int i = 1; i >= 0; i--) clock_nibble(command[4*i +: 4], 1);
    for (int i = 5; i >= 0; i--) clock_nibble(address[4*i +: 4], 1);
    repeat (8) clock_nibble(4'h0, 0);
    for (int i = 7; i >= 0; i--) begin
      #10000 word[4*i +: 4] = qspi_io;
      if (^qspi_io === 1'bx || u_dut.qspi_io_oe !== 1'b1) unknown(10, 64'(qspi_io));
      sclk = 1;
      #10000 sclk = 0;
    end
    #10000 cs_n = 1;
    #40000;
  endtask

  // End of each reset. A reset output can read 0 for a moment before the
  // reset is first asserted, while its request is still unknown, so only a
  // fall after a rise counts.
  initial begin
    wait (u_dut.core_rst === 1'b1 && u_dut.xrst_core === 1'b1);
    wait (u_dut.core_rst === 1'b0 && u_dut.xrst_core === 1'b0);
    core_out = 1;
    $display("%0t ps: core_clk domain out of reset", $time);
  end

  initial begin
    wait (u_dut.io_rst === 1'b1 && u_dut.cap_rst === 1'b1 && u_dut.xrst_io === 1'b1);
    wait (u_dut.io_rst === 1'b0 && u_dut.cap_rst === 1'b0 && u_dut.xrst_io === 1'b0);
    io_out = 1;
    $display("%0t ps: io_clk domains out of reset", $time);
  end

  initial begin
    wait (u_dut.rx_rst === 3'b111);
    wait (u_dut.rx_rst === 3'b000);
    rx_out = 1;
    $display("%0t ps: receive domains out of reset", $time);
  end

  // sequence
  initial begin
    logic [31:0] id;
    longint limit_ps;
    int limit_us;

    limit_us = 40;
    if ($value$plusargs("limit_us=%d", limit_us)) $display("time limit %0d us", limit_us);
    limit_ps = longint'(limit_us) * 1000000;
    #1000000 reset_n = 1;

    while (!(core_out && io_out) && $time < limit_ps) #100000;
    if (core_out && io_out) begin
      #3000000;
      read_register(24'h000000, id);
      if (id !== 32'h544C5352) begin
        unknown(11, 64'(id));
      end else begin
        $display("%0t ps: ID reads %h", $time, id);
      end
    end

    // A link's lost flag falls about 0.3 us after its receive domain leaves
    // reset, and everything that link_down releases must stay known, so the
    // run goes on for 10 us.
    while (!rx_out && $time < limit_ps) #100000;
    #10000000;
    if (!(core_out && io_out && rx_out)) begin
      $display("FAIL %0t ps: resets still held (core %b, io %b, receive %b)", $time,
               u_dut.core_rst, u_dut.io_rst, u_dut.rx_rst);
      errors++;
    end
    for (int i = 0; i < CONTROLS; i++)
      if (unknowns[i] != 0) $display("%s: %0d failed checks", names[i], unknowns[i]);
    $display("tb_fourstate: %s, %0d failed checks", errors ? "FAIL" : "PASS", errors);
    $finish;
  end

endmodule
