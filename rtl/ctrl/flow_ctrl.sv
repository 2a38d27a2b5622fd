// Flow context of the record re-encryption engine. Every change to a flow
// goes through one read-modify-write pipeline over the per-flow tables:
// link events, record results, link releases, key installs and switches,
// and the scheduler's dispatches. The pipeline answers span grants, cuts
// records, reserves egress room and hands record jobs to the key unit,
// which adds the key and offers them to the engines.
module flow_ctrl
  import tlsr_pkg::*;
  import ctrl_pkg::*;
#(
  parameter int FLOWS = 512
) (
  input  logic core_clk,
  input  logic core_rst,

  // register port
  input  logic       qspi_sclk,
  input  logic       qspi_cs_n,
  input  logic [3:0] qspi_io_i,
  output logic [3:0] qspi_io_o,
  output logic       qspi_io_oe,
  output logic       irq_n,

  // link events and span grants
  input  logic        [LINKS-1:0] ev_valid,
  output logic        [LINKS-1:0] ev_ready,
  input  event_t      [LINKS-1:0] ev,
  output logic        [LINKS-1:0] grant_valid,
  output span_grant_t [LINKS-1:0] grant,

  // link state
  input  logic [LINKS-1:0]              link_down,
  input  logic [LINKS-1:0]              link_lost,
  input  logic [LINKS-1:0][EPOCH_W-1:0] link_epoch,
  input  logic [LINKS-1:0]              link_up,
  output logic [LINKS-1:0]              withhold,

  // egress reservation
  input  logic [LINKS-1:0][13:0] eg_alloc,
  input  logic [LINKS-1:0][14:0] eg_free,
  input  logic [LINKS-1:0][14:0] eg_unsent,
  output logic [LINKS-1:0]       resv_valid,
  output logic [LINKS-1:0][12:0] resv_bytes,

  // engines
  input  engine_class_e [ENGINES-1:0] engine_class,
  output logic    [ENGINES-1:0] job_valid,
  input  logic    [ENGINES-1:0] job_ready,
  output job_t    [ENGINES-1:0] job,
  input  logic    [ENGINES-1:0] res_valid,
  input  result_t [ENGINES-1:0] res,

  // pending key entries in SRAM
  output logic        key_valid,
  input  logic        key_ready,
  output sram_req_t   key_req,
  input  logic        key_rsp_valid,
  input  logic [63:0] key_rsp_data,

  // settings, status and counters
  output logic [15:0]             ack_interval,
  output logic [15:0]             retx_timeout,
  input  logic [1:0]              reset_seen,
  input  logic                    parity_error,
  input  logic [LINKS-1:0][31:0]  cnt_rx_frames,
  input  logic [LINKS-1:0][31:0]  cnt_rx_drops,
  input  logic [LINKS-1:0][31:0]  cnt_tx_frames,
  input  logic [LINKS-1:0][31:0]  cnt_tx_gobacks,
  input  logic [LINKS-1:0][7:0]   link_status,
  output logic [4:0]              soft_reset
);

  localparam int FW = $clog2(FLOWS);
  localparam int RESULT_DEPTH = 8;
  localparam int ARRIVAL_DEPTH = 32;

  logic clk, rst;
  assign clk = core_clk;
  assign rst = core_rst;

  // The engine classes come from the slots, so that the shell is the same
  // netlist in both SKUs.
  logic [ENGINES-1:0] chacha_engines;
  always_comb
    for (int e = 0; e < ENGINES; e++) chacha_engines[e] = engine_class[e] == CLASS_CHACHA;

  logic [TIME_W-1:0] now;
  always_ff @(posedge clk)
    now <= rst ? '0 : now + 1'b1;

  // link_up adds nothing: a link that is not up sends no events and its
  // flows are released on link_down.
  logic unused_ok;
  assign unused_ok = ^link_up;

  // register file
  logic [15:0] t_flush, e_max, cut_low;
  logic inst_valid, inst_ready, inst_done;
  install_t inst;
  install_code_e inst_code;
  logic frd_valid, frd_done;
  logic [FLOW_W-1:0] frd_flow;
  logic [1:0] frd_index;
  logic [31:0] frd_data;
  logic [LINKS-1:0][31:0] cnt_late, cnt_halts;

  reg_file #(.FLOWS(FLOWS)) u_reg_file (
    .core_clk       (core_clk),
    .engine_class   (engine_class),
    .core_rst       (core_rst),
    .qspi_sclk      (qspi_sclk),
    .qspi_cs_n      (qspi_cs_n),
    .qspi_io_i      (qspi_io_i),
    .qspi_io_o      (qspi_io_o),
    .qspi_io_oe     (qspi_io_oe),
    .irq_n          (irq_n),
    .t_flush        (t_flush),
    .e_max          (e_max),
    .cut_low        (cut_low),
    .ack_interval   (ack_interval),
    .retx_timeout   (retx_timeout),
    .soft_reset     (soft_reset),
    .inst_valid     (inst_valid),
    .inst_ready     (inst_ready),
    .inst           (inst),
    .inst_done      (inst_done),
    .inst_code      (inst_code),
    .frd_valid      (frd_valid),
    .frd_flow       (frd_flow),
    .frd_index      (frd_index),
    .frd_done       (frd_done),
    .frd_data       (frd_data),
    .reset_seen     (reset_seen),
    .parity_error   (parity_error),
    .link_down      (link_lost),
    .cnt_rx_frames  (cnt_rx_frames),
    .cnt_rx_drops   (cnt_rx_drops),
    .cnt_tx_frames  (cnt_tx_frames),
    .cnt_tx_gobacks (cnt_tx_gobacks),
    .cnt_late       (cnt_late),
    .cnt_halts      (cnt_halts),
    .link_status    (link_status)
  );

  // event holding registers
  localparam event_e EVENT_ORDER [6] = '{EV_SPAN_END, EV_SPAN_BEGIN, EV_WINDOW,
                                         EV_KEY_SWITCH, EV_LIMIT, EV_RESUME};
  localparam req_kind_e REQUEST_ORDER [6] = '{REQ_SPAN_END, REQ_SPAN_BEGIN, REQ_WINDOW,
                                              REQ_KEY_SWITCH, REQ_LIMIT, REQ_RESUME};
  logic [LINKS-1:0] held_valid, held_take;
  event_t [LINKS-1:0] held;
  logic [LINKS-1:0][2:0] held_rank;
  req_kind_e [LINKS-1:0] held_kind;

  assign ev_ready = ~held_valid & {LINKS{!rst}};

  always_ff @(posedge clk)
    for (int l = 0; l < LINKS; l++) begin
      if (rst)
        held_valid[l] <= 1'b0;
      else if (ev_valid[l] && ev_ready[l])
        held_valid[l] <= ev[l].kind <= EV_RESUME;   // other codes are never sent
      else if (held_take[l])
        held_valid[l] <= 1'b0;
      if (ev_valid[l] && ev_ready[l]) begin
        held[l] <= ev[l];
        held_rank[l] <= 3'd5;
        held_kind[l] <= REQ_RESUME;
        for (int k = 0; k < 6; k++)
          if (ev[l].kind == EVENT_ORDER[k]) begin
            held_rank[l] <= 3'(k);
            held_kind[l] <= REQUEST_ORDER[k];
          end
      end
    end

  // Results have no ready, so each engine's results queue here. The arrival
  // time of the oldest byte of every job queues per engine as well and goes
  // with the result, which is judged late in the pipeline.
  typedef struct packed {
    logic              prep;
    logic [TIME_W-1:0] arrival;
    logic [FLOW_W-1:0] flow;
    logic [1:0]        link;
    logic [3:0]        tag;
    logic [LEN_W-1:0]  length;
  } result_entry_t;

  logic [ENGINES-1:0] job_taken;
  logic [TIME_W-1:0] job_arrival;
  logic [ENGINES-1:0] rq_valid, rq_take, res_in_valid;
  result_entry_t [ENGINES-1:0] rq_head;
  result_t [ENGINES-1:0] res_in;

  assign job_taken = job_valid & job_ready;

  always_ff @(posedge clk) begin
    res_in_valid <= rst ? '0 : res_valid;
    res_in <= res;
  end

  for (genvar e = 0; e < ENGINES; e++) begin : g_result
    logic [TIME_W-1:0] arrival [ARRIVAL_DEPTH];
    logic [$clog2(ARRIVAL_DEPTH)-1:0] arrival_wr, arrival_rd;
    result_entry_t queue [RESULT_DEPTH];
    logic [$clog2(RESULT_DEPTH)-1:0] queue_wr, queue_rd;
    logic [$clog2(RESULT_DEPTH):0] queue_count, count_next;
    result_entry_t entry;

    always_comb begin
      entry.prep = res_in[e].prep;
      entry.arrival = arrival[arrival_rd];
      entry.flow = res_in[e].flow;
      entry.link = res_in[e].link;
      entry.tag = res_in[e].epoch;
      entry.length = res_in[e].length;
      count_next = queue_count + ($clog2(RESULT_DEPTH)+1)'(res_in_valid[e])
                               - ($clog2(RESULT_DEPTH)+1)'(rq_take[e]);
    end

    always_ff @(posedge clk) begin
      if (job_taken[e]) arrival[arrival_wr] <= job_arrival;
      if (res_in_valid[e]) queue[queue_wr] <= entry;
      if (rst) begin
        arrival_wr <= '0;
        arrival_rd <= '0;
        queue_wr <= '0;
        queue_rd <= '0;
        queue_count <= '0;
        rq_valid[e] <= 1'b0;
      end else begin
        if (job_taken[e]) arrival_wr <= arrival_wr + 1'b1;
        if (res_in_valid[e]) arrival_rd <= arrival_rd + 1'b1;
        if (res_in_valid[e]) queue_wr <= queue_wr + 1'b1;
        if (rq_take[e]) queue_rd <= queue_rd + 1'b1;
        queue_count <= count_next;
        rq_valid[e] <= count_next != 0;
      end
    end

    assign rq_head[e] = queue[queue_rd];

