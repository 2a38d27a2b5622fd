// Credit scheduler. The due order of a link is two FIFOs split by the flow
// number's lowest bit. An entry stands for one segment of a flow's staged
// bytes and carries the arrival stamp of the segment's first byte, so each
// FIFO is in arrival order; a head is due T_FLUSH after its stamp, or at
// once while the link runs low on unsent bytes. Full records are served
// round robin per engine class from a bitmap, with a byte quantum per turn.
// Each link has a lane per engine class, which may have a full dispatch and
// a due dispatch from each FIFO in the flow-state pipeline, so an idle class
// never waits behind the other class's records. The pipeline checks each
// dispatch against the row and the engines, so a stale pick only costs its
// lane a loop, and it decides when an entry leaves its FIFO.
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
  input  logic              upd_push,       // an entry of the flow joins its link's due order
  input  logic              upd_stamped,    // a SPAN_END with its arrival stamp
  input  logic [TIME_W-1:0] upd_stamp,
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
  output logic [LINKS-1:0][1:0]      spare_ok,  // per link and flow parity, room for a segment's entry
  output logic [1:0]                 rotate,    // per class, a due entry leaves after a record

  // a dispatch has entered stage 1 of the pipeline
  input  logic              pass_valid,
  input  logic [1:0]        pass_link,

  // dispatch request and its outcome from the write stage
  output logic              disp_valid,
  input  logic              disp_ready,
  output logic [FLOW_W-1:0] disp_flow,
  output logic [1:0]        disp_link,
  output logic              disp_due,
  output logic              disp_chacha,
  input  logic [LINKS-1:0][1:0] early_lane,  // a full dispatch's outcome at stage 6, by lane
  input  logic              refuse_valid,     // a dispatch with a record found no engine
  input  logic              refuse_chacha,
  input  logic              done_valid,
  input  logic [FLOW_W-1:0] done_flow,
  input  logic [1:0]        done_link,
  input  logic              done_due,
  input  logic              done_chacha,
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
  // five of the link look-up. A flow cools a cycle more than that.
  localparam logic [4:0] FULL_LAG = 5'd20;

  // row summaries, registered once more on their way in
  logic              row_valid, row_full, row_push, row_chacha, row_stamped;
  logic [FLOW_W-1:0] row_flow;
  logic [1:0]        row_link;
  logic [RING_W:0]   row_contrib, row_old;
  logic [TIME_W-1:0] row_stamp;

  always_ff @(posedge clk) begin
    row_valid <= !rst && upd_valid && 32'(upd_flow) < FLOWS;
    row_flow <= upd_flow;
    row_link <= upd_link;
    row_full <= upd_full;
    row_chacha <= upd_chacha;
    row_push <= upd_push;
    row_stamped <= upd_stamped;
    row_stamp <= upd_stamp;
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

  // A reset writes zeros into every flow's bits, a cycle behind the
  // scheduler's reset, rather than clearing the full bits through their
  // set/reset. Each flow's four bits then share one clock enable and no
  // set/reset, so they pack two to a slice. A flow's class and link only
  // count while it is full.
  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++)
      write_group[g] <= rst || row_valid && int'(row_flow[FLOW_W-1:4]) == g;
    for (int i = 0; i < 16; i++)
      write_place[i] <= rst || row_flow[3:0] == 4'(i);
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_write
    ctrl_dup #(.WIDTH(4)) u_data (.clk(clk), .d(rst ? 4'd0 : {row_chacha, row_full, row_link}),
      .q(write_data[g]));
  end

  always_ff @(posedge clk)
    for (int f = 0; f < FLOWS; f++)
      if (write_group[f / 16] && write_place[f % 16]) begin
        full[f]      <= write_data[f / 16][2];
        chacha[f]    <= write_data[f / 16][3];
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

  // Due orders, two per link, split by the lowest bit of the flow number.
  // Each has its own due dispatch in flight, so a link keeps two of its
  // oldest segments in the pipeline at once. A flow has at most one entry
  // that it pushed with none left, so those take (FLOWS + 1) / 2 places,
  // and the rest of a block's depth is for the further segments of flows
  // that have an entry.
  localparam int HALVES = 2;
  localparam int ORDERS = LINKS * HALVES;
  localparam int FIRSTS = (FLOWS + 1) / 2;
  localparam int DUE_DEPTH = 2 ** $clog2(FIRSTS + 1);
  localparam int DUE_AW = $clog2(DUE_DEPTH);
  // pushes that stage 11 may have decided and not yet made, with margin
  localparam int SPARE_SLACK = 16;

  logic [ORDERS-1:0] head_valid, pop, push, head_due, due_next, age_due, head_chacha;
  logic [ORDERS-1:0][FLOW_W-1:0] head_flow;
  logic [ORDERS-1:0][ENTRY_W-1:0] head;
  logic [ORDERS-1:0][TIME_W-1:0] head_age;
  logic [LINKS-1:0] unsent_low;

  always_ff @(posedge clk)
    for (int l = 0; l < LINKS; l++)
      unsent_low[l] <= {1'b0, eg_unsent[l]} < cut_low;

  // A link's spans reach us in the order of their stamps, so the entries
  // that they push are sorted. Any other entry takes the stamp of the
  // link's last span, which keeps each FIFO sorted without a compare.
  logic [LINKS-1:0][TIME_W-1:0] last_stamp;
  logic [TIME_W-1:0] push_time;

  assign push_time = row_stamped ? row_stamp : last_stamp[row_link];

  always_ff @(posedge clk)
    for (int l = 0; l < LINKS; l++)
      if (rst)
        last_stamp[l] <= '0;
      else if (row_valid && row_stamped && row_link == 2'(l))
        last_stamp[l] <= row_stamp;

  for (genvar o = 0; o < ORDERS; o++) begin : g_due
    localparam int L = o / HALVES;
    localparam logic H = 1'(o % HALVES);
    logic [DUE_AW:0] used;

    assign push[o] = row_valid && row_push && row_link == 2'(L) && row_flow[0] == H;
    assign pop[o] = done_valid && done_leave && done_due && done_link == 2'(L) &&
                    done_flow[0] == H;

    ctrl_fifo #(.WIDTH(ENTRY_W), .DEPTH(DUE_DEPTH)) u_due (
      .clk        (clk),
      .rst        (rst),
      .push       (push[o]),
      .push_data  ({row_chacha, row_flow, push_time}),
      .pop        (pop[o]),
      .head_valid (head_valid[o]),
      .head       (head[o]),
      .used       (used)
    );

    always_ff @(posedge clk)
      spare_ok[L][H] <= !rst && 32'(used) < DUE_DEPTH - FIRSTS - SPARE_SLACK;

    // The age, the class and the flow are registered first, so a head
    // turns due a cycle late. A new head is judged only once its own age has
    // gone through.
    logic [1:0] held_for;
    assign due_next[o] = head_valid[o] && held_for == 2'b11 && due_ok[L] &&
                         (age_due[o] || unsent_low[L]);

    always_ff @(posedge clk) begin
      held_for <= {held_for[0], head_valid[o] && !pop[o]};
      head_chacha[o] <= head[o][ENTRY_W-1];
      head_flow[o] <= head[o][FLOW_W+TIME_W-1 -: FLOW_W];
      head_age[o] <= now - head[o][TIME_W-1:0];
      age_due[o] <= head_age[o] >= TIME_W'(t_flush);
      head_due[o] <= due_next[o] && !pop[o];
    end
  end

  // Lanes, one per link and engine class. A lane has at most one full
  // dispatch and one due dispatch of each due order in the pipeline, all of
  // different flows. A link takes no new dispatch until its last one has
  // entered stage 1, so every dispatch reads the link's egress room and
  // ring offset after the reservation of the one before.
  logic [ORDERS-1:0][CLASSES-1:0] due_busy;
  logic [LINKS-1:0][CLASSES-1:0] full_busy;
  logic [ORDERS-1:0][CLASSES-1:0][FLOW_W-1:0] due_flight;
  logic [LINKS-1:0][CLASSES-1:0][FLOW_W-1:0] full_flight;
  logic [LINKS-1:0] settle;
  logic [ORDERS-1:0][2:0] cool;

  // The full bitmap shows a full dispatch's outcome FULL_LAG cycles after
  // stage 12, so until then a pick of that flow may be stale. A lane keeps
  // the flows of its last three full dispatches and how long each stays
  // cooling. The other flows of the lane may go at once. After a due
  // dispatch a stale pick is refused in the pipeline.
  localparam int HISTORY = 3;
  localparam int TRACKED = HISTORY + HALVES + 1;
  localparam logic [4:0] FULL_COOL = FULL_LAG + 5'd6;

  logic [LINKS-1:0][CLASSES-1:0][HISTORY-1:0][FLOW_W-1:0] recent_flow;
  logic [LINKS-1:0][CLASSES-1:0][HISTORY-1:0][4:0] recent_cool;
  logic [LINKS-1:0][CLASSES-1:0][HISTORY-1:0] recent_hot;

  // Earliest due head whose lane has no due dispatch in flight. A head
  // whose flow is in a full dispatch still in the pipeline waits for it, so
  // it never stalls the holding queue.
  //
  // All but the links' settling is judged a cycle ahead (quiet), from the
  // values that the head's bits take next, so the pick is one select over
  // registers. A lane that a due dispatch takes is not in quiet until a
  // cycle later, which its link's settling covers, because that starts on
  // the same edge and lasts longer.
  logic [ORDERS-1:0][ORDERS-1:0] older;
  logic [ORDERS-1:0] in_pipe, quiet, quiet_next, due_one;
  logic due_valid, due_chacha;
  logic [1:0] due_link;
  logic [2:0] due_order;
  logic [FLOW_W-1:0] due_flow;

  // The compare with the lane's flows is made two cycles before the pick,
  // against a cooling count one higher. A flow that enters a full dispatch
  // meanwhile does so on the head's own link, which then settles for longer
  // than that.
  // The head's class selects the lane's registers before the compare, so
  // each bit's select and compare share one LUT. Comparing both classes and
  // picking one at the end put six LUTs behind head_flow.
  always_ff @(posedge clk)
    for (int o = 0; o < ORDERS; o++) begin
      int l;
      logic c;
      l = o / HALVES;
      c = head_chacha[o];
      in_pipe[o] <= (full_busy[l][c] && head_flow[o] == full_flight[l][c]) ||
                    (recent_cool[l][c][0] > FULL_LAG + 5'd1 && head_flow[o] == recent_flow[l][c][0]);
    end

  // A pop always starts the head's cooling, so due_next can leave it out.
  always_comb
    for (int o = 0; o < ORDERS; o++) begin
      logic ended, cooled, free;
      ended = done_valid && done_due && done_link == 2'(o / HALVES) &&
              done_flow[0] == 1'(o % HALVES);
      cooled = cool[o] <= 3'd1 && !(ended && (done_leave || !done_commit));
      free = !due_busy[o][head_chacha[o]] || (ended && done_chacha == head_chacha[o]);
      quiet_next[o] = due_next[o] && cooled && free && !in_pipe[o];
    end

  // Each pair of heads is compared once, and a tie goes to the lower order.
  always_ff @(posedge clk) begin
    for (int o = 0; o < ORDERS; o++)
      for (int m = o + 1; m < ORDERS; m++) begin
        older[o][m] <= head_age[o] >= head_age[m];
        older[m][o] <= head_age[o] < head_age[m];
      end
    if (rst)
      quiet <= '0;
    else
      quiet <= quiet_next;
  end

  // The choice is registered one-hot, and the head's flow and class are
  // read through it in the cycle after. The head cannot move in between,
  // because a quiet head was not popped in the cycle before.
  always_ff @(posedge clk) begin
    logic [ORDERS-1:0] ready, best;
    for (int o = 0; o < ORDERS; o++)
      ready[o] = quiet[o] && !settle[o / HALVES];
    for (int o = 0; o < ORDERS; o++) begin
      best[o] = ready[o];
      for (int m = 0; m < ORDERS; m++)
        if (m != o && ready[m] && !older[o][m]) best[o] = 1'b0;
    end
    due_valid <= |ready;
    due_one <= best;
    due_link <= {best[5] || best[4], best[3] || best[2]};
    due_order <= {best[5] || best[4], best[3] || best[2], best[5] || best[3] || best[1]};
  end

  always_comb begin
    due_flow = '0;
    due_chacha = 1'b0;
    for (int o = 0; o < ORDERS; o++) begin
      due_flow |= due_one[o] ? head_flow[o] : '0;
      due_chacha |= due_one[o] && head_chacha[o];
    end
  end

  // A class is saturated while its dispatches have lately found no free
  // engine. Its full picks then wait while one of its due heads is due, and
  // a due entry leaves its FIFO after each record. A flow with later
  // segments already has their entries in place, and one with none joins
  // at the back. Its engines then seal the records of every link about
  // oldest first, which the round robin and a head that stays until its
  // segment is sent do not. Any refusal restarts the count, and an idle
  // class ends it within 63 cycles.
  localparam logic [5:0] SATURATED = 6'd63;

  logic [CLASSES-1:0][5:0] saturated;
  logic [CLASSES-1:0] due_waiting, hold_full;

  always_ff @(posedge clk)
    for (int c = 0; c < CLASSES; c++) begin
      logic waiting;
      waiting = 1'b0;
      for (int o = 0; o < ORDERS; o++)
        waiting = waiting || head_due[o] && head_chacha[o] == 1'(c);
      due_waiting[c] <= waiting;
      if (rst)
        saturated[c] <= '0;
      else if (refuse_valid && refuse_chacha == 1'(c))
        saturated[c] <= SATURATED;
      else if (saturated[c] != 0)
        saturated[c] <= saturated[c] - 1'b1;
      hold_full[c] <= !rst && saturated[c] != 0 && due_waiting[c];
      rotate[c] <= !rst && saturated[c] != 0;
    end

  // Full records, round robin per class, on lanes that are free. One pick
  // serves both classes in turn: the request vector and the pointer belong
  // to one class in even cycles and to the other in odd ones, and ctrl_pick
  // reads its vector and pointer in stages an even number of cycles apart,
  // so every pick is made from one class's vector and pointer alone.
  //
  // The lane gate's terms are copied into registers beside each group of
  // the full pick and the gate is formed there, a cycle after the terms, as
  // a register of the gate would have been. The groups spread over rows 25
  // to 88 of the device, and a gate formed centrally crossed it behind two
  // LUTs (link_ok into group 29, -0.31 ns on SKU A 0a57404 seed 2); now
  // only wires cross it. Each group reads its own copy of the phase.
  localparam int OPEN_COPIES = 8;
  localparam int OPEN_SPAN = (GROUPS + OPEN_COPIES - 1) / OPEN_COPIES;

  logic phase;
  logic [OPEN_COPIES-1:0] phase_copy;
  logic [GROUPS-1:0][LINKS-1:0] link_open, ok_near;
  logic [GROUPS-1:0][LINKS-1:0][CLASSES-1:0] busy_near;
  logic [GROUPS-1:0][CLASSES-1:0] hold_near;
  logic [GROUPS-1:0] phase_near;
  logic [FLOWS-1:0] full_request;
  logic [FW-1:0] full_pick;
  logic [CLASSES-1:0][FW-1:0] pointer;
  logic full_pick_valid;

  always_ff @(posedge clk)
    phase <= !rst && !phase;

  ctrl_dup #(.WIDTH(OPEN_COPIES)) u_phase (.clk(clk), .d({OPEN_COPIES{!rst && !phase}}),
                                           .q(phase_copy));

  // lanes of the class that the vector holds two cycles on
  for (genvar g = 0; g < GROUPS; g++) begin : g_open
    ctrl_dup #(.WIDTH(LINKS * (CLASSES + 1) + CLASSES + 1)) u_open (.clk(clk),
      .d({link_ok, full_busy, hold_full, phase_copy[g / OPEN_SPAN]}),
      .q({ok_near[g], busy_near[g], hold_near[g], phase_near[g]}));

    always_comb
      for (int l = 0; l < LINKS; l++)
        link_open[g][l] = ok_near[g][l] && !busy_near[g][l][phase_near[g]] && !hold_near[g][phase_near[g]];
  end

`ifndef SYNTHESIS
  // the gate as a register of the gate formed centrally would hold it
  logic [LINKS-1:0] open_central [GROUPS];

  always_ff @(posedge clk)
    for (int g = 0; g < GROUPS; g++) begin
      for (int l = 0; l < LINKS; l++)
        open_central[g][l] <= link_ok[l] && !full_busy[l][phase_copy[g / OPEN_SPAN]] &&
                              !hold_full[phase_copy[g / OPEN_SPAN]];
      if (!rst && $past(!rst) && link_open[g] != open_central[g])
        $error("ctrl_sched: lane gate of group %0d is %b, formed centrally %b", g, link_open[g], open_central[g]);
    end
`endif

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
  logic [CLASSES-1:0] pick_ok, pick_skip;
  logic [LINKS-1:0][CLASSES-1:0] group_hit, link_hit;
  logic [LINKS-1:0][CLASSES-1:0][TRACKED-1:0] block_low, block_high;
  logic [LINKS-1:0][FW-1:0] place_copy;
  logic sent_valid;
  logic [1:0] sent_link;
  logic prefer_chacha, go_chacha;
  logic [CLASSES-1:0][FW-1:0] pick;
  logic [CLASSES-1:0][1:0] pick_link;

  assign bits0 = $bits(bits0)'(link_bit0);
  assign bits1 = $bits(bits1)'(link_bit1);

  for (genvar b = 0; b < BLOCKS; b++) begin : g_place
    ctrl_dup #(.WIDTH(3)) u_place (.clk(clk), .d(full_pick[6:4]), .q(place[b]));
  end

  // The pick is compared with every flow that a lane tracks in two halves
  // over two stages, from a copy of the pick per link.
  for (genvar l = 0; l < LINKS; l++) begin : g_copy
    ctrl_dup #(.WIDTH(FW)) u_copy (.clk(clk), .d(full_pick), .q(place_copy[l]));
  end

  // tracked flows of each lane
  logic [LINKS-1:0][CLASSES-1:0][TRACKED-1:0][FLOW_W-1:0] lane_flows;
  logic [LINKS-1:0][CLASSES-1:0][TRACKED-1:0] lane_live;

  always_comb
    for (int l = 0; l < LINKS; l++)
      for (int c = 0; c < CLASSES; c++) begin
        lane_flows[l][c] = {recent_flow[l][c], due_flight[HALVES * l + 1][c],
                            due_flight[HALVES * l][c], full_flight[l][c]};
        lane_live[l][c] = {recent_hot[l][c], due_busy[HALVES * l + 1][c], due_busy[HALVES * l][c],
                           full_busy[l][c]};
      end

  always_ff @(posedge clk)
    for (int l = 0; l < LINKS; l++)
      for (int c = 0; c < CLASSES; c++) begin
        for (int e = 0; e < TRACKED; e++) begin
          block_low[l][c][e] <= lane_live[l][c][e] && lane_flows[l][c][e][4:0] == place_copy[l][4:0];
          block_high[l][c][e] <= FLOW_W'(place_copy[l]) >> 5 == lane_flows[l][c][e] >> 5;
        end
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
    for (int l = 0; l < LINKS; l++)
      for (int c = 0; c < CLASSES; c++) begin
        logic hit;
        hit = 1'b0;
        for (int e = 0; e < TRACKED; e++)
          hit = hit || block_low[l][c][e] && block_high[l][c][e];
        group_hit[l][c] <= hit;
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
    link_hit <= group_hit;

    // Each class keeps its last pick for two cycles, with its lane and link
    // checked when it is taken. A dispatch of the pick's link in between
    // clears it, unless a new pick replaces it, or it could go before its
    // lane shows busy or its link settling. A pick that cannot go now is
    // skipped, and parked when its lane has room. The pick was compared
    // with the cooling flows of every lane three cycles ahead. A flow that
    // started cooling since then was dispatched on this link, which still
    // settles.
    pick[link_chacha] <= link_pick;
    pick_link[link_chacha] <= found_link;
    for (int c = 0; c < CLASSES; c++) begin
      logic lane_free;
      lane_free = !full_busy[found_link][c] && !settle[found_link] && !link_hit[found_link][c] &&
                  !hold_full[c];
      if (rst) begin
        pick_ok[c] <= 1'b0;
        pick_skip[c] <= 1'b0;
      end else if (link_chacha == 1'(c)) begin
        pick_ok[c] <= link_valid && lane_free;
        pick_skip[c] <= link_valid && !lane_free;
      end else begin
        pick_skip[c] <= 1'b0;
        if (sent_valid && sent_link == pick_link[c])
          pick_ok[c] <= 1'b0;
      end
    end
  end

  // When both classes have a pick, they take turns.
  assign go_chacha = pick_ok[1] && (!pick_ok[0] || prefer_chacha);

  // Parked picks, one a lane. A parked pick is checked a cycle ahead like
  // the due heads, and goes before a new pick because it is older.
  logic [LINKS-1:0][CLASSES-1:0] parked;
  logic [LINKS-1:0][CLASSES-1:0][FLOW_W-1:0] parked_flow;
  logic [LINKS-1:0][CLASSES-1:0] park_stop;
  logic park_any, park_chacha;
  logic [1:0] park_link;

  // The parked flow is compared with each flow of its lane first, and the
  // hits are gathered a cycle later, so park_stop is two cycles old. A flow
  // that starts to be tracked in between was dispatched on the same link,
  // which still settles. A pick that is being parked counts as cooling
  // until its own compare is through. park_stop also holds the lane while
  // its class holds its full picks, from the inputs of hold_full.
  logic [LINKS-1:0][CLASSES-1:0][TRACKED-1:0] park_match;
  logic [CLASSES-1:0] skip_last;
  logic [CLASSES-1:0][1:0] skip_link;

  always_ff @(posedge clk)
    for (int l = 0; l < LINKS; l++)
      for (int c = 0; c < CLASSES; c++)
        for (int e = 0; e < TRACKED; e++)
          park_match[l][c][e] <= lane_live[l][c][e] && lane_flows[l][c][e] == parked_flow[l][c];

  always_ff @(posedge clk) begin
    skip_last <= pick_skip;
    skip_link <= pick_link;
    for (int l = 0; l < LINKS; l++)
      for (int c = 0; c < CLASSES; c++)
        park_stop[l][c] <= (pick_skip[c] && pick_link[c] == 2'(l)) ||
                           (skip_last[c] && skip_link[c] == 2'(l)) || park_match[l][c] != 0 ||
                           (saturated[c] != 0 && due_waiting[c]);
  end

  // The first free lane, link 0 and AES-GCM first. The reset enters on the
  // set/reset input of park_any alone, and the lane is only read with it.
  always_ff @(posedge clk) begin
    logic [LINKS*CLASSES-1:0] free;
    for (int l = 0; l < LINKS; l++)
      for (int c = 0; c < CLASSES; c++)
        free[CLASSES * l + c] = parked[l][c] && !full_busy[l][c] && !settle[l] &&
                                !park_stop[l][c];
    if (rst)
      park_any <= 1'b0;
    else
      park_any <= free != 0;
    park_link <= '0;
    park_chacha <= 1'b0;
    for (int i = LINKS * CLASSES - 1; i >= 0; i--)
      if (free[i]) begin
        park_link <= 2'(i / CLASSES);
        park_chacha <= 1'(i % CLASSES);
      end
  end

  always_ff @(posedge clk) begin
    sent_valid <= !rst && !disp_valid && (due_valid || park_any || pick_ok != 0);
    sent_link <= due_valid ? due_link : park_any ? park_link : pick_link[go_chacha];
  end

  // Flows of the lanes, written under the conditions of the lane bits below
  // but without the reset, which would otherwise reach some 360 enables. A
  // flow only counts while its bit is set, and the reset clears the bits.
  always_ff @(posedge clk) begin
    if (!disp_valid) begin
      if (due_valid)
        due_flight[due_order][due_chacha] <= due_flow;
      else if (park_any)
        full_flight[park_link][park_chacha] <= parked_flow[park_link][park_chacha];
      else if (pick_ok != 0)
        full_flight[pick_link[go_chacha]][go_chacha] <= FLOW_W'(pick[go_chacha]);
    end

    for (int c = 0; c < CLASSES; c++)
      if (pick_skip[c] && !parked[pick_link[c]][c])
        parked_flow[pick_link[c]][c] <= FLOW_W'(pick[c]);

    for (int l = 0; l < LINKS; l++)
      for (int c = 0; c < CLASSES; c++)
        if (early_lane[l][c]) begin
          for (int h = HISTORY - 1; h > 0; h--)
            recent_flow[l][c][h] <= recent_flow[l][c][h-1];
          recent_flow[l][c][0] <= full_flight[l][c];
        end
  end

  // The byte quantum of a turn is counted a cycle after the outcome, as
  // the bytes left in the turn less one (turn_rest). The difference is taken
  // both for the flow in its turn and for a new one, so the compare of the
  // flows only selects, and a negative difference ends the turn. A new
  // flow's difference is negative exactly when done_bytes is 4,096 or more.
  // The outcome is registered one-hot by class, committed or refused, so
  // no class select sits in front of the pointers' enables.
  localparam logic [13:0] TURN_LAST = 14'(TURN_BYTES - 1);

  logic [CLASSES-1:0] turn_commit, turn_refused;
  logic [FLOW_W-1:0] turn_done_flow;
  logic [FW-1:0] turn_after;
  logic [CLASSES-1:0][FLOW_W-1:0] turn_flow;
  logic [CLASSES-1:0][13:0] turn_rest, rest_same;
  logic [CLASSES-1:0] turn_same, turn_over;
  logic [13:0] rest_new;

  always_ff @(posedge clk) begin
    for (int c = 0; c < CLASSES; c++) begin
      turn_commit[c] <= !rst && done_valid && !done_due && done_chacha == 1'(c) && done_commit;
      turn_refused[c] <= !rst && done_valid && !done_due && done_chacha == 1'(c) && !done_commit &&
                         !done_egress;
    end
    turn_done_flow <= done_flow;
    turn_after <= FW'(done_flow) + 1'b1;
    for (int c = 0; c < CLASSES; c++) begin
      logic [13:0] rest;
      rest = turn_rest[c] - 14'(done_bytes);
      turn_same[c] <= done_flow == turn_flow[c];
      rest_same[c] <= rest;
      turn_over[c] <= done_flow == turn_flow[c] ? rest[13] : 14'(done_bytes) > TURN_LAST;
    end
    rest_new <= TURN_LAST - 14'(done_bytes);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      due_busy <= '0;
      full_busy <= '0;
      settle <= '0;
      disp_valid <= 1'b0;
      cool <= '0;
      recent_cool <= '0;
      recent_hot <= '0;
      parked <= '0;
      pointer <= '0;
      turn_rest <= {CLASSES{TURN_LAST}};
      turn_flow <= '0;
      need <= '0;
      need_due <= '0;
      prefer_chacha <= 1'b0;
    end else begin
      for (int o = 0; o < ORDERS; o++)
        if (cool[o] != 0) cool[o] <= cool[o] - 1'b1;
      for (int l = 0; l < LINKS; l++) begin
        for (int c = 0; c < CLASSES; c++)
          for (int h = 0; h < HISTORY; h++)
            if (recent_hot[l][c][h]) begin
              recent_cool[l][c][h] <= recent_cool[l][c][h] - 1'b1;
              recent_hot[l][c][h] <= recent_cool[l][c][h] != 5'd1;
            end
      end

      if (disp_valid && disp_ready)
        disp_valid <= 1'b0;

      if (pass_valid)
        settle[pass_link] <= 1'b0;

      // The choices see the lane bits a cycle late. That is enough, because
      // an issue holds disp_valid for at least one cycle, in which nothing
      // else is issued. Each source writes its lane on its own, to keep the
      // choice out of the lane registers' enables.
      if (!disp_valid) begin
        if (due_valid) begin
          settle[due_link] <= 1'b1;
          due_busy[due_order][due_chacha] <= 1'b1;
        end else if (park_any) begin
          settle[park_link] <= 1'b1;
          full_busy[park_link][park_chacha] <= 1'b1;
          parked[park_link][park_chacha] <= 1'b0;
        end else if (pick_ok != 0) begin
          settle[pick_link[go_chacha]] <= 1'b1;
          full_busy[pick_link[go_chacha]][go_chacha] <= 1'b1;
          prefer_chacha <= !go_chacha;
        end
        disp_valid <= due_valid || park_any || pick_ok != 0;
        disp_due <= due_valid;
        if (due_valid) begin
          disp_flow <= due_flow;
          disp_link <= due_link;
          disp_chacha <= due_chacha;
        end else if (park_any) begin
          disp_flow <= parked_flow[park_link][park_chacha];
          disp_link <= park_link;
          disp_chacha <= park_chacha;
        end else begin
          disp_flow <= FLOW_W'(pick[go_chacha]);
          disp_link <= pick_link[go_chacha];
          disp_chacha <= go_chacha;
        end
      end

      for (int c = 0; c < CLASSES; c++)
        if (pick_skip[c] && !parked[pick_link[c]][c])
          parked[pick_link[c]][c] <= 1'b1;

      // A full dispatch frees its lane at stage 6, where its outcome is
      // known, and its flow starts cooling. The older flows move down
      // without their count, which only lengthens their cooling by a cycle. A due one frees it at stage 12,
      // once the due order knows whether its flow leaves.
      for (int l = 0; l < LINKS; l++)
        for (int c = 0; c < CLASSES; c++)
          if (early_lane[l][c]) begin
            full_busy[l][c] <= 1'b0;
            for (int h = HISTORY - 1; h > 0; h--) begin
              recent_cool[l][c][h] <= recent_cool[l][c][h-1];
              recent_hot[l][c][h] <= recent_hot[l][c][h-1];
            end
            recent_cool[l][c][0] <= FULL_COOL;
            recent_hot[l][c][0] <= 1'b1;
          end

      // After a due dispatch, the order's head lags the FIFO by up to four
      // cycles once popped.
      if (done_valid) begin
        if (done_due)
          due_busy[{done_link, done_flow[0]}][done_chacha] <= 1'b0;
        // A due flow that stays at the head may go again at once.
        if (done_due && (done_leave || !done_commit))
          cool[{done_link, done_flow[0]}] <= 3'd4;
        if (done_commit) need[done_link] <= '0;
        else if (done_egress) need[done_link] <= done_bytes;
        if (done_due && done_commit) need_due[done_link] <= '0;
        else if (done_due && done_egress) need_due[done_link] <= done_bytes;
      end

      // A skipped pick moves the pointer on. A flow in its turn gets it
      // back from its own outcome below.
      for (int c = 0; c < CLASSES; c++)
        if (pick_skip[c])
          pointer[c] <= FW'(pick[c]) + 1'b1;

      for (int c = 0; c < CLASSES; c++)
        if (turn_commit[c]) begin
          turn_flow[c] <= turn_done_flow;
          if (turn_over[c]) begin
            turn_rest[c] <= TURN_LAST;
            pointer[c] <= turn_after;
          end else begin
            turn_rest[c] <= turn_same[c] ? rest_same[c] : rest_new;
            pointer[c] <= FW'(turn_done_flow);
          end
        end else if (turn_refused[c]) begin
          pointer[c] <= turn_after;
        end
    end
  end

endmodule
