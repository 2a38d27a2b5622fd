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
  output logic [STAMP_W-1:0]            core_time,

  // egress reservation
  input  logic [LINKS-1:0][13:0] eg_alloc,
  input  logic [LINKS-1:0][14:0] eg_free,
  input  logic [LINKS-1:0][14:0] eg_unsent,
  output logic [LINKS-1:0]       resv_valid,
  output logic [LINKS-1:0][12:0] resv_bytes,

  // engines
  input  engine_class_e [ENGINES-1:0] engine_class,
  input  logic                  slots_rst,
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
  localparam int RESULT_DEPTH = 16;   // above the 10 jobs a ChaCha20-Poly1305 slot can hold
  localparam int ARRIVAL_DEPTH = 32;

  logic clk, rst, rst_key, rst_sched;
  assign clk = core_clk;

  // One registered copy per part, as in the other units of the domain. The
  // register file keeps the domain reset, so that it sees the end-of-reset
  // pulse of the clock unit in its own cycle.
  reset_copy #(.COPIES(3)) u_rst (
    .clk(core_clk), .rst_in(core_rst), .rst_out({rst_sched, rst_key, rst}));

  // The engine classes come from the slots, so that the shell is the same
  // netlist in both SKUs.
  logic [ENGINES-1:0] chacha_engines;
  always_comb
    for (int e = 0; e < ENGINES; e++) chacha_engines[e] = engine_class[e] == CLASS_CHACHA;

  logic [TIME_W-1:0] now;
  always_ff @(posedge clk)
    now <= rst ? '0 : now + 1'b1;

  assign core_time = now;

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
  // A link's events wait while its release is pending or under way, so
  // that no event of a new epoch meets a row that the release has not yet
  // reached. held_open is held_valid with that wait applied, registered from
  // the next values so that the event pick sees no more inputs than before.
  // It opens a cycle after the release ends.
  logic [LINKS-1:0] held_open, release_pending, down_seen;
  logic [LINKS-1:0][2:0] held_rank;
  req_kind_e [LINKS-1:0] held_kind;

  assign ev_ready = ~held_valid & {LINKS{!rst}};

  always_ff @(posedge clk)
    for (int l = 0; l < LINKS; l++) begin
      logic valid_next;
      if (rst)
        valid_next = 1'b0;
      else if (ev_valid[l] && ev_ready[l])
        valid_next = ev[l].kind <= EV_RESUME;   // other codes are never sent
      else if (held_take[l])
        valid_next = 1'b0;
      else
        valid_next = held_valid[l];
      held_valid[l] <= valid_next;
      held_open[l] <= valid_next && !release_pending[l] && !(link_down[l] && !down_seen[l]);

      // The event loads without the reset, which holds back ev_ready and
      // held_valid alone, so that the reset stays off the 400 enables here.
      if (ev_valid[l] && !held_valid[l]) begin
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
  // with the result, which is judged late in the pipeline. The arrival is
  // written a cycle after the take, from registers, because the take waits
  // for the slot's ready from the port registers far away. The job's result
  // comes back many cycles later.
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
  logic [ENGINES-1:0] rq_valid, rq_valid_taken, rq_valid_kept, rq_take, res_in_valid, res_in_prep;
  logic [ENGINES-1:0] res_pick;
  result_entry_t [ENGINES-1:0] rq_head;
  result_t [ENGINES-1:0] res_in;

  assign job_taken = job_valid & job_ready;

  logic [TIME_W-1:0] arrival_in;

  always_ff @(posedge clk)
    arrival_in <= job_arrival;

  // A job that a slot reset cuts leaves its arrival behind, and every later
  // result of that engine would take the arrival of the job before it. By
  // the end of the reset each result from before it has been queued, and no
  // job is taken until a few cycles after it, so the arrival queues are
  // emptied at that point.
  logic slots_rst_q, slots_up;

  always_ff @(posedge clk)
    slots_rst_q <= slots_rst;

  assign slots_up = slots_rst_q && !slots_rst;

  always_ff @(posedge clk) begin
    res_in_valid <= rst ? '0 : res_valid;
    for (int e = 0; e < ENGINES; e++)
      res_in_prep[e] <= !rst && res_valid[e] && res[e].prep;
    res_in <= res;
  end

  for (genvar e = 0; e < ENGINES; e++) begin : g_result
    logic [TIME_W-1:0] arrival [ARRIVAL_DEPTH];
    logic [$clog2(ARRIVAL_DEPTH)-1:0] arrival_wr, arrival_rd;
    logic arrival_we;
    result_entry_t queue [RESULT_DEPTH];
    logic [$clog2(RESULT_DEPTH)-1:0] queue_wr, queue_rd;
    logic [$clog2(RESULT_DEPTH):0] queue_count, count_next;
    result_entry_t entry;
    logic valid_next;

    // The next valid bit if the offer reloads and if it does not, from
    // registers: count_any is the count's != 0 (loaded as rq_valid is, and
    // apart from it because the testbench forces rq_valid), and count_many
    // its > 1, which steps from count_any and the count's > 2 rather than
    // from the next count, so that neither waits for the take's sum.
    logic count_many, count_any;

    assign rq_valid_taken[e] = res_in_valid[e] || count_many || (count_any && !res_pick[e]);
    assign rq_valid_kept[e] = res_in_valid[e] || count_any;

    always_comb begin
      entry.prep = res_in[e].prep;
      entry.arrival = arrival[arrival_rd];
      entry.flow = res_in[e].flow;
      entry.link = res_in[e].link;
      entry.tag = res_in[e].epoch;
      entry.length = res_in[e].length;
      count_next = queue_count + ($clog2(RESULT_DEPTH)+1)'(res_in_valid[e])
                               - ($clog2(RESULT_DEPTH)+1)'(rq_take[e]);
      // the same as count_next != 0, without waiting for the sum
      valid_next = !rst && (res_in_valid[e] || queue_count > ($clog2(RESULT_DEPTH)+1)'(1) ||
                            (queue_count == ($clog2(RESULT_DEPTH)+1)'(1) && !rq_take[e]));
    end

    always_ff @(posedge clk) begin
      arrival_we <= !rst && job_taken[e];
      if (arrival_we) arrival[arrival_wr] <= arrival_in;
      if (res_in_valid[e]) queue[queue_wr] <= entry;
      if (rst) begin
        arrival_wr <= '0;
        arrival_rd <= '0;
        queue_wr <= '0;
        queue_rd <= '0;
        queue_count <= '0;
        count_many <= 1'b0;
        count_any <= 1'b0;
        rq_valid[e] <= 1'b0;
      end else begin
        if (arrival_we) arrival_wr <= arrival_wr + 1'b1;
        if (slots_up) arrival_rd <= arrival_wr;
        else if (res_in_valid[e]) arrival_rd <= arrival_rd + 1'b1;
        if (res_in_valid[e]) queue_wr <= queue_wr + 1'b1;
        if (rq_take[e]) queue_rd <= queue_rd + 1'b1;
        queue_count <= count_next;
        count_any <= valid_next;
        if (res_in_valid[e] && !rq_take[e])      count_many <= count_any;
        else if (!res_in_valid[e] && rq_take[e]) count_many <= queue_count > ($clog2(RESULT_DEPTH)+1)'(2);
        rq_valid[e] <= valid_next;
      end
    end

    assign rq_head[e] = queue[queue_rd];

`ifndef SYNTHESIS
    always_ff @(posedge clk)
      if (!rst && (count_many != (queue_count > ($clog2(RESULT_DEPTH)+1)'(1)) ||
                   count_any != (queue_count != 0)))
        $error("flow_ctrl: result queue %0d count flags %b%b for count %0d", e,
               count_many, count_any, queue_count);

    // result queue overflow
    always_ff @(posedge clk)
      if (!rst && res_in_valid[e] && !rq_take[e] && 32'(queue_count) >= RESULT_DEPTH)
        $error("flow_ctrl: result of engine %0d lost, its queue is full", e);
`endif
  end

  // walks over every flow: clearing the tables after reset, releasing a lost link
  logic init_busy, release_busy, release_take, init_take, walk_last;
  logic [FLOW_W-1:0] walk_flow;
  logic [1:0] release_link;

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
  logic frd_pending, frd_hold, frd_pending_stale;
  logic [FLOW_W-1:0] frd_pending_flow;
  logic [1:0] frd_pending_index;

  // The holding queue's move reads a copy of frd_pending of its own, since
  // the one that also steers the stage 0 request sat 2.16 ns of wire from
  // the queue (-0.16 ns on SKU A 0a57404 seed 3).
  ctrl_dup #(.WIDTH(1)) u_frd_hold (.clk(clk), .d(!rst && frd_valid), .q(frd_hold));

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (frd_hold != frd_pending)
      $error("flow_ctrl: frd_hold %b differs from frd_pending %b", frd_hold, frd_pending);
`endif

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
  logic disp_valid, disp_ready, disp_due, disp_chacha;
  logic [FLOW_W-1:0] disp_flow;
  logic [1:0] disp_link;
  logic slot_valid, slot_due, slot_chacha, slot_late;
  logic [FLOW_W-1:0] slot_flow;
  logic [1:0] slot_link;

  // Results and events first meet in two offer registers, one for the five
  // result queues (lowest engine first) and one for the three links (lowest
  // event rank, then lowest link). An offer register is refilled in the
  // cycle its request is taken. The link is chosen a cycle ahead, among the
  // events that are not being taken, so an event that has just arrived
  // competes from the next cycle on.
  logic res_offer_valid, ev_offer_valid, res_load, ev_load;
  req_t res_offer, ev_offer;
  logic [63:0] ev_offer_seq;
  logic [LINKS-1:0] ev_pick;

  // The lowest engine with a result is picked. The pick is registered
  // one-hot from the queues' next valid bits, so that the offer's data
  // multiplexer after the queues' reads is a plain AND-OR.
  function automatic logic [ENGINES-1:0] lowest(input logic [ENGINES-1:0] v);
    logic seen;
    seen = 1'b0;
    for (int e = 0; e < ENGINES; e++) begin
      lowest[e] = v[e] && !seen;
      seen = seen || v[e];
    end
  endfunction

  always_ff @(posedge clk)
    res_pick <= rst ? '0 : res_load ? lowest(rq_valid_taken) : lowest(rq_valid_kept);

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && res_pick != lowest(rq_valid))
      $error("flow_ctrl: result pick %b for valid bits %b", res_pick, rq_valid);
`endif

  always_ff @(posedge clk) begin
    logic [LINKS-1:0] waiting, pick;
    waiting = held_open & ~held_take;
    for (int l = 0; l < LINKS; l++) begin
      pick[l] = waiting[l];
      for (int m = 0; m < LINKS; m++)
        if (m != l && waiting[m] &&
            (held_rank[m] < held_rank[l] || (held_rank[m] == held_rank[l] && m < l)))
          pick[l] = 1'b0;
    end
    ev_pick <= rst ? '0 : pick;
  end

  assign rq_take = res_load ? res_pick : '0;
  assign held_take = ev_load ? ev_pick : '0;

  always_ff @(posedge clk) begin
    req_t r;
    logic [63:0] seq;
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
      seq = '0;
      for (int l = 0; l < LINKS; l++)
        if (ev_pick[l]) begin
          r.kind = req_kind_e'(r.kind | held_kind[l]);
          r.flow = r.flow | held[l].flow;
          r.link = r.link | 2'(l);
          r.ctype = r.ctype | held[l].ctype;
          r.length = r.length | held[l].length;
          r.value = r.value | held[l].value;
          r.tag = r.tag | held[l].epoch;
          seq = seq | held[l].seq;
        end
      ev_offer <= r;
      ev_offer_seq <= seq;
    end
    if (rst) begin
      res_offer_valid <= 1'b0;
      ev_offer_valid <= 1'b0;
    end else begin
      if (res_load) res_offer_valid <= |rq_valid;
      if (ev_load) ev_offer_valid <= |ev_pick;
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
  logic [1:0] load_select;
  logic select_any, hold_room, grant_any;
  logic [1:0] hold_count;
  logic room_one, room_two;

  // The room in the holding queue is registered for both outcomes of the
  // last grant, and select_any is a register of its own, so the grant
  // starts from one gate of registers.
  assign hold_room = select_any ? room_one : room_two;

  // The offer registers reload from a copy of their two select bits. With
  // the same bits, synthesis shares the reload with the grant logic and
  // places it beside the wide offer registers, far from the grant.
  assign res_load = !res_offer_valid || load_select[0];
  assign ev_load = !ev_offer_valid || load_select[1];

  ctrl_dup #(.WIDTH(2)) u_load_select (.clk(clk), .q(load_select),
    .d({grant_next[SRC_EVENT], grant_next[SRC_RESULT]} & {2{!rst}}));

  // The key unit's request is registered before it competes, so the grant
  // does not wait for the key unit's state decode. The registered request
  // stays up for two cycles after the select, and both are masked.
  logic key_valid_q, key_select_q;

  always_ff @(posedge clk) begin
    key_valid_q <= !rst && key_req_valid;
    key_select_q <= !rst && select[SRC_KEY];
  end

  always_comb begin
    logic [SOURCES-1:0] offer;
    logic walk_first, others, late;
    offer[SRC_WALK] = (init_busy || release_busy) && !(select[SRC_WALK] && walk_last);
    offer[SRC_RESULT] = res_offer_valid && !select[SRC_RESULT];
    offer[SRC_EVENT] = ev_offer_valid && !select[SRC_EVENT];
    offer[SRC_KEY] = key_valid_q && !select[SRC_KEY] && !key_select_q;
    offer[SRC_DISPATCH] = slot_valid && !select[SRC_DISPATCH];

    // While the tables are cleared nothing else goes in. A release walk
    // lets a waiting result through after each step, because results have
    // no ready and the walk lasts FLOWS cycles or more.
    walk_first = offer[SRC_WALK] && !(release_busy && select[SRC_WALK] && offer[SRC_RESULT]);
    others = hold_room && !walk_first && !init_busy;
    grant_next[SRC_WALK] = hold_room && walk_first;
    grant_next[SRC_RESULT] = others && offer[SRC_RESULT];
    late = slot_late && offer[SRC_DISPATCH];
    grant_next[SRC_EVENT] = others && !offer[SRC_RESULT] && !late && offer[SRC_EVENT];
    grant_next[SRC_KEY] = others && !offer[SRC_RESULT] && !late && !offer[SRC_EVENT] &&
                          offer[SRC_KEY];
    grant_next[SRC_DISPATCH] = others && !offer[SRC_RESULT] && offer[SRC_DISPATCH] &&
                               (late || !offer[SRC_EVENT] && !offer[SRC_KEY]);

    // some grant, without the order among the sources
    grant_any = hold_room && walk_first ||
                others && (offer[SRC_RESULT] || offer[SRC_EVENT] || offer[SRC_KEY] ||
                           offer[SRC_DISPATCH]);
  end

  always_ff @(posedge clk) begin
    select <= rst ? '0 : grant_next;
    select_any <= !rst && grant_any;
  end

  assign init_take = select[SRC_WALK] && init_busy;
  assign release_take = select[SRC_WALK] && !init_busy;
  assign key_req_ready = select[SRC_KEY];

  // The scheduler's dispatch waits in a slot of its own, so its ready is a
  // register and not the end of the grant logic.
  assign disp_ready = !slot_valid;

  // A dispatch that has waited SLOT_PATIENCE cycles goes ahead of the link
  // events and the key unit. Without that, events of a few flows with short
  // spans can fill every place in the holding queue for a hundred cycles
  // while an engine idles. Both of them wait for their grant anyway.
  localparam int SLOT_PATIENCE = 8;

  logic [3:0] slot_wait;

  always_ff @(posedge clk) begin
    if (rst || !slot_valid || select[SRC_DISPATCH])
      slot_wait <= '0;
    else if (!slot_late)
      slot_wait <= slot_wait + 1'b1;
    slot_late <= !rst && slot_valid && !select[SRC_DISPATCH] &&
                 (slot_late || slot_wait == 4'(SLOT_PATIENCE - 1));
  end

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
      slot_chacha <= disp_chacha;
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
    dispatch_req.tag = {3'b0, slot_chacha};

    chosen = select[SRC_WALK] ? walk_req : '0;
    if (select[SRC_RESULT]) chosen = chosen | res_offer;
    if (select[SRC_EVENT]) chosen = chosen | ev_offer;
    if (select[SRC_KEY]) chosen = chosen | key_req_entry;
    if (select[SRC_DISPATCH]) chosen = chosen | dispatch_req;
  end

  // Pipeline: a request waits in the holding queue and then at its head
  // until no stage holds its flow, then stages 0 address, 1 EBR, 2 to 4 row
  // compute, 5 decide, 6 select, 7 update, 8 write the row, 8 to 11
  // summaries, 12 write the summaries.
  localparam int STAGES = 13;

  logic [STAGES-1:0] st_valid;
  req_t [STAGES-1:0] st_req;
  // Every request but a register read writes. Reads enter only through
  // frd_pending, so the writes are the head's moves, shifted along.
  logic [STAGES-1:0] st_writes;

  req_t read_req;
  always_comb begin
    read_req = '0;
    read_req.kind = REQ_READ;
    read_req.flow = frd_pending_flow;
    read_req.ctype = {6'b0, frd_pending_index};
    read_req.flag = frd_pending_stale;
  end

  // Holding queue. The requests sit in a ring of four slots, the head and
  // up to three behind it, written and read through registered one-hot
  // pointers, so neither the grant nor the head's move fans out to the whole
  // request. Only the flow numbers shift, in a queue of their own. The
  // head's hazards against every stage are kept as a vector that shifts
  // with the pipeline. A request that becomes the head is compared with the
  // stages one cycle ahead, from registers only, so the decision to move on
  // is a wide OR and nothing more. A flow register read goes straight into
  // stage 0 and holds the head for that cycle, so it is answered within
  // eight cycles even behind a stalled request. It writes nothing.
  localparam int SLOTS = HOLD_DEPTH + 1;

  logic pre_valid, pre_move, promote;
  logic [FLOW_W-1:0] pre_flow;
  logic [HOLD_DEPTH-1:0][FLOW_W-1:0] hold_flow;
  req_t slot [SLOTS];
  logic [SLOTS-1:0] head_at, write_at, take_at, taking;
  logic [STAGES-1:0] hazard;
  req_t head;

  // the compares of a new head with every stage, which the move only selects
  logic [STAGES-1:0] hazard_hit;
  logic head_clear;

  assign head_clear = hazard == 0 && !frd_hold;
  assign pre_move = pre_valid && head_clear;
  assign promote = !pre_valid || head_clear;

  always_comb begin
    hazard_hit[0] = pre_move && pre_flow == hold_flow[0];
    for (int s = 0; s < STAGES - 1; s++)
      hazard_hit[s+1] = st_writes[s] && st_req[s].flow == hold_flow[0];
  end

  always_comb begin
    head = '0;
    for (int i = 0; i < SLOTS; i++)
      if (head_at[i]) head = head | slot[i];
  end

  // The flow queue takes the new flow number through its own copy of the
  // select, apart from the wide multiplexer of the whole request.
  logic [SOURCES-1:0] flow_select;
  logic [FLOW_W-1:0] chosen_flow;

  ctrl_dup #(.WIDTH(SOURCES)) u_flow_select (.clk(clk), .d(grant_next & {SOURCES{!rst}}),
    .q(flow_select));

  always_comb begin
    chosen_flow = '0;
    if (flow_select[SRC_WALK]) chosen_flow = chosen_flow | walk_flow;
    if (flow_select[SRC_RESULT]) chosen_flow = chosen_flow | res_offer.flow;
    if (flow_select[SRC_EVENT]) chosen_flow = chosen_flow | ev_offer.flow;
    if (flow_select[SRC_KEY]) chosen_flow = chosen_flow | key_req_entry.flow;
    if (flow_select[SRC_DISPATCH]) chosen_flow = chosen_flow | slot_flow;
  end

  // whether a grant is taken, one copy per slot
  ctrl_dup #(.WIDTH(SLOTS)) u_take (.clk(clk), .d({SLOTS{grant_any && !rst}}), .q(taking));

  always_ff @(posedge clk)
    for (int i = 0; i < SLOTS; i++)
      if (taking[i] && take_at[i]) slot[i] <= chosen;

  always_ff @(posedge clk) begin
    logic pop;
    logic [1:0] count;
    logic [HOLD_DEPTH-1:0][FLOW_W-1:0] next;
    logic [SLOTS-1:0] write_next;

    pop = promote && hold_count != 0;
    if (promote) begin
      pre_flow <= hold_flow[0];
      hazard <= hazard_hit;
    end else begin
      hazard <= {hazard[STAGES-2:0], 1'b0};
    end

    // the new flow is placed first and the queue shifted after, so the
    // place does not wait for the pop
    next = hold_flow;
    if (flow_select != 0) next[hold_count] = chosen_flow;
    if (pop)
      for (int i = 0; i < HOLD_DEPTH - 1; i++) next[i] = next[i+1];
    hold_flow <= next;
    count = hold_count - 2'(pop);

    // a grant now is taken next cycle, into the slot after this cycle's
    write_next = select_any ? {write_at[SLOTS-2:0], write_at[SLOTS-1]} : write_at;

    if (rst) begin
      pre_valid <= 1'b0;
      hold_count <= '0;
      room_one <= 1'b1;
      room_two <= 1'b1;
      head_at <= SLOTS'(1);
      write_at <= SLOTS'(1);
      take_at <= '0;
      st_valid <= '0;
      st_writes <= '0;
    end else begin
      if (promote) pre_valid <= hold_count != 0;
      hold_count <= count + 2'(select_any);
      room_one <= 3'(count) + 3'(select_any) <= 3'(HOLD_DEPTH - 2);
      room_two <= 3'(count) + 3'(select_any) <= 3'(HOLD_DEPTH - 1);
      if (pre_move) head_at <= {head_at[SLOTS-2:0], head_at[SLOTS-1]};
      write_at <= write_next;
      take_at <= write_next;
      st_valid <= {st_valid[STAGES-2:0], pre_move || frd_pending};
      st_writes <= {st_writes[STAGES-2:0], pre_move};
    end
    st_req <= {st_req[STAGES-2:0], frd_pending ? read_req : head};
  end

  // RESUME's sequence number waits in a queue of its own, which it joins
  // as the request enters the holding queue and leaves in stage 7, so the
  // other requests do not carry it. Requests keep their order from the
  // holding queue to stage 7, and at most 12 lie between.
  localparam int SEQ_DEPTH = 16;

  logic [63:0] resume_seq [SEQ_DEPTH];
  logic [$clog2(SEQ_DEPTH)-1:0] seq_wr, seq_rd;
  logic seq_push, seq_pop;
  logic [63:0] seq7;

  assign seq_push = select[SRC_EVENT] && ev_offer.kind == REQ_RESUME;
  assign seq_pop = st_valid[7] && st_req[7].kind == REQ_RESUME;
  assign seq7 = resume_seq[seq_rd];

  always_ff @(posedge clk) begin
    if (seq_push) resume_seq[seq_wr] <= ev_offer_seq;
    if (rst) begin
      seq_wr <= '0;
      seq_rd <= '0;
    end else begin
      if (seq_push) seq_wr <= seq_wr + 1'b1;
      if (seq_pop) seq_rd <= seq_rd + 1'b1;
    end
  end

`ifndef SYNTHESIS
  // sequence queue order and depth, checked with the flow of each entry
  logic [FLOW_W-1:0] resume_flow [SEQ_DEPTH];
  int seq_level;

  always_ff @(posedge clk) begin
    if (seq_push) resume_flow[seq_wr] <= ev_offer.flow;
    if (rst) begin
      seq_level <= 0;
    end else begin
      seq_level <= seq_level + int'(seq_push) - int'(seq_pop);
      if (seq_pop && (seq_level == 0 || resume_flow[seq_rd] != st_req[7].flow))
        $error("flow_ctrl: RESUME of flow %0d in stage 7 does not match its sequence entry", st_req[7].flow);
      if (seq_push && !seq_pop && seq_level >= SEQ_DEPTH)
        $error("flow_ctrl: RESUME sequence queue overflows");
    end
  end
`endif

  // flow table, head and tail
  logic row_we;
  logic [FW-1:0] row_waddr;
  flow_head_t head_rdata, head_wdata;
  flow_tail_t tail_rdata, tail_wdata;

  ctrl_ram #(.WIDTH($bits(flow_head_t)), .DEPTH(FLOWS)) u_rows (
    .clk   (clk),
    .we    (row_we),
    .waddr (row_waddr),
    .wdata (head_wdata),
    .re    (st_valid[0]),
    .raddr (FW'(st_req[0].flow)),
    .load  (1'b1),
    .rdata (head_rdata)
  );

  ctrl_ram #(.WIDTH($bits(flow_tail_t)), .DEPTH(FLOWS)) u_tails (
    .clk   (clk),
    .we    (row_we),
    .waddr (row_waddr),
    .wdata (tail_wdata),
    .re    (st_valid[3]),
    .raddr (FW'(st_req[3].flow)),
    .load  (1'b1),
    .rdata (tail_rdata)
  );

  // stage 2: row head in hand
  flow_head_t row2, row3, row4;
  logic known2, known3, known4;
  cut_p_t pre3;
  cut_a_t cut4;
  logic bound4, win_gt4, idle_span4;
  logic [BOUND_MAX-1:0] tail4;
  // the span's type change, which chooses the ring limit of stage 3
  logic type_change3;

  // A flow number beyond FLOWS reads some other row. Stage 5 answers its
  // span with a refusal and ignores everything else, so the row is not
  // gated here.
  assign known2 = 32'(st_req[2].flow) < FLOWS;
  assign row2 = head_rdata;

  // A due record cut while its link has fewer than cut_low unsent bytes is
  // cut at SHORT_CUT bytes at most. A 4,095-byte record seals for 23 us,
  // longer than those bytes last on the wire, and the link would idle. The
  // rest of the flow is due at once and seals beside it on the other
  // engines of the class.
  localparam int SHORT_CUT = 1024;

  logic [LINKS-1:0] unsent_low;

  always_ff @(posedge clk)
    for (int l = 0; l < LINKS; l++)
      unsent_low[l] <= {1'b0, eg_unsent[l]} < cut_low;

  always_ff @(posedge clk) begin
    row3 <= row2;
    known3 <= known2;
    type_change3 <= row2.spanned && st_req[2].ctype != row2.last_ctype;
    pre3 <= cut_pre(row_join(row2, '0));
    if (st_req[2].kind == REQ_DISPATCH && st_req[2].flag && unsent_low[st_req[2].link] &&
        row2.rec_max > LEN_W'(SHORT_CUT))
      pre3.rec_max <= LEN_W'(SHORT_CUT);
  end

  // bytes a ring may hold beside this many boundary charges
  function automatic logic [RING_W+2:0] ring_limit(input logic [3:0] charges);
    return (RING_W+3)'(RING_BYTES) - (RING_W+3)'(charges) * (RING_W+3)'(BOUND_CHARGE);
  endfunction

  // stage 3: the rest of the cut, and the compares of the request with the row
  logic [RING_W+2:0] fill4;
  logic [LINKS-1:0][14:0] eg_room;
  logic [14:0] eg_room4;

  // A window update that releases more than the link's slack keeps the
  // flow's full records out of the due order.
  logic signed [LINKS-1:0][24:0] link_slack;
  logic signed [24:0] slack4;

  // The egress test of stage 4 has its own copy of the three numbers whose
  // minimum is the record length, so it is placed apart from the cut.
  cut_a_t cut3;
  logic [LEN_W-1:0] egress_wbytes4, egress_rec_max4;
  logic [RING_W:0] egress_avail4;

  assign cut3 = cut_mid(row_join(row3, '0), pre3);

  ctrl_dup #(.WIDTH(2 * LEN_W + RING_W + 1)) u_egress_cut (.clk(clk),
    .d({cut3.wbytes, cut3.rec_max, cut3.avail}),
    .q({egress_wbytes4, egress_rec_max4, egress_avail4}));

  // Egress room for the content of one record. The link's room is chosen in
  // stage 3 from eg_free of stage 2, which shows a reservation from stage 7
  // on. That is safe because the scheduler sends a link's next dispatch only
  // once the last one is in stage 1, so they enter stage 0 at least eight
  // cycles apart.
  always_ff @(posedge clk)
    for (int l = 0; l < LINKS; l++)
      eg_room[l] <= (eg_free[l] > 15'(CHUNK_OVERHEAD)) ? eg_free[l] - 15'(CHUNK_OVERHEAD) : '0;

`ifndef SYNTHESIS
  // two dispatches of a link too close for the egress room
  always_ff @(posedge clk)
    for (int s = 3; s <= 6; s++)
      if (!rst && st_valid[2] && st_req[2].kind == REQ_DISPATCH && st_valid[s] &&
          st_req[s].kind == REQ_DISPATCH && st_req[s].link == st_req[2].link)
        $error("flow_ctrl: dispatches of link %0d in stages 2 and %0d", st_req[2].link, s);
`endif
  logic [RING_W+2:0] span_limit4, switch_limit4;
  logic span_bounds_ok4, switch_bounds_ok4;
  // the link and state compares of stage 4, registered from the stage 3 row
  logic here4, running_here4;
  // Epoch compares, made a stage ahead of their use. A link event or a
  // result acts only in the epoch it belongs to, and a row counts as
  // running only in the epoch of its RESUME, because after a restart the
  // link's release walk can still be on its way to the row.
  logic tag_hit4, epoch_now4, running_now4, event_here4, event_running4, event_away4;
  logic [TIME_W-1:0] age4;
  logic [ENGINES-1:0] ready_class4;

  // A type change at the write offset merges into a key switch that ends
  // the boundary queue. The position compare is made from the stage 3
  // registers, because straight after the table's output it missed timing.
  logic [BOUND_MAX-1:0] merge_at4;

  always_ff @(posedge clk) begin
    logic tag_hit;
    tag_hit = st_req[3].tag == link_epoch[st_req[3].link];

    for (int i = 0; i < BOUND_MAX; i++)
      merge_at4[i] <= int'(row3.nbound) == i + 1 && row3.bounds[i].pos == row3.wr_off &&
                      row3.bounds[i].key_switch && !row3.bounds[i].ctype_change;
    row4 <= row3;
    known4 <= known3;
    cut4 <= cut3;
    bound4 <= type_change3;
    fill4 <= (RING_W+3)'(row3.level) + (RING_W+3)'(st_req[3].length);
    // both limits are chosen by the type compare, registered in stage 2
    span_limit4 <= type_change3 ? ring_limit(row3.charges + 4'd1) : ring_limit(row3.charges);
    here4 <= row3.link == st_req[3].link;
    running_here4 <= row3.state == FLOW_RUNNING && row3.link == st_req[3].link;
    epoch_now4 <= row3.epoch == link_epoch[row3.link];
    running_now4 <= row3.state == FLOW_RUNNING && row3.epoch == link_epoch[row3.link];
    tag_hit4 <= tag_hit;
    event_here4 <= row3.link == st_req[3].link && tag_hit;
    event_running4 <= row3.state == FLOW_RUNNING && row3.link == st_req[3].link && tag_hit;
    event_away4 <= (row3.state == FLOW_RUNNING || row3.state == FLOW_IDLE) &&
                   row3.link != st_req[3].link && tag_hit;
    span_bounds_ok4 <= type_change3 ? row3.charges < 4'(BOUND_MAX) : row3.charges <= 4'(BOUND_MAX);
    switch_limit4 <= ring_limit(row3.charges + 4'd1);
    switch_bounds_ok4 <= row3.charges < 4'(BOUND_MAX);
    win_gt4 <= serial_gt(st_req[3].value, row3.win_edge);
    // a type change at an empty head needs no boundary
    idle_span4 <= row3.nbound == 0 && row3.staged == 0 && row3.head == row3.wr_off;
    for (int i = 0; i < BOUND_MAX; i++) tail4[i] <= int'(row3.nbound) == i;
    age4 <= now - st_req[3].value[TIME_W-1:0];
    eg_room4 <= eg_room[st_req[3].link];
    slack4 <= link_slack[st_req[3].link];
    ready_class4 <= job_ready & (row3.suite == SUITE_CHACHA20 ? chacha_engines : ~chacha_engines);
  end

  // stage 4: record length and the other compares
  flow_head_t row5_head;
  flow_row_t row5;
  // one-hot request kind; the read and the unused code select nothing
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] kind5;
  /* verilator lint_on UNUSEDSIGNAL */
  logic known5;
  logic [LEN_W-1:0] len5;
  logic full5, closes5, split_passed5, egress_ok5, engine_found5;
  logic epoch_now5, running5, running_now5, cuts5, empties5, late5, level_over5, staged_zero5;
  logic release_hit5, prep_clear5, span_grant5, span_halt5, bound_new5, bound_idle5;
  logic window_hit5, switch_add5, switch_halt5, resume_hit5, commit_hit5, tag_hit5;
  logic live5, resume_halt5, install_wait5, defer5;
  logic [3:0] prep_tag5;
  logic [BOUND_MAX-1:0] merge_at5, new_at5, tail5;
  logic merge5, used5;
  logic [LEN_W-1:0] limit5;
  logic [3:0] charges_pop5;
  logic [2:0] engine5;
  logic [ENGINES-1:0] chosen5;
  logic [ENGINES-1:0] engine_ready_mask, claimed, claim6, claim5;
  logic [2:0] engine_start;
  logic [ENGINES-1:0][ENGINES-1:0] ahead;
  // A dispatch's link decoded a stage early, and the link field copied
  // apart for the key unit's job and for the per-link answers, because the
  // one register of req5.link fed all three across the flow context.
  logic [LINKS-1:0] dispatch_at5;
  // a late result's link, with every stage 4 condition of it but the row's
  logic [LINKS-1:0] late_at5;
  logic [LINKS-1:0][1:0] early5;
  logic [1:0] link5_job, link5_answer;

  ctrl_dup #(.WIDTH(4)) u_link5 (.clk(clk), .d({2{st_req[4].link}}), .q({link5_job, link5_answer}));

  // The rotation's start as the engines that come before each one, from
  // the start on, so that the choice is a few gates and no carry chain on
  // the loop through claim5.
  always_ff @(posedge clk)
    for (int e = 0; e < ENGINES; e++)
      for (int j = 0; j < ENGINES; j++)
        ahead[e][j] <= j != e && (int'(engine_start) <= e ? j >= int'(engine_start) && j < e
                                                         : j >= int'(engine_start) || j < e);
  logic [31:0] win_next5;

  // An engine is free for a dispatch while it is ready and no job is on its
  // way to it, including the one that stage 5 may be committing now. The
  // ready bits are registered in stage 3 with the flow's class applied.
  assign engine_ready_mask = ready_class4 & ~claimed & ~claim6 & ~claim5;

  // A slot drops job_ready in the cycle after it takes a job, while the
  // ready bits of stage 4 are a cycle old, so after a long job the claim
  // ends a cycle after the take. Otherwise stage 4 could send a job to a
  // slot that has just filled, and it would wait in the key unit for as long
  // as that slot stays full. After a job of up to SHORT_JOB bytes the slot
  // takes again soon, and a job that waits for it there arrives sooner than
  // one that is refused and dispatched anew, so that claim ends at the take.
  localparam int SHORT_JOB = 64;

  logic [ENGINES-1:0] taken_q, short_job;

  always_ff @(posedge clk) begin
    taken_q <= rst ? '0 : job_taken;
    claimed <= rst ? '0 : (claimed | claim6) & ~(job_taken & short_job | taken_q & ~short_job);
  end

`ifndef SYNTHESIS
  // the short compares of stage 4 need these top bits clear
  always_ff @(posedge clk)
    if (!rst && st_valid[4] &&
        (cut4.bound_closes && cut4.to_bound[RING_W:LEN_W] != 0 ||
         cut4.split_in_max && cut4.to_split[RING_W:LEN_W] != 0 ||
         cut4.max_in_staged && cut4.staged[RING_W:LEN_W] != 0))
      $error("flow_ctrl: stage 4 distance beyond rec_max with its flag set");
`endif

  always_ff @(posedge clk) begin
    // sealable bytes are only needed after the update
    /* verilator lint_off UNUSEDSIGNAL */
    cut_b_t b;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [RING_W:0] length;
    logic [ENGINES-1:0] chosen_engine;
    logic room_ok, switch_ok, found, here, engine_user;
    logic [RING_W+3:0] room_diff, switch_diff;
    req_kind_e kind;

    b = cut_b(cut4);
    length = (RING_W+1)'(st_req[4].length);
    kind = st_req[4].kind;
    here = here4;
    row5_head <= row4;
    known5 <= known4;
    len5 <= b.len;
    full5 <= b.full;
    closes5 <= b.closes;
    split_passed5 <= b.split_passed;

    // An empty stage and a request for a flow beyond FLOWS act as a read,
    // which changes nothing. Only a span of such a flow is answered. The
    // kind goes on one-hot, so each condition of stage 5 is one gate.
    if (!st_valid[4] || (!known4 && kind != REQ_SPAN_BEGIN && kind != REQ_INIT))
      kind5 <= 16'(1) << REQ_READ;
    else
      kind5 <= 16'(1) << kind;

    for (int l = 0; l < LINKS; l++) begin
      dispatch_at5[l] <= st_valid[4] && known4 && kind == REQ_DISPATCH && st_req[4].link == 2'(l);
      late_at5[l] <= st_valid[4] && known4 && kind == REQ_RESULT && !st_req[4].flag &&
                     st_req[4].link == 2'(l) && age4 > TIME_W'(LATE_AGE);
      for (int c = 0; c < 2; c++)
        early5[l][c] <= st_valid[4] && known4 && kind == REQ_DISPATCH && st_req[4].link == 2'(l) &&
                        !st_req[4].flag && st_req[4].tag[0] == 1'(c);
    end

    // Whether a record can be cut, and whether it takes every staged byte,
    // come from the three numbers whose minimum is the length, in parallel.
    cuts5 <= cut4.usable && cut4.has_window && cut4.rec_max != 0 && cut4.has_avail;
    // max_in_staged holds only for staged below rec_max
    empties5 <= cut4.wbytes >= cut4.staged[LEN_W-1:0] && cut4.max_in_staged && cut4.avail_all;
    running5 <= running_here4 && running_now4;
    running_now5 <= running_now4;
    epoch_now5 <= epoch_now4;
    live5 <= (row4.state == FLOW_RUNNING || row4.state == FLOW_HALTED) && here && tag_hit4;

    // Ring room: level + length + 2,048 per boundary, new one included. The
    // charges only set the limit the sum is compared with. Each compare is
    // the sign of a difference, so that synthesis keeps it on a carry chain.
    // Written as a compare, it became six levels of LUTs.
    room_diff = {1'b0, span_limit4} - {1'b0, fill4};
    switch_diff = {1'b0, switch_limit4} - (RING_W+4)'(row4.level);
    room_ok = span_bounds_ok4 && !room_diff[RING_W+3];
    switch_ok = switch_bounds_ok4 && !switch_diff[RING_W+3];

    // conditions of the update, one flag each
    release_hit5 <= row4.state != FLOW_UNUSED && here;
    prep_clear5 <= row4.tag == st_req[4].tag && row4.key_wait;
    tag_hit5 <= row4.tag == st_req[4].tag;
    prep_tag5 <= row4.tag + 4'(st_req[4].flag);
    staged_zero5 <= row4.staged == 0;
    defer5 <= $signed({10'b0, row4.staged}) > slack4;
    span_halt5 <= known4 && (event_away4 || event_running4 && !room_ok);
    span_grant5 <= known4 && event_running4 && room_ok;
    bound_new5 <= bound4 && !idle_span4;
    bound_idle5 <= bound4 && idle_span4;
    for (int i = 0; i < BOUND_MAX; i++) begin
      merge_at5[i] <= i + 1 < BOUND_MAX && merge_at4[i];
      new_at5[i] <= merge_at4 == 0 && tail4[i];
    end
    window_hit5 <= row4.state != FLOW_UNUSED && win_gt4 && tag_hit4;
    switch_add5 <= event_running4 && switch_ok;
    switch_halt5 <= event_running4 && !switch_ok;
    // A running flow takes RESUME only once drained; otherwise it halts.
    // A halted flow's install waits until none of its records is in an engine.
    resume_hit5 <= (row4.state == FLOW_IDLE || row4.state == FLOW_RUNNING && row4.level == 0) &&
                   event_here4;
    resume_halt5 <= event_running4 && row4.level != 0;
    install_wait5 <= row4.state == FLOW_HALTED && row4.level != row4.staged;
    commit_hit5 <= running_now4 && b.at_bound && row4.bounds[0].key_switch &&
                   row4.bounds[0].gen == st_req[4].ctype[2] && row4.pend_used &&
                   row4.pend_gen == st_req[4].ctype[2];
    if (st_req[4].length < 16'd2) limit5 <= LEN_W'(1);
    else if (st_req[4].length > 16'(REC_MAX + 1)) limit5 <= LEN_W'(REC_MAX);
    else limit5 <= LEN_W'(st_req[4].length - 16'd1);
    charges_pop5 <= row4.charges - 4'(row4.bounds[0].key_switch) - 4'(row4.bounds[0].ctype_change);
    late5 <= age4 > TIME_W'(LATE_AGE);
    level_over5 <= row4.level > length;
    win_next5 <= row4.win_pos + 32'(OVERHEAD);

    // The record fits the egress ring when any of the three numbers whose
    // minimum is its length fits, so the test does not wait for the length.
    egress_ok5 <= {2'b0, egress_wbytes4} <= eg_room4 || {2'b0, egress_rec_max4} <= eg_room4 ||
                  egress_avail4 <= eg_room4;

    // engine for a dispatch or a prep, rotating over the class's free engines
    for (int e = 0; e < ENGINES; e++)
      chosen_engine[e] = engine_ready_mask[e] && (engine_ready_mask & ahead[e]) == 0;
    found = engine_ready_mask != 0;
    engine_found5 <= found;
    chosen5 <= chosen_engine;
    engine_user = st_valid[4] && (kind == REQ_DISPATCH || kind == REQ_PREP);
    claim5 <= engine_user ? chosen_engine : '0;

    merge5 <= |merge_at4;
    tail5 <= tail4;
    used5 <= row4.state != FLOW_UNUSED && tag_hit4;
  end

  // Stage 5 decides. It answers the sources and commits dispatches, and it
  // registers each event of the update (this kind, under these conditions).
  // Stage 6 turns the events into one select per field group, registered
  // and copied so that no select drives more than a few dozen cells, and
  // stage 7 only merges the values under their selects.
  typedef struct packed {
    logic init, release_running, active, active_unused, pending, resume, clear, wipe, again;
    logic result, result_less, result_late, key_clear, send, send_first, split;
    logic halt, grant, grant_type, window, switch_add, limit, commit;
    logic dispatch, dispatch_old, split_clear, pop, pop_type, bound, bound_count;
    logic [BOUND_MAX-1:0] bound_at, merge_at, switch_at;
  } row_event_t;

  logic e_init, e_release, e_active, e_pending, e_resume, e_clear, e_result, e_key_clear;
  logic e_send, e_halt, e_grant, e_window, e_switch, e_limit, e_commit, e_prep, e_again;
  logic e_try, e_dispatch, e_pop, e_bound;
  row_event_t event5;

  // the chosen engine is registered one-hot and numbered here
  always_comb begin
    engine5 = '0;
    for (int e = 0; e < ENGINES; e++)
      if (chosen5[e]) engine5 = engine5 | 3'(e);
  end

  // each stage from here on uses a few fields of the request and the row
  /* verilator lint_off UNUSEDSIGNAL */
  req_t req5;

  assign req5 = st_req[5];
  assign row5 = row_join(row5_head, tail_rdata);

  // Per-flow register answer, eight cycles after frd_valid. A row of an
  // epoch that its link has left reads as its release walk leaves it: a
  // running flow idle and the pending entry free. The walk changes no other
  // field that a register shows, so the answer is the same before the walk
  // reaches the row and after.
  flow_state_e state_shown5;

  assign state_shown5 = row5.state == FLOW_RUNNING && !epoch_now5 ? FLOW_IDLE : row5.state;

  always_ff @(posedge clk) begin
    frd_done <= st_valid[5] && st_req[5].kind == REQ_READ;
    case (st_req[5].ctype[1:0])
      2'd0: frd_data <= {18'b0, row5.suite, 2'b0, row5.link, 2'b0, row5.gen,
                         row5.pend_used && epoch_now5, 2'b0, state_shown5};
      2'd1: frd_data <= row5.records;
      2'd2: frd_data <= row5.bytes;
      default: frd_data <= row5.late;
    endcase
    if (st_req[5].flag) frd_data <= '0;
  end

  always_comb begin
    row_event_t v;

    e_init = kind5[REQ_INIT];
    e_release = kind5[REQ_RELEASE] && release_hit5;
    e_active = kind5[REQ_INSTALL] && !running_now5 && !install_wait5;
    e_pending = kind5[REQ_INSTALL] && running_now5 && !row5.pend_used;
    e_resume = kind5[REQ_RESUME] && resume_hit5;
    e_clear = e_release || e_resume || e_active;
    e_result = kind5[REQ_RESULT] && !req5.flag && live5;
    e_key_clear = kind5[REQ_RESULT] && req5.flag && prep_clear5 || kind5[REQ_READY] && tag_hit5;
    e_send = kind5[REQ_SPAN_END] && live5;
    e_halt = kind5[REQ_SPAN_BEGIN] && span_halt5 || kind5[REQ_KEY_SWITCH] && switch_halt5 ||
             kind5[REQ_RESUME] && resume_halt5;
    e_grant = kind5[REQ_SPAN_BEGIN] && span_grant5;
    e_window = kind5[REQ_WINDOW] && window_hit5;
    e_switch = kind5[REQ_KEY_SWITCH] && switch_add5;
    e_limit = kind5[REQ_LIMIT] && used5;
    e_commit = kind5[REQ_COMMIT] && commit_hit5;
    e_prep = kind5[REQ_PREP] && engine_found5;
    e_again = e_prep && req5.flag;
    e_try = kind5[REQ_DISPATCH] && running5 && cuts5 && (req5.flag || full5) && engine_found5;
    e_dispatch = e_try && egress_ok5;
    e_pop = e_commit || e_dispatch && closes5 && !row5.bounds[0].key_switch;
    e_bound = e_grant && bound_new5;

    v.init = e_init;
    v.release_running = e_release && row5.state == FLOW_RUNNING;
    v.active = e_active;
    v.active_unused = e_active && row5.state == FLOW_UNUSED;
    v.pending = e_pending;
    v.resume = e_resume;
    v.clear = e_clear;
    v.wipe = e_init || e_clear;
    v.again = e_again;
    v.result = e_result;
    v.result_less = e_result && level_over5;
    v.result_late = e_result && late5;
    v.key_clear = e_key_clear;
    v.send = e_send;
    v.send_first = e_send && staged_zero5;
    v.split = e_send && !staged_zero5 && !row5.split_valid;
    v.halt = e_halt;
    v.grant = e_grant;
    v.grant_type = e_grant && (bound_idle5 || !row5.spanned);
    v.window = e_window;
    v.switch_add = e_switch;
    v.limit = e_limit;
    v.commit = e_commit;
    v.dispatch = e_dispatch;
    v.dispatch_old = e_dispatch && !empties5 && row5.split_valid && split_passed5;
    v.split_clear = e_dispatch && (empties5 || row5.split_valid && split_passed5);
    v.pop = e_pop;
    v.pop_type = e_pop && row5.bounds[0].ctype_change;
    v.bound = e_bound;
    v.bound_count = e_bound && !merge5 || e_switch;
    for (int i = 0; i < BOUND_MAX; i++) begin
      v.bound_at[i] = e_bound && new_at5[i];
      v.merge_at[i] = e_bound && merge_at5[i];
      v.switch_at[i] = e_switch && tail5[i];
    end
    event5 = v;
  end

  // stage 5: answers, job and egress reservation
  flow_row_t row6;
  /* verilator lint_on UNUSEDSIGNAL */
  row_event_t event6;
  logic known6, empties6, defer6;
  logic [LINKS-1:0] halt6;
`ifndef SYNTHESIS
  // late_at5 is the stage 5 late result's link but for the row's conditions
  always_ff @(posedge clk)
    for (int l = 0; l < LINKS; l++)
      if (!rst && late_at5[l] != (kind5[REQ_RESULT] && !req5.flag && late5 && link5_answer == 2'(l)))
        $error("flow_ctrl: late result flag %b of link %0d", late_at5[l], l);
`endif

  logic [LINKS-1:0][31:0] late6;
  logic ack6_install, ack6_commit, ack6_prep, ack6_ready, ack6_result, ack6_ok, hkey6_we;
  logic [3:0] ack6_tag;
  install_code_e ack6_code;
  logic jh6_valid, jh6_prep;
  logic [FLOW_W-1:0] jh6_flow;
  logic [LEN_W-1:0] jh6_length;
  job_head_t jh5;

  // The job is formed in stage 5 whatever the outcome and written into the
  // key unit's queue there, and only its valid waits a cycle for the
  // decision, which keeps the decision's fanout small.
  always_comb begin
    logic prep;
    prep = kind5[REQ_PREP];
    jh5.prep = prep;
    jh5.engine = engine5;
    jh5.suite = row5.suite;
    jh5.seq = prep ? '0 : row5.seq;
    jh5.ctype = prep ? '0 : row5.ctype;
    jh5.length = prep ? '0 : len5;
    jh5.flow = req5.flow;
    jh5.link = prep ? row5.link : link5_job;
    jh5.epoch = prep ? prep_tag5 : row5.epoch;
    jh5.src = prep ? '0 : row5.head;
    jh5.dst = prep ? '0 : eg_alloc[link5_job];
    jh5.arrival = prep ? '0 : row5.t_old;
  end
  logic done6_valid, done6_commit, done6_egress, refuse6;
  logic segment_end6, segment_new6;
  // A full dispatch's outcome is decoded to its scheduler lane here, so
  // the stage 6 request does not reach the enables of the lane's history.
  logic [LINKS-1:0][1:0] early6;
  logic [1:0] rotate;
  logic [12:0] done6_bytes;
  logic [LEN_W-1:0] len6, limit6;
  logic [3:0] charges_pop6;
  logic [31:0] win_next6;

  always_ff @(posedge clk) begin
    /* verilator lint_off UNUSEDSIGNAL */
    flow_row_t o;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [12:0] chunk;

    o = row5;
    chunk = len5 + 13'(CHUNK_OVERHEAD);

    row6 <= row5;
    event6 <= event5;
    known6 <= known5;
    empties6 <= empties5;
    defer6 <= defer5;
    len6 <= len5;
    limit6 <= limit5;
    charges_pop6 <= charges_pop5;
    win_next6 <= win_next5;

    grant_valid <= '0;
    resv_valid <= '0;
    halt6 <= '0;
    late6 <= '0;
    hkey6_we <= e_key_clear && kind5[REQ_RESULT];
    jh6_valid <= e_prep || e_dispatch;
    claim6 <= (e_prep || e_dispatch) ? chosen5 : '0;

    if (kind5[REQ_SPAN_BEGIN]) begin
      grant_valid[link5_answer] <= 1'b1;
      grant[link5_answer].offset <= o.wr_off;
      grant[link5_answer].ok <= e_grant;
    end
    if (e_halt) halt6[link5_answer] <= 1'b1;
    for (int l = 0; l < LINKS; l++)
      if (late_at5[l] && live5) late6[l] <= 32'(req5.length);

    // answers to the key unit
    ack6_install <= kind5[REQ_INSTALL];
    ack6_commit <= kind5[REQ_COMMIT];
    ack6_prep <= kind5[REQ_PREP];
    ack6_ready <= kind5[REQ_READY];
    ack6_result <= kind5[REQ_RESULT] && req5.flag;
    ack6_ok <= e_commit || e_prep || e_key_clear || kind5[REQ_INSTALL] && !install_wait5;
    ack6_tag <= (e_active || e_commit) ? o.tag + 1'b1 : o.tag;
    if (kind5[REQ_INSTALL] && running_now5)
      ack6_code <= o.pend_used ? INST_PENDING_BUSY : INST_PENDING;
    else
      ack6_code <= INST_ACTIVE;

    jh6_prep <= jh5.prep;
    jh6_flow <= jh5.flow;
    jh6_length <= jh5.length;

    done6_valid <= kind5[REQ_DISPATCH];
    segment_end6 <= e_dispatch && closes5;
    segment_new6 <= event5.bound_count;
    early6 <= early5;
    refuse6 <= kind5[REQ_DISPATCH] && running5 && cuts5 && (req5.flag || full5) && !engine_found5;
    if (kind5[REQ_DISPATCH]) begin
      done6_egress <= e_try && !egress_ok5;
      done6_bytes <= chunk;
      done6_commit <= e_dispatch;
    end
    for (int l = 0; l < LINKS; l++)
      if (dispatch_at5[l]) resv_bytes[l] <= chunk;
    if (e_dispatch) begin
      resv_valid[link5_answer] <= 1'b1;
      engine_start <= (engine5 == 3'(ENGINES - 1)) ? 3'd0 : engine5 + 1'b1;
    end
    if (rst) engine_start <= '0;
  end

  // H of a prep result is taken from the one engine that holds the prep,
  // known from its claim, so that the result registers are not copied for
  // every engine. Only one prep is ever in flight. The selects are copied
  // per quarter of H.
  logic prep_load;
  logic [3:0][ENGINES-1:0] prep_engine;
  logic [127:0] hkey_in;

  assign prep_load = jh6_valid && jh6_prep;

  ctrl_dup #(.WIDTH(4 * ENGINES)) u_prep_engine (.clk(clk), .q(prep_engine),
    .d(prep_load ? {4{claim6}} : prep_engine));

  always_ff @(posedge clk)
    for (int q = 0; q < 4; q++) begin
      logic [31:0] part;
      part = '0;
      for (int e = 0; e < ENGINES; e++)
        if (prep_engine[q][e]) part = part | res[e].hkey[32*q +: 32];
      hkey_in[32*q +: 32] <= part;
    end

  // Length class of the job each engine has claimed. An AES-GCM slot may
  // take a job while its core still issues the one before, which then
  // decides how soon the slot takes again, so both must be short.
  logic [ENGINES-1:0] last_short;

  always_ff @(posedge clk)
    for (int e = 0; e < ENGINES; e++)
      if (rst) begin
        short_job[e]  <= 1'b1;
        last_short[e] <= 1'b1;
      end else if (claim6[e]) begin
        short_job[e]  <= jh6_length <= LEN_W'(SHORT_JOB) && last_short[e];
        last_short[e] <= jh6_length <= LEN_W'(SHORT_JOB);
      end

  // stage 6: selects of the wide fields, values they choose from, and the
  // narrow fields worked out whole
  typedef struct packed {
    logic head_keep, head_sum;
    logic wr_keep, wr_next;
    logic staged_keep, staged_more, staged_less;
    logic level_keep, level_less, level_more, level_resume;
    logic pos_keep, pos_value, pos_sum;
    logic edge_keep, edge_value;
    logic seq_keep, seq_value, seq_next;
    logic old_keep, old_now, old_new;
    logic new_keep, new_now;
    logic count_keep, count_next;
    logic late_keep, late_next;
    logic [BOUND_MAX-1:0] bound_keep, bound_shift, bound_write;
    logic [BOUND_MAX-1:0] type_keep, type_shift, type_set;
  } row_select_t;

  row_select_t select6;
  flow_row_t narrow6;

  // no select at all gives zero
  always_comb begin
    row_select_t s;
    /* verilator lint_off UNUSEDSIGNAL */
    row_event_t v;
    /* verilator lint_on UNUSEDSIGNAL */

    v = event6;
    s.head_sum = v.dispatch;
    s.head_keep = !(v.wipe || v.dispatch);
    s.wr_next = v.grant;
    s.wr_keep = !(v.wipe || v.grant);
    s.staged_more = v.send;
    s.staged_less = v.dispatch;
    s.staged_keep = !(v.wipe || v.send || v.dispatch);
    s.level_less = v.result_less;
    s.level_more = v.grant;
    s.level_resume = v.resume;
    s.level_keep = !(v.init || v.clear || v.result || v.grant);
    s.pos_value = v.resume;
    s.pos_sum = v.dispatch;
    s.pos_keep = !(v.init || v.resume || v.dispatch);
    s.edge_value = v.window || v.resume;
    s.edge_keep = !(v.init || v.window || v.resume);
    s.seq_value = v.resume;
    s.seq_next = v.dispatch;
    s.seq_keep = !(v.init || v.resume || v.commit || v.dispatch);
    s.old_now = v.send_first;
    s.old_new = v.dispatch_old;
    s.old_keep = !(v.init || v.send_first || v.dispatch_old);
    s.new_now = v.split;
    s.new_keep = !(v.init || v.split);
    s.count_next = v.result;
    s.count_keep = !(v.init || v.result);
    s.late_next = v.result_late;
    s.late_keep = !(v.init || v.result_late);
    for (int i = 0; i < BOUND_MAX; i++) begin
      s.bound_write[i] = v.bound_at[i] || v.switch_at[i];
      s.bound_shift[i] = v.pop && i < BOUND_MAX - 1;
      s.bound_keep[i] = !(v.wipe || v.pop || v.bound_at[i] || v.switch_at[i]);
      s.type_set[i] = v.bound_at[i] || v.merge_at[i];
      s.type_shift[i] = v.pop && i < BOUND_MAX - 1;
      s.type_keep[i] = !(v.wipe || v.pop || v.bound_at[i] || v.merge_at[i] || v.switch_at[i]);
    end
    select6 = s;
  end

  // narrow fields; the events are exclusive, so their order does not matter
  always_comb begin
    /* verilator lint_off UNUSEDSIGNAL */
    flow_row_t o;
    req_t r;
    row_event_t v;
    /* verilator lint_on UNUSEDSIGNAL */
    flow_row_t n;

    o = row6;
    r = st_req[6];
    v = event6;
    n = row6;
    if (v.init) n = '0;

    if (v.release_running || v.active) n.state = FLOW_IDLE;
    if (v.halt) n.state = FLOW_HALTED;
    if (v.resume) n.state = FLOW_RUNNING;
    if (v.active) n.link = r.link;
    if (v.active || v.commit) begin
      n.suite = suite_e'(r.ctype[1:0]);
      n.gen = r.ctype[2];
    end
    if (v.active || v.commit || v.again) begin
      n.tag = o.tag + 1'b1;
      n.key_wait = 1'b1;
    end
    if (v.clear && !v.resume || v.commit) n.pend_used = 1'b0;
    if (v.pending) begin
      n.pend_used = 1'b1;
      n.pend_gen = r.ctype[2];
    end
    if (v.key_clear) n.key_wait = 1'b0;
    if (v.resume) n.epoch = r.tag;

    if (v.clear) n.spanned = 1'b0;
    if (v.grant) begin
      n.spanned = 1'b1;
      n.last_ctype = r.ctype;
    end
    if (v.grant_type) n.ctype = r.ctype;
    if (v.pop_type) n.ctype = o.bounds[0].ctype;

    if (v.limit) n.rec_max = limit6;
    if (v.active_unused) n.rec_max = LEN_W'(REC_MAX);

    // boundary queue: count, charges and the flags of each entry
    if (v.clear) begin
      n.nbound = '0;
      n.charges = '0;
    end
    if (v.pop) begin
      n.nbound = o.nbound - 1'b1;
      n.charges = charges_pop6;
    end
    if (v.bound_count) n.nbound = o.nbound + 1'b1;
    if (v.bound || v.switch_add) n.charges = o.charges + 1'b1;
    for (int i = 0; i < BOUND_MAX; i++) begin
      if (v.clear) begin
        n.bounds[i].key_switch = 1'b0;
        n.bounds[i].gen = 1'b0;
        n.bounds[i].ctype_change = 1'b0;
      end
      if (v.pop) begin
        n.bounds[i].key_switch = i < BOUND_MAX - 1 && o.bounds[(i + 1) % BOUND_MAX].key_switch;
        n.bounds[i].gen = i < BOUND_MAX - 1 && o.bounds[(i + 1) % BOUND_MAX].gen;
        n.bounds[i].ctype_change = i < BOUND_MAX - 1 && o.bounds[(i + 1) % BOUND_MAX].ctype_change;
      end
      if (v.bound_at[i]) begin
        n.bounds[i].key_switch = 1'b0;
        n.bounds[i].gen = 1'b0;
      end
      if (v.bound_at[i] || v.merge_at[i]) n.bounds[i].ctype_change = 1'b1;
      if (v.switch_at[i]) begin
        n.bounds[i].key_switch = 1'b1;
        n.bounds[i].gen = r.ctype[0];
        n.bounds[i].ctype_change = 1'b0;
      end
    end

    if (v.clear || v.send_first || v.split_clear) n.split_valid = 1'b0;
    if (v.clear || v.dispatch && empties6) n.defer = 1'b0;
    if (v.window) n.defer = defer6;
    if (v.split) n.split_valid = 1'b1;
    narrow6 = n;
  end

  flow_row_t row7, narrow7;
  logic known7;
  logic [RING_W-1:0] head_sum7, wr_next7, split_next7;
  logic [RING_W:0] staged_more7, staged_less7, level_less7, level_more7, level_resume7;
  logic [31:0] pos_sum7, records_next7, bytes_next7, late_next7;
  logic [63:0] seq_next7;

  always_ff @(posedge clk) begin
    /* verilator lint_off UNUSEDSIGNAL */
    flow_row_t o;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [RING_W:0] length;

    o = row6;
    length = (RING_W+1)'(st_req[6].length);
    row7 <= row6;
    narrow7 <= narrow6;
    known7 <= known6;

    head_sum7 <= o.head + RING_W'(len6);
    wr_next7 <= o.wr_off + RING_W'(length);
    split_next7 <= o.head + RING_W'(o.staged);
    staged_more7 <= o.staged + length;
    staged_less7 <= o.staged - (RING_W+1)'(len6);
    level_less7 <= o.level - length;
    level_more7 <= o.level + length;
    level_resume7 <= o.level - o.staged;
    pos_sum7 <= win_next6 + 32'(len6);
    seq_next7 <= o.seq + 1'b1;
    records_next7 <= o.records + 1'b1;
    bytes_next7 <= o.bytes + 32'(st_req[6].length);
    late_next7 <= o.late + 32'(st_req[6].length);
  end

  // select copies, one per field group
  logic [2:0] seq_low7, seq_high7, pos7;
  logic [1:0] edge7, records7, bytes7, late7;
  logic [2:0] old7;
  logic [1:0] new7;
  logic [3:0] ring7;
  logic [6:0] count7;
  logic [BOUND_MAX-1:0][5:0] bound7;

  ctrl_dup #(.WIDTH(3)) u_select_seq_low (.clk(clk), .q(seq_low7),
    .d({select6.seq_keep, select6.seq_value, select6.seq_next}));
  ctrl_dup #(.WIDTH(3)) u_select_seq_high (.clk(clk), .q(seq_high7),
    .d({select6.seq_keep, select6.seq_value, select6.seq_next}));
  ctrl_dup #(.WIDTH(3)) u_select_pos (.clk(clk), .q(pos7),
    .d({select6.pos_keep, select6.pos_value, select6.pos_sum}));
  ctrl_dup #(.WIDTH(2)) u_select_edge (.clk(clk), .q(edge7),
    .d({select6.edge_keep, select6.edge_value}));
  ctrl_dup #(.WIDTH(2)) u_select_records (.clk(clk), .q(records7),
    .d({select6.count_keep, select6.count_next}));
  ctrl_dup #(.WIDTH(2)) u_select_bytes (.clk(clk), .q(bytes7),
    .d({select6.count_keep, select6.count_next}));
  ctrl_dup #(.WIDTH(2)) u_select_late (.clk(clk), .q(late7),
    .d({select6.late_keep, select6.late_next}));
  ctrl_dup #(.WIDTH(3)) u_select_old (.clk(clk), .q(old7),
    .d({select6.old_keep, select6.old_now, select6.old_new}));
  ctrl_dup #(.WIDTH(2)) u_select_new (.clk(clk), .q(new7),
    .d({select6.new_keep, select6.new_now}));
  ctrl_dup #(.WIDTH(4)) u_select_ring (.clk(clk), .q(ring7),
    .d({select6.head_keep, select6.head_sum, select6.wr_keep, select6.wr_next}));
  ctrl_dup #(.WIDTH(7)) u_select_count (.clk(clk), .q(count7),
    .d({select6.staged_keep, select6.staged_more, select6.staged_less, select6.level_keep,
        select6.level_less, select6.level_more, select6.level_resume}));

  for (genvar i = 0; i < BOUND_MAX; i++) begin : g_bound_select
    ctrl_dup #(.WIDTH(6)) u_select (.clk(clk), .q(bound7[i]),
      .d({select6.bound_keep[i], select6.bound_shift[i], select6.bound_write[i],
          select6.type_keep[i], select6.type_shift[i], select6.type_set[i]}));
  end

  // stage 7: update, an AND-OR merge of the values under their selects
  flow_row_t row8;
  logic known8;

  function automatic logic [63:0] merge2(input logic keep, input logic [63:0] old_value,
                                         input logic take, input logic [63:0] value);
    return ({64{keep}} & old_value) | ({64{take}} & value);
  endfunction

  always_ff @(posedge clk) begin
    /* verilator lint_off UNUSEDSIGNAL */
    flow_row_t o;
    req_t r;
    /* verilator lint_on UNUSEDSIGNAL */
    flow_row_t n;

    o = row7;
    r = st_req[7];
    n = narrow7;

    n.head = RING_W'(merge2(ring7[3], 64'(o.head), ring7[2], 64'(head_sum7)));
    n.wr_off = RING_W'(merge2(ring7[1], 64'(o.wr_off), ring7[0], 64'(wr_next7)));
    n.staged = (RING_W+1)'(merge2(count7[6], 64'(o.staged), count7[5], 64'(staged_more7))) |
               ({(RING_W+1){count7[4]}} & staged_less7);
    n.level = (RING_W+1)'(merge2(count7[3], 64'(o.level), count7[2], 64'(level_less7))) |
              (RING_W+1)'(merge2(count7[1], 64'(level_more7), count7[0], 64'(level_resume7)));
    n.win_pos = 32'(merge2(pos7[2], 64'(o.win_pos), pos7[1], 64'(r.value))) |
                ({32{pos7[0]}} & pos_sum7);
    n.win_edge = 32'(merge2(edge7[1], 64'(o.win_edge), edge7[0], 64'(r.value)));
    n.seq[31:0] = 32'(merge2(seq_low7[2], 64'(o.seq[31:0]), seq_low7[1], 64'(seq7[31:0]))) |
                  ({32{seq_low7[0]}} & seq_next7[31:0]);
    n.seq[63:32] = 32'(merge2(seq_high7[2], 64'(o.seq[63:32]), seq_high7[1], 64'(seq7[63:32]))) |
                   ({32{seq_high7[0]}} & seq_next7[63:32]);
    n.t_old = TIME_W'(merge2(old7[2], 64'(o.t_old), old7[1], 64'(r.value[TIME_W-1:0]))) |
              ({TIME_W{old7[0]}} & o.t_new);
    n.t_new = TIME_W'(merge2(new7[1], 64'(o.t_new), new7[0], 64'(r.value[TIME_W-1:0])));
    n.split = RING_W'(merge2(new7[1], 64'(o.split), new7[0], 64'(split_next7)));
    n.records = 32'(merge2(records7[1], 64'(o.records), records7[0], 64'(records_next7)));
    n.bytes = 32'(merge2(bytes7[1], 64'(o.bytes), bytes7[0], 64'(bytes_next7)));
    n.late = 32'(merge2(late7[1], 64'(o.late), late7[0], 64'(late_next7)));

    for (int i = 0; i < BOUND_MAX; i++) begin
      /* verilator lint_off UNUSEDSIGNAL */
      bound_t next;
      /* verilator lint_on UNUSEDSIGNAL */
      next = o.bounds[(i + 1) % BOUND_MAX];
      n.bounds[i].pos = RING_W'(merge2(bound7[i][5], 64'(o.bounds[i].pos),
                                       bound7[i][4], 64'(next.pos))) |
                        ({RING_W{bound7[i][3]}} & o.wr_off);
      n.bounds[i].ctype = 8'(merge2(bound7[i][2], 64'(o.bounds[i].ctype),
                                    bound7[i][1], 64'(next.ctype))) |
                          ({8{bound7[i][0]}} & r.ctype);
    end

    row8 <= n;
    known8 <= known7;
  end

  // stage 8: write the row
  assign row_we = st_valid[8] && st_req[8].kind != REQ_READ && known8;
  assign row_waddr = FW'(st_req[8].flow);
  assign head_wdata = row_head(row8);
  assign tail_wdata = row_tail(row8);

  // Rows that the clear after reset has written, which it does in flow
  // order. A register read is judged as it is asked, and one of a row the
  // clear has not written yet answers zero, because the table still holds
  // the row from before the reset. A row the clear writes between the
  // judgement and the read is zero anyway.
  logic [FW:0] cleared_rows;
  logic rows_clear;

  always_ff @(posedge clk) begin
    if (rst) begin
      cleared_rows <= '0;
      rows_clear <= 1'b0;
    end else if (row_we && st_req[8].kind == REQ_INIT) begin
      cleared_rows <= cleared_rows + 1'b1;
      rows_clear <= 32'(cleared_rows) == FLOWS - 1;
    end
    if (frd_valid) frd_pending_stale <= !rows_clear && 32'(frd_flow) >= 32'(cleared_rows);
  end

  // stages 8 to 11: summaries of the new row
  flow_row_t row9, row10;
  /* verilator lint_off UNUSEDSIGNAL */
  flow_row_t row11;
  /* verilator lint_on UNUSEDSIGNAL */
  logic known9, known10, known11, known12;
  cut_p_t pre9;
  cut_a_t cut10;
  // the dispatch compares of the new row are not needed
  /* verilator lint_off UNUSEDSIGNAL */
  cut_b_t cut11;
  /* verilator lint_on UNUSEDSIGNAL */
  logic full12, switch12, push12, leave12, sendable11, chacha12, stamped12;
  logic [TIME_W-1:0] stamp12;
  logic [LINKS-1:0][1:0] spare_ok;
  logic [1:0] link12;
  flow_summary_t summary12, summary11;
  logic [11:7] done_valid_at, done_commit_at, done_egress_at, segment_end_at, segment_new_at;
  logic [11:7][12:0] done_bytes_at;
  logic done12_valid, done12_commit, done12_egress;
  logic [12:0] done12_bytes;

  // Stream bytes of the sealable bytes: the bytes plus 26 for every record
  // that the boundaries and record_max will cut from them. Boundaries inside
  // the sealable bytes are found beside the cut. The record_max splits are
  // counted as (sealable - 1) >> ceil(log2 record_max), with the shift held
  // to 6 or more, so at most 255 of them.
  logic [BOUND_MAX-1:0][RING_W-1:0] dist9, dist10;
  logic [BOUND_MAX-1:0] used9, cross10, inside11;
  logic [LEN_W-1:0] max_less9;
  logic [3:0] shift10, shift11, shift12;

`ifndef SYNTHESIS
  // cut_mid's short room compares give what the compares over 32 bits give,
  // in stage 3 and in the resume path's stage 9
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic room_cut_ok(input cut_p_t p, input cut_a_t a);
    logic [2:0] r;
    logic [RING_W:0] low;
    r = room_compares_ref(p.room);
    low = p.room[RING_W:0] - (RING_W+1)'(OVERHEAD);
    return a.has_window == !r[2] &&
           a.wbytes == (r[2] ? '0 : r[1] ? LEN_W'(REC_MAX) : LEN_W'(low)) &&
           a.spare == (r[2] ? '0 : r[0] ? '1 : low);
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk)
    if (!rst && (!room_cut_ok(pre3, cut3) || !room_cut_ok(pre9, cut_mid(row9, pre9))))
      $error("flow_ctrl: cut_mid room compares differ from the 32-bit compares (room %0h, %0h)",
             pre3.room, pre9.room);
`endif

  always_ff @(posedge clk) begin
    logic [RING_W-1:0] stop_dist;

    pre9 <= cut_pre(row8);
    row9 <= row8;
    known9 <= known8;
    for (int i = 0; i < BOUND_MAX; i++) begin
      dist9[i] <= ring_dist(row8.head, row8.bounds[i].pos);
      used9[i] <= i < int'(row8.nbound);
    end
    max_less9 <= row8.rec_max - 1'b1;

    // The bytes before a waiting key switch come from the registered
    // distances rather than a subtraction after the switch is chosen. At
    // most one entry stops the sealable bytes.
    stop_dist = '0;
    for (int i = 0; i < BOUND_MAX; i++)
      if (pre9.stop[i]) stop_dist = stop_dist | dist9[i];
    cut10 <= cut_mid(row9, pre9);
    cut10.to_switch <= (pre9.stop != 0) ? {1'b0, stop_dist} : pre9.staged;
    row10 <= row9;
    known10 <= known9;
    dist10 <= dist9;
    for (int i = 0; i < BOUND_MAX; i++)
      cross10[i] <= used9[i] && dist9[i] != 0;
    shift10 <= 4'd6;
    for (int b = 6; b < LEN_W; b++)
      if (max_less9[b]) shift10 <= 4'(b + 1);

    cut11 <= cut_b(cut10);
    for (int i = 0; i < BOUND_MAX; i++)
      inside11[i] <= cross10[i] && {1'b0, dist10[i]} < cut10.spare &&
                     {1'b0, dist10[i]} < cut10.to_switch && {1'b0, dist10[i]} < cut10.staged;
    shift11 <= shift10;
    sendable11 <= cut10.usable && cut10.has_window && cut10.rec_max != 0 && cut10.has_avail;
    row11 <= row10;
    known11 <= known10;
    done_valid_at <= {done_valid_at[10:7], done6_valid};
    segment_end_at <= {segment_end_at[10:7], segment_end6};
    segment_new_at <= {segment_new_at[10:7], segment_new6};
    done_commit_at <= {done_commit_at[10:7], done6_commit};
    done_egress_at <= {done_egress_at[10:7], done6_egress};
    done_bytes_at <= {done_bytes_at[10:7], done6_bytes};
  end

  // The summary table is read in stage 8, and its word is registered once
  // more on the way to stage 11. It is written in stage 15, outside the
  // hazard rule, which is safe because the next request for the flow can
  // enter stage 0 only once this one has left stage 12.
  localparam int LAST = 15;

  logic summary_we;
  flow_summary_t summary_read, summary_q, summary15;
  logic [LAST:13][FLOW_W-1:0] sum_flow;

  ctrl_ram #(.WIDTH($bits(flow_summary_t)), .DEPTH(FLOWS)) u_summaries (
    .clk   (clk),
    .we    (summary_we),
    .waddr (FW'(sum_flow[LAST])),
    .wdata (summary15),
    .re    (st_valid[8]),
    .raddr (FW'(st_req[8].flow)),
    .load  (1'b1),
    .rdata (summary_read)
  );

  always_ff @(posedge clk)
    summary_q <= summary_read;

  always_comb begin
    summary11 = summary_q;
    if (st_req[11].kind == REQ_INIT) summary11 = '0;
    if (st_req[11].kind == REQ_COMMIT) summary11.switch_queued = 1'b0;
  end

  always_ff @(posedge clk) begin
    logic sendable, deferred, leave, first, spare, push, at_switch, switch_push, span;
    logic [2:0] left;
    sendable = sendable11;

    // Each entry of the due order stands for a segment of the flow. A due
    // dispatch takes its entry out once its record closes the segment, once
    // the flow has nothing left to send on that link, or after any record
    // while the scheduler rotates its class. A flow with
    // sendable bytes and no entry joins at the back, and a span or key
    // switch that opens a segment adds an entry for it while the FIFO has
    // room beyond one entry per flow. A deferred flow with a full record
    // waits outside the order.
    deferred = row11.defer && cut11.full;
    leave = st_valid[11] && st_req[11].kind == REQ_DISPATCH && st_req[11].flag &&
            (!sendable || deferred || row11.link != st_req[11].link ||
             done_commit_at[11] && (segment_end_at[11] || rotate[st_req[11].tag[0]]));
    left = summary11.entries - 3'(leave);
    first = sendable && !deferred && left == 3'd0;
    spare = segment_new_at[11] && sendable && !deferred && left != 3'd0 && left != 3'd7 &&
            spare_ok[row11.link][st_req[11].flow[0]];
    push = first || spare;
    span = st_req[11].kind == REQ_SPAN_END;
    at_switch = row11.state == FLOW_RUNNING && cut11.at_bound && row11.bounds[0].key_switch &&
                row11.pend_used && row11.pend_gen == row11.bounds[0].gen;
    switch_push = at_switch && !summary11.switch_queued;

    summary12.contrib <= summary11.contrib;
    summary12.entries <= left + 3'(push);
    stamped12 <= span;
    stamp12 <= st_req[11].value[TIME_W-1:0];
    summary12.switch_queued <= summary11.switch_queued || switch_push;
    link12 <= row11.link;
    chacha12 <= row11.suite == SUITE_CHACHA20;
    known12 <= known11;
    full12 <= cut11.full;
    push12 <= push;
    switch12 <= switch_push;
    leave12 <= leave;
    done12_valid <= done_valid_at[11];
    done12_commit <= done_commit_at[11];
    done12_egress <= done_egress_at[11];
    done12_bytes <= done_bytes_at[11];
  end

  // Stages 12 to 14: the backlog share in stream bytes. The products with
  // 26 are written as shifts and sums, one adder a stage, because synthesis
  // would otherwise put them in multipliers.
  logic [RING_W:0] sealable12, less12, base13, base14;
  logic [3:0] records12;
  logic [7:0] splits13;
  logic [12:0] splits24_14;
  logic any12, any13, any14;

  always_ff @(posedge clk) begin
    logic [3:0] count;
    logic [7:0] records26;
    count = 4'd1;
    for (int i = 0; i < BOUND_MAX; i++) count = count + 4'(inside11[i]);
    sealable12 <= cut11.sealable;
    less12 <= cut11.sealable - 1'b1;
    any12 <= cut11.sealable != 0;
    records12 <= count;
    shift12 <= shift11;

    // 26 per record, from a table of the nine counts
    records26 = '0;
    for (int n = 1; n <= BOUND_MAX + 1; n++)
      if (records12 == 4'(n)) records26 = 8'(n * CHUNK_OVERHEAD);
    base13 <= sealable12 + (RING_W+1)'(records26);
    splits13 <= 8'(less12 >> shift12);
    any13 <= any12;

    base14 <= base13 + (RING_W+1)'({splits13, 1'b0});
    splits24_14 <= 13'({splits13, 4'b0}) + 13'({splits13, 3'b0});
    any14 <= any13;
  end

  // The summary word and the row summaries for the scheduler and key unit
  // wait for the share. The dispatch outcome does not, so the dispatch loop
  // of a link stays short. The summary of the next request for the flow is
  // read at stage 8, well after this write.
  logic [LAST:13] sum_valid;
  logic [LAST:13][1:0] sum_link;
  logic [LAST:13] sum_full, sum_push, sum_switch, sum_chacha;
  logic [LAST:13] sum_switch_queued, sum_stamped;
  logic [LAST:13][2:0] sum_entries;
  logic [LAST:13][TIME_W-1:0] sum_stamp;
  logic [LAST:13][RING_W:0] sum_old;
  logic [RING_W:0] contrib15;

  always_ff @(posedge clk) begin
    sum_valid <= {sum_valid[LAST-1:13],
                  !rst && st_valid[12] && st_req[12].kind != REQ_READ && known12};
    sum_flow <= {sum_flow[LAST-1:13], st_req[12].flow};
    sum_link <= {sum_link[LAST-1:13], link12};
    sum_full <= {sum_full[LAST-1:13], full12};
    sum_chacha <= {sum_chacha[LAST-1:13], chacha12};
    sum_push <= {sum_push[LAST-1:13], push12};
    sum_switch <= {sum_switch[LAST-1:13], switch12};
    sum_entries <= {sum_entries[LAST-1:13], summary12.entries};
    sum_stamped <= {sum_stamped[LAST-1:13], stamped12};
    sum_stamp <= {sum_stamp[LAST-1:13], stamp12};
    sum_switch_queued <= {sum_switch_queued[LAST-1:13], summary12.switch_queued};
    sum_old <= {sum_old[LAST-1:13], summary12.contrib};
    contrib15 <= any14 ? base14 + (RING_W+1)'(splits24_14) : '0;
  end

  // stage 15: write the summaries and update the scheduler
  logic upd_valid;
  assign upd_valid = sum_valid[LAST];
  assign summary_we = upd_valid;

  assign summary15 = '{entries: sum_entries[LAST], switch_queued: sum_switch_queued[LAST],
                       contrib: contrib15};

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

  ctrl_key #(.FLOWS(FLOWS)) u_key (
    .clk           (clk),
    .chacha_present(|chacha_engines),
    .rst           (rst_key),
    .slots_rst     (slots_rst),
    .inst_valid    (inst_valid),
    .inst_ready    (inst_ready),
    .inst          (inst),
    .inst_done     (inst_done),
    .inst_code     (inst_code),
    .req_valid     (key_req_valid),
    .req_ready     (key_req_ready),
    .req           (key_req_entry),
    .ack_install   (ack6_install),
    .ack_commit    (ack6_commit),
    .ack_prep      (ack6_prep),
    .ack_ready     (ack6_ready),
    .ack_result    (ack6_result),
    .ack_ok        (ack6_ok),
    .ack_code      (ack6_code),
    .ack_tag       (ack6_tag),
    .upd_valid     (upd_valid),
    .upd_flow      (sum_flow[LAST]),
    .upd_switch    (sum_switch[LAST]),
    .res_prep      (res_in_prep),
    .res_hkey      (hkey_in),
    .hkey_we       (hkey6_we),
    .hkey_flow     (st_req[6].flow),
    .head_next     (jh5),
    .head_valid    (jh6_valid),
    .head_flow     (jh6_flow),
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
    .rst          (rst_sched),
    .now          (now),
    .upd_valid    (upd_valid),
    .upd_flow     (sum_flow[LAST]),
    .upd_link     (sum_link[LAST]),
    .upd_chacha   (sum_chacha[LAST]),
    .upd_full     (sum_full[LAST]),
    .upd_push     (sum_push[LAST]),
    .upd_stamped  (sum_stamped[LAST]),
    .upd_stamp    (sum_stamp[LAST]),
    .upd_contrib  (contrib15),
    .upd_old      (sum_old[LAST]),
    .t_flush      (t_flush),
    .e_max        (e_max),
    .cut_low      (cut_low),
    .eg_free      (eg_free),
    .eg_unsent    (eg_unsent),
    .withhold     (withhold),
    .slack        (link_slack),
    .pass_valid   (st_valid[1] && st_req[1].kind == REQ_DISPATCH),
    .pass_link    (st_req[1].link),
    .disp_valid   (disp_valid),
    .disp_ready   (disp_ready),
    .disp_flow    (disp_flow),
    .disp_link    (disp_link),
    .disp_due     (disp_due),
    .disp_chacha  (disp_chacha),
    .early_lane   (early6),
    .refuse_valid (refuse6),
    .refuse_chacha(st_req[6].tag[0]),
    .spare_ok     (spare_ok),
    .rotate       (rotate),
    .done_valid   (done12_valid),
    .done_flow    (st_req[12].flow),
    .done_link    (st_req[12].link),
    .done_due     (st_req[12].flag),
    .done_chacha  (st_req[12].tag[0]),
    .done_commit  (done12_commit),
    .done_egress  (done12_egress),
    .done_leave   (leave12),
    .done_bytes   (done12_bytes)
  );

endmodule
