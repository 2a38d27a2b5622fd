// One RGMII link: receive MAC, link framing and restart handshake, message
// parser, egress ring and transmit MAC. The receive MAC runs on the link's
// own clock, the parser and the egress bookkeeping on core_clk and the
// transmitter on io_clk. Each crossing is an asynchronous FIFO or a
// request and acknowledge handshake whose two sides are reset together.
module link_unit
  import tlsr_pkg::*;
  import link_defs::*;
#(
  parameter int LINK = 0
) (
  input  logic                    core_clk,
  input  logic                    core_rst,
  input  logic                    io_clk,
  input  logic                    io_rst,
  input  logic                    xrst_core,
  input  logic                    xrst_io,
  input  logic                    rx_clk,
  input  logic                    rx_rst,
  input  logic                    link_down,

  input  logic [3:0]              rxd_rise,
  input  logic [3:0]              rxd_fall,
  input  logic                    rxctl_rise,
  input  logic                    rxctl_fall,
  output logic [3:0]              txd_rise,
  output logic [3:0]              txd_fall,
  output logic                    txctl_rise,
  output logic                    txctl_fall,

  input  logic [15:0]             ack_interval,
  input  logic [15:0]             retx_timeout,
  input  logic                    withhold,
  input  logic [STAMP_W-1:0]      core_time,

  output logic                    ev_valid,
  input  logic                    ev_ready,
  output event_t                  ev,
  input  logic                    grant_valid,
  input  span_grant_t             grant,

  output logic                    wr_valid,
  input  logic                    wr_ready,
  output sram_req_t               wr,

  output logic [13:0]             eg_alloc,
  output logic [14:0]             eg_free,
  output logic [14:0]             eg_unsent,
  input  logic                    resv_valid,
  input  logic [12:0]             resv_bytes,

  input  logic                    ring_valid,
  output logic [ENGINES:0]        ring_ready,
  input  ering_wr_t               ring,

  input  logic [ENGINES-1:0]      res_valid,
  input  result_t [ENGINES-1:0]   res,

  output logic [EPOCH_W-1:0]      epoch,
  output logic                    link_up,
  output logic [31:0]             cnt_rx_frames,
  output logic [31:0]             cnt_rx_drops,
  output logic [31:0]             cnt_tx_frames,
  output logic [31:0]             cnt_tx_gobacks,
  output logic [7:0]              status
);

  localparam int BUF_LOG2 = 13;

  // Reset copies, one per region and per side of each crossing, so no reset
  // net leaves the link. Each is a cycle of its own clock behind the net it
  // copies, which the reset plan allows because a reset lasts 1 us. The
  // framing takes link_down from a copy as well, in the same cycle as the
  // receive FIFO's core side, because the clock unit's net also runs to the
  // flow context.
  logic framing_rst, parser_rst, egress_rst, rxq_rst, txq_core_rst, txq_io_rst, tx_mac_rst;
  logic framing_down;

  // The ring's ready has a copy for each slot's crossbar input and one
  // for the crossbar's grant, so that each can sit by its load.
  logic [ENGINES:0] ring_rst;

  reset_copy #(.COPIES(3)) u_core_rst (
    .clk(core_clk), .rst_in(core_rst), .rst_out({framing_rst, parser_rst, egress_rst}));
  reset_copy #(.COPIES(ENGINES + 1)) u_ring_rst (.clk(core_clk), .rst_in(core_rst), .rst_out(ring_rst));
  reset_copy #(.COPIES(2)) u_rxq_rst (
    .clk(core_clk), .rst_in(link_down), .rst_out({framing_down, rxq_rst}));
  reset_copy u_txq_core_rst (.clk(core_clk), .rst_in(xrst_core), .rst_out(txq_core_rst));
  reset_copy u_txq_io_rst (.clk(io_clk), .rst_in(xrst_io), .rst_out(txq_io_rst));
  reset_copy u_tx_mac_rst (.clk(io_clk), .rst_in(io_rst || xrst_io), .rst_out(tx_mac_rst));

  // receive MAC and its crossing
  logic       mac_valid, mac_room;
  logic [9:0] mac_data;
  logic       rxq_valid, rxq_ready, fifo_valid, fifo_ready;
  logic [9:0] rxq_data, fifo_data;

  link_rx_mac u_rx_mac (
    .clk        (rx_clk),
    .rst        (rx_rst),
    .rxd_rise   (rxd_rise),
    .rxd_fall   (rxd_fall),
    .rxctl_rise (rxctl_rise),
    .rxctl_fall (rxctl_fall),
    .out_valid  (mac_valid),
    .room       (mac_room),
    .out_data   (mac_data)
  );

  // The FIFO's ready is a long path from the synchronized pointer, so the
  // MAC gets a room flag two registers behind the level instead. Its margin
  // of three entries keeps ready high whenever an entry is written.
  logic [4:0] rx_fifo_level, rx_level_q;

  always_ff @(posedge rx_clk) begin
    rx_level_q <= rx_fifo_level;
    mac_room   <= !rx_rst && rx_level_q <= 5'd12;
  end

  // The core side is reset by a copy of link_down, which clock_reset raises
  // whenever it holds rx_rst, so both sides are in reset together.
  async_fifo #(.WIDTH(10), .DEPTH_LOG2(4)) u_rx_fifo (
    .wr_clk   (rx_clk),
    .wr_rst   (rx_rst),
    .wr_valid (mac_valid),
    /* verilator lint_off PINCONNECTEMPTY */
    .wr_ready (),
    /* verilator lint_on PINCONNECTEMPTY */
    .wr_data  (mac_data),
    .rd_clk   (core_clk),
    .rd_rst   (rxq_rst),
    .rd_valid (fifo_valid),
    .rd_ready (fifo_ready),
    .rd_data  (fifo_data),
    .wr_level (rx_fifo_level)
  );

  // Two-entry skid buffer after the FIFO. Its ready is a register that
  // counts a byte as arriving whenever ready is high, so neither the FIFO's
  // empty compare nor the framing's ready lies on a path into the other.
  // The data registers load whether or not a byte arrives, and only the
  // valid flags wait for the FIFO.
  logic       rx_push, rx_pop, rx_shift, spare_valid;
  logic [9:0] spare_data;

  assign rx_push  = fifo_valid && fifo_ready;
  assign rx_pop   = rxq_valid && rxq_ready;
  assign rx_shift = rx_pop || !rxq_valid;

  always_ff @(posedge core_clk) begin
    if (rxq_rst) begin
      rxq_valid   <= 1'b0;
      spare_valid <= 1'b0;
      fifo_ready  <= 1'b0;
    end else begin
      fifo_ready <= 2'(rxq_valid) + 2'(spare_valid) + 2'(fifo_ready) - 2'(rx_pop) <= 2'd1;
      if (rx_shift) begin
        rxq_valid   <= spare_valid || rx_push;
        spare_valid <= spare_valid && rx_push;
      end else if (rx_push) begin
        spare_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (rx_shift) rxq_data <= spare_valid ? spare_data : fifo_data;
    if (rx_shift || !spare_valid) spare_data <= fifo_data;
  end

  // framing and restart
  logic [BUF_LOG2-1:0] buf_rd_addr;
  logic [7:0]          buf_rd_data;
  logic [31:0]         parse_offset, commit, window, peer_ack, peer_window;
  logic                restart_enter, restart_parse, in_restart, echo_valid;
  logic [7:0]          echo;

  // Each unit's restart clear is one flip-flop that stands for its reset
  // copy or'ed with restart_enter, so that it stays on the set/reset input
  // instead of going into the data of every register it clears.
  logic enter_next, framing_clear, parser_clear, egress_clear;

  reset_copy #(.COPIES(3)) u_restart_clear (
    .clk(core_clk), .rst_in(core_rst || enter_next),
    .rst_out({framing_clear, parser_clear, egress_clear}));

  link_framing #(.BUF_LOG2(BUF_LOG2)) u_framing (
    .clk           (core_clk),
    .rst           (framing_rst),
    .link_down     (framing_down),
    .in_valid      (rxq_valid),
    .in_ready      (rxq_ready),
    .in_data       (rxq_data),
    .buf_rd_addr   (buf_rd_addr),
    .buf_rd_data   (buf_rd_data),
    .parse_offset  (parse_offset),
    .commit        (commit),
    .withhold      (withhold),
    .message       (ev_valid && ev_ready && ev.kind != EV_SPAN_END),
    .window        (window),
    .restart_enter (restart_enter),
    .restart_parse (restart_parse),
    .enter_next    (enter_next),
    .restart_clear (framing_clear),
    .in_restart    (in_restart),
    .epoch         (epoch),
    .echo_valid    (echo_valid),
    .echo          (echo),
    .peer_ack      (peer_ack),
    .peer_window   (peer_window),
    .cnt_rx_frames (cnt_rx_frames),
    .cnt_rx_drops  (cnt_rx_drops)
  );

  // messages
  logic proto_error;

  // The core time crosses the device, so it is registered here. Stamps are
  // thus a cycle early, which only makes a byte look older.
  logic [STAMP_W-1:0] now;

  always_ff @(posedge core_clk)
    now <= core_time;

  link_parser #(.BUF_LOG2(BUF_LOG2)) u_parser (
    .clk         (core_clk),
    .rst         (parser_rst),
    .restart     (restart_parse),
    .clear       (parser_clear),
    .epoch       (epoch),
    .commit      (commit[BUF_LOG2:0]),
    .now         (now),
    .offset      (parse_offset),
    .buf_rd_addr (buf_rd_addr),
    .buf_rd_data (buf_rd_data),
    .ev_valid    (ev_valid),
    .ev_ready    (ev_ready),
    .ev          (ev),
    .grant_valid (grant_valid),
    .grant       (grant),
    .wr_valid    (wr_valid),
    .wr_ready    (wr_ready),
    .wr          (wr),
    .proto_error (proto_error)
  );

  // egress bookkeeping
  logic        mem_we;
  logic [10:0] mem_addr;
  logic [63:0] mem_data;
  logic [7:0]  mem_be;
  logic        desc_valid, desc_ready, txq_valid, txq_ready;
  logic        tx_waiting;
  tx_desc_t    desc, txq_desc;

  link_egress #(.LINK(LINK)) u_egress (
    .clk            (core_clk),
    .rst            (egress_rst),
    .epoch          (epoch),
    .in_restart     (in_restart),
    .restart_enter  (restart_enter),
    .clear          (egress_clear),
    .peer_ack       (peer_ack),
    .peer_window    (peer_window),
    .rx_ack         (commit[15:0]),
    .rx_window      (window[15:0]),
    .ack_interval   (ack_interval),
    .retx_timeout   (retx_timeout),
    .eg_alloc       (eg_alloc),
    .eg_free        (eg_free),
    .eg_unsent      (eg_unsent),
    .resv_valid     (resv_valid),
    .resv_bytes     (resv_bytes),
    .ring_valid     (ring_valid),
    .ring           (ring),
    .res_valid      (res_valid),
    .res            (res),
    .mem_we         (mem_we),
    .mem_addr       (mem_addr),
    .mem_data       (mem_data),
    .mem_be         (mem_be),
    .desc_valid     (desc_valid),
    .tx_waiting     (tx_waiting),
    .desc           (desc),
    .cnt_tx_frames  (cnt_tx_frames),
    .cnt_tx_gobacks (cnt_tx_gobacks)
  );

  assign ring_ready = ~ring_rst;

  // frame descriptors to io_clk
  async_fifo #(.WIDTH($bits(tx_desc_t)), .DEPTH_LOG2(1)) u_tx_fifo (
    .wr_clk   (core_clk),
    .wr_rst   (txq_core_rst),
    .wr_valid (desc_valid),
    .wr_ready (desc_ready),
    .wr_data  (desc),
    .rd_clk   (io_clk),
    .rd_rst   (txq_io_rst),
    .rd_valid (txq_valid),
    .rd_ready (txq_ready),
    .rd_data  (txq_desc),
    // the started count below says more than the level
    /* verilator lint_off PINCONNECTEMPTY */
    .wr_level ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // Frames started, counted in Gray code on io_clk. A descriptor is issued
  // only when every earlier one has started, so exactly one frame waits
  // behind the one on the wire and its length is decided late.
  logic [2:0] tx_issued, tx_started_gray, tx_started_core, tx_started_bin;

  cdc_sync #(.WIDTH(3)) u_started_sync (
    .clk(core_clk), .rst(txq_core_rst), .d(tx_started_gray), .q(tx_started_core));

  always_comb begin
    tx_started_bin[2] = tx_started_core[2];
    tx_started_bin[1] = tx_started_bin[2] ^ tx_started_core[1];
    tx_started_bin[0] = tx_started_bin[1] ^ tx_started_core[0];
  end

  always_ff @(posedge core_clk) begin
    if (txq_core_rst)                  tx_issued <= '0;
    else if (desc_valid && desc_ready) tx_issued <= tx_issued + 1'b1;
    tx_waiting <= txq_core_rst || (tx_issued + 3'(desc_valid && desc_ready)) != tx_started_bin;
  end

  // Receive state to io_clk. A new snapshot is offered as soon as the last
  // one has been acknowledged. It carries our epoch, which changes in the
  // same cycle as the fields that a restart clears, so the transmitter can
  // pair every descriptor with a snapshot of its own epoch.
  logic     snap_req, snap_ack, snap_ack_core;
  tx_snap_t snap;

  cdc_sync u_snap_ack_sync (.clk(core_clk), .rst(txq_core_rst), .d(snap_ack), .q(snap_ack_core));

  // The snapshot is read only after a request toggles, so it has no reset.
  always_ff @(posedge core_clk) begin
    if (txq_core_rst)                  snap_req <= 1'b0;
    else if (snap_ack_core == snap_req) snap_req <= !snap_req;
    if (snap_ack_core == snap_req)
      snap <= '{epoch: epoch, echo_valid: echo_valid, echo: echo, ack: commit, window: window};
  end

  // ring and transmitter
  logic [13:0] ring_rd_addr;
  logic [7:0]  ring_rd_data;

  link_ring u_ring (
    .wr_clk  (core_clk),
    .wr_en   (mem_we),
    .wr_addr (mem_addr),
    .wr_data (mem_data),
    .wr_be   (mem_be),
    .rd_clk  (io_clk),
    .rd_addr (ring_rd_addr),
    .rd_data (ring_rd_data)
  );

  link_tx_mac #(.LINK(LINK)) u_tx_mac (
    .clk        (io_clk),
    .rst        (tx_mac_rst),
    .desc_valid (txq_valid),
    .desc_ready (txq_ready),
    .desc       (txq_desc),
    .snap_req   (snap_req),
    .snap       (snap),
    .snap_ack   (snap_ack),
    .ring_addr  (ring_rd_addr),
    .ring_data  (ring_rd_data),
    .started    (tx_started_gray),
    .txd_rise   (txd_rise),
    .txd_fall   (txd_fall),
    .txctl_rise (txctl_rise),
    .txctl_fall (txctl_fall)
  );

  assign link_up = !in_restart;
  assign status  = {epoch, proto_error, in_restart, !in_restart, !framing_down};

endmodule
