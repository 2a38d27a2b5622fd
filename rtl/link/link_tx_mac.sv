// Transmit MAC on io_clk. It takes one frame descriptor at a time from
// the core and sends preamble, Ethernet header, link header, the stream
// bytes from the egress ring, padding and FCS, then the 12-byte gap. The
// ack, window and echo fields come from the latest snapshot of the core's
// receive state, taken over a request and acknowledge handshake, and a
// frame starts only with a snapshot of its own epoch.
module link_tx_mac
  import link_defs::*;
#(
  parameter int LINK = 0
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        desc_valid,
  output logic        desc_ready,
  input  tx_desc_t    desc,

  // snapshot handshake, snap is stable while snap_req differs from snap_ack
  input  logic        snap_req,
  input  tx_snap_t    snap,
  output logic        snap_ack,

  output logic [13:0] ring_addr,
  input  logic [7:0]  ring_data,

  // frames started, Gray coded
  output logic [2:0]  started,

  output logic [3:0]  txd_rise,
  output logic [3:0]  txd_fall,
  output logic        txctl_rise,
  output logic        txctl_fall
);


  // Snapshot. It is held while a link header is going out, because the
  // header is read from it byte by byte, and in the cycle a frame starts.
  logic     req_sync, header_phase, snap_load, snap_valid, next_take;
  tx_snap_t snap_q;

  cdc_sync u_req_sync (.clk(clk), .rst(rst), .d(snap_req), .q(req_sync));

  assign snap_load = req_sync != snap_ack && !header_phase && !next_take;

  always_ff @(posedge clk) begin
    if (rst) begin
      snap_ack   <= 1'b0;
      snap_q     <= '0;
      snap_valid <= 1'b0;
    end else if (snap_load) begin
      snap_q     <= snap;
      snap_ack   <= req_sync;
      snap_valid <= 1'b1;
    end
  end

  // byte sequence: 8 preamble and SFD, 30 header, payload, pad, 4 FCS, 12 gap
  typedef enum logic [1:0] {IDLE, BODY, FCS, GAP} state_e;

  state_e       state;
  logic [10:0]  pos;           // frame byte being produced
  logic [10:0]  payload_last;  // last position of the stream bytes
  logic         payload_any;
  // phase of the byte at pos: preamble, SFD, header, stream bytes
  logic         in_preamble, in_mac, in_header, in_payload, ring_run;
  logic [7:0]   mac_byte;

  // Ethernet header, constant but for the link number
  always_comb begin
    case (pos[4:0])
      5'd8, 5'd14: mac_byte = 8'h02;
      5'd12:       mac_byte = 8'h01;
      5'd13, 5'd19: mac_byte = 8'(LINK);
      5'd20:       mac_byte = ETHERTYPE[15:8];
      5'd21:       mac_byte = ETHERTYPE[7:0];
      default:     mac_byte = 8'h00;
    endcase
  end
  logic [10:0]  body_last;     // last position before the FCS
  logic [3:0]   header_index;  // link header byte after the one being sent
  logic [7:0]   header_byte;
  logic [3:0]   count;

  logic [7:0]  next_byte;
  logic        next_crc, next_fcs, next_en;

  // Next frame, two stages ahead: the raw descriptor, then its sizes.
  // The descriptor store is distributed RAM behind a pointer, too slow to
  // feed the frame arithmetic directly. The second stage also feeds the
  // link header of the frame on the wire, so it is not refilled until that
  // header has gone out.
  tx_desc_t    raw;
  logic        raw_valid, next_valid, next_load, next_drop, next_restart;
  logic [3:0]  next_epoch;
  logic [31:0] next_offset;
  logic [7:0]  next_pad;
  logic [10:0] next_payload_last, next_body_last;
  logic        next_payload_any;

  assign desc_ready = !raw_valid && !rst;
  assign next_load  = raw_valid && !next_valid && !header_phase;

  // Frame start. A descriptor that an entry into restart overtook is
  // dropped, and one issued after an entry waits for the first snapshot of
  // its epoch. The two epochs lie within a few entries of each other, so
  // the sign of their 4-bit difference tells which is older. Both verdicts
  // are registered, and hold only after a cycle in which neither the
  // snapshot nor the descriptor was loaded.
  logic [3:0] epoch_lead;
  logic       start_ready, drop_ready;

  assign epoch_lead = snap_q.epoch - next_epoch;

  always_ff @(posedge clk) begin
    start_ready <= snap_valid && !snap_load && !next_load && epoch_lead == 4'd0;
    drop_ready  <= snap_valid && !snap_load && !next_load && epoch_lead != 4'd0 && !epoch_lead[3];
  end

  assign next_take = state == IDLE && next_valid && start_ready;
  assign next_drop = state == IDLE && next_valid && drop_ready;

  // a dropped descriptor counts as started, so the core can issue the next
  logic [2:0] started_count;

  always_ff @(posedge clk) begin
    if (rst)                         started_count <= '0;
    else if (next_take || next_drop) started_count <= started_count + 1'b1;
  end

  always_ff @(posedge clk) started <= started_count ^ (started_count >> 1);

  // The flags are written as gates, with the reset as their only set/reset.
  // A clear as a set/reset LUT of its own once left raw_valid 60 rows from
  // its logic.
  always_ff @(posedge clk) begin
    if (rst) begin
      raw_valid  <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      raw_valid  <= raw_valid ? next_valid || header_phase : desc_valid;
      next_valid <= next_valid ? !(next_take || next_drop) : raw_valid && !header_phase;
    end
  end

  // descriptor fields, loaded behind the valid flags without a reset
  always_ff @(posedge clk) begin
    if (desc_valid && desc_ready) raw <= desc;
    if (next_load) begin
      logic [4:0] pad;
      pad = raw.length < 11'(PAD_TO) ? 5'(11'(PAD_TO) - raw.length) : 5'd0;
      next_restart      <= raw.restart;
      next_epoch        <= raw.epoch;
      next_offset       <= raw.offset;
      next_pad          <= 8'(pad);
      next_payload_last <= 11'd37 + raw.length;
      next_payload_any  <= raw.length != 11'd0;
      next_body_last    <= raw.length < 11'(PAD_TO) ? 11'(37 + PAD_TO) : 11'd37 + raw.length;
    end
  end

  // link header, a byte ahead of the sequencer
  always_ff @(posedge clk) begin
    case (header_index)
      4'd0:    header_byte <= {6'd0, snap_q.echo_valid, next_restart};
      4'd1:    header_byte <= {4'd0, next_epoch};
      4'd2:    header_byte <= snap_q.echo;
      4'd3:    header_byte <= next_pad;
      4'd4:    header_byte <= next_offset[31:24];
      4'd5:    header_byte <= next_offset[23:16];
      4'd6:    header_byte <= next_offset[15:8];
      4'd7:    header_byte <= next_offset[7:0];
      4'd8:    header_byte <= snap_q.ack[31:24];
      4'd9:    header_byte <= snap_q.ack[23:16];
      4'd10:   header_byte <= snap_q.ack[15:8];
      4'd11:   header_byte <= snap_q.ack[7:0];
      4'd12:   header_byte <= snap_q.window[31:24];
      4'd13:   header_byte <= snap_q.window[23:16];
      4'd14:   header_byte <= snap_q.window[15:8];
      default: header_byte <= snap_q.window[7:0];
    endcase
  end

  always_comb begin
    next_byte = 8'h00;
    next_crc  = 1'b0;
    next_fcs  = 1'b0;
    next_en   = 1'b0;
    case (state)
      BODY: begin
        next_en  = 1'b1;
        next_crc = !in_preamble;
        if (in_preamble)     next_byte = pos[2:0] == 3'd7 ? 8'hD5 : 8'h55;
        else if (in_mac)     next_byte = mac_byte;
        else if (in_header)  next_byte = header_byte;
        else if (in_payload) next_byte = ring_data;
      end
      FCS: begin
        next_en  = 1'b1;
        next_fcs = 1'b1;
      end
      default: ;
    endcase
  end

  // sequencer state
  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= IDLE;
      pos          <= '0;
      count        <= '0;
      header_phase <= 1'b0;
    end else begin
      case (state)
        IDLE:
          if (next_take) begin
            pos          <= '0;
            header_phase <= 1'b1;
            state        <= BODY;
          end

        BODY: begin
          pos <= pos + 1'b1;
          if (pos == 11'd37) header_phase <= 1'b0;
          if (pos == body_last) begin
            state <= FCS;
            count <= '0;
          end
        end

        FCS: begin
          count <= count + 1'b1;
          if (count == 4'd3) begin
            state <= GAP;
            count <= '0;
          end
        end

        default: begin
          count <= count + 1'b1;
          if (count == 4'd11) state <= IDLE;
        end
      endcase
    end
  end

  // Frame fields and byte phase. They follow the state without a reset of
  // their own, so the reset stays out of the ring address enables.
  always_ff @(posedge clk) begin
    if (next_take) begin
      payload_last <= next_payload_last;
      payload_any  <= next_payload_any;
      body_last    <= next_body_last;
      ring_addr    <= next_offset[13:0];
      in_preamble  <= 1'b1;
      in_mac       <= 1'b0;
      in_header    <= 1'b0;
      in_payload   <= 1'b0;
      ring_run     <= 1'b0;
      header_index <= '0;
    end else if (state == BODY) begin
      if (pos == 11'd7) begin
        in_preamble <= 1'b0;
        in_mac      <= 1'b1;
      end
      if (pos == 11'd21) begin
        in_mac    <= 1'b0;
        in_header <= 1'b1;
      end
      if (pos == 11'd21 || in_header) header_index <= header_index + 1'b1;
      if (pos == 11'd37) begin
        in_header  <= 1'b0;
        in_payload <= payload_any;
      end
      if (pos == payload_last) in_payload <= 1'b0;
      // ring data arrives two cycles after its address
      if (pos == 11'd35) ring_run <= 1'b1;
      if (ring_run) ring_addr <= ring_addr + 1'b1;
    end
  end

  // The CRC stage runs one byte behind the sequencer, so the FCS bytes can
  // follow the last body byte without a bubble.
  logic [7:0]  stage_byte;
  logic        stage_crc, stage_fcs, stage_en;
  logic [31:0] crc;
  logic [7:0]  out_byte;
  logic        out_en;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_en  <= 1'b0;
      stage_crc <= 1'b0;
      stage_fcs <= 1'b0;
      out_en    <= 1'b0;
    end else begin
      stage_crc <= next_crc;
      stage_fcs <= next_fcs;
      stage_en  <= next_en;
      out_en    <= stage_en;
    end

    // The CRC restarts whenever no frame byte is staged, which a reset
    // ensures within a cycle, so it needs no reset itself.
    stage_byte <= next_byte;
    if (stage_fcs) begin
      out_byte <= ~crc[7:0];
      crc      <= {8'hFF, crc[31:8]};
    end else begin
      out_byte <= stage_byte;
      if (stage_crc) crc <= crc32_byte(crc, stage_byte);
      else           crc <= '1;
    end
  end

  assign txd_rise   = out_byte[3:0];
  assign txd_fall   = out_byte[7:4];
  assign txctl_rise = out_en;
  assign txctl_fall = out_en;

endmodule
