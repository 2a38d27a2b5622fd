// Egress assembler on core_clk. It keeps the stream offsets of the egress
// ring (reserved, completed in reservation order, sent, acknowledged),
// takes the engines' results into a completion table and decides which
// frame the transmitter sends next. Only snd_una is kept in full. The other
// offsets lie within one ring ahead of it, so their low 15 bits are kept and
// the decisions work on distances from snd_una.
module link_egress
  import tlsr_pkg::*;
  import link_defs::*;
#(
  parameter int LINK = 0
) (
  input  logic                      clk,
  input  logic                      rst,

  input  logic [EPOCH_W-1:0]        epoch,
  input  logic                      in_restart,
  input  logic                      restart_enter,
  input  logic                      clear,      // rst || restart_enter, from one flip-flop
  input  logic [31:0]               peer_ack,
  input  logic [31:0]               peer_window,
  input  logic [15:0]               rx_ack,      // low bits of our ack
  input  logic [15:0]               rx_window,   // low bits of our window edge
  input  logic [15:0]               ack_interval,
  input  logic [15:0]               retx_timeout,

  // reservation
  output logic [13:0]               eg_alloc,
  output logic [14:0]               eg_free,
  output logic [14:0]               eg_unsent,
  input  logic                      resv_valid,
  input  logic [12:0]               resv_bytes,

  // ring writes and results
  input  logic                      ring_valid,
  input  ering_wr_t                 ring,
  input  logic [ENGINES-1:0]        res_valid,
  input  result_t [ENGINES-1:0]     res,

  output logic                      mem_we,
  output logic [RING_W-4:0]         mem_addr,
  output logic [63:0]               mem_data,
  output logic [7:0]                mem_be,

  // frames for the transmitter
  output logic                      desc_valid,
  input  logic                      tx_waiting,
  output tx_desc_t                  desc,

  output logic [31:0]               cnt_tx_frames,
  output logic [31:0]               cnt_tx_gobacks
);

  // stream offsets, all but snd_una as their low bits
  localparam int OFF_W = RING_W + 1;

  logic [31:0]      snd_una;
  logic [OFF_W-1:0] alloc, done, snd_nxt, snd_max;
  logic             free_hold;     // no reservations during a restart or the table sweep
  logic             sweeping;
  logic [9:0]       sweep_addr;

  // ring writes of the current epoch only, always taken outside the reset
  always_ff @(posedge clk) begin
    mem_we   <= ring_valid && !rst && ring.epoch == epoch && ring.link == 2'(LINK);
    mem_addr <= ring.addr;
    mem_data <= ring.data;
    mem_be   <= ring.be;
  end

  // Results, four deep per slot. Each slot writes at least four double
  // words per chunk, so it posts at most one result in four cycles, and a
  // slot is served at least once in ten.
  localparam int SLOT_W = $clog2(ENGINES);

  logic [ENGINES-1:0]        take_res, q_pop, q_nonempty;
  logic [ENGINES-1:0][2:0]   q_count;
  logic [ENGINES-1:0][1:0]   q_head, q_tail;
  logic [ENGINES-1:0][22:0]  q_front;     // {block of dst, bytes} at each queue's head
  logic [SLOT_W-1:0]         grant_slot, next_slot;
  logic [ENGINES-1:0]        ahead;       // slots after the one served last
  logic                      grant_valid, next_valid, pop_any;
  logic [ENGINES-1:0]        granted;     // grant_slot one-hot, zero without a grant
  logic [ENGINES-1:0]        next_granted, waiting_ahead;

  // Results are registered once on the way in, with the filter's verdict.
  logic [ENGINES-1:0]              res_keep;
  logic [ENGINES-1:0][9:0]         res_block;
  logic [ENGINES-1:0][12:0]        res_bytes;

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      res_keep[e]  <= !clear && res_valid[e] && res[e].link == 2'(LINK) &&
                      !res[e].prep && res[e].epoch == epoch;
      res_block[e] <= res[e].dst[RING_W-1:4];
      res_bytes[e] <= res[e].bytes[12:0];
    end
  end

  assign take_res = res_keep;

  // one small distributed RAM per slot
  for (genvar e = 0; e < ENGINES; e++) begin : g_queue
    logic [22:0] entries [4];

    always_ff @(posedge clk)
      if (take_res[e]) entries[q_tail[e]] <= {res_block[e], res_bytes[e]};

    assign q_front[e] = entries[q_head[e]];
  end

  // Round-robin grant, made in one cycle and used in the next. The lowest
  // waiting slot after the last one served wins, else the lowest waiting.
  // The one-hot form is found apart from the number, so that neither waits
  // on the other.
  assign waiting_ahead = q_nonempty & ahead;

  always_comb begin
    next_valid = q_nonempty != '0;
    next_slot  = '0;
    for (int e = ENGINES - 1; e >= 0; e--)
      if (q_nonempty[e]) next_slot = SLOT_W'(e);
    for (int e = ENGINES - 1; e >= 0; e--)
      if (waiting_ahead[e]) next_slot = SLOT_W'(e);
    for (int e = 0; e < ENGINES; e++)
      next_granted[e] = waiting_ahead != '0 ?
                        waiting_ahead[e] && (waiting_ahead & ((ENGINES)'(1) << e) - 1'b1) == '0 :
                        q_nonempty[e] && (q_nonempty & ((ENGINES)'(1) << e) - 1'b1) == '0;
  end

  // table port: sweep, then the advancer's clear, then one result
  logic              tbl_we;
  logic [9:0]        tbl_waddr, tbl_raddr;
  logic [12:0]       tbl_wdata, tbl_rdata;
  logic              clear_req;
  logic [9:0]        clear_addr;

  // The granted result waits in one register until the table port is free.
  logic              stage_valid, stage_write;
  logic [9:0]        stage_block;
  logic [12:0]       stage_bytes;

  always_comb begin
    tbl_we      = 1'b0;
    tbl_waddr   = '0;
    tbl_wdata   = '0;
    stage_write = 1'b0;
    if (sweeping) begin
      tbl_we    = 1'b1;
      tbl_waddr = sweep_addr;
    end else if (clear_req) begin
      tbl_we    = 1'b1;
      tbl_waddr = clear_addr;
    end else if (stage_valid) begin
      tbl_we      = 1'b1;
      tbl_waddr   = stage_block;
      tbl_wdata   = stage_bytes;
      stage_write = 1'b1;
    end
    pop_any = grant_valid && !(stage_valid && (sweeping || clear_req));
    q_pop   = granted & {ENGINES{!(stage_valid && (sweeping || clear_req))}};
  end

  // The queues are cleared a cycle after the restart entry, from a local
  // register, to keep the entry's fanout off the grant. Nothing is taken
  // into them in that cycle, and the table port belongs to the sweep.
  logic queue_clear;

  always_ff @(posedge clk) queue_clear <= rst || restart_enter;

  always_ff @(posedge clk) begin
    if (queue_clear) begin
      q_count     <= '0;
      q_nonempty  <= '0;
      q_head      <= '0;
      q_tail      <= '0;
      ahead       <= '1;
      grant_valid <= 1'b0;
      granted     <= '0;
      stage_valid <= 1'b0;
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        if (take_res[e]) q_tail[e] <= q_tail[e] + 1'b1;
        if (q_pop[e]) q_head[e] <= q_head[e] + 1'b1;
        q_count[e]    <= q_count[e] + 3'(take_res[e]) - 3'(q_pop[e]);
        q_nonempty[e] <= take_res[e] || q_count[e][2:1] != 2'd0 || (q_count[e][0] && !q_pop[e]);
      end

      if (!grant_valid) begin
        grant_valid <= next_valid;
        granted     <= next_granted;
        if (next_valid) grant_slot <= next_slot;
      end else if (pop_any) begin
        grant_valid <= 1'b0;
        granted     <= '0;
        for (int e = 0; e < ENGINES; e++) ahead[e] <= SLOT_W'(e) > grant_slot;
      end

      if (stage_write) stage_valid <= 1'b0;
      if (pop_any) begin
        stage_valid <= 1'b1;
        {stage_block, stage_bytes} <= q_front[grant_slot];
      end
    end
  end

  // Completion table, one entry per 16-byte block of the ring, holding the
  // length of the chunk that starts there. Chunks are at least 27 bytes
  // long, so no two live chunks start in one block. Nor can a chunk of the
  // next lap start in the block of one that done has not passed, because it
  // would end more than a ring ahead of snd_una, so an entry needs no lap.
  // It is cleared when the chunk is passed.
  link_ram #(.WIDTH(13), .DEPTH_LOG2(10)) u_table (
    .wr_clk  (clk),
    .wr_en   (tbl_we),
    .wr_addr (tbl_waddr),
    .wr_data (tbl_wdata),
    .rd_clk  (clk),
    .rd_addr (tbl_raddr),
    .rd_data (tbl_rdata)
  );

  // Advance done over completed chunks in reservation order. The entry is
  // judged in the cycle after it leaves the block RAM.
  typedef enum logic [1:0] {A_READ, A_WAIT, A_JUDGE, A_CHECK} advance_e;
  advance_e    advance;
  logic        suspect, entry_ok, outstanding, hit;
  logic [12:0] entry_bytes;

  assign tbl_raddr = done[RING_W-1:4];
  assign hit       = advance == A_CHECK && entry_ok;

  always_ff @(posedge clk) begin
    outstanding <= done != alloc;
    entry_bytes <= tbl_rdata;
    entry_ok    <= !suspect && tbl_rdata != 13'd0 && outstanding;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      advance    <= A_READ;
      suspect    <= 1'b0;
      clear_req  <= 1'b0;
      sweeping   <= 1'b1;
      sweep_addr <= '0;
    end else begin
      clear_req <= 1'b0;
      if (sweeping) begin
        sweep_addr <= sweep_addr + 1'b1;
        if (sweep_addr == 10'h3FF) sweeping <= 1'b0;
      end

      case (advance)
        A_READ:
          if (!sweeping && outstanding) begin
            // A write to the same entry in the read cycle gives undefined
            // data. Each write source is compared on its own and on four
            // address bits only, which flags some reads for nothing (they
            // are read again) but keeps the compare short.
            suspect <= (sweeping && sweep_addr[3:0] == tbl_raddr[3:0]) ||
                       (clear_req && clear_addr[3:0] == tbl_raddr[3:0]) ||
                       (stage_valid && stage_block[3:0] == tbl_raddr[3:0]);
            advance <= A_WAIT;
          end
        A_WAIT:  advance <= A_JUDGE;
        A_JUDGE: advance <= A_CHECK;
        default: begin
          if (hit) begin
            clear_req  <= 1'b1;
            clear_addr <= done[RING_W-1:4];
          end
          advance <= A_READ;
        end
      endcase
    end
  end

  // Frame decisions, pipelined. The sendable count is five cycles old when
  // a frame is issued, so every change of snd_nxt or snd_una holds the next
  // issue and the next ack for five cycles. Growth of done or of the peer's
  // window only makes the count conservative.
  logic [15:0]      ack_timer, retx_timer;
  logic             ack_due, outstanding_tx;
  logic             restart_due;
  logic [OFF_W-1:0] done_rel, nxt_rel, max_rel, window_rel, limit_rel, gap;
  logic [31:0]      window_dist, ack_dist, ack_copy, ack_judged, ack_take, nxt_full;
  logic [OFF_W:0]   avail;
  logic             retx_clear, issue_go, goback_act, settle_load;
  logic [10:0]      send_len;
  logic [2:0]       settle;
  logic             ack_ahead, ack_below_max, ack_high_zero, ack_past, ack_ok, ack_past_nxt;
  logic             ack_advance, goback, settled;
  logic             issue_data, issue_empty, issue_restart, issue, issue_any;
  logic [15:0]      ack_sent, window_sent;
  logic [4:0]       window_gain;        // in units of 2,048 bytes
  logic             ack_news, ack_changed, window_opened;
  logic [OFF_W-1:0] sent_end;
  logic             sent_pending, sent_extends;

  assign ack_news = ack_changed || window_opened;

  // Compares are written as subtractions whose sign is taken straight from
  // the carry chain, which saves a level of logic after it.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [OFF_W:0] limit_diff, max_diff, nxt_diff, extend_diff;
  logic [16:0]    retx_diff, ack_due_diff;
  /* verilator lint_on UNUSEDSIGNAL */

  assign limit_diff   = {1'b0, window_rel} - {1'b0, done_rel};
  assign max_diff     = {1'b0, max_rel} - {1'b0, ack_dist[OFF_W-1:0]};
  assign nxt_diff     = {1'b0, nxt_rel} - {1'b0, ack_dist[OFF_W-1:0]};
  assign extend_diff  = {1'b0, gap} - (OFF_W + 1)'(send_len);
  assign retx_diff    = {1'b0, retx_timer} - {1'b0, retx_timeout};
  assign ack_due_diff = {1'b0, ack_timer} - {1'b0, ack_interval};

  always_ff @(posedge clk) begin
    done_rel    <= done - snd_una[OFF_W-1:0];
    nxt_rel     <= snd_nxt - snd_una[OFF_W-1:0];
    max_rel     <= snd_max - snd_una[OFF_W-1:0];
    window_dist <= peer_window - snd_una;
    nxt_full    <= snd_una + 32'(nxt_rel);
    gap         <= max_rel - nxt_rel;

    // done, clipped by the peer's window
    if (window_dist[31])                  window_rel <= '0;
    else if (window_dist[30:RING_W] != '0) window_rel <= OFF_W'(RING_BYTES);
    else                                  window_rel <= window_dist[OFF_W-1:0];
    limit_rel <= limit_diff[OFF_W] ? window_rel : done_rel;

    avail      <= {1'b0, limit_rel} - {1'b0, nxt_rel};
    issue_data <= !avail[OFF_W] && avail != '0;
    send_len   <= avail[OFF_W-1:11] != '0 || avail[10:0] > 11'(STREAM_MAX) ? 11'(STREAM_MAX) : avail[10:0];

    // The timer is cleared a cycle after an ack or a go-back, and no
    // second go-back is raised in that cycle.
    outstanding_tx <= snd_una[OFF_W-1:0] != snd_max;
    retx_clear     <= ack_advance || goback_act;
    goback         <= !in_restart && !goback && !retx_clear && outstanding_tx &&
                      !retx_diff[16];
    ack_due        <= !ack_due_diff[16];

    // The ack is judged over three cycles and taken with the copy that was
    // judged, in case a newer one arrives meanwhile.
    ack_dist      <= peer_ack - snd_una;
    ack_copy      <= peer_ack;
    ack_judged    <= ack_copy;
    ack_take      <= ack_judged;
    ack_ahead     <= !ack_dist[31] && ack_dist != 32'h0;
    ack_high_zero <= ack_dist[31:OFF_W] == '0;
    ack_below_max <= !max_diff[OFF_W];
    ack_past      <= nxt_diff[OFF_W];
    ack_ok        <= ack_ahead && ack_high_zero && ack_below_max;
    ack_past_nxt  <= ack_past;

    // An ack frame goes out at once when new stream bytes were taken or the
    // window opened by a quarter of the buffer, so the peer's timeout does
    // not run on an idle link. A change of 32 KiB or more between two
    // frames goes unseen, which only delays that ack to the next interval.
    window_gain   <= 5'((rx_window - window_sent) >> 11);
    ack_changed   <= rx_ack != ack_sent;
    window_opened <= !window_gain[4] && window_gain[3:0] != '0;
  end

  // A frame is decided in one cycle and issued in the next (issue_go).
  // Neither an ack nor a go-back moves snd_nxt in between.

  assign ack_advance   = ack_ok && settled && !issue_go;
  assign goback_act    = goback && !issue_go && !(ack_ok && settled);
  assign settle_load   = (ack_ok && settled) || goback || sent_pending || issue_go;
  // tx_waiting low means every descriptor has been taken, so the FIFO has
  // room and its ready, a long path, is not needed here.
  // An ack waiting to advance blocks the issue even in the cycles in which
  // settle keeps it back, which keeps this term off the settle compare.
  assign issue         = !issue_go && !desc_valid && !tx_waiting && !restart_enter &&
                         !ack_ok && !goback;
  assign issue_restart = in_restart && (restart_due || ack_due);
  assign issue_empty   = !in_restart && (ack_due || ack_news);
  assign issue_any     = issue && (issue_restart ||
                                   (!in_restart && !sweeping && settled &&
                                    (issue_data || issue_empty)));

  always_ff @(posedge clk) issue_go <= !rst && issue_any;

  always_ff @(posedge clk) begin
    if (clear) begin
      alloc        <= '0;
      done         <= '0;
      snd_una      <= '0;
      snd_nxt      <= '0;
      snd_max      <= '0;
      retx_timer   <= '0;
      settle       <= 3'd7;
      settled      <= 1'b0;
      sent_pending <= 1'b0;
      restart_due  <= !rst;
    end else begin
      if (resv_valid && !free_hold) alloc <= alloc + OFF_W'(resv_bytes);
      if (hit) done <= done + OFF_W'(entry_bytes);
      // Any step that may move snd_nxt holds the next issue for five cycles.
      if (settle_load)         settle <= 3'd5;
      else if (settle != 3'd0) settle <= settle - 1'b1;
      settled <= !settle_load && settle <= 3'd1;

      if (!outstanding_tx || retx_clear) retx_timer <= '0;
      else if (retx_timer != 16'hFFFF)   retx_timer <= retx_timer + 1'b1;

      sent_pending <= 1'b0;
      if (ack_advance) begin
        snd_una <= ack_take;
        if (ack_past_nxt) snd_nxt <= ack_take[OFF_W-1:0];
      end else if (goback_act) begin
        snd_nxt <= snd_una[OFF_W-1:0];
      end else if (sent_pending) begin
        snd_nxt <= sent_end;
      end
      if (sent_pending && sent_extends) snd_max <= sent_end;

      if (issue_go && !in_restart && issue_data) begin
        sent_end     <= snd_nxt + OFF_W'(send_len);
        sent_extends <= extend_diff[OFF_W];
        sent_pending <= 1'b1;
      end
      if (issue_go && in_restart) restart_due <= 1'b0;
    end
  end

  // The go-back count lags a cycle, so that goback_act stays by snd_nxt.
  logic goback_counted;

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_valid     <= 1'b0;
      desc           <= '0;
      ack_timer      <= '0;
      ack_sent       <= '0;
      window_sent    <= '0;
      cnt_tx_frames  <= '0;
      cnt_tx_gobacks <= '0;
      goback_counted <= 1'b0;
    end else begin
      desc_valid <= 1'b0;
      if (ack_timer != 16'hFFFF) ack_timer <= ack_timer + 1'b1;

      // A restart frame goes out at offset zero. nxt_full is a cycle behind
      // in_restart, so the choice is made here, where a frame issued in the
      // first cycle of a restart takes it from in_restart as its flag does.
      if (issue_go) begin
        desc_valid    <= 1'b1;
        desc.restart  <= in_restart;
        desc.epoch    <= epoch;
        desc.offset   <= in_restart ? 32'h0 : nxt_full;
        desc.length   <= in_restart || !issue_data ? 11'd0 : send_len;
        ack_timer     <= '0;
        ack_sent      <= rx_ack;
        window_sent   <= rx_window;
        cnt_tx_frames <= cnt_tx_frames + 1'b1;
      end

      goback_counted <= goback_act;
      if (goback_counted) cnt_tx_gobacks <= cnt_tx_gobacks + 1'b1;
    end
  end

  // Guards on the ring bytes that the transmitter may still read. A
  // descriptor is issued only when every earlier one has started, and the
  // frame on the wire has read its last byte once the next one starts, so
  // the waiting descriptor and the frame before it are all there is to guard.
  logic             wait_open, wait_guard, wire_guard;
  logic [OFF_W-1:0] wait_start, wire_start;

  always_ff @(posedge clk) begin
    if (clear) begin
      wait_open  <= 1'b0;
      wait_guard <= 1'b0;
      wire_guard <= 1'b0;
    end else if (issue_go) begin
      wait_open  <= 1'b1;
      wait_guard <= !in_restart && issue_data;
      wait_start <= snd_nxt;
    end else if (wait_open && !desc_valid && !tx_waiting) begin
      wait_open  <= 1'b0;
      wait_guard <= 1'b0;
      wire_guard <= wait_guard;
      wire_start <= wait_start;
    end
  end

  // Ring release. Acknowledged bytes go back to the room only up to the
  // first byte of a guarded frame, because a go-back frame can still be
  // waiting to read bytes that a newer ack covers. freed moves once in four
  // cycles. snd_una and both guards are read together in the cycle after it
  // moves, since a guard that passes from waiting to the wire must be seen
  // once. A guard set later starts at or above that snd_una, so it never
  // lies below the release being worked out.
  logic [OFF_W-1:0] freed, una_gain, wire_gain, wait_gain, first_gain, free_gain;
  logic             wire_held, wait_held;
  logic [1:0]       release_step;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [OFF_W:0]   wire_diff, wait_diff;
  /* verilator lint_on UNUSEDSIGNAL */

  assign wire_diff = {1'b0, wire_gain} - {1'b0, una_gain};
  assign wait_diff = {1'b0, wait_gain} - {1'b0, first_gain};

  always_ff @(posedge clk) begin
    if (release_step == 2'd0) begin
      una_gain  <= snd_una[OFF_W-1:0] - freed;
      wire_gain <= wire_start - freed;
      wait_gain <= wait_start - freed;
      wire_held <= wire_guard;
      wait_held <= wait_guard;
    end
    first_gain <= wire_held && wire_diff[OFF_W] ? wire_gain : una_gain;
    free_gain  <= wait_held && wait_diff[OFF_W] ? wait_gain : first_gain;
  end

  // reservation view
  logic [14:0]    room, room_next, credit, ack_amount;
  logic [OFF_W:0] unsent;
  logic           ack_pending, credit_any;

  always_ff @(posedge clk) begin
    if (clear) begin
      freed        <= '0;
      release_step <= '0;
      ack_pending  <= 1'b0;
    end else begin
      release_step <= release_step + 1'b1;
      ack_pending  <= release_step == 2'd3 && free_gain != '0;
      if (release_step == 2'd3) begin
        freed      <= freed + free_gain;
        ack_amount <= free_gain;
      end
    end
  end

  // The free count moves by one addition a cycle: a reservation is taken
  // off at once, and released bytes collect as credit that is added back in
  // a cycle without a reservation. eg_free is a register loaded with the
  // next room and hold, so it has the value of `free_hold ? 0 : room` in
  // every cycle and the scheduler's compare on the far side of the device
  // starts at a flip-flop.
  assign unsent = {1'b0, done_rel} - {1'b0, max_rel};

  always_ff @(posedge clk) begin
    free_hold   <= in_restart || sweeping;

    room    <= room_next;
    eg_free <= (in_restart || sweeping) ? 15'd0 : room_next;

    if (clear) begin
      credit     <= '0;
      credit_any <= 1'b0;
    end else begin
      if (ack_pending) begin
        credit     <= (resv_valid ? credit : 15'd0) + ack_amount;
        credit_any <= 1'b1;
      end else if (!resv_valid) begin
        credit     <= '0;
        credit_any <= 1'b0;
      end
    end

    eg_unsent <= unsent[OFF_W] ? 15'd0 : unsent[OFF_W-1:0];
  end

  always_comb
    if (clear)                         room_next = 15'(RING_BYTES);
    else if (resv_valid && !free_hold) room_next = room - 15'(resv_bytes);
    else if (credit_any)               room_next = room + credit;
    else                               room_next = room;

  assign eg_alloc = alloc[RING_W-1:0];

endmodule
