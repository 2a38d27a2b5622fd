// QSPI register port slave and its crossing to core_clk. The sclk side
// decodes 0x38 writes and 0xEB reads and hands each 32-bit access to the
// core over one toggle handshake. SCLK stops between transactions, so
// nothing crosses by a synchronizer that needs a free-running clock on the
// far side, and the toggle flops have no reset at all.
module qspi_slave (
  // QSPI pins
  input  logic        qspi_sclk,
  input  logic        qspi_cs_n,
  input  logic [3:0]  qspi_io_i,
  /* verilator lint_off PROCASSINIT */
  output logic [3:0]  qspi_io_o,
  output logic        qspi_io_oe = 1'b0,
  /* verilator lint_on PROCASSINIT */

  // register access, core_clk
  input  logic        core_clk,
  input  logic        core_rst,
  output logic        acc_valid,
  output logic        acc_write,
  output logic [21:0] acc_addr,
  output logic [31:0] acc_wdata,
  input  logic        acc_done,
  input  logic [31:0] acc_rdata
);

  localparam logic [7:0] CMD_WRITE = 8'h38;
  localparam logic [7:0] CMD_READ  = 8'hEB;

  // sclk side
  // These flops are reset by a rising edge of CS_N only, and CS_N is high
  // from power-up, so they also take their reset values at configuration.
  // Without that the output enable is unknown until the first transaction
  // has ended.
  /* verilator lint_off PROCASSINIT */
  logic [4:0]  edge_count = '0;
  logic [2:0]  nibble = '0;
  logic [7:0]  command = '0;
  logic [19:0] address_high = '0;
  logic [21:0] word_addr = '0;
  logic [31:0] shift = '0;
  logic        driving = 1'b0;
  /* verilator lint_on PROCASSINIT */

  // request to the core, held until the next toggle
  // The toggle has only its power-up value, because no reset can reach it
  // in step with the core's copy.
  /* verilator lint_off PROCASSINIT */
  logic        req_toggle = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic        req_write;
  logic [21:0] req_addr;
  logic [31:0] req_data;

  // answer from the core
  logic        ack_toggle;
  logic [31:0] answer;
  (* async_reg = "true" *) logic ack_meta, ack_sync;

  logic        is_write, is_read, read_ready;
  logic [21:0] next_word;

  assign is_write   = command == CMD_WRITE;
  assign is_read    = command == CMD_READ;
  assign read_ready = ack_sync == req_toggle;
  assign next_word  = word_addr + 22'd1;

  always_ff @(posedge qspi_sclk) begin
    ack_meta <= ack_toggle;
    ack_sync <= ack_meta;
  end

  // The bit counters restart from CS_N, which is the only event we can rely
  // on while SCLK is stopped.
  always_ff @(posedge qspi_sclk or posedge qspi_cs_n) begin
    if (qspi_cs_n) begin
      edge_count   <= '0;
      nibble       <= '0;
      command      <= '0;
      address_high <= '0;
      word_addr    <= '0;
      shift        <= '0;
      driving      <= 1'b0;
    end else begin
      if (edge_count != 5'd16) edge_count <= edge_count + 5'd1;

      // command and address
      if (edge_count < 5'd2) command <= {command[3:0], qspi_io_i};
      if (edge_count >= 5'd2 && edge_count < 5'd7) address_high <= {address_high[15:0], qspi_io_i};
      if (edge_count == 5'd7) word_addr <= {address_high[19:0], qspi_io_i[3:2]};

      // write data
      if (is_write && edge_count >= 5'd8) begin
        shift  <= {shift[27:0], qspi_io_i};
        nibble <= nibble + 3'd1;
        if (nibble == 3'd7) word_addr <= next_word;
      end

      // read data: the first word is fetched during the dummy clocks, and
      // each later one while the word before it is shifted out
      // The enable turns on a clock ahead of the first nibble, because it
      // has no register in the pin cell and needs the extra clock from SCLK.
      if (is_read && edge_count == 5'd14) driving <= 1'b1;
      if (is_read && (edge_count == 5'd15 || (edge_count == 5'd16 && nibble == 3'd7))) begin
        shift     <= read_ready ? answer : 32'd0;
        word_addr <= next_word;
      end else if (is_read && edge_count == 5'd16) begin
        shift <= {shift[27:0], 4'd0};
      end
      if (is_read && edge_count == 5'd16) nibble <= nibble + 3'd1;
    end
  end

  // Requests use the same edges as above but are not reset by CS_N, so the
  // toggle stays in step with the core's copy.
  always_ff @(posedge qspi_sclk) begin
    if (edge_count == 5'd7 && is_read) begin
      req_toggle <= ~req_toggle;
      req_write  <= 1'b0;
      req_addr   <= {address_high[19:0], qspi_io_i[3:2]};
    end
    if (is_read && (edge_count == 5'd15 || (edge_count == 5'd16 && nibble == 3'd7))) begin
      req_toggle <= ~req_toggle;
      req_write  <= 1'b0;
      req_addr   <= next_word;
    end
    if (is_write && edge_count >= 5'd8 && nibble == 3'd7) begin
      req_toggle <= ~req_toggle;
      req_write  <= 1'b1;
      req_addr   <= word_addr;
      req_data   <= {shift[27:0], qspi_io_i};
    end
  end

  // Output on the falling edge. The data registers go into the pins'
  // IOLOGIC, since the four pins are too far apart for one fabric spot to
  // reach all of them in half a 50 MHz clock.
  /* verilator lint_off PROCASSINIT */
  (* syn_useioff *) logic [3:0] io_out = 4'd0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(negedge qspi_sclk or posedge qspi_cs_n) begin
    if (qspi_cs_n) begin
      qspi_io_oe <= 1'b0;
      io_out     <= 4'd0;
    end else begin
      qspi_io_oe <= driving;
      io_out     <= shift[31:28];
    end
  end

  assign qspi_io_o = io_out;

  // core side
  (* async_reg = "true" *) logic req_meta, req_sync;
  logic req_seen;
  logic busy;

  always_ff @(posedge core_clk) begin
    req_meta <= req_toggle;
    req_sync <= req_meta;
  end

  // Reset takes in any request that arrives, so an access during a core
  // reset is dropped (a read returns zero) and the two toggles agree after.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      req_seen   <= req_sync;
      busy       <= 1'b0;
      acc_valid  <= 1'b0;
      ack_toggle <= req_sync;
      answer     <= '0;
    end else begin
      acc_valid <= 1'b0;
      if (!busy && req_sync != req_seen) begin
        req_seen  <= req_sync;
        busy      <= 1'b1;
        acc_valid <= 1'b1;
        acc_write <= req_write;
        acc_addr  <= req_addr;
        acc_wdata <= req_data;
      end
      if (acc_done) begin
        busy <= 1'b0;
        if (!acc_write) answer <= acc_rdata;
      end

      // acknowledge a cycle after the answer settles
      if (!busy && !acc_valid) ack_toggle <= req_seen;
    end
  end

endmodule
