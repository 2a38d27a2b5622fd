// Record re-encryption engine, top level. SKU 0 (A) has five AES-GCM
// engines; SKU 1 (B) has AES-GCM in slots 0 to 2 and ChaCha20-Poly1305 in
// slots 3 and 4. Everything outside the engine pool is the same in both.
module tlsr_top
  import tlsr_pkg::*;
#(
  parameter int SKU   = 0,
  parameter int FLOWS = 512
) (
  input  logic        OSC_25M,
  input  logic        RESET_N,

  // RGMII, link i on bits [i] and [4i+3:4i]
  input  logic [2:0]  RGMII_RXC,
  input  logic [2:0]  RGMII_RX_CTL,
  input  logic [11:0] RGMII_RXD,
  output logic [2:0]  RGMII_TXC,
  output logic [2:0]  RGMII_TX_CTL,
  output logic [11:0] RGMII_TXD,

  // register port
  input  logic        QSPI_SCLK,
  input  logic        QSPI_CS_N,
  inout  wire  [3:0]  QSPI_IO,
  output logic        IRQ_N,

  // SRAM 0, left
  output logic        SRAM0_CLK,
  output logic [20:0] SRAM0_A,
  inout  wire  [35:0] SRAM0_DQ,
  output logic        SRAM0_WE_N,
  output logic [3:0]  SRAM0_BW_N,
  output logic        SRAM0_CE_N,

  // SRAM 1, right
  output logic        SRAM1_CLK,
  output logic [20:0] SRAM1_A,
  inout  wire  [35:0] SRAM1_DQ,
  output logic        SRAM1_WE_N,
  output logic [3:0]  SRAM1_BW_N,
  output logic        SRAM1_CE_N
);

  // clocks and resets
  logic core_clk, io_clk, io_clk_90, sram_cap_clk;
  logic core_rst, io_rst, cap_rst, xrst_core, xrst_io;
  logic [2:0] rx_rst, link_down;
  logic [1:0] reset_seen;
  logic [4:0] soft_reset;

  clock_reset u_clock_reset (
    .osc_25m      (OSC_25M),
    .reset_n      (RESET_N),
    .rx_clk       (RGMII_RXC),
    .soft_reset   (soft_reset),
    .core_clk     (core_clk),
    .io_clk       (io_clk),
    .io_clk_90    (io_clk_90),
    .sram_cap_clk (sram_cap_clk),
    .core_rst     (core_rst),
    .io_rst       (io_rst),
    .cap_rst      (cap_rst),
    .xrst_core    (xrst_core),
    .xrst_io      (xrst_io),
    .rx_rst       (rx_rst),
    .link_down    (link_down),
    .reset_seen   (reset_seen)
  );

  // links
  event_t      [LINKS-1:0] ev;
  span_grant_t [LINKS-1:0] grant;
  sram_req_t   [LINKS-1:0] span_wr;
  ering_wr_t   [LINKS-1:0] ring_wr;
  logic [LINKS-1:0] ev_valid, ev_ready, grant_valid, span_valid, span_ready;
  logic [LINKS-1:0] ring_valid, resv_valid, withhold, link_up;
  logic [STAMP_W-1:0] core_time;
  logic [LINKS-1:0][ENGINES:0] ring_ready;
  logic [LINKS-1:0][13:0] eg_alloc;
  logic [LINKS-1:0][14:0] eg_free, eg_unsent;
  logic [LINKS-1:0][12:0] resv_bytes;
  logic [LINKS-1:0][EPOCH_W-1:0] link_epoch;
  logic [LINKS-1:0][31:0] cnt_rx_frames, cnt_rx_drops, cnt_tx_frames, cnt_tx_gobacks;
  logic [LINKS-1:0][7:0]  link_status;
  logic [15:0] ack_interval, retx_timeout;

  logic [ENGINES-1:0] res_valid;
  result_t [ENGINES-1:0] res;

  for (genvar l = 0; l < LINKS; l++) begin : g_link
    logic [3:0] rxd_rise, rxd_fall, txd_rise, txd_fall;
    logic rxctl_rise, rxctl_fall, txctl_rise, txctl_fall;

    ddr_in #(.WIDTH(5)) u_rx_pins (
      .clk    (RGMII_RXC[l]),
      .pad    ({RGMII_RX_CTL[l], RGMII_RXD[4*l +: 4]}),
      .q_rise ({rxctl_rise, rxd_rise}),
      .q_fall ({rxctl_fall, rxd_fall})
    );

    ddr_out #(.WIDTH(5)) u_tx_pins (
      .clk    (io_clk),
      .d_rise ({txctl_rise, txd_rise}),
      .d_fall ({txctl_fall, txd_fall}),
      .pad    ({RGMII_TX_CTL[l], RGMII_TXD[4*l +: 4]})
    );

    // TXC leads from the 90 degree clock, so data is centred on its edges
    ddr_out #(.WIDTH(1)) u_txc_pin (
      .clk    (io_clk_90),
      .d_rise (1'b1),
      .d_fall (1'b0),
      .pad    (RGMII_TXC[l])
    );

    link_unit #(.LINK(l)) u_link (
      .core_clk       (core_clk),
      .core_rst       (core_rst),
      .io_clk         (io_clk),
      .io_rst         (io_rst),
      .xrst_core      (xrst_core),
      .xrst_io        (xrst_io),
      .rx_clk         (RGMII_RXC[l]),
      .rx_rst         (rx_rst[l]),
      .link_down      (link_down[l]),
      .rxd_rise       (rxd_rise),
      .rxd_fall       (rxd_fall),
      .rxctl_rise     (rxctl_rise),
      .rxctl_fall     (rxctl_fall),
      .txd_rise       (txd_rise),
      .txd_fall       (txd_fall),
      .txctl_rise     (txctl_rise),
      .txctl_fall     (txctl_fall),
      .ack_interval   (ack_interval),
      .retx_timeout   (retx_timeout),
      .withhold       (withhold[l]),
      .core_time      (core_time),
      .ev_valid       (ev_valid[l]),
      .ev_ready       (ev_ready[l]),
      .ev             (ev[l]),
      .grant_valid    (grant_valid[l]),
      .grant          (grant[l]),
      .wr_valid       (span_valid[l]),
      .wr_ready       (span_ready[l]),
      .wr             (span_wr[l]),
      .eg_alloc       (eg_alloc[l]),
      .eg_free        (eg_free[l]),
      .eg_unsent      (eg_unsent[l]),
      .resv_valid     (resv_valid[l]),
      .resv_bytes     (resv_bytes[l]),
      .ring_valid     (ring_valid[l]),
      .ring_ready     (ring_ready[l]),
      .ring           (ring_wr[l]),
      .res_valid      (res_valid),
      .res            (res),
      .epoch          (link_epoch[l]),
      .link_up        (link_up[l]),
      .cnt_rx_frames  (cnt_rx_frames[l]),
      .cnt_rx_drops   (cnt_rx_drops[l]),
      .cnt_tx_frames  (cnt_tx_frames[l]),
      .cnt_tx_gobacks (cnt_tx_gobacks[l]),
      .status         (link_status[l])
    );
  end

  // SRAM
  logic [ENGINES-1:0] rd_valid, rd_ready, rd_rsp_valid;
  logic [ENGINES-1:0][DW_ADDR_W-1:0] rd_addr;
  logic [ENGINES-1:0][7:0] rd_be;
  logic [ENGINES-1:0][63:0] rd_rsp_data;
  logic key_valid, key_ready, key_rsp_valid, parity_error;
  logic key_out_valid, key_out_ready, key_slice_rst;
  sram_req_t key_req, key_out;
  logic [63:0] key_rsp_data;

  // Key area requests pass a register slice between the key unit and the
  // SRAM arbiter, which sit far apart. It is reset with the key unit, so a
  // request it holds through a reset of the SRAM side alone waits there, as
  // it would in the key unit.
  reset_copy u_key_slice_rst (.clk(core_clk), .rst_in(core_rst), .rst_out(key_slice_rst));

  reg_slice #(.WIDTH($bits(sram_req_t))) u_key_slice (
    .clk       (core_clk),
    .rst       (key_slice_rst),
    .in_valid  (key_valid),
    .in_ready  (key_ready),
    .in_data   (key_req),
    .out_valid (key_out_valid),
    .out_ready (key_out_ready),
    .out_data  (key_out)
  );

  sram_unit u_sram (
    .core_clk     (core_clk),
    .core_rst     (core_rst),
    .io_clk       (io_clk),
    .io_rst       (io_rst),
    .cap_clk      (sram_cap_clk),
    .cap_rst      (cap_rst),
    .xrst_core    (xrst_core),
    .xrst_io      (xrst_io),
    .span_valid   (span_valid),
    .span_ready   (span_ready),
    .span         (span_wr),
    .rd_valid     (rd_valid),
    .rd_ready     (rd_ready),
    .rd_addr      (rd_addr),
    .rd_be        (rd_be),
    .rd_rsp_valid (rd_rsp_valid),
    .rd_rsp_data  (rd_rsp_data),
    .key_valid    (key_out_valid),
    .key_ready    (key_out_ready),
    .key_req      (key_out),
    .key_rsp_valid(key_rsp_valid),
    .key_rsp_data (key_rsp_data),
    .parity_error (parity_error),
    .SRAM0_CLK    (SRAM0_CLK),
    .SRAM0_A      (SRAM0_A),
    .SRAM0_DQ     (SRAM0_DQ),
    .SRAM0_WE_N   (SRAM0_WE_N),
    .SRAM0_BW_N   (SRAM0_BW_N),
    .SRAM0_CE_N   (SRAM0_CE_N),
    .SRAM1_CLK    (SRAM1_CLK),
    .SRAM1_A      (SRAM1_A),
    .SRAM1_DQ     (SRAM1_DQ),
    .SRAM1_WE_N   (SRAM1_WE_N),
    .SRAM1_BW_N   (SRAM1_BW_N),
    .SRAM1_CE_N   (SRAM1_CE_N)
  );

  // flow context, registers and scheduler
  logic [ENGINES-1:0] job_valid, job_ready;
  job_t [ENGINES-1:0] job;
  engine_class_e [ENGINES-1:0] slot_class;
  logic [3:0] qspi_io_o;
  logic qspi_io_oe;

  assign QSPI_IO = qspi_io_oe ? qspi_io_o : 4'bz;

  // A link's flows go idle on every entry to restart, not only on a lost
  // receive clock, so a restart begun by the processor releases them too.
  logic [LINKS-1:0] flows_down;
  assign flows_down = link_down | ~link_up;

  logic ctrl_slots_rst;

  flow_ctrl #(.FLOWS(FLOWS)) u_flow_ctrl (
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .qspi_sclk      (QSPI_SCLK),
    .qspi_cs_n      (QSPI_CS_N),
    .qspi_io_i      (QSPI_IO),
    .qspi_io_o      (qspi_io_o),
    .qspi_io_oe     (qspi_io_oe),
    .irq_n          (IRQ_N),
    .ev_valid       (ev_valid),
    .ev_ready       (ev_ready),
    .ev             (ev),
    .grant_valid    (grant_valid),
    .grant          (grant),
    .link_down      (flows_down),
    .link_lost      (link_down),
    .link_epoch     (link_epoch),
    .link_up        (link_up),
    .withhold       (withhold),
    .core_time      (core_time),
    .eg_alloc       (eg_alloc),
    .eg_free        (eg_free),
    .eg_unsent      (eg_unsent),
    .resv_valid     (resv_valid),
    .resv_bytes     (resv_bytes),
    .engine_class   (slot_class),
    .slots_rst      (ctrl_slots_rst),
    .job_valid      (job_valid),
    .job_ready      (job_ready),
    .job            (job),
    .res_valid      (res_valid),
    .res            (res),
    .key_valid      (key_valid),
    .key_ready      (key_ready),
    .key_req        (key_req),
    .key_rsp_valid  (key_rsp_valid),
    .key_rsp_data   (key_rsp_data),
    .ack_interval   (ack_interval),
    .retx_timeout   (retx_timeout),
    .reset_seen     (reset_seen),
    .parity_error   (parity_error),
    .cnt_rx_frames  (cnt_rx_frames),
    .cnt_rx_drops   (cnt_rx_drops),
    .cnt_tx_frames  (cnt_tx_frames),
    .cnt_tx_gobacks (cnt_tx_gobacks),
    .link_status    (link_status),
    .soft_reset     (soft_reset)
  );

  // engine pool
  // Each slot, its port registers in the shell and the crossbar have a reset
  // register of their own, so that the slot's copy can sit inside the fence
  // and the port registers' copy beside the flow context. The slot registers
  // the reset once more inside its fence. Slots are reset with io_clk too,
  // because their SRAM reads in flight are lost when the SRAM crossing
  // resets. The flow context gets a copy as well, because a reset of io_clk
  // alone does not reach its key unit, which must ask again for a prep job
  // lost in a slot.
  logic [ENGINES-1:0] slot_rst, edge_rst;
  logic xbar_rst;

  reset_copy #(.COPIES(2 * ENGINES + 2)) u_pool_rst (
    .clk     (core_clk),
    .rst_in  (xrst_core),
    .rst_out ({ctrl_slots_rst, xbar_rst, edge_rst, slot_rst})
  );

  logic [ENGINES-1:0] eg_valid, eg_ready;
  ering_wr_t [ENGINES-1:0] eg;

  logic [ENGINES-1:0] slot_job_valid, slot_job_credit, slot_rd_valid, slot_rd_credit;
  logic [ENGINES-1:0] slot_rsp_valid, slot_eg_valid, slot_eg_credit, slot_res_valid;
  logic [ENGINES-1:0][DW_ADDR_W-1:0] slot_rd_addr;
  logic [ENGINES-1:0][7:0] slot_rd_be;
  logic [ENGINES-1:0][63:0] slot_rsp_data;
  job_t [ENGINES-1:0] slot_job;
  ering_wr_t [ENGINES-1:0] slot_eg;
  result_t [ENGINES-1:0] slot_res;

  // The port registers are shell cells, so they sit outside the g_slot
  // names, which the floorplan and the shell comparison take for engines.
  for (genvar e = 0; e < ENGINES; e++) begin : g_edge
    slot_boundary u_edge (
      .clk             (core_clk),
      .domain_rst      (xrst_core),
      .rst             (edge_rst[e]),
      .job_valid       (job_valid[e]),
      .job_ready       (job_ready[e]),
      .job             (job[e]),
      .rd_valid        (rd_valid[e]),
      .rd_ready        (rd_ready[e]),
      .rd_addr         (rd_addr[e]),
      .rd_be           (rd_be[e]),
      .rd_rsp_valid    (rd_rsp_valid[e]),
      .rd_rsp_data     (rd_rsp_data[e]),
      .eg_valid        (eg_valid[e]),
      .eg_ready        (eg_ready[e]),
      .eg              (eg[e]),
      .res_valid       (res_valid[e]),
      .res             (res[e]),
      .slot_job_valid  (slot_job_valid[e]),
      .slot_job_credit (slot_job_credit[e]),
      .slot_job        (slot_job[e]),
      .slot_rd_valid   (slot_rd_valid[e]),
      .slot_rd_credit  (slot_rd_credit[e]),
      .slot_rd_addr    (slot_rd_addr[e]),
      .slot_rd_be      (slot_rd_be[e]),
      .slot_rsp_valid  (slot_rsp_valid[e]),
      .slot_rsp_data   (slot_rsp_data[e]),
      .slot_eg_valid   (slot_eg_valid[e]),
      .slot_eg_credit  (slot_eg_credit[e]),
      .slot_eg         (slot_eg[e]),
      .slot_res_valid  (slot_res_valid[e]),
      .slot_res        (slot_res[e])
    );
  end

  for (genvar e = 0; e < ENGINES; e++) begin : g_slot
    localparam engine_class_e CLASS = (SKU == 1 && e >= 3) ? CLASS_CHACHA : CLASS_AES_GCM;

    engine_slot #(.CLASS(CLASS)) u_slot (
      .clk          (core_clk),
      .rst          (slot_rst[e]),
      .job_valid    (slot_job_valid[e]),
      .job_credit   (slot_job_credit[e]),
      .job          (slot_job[e]),
      .rd_valid     (slot_rd_valid[e]),
      .rd_credit    (slot_rd_credit[e]),
      .rd_addr      (slot_rd_addr[e]),
      .rd_be        (slot_rd_be[e]),
      .rd_rsp_valid (slot_rsp_valid[e]),
      .rd_rsp_data  (slot_rsp_data[e]),
      .eg_valid     (slot_eg_valid[e]),
      .eg_credit    (slot_eg_credit[e]),
      .eg           (slot_eg[e]),
      .res_valid    (slot_res_valid[e]),
      .res          (slot_res[e]),
      .slot_class   (slot_class[e])
    );
  end

  egress_xbar u_egress_xbar (
    .clk        (core_clk),
    .rst        (xbar_rst),
    .eg_valid   (eg_valid),
    .eg_ready   (eg_ready),
    .eg         (eg),
    .ring_valid (ring_valid),
    .ring_ready (ring_ready),
    .ring       (ring_wr)
  );

endmodule
