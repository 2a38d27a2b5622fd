// Credit scheduler. Due order is one FIFO per link of flows in the order
// their bytes became sealable; the head is due T_FLUSH after it was pushed,
// or at once while the link runs low on unsent bytes. Full records are
// served round robin from a bitmap with a byte quantum per turn. Each link
// has at most one dispatch in the flow-state pipeline, so up to three are in
// flight, and the pipeline checks each against the row, so a pick that went
// stale only costs a slot. The pipeline also decides when a due flow leaves
// its FIFO, which keeps the per-flow state here down to the full bitmap and
// the link of each flow.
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

  // an engine can take a job
  input  logic engines_free,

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
  input  logic              done_yield,       // the other engine class had a free engine
  input  logic              done_leave,       // the due flow left its link's due order
  input  logic [12:0]       done_bytes        // chunk bytes, taken or wanted
);

  localparam int FW = $clog2(FLOWS);
  localparam int ENTRY_W = FLOW_W + TIME_W;

  // The pick lags the full bitmap by this many cycles after a dispatch's
  // outcome: the three stages by which the row summary follows it, the
  // registered summary, the decoded write, the request vector, seven
  // stages of ctrl_pick and five of the link look-up.
  localparam logic [4:0] FULL_LAG = 5'd18;

  // row summaries, registered once more on their way in
  logic              row_valid, row_full, row_push;
  logic [FLOW_W-1:0] row_flow;
  logic [1:0]        row_link;
  logic [RING_W:0]   row_contrib, row_old;

  always_ff @(posedge clk) begin
    row_valid <= !rst && upd_valid && 32'(upd_flow) < FLOWS;
    row_flow <= upd_flow;
    row_link <= upd_link;
    row_full <= upd_full;
    row_push <= upd_push;
    row_contrib <= upd_contrib;
    row_old <= upd_old;
  end

  // Full records and the link of every flow. The write is decoded a cycle
  // ahead into a group of sixteen flows and a place in the group, and each
  // group gets its own copy of the data, to keep the fanout down.
  localparam int GROUPS = (FLOWS + 15) / 16;

  logic [FLOWS-1:0] full, link_bit0, link_bit1;
  logic [GROUPS-1:0] write_group;
  logic [15:0] write_place;
  logic [GROUPS-1:0][2:0] write_data;

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++)
      write_group[g] <= row_valid && int'(row_flow[FLOW_W-1:4]) == g;
    for (int i = 0; i < 16; i++)
      write_place[i] <= row_flow[3:0] == 4'(i);
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_write
    ctrl_dup #(.WIDTH(3)) u_data (.clk(clk), .d({row_full, row_link}), .q(write_data[g]));
  end

  always_ff @(posedge clk)
    for (int f = 0; f < FLOWS; f++)
      if (rst) begin
        full[f] <= 1'b0;
      end else if (write_group[f / 16] && write_place[f % 16]) begin
        full[f] <= write_data[f / 16][2];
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
  logic [LINKS-1:0] head_valid, pop, push, head_due, age_due, unsent_low;
  logic [LINKS-1:0][ENTRY_W-1:0] head;
  logic [LINKS-1:0][TIME_W-1:0] head_age;

  for (genvar l = 0; l < LINKS; l++) begin : g_due
    assign push[l] = row_valid && row_push && row_link == 2'(l);
    assign pop[l] = done_valid && done_leave && done_due && done_link == 2'(l);

    ctrl_fifo #(.WIDTH(ENTRY_W), .DEPTH(FLOWS)) u_due (
      .clk        (clk),
      .rst        (rst),
      .push       (push[l]),
      .push_data  ({row_flow, now}),
      .pop        (pop[l]),
      .head_valid (head_valid[l]),
      .head       (head[l])
    );

    // The age is registered first, so a head turns due a cycle late. A
    // new head is judged only once its own age has gone through.
    logic [1:0] held_for;
    always_ff @(posedge clk) begin
      held_for <= {held_for[0], head_valid[l] && !pop[l]};
      head_age[l] <= now - head[l][TIME_W-1:0];
      age_due[l] <= head_age[l] >= TIME_W'(t_flush);
      unsent_low[l] <= {1'b0, eg_unsent[l]} < cut_low;
      head_due[l] <= head_valid[l] && !pop[l] && held_for == 2'b11 && due_ok[l] &&
                     (age_due[l] || unsent_low[l]);
    end
  end

  // earliest due head of a link with no dispatch in flight. The ages are
  // ordered pairwise a cycle ahead.
  logic [LINKS-1:0] busy, cool_done, full_done, took_due;
  logic [LINKS-1:0][2:0] cool;
  logic [LINKS-1:0][4:0] full_cool;
  logic [LINKS-1:0][LINKS-1:0] older;
  logic due_valid;
  logic [1:0] due_link;
  logic [FLOW_W-1:0] due_flow;

  always_ff @(posedge clk)
    for (int l = 0; l < LINKS; l++)
      for (int m = 0; m < LINKS; m++)
        older[l][m] <= head_age[l] > head_age[m] || (head_age[l] == head_age[m] && l < m);

  always_ff @(posedge clk) begin
    logic [LINKS-1:0] ready, best;
    for (int l = 0; l < LINKS; l++)
      ready[l] = head_due[l] && !busy[l] && cool_done[l];
    for (int l = 0; l < LINKS; l++) begin
      best[l] = ready[l];
      for (int m = 0; m < LINKS; m++)
        if (m != l && ready[m] && !older[l][m]) best[l] = 1'b0;
    end
    due_valid <= |ready;
    due_link <= '0;
    due_flow <= '0;
    for (int l = 0; l < LINKS; l++)
      if (best[l]) begin
        due_link <= 2'(l);
        due_flow <= head[l][ENTRY_W-1 -: FLOW_W];
      end
  end

  // full records, round robin, on links that are free
  logic [FLOWS-1:0] full_request;
  logic [FW-1:0] pointer, full_pick;
  logic full_pick_valid;
  logic [GROUPS-1:0][LINKS-1:0] link_open;

  for (genvar g = 0; g < GROUPS; g++) begin : g_open
    ctrl_dup #(.WIDTH(LINKS)) u_open (.clk(clk), .d(link_ok & ~busy), .q(link_open[g]));
  end

  always_ff @(posedge clk)
    for (int f = 0; f < FLOWS; f++)
      full_request[f] <= full[f] && link_open[f / 16][{link_bit1[f], link_bit0[f]}];

  ctrl_pick #(.N(FLOWS)) u_full_pick (
    .clk        (clk),
    .rst        (rst),
    .request    (full_request),
    .pointer    (pointer),
    .pick_valid (full_pick_valid),
    .pick       (full_pick)
  );

  // The pick's link is looked up in three steps, the group of sixteen flows
  // in every block of eight groups, then the block and then the flow, and
  // the link is registered before its busy bit is checked. Each block first
  // gets its own copy of the group's place, to keep the fanout down.
  localparam int BLOCKS = (GROUPS + 7) / 8;

  logic place_valid, block_valid, group_valid, link_valid, pick_ok, pick_skip;
  logic [LINKS-1:0] parked;
  logic [FW-1:0] pick, place_pick, block_pick, group_pick, link_pick;
  logic [1:0] pick_link, found_link;
  logic [BLOCKS-1:0][2:0] place;
  logic [BLOCKS-1:0][15:0] block_bit0, block_bit1;
  logic [15:0] group_bit0, group_bit1;
  logic [128*BLOCKS-1:0] bits0, bits1;

  assign bits0 = $bits(bits0)'(link_bit0);
  assign bits1 = $bits(bits1)'(link_bit1);

  for (genvar b = 0; b < BLOCKS; b++) begin : g_place
    ctrl_dup #(.WIDTH(3)) u_place (.clk(clk), .d(full_pick[6:4]), .q(place[b]));
  end

  always_ff @(posedge clk) begin
    place_valid <= !rst && full_pick_valid;
    place_pick <= full_pick;
    block_valid <= !rst && place_valid;
    block_pick <= place_pick;
    for (int b = 0; b < BLOCKS; b++) begin
      block_bit0[b] <= bits0[16 * (8 * b + int'(place[b])) +: 16];
      block_bit1[b] <= bits1[16 * (8 * b + int'(place[b])) +: 16];
    end
    group_valid <= !rst && block_valid;
    group_pick <= block_pick;
    group_bit0 <= block_bit0[block_pick[FW-1:7]];
    group_bit1 <= block_bit1[block_pick[FW-1:7]];
    link_valid <= !rst && group_valid;
    link_pick <= group_pick;
    found_link <= {group_bit1[group_pick[3:0]], group_bit0[group_pick[3:0]]};
    pick <= link_pick;
    pick_link <= found_link;
    pick_ok <= !rst && link_valid && !busy[found_link] && full_done[found_link];
    pick_skip <= !rst && link_valid && (busy[found_link] || !full_done[found_link]);
  end

  // A full pick whose link is busy or cooling waits in that link's parked
  // register, and the pointer moves past it, so one busy link cannot hold
  // up the full records of the others. The parked pick that may go is
  // chosen a cycle ahead, like the other two.
  logic [LINKS-1:0][FLOW_W-1:0] parked_flow;
  logic park_any, park_after_due;
  logic [1:0] park_link;

  always_ff @(posedge clk) begin
    logic [LINKS-1:0] ready;
    ready = parked & ~busy & full_done;
    park_any <= !rst && ready != 0;
    park_link <= '0;
    park_after_due <= 1'b0;
    for (int l = LINKS - 1; l >= 0; l--)
      if (ready[l]) begin
        park_link <= 2'(l);
        park_after_due <= took_due[l];
      end
  end

  // The byte quantum of a turn is counted a cycle after the outcome.
  logic turn_valid, turn_commit, turn_refused, turn_yield;
  logic [FLOW_W-1:0] turn_flow, turn_done_flow;
  logic [13:0] turn_bytes, turn_sum;

  always_ff @(posedge clk) begin
    turn_valid <= !rst && done_valid && !done_due;
    turn_commit <= done_commit;
    turn_yield <= done_yield;
    turn_refused <= !done_commit && !done_egress;
    turn_done_flow <= done_flow;
    turn_sum <= (done_flow == turn_flow) ? turn_bytes + 14'(done_bytes) : 14'(done_bytes);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= '0;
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
      took_due <= '0;
      parked <= '0;
    end else begin
      for (int l = 0; l < LINKS; l++) begin
        if (cool[l] != 0) cool[l] <= cool[l] - 1'b1;
        if (full_cool[l] != 0) full_cool[l] <= full_cool[l] - 1'b1;
        cool_done[l] <= cool[l] <= 3'd1;
        full_done[l] <= full_cool[l] <= 5'd1;
      end

      if (disp_valid && disp_ready)
        disp_valid <= 1'b0;

      if (pick_skip && !parked[pick_link]) begin
        parked[pick_link] <= 1'b1;
        parked_flow[pick_link] <= FLOW_W'(pick);
      end

      // Due records go first, but a link whose last dispatch was due lets
      // its parked full record go next, so a run of small due records
      // cannot keep the other engine class idle. The choices see the busy
      // bits a cycle late. That is enough, because an issue holds
      // disp_valid for at least one cycle, in which nothing else is issued.
      if (!disp_valid && engines_free) begin
        if (park_any && (park_after_due || !due_valid)) begin
          busy[park_link] <= 1'b1;
          took_due[park_link] <= 1'b0;
          parked[park_link] <= 1'b0;
          disp_valid <= 1'b1;
          disp_flow <= parked_flow[park_link];
          disp_link <= park_link;
          disp_due <= 1'b0;
        end else if (due_valid) begin
          busy[due_link] <= 1'b1;
          took_due[due_link] <= 1'b1;
          disp_valid <= 1'b1;
          disp_flow <= due_flow;
          disp_link <= due_link;
          disp_due <= 1'b1;
        end else if (pick_ok) begin
          busy[pick_link] <= 1'b1;
          took_due[pick_link] <= 1'b0;
          disp_valid <= 1'b1;
          disp_flow <= FLOW_W'(pick);
          disp_link <= pick_link;
          disp_due <= 1'b0;
        end
      end

      // After a dispatch of a link, its due head lags the FIFO by up to
      // four cycles once popped, and after a full dispatch its full picks
      // lag the bitmap by FULL_LAG. A full pick that went stale behind a
      // due dispatch is refused in the pipeline.
      if (done_valid) begin
        busy[done_link] <= 1'b0;
        if (!done_due) begin
          full_cool[done_link] <= FULL_LAG;
          full_done[done_link] <= 1'b0;
        end
        // A due flow that stays at the head may go again at once.
        if (done_leave || !done_commit) begin
          cool[done_link] <= 3'd4;
          cool_done[done_link] <= 1'b0;
        end
        if (done_commit) need[done_link] <= '0;
        else if (done_egress) need[done_link] <= done_bytes;
        if (done_due && done_commit) need_due[done_link] <= '0;
        else if (done_due && done_egress) need_due[done_link] <= done_bytes;
      end

      // A skipped pick moves the pointer on. A flow in its turn gets it
      // back from its own dispatch below.
      if (pick_skip)
        pointer <= FW'(pick) + 1'b1;

      if (turn_valid) begin
        if (turn_commit) begin
          turn_flow <= turn_done_flow;
          // A turn also ends after one record while the other engine class
          // has a free engine, so a long turn of one class cannot leave the
          // other idle beside its full records.
          if (turn_sum >= 14'(TURN_BYTES) || turn_yield) begin
            turn_bytes <= '0;
            pointer <= FW'(turn_done_flow) + 1'b1;
          end else begin
            turn_bytes <= turn_sum;
            pointer <= FW'(turn_done_flow);
          end
        end else if (turn_refused) begin
          pointer <= FW'(turn_done_flow) + 1'b1;
        end
      end
    end
  end

endmodule
