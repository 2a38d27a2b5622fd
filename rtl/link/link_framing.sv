// Core side of the receive path and the restart handshake. Frames come
// from the receive FIFO as payload bytes and an end entry. The 16-byte
// link header is held while the stream bytes are written ahead into the
// stream buffer, and the end entry decides whether they are committed.
// The same decision runs the restart state machine and takes the peer's
// ack and window for the egress side. The window we advertise is sized by
// the egress stream that the recently parsed bytes became.
module link_framing
  import link_defs::*;
#(
  parameter int BUF_LOG2 = 13,
  parameter int STREAM_BUDGET = 12288
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                link_down,

  input  logic                in_valid,
  output logic                in_ready,
  input  logic [9:0]          in_data,

  // stream buffer, read by the parser
  input  logic [BUF_LOG2-1:0] buf_rd_addr,
  output logic [7:0]          buf_rd_data,
  input  logic [31:0]         parse_offset,
  output logic [31:0]         commit,

  input  logic                withhold,
  input  logic                message,
  output logic [31:0]         window,

  output logic                restart_enter,
  output logic                restart_parse,
  output logic                enter_next,
  input  logic                restart_clear,
  output logic                in_restart,
  output logic [3:0]          epoch,
  output logic                echo_valid,
  output logic [7:0]          echo,
  output logic [31:0]         peer_ack,
  output logic [31:0]         peer_window,

  output logic [31:0]         cnt_rx_frames,
  output logic [31:0]         cnt_rx_drops
);

  // The epoch has no reset, so a core reset still shows the peer a new
  // epoch. Configuration clears it.
  /* verilator lint_off PROCASSINIT */
  logic [3:0] epoch_count = '0;
  /* verilator lint_on PROCASSINIT */
  assign epoch = epoch_count;

  logic         start, down_seen;
  logic [3:0]   hcount;
  logic         header_full;
  logic         hdr_checked;
  logic [127:0] hdr;
  logic [10:0]  plen;
  logic         overflow;
  logic [BUF_LOG2:0] wr_ptr;

  // Frame end takes four cycles (latch, compare, decide, update) and the
  // FIFO waits meanwhile, as it does for one cycle after each header.
  typedef enum logic [1:0] {RUN, COMPARE, DECIDE, UPDATE} finish_e;
  finish_e finish;
  logic    end_good;

  assign in_ready = !rst && finish == RUN && !(header_full && !hdr_checked);

  logic entry_data, entry_end;
  assign entry_data = in_valid && in_ready && !in_data[9];
  assign entry_end  = in_valid && in_ready && in_data[9];

  // header fields
  logic [7:0]  f_flags, f_epoch, f_echo, f_pad;
  logic [31:0] f_offset, f_ack, f_window;
  logic        f_restart, f_echo_valid;

  assign f_flags      = hdr[127:120];
  assign f_epoch      = hdr[119:112];
  assign f_echo       = hdr[111:104];
  assign f_pad        = hdr[103:96];
  assign f_offset     = hdr[95:64];
  assign f_ack        = hdr[63:32];
  assign f_window     = hdr[31:0];
  assign f_restart    = f_flags[FLAG_RESTART];
  assign f_echo_valid = f_flags[FLAG_ECHO_VALID];

  // Payload goes into the buffer only for an ordinary frame at the expected
  // offset. The header pause and the payload register leave two cycles from
  // the last header byte to the first write, so the offset is compared a
  // byte at a time in the first and the results are joined in the second.
  // The peer's epoch and echo are whole bytes. Their compares are registered
  // in the first cycle as well, and the frame verdict reads them from there.
  logic       write_ok, hdr_ordinary, offset_match, restart_ok;
  logic       epoch_same, echo_mine;
  logic [3:0] offset_equal;

  always_ff @(posedge clk) begin
    epoch_same   <= f_epoch == echo;
    echo_mine    <= f_echo == 8'(epoch_count);
    hdr_ordinary <= !f_restart && echo_valid && epoch_same;
    for (int k = 0; k < 4; k++) offset_equal[k] <= f_offset[8*k +: 8] == commit[8*k +: 8];
    offset_match <= &offset_equal;
    restart_ok   <= !in_restart;
  end

  assign write_ok = hdr_ordinary && offset_match && restart_ok;

  // Stream buffer. Payload bytes are written a cycle after they leave the
  // FIFO, so the write enable comes from registers only.
  logic              payload_valid, buf_we, buf_full;
  logic [7:0]        payload_byte;
  logic [BUF_LOG2:0] full_at, past_full;

  always_ff @(posedge clk) begin
    payload_valid <= !rst && !link_down && entry_data && header_full;
    payload_byte  <= in_data[7:0];
  end

  assign buf_we = payload_valid && write_ok && !overflow && !buf_full;

  // Full once the write pointer reaches the parser's offset plus all but one
  // byte. The offset is a cycle old, which only makes the flag early.
  assign past_full = wr_ptr - full_at;

  always_ff @(posedge clk) begin
    full_at  <= parse_offset[BUF_LOG2:0] + (BUF_LOG2 + 1)'((1 << BUF_LOG2) - 1);
    buf_full <= !past_full[BUF_LOG2];
  end

  link_ram #(.WIDTH(8), .DEPTH_LOG2(BUF_LOG2)) u_buffer (
    .wr_clk  (clk),
    .wr_en   (buf_we),
    .wr_addr (wr_ptr[BUF_LOG2-1:0]),
    .wr_data (payload_byte),
    .rd_clk  (clk),
    .rd_addr (buf_rd_addr),
    .rd_data (buf_rd_data)
  );

  // The header register shifts whenever a byte waits and the header is not
  // yet full, without waiting for the FIFO to be ready. Extra shifts can
  // only come before a frame's first byte is taken, so the last 16 bytes
  // shifted in are the header.
  always_ff @(posedge clk)
    if (in_valid && !in_data[9] && !header_full) hdr <= {hdr[119:0], in_data[7:0]};

  always_ff @(posedge clk) begin
    if (rst || link_down) begin
      hcount      <= '0;
      header_full <= 1'b0;
      hdr_checked <= 1'b0;
      plen        <= '0;
      overflow    <= 1'b0;
    end else if (entry_data) begin
      if (!header_full) begin
        hcount      <= hcount + 1'b1;
        header_full <= hcount == 4'd15;
      end else if (plen != 11'h7FF) begin
        plen <= plen + 1'b1;
      end
    end else if (header_full) begin
      hdr_checked <= 1'b1;
    end
    if (payload_valid && write_ok && buf_full) overflow <= 1'b1;
    if (finish == UPDATE) begin
      hcount      <= '0;
      header_full <= 1'b0;
      hdr_checked <= 1'b0;
      plen        <= '0;
      overflow    <= 1'b0;
    end
  end

  // frame verdict: compared, decided and applied in three cycles
  logic        new_epoch, leave, enter_frame, epoch_ok, accept;
  logic        ack_later, ack_nonzero, window_later, window_nonzero;
  logic        take_ack, take_window, count_frame;
  logic        frame_counted, drop_counted;
  logic [10:0] stream_len;
  logic        enter;
  logic [31:0] commit_next;

  assign commit_next = commit + 32'(stream_len);

  always_ff @(posedge clk) begin
    if (finish == COMPARE) begin
      logic nw;
      nw  = end_good && f_restart && (!echo_valid || !epoch_same);
      new_epoch      <= nw;
      enter_frame    <= nw && !in_restart;
      leave          <= end_good && in_restart && f_echo_valid && echo_mine;
      epoch_ok       <= nw || (echo_valid && epoch_same);
      accept         <= end_good && write_ok && !overflow && 11'(f_pad) <= plen;
      stream_len     <= plen - 11'(f_pad);
      ack_later      <= later(f_ack, peer_ack);
      window_later   <= later(f_window, peer_window);
      ack_nonzero    <= !f_ack[31] && f_ack != 32'h0;
      window_nonzero <= !f_window[31] && f_window != 32'h0;
    end

    // Ack and window are taken from a good frame of the accepted epoch,
    // unless it is an ordinary frame that arrives in restart or the frame
    // that ends the restart. They never move back within an epoch, and a
    // frame that starts a restart is compared with zero.
    if (finish == DECIDE) begin
      logic take;
      take = end_good && epoch_ok && !leave &&
             (f_restart || !(enter_frame || in_restart));
      take_ack    <= take && (enter_frame ? ack_nonzero : ack_later);
      take_window <= take && (enter_frame ? window_nonzero : window_later);
      count_frame <= accept || (end_good && f_restart);
    end
  end

  assign enter = start || (link_down && !down_seen) || (finish == UPDATE && enter_frame);

  // The parser gets its own copy of restart_enter, which synthesis keeps
  // apart, because the parser can sit far from the framing and the restart
  // gates the enables of its whole write register.
  ctrl_dup u_restart_parse (.clk(clk), .d(!rst && enter), .q(restart_parse));
  assign enter_next = !rst && enter;

  // restart state, offsets and peer state
  always_ff @(posedge clk) begin
    if (rst) begin
      finish        <= RUN;
      end_good      <= 1'b0;
      start         <= 1'b1;
      down_seen     <= 1'b0;
      in_restart    <= 1'b1;
      echo_valid    <= 1'b0;
      echo          <= '0;
      commit        <= '0;
      wr_ptr        <= '0;
      peer_ack      <= '0;
      peer_window   <= '0;
      restart_enter <= 1'b0;
      cnt_rx_frames <= '0;
      cnt_rx_drops  <= '0;
      frame_counted <= 1'b0;
      drop_counted  <= 1'b0;
    end else begin
      start         <= 1'b0;
      down_seen     <= link_down;
      restart_enter <= enter;

      // frame counters a cycle after the update, off the finish decode
      frame_counted <= 1'b0;
      drop_counted  <= 1'b0;
      if (frame_counted) cnt_rx_frames <= cnt_rx_frames + 1'b1;
      if (drop_counted)  cnt_rx_drops  <= cnt_rx_drops + 1'b1;

      if (buf_we) wr_ptr <= wr_ptr + 1'b1;

      case (finish)
        RUN:
          if (entry_end) begin
            end_good <= in_data[8] && header_full;
            finish   <= COMPARE;
          end
        COMPARE: finish <= DECIDE;
        DECIDE:  finish <= UPDATE;
        default: begin
          finish <= RUN;
          if (new_epoch) begin
            echo_valid <= 1'b1;
            echo       <= f_epoch;
          end
          if (leave) in_restart <= 1'b0;

          if (accept) begin
            commit <= commit_next;
            wr_ptr <= commit_next[BUF_LOG2:0];
          end else begin
            wr_ptr <= commit[BUF_LOG2:0];
          end

          frame_counted <= count_frame;
          drop_counted  <= !count_frame;

          if (take_ack)    peer_ack    <= f_ack;
          if (take_window) peer_window <= f_window;
        end
      endcase

      if (enter) begin
        epoch_count <= epoch_count + 1'b1;
        in_restart  <= 1'b1;
        commit      <= '0;
        wr_ptr      <= '0;
        if (!(finish == UPDATE && enter_frame && take_ack))    peer_ack    <= '0;
        if (!(finish == UPDATE && enter_frame && take_window)) peer_window <= '0;
      end

      if (link_down) begin
        finish     <= RUN;
        in_restart <= 1'b1;
      end
    end
  end

  // Window allowance. Every 512-byte block of the parser's offset is
  // charged its bytes plus 40 for each message that began in it, twice the
  // 20 bytes by which a record's overhead exceeds a SPAN header, because a
  // short record also waits for its own turn in the flow context. The
  // allowance is the run of newest blocks whose charge stays below
  // STREAM_BUDGET, at most 15 blocks, so large spans get 7,680 bytes and
  // 1-byte spans 1,536.
  //
  // While the backlog is withheld, or the parser lags by half the
  // allowance, the bytes we let in wait behind others anyway, and each
  // message is charged 60 for 2^15 cycles. That cuts the window to 1,024
  // bytes for 1-byte spans and leaves it for large ones, which need it to
  // cover the pacing loop. The walk over the 16 blocks repeats every 16
  // cycles through four stages.
  localparam int BLOCK_LOG2 = 9;
  localparam int BLOCKS     = 16;
  // a block of 16-byte spans, which stands for every block not yet seen
  localparam logic [11:0] FIRST_OVERHEAD = 12'(20 * 23);
  // blocks that a walk over unseen blocks at the tight (threefold) charge
  // counts, six or 3,072 bytes
  localparam int RESTART_BLOCKS = (STREAM_BUDGET - 1) / ((1 << BLOCK_LOG2) + 3 * int'(FIRST_OVERHEAD));

  logic              message_seen, message_late, block_bit, block_end, restart_settle;
  logic [11:0]       block_overhead;
  logic [11:0]       history [BLOCKS];
  logic [3:0]        newest, walk;
  logic [4:0]        filled;
  logic [3:0]        walk_address;
  logic [11:0]       walk_overhead;
  logic [13:0]       scaled;
  logic              walk_first, scaled_first, sum_first;
  logic [17:0]       limit;
  logic [19:0]       gap;
  logic [4:0]        fitting;
  logic [1:0]        stale_walks;
  logic [BUF_LOG2-1:0] allowance;

  // The history is a distributed RAM and is not cleared. After a restart,
  // blocks not yet filled read as FIRST_OVERHEAD instead.
  assign walk_address = newest + ~walk;

  always_ff @(posedge clk)
    if (block_end) history[newest] <= block_overhead;

  always_ff @(posedge clk) begin
    // The message strobe comes from the flow context's ready, so it is
    // registered twice and the second register can sit by the count.
    message_seen <= message;
    message_late <= message_seen;
    block_bit    <= parse_offset[BLOCK_LOG2];
    block_end    <= parse_offset[BLOCK_LOG2] != block_bit && !restart_settle;
    if (restart_clear) begin
      block_overhead <= '0;
      newest         <= '0;
      filled         <= '0;
    end else if (block_end) begin
      block_overhead <= message_late ? 12'd20 : 12'd0;
      newest         <= newest + 1'b1;
      if (!filled[4]) filled <= filled + 1'b1;
    end else if (message_late && !block_overhead[11]) begin
      block_overhead <= block_overhead + 12'd20;
    end
  end

  // tight charge, for 2^15 cycles (210 us) after the last trigger
  logic [BUF_LOG2-BLOCK_LOG2+1:0] lag;      // unparsed bytes in half blocks
  logic                           lagging, tight;
  logic [14:0]                    tight_left;

  always_ff @(posedge clk) begin
    lag     <= commit[BUF_LOG2:BLOCK_LOG2-1] - parse_offset[BUF_LOG2:BLOCK_LOG2-1];
    lagging <= lag > (BUF_LOG2-BLOCK_LOG2+2)'(allowance[BUF_LOG2-1:BLOCK_LOG2]);
    if (restart_clear || withhold || lagging)         tight_left <= '1;
    else if (tight_left != '0)                       tight_left <= tight_left - 1'b1;
    tight <= tight_left != '0;
  end

  // Walk, newest block first. The sum leaves out the 512 bytes of each
  // block, which the limit takes off instead, so each stage has one adder.
  // The sum is kept only inside gap, the limit less the sum less one, so a
  // block fits by gap's sign and not by a compare. The sum stays below 2^18
  // over 16 blocks, and the limit counts only while it is not negative.
  always_ff @(posedge clk) begin
    walk          <= walk + 1'b1;
    walk_overhead <= 5'(walk) < filled ? history[walk_address] : FIRST_OVERHEAD;
    walk_first    <= walk == '0;
    scaled        <= (14'(walk_overhead) << 1) + (tight ? 14'(walk_overhead) : 14'd0);
    scaled_first  <= walk_first;
    limit         <= (scaled_first ? 18'(STREAM_BUDGET) : limit) - 18'(1 << BLOCK_LOG2);
    gap           <= (scaled_first ? 20'(STREAM_BUDGET - (1 << BLOCK_LOG2) - 1) : gap - 20'(1 << BLOCK_LOG2))
                     - 20'(scaled);
    sum_first     <= scaled_first;
    if (sum_first) begin
      if (stale_walks != '0) stale_walks <= stale_walks - 1'b1;
      else                   allowance <= BUF_LOG2'(fitting) << BLOCK_LOG2;
      fitting <= '0;
    end
    if (!limit[17] && !gap[19] && (sum_first || fitting != 5'(BLOCKS - 1)))
      fitting <= (sum_first ? '0 : fitting) + 1'b1;

    // A restart sets the allowance to its starting value at once. The walk
    // ending next and the one after may still hold blocks or a charge from
    // before the clear, so neither is taken.
    if (restart_clear) begin
      allowance   <= BUF_LOG2'(RESTART_BLOCKS << BLOCK_LOG2);
      stale_walks <= 2'd2;
    end
    if (rst) walk <= '0;
  end

`ifndef SYNTHESIS
  // the sum that gap stands for
  logic [17:0] sum;
  logic        sum_known;

  always_ff @(posedge clk) begin
    sum <= (scaled_first ? '0 : sum) + 18'(scaled);
    if (rst)               sum_known <= 1'b0;
    else if (scaled_first) sum_known <= 1'b1;
    if (sum_known && !limit[17] && (sum < limit) == gap[19])
      $error("link_framing: gap %0d against limit %0d and sum %0d", $signed(gap), limit, sum);
  end
`endif

  // Advertised edge. It is held at zero for three cycles from the entry,
  // until the parser has restarted at offset zero and edge_next follows.
  // The allowance can shrink, so the edge moves only when edge_next is
  // later. Both lie within one buffer of the parser's offset, so the low
  // bits decide.
  logic [31:0]         edge_next;
  logic [BUF_LOG2+1:0] edge_ahead;

  assign edge_ahead = edge_next[BUF_LOG2+1:0] - window[BUF_LOG2+1:0];

  always_ff @(posedge clk) begin
    restart_settle <= restart_enter;
    edge_next      <= parse_offset + 32'(allowance);
    if (restart_clear || enter || restart_settle)
      window <= '0;
    else if (!withhold && !edge_ahead[BUF_LOG2+1])
      window <= edge_next;
  end

endmodule
