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
  logic [3:0]  rxd0 = 0;
  logic        rx_ctl0 = 0;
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
    .RGMII_RX_CTL ({2'b00, rx_ctl0}),
    .RGMII_RXD    ({8'h00, rxd0}),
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
  localparam int CONTROLS = 13;
  string names [CONTROLS] = '{"RGMII_TX_CTL", "RGMII_TXC", "IRQ_N", "qspi_io_oe",
                              "SRAM0_CLK, CE_N, WE_N, BW_N", "SRAM1_CLK, CE_N, WE_N, BW_N",
                              "SRAM0 DQ enables", "SRAM1 DQ enables", "SRAM0_A unless CE_N is high",
                              "SRAM1_A unless CE_N is high", "QSPI_IO in the read data", "ID",
                              "RGMII_TXD"};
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

  always @(txd or rx_out)
    if (rx_out && ^txd === 1'bx) unknown(12, 64'(txd));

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
    if (io_out && sram0_ce_n !== 1'b1 && ^sram0_a === 1'bx) unknown(8, 64'(sram0_a));

  always @(sram1_a or sram1_ce_n or io_out)
    if (io_out && sram1_ce_n !== 1'b1 && ^sram1_a === 1'bx) unknown(9, 64'(sram1_a));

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

  logic [31:0] qspi_words [0:12];

  task automatic write_registers(input logic [23:0] address, input int count);
    logic [7:0] command;
    command = 8'h38;
    cs_n = 0;
    #10000;
    for (int i = 1; i >= 0; i--) clock_nibble(command[4*i +: 4], 1);
    for (int i = 5; i >= 0; i--) clock_nibble(address[4*i +: 4], 1);
    for (int w = 0; w < count; w++)
      for (int i = 7; i >= 0; i--) clock_nibble(qspi_words[w][4*i +: 4], 1);
    qspi_drive = 0;
    #10000 cs_n = 1;
    #40000;
  endtask

  // Processor end of link 0. Data changes a quarter period before each RXC
  // edge, the low nibble for the rising edge.
  localparam logic [7:0] OUR_EPOCH = 8'd1;
  byte unsigned frame [0:1599];
  int frame_length;

  function automatic logic [31:0] crc32(input int length);
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    for (int i = 0; i < length; i++) begin
      crc = crc ^ 32'(frame[i]);
      for (int k = 0; k < 8; k++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    end
    return ~crc;
  endfunction

  task automatic drive_byte(input logic [7:0] data, input logic dv);
    @(negedge rxc[0]);
    #2000 rxd0 = data[3:0];
    rx_ctl0 = dv;
    @(posedge rxc[0]);
    #2000 rxd0 = data[7:4];
  endtask

  // The frame's stream bytes are in frame[30:] when this is called.
  task automatic send_frame(input logic [7:0] flags, input logic [7:0] echo, input int stream);
    int payload, pad;
    logic [31:0] fcs;
    for (int i = 0; i < 30; i++) frame[i] = 8'h00;
    frame[0] = 8'h02;
    frame[6] = 8'h02;
    frame[10] = 8'h01;
    frame[12] = 8'h88;
    frame[13] = 8'hB5;
    frame[14] = flags;
    frame[15] = OUR_EPOCH;
    frame[16] = echo;
    frame[27] = 8'h10;
    payload = 16 + stream;
    pad = payload < 46 ? 46 - payload : 0;
    frame[17] = 8'(pad);
    for (int i = 0; i < pad; i++) frame[30 + stream + i] = 8'h00;
    frame_length = 30 + stream + pad;
    fcs = crc32(frame_length);
    for (int i = 0; i < 4; i++) frame[frame_length + i] = fcs[8*i +: 8];
    frame_length += 4;
    for (int i = 0; i < 8; i++) drive_byte(i < 7 ? 8'h55 : 8'hD5, 1);
    for (int i = 0; i < frame_length; i++) drive_byte(frame[i], 1);
    repeat (12) drive_byte(8'h00, 0);
  endtask

  // the engine's frames on link 0, sampled on both edges of TXC
  byte unsigned seen [0:1599];
  int seen_count = 0, engine_frames = 0, stream_back = 0;
  logic [7:0] engine_epoch;
  bit engine_epoch_known = 0, handshake_done = 0;
  logic [3:0] tx_low0;
  logic tx_dv0 = 0;

  always @(posedge txc[0]) begin
    tx_low0 <= txd[3:0];
    tx_dv0 <= tx_ctl[0];
  end

  always @(negedge txc[0]) begin
    if (tx_dv0 === 1'b1) begin
      if (seen_count < 1600) seen[seen_count] = {txd[3:0], tx_low0};
      seen_count++;
    end else if (seen_count > 0) begin
      // preamble and SFD, MAC header, then the link header at byte 22
      if (seen_count >= 8 + 14 + 46 + 4) begin
        engine_frames++;
        if (seen[22][0] === 1'b1) begin
          engine_epoch = seen[23];
          engine_epoch_known = 1;
        end else if (handshake_done) begin
          stream_back += seen_count - 8 - 14 - 16 - 4 - seen[25];
        end
        if (seen[22][1] === 1'b1 && seen[24] === OUR_EPOCH && !handshake_done) begin
          handshake_done = 1;
          $display("%0t ps: link 0 up, engine epoch %0d", $time, engine_epoch);
        end
      end
      seen_count = 0;
    end
  end

  task automatic put_byte(inout int at, input logic [7:0] value);
    frame[30 + at] = value;
    at++;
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

    limit_us = 60;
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

    while (!rx_out && $time < limit_ps) #100000;

    // restart handshake of link 0, answering the engine's restart frame
    while (!engine_epoch_known && $time < limit_ps) #100000;
    if (engine_epoch_known) begin
      frame_length = 0;
      send_frame(8'h03, engine_epoch, 0);
    end
    while (!handshake_done && $time < limit_ps) #100000;

    // key of flow 0 (AES-128-GCM), then RESUME, LIMIT, WINDOW and three spans
    if (handshake_done) begin
      logic [31:0] status;
      int at;
      for (int i = 0; i < 11; i++) qspi_words[i] = 32'h01234567 * (i + 1);
      qspi_words[11] = 0;
      qspi_words[12] = 0;
      write_registers(24'h001000, 13);
      status = 32'h80000000;
      while (status[31] !== 1'b0 && $time < limit_ps) read_register(24'h001034, status);
      $display("%0t ps: INSTALL_STATUS %h", $time, status);

      at = 0;
      put_byte(at, 8'h05);
      repeat (14) put_byte(at, 8'h00);
      put_byte(at, 8'h03);
      put_byte(at, 8'h00);
      put_byte(at, 8'h00);
      put_byte(at, 8'h40);
      put_byte(at, 8'h01);
      put_byte(at, 8'h02);
      put_byte(at, 8'h00);
      put_byte(at, 8'h00);
      put_byte(at, 8'h00);
      put_byte(at, 8'h01);
      put_byte(at, 8'h00);
      put_byte(at, 8'h00);
      for (int k = 0; k < 3; k++) begin
        put_byte(at, 8'h01);
        put_byte(at, 8'h00);
        put_byte(at, 8'h00);
        put_byte(at, 8'h00);
        put_byte(at, 8'd100);
        put_byte(at, 8'h17);
        for (int i = 0; i < 100; i++) put_byte(at, 8'(i * 7 + k));
      end
      send_frame(8'h02, engine_epoch, at);
      $display("%0t ps: RESUME and three spans of flow 0 sent", $time);
      while (stream_back < 3 * 100 + 26 && $time < limit_ps) #100000;
      $display("%0t ps: %0d stream bytes back from the engine", $time, stream_back);
    end

    #2000000;
    if (!handshake_done) begin
      $display("FAIL %0t ps: the restart handshake of link 0 did not complete", $time);
      errors++;
    end else if (stream_back == 0) begin
      $display("FAIL %0t ps: no record came back on link 0", $time);
      errors++;
    end
    if (!(core_out && io_out && rx_out)) begin
      $display("FAIL %0t ps: resets still held (core %b, io %b, receive %b)", $time,
               u_dut.core_rst, u_dut.io_rst, u_dut.rx_rst);
      errors++;
    end
    u_sram0.report();
    u_sram1.report();
    if (u_sram0.errors + u_sram1.errors != 0) begin
      $display("FAIL %0t ps: the SRAM models reported %0d errors (sram0 %0d, sram1 %0d)", $time,
               u_sram0.errors + u_sram1.errors, u_sram0.errors, u_sram1.errors);
      errors++;
    end
    for (int i = 0; i < CONTROLS; i++)
      if (unknowns[i] != 0) $display("%s: %0d failed checks", names[i], unknowns[i]);
    $display("tb_fourstate: %s, %0d failed checks", errors ? "FAIL" : "PASS", errors);
    $finish;
  end

endmodule
