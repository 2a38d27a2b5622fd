// Register map of the QSPI port. Global settings, status, link counters and
// the key install registers live here, and per-flow registers are fetched
// from the flow context on each read. Every access from the slave is taken
// one at a time and answered with acc_done.
module reg_file
  import tlsr_pkg::*;
#(
  parameter int FLOWS = 512
) (
  input  logic        core_clk,
  input  engine_class_e [ENGINES-1:0] engine_class,
  input  logic        core_rst,

  // QSPI pins, qspi_sclk domain
  input  logic        qspi_sclk,
  input  logic        qspi_cs_n,
  input  logic [3:0]  qspi_io_i,
  output logic [3:0]  qspi_io_o,
  output logic        qspi_io_oe,
  output logic        irq_n,

  // settings
  output logic [15:0] t_flush,
  output logic [15:0] e_max,
  output logic [15:0] cut_low,
  output logic [15:0] ack_interval,
  output logic [15:0] retx_timeout,
  output logic [4:0]  soft_reset,

  // key install
  output logic          inst_valid,
  input  logic          inst_ready,
  output install_t      inst,
  input  logic          inst_done,
  input  install_code_e inst_code,

  // per-flow registers
  output logic              frd_valid,
  output logic [FLOW_W-1:0] frd_flow,
  output logic [1:0]        frd_index,
  input  logic              frd_done,
  input  logic [31:0]       frd_data,

  // status and counters
  input  logic [1:0]             reset_seen,
  input  logic                   parity_error,
  input  logic [LINKS-1:0]       link_down,
  input  logic [LINKS-1:0][31:0] cnt_rx_frames,
  input  logic [LINKS-1:0][31:0] cnt_rx_drops,
  input  logic [LINKS-1:0][31:0] cnt_tx_frames,
  input  logic [LINKS-1:0][31:0] cnt_tx_gobacks,
  input  logic [LINKS-1:0][31:0] cnt_late,
  input  logic [LINKS-1:0][31:0] cnt_halts,
  input  logic [LINKS-1:0][7:0]  link_status
);

  localparam logic [31:0] ID_VALUE      = 32'h544C_5352;
  localparam logic [31:0] VERSION_VALUE = 32'h0001_0000;
  localparam logic [9:0]  STATUS_BITS   = 10'b11_0111_0011;

  // SKU B is the build with ChaCha20-Poly1305 engines
  logic [31:0] engine_classes, sku;
  always_comb begin
    engine_classes = {16'(FLOWS), 16'd0};
    sku = '0;
    for (int e = 0; e < ENGINES; e++) begin
      engine_classes[2*e +: 2] = engine_class[e];
      if (engine_class[e] == CLASS_CHACHA) sku = 32'd1;
    end
  end

  // slave
  logic        acc_valid, acc_write, acc_done;
  logic [21:0] acc_addr;
  logic [31:0] acc_wdata, acc_rdata;

  qspi_slave u_slave (
    .qspi_sclk  (qspi_sclk),
    .qspi_cs_n  (qspi_cs_n),
    .qspi_io_i  (qspi_io_i),
    .qspi_io_o  (qspi_io_o),
    .qspi_io_oe (qspi_io_oe),
    .core_clk   (core_clk),
    .core_rst   (core_rst),
    .acc_valid  (acc_valid),
    .acc_write  (acc_write),
    .acc_addr   (acc_addr),
    .acc_wdata  (acc_wdata),
    .acc_done   (acc_done),
    .acc_rdata  (acc_rdata)
  );

  // address decode, on the word address
  logic        is_global, is_link, is_key, is_flow;
  logic [1:0]  link_sel;
  logic [3:0]  global_reg;
  logic [3:0]  key_reg;
  logic [9:0]  flow_sel;

  // The read muxes select on a local copy of the address, which saves the
  // fanout of the slave's own flops and still settles before read_stage2.
  logic [5:0] select;
  logic [7:0] word_hot;

  always_ff @(posedge core_clk) begin
    select   <= acc_addr[5:0];
    word_hot <= 8'b1 << acc_addr[2:0];
  end

  assign link_sel   = select[5:4];
  assign global_reg = select[3:0];
  assign key_reg    = select[3:0];
  assign flow_sel   = acc_addr[11:2];

  // The decode takes two registered stages and the access starts two
  // cycles after acc_valid. acc_addr holds still until the next access, so
  // the flags are current by then.
  logic access_early, access_start;
  logic top_zero, top_flow, mid_zero, mid_link, mid_key, flow_known;
  logic [5:0] low;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      access_early <= 1'b0;
      access_start <= 1'b0;
      is_global    <= 1'b0;
      is_link      <= 1'b0;
      is_key       <= 1'b0;
      is_flow      <= 1'b0;
    end else begin
      access_early <= acc_valid;
      access_start <= access_early;
      is_global    <= top_zero && mid_zero && low[5:4] == 2'd0 && low[3:0] <= 4'd11;
      is_link      <= top_zero && mid_link && low[5:4] != 2'd3 && !low[3];
      is_key       <= top_zero && mid_key && low[3:0] <= 4'd13 && low[3:0] != 4'd11;
      is_flow      <= top_flow && flow_known;
    end
  end

  always_ff @(posedge core_clk) begin
    top_zero   <= acc_addr[21:12] == 10'd0;
    top_flow   <= acc_addr[21:12] == 10'd4;
    mid_zero   <= acc_addr[11:6] == 6'd0;
    mid_link   <= acc_addr[11:6] == 6'd1;
    mid_key    <= acc_addr[11:6] == 6'd16 && acc_addr[5:4] == 2'd0;
    flow_known <= {1'b0, acc_addr[11:2]} < 11'(FLOWS);
    low        <= acc_addr[5:0];
  end

  // registers
  // The install is copied out of KEY and IV a cycle after INSTALL is
  // written, so the next key can be loaded while this one is being taken.
  logic [9:0]       status, irq_enable;
  logic [31:0]      keys [8];
  logic [31:0]      ivs [3];
  logic [31:0]      install_word;
  logic [255:0]     inst_key;
  logic [95:0]      inst_iv;
  logic             install_busy, install_take;
  install_code_e    install_result;
  logic [LINKS-1:0] down_seen;
  logic [LINKS-1:0][31:0] losses;

  // Each group is muxed in two registered stages before the final select,
  // because one 40-way mux from the address flops does not meet 208 MHz.
  // The stages follow acc_addr every cycle, so they settle by read_stage2.
  logic        read_stage1, read_stage2, flow_wait;
  logic [31:0] global_value, link_value, key_value;
  logic [LINKS-1:0][31:0] link_regs;
  logic [31:0] global_low, global_high;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      read_stage1  <= 1'b0;
      read_stage2  <= 1'b0;
      flow_wait    <= 1'b0;
      acc_done     <= 1'b0;
      acc_rdata    <= '0;
      frd_valid    <= 1'b0;
      frd_flow     <= '0;
      frd_index    <= '0;
      global_value <= '0;
      link_value   <= '0;
      link_regs    <= '0;
      global_low   <= '0;
      global_high  <= '0;
      key_value    <= '0;
    end else begin
      acc_done    <= 1'b0;
      frd_valid   <= 1'b0;
      read_stage1 <= 1'b0;
      read_stage2 <= read_stage1;

      // start
      if (access_start && !acc_write && is_flow) begin
        frd_valid <= 1'b1;
        frd_flow  <= flow_sel[FLOW_W-1:0];
        frd_index <= acc_addr[1:0];
        flow_wait <= 1'b1;
      end else if (access_start) begin
        read_stage1 <= 1'b1;
      end

      // group mux, zero outside the group, so the answer is an OR
      global_low <= ({32{word_hot[0]}} & ID_VALUE)
                  | ({32{word_hot[1]}} & VERSION_VALUE)
                  | ({32{word_hot[2]}} & sku)
                  | ({32{word_hot[3]}} & engine_classes)
                  | ({32{word_hot[4]}} & {22'd0, status})
                  | ({32{word_hot[5]}} & {22'd0, irq_enable})
                  | ({32{word_hot[6]}} & {16'd0, t_flush})
                  | ({32{word_hot[7]}} & {16'd0, e_max});
      global_high <= ({32{word_hot[0]}} & {16'd0, cut_low})
                   | ({32{word_hot[1]}} & {16'd0, ack_interval})
                   | ({32{word_hot[2]}} & {16'd0, retx_timeout});
      global_value <= is_global ? (global_reg[3] ? global_high : global_low) : '0;
      for (int l = 0; l < LINKS; l++)
        link_regs[l] <= ({32{word_hot[0]}} & {20'd0, link_status[l][7:4], 4'd0, link_status[l][3:0]})
                      | ({32{word_hot[1]}} & cnt_rx_frames[l])
                      | ({32{word_hot[2]}} & cnt_rx_drops[l])
                      | ({32{word_hot[3]}} & cnt_tx_frames[l])
                      | ({32{word_hot[4]}} & cnt_tx_gobacks[l])
                      | ({32{word_hot[5]}} & cnt_late[l])
                      | ({32{word_hot[6]}} & cnt_halts[l])
                      | ({32{word_hot[7]}} & losses[l]);
      link_value <= is_link ? link_regs[link_sel] : '0;
      // key and IV registers read back as zero so keys never leave the chip
      case (key_reg)
        4'd12:   key_value <= is_key ? install_word : '0;
        4'd13:   key_value <= is_key ? {install_busy, 27'd0, install_result} : '0;
        default: key_value <= '0;
      endcase

      // A flow read copies frd_data in every cycle of its wait, so that
      // frd_done, which comes from the far end of the pipeline, drives only
      // acc_done and flow_wait. The slave takes acc_rdata with acc_done.
      if (read_stage2) begin
        acc_done  <= 1'b1;
        acc_rdata <= global_value | link_value | key_value;
      end
      if (flow_wait) acc_rdata <= frd_data;
      if (flow_wait && frd_done) begin
        flow_wait <= 1'b0;
        acc_done  <= 1'b1;
      end
    end
  end

  // register writes
  logic write_now;
  assign write_now = access_start && acc_write;

  // KEY and IV words are written a cycle after their access, and the
  // install is copied out of them, without the domain reset, which would
  // otherwise reach some 700 enables. INSTALL is always a later access.
  logic        key_we;
  logic [3:0]  key_at;
  logic [31:0] key_word;

  always_ff @(posedge core_clk) begin
    key_we <= !core_rst && write_now && is_key && key_reg < 4'd11;
    key_at <= key_reg;
    key_word <= acc_wdata;
    if (key_we && key_at < 4'd8) keys[key_at[2:0]] <= key_word;
    if (key_we && key_at >= 4'd8) ivs[key_at[1:0]] <= key_word;
    if (install_take) begin
      inst_key <= {keys[0], keys[1], keys[2], keys[3], keys[4], keys[5], keys[6], keys[7]};
      inst_iv <= {ivs[0], ivs[1], ivs[2]};
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      status         <= '0;
      irq_enable     <= 10'h003;
      t_flush        <= 16'd3906;
      e_max          <= 16'd8192;
      cut_low        <= 16'd3072;
      ack_interval   <= 16'd1562;
      retx_timeout   <= 16'd7812;
      soft_reset     <= '0;
      inst_valid     <= 1'b0;
      install_busy   <= 1'b0;
      install_take   <= 1'b0;
      install_result <= INST_ACTIVE;
      install_word   <= '0;
      down_seen      <= '0;
      losses         <= '0;
    end else begin
      soft_reset <= '0;

      // settings
      if (write_now && is_global) begin
        case (global_reg)
          4'd4:  status       <= status & ~acc_wdata[9:0];
          4'd5:  irq_enable   <= acc_wdata[9:0] & STATUS_BITS;
          4'd6:  t_flush      <= acc_wdata[15:0];
          4'd7:  e_max        <= acc_wdata[15:0];
          4'd8:  cut_low      <= acc_wdata[15:0];
          4'd9:  ack_interval <= acc_wdata[15:0];
          4'd10: retx_timeout <= acc_wdata[15:0];
          4'd11: soft_reset   <= {acc_wdata[6:4], acc_wdata[1:0]};
          default: ;
        endcase
      end

      // key install
      install_take <= write_now && is_key && key_reg == 4'd12 && !install_busy;
      if (write_now && is_key && key_reg == 4'd12 && !install_busy) begin
        install_word <= acc_wdata;
        install_busy <= 1'b1;
      end
      if (install_take) inst_valid <= 1'b1;
      if (inst_valid && inst_ready) inst_valid <= 1'b0;
      if (inst_done && install_busy) begin
        install_busy   <= 1'b0;
        install_result <= inst_code;
      end

      // losses
      down_seen <= link_down;
      for (int l = 0; l < LINKS; l++)
        if (link_down[l] && !down_seen[l]) losses[l] <= losses[l] + 32'd1;

      // status sources win over a clear in the same cycle
      if (reset_seen[0]) status[0] <= 1'b1;
      if (reset_seen[1]) status[1] <= 1'b1;
      for (int l = 0; l < LINKS; l++)
        if (link_down[l] && !down_seen[l]) status[4 + l] <= 1'b1;
      if (parity_error) status[8] <= 1'b1;
      if (inst_done && install_busy) status[9] <= 1'b1;
    end
  end

  assign inst.flow  = install_word[FLOW_W-1:0];
  assign inst.link  = install_word[13:12];
  assign inst.suite = suite_e'(install_word[17:16]);
  assign inst.gen   = install_word[20];
  assign inst.key   = inst_key;
  assign inst.iv    = inst_iv;

  // interrupt
  always_ff @(posedge core_clk) begin
    if (core_rst) irq_n <= 1'b1;
    else          irq_n <= (status & irq_enable) == '0;
  end

endmodule
