// Credit scheduler. Due order is one FIFO per link of flows in the order
// their bytes became sealable; the head is due T_FLUSH after it was pushed,
// or at once while the link runs low on unsent bytes. Full records are
// served round robin per engine class from a bitmap, with a byte quantum per
// turn. Each link has one lane per engine class, and each lane at most one
// dispatch in the flow-state pipeline, so an idle class never waits behind
// the other class's records. The pipeline checks each dispatch against the
// row, so a pick that went stale only costs a slot, and it decides when a
// due flow leaves its FIFO.
module ctrl_sched
  import tlsr_pkg::*;
  import ctrl_pkg::*;
#(
  parameter int FLOWS = 512
) (
  input  logic clk,
  input  logic rst,
  input  logic [TIME_W-1:0] now,

  // row summaries from the write stage
  input  logic              upd_valid,
  input  logic [FLOW_W-1:0] upd_flow,
  input  logic [1:0]        upd_link,
  input  logic              upd_chacha,     // the flow's key is ChaCha20-Poly1305
  input  logic              upd_full,
  input  logic              upd_push,       // the flow joins its link's due order
  input  logic [RING_W:0]   upd_contrib,    // the flow's backlog share, new and old
  input  logic [RING_W:0]   upd_old,

  // settings and link state
  input  logic [15:0]                t_flush,
  input  logic [15:0]                e_max,
  input  logic [15:0]                cut_low,
  input  logic [LINKS-1:0][14:0]     eg_free,
  input  logic [LINKS-1:0][14:0]     eg_unsent,
  output logic [LINKS-1:0]           withhold,
  output logic signed [LINKS-1:0][24:0] slack,     // E_MAX less unsent bytes and backlog

  // an engine of each class can take a job (bit 1 ChaCha20-Poly1305)
  input  logic [1:0] engines_free,

  // a dispatch has entered stage 1 of the pipeline
  input  logic              pass_valid,
  input  logic [1:0]        pass_link,

  // dispatch request and its outcome from the write stage
  output logic              disp_valid,
  input  logic              disp_ready,
  output logic [FLOW_W-1:0] disp_flow,
  output logic [1:0]        disp_link,
  output logic              disp_due,
  input  logic              done_valid,
  input  logic [FLOW_W-1:0] done_flow,
  input  logic [1:0]        done_link,
  input  logic              done_due,
  input  logic              done_commit,
  input  logic              done_egress,      // refused for egress ring room
  input  logic              done_leave,       // the due flow left its link's due order
  input  logic [12:0]       done_bytes        // chunk bytes, taken or wanted
);

  localparam int FW = $clog2(FLOWS);
  localparam int CLASSES = 2;
  localparam int ENTRY_W = 1 + FLOW_W + TIME_W;   // class, flow, push time

  // After a dispatch's outcome, the pick lags the full bitmap by up to 19
  // cycles: the three stages by which the row summary follows the outcome,
  // the registered summary, the decoded write, the request vector and up to
  // a cycle until it holds the flow's class, seven stages of ctrl_pick and
  // five of the link look-up. A lane waits a cycle more than that.
  localparam logic [4:0] FULL_LAG = 5'd20;

  // row summaries, registered once more on their way in
  logic              row_valid, row_full, row_push, row_chacha;
  logic [FLOW_W-1:0] row_flow;
  logic [1:0]        row_link;
  logic [RING_W:0]   row_contrib, row_old;

  always_ff @(posedge clk) begin
    row_valid <= !rst && upd_valid && 32'(upd_flow) < FLOWS;
    row_flow <= upd_flow;
    row_link <= upd_link;
    row_full <= upd_full;
    row_chacha <= upd_chacha;
    row_push <= upd_push;
    row_contrib <= upd_contrib;
    row_old <= upd_old;
  end

  // Full records, the link and the class of every flow. The write is
  // decoded a cycle ahead into a group of sixteen flows and a place in the
  // group, and each group gets its own copy of the data, to keep the fanout
  // down.
  localparam int GROUPS = (FLOWS + 15) / 16;

  logic [FLOWS-1:0] full, link_bit0, link_bit1, chacha;
  logic [GROUPS-1:0] write_group;
  logic [15:0] write_place;
  logic [GROUPS-1:0][3:0] write_data;

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++)
      write_group[g] <= row_valid && int'(row_flow[FLOW_W-1:4]) == g;
    for (int i = 0; i < 16; i++)
      write_place[i] <= row_flow[3:0] == 4'(i);
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_write
    ctrl_dup #(.WIDTH(4)) u_data (.clk(clk), .d({row_chacha, row_full, row_link}),
      .q(write_data[g]));
  end

  always_ff @(posedge clk)
    for (int f = 0; f < FLOWS; f++)
      if (rst) begin
        full[f] <= 1'b0;
      end else if (write_group[f / 16] && write_place[f % 16]) begin
        full[f] <= write_data[f / 16][2];
        chacha[f] <= write_data[f / 16][3];
        link_bit1[f] <= write_data[f / 16][1];
        link_bit0[f] <= write_data[f / 16][0];
      end

  // backlog and ingress pacing, one cycle behind the row updates
  logic signed [23:0] backlog [LINKS];
  logic signed [RING_W+1:0] delta;
  logic [1:0] delta_link;
  logic delta_valid;

  // The sum is compared with E_MAX less the unsent bytes, which is worked
  // out a cycle earlier, and the compare is the sign of a difference taken
  // in the cycle after.
  logic signed [23:0] room [LINKS];

  always_ff @(posedge clk) begin
    delta_valid <= row_valid;
    delta_link <= row_link;
    delta <= $signed({1'b0, row_contrib}) - $signed({1'b0, row_old});
    for (int l = 0; l < LINKS; l++) begin
      if (rst)
        backlog[l] <= '0;
      else if (delta_valid && delta_link == 2'(l))
        backlog[l] <= backlog[l] + 24'(delta);
      room[l] <= $signed({8'b0, e_max}) - $signed({9'b0, eg_unsent[l]});
      slack[l] <= 25'(room[l]) - 25'(backlog[l]);
      withhold[l] <= !rst && slack[l][24];
    end
  end

  // Egress room the last refused record wanted. A due head waits only for
  // the room of a refused due record, so a small due chunk never waits
  // behind a full record that does not fit yet.
  logic [LINKS-1:0][12:0] need, need_due;
  logic [LINKS-1:0] link_ok, due_ok;

  always_ff @(posedge clk)
    for (int l = 0; l < LINKS; l++) begin
      link_ok[l] <= {2'b0, need[l]} <= eg_free[l];
      due_ok[l] <= {2'b0, need_due[l]} <= eg_free[l];
    end

  // due order
  logic [LINKS-1:0] head_valid, pop, push, head_due, age_due, unsent_low, head_chacha;
  logic [LINKS-1:0][ENTRY_W-1:0] head;
  logic [LINKS-1:0][TIME_W-1:0] head_age;

  for (genvar l = 0; l < LINKS; l++) begin : g_due
    assign push[l] = row_valid && row_push && row_link == 2'(l);
    assign pop[l] = done_valid && done_leave && done_due && done_link == 2'(l);

    ctrl_fifo #(.WIDTH(ENTRY_W), .DEPTH(FLOWS)) u_due (
      .clk        (clk),
      .rst        (rst),
      .push       (push[l]),
      .push_data  ({row_chacha, row_flow, now}),
      .pop        (pop[l]),
      .head_valid (head_valid[l]),
      .head       (head[l])
    );

    // The age and the class are registered first, so a head turns due a
    // cycle late. A new head is judged only once its own age has gone
    // through.
    logic [1:0] held_for;
    always_ff @(posedge clk) begin
      held_for <= {held_for[0], head_valid[l] && !pop[l]};
      head_chacha[l] <= head[l][ENTRY_W-1];
      head_age[l] <= now - head[l][TIME_W-1:0];
      age_due[l] <= head_age[l] >= TIME_W'(t_flush);
      unsent_low[l] <= {1'b0, eg_unsent[l]} < cut_low;
      head_due[l] <= head_valid[l] && !pop[l] && held_for == 2'b11 && due_ok[l] &&
                     (age_due[l] || unsent_low[l]);
    end
  end

  // Lanes, one per link and engine class. A lane has at most one dispatch
  // in the pipeline. A link takes no new dispatch until its last one has
  // entered stage 1, so a dispatch of the other lane reads the link's
  // egress room and ring offset after the reservation before it.
  logic [LINKS-1:0][CLASSES-1:0] busy, full_done;
  logic [LINKS-1:0][CLASSES-1:0][4:0] full_cool;
  logic [LINKS-1:0] settle, cool_done, first_chacha;
  logic [LINKS-1:0][2:0] cool;

  // Earliest due head whose lane is free and whose class has a free
  // engine. The ages are ordered pairwise a cycle ahead, and so is all of a
  // head's readiness but its link's settle bit. A lane turns busy together
  // with that bit, which is not delayed, so the older copy never lets a
  // busy lane go.
  logic [LINKS-1:0][LINKS-1:0] older;
  logic [LINKS-1:0] lane_ready;
  logic due_valid, due_chacha;
  logic [1:0] due_link;
  logic [FLOW_W-1:0] due_flow;

  always_ff @(posedge clk)
    for (int l = 0; l < LINKS; l++) begin
      for (int m = 0; m < LINKS; m++)
        older[l][m] <= head_age[l] > head_age[m] || (head_age[l] == head_age[m] && l < m);
      lane_ready[l] <= head_due[l] && !busy[l][head_chacha[l]] && cool_done[l] &&
                       engines_free[head_chacha[l]];
    end

  always_ff @(posedge clk) begin
    logic [LINKS-1:0] ready, best;
    for (int l = 0; l < LINKS; l++)
      ready[l] = lane_ready[l] && !settle[l];
    for (int l = 0; l < LINKS; l++) begin
      best[l] = ready[l];
      for (int m = 0; m < LINKS; m++)
        if (m != l && ready[m] && !older[l][m]) best[l] = 1'b0;
    end
    due_valid <= |ready;
    due_link <= '0;
    due_flow <= '0;
    due_chacha <= 1'b0;
    for (int l = 0; l < LINKS; l++)
      if (best[l]) begin
        due_link <= 2'(l);
        due_flow <= head[l][FLOW_W+TIME_W-1 -: FLOW_W];
        due_chacha <= head_chacha[l];
      end
  end

  // Full records, round robin per class, on lanes that are free. One pick
  // serves both classes in turn: the request vector and the pointer belong
  // to one class in even cycles and to the other in odd ones, and ctrl_pick
  // reads its vector and pointer in stages an even number of cycles apart,
  // so every pick is made from one class's vector and pointer alone.
  logic phase;
  logic [LINKS-1:0] open_now;
  logic [GROUPS-1:0][LINKS-1:0] link_open;
  logic [FLOWS-1:0] full_request;
  logic [FW-1:0] full_pick;
  logic [CLASSES-1:0][FW-1:0] pointer;
  logic full_pick_valid;

  always_ff @(posedge clk)
    phase <= !rst && !phase;

  // lanes of the class that the vector holds two cycles on
  always_comb
    for (int l = 0; l < LINKS; l++) open_now[l] = link_ok[l] && !busy[l][phase];

  for (genvar g = 0; g < GROUPS; g++) begin : g_open
    ctrl_dup #(.WIDTH(LINKS)) u_open (.clk(clk), .d(open_now), .q(link_open[g]));
  end

  always_ff @(posedge clk)
    for (int f = 0; f < FLOWS; f++)
      full_request[f] <= full[f] && chacha[f] == !phase &&
                         link_open[f / 16][{link_bit1[f], link_bit0[f]}];

  ctrl_pick #(.N(FLOWS)) u_full_pick (
    .clk        (clk),
    .rst        (rst),
    .request    (full_request),
    .pointer    (pointer[phase]),
    .pick_valid (full_pick_valid),
    .pick       (full_pick)
  );

  // The pick's link is looked up in three steps, the group of sixteen flows
  // in every block of eight groups, then the block and then the flow, and
  // the link is registered before its lane is checked. Each block first
  // gets its own copy of the group's place, to keep the fanout down. A pick
  // leaves ctrl_pick in a cycle of the other parity, and its class goes
  // along with it.
  localparam int BLOCKS = (GROUPS + 7) / 8;

  logic place_valid, block_valid, group_valid, link_valid;
  logic place_chacha, block_chacha, group_chacha, link_chacha;
  logic [FW-1:0] place_pick, block_pick, group_pick, link_pick;
  logic [1:0] found_link;
  logic [BLOCKS-1:0][2:0] place;
  logic [BLOCKS-1:0][15:0] block_bit0, block_bit1;
  logic [15:0] group_bit0, group_bit1;
  logic [128*BLOCKS-1:0] bits0, bits1;
  logic [CLASSES-1:0] pick_ok, full_go;
  logic sent_valid, sent_chacha;
  logic [1:0] sent_link;
  logic prefer_chacha, go_chacha;
  logic [CLASSES-1:0][FW-1:0] pick;
  logic [CLASSES-1:0][1:0] pick_link;

  assign bits0 = $bits(bits0)'(link_bit0);
  assign bits1 = $bits(bits1)'(link_bit1);

  for (genvar b = 0; b < BLOCKS; b++) begin : g_place
    ctrl_dup #(.WIDTH(3)) u_place (.clk(clk), .d(full_pick[6:4]), .q(place[b]));
  end

  always_ff @(posedge clk) begin
    place_valid <= !rst && full_pick_valid;
    place_pick <= full_pick;
    place_chacha <= !phase;
    block_valid <= !rst && place_valid;
    block_pick <= place_pick;
    block_chacha <= place_chacha;
    for (int b = 0; b < BLOCKS; b++) begin
      block_bit0[b] <= bits0[16 * (8 * b + int'(place[b])) +: 16];
      block_bit1[b] <= bits1[16 * (8 * b + int'(place[b])) +: 16];
    end
    group_valid <= !rst && block_valid;
    group_pick <= block_pick;
    group_chacha <= block_chacha;
    group_bit0 <= block_bit0[block_pick[FW-1:7]];
    group_bit1 <= block_bit1[block_pick[FW-1:7]];
    link_valid <= !rst && group_valid;
    link_pick <= group_pick;
    link_chacha <= group_chacha;
    found_link <= {group_bit1[group_pick[3:0]], group_bit0[group_pick[3:0]]};

    // Each class keeps its last pick for two cycles, with its lane and link
    // checked when it is taken. A dispatch of the pick's link in between
    // clears it, unless a new pick replaces it, or it could go before its
    // lane shows busy or its link settling.
    pick[link_chacha] <= link_pick;
    pick_link[link_chacha] <= found_link;
    for (int c = 0; c < CLASSES; c++)
      if (rst)
        pick_ok[c] <= 1'b0;
      else if (link_chacha == 1'(c))
        pick_ok[c] <= link_valid && !busy[found_link][c] && full_done[found_link][c] &&
                      !settle[found_link];
      else if (sent_valid && sent_link == pick_link[c])
        pick_ok[c] <= 1'b0;
  end

  // A full pick may go when its class has a free engine. When both classes
  // may go, they take turns.
  always_comb begin
    for (int c = 0; c < CLASSES; c++)
      full_go[c] = pick_ok[c] && engines_free[c];
    go_chacha = full_go[1] && (!full_go[0] || prefer_chacha);
  end

  // The pipeline keeps the order of a link's dispatches, so a finished one
  // belongs to the older of the link's two lanes. The order is kept from
  // each dispatch registered once. The byte quantum of a turn is counted a
  // cycle after the outcome.
  logic done_chacha;
  logic turn_valid, turn_commit, turn_refused, turn_chacha;
  logic [FLOW_W-1:0] turn_done_flow;
  logic [CLASSES-1:0][FLOW_W-1:0] turn_flow;
  logic [CLASSES-1:0][13:0] turn_bytes, turn_sum;

  assign done_chacha = first_chacha[done_link];

  always_ff @(posedge clk) begin
    sent_valid <= !rst && !disp_valid && (due_valid || full_go != 0);
    sent_chacha <= due_valid ? due_chacha : go_chacha;
    sent_link <= due_valid ? due_link : pick_link[go_chacha];
  end

  // the older lane of each link
  always_ff @(posedge clk)
    for (int l = 0; l < LINKS; l++) begin
      logic done;
      done = done_valid && done_link == 2'(l);
      if (sent_valid && sent_link == 2'(l))
        first_chacha[l] <= (busy[l][!sent_chacha] && !done) ? first_chacha[l] : sent_chacha;
      else if (done)
        first_chacha[l] <= !first_chacha[l];
    end

  always_ff @(posedge clk) begin
    turn_valid <= !rst && done_valid && !done_due;
    turn_chacha <= done_chacha;
    turn_commit <= done_commit;
    turn_refused <= !done_commit && !done_egress;
    turn_done_flow <= done_flow;
    for (int c = 0; c < CLASSES; c++)
      turn_sum[c] <= (done_flow == turn_flow[c]) ? turn_bytes[c] + 14'(done_bytes) :
                                                   14'(done_bytes);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= '0;
      settle <= '0;
      disp_valid <= 1'b0;
      cool <= '0;
      full_cool <= '0;
      cool_done <= '1;
      full_done <= '1;
      pointer <= '0;
      turn_bytes <= '0;
      turn_flow <= '0;
      need <= '0;
      need_due <= '0;
      prefer_chacha <= 1'b0;
    end else begin
      for (int l = 0; l < LINKS; l++) begin
        if (cool[l] != 0) cool[l] <= cool[l] - 1'b1;
        cool_done[l] <= cool[l] <= 3'd1;
        for (int c = 0; c < CLASSES; c++) begin
          if (full_cool[l][c] != 0) full_cool[l][c] <= full_cool[l][c] - 1'b1;
          full_done[l][c] <= full_cool[l][c] <= 5'd1;
        end
      end

      if (disp_valid && disp_ready)
        disp_valid <= 1'b0;

      if (pass_valid)
        settle[pass_link] <= 1'b0;

      // The due choice and the full picks see the lane bits a cycle late.
      // That is enough, because an issue holds disp_valid for at least one
      // cycle, in which nothing else is issued.
      if (!disp_valid) begin
        if (due_valid) begin
          busy[due_link][due_chacha] <= 1'b1;
          settle[due_link] <= 1'b1;
          disp_valid <= 1'b1;
          disp_flow <= due_flow;
          disp_link <= due_link;
          disp_due <= 1'b1;
        end else if (full_go != 0) begin
          busy[pick_link[go_chacha]][go_chacha] <= 1'b1;
          settle[pick_link[go_chacha]] <= 1'b1;
          prefer_chacha <= !go_chacha;
          disp_valid <= 1'b1;
          disp_flow <= FLOW_W'(pick[go_chacha]);
          disp_link <= pick_link[go_chacha];
          disp_due <= 1'b0;
        end
      end

      // After a due dispatch, the link's due head lags the FIFO by up to
      // four cycles once popped, and after a full dispatch the full picks of
      // its lane lag the bitmap by FULL_LAG. A full pick that went stale
      // behind a due dispatch is refused in the pipeline.
      if (done_valid) begin
        busy[done_link][done_chacha] <= 1'b0;
        if (!done_due) begin
          full_cool[done_link][done_chacha] <= FULL_LAG;
          full_done[done_link][done_chacha] <= 1'b0;
        end
        // A due flow that stays at the head may go again at once.
        if (done_due && (done_leave || !done_commit)) begin
          cool[done_link] <= 3'd4;
          cool_done[done_link] <= 1'b0;
        end
        if (done_commit) need[done_link] <= '0;
        else if (done_egress) need[done_link] <= done_bytes;
        if (done_due && done_commit) need_due[done_link] <= '0;
        else if (done_due && done_egress) need_due[done_link] <= done_bytes;
      end

      if (turn_valid) begin
        if (turn_commit) begin
          turn_flow[turn_chacha] <= turn_done_flow;
          if (turn_sum[turn_chacha] >= 14'(TURN_BYTES)) begin
            turn_bytes[turn_chacha] <= '0;
            pointer[turn_chacha] <= FW'(turn_done_flow) + 1'b1;
          end else begin
            turn_bytes[turn_chacha] <= turn_sum[turn_chacha];
            pointer[turn_chacha] <= FW'(turn_done_flow);
          end
        end else if (turn_refused) begin
          pointer[turn_chacha] <= FW'(turn_done_flow) + 1'b1;
        end
      end
    end
  end

endmodule