`ifndef SYNTHESIS
    // result queue overflow
    always_ff @(posedge clk)
      if (!rst && res_in_valid[e] && !rq_take[e] && 32'(queue_count) == RESULT_DEPTH)
        $error("flow_ctrl: result of engine %0d lost, its queue is full", e);
`endif
  end

  // walks over every flow: clearing the tables after reset, releasing a lost link
  logic init_busy, release_busy, release_take, init_take, walk_last;
  logic [FLOW_W-1:0] walk_flow;
  logic [1:0] release_link;
  logic [LINKS-1:0] release_pending, down_seen;


  always_ff @(posedge clk) begin
    if (rst) begin
      init_busy <= 1'b1;
      release_busy <= 1'b0;
      release_pending <= '0;
      down_seen <= '0;
      walk_flow <= '0;
      walk_last <= 1'b0;
      release_link <= '0;
    end else begin
      down_seen <= link_down;
      release_pending <= release_pending | (link_down & ~down_seen);
      if (init_take || release_take) begin
        walk_flow <= walk_flow + 1'b1;
        walk_last <= 32'(walk_flow) == FLOWS - 2;
        if (walk_last) begin
          walk_flow <= '0;
          walk_last <= 1'b0;
          init_busy <= 1'b0;
          release_busy <= 1'b0;
        end
      end
      if (!init_busy && !release_busy && release_pending != 0) begin
        release_busy <= 1'b1;
        for (int l = LINKS - 1; l >= 0; l--)
          if (release_pending[l]) release_link <= 2'(l);
      end
      if (release_busy && walk_last && release_take)
        release_pending[release_link] <= 1'b0;
    end
  end

  // per-flow register reads
  logic frd_pending;
  logic [FLOW_W-1:0] frd_pending_flow;
  logic [1:0] frd_pending_index;

  always_ff @(posedge clk) begin
    if (rst)
      frd_pending <= 1'b0;
    else
      frd_pending <= frd_valid;
    if (frd_valid) begin
      frd_pending_flow <= frd_flow;
      frd_pending_index <= frd_index;
    end
  end

  // key unit and scheduler requests
  logic key_req_valid, key_req_ready;
  req_t key_req_entry;
  logic disp_valid, disp_ready, disp_due;
  logic [FLOW_W-1:0] disp_flow;
  logic [1:0] disp_link;
  logic slot_valid, slot_due;
  logic [FLOW_W-1:0] slot_flow;
  logic [1:0] slot_link;

  // Results and events first meet in two offer registers, one for the five
  // result queues (lowest engine first) and one for the three links (lowest
  // event rank, then lowest link). An offer register is refilled in the
  // cycle its request is taken.
  logic res_offer_valid, ev_offer_valid, res_load, ev_load;
  req_t res_offer, ev_offer;
  logic [ENGINES-1:0] res_pick;
  logic [LINKS-1:0] ev_pick;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int e = 0; e < ENGINES; e++) begin
      res_pick[e] = rq_valid[e] && !seen;
      seen = seen || rq_valid[e];
    end
    for (int l = 0; l < LINKS; l++) begin
      ev_pick[l] = held_valid[l];
      for (int m = 0; m < LINKS; m++)
        if (m != l && held_valid[m] &&
            (held_rank[m] < held_rank[l] || (held_rank[m] == held_rank[l] && m < l)))
          ev_pick[l] = 1'b0;
    end
  end

  assign rq_take = res_load ? res_pick : '0;
  assign held_take = ev_load ? ev_pick : '0;

  always_ff @(posedge clk) begin
    req_t r;
    if (res_load) begin
      r = '0;
      r.kind = REQ_RESULT;
      for (int e = 0; e < ENGINES; e++)
        if (res_pick[e]) begin
          r.flow = r.flow | rq_head[e].flow;
          r.link = r.link | rq_head[e].link;
          r.length = r.length | 16'(rq_head[e].length);
          r.value = r.value | 32'(rq_head[e].arrival);
          r.tag = r.tag | rq_head[e].tag;
          r.flag = r.flag | rq_head[e].prep;
        end
      res_offer <= r;
    end
    if (ev_load) begin
      r = '0;
      for (int l = 0; l < LINKS; l++)
        if (ev_pick[l]) begin
          r.kind = req_kind_e'(r.kind | held_kind[l]);
          r.flow = r.flow | held[l].flow;
          r.link = r.link | 2'(l);
          r.ctype = r.ctype | held[l].ctype;
          r.length = r.length | held[l].length;
          r.value = r.value | held[l].value;
          r.seq = r.seq | held[l].seq;
        end
      ev_offer <= r;
    end
    if (rst) begin
      res_offer_valid <= 1'b0;
      ev_offer_valid <= 1'b0;
    end else begin
      if (res_load) res_offer_valid <= |rq_valid;
      if (ev_load) ev_offer_valid <= |held_valid;
    end
  end

  // Source arbitration, in the fixed priority of the specification. The
  // grant is chosen from registered valid bits and registered into a one-hot
  // select, and the request is taken in the next cycle through a plain
  // AND-OR multiplexer. A source granted in one cycle is masked in the next.
  localparam int SRC_WALK = 0;
  localparam int SRC_RESULT = 1;
  localparam int SRC_EVENT = 2;
  localparam int SRC_KEY = 3;
  localparam int SRC_DISPATCH = 4;
  localparam int SOURCES = 5;
  localparam int HOLD_DEPTH = 3;

  logic [SOURCES-1:0] select, grant_next;
  logic select_any, hold_room;
  logic [1:0] hold_count;

  assign select_any = |select;
  assign hold_room = 3'(hold_count) + 3'(select_any) <= 3'(HOLD_DEPTH - 1);
  assign res_load = !res_offer_valid || select[SRC_RESULT];
  assign ev_load = !ev_offer_valid || select[SRC_EVENT];

  always_comb begin
    logic [SOURCES-1:0] offer;
    offer[SRC_WALK] = (init_busy || release_busy) && !(select[SRC_WALK] && walk_last);
    offer[SRC_RESULT] = res_offer_valid && !select[SRC_RESULT];
    offer[SRC_EVENT] = ev_offer_valid && !select[SRC_EVENT];
    offer[SRC_KEY] = key_req_valid && !select[SRC_KEY];
    offer[SRC_DISPATCH] = slot_valid && !select[SRC_DISPATCH];

    // While the tables are cleared nothing else goes in. A release walk
    // lets a waiting result through after each step, because results have
    // no ready and the walk lasts FLOWS cycles or more.
    grant_next = '0;
    if (offer[SRC_WALK] && !(release_busy && select[SRC_WALK] && offer[SRC_RESULT]))
      grant_next[SRC_WALK] = 1'b1;
    else if (init_busy) grant_next = '0;
    else if (offer[SRC_RESULT]) grant_next[SRC_RESULT] = 1'b1;
    else if (offer[SRC_EVENT]) grant_next[SRC_EVENT] = 1'b1;
    else if (offer[SRC_KEY]) grant_next[SRC_KEY] = 1'b1;
    else if (offer[SRC_DISPATCH]) grant_next[SRC_DISPATCH] = 1'b1;
    if (!hold_room) grant_next = '0;
  end

  always_ff @(posedge clk)
    select <= rst ? '0 : grant_next;

  assign init_take = select[SRC_WALK] && init_busy;
  assign release_take = select[SRC_WALK] && !init_busy;
  assign key_req_ready = select[SRC_KEY];

  // The scheduler's dispatch waits in a slot of its own, so its ready is a
  // register and not the end of the grant logic.
  assign disp_ready = !slot_valid;

  always_ff @(posedge clk) begin
    if (rst)
      slot_valid <= 1'b0;
    else if (disp_valid && disp_ready)
      slot_valid <= 1'b1;
    else if (select[SRC_DISPATCH])
      slot_valid <= 1'b0;
    if (disp_valid && disp_ready) begin
      slot_flow <= disp_flow;
      slot_link <= disp_link;
      slot_due <= disp_due;
    end
  end

  req_t chosen;

  always_comb begin
    req_t walk_req, dispatch_req;

    walk_req = '0;
    walk_req.kind = init_busy ? REQ_INIT : REQ_RELEASE;
    walk_req.flow = walk_flow;
    walk_req.link = release_link;

    dispatch_req = '0;
    dispatch_req.kind = REQ_DISPATCH;
    dispatch_req.flow = slot_flow;
    dispatch_req.link = slot_link;
    dispatch_req.flag = slot_due;

    chosen = select[SRC_WALK] ? walk_req : '0;
    if (select[SRC_RESULT]) chosen = chosen | res_offer;
    if (select[SRC_EVENT]) chosen = chosen | ev_offer;
    if (select[SRC_KEY]) chosen = chosen | key_req_entry;
    if (select[SRC_DISPATCH]) chosen = chosen | dispatch_req;
  end

  // Pipeline: a request waits in the holding queue and then at its head
  // until no stage holds its flow, then stages 0 address, 1 EBR, 2 to 4 row
  // compute, 5 update, 6 to 9 summaries, 10 write.
  localparam int STAGES = 11;

  logic [STAGES-1:0] st_valid;
  req_t [STAGES-1:0] st_req;
  logic [STAGES-1:0] st_writes;

  always_comb
    for (int s = 0; s < STAGES; s++)
      st_writes[s] = st_valid[s] && st_req[s].kind != REQ_READ;

  req_t read_req;
  always_comb begin
    read_req = '0;
    read_req.kind = REQ_READ;
    read_req.flow = frd_pending_flow;
    read_req.ctype = {6'b0, frd_pending_index};
  end

  // Holding queue. The head's hazards against every stage are kept as a
  // vector that shifts with the pipeline. A request that becomes the head is
  // compared with the stages one cycle ahead, from registers only, so the
  // decision to move on is a wide OR and nothing more. A flow register read
  // goes straight into stage 0 and holds the head for that cycle, so it is
  // answered within eight cycles even behind a stalled request. It writes
  // nothing.
  logic pre_valid, pre_move, promote;
  req_t pre;
  req_t [HOLD_DEPTH-1:0] hold;
  logic [STAGES-1:0] hazard;

  assign pre_move = pre_valid && hazard == 0 && !frd_pending;
  assign promote = !pre_valid || pre_move;

  always_ff @(posedge clk) begin
    logic pop;
    logic [1:0] count;
    req_t [HOLD_DEPTH-1:0] next;

    pop = promote && hold_count != 0;
    if (promote) begin
      pre <= hold[0];
      hazard[0] <= pre_move && pre.flow == hold[0].flow;
      for (int s = 0; s < STAGES - 1; s++)
        hazard[s+1] <= st_writes[s] && st_req[s].flow == hold[0].flow;
    end else begin
      hazard <= {hazard[STAGES-2:0], 1'b0};
    end

    // the new request is placed first and the queue shifted after, so the
    // place does not wait for the pop
    next = hold;
    if (select_any) next[hold_count] = chosen;
    if (pop)
      for (int i = 0; i < HOLD_DEPTH - 1; i++) next[i] = next[i+1];
    hold <= next;
    count = hold_count - 2'(pop);

    if (rst) begin
      pre_valid <= 1'b0;
      hold_count <= '0;
      st_valid <= '0;
    end else begin
      if (promote) pre_valid <= hold_count != 0;
      hold_count <= count + 2'(select_any);
      st_valid <= {st_valid[STAGES-2:0], pre_move || frd_pending};
    end
    st_req <= {st_req[STAGES-2:0], frd_pending ? read_req : pre};
  end

  // flow table
  logic row_we;
  logic [FW-1:0] row_waddr;
  flow_row_t row_wdata, row_rdata;

  ctrl_ram #(.WIDTH($bits(flow_row_t)), .DEPTH(FLOWS)) u_rows (
    .clk   (clk),
    .we    (row_we),
    .waddr (row_waddr),
    .wdata (row_wdata),
    .re    (st_valid[0]),
    .raddr (FW'(st_req[0].flow)),
    .rdata (row_rdata)
  );

  // stage 2: row in hand
  flow_row_t row2, row3, row4;
  logic known2, known3, known4;
  cut_p_t pre3;
  cut_a_t cut4;
  logic bound4, win_gt4, tail_merge4, idle_span4;
  logic [BOUND_MAX-1:0] tail4;

  // A flow number beyond FLOWS reads some other row. Stage 5 answers its
  // span with a refusal and ignores everything else, so the row is not
  // gated here.
  assign known2 = 32'(st_req[2].flow) < FLOWS;
  assign row2 = row_rdata;

  logic [BOUND_MAX-1:0] at_wr3;

  always_ff @(posedge clk) begin
    row3 <= row2;
    known3 <= known2;
    pre3 <= cut_pre(row2);
    for (int i = 0; i < BOUND_MAX; i++)
      at_wr3[i] <= row2.bounds[i].pos == row2.wr_off;
  end

  // bytes a ring may hold beside this many boundary charges
  function automatic logic [RING_W+2:0] ring_limit(input logic [3:0] charges);
    return (RING_W+3)'(RING_BYTES) - (RING_W+3)'(charges) * (RING_W+3)'(BOUND_CHARGE);
  endfunction

  // stage 3: the rest of the cut, and the compares of the request with the row
  logic [RING_W+2:0] fill4;
  logic [RING_W+2:0] span_limit4, switch_limit4;
  logic span_bounds_ok4, switch_bounds_ok4;
  logic [TIME_W-1:0] age4;
  logic chacha4;

  always_ff @(posedge clk) begin
    logic [BOUND_MAX-1:0] merge_at;
    for (int i = 0; i < BOUND_MAX; i++)
      merge_at[i] = int'(row3.nbound) == i + 1 && at_wr3[i] &&
                    row3.bounds[i].key_switch && !row3.bounds[i].ctype_change;
    row4 <= row3;
    known4 <= known3;
    cut4 <= cut_mid(row3, pre3);
    bound4 <= row3.spanned && st_req[3].ctype != row3.last_ctype;
    fill4 <= (RING_W+3)'(row3.level) + (RING_W+3)'(st_req[3].length);
    span_limit4 <= ring_limit(row3.charges + 4'(row3.spanned && st_req[3].ctype != row3.last_ctype));
    span_bounds_ok4 <= row3.charges + 4'(row3.spanned && st_req[3].ctype != row3.last_ctype) <=
                       4'(BOUND_MAX);
    switch_limit4 <= ring_limit(row3.charges + 4'd1);
    switch_bounds_ok4 <= row3.charges < 4'(BOUND_MAX);
    win_gt4 <= serial_gt(st_req[3].value, row3.win_edge);
    tail_merge4 <= |merge_at;
    // a type change at an empty head needs no boundary
    idle_span4 <= row3.nbound == 0 && row3.staged == 0 && row3.head == row3.wr_off;
    for (int i = 0; i < BOUND_MAX; i++) tail4[i] <= int'(row3.nbound) == i;
    age4 <= now - st_req[3].value[TIME_W-1:0];
    chacha4 <= row3.suite == SUITE_CHACHA20;
  end

  // per-flow register answer
  always_ff @(posedge clk) begin
    frd_done <= st_valid[2] && st_req[2].kind == REQ_READ;
    case (st_req[2].ctype[1:0])
      2'd0: frd_data <= {18'b0, row2.suite, 2'b0, row2.link, 2'b0, row2.gen,
                         row2.pend_used, 2'b0, row2.state};
      2'd1: frd_data <= row2.records;
      2'd2: frd_data <= row2.bytes;
      default: frd_data <= row2.late;
    endcase
  end

  // stage 4: record length and the other compares
  flow_row_t row5;
  req_kind_e kind5;
  logic known5;
  logic [LEN_W-1:0] len5;
  logic full5, closes5, split_passed5, egress_ok5, engine_found5;
  logic running5, cuts5, empties5, late5, level_over5, staged_zero5, epoch_hit5;
  logic release_hit5, prep_clear5, span_grant5, span_halt5, bound_new5, bound_idle5;
  logic window_hit5, switch_add5, switch_halt5, resume_hit5, commit_hit5, tag_hit5;
  logic [BOUND_MAX-1:0] merge_at5, new_at5, tail5;
  logic merge5, used5;
  logic [LEN_W-1:0] limit5;
  logic [2:0] engine5;
  logic [LINKS-1:0][14:0] eg_room;
  logic [ENGINES-1:0] engine_ready_mask, claimed, claim6, claim5;
  logic [2:0] engine_start;
  logic [2*ENGINES-1:0] start_mask;

  // the rotation's start as a mask over two rounds of the engines
  always_ff @(posedge clk)
    for (int i = 0; i < 2 * ENGINES; i++)
      start_mask[i] <= i >= int'(engine_start);
  logic [63:0] seq_next5;
  logic [31:0] records_next5, bytes_next5, late_next5, win_next5;
  logic [RING_W:0] level_less5, level_more5, level_resume5, staged_more5;
  logic [RING_W-1:0] wr_next5, split_next5;

  // egress room for the content of one record
  always_ff @(posedge clk)
    for (int l = 0; l < LINKS; l++)
      eg_room[l] <= (eg_free[l] > 15'(CHUNK_OVERHEAD)) ? eg_free[l] - 15'(CHUNK_OVERHEAD) : '0;

  // An engine is free for a dispatch while it is ready and no job is on its
  // way to it, including the one that stage 5 may be committing now.
  logic [ENGINES-1:0] ready_q;

  always_ff @(posedge clk)
    ready_q <= job_ready;

  assign engine_ready_mask = ready_q & ~claimed & ~claim6 & ~claim5;

  always_ff @(posedge clk)
    claimed <= rst ? '0 : (claimed | claim6) & ~job_taken;

  always_ff @(posedge clk) begin
    // sealable bytes are only needed after the update
    /* verilator lint_off UNUSEDSIGNAL */
    cut_b_t b;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [RING_W:0] length;
    logic [ENGINES-1:0] class_mask, chosen_engine;
    logic [2*ENGINES-1:0] candidates, first;
    logic room_ok, switch_ok, found, here, engine_user;
    logic [2:0] engine;
    req_kind_e kind;

    b = cut_b(cut4);
    length = (RING_W+1)'(st_req[4].length);
    kind = st_req[4].kind;
    here = row4.link == st_req[4].link;
    row5 <= row4;
    known5 <= known4;
    len5 <= b.len;
    full5 <= b.full;
    closes5 <= b.closes;
    split_passed5 <= b.split_passed;

    // An empty stage and a request for a flow beyond FLOWS act as a read,
    // which changes nothing. Only a span of such a flow is answered.
    if (!st_valid[4] || (!known4 && kind != REQ_SPAN_BEGIN && kind != REQ_INIT))
      kind5 <= REQ_READ;
    else
      kind5 <= kind;

    // Whether a record can be cut, and whether it takes every staged byte,
    // come from the three numbers whose minimum is the length, in parallel.
    cuts5 <= cut4.usable && cut4.wbytes != 0 && cut4.rec_max != 0 && cut4.avail != 0;
    empties5 <= {2'b0, cut4.wbytes} >= cut4.staged && {2'b0, cut4.rec_max} >= cut4.staged &&
                cut4.avail == cut4.staged;
    running5 <= row4.state == FLOW_RUNNING && here;

    // Ring room: level + length + 2,048 per boundary, new one included. The
    // charges only set the limit the sum is compared with.
    room_ok = span_bounds_ok4 && fill4 <= span_limit4;
    switch_ok = switch_bounds_ok4 && (RING_W+3)'(row4.level) <= switch_limit4;

    // conditions of the update, one flag each
    release_hit5 <= row4.state != FLOW_UNUSED && here;
    prep_clear5 <= row4.tag == st_req[4].tag && row4.key_wait;
    tag_hit5 <= row4.tag == st_req[4].tag;
    epoch_hit5 <= st_req[4].tag == link_epoch[st_req[4].link];
    staged_zero5 <= row4.staged == 0;
    span_halt5 <= known4 && (row4.state == FLOW_RUNNING || row4.state == FLOW_IDLE) &&
                  (!here || (row4.state == FLOW_RUNNING && !room_ok));
    span_grant5 <= known4 && row4.state == FLOW_RUNNING && here && room_ok;
    bound_new5 <= bound4 && !idle_span4;
    bound_idle5 <= bound4 && idle_span4;
    for (int i = 0; i < BOUND_MAX; i++) begin
      merge_at5[i] <= tail_merge4 && i + 1 < BOUND_MAX && tail4[(i + 1) % BOUND_MAX];
      new_at5[i] <= !tail_merge4 && tail4[i];
    end
    window_hit5 <= row4.state != FLOW_UNUSED && win_gt4;
    switch_add5 <= row4.state == FLOW_RUNNING && here && switch_ok;
    switch_halt5 <= row4.state == FLOW_RUNNING && here && !switch_ok;
    resume_hit5 <= (row4.state == FLOW_IDLE || row4.state == FLOW_RUNNING) && here;
    commit_hit5 <= row4.state == FLOW_RUNNING && b.at_bound && row4.bounds[0].key_switch &&
                   row4.bounds[0].gen == st_req[4].ctype[2] && row4.pend_used &&
                   row4.pend_gen == st_req[4].ctype[2];
    if (st_req[4].length < 16'd2) limit5 <= LEN_W'(1);
    else if (st_req[4].length > 16'(REC_MAX + 1)) limit5 <= LEN_W'(REC_MAX);
    else limit5 <= LEN_W'(st_req[4].length - 16'd1);

    // sums the update may need
    late5 <= age4 > TIME_W'(LATE_AGE);
    seq_next5 <= row4.seq + 1'b1;
    records_next5 <= row4.records + 1'b1;
    bytes_next5 <= row4.bytes + 32'(st_req[4].length);
    late_next5 <= row4.late + 32'(st_req[4].length);
    win_next5 <= row4.win_pos + 32'(OVERHEAD);
    level_over5 <= row4.level > length;
    level_less5 <= row4.level - length;
    level_more5 <= row4.level + length;
    level_resume5 <= row4.level - row4.staged;
    staged_more5 <= row4.staged + length;
    wr_next5 <= row4.wr_off + RING_W'(length);
    split_next5 <= row4.head + RING_W'(row4.staged);

    // The record fits the egress ring when any of the three numbers whose
    // minimum is its length fits, so the test does not wait for the length.
    egress_ok5 <= {2'b0, cut4.wbytes} <= eg_room[st_req[4].link] ||
                  {2'b0, cut4.rec_max} <= eg_room[st_req[4].link] ||
                  cut4.avail <= eg_room[st_req[4].link];

    // engine for a dispatch or a prep, rotating over the class's free engines
    class_mask = chacha4 ? chacha_engines : ~chacha_engines;
    candidates = {engine_ready_mask & class_mask, engine_ready_mask & class_mask} & start_mask;
    first = candidates & ~(candidates - 1'b1);
    chosen_engine = first[ENGINES-1:0] | first[2*ENGINES-1:ENGINES];
    engine = '0;
    for (int e = 0; e < ENGINES; e++)
      if (chosen_engine[e]) engine = engine | 3'(e);
    found = candidates != 0;
    engine_found5 <= found;
    engine5 <= engine;
    engine_user = st_valid[4] && (kind == REQ_DISPATCH || kind == REQ_PREP);
    claim5 <= engine_user ? chosen_engine : '0;

    merge5 <= tail_merge4;
    tail5 <= tail4;
    used5 <= row4.state != FLOW_UNUSED;
  end

  // stage 5: update

  function automatic flow_row_t pop_bound(input flow_row_t row);
    flow_row_t n;
    n = row;
    if (row.bounds[0].ctype_change) n.ctype = row.bounds[0].ctype;
    n.charges = row.charges - 4'(row.bounds[0].key_switch) - 4'(row.bounds[0].ctype_change);
    for (int i = 0; i < BOUND_MAX - 1; i++) n.bounds[i] = row.bounds[i+1];
    n.bounds[BOUND_MAX-1] = '0;
    n.nbound = row.nbound - 1'b1;
    return n;
  endfunction

  function automatic flow_row_t clear_ring(input flow_row_t row);
    flow_row_t n;
    n = row;
    n.head = '0;
    n.wr_off = '0;
    n.staged = '0;
    n.nbound = '0;
    n.charges = '0;
    n.bounds = '0;
    n.spanned = 1'b0;
    n.split_valid = 1'b0;
    return n;
  endfunction

  flow_row_t row6;
  logic known6;
  logic [LINKS-1:0] halt6;
  logic [LINKS-1:0][31:0] late6;
  logic ack6_valid, ack6_ok, hkey6_we;
  install_code_e ack6_code;
  logic jh6_valid;
  job_head_t jh6;
  logic done6_valid, done6_commit, done6_egress;
  logic [12:0] done6_bytes;

  always_ff @(posedge clk) begin
    // the tag was compared in stage 4
    /* verilator lint_off UNUSEDSIGNAL */
    req_t r;
    /* verilator lint_on UNUSEDSIGNAL */
    flow_row_t o, n;
    logic ok, running_here;
    bound_t b;
    install_code_e code;
    logic [12:0] chunk;

    r = st_req[5];
    r.kind = kind5;
    o = row5;
    n = row5;
    ok = 1'b0;
    code = INST_ACTIVE;
    running_here = running5;
    chunk = len5 + 13'(CHUNK_OVERHEAD);

    grant_valid <= '0;
    resv_valid <= '0;
    halt6 <= '0;
    late6 <= '0;
    ack6_valid <= 1'b0;
    hkey6_we <= 1'b0;
    jh6_valid <= 1'b0;
    claim6 <= '0;
    done6_valid <= 1'b0;

    unique case (r.kind)
      REQ_INIT:
        n = '0;

      REQ_RELEASE:
        if (release_hit5) begin
          n = clear_ring(o);
          if (o.state == FLOW_RUNNING) n.state = FLOW_IDLE;
          n.level = '0;
          n.pend_used = 1'b0;
        end

      REQ_RESULT:
        if (r.flag) begin
          if (prep_clear5) begin
            n.key_wait = 1'b0;
            hkey6_we <= 1'b1;
          end
          ack6_valid <= 1'b1;
        end else if (running_here && epoch_hit5) begin
          n.level = level_over5 ? level_less5 : '0;
          n.records = records_next5;
          n.bytes = bytes_next5;
          if (late5) begin
            n.late = late_next5;
            late6[r.link] <= 32'(r.length);
          end
        end

      REQ_SPAN_END:
        if (running_here) begin
          if (staged_zero5) begin
            n.t_old = now;
            n.split_valid = 1'b0;
          end else if (!o.split_valid) begin
            n.split = split_next5;
            n.t_new = now;
            n.split_valid = 1'b1;
          end
          n.staged = staged_more5;
        end

      REQ_SPAN_BEGIN: begin
        grant_valid[r.link] <= 1'b1;
        grant[r.link].offset <= o.wr_off;
        if (span_halt5) begin
          n.state = FLOW_HALTED;
          halt6[r.link] <= 1'b1;
        end else if (span_grant5) begin
          ok = 1'b1;
          if (bound_idle5) begin
            n.ctype = r.ctype;
          end else if (bound_new5) begin
            b = '0;
            b.pos = o.wr_off;
            b.ctype_change = 1'b1;
            b.ctype = r.ctype;
            for (int i = 0; i < BOUND_MAX; i++) begin
              if (merge_at5[i]) begin
                n.bounds[i].ctype_change = 1'b1;
                n.bounds[i].ctype = r.ctype;
              end
              if (new_at5[i]) n.bounds[i] = b;
            end
            if (!merge5) n.nbound = o.nbound + 1'b1;
            n.charges = o.charges + 1'b1;
          end
          if (!o.spanned) n.ctype = r.ctype;
          n.spanned = 1'b1;
          n.last_ctype = r.ctype;
          n.wr_off = wr_next5;
          n.level = level_more5;
        end
        grant[r.link].ok <= ok;
      end

      REQ_WINDOW:
        if (window_hit5) n.win_edge = r.value;

      REQ_KEY_SWITCH:
        if (switch_halt5) begin
          n.state = FLOW_HALTED;
          halt6[r.link] <= 1'b1;
        end else if (switch_add5) begin
          b = '0;
          b.pos = o.wr_off;
          b.key_switch = 1'b1;
          b.gen = r.ctype[0];
          for (int i = 0; i < BOUND_MAX; i++)
            if (tail5[i]) n.bounds[i] = b;
          n.nbound = o.nbound + 1'b1;
          n.charges = o.charges + 1'b1;
        end

      REQ_LIMIT:
        if (used5) n.rec_max = limit5;

      REQ_RESUME:
        if (resume_hit5) begin
          n = clear_ring(o);
          n.state = FLOW_RUNNING;
          n.seq = r.seq;
          n.epoch = link_epoch[r.link];
          n.win_pos = r.value;
          n.win_edge = r.value;
          // records still in engines keep their bytes counted until their results
          n.level = level_resume5;
        end

      REQ_INSTALL: begin
        if (o.state == FLOW_RUNNING) begin
          if (o.pend_used) begin
            code = INST_PENDING_BUSY;
          end else begin
            code = INST_PENDING;
            n.pend_used = 1'b1;
            n.pend_gen = r.ctype[2];
          end
        end else begin
          n = clear_ring(o);
          n.level = '0;
          n.state = FLOW_IDLE;
          n.link = r.link;
          n.suite = suite_e'(r.ctype[1:0]);
          n.gen = r.ctype[2];
          n.tag = o.tag + 1'b1;
          n.key_wait = 1'b1;
          n.pend_used = 1'b0;
          if (o.state == FLOW_UNUSED) n.rec_max = LEN_W'(REC_MAX);
        end
        ack6_valid <= 1'b1;
      end

      REQ_COMMIT: begin
        if (commit_hit5) begin
          ok = 1'b1;
          n = pop_bound(o);
          n.gen = r.ctype[2];
          n.suite = suite_e'(r.ctype[1:0]);
          n.seq = '0;
          n.pend_used = 1'b0;
          n.tag = o.tag + 1'b1;
          n.key_wait = 1'b1;
        end
        n.switch_queued = 1'b0;
        ack6_valid <= 1'b1;
      end

      REQ_READY: begin
        if (tag_hit5) n.key_wait = 1'b0;
        ack6_valid <= 1'b1;
      end

      REQ_PREP: begin
        if (engine_found5) begin
          ok = 1'b1;
          jh6_valid <= 1'b1;
          jh6 <= '0;
          jh6.prep <= 1'b1;
          jh6.engine <= engine5;
          jh6.suite <= o.suite;
          jh6.flow <= r.flow;
          jh6.link <= o.link;
          jh6.epoch <= o.tag;
          claim6 <= ENGINES'(1) << engine5;
        end
        ack6_valid <= 1'b1;
      end

      REQ_DISPATCH: begin
        done6_valid <= 1'b1;
        done6_egress <= 1'b0;
        done6_bytes <= chunk;
        if (running_here && cuts5 && (r.flag || full5) && engine_found5) begin
          if (!egress_ok5) begin
            done6_egress <= 1'b1;
          end else begin
            ok = 1'b1;
            resv_valid[r.link] <= 1'b1;
            resv_bytes[r.link] <= chunk;
            jh6_valid <= 1'b1;
            claim6 <= ENGINES'(1) << engine5;
            jh6.prep <= 1'b0;
            jh6.engine <= engine5;
            jh6.suite <= o.suite;
            jh6.seq <= o.seq;
            jh6.ctype <= o.ctype;
            jh6.length <= len5;
            jh6.flow <= r.flow;
            jh6.link <= r.link;
            jh6.epoch <= o.epoch;
            jh6.src <= o.head;
            jh6.dst <= eg_alloc[r.link];
            jh6.arrival <= o.t_old;
            engine_start <= (engine5 == 3'(ENGINES - 1)) ? 3'd0 : engine5 + 1'b1;

            if (closes5 && !o.bounds[0].key_switch) n = pop_bound(o);
            n.head = o.head + RING_W'(len5);
            n.staged = o.staged - (RING_W+1)'(len5);
            n.win_pos = win_next5 + 32'(len5);
            n.seq = seq_next5;
            if (empties5) begin
              n.split_valid = 1'b0;
            end else if (o.split_valid && split_passed5) begin
              n.t_old = o.t_new;
              n.split_valid = 1'b0;
            end
          end
        end
        done6_commit <= ok;
      end

      default: ;
    endcase

    row6 <= n;
    known6 <= known5;
    ack6_ok <= ok;
    ack6_code <= code;
    if (rst) engine_start <= '0;
  end

  // stages 6 to 9: summaries of the new row
  flow_row_t row7, row8, row9, row10;
  logic known7, known8, known9, known10;
  cut_p_t pre7;
  cut_a_t cut8;
  // the dispatch compares of the new row are not needed
  /* verilator lint_off UNUSEDSIGNAL */
  cut_b_t cut9;
  /* verilator lint_on UNUSEDSIGNAL */
  logic full10, switch10, push10, leave10;
  logic [RING_W:0] contrib10, old_contrib10;
  logic [9:7] done_valid_at, done_commit_at, done_egress_at;
  logic [9:7][12:0] done_bytes_at;
  logic done10_valid, done10_commit, done10_egress;
  logic [12:0] done10_bytes;

  always_ff @(posedge clk) begin
    row7 <= row6;
    known7 <= known6;
    pre7 <= cut_pre(row6);
    row8 <= row7;
    known8 <= known7;
    cut8 <= cut_mid(row7, pre7);
    row9 <= row8;
    known9 <= known8;
    cut9 <= cut_b(cut8);
    done_valid_at <= {done_valid_at[8:7], done6_valid};
    done_commit_at <= {done_commit_at[8:7], done6_commit};
    done_egress_at <= {done_egress_at[8:7], done6_egress};
    done_bytes_at <= {done_bytes_at[8:7], done6_bytes};
  end

  always_ff @(posedge clk) begin
    logic [RING_W:0] contrib;
    logic sendable, leave, push, at_switch, switch_push;
    contrib = (cut9.sealable != 0) ? cut9.sealable + (RING_W+1)'(PACE_OVERHEAD) : '0;
    sendable = cut9.len != 0;

    // A due dispatch takes its flow out of the due order once it has
    // nothing left to send on that link; a flow with sendable bytes and no
    // place in the order joins its link's order.
    leave = st_valid[9] && st_req[9].kind == REQ_DISPATCH && st_req[9].flag &&
            (!sendable || row9.link != st_req[9].link);
    push = sendable && (!row9.queued || leave);
    at_switch = row9.state == FLOW_RUNNING && cut9.at_bound && row9.bounds[0].key_switch &&
                row9.pend_used && row9.pend_gen == row9.bounds[0].gen;
    switch_push = at_switch && !row9.switch_queued;

    row10 <= row9;
    row10.contrib <= contrib;
    row10.queued <= push || (row9.queued && !leave);
    row10.switch_queued <= row9.switch_queued || switch_push;
    known10 <= known9;
    contrib10 <= contrib;
    old_contrib10 <= row9.contrib;
    full10 <= cut9.full;
    push10 <= push;
    switch10 <= switch_push;
    leave10 <= leave;
    done10_valid <= done_valid_at[9];
    done10_commit <= done_commit_at[9];
    done10_egress <= done_egress_at[9];
    done10_bytes <= done_bytes_at[9];
  end

  // stage 10: write
  logic upd_valid;
  assign upd_valid = st_valid[10] && st_req[10].kind != REQ_READ && known10;
  assign row_we = upd_valid;
  assign row_waddr = FW'(st_req[10].flow);
  assign row_wdata = row10;

  // link counters
  always_ff @(posedge clk)
    for (int l = 0; l < LINKS; l++)
      if (rst) begin
        cnt_late[l] <= '0;
        cnt_halts[l] <= '0;
      end else begin
        cnt_late[l] <= cnt_late[l] + late6[l];
        cnt_halts[l] <= cnt_halts[l] + 32'(halt6[l]);
      end

  // engines that can take a job
  logic engines_free;
  always_ff @(posedge clk)
    engines_free <= |(job_ready & ~claimed);

  ctrl_key #(.FLOWS(FLOWS)) u_key (
    .clk           (clk),
    .chacha_present(|chacha_engines),
    .rst           (rst),
    .inst_valid    (inst_valid),
    .inst_ready    (inst_ready),
    .inst          (inst),
    .inst_done     (inst_done),
    .inst_code     (inst_code),
    .req_valid     (key_req_valid),
    .req_ready     (key_req_ready),
    .req           (key_req_entry),
    .ack_valid     (ack6_valid),
    .ack_kind      (st_req[6].kind),
    .ack_ok        (ack6_ok),
    .ack_code      (ack6_code),
    .ack_tag       (row6.tag),
    .upd_valid     (upd_valid),
    .upd_flow      (st_req[10].flow),
    .upd_switch    (switch10),
    .res_valid     (res_valid),
    .res           (res),
    .hkey_we       (hkey6_we),
    .hkey_flow     (st_req[6].flow),
    .head_valid    (jh6_valid),
    .head          (jh6),
    .job_valid     (job_valid),
    .job_ready     (job_ready),
    .job           (job),
    .job_arrival   (job_arrival),
    .key_valid     (key_valid),
    .key_ready     (key_ready),
    .key_req       (key_req),
    .key_rsp_valid (key_rsp_valid),
    .key_rsp_data  (key_rsp_data)
  );

  ctrl_sched #(.FLOWS(FLOWS)) u_sched (
    .clk          (clk),
    .rst          (rst),
    .now          (now),
    .upd_valid    (upd_valid),
    .upd_flow     (st_req[10].flow),
    .upd_link     (row10.link),
    .upd_full     (full10),
    .upd_push     (push10),
    .upd_contrib  (contrib10),
    .upd_old      (old_contrib10),
    .t_flush      (t_flush),
    .e_max        (e_max),
    .cut_low      (cut_low),
    .eg_free      (eg_free),
    .eg_unsent    (eg_unsent),
    .withhold     (withhold),
    .engines_free (engines_free),
    .disp_valid   (disp_valid),
    .disp_ready   (disp_ready),
    .disp_flow    (disp_flow),
    .disp_link    (disp_link),
    .disp_due     (disp_due),
    .done_valid   (done10_valid),
    .done_flow    (st_req[10].flow),
    .done_link    (st_req[10].link),
    .done_due     (st_req[10].flag),
    .done_commit  (done10_commit),
    .done_egress  (done10_egress),
    .done_leave   (leave10),
    .done_bytes   (done10_bytes)
  );

endmodule
