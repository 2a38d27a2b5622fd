// Receive MAC in the link's receive clock domain. It finds the SFD, checks
// the FCS, EtherType and length, and passes the Ethernet payload on with
// the FCS stripped. Every frame that got past its SFD ends with one end
// entry that says whether the frame was good, so the core side keeps the
// frame's bytes only once it sees that verdict.
module link_rx_mac (
  input  logic       clk,
  input  logic       rst,

  input  logic [3:0] rxd_rise,
  input  logic [3:0] rxd_fall,
  input  logic       rxctl_rise,
  input  logic       rxctl_fall,

  // {end, good, byte}, taken whenever valid; room is registered and leaves
  // space for the entries that may be on their way
  output logic       out_valid,
  input  logic       room,
  output logic [9:0] out_data
);

  import link_defs::*;

  // RGMII byte
  logic [7:0] rx_byte;
  logic       rx_dv, rx_er;

  always_ff @(posedge clk) begin
    rx_byte <= {rxd_fall, rxd_rise};
    rx_dv   <= rxctl_rise;
    rx_er   <= rxctl_rise ^ rxctl_fall;
  end

  typedef enum logic [1:0] {IDLE, PREAMBLE, FRAME, DISCARD} state_e;

  state_e      state;
  logic [10:0] count;          // frame bytes after the SFD, saturating
  logic [31:0] crc;
  logic [7:0]  delay [4];      // holds back the four FCS bytes
  logic        bad, type_bad;
  logic        end_pending, end_good;

  logic frame_good;
  assign frame_good = !bad && !type_bad && crc == CRC_RESIDUE &&
                      count >= 11'd64 && count <= 11'd1518;

  // output register
  logic       push, push_data_byte;
  logic [9:0] push_data;
  logic       out_free;

  assign out_free = room;

  always_comb begin
    push_data_byte = state == FRAME && rx_dv && !bad && !type_bad &&
                     count >= 11'd18 && count < 11'd1518;
    push      = 1'b0;
    push_data = '0;
    if (end_pending) begin
      push      = 1'b1;
      push_data = {1'b1, end_good, 8'h00};
    end else if (state == FRAME && !rx_dv) begin
      push      = 1'b1;
      push_data = {1'b1, frame_good, 8'h00};
    end else if (push_data_byte) begin
      push      = 1'b1;
      push_data = {2'b00, delay[3]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid   <= 1'b0;
      out_data    <= '0;
      end_pending <= 1'b0;
      end_good    <= 1'b0;
    end else begin
      out_valid <= 1'b0;
      if (push && out_free) begin
        out_valid <= 1'b1;
        out_data  <= push_data;
      end

      // The core side drains faster than a link can fill, so a held end
      // entry is only a guard and never delays a frame in practice. The
      // flag is written as gates, so that its clear is no set/reset of its own.
      end_pending <= !out_free && (end_pending || (state == FRAME && !rx_dv));
      if (state == FRAME && !rx_dv && !out_free)
        end_good <= frame_good;
    end
  end

  // frame state
  always_ff @(posedge clk) begin
    if (rst) begin
      state    <= IDLE;
      count    <= '0;
      crc      <= '1;
      bad      <= 1'b0;
      type_bad <= 1'b0;
    end else begin
      case (state)
        IDLE:
          if (rx_dv) begin
            if (end_pending)           state <= DISCARD;
            else if (rx_byte == 8'h55) state <= PREAMBLE;
            else if (rx_byte == 8'hD5) state <= FRAME;
            else                       state <= DISCARD;
          end

        PREAMBLE:
          if (!rx_dv)                 state <= IDLE;
          else if (rx_byte == 8'hD5)  state <= FRAME;
          else if (rx_byte != 8'h55)  state <= DISCARD;

        FRAME:
          if (rx_dv) begin
            crc <= crc32_byte(crc, rx_byte);
            if (count != 11'h7FF) count <= count + 1'b1;
            if (rx_er || count >= 11'd1518) bad <= 1'b1;
            if (push_data_byte && !out_free) bad <= 1'b1;
            if (count == 11'd12 && rx_byte != ETHERTYPE[15:8]) type_bad <= 1'b1;
            if (count == 11'd13 && rx_byte != ETHERTYPE[7:0])  type_bad <= 1'b1;
          end else begin
            state <= IDLE;
          end

        default:
          if (!rx_dv) state <= IDLE;
      endcase

      if (state != FRAME) begin
        count    <= '0;
        crc      <= '1;
        bad      <= 1'b0;
        type_bad <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk)
    if (rx_dv) delay <= '{rx_byte, delay[0], delay[1], delay[2]};

endmodule
