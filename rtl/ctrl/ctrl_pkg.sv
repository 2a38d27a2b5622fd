// Types of the flow context, key unit and scheduler
package ctrl_pkg;
  import tlsr_pkg::*;

  localparam int TIME_W    = STAMP_W;
  // A stamp is taken when the frame is committed, well under 1 us after
  // its end at the pins, so a record counts late 99 us after its stamp.
  localparam int LATE_AGE  = 15469;
  localparam int OVERHEAD  = 22;         // record bytes beyond the content
  localparam int CHUNK_OVERHEAD = 26;    // egress chunk bytes beyond the content
  localparam int TURN_BYTES = 4096;      // full-record quantum of one scheduler turn

  typedef enum logic [1:0] {
    FLOW_UNUSED  = 2'd0,
    FLOW_IDLE    = 2'd1,
    FLOW_RUNNING = 2'd2,
    FLOW_HALTED  = 2'd3
  } flow_state_e;

  // One boundary of the flow's stream. A key switch that is followed at the
  // same position by a content type change is kept in one entry.
  typedef struct packed {
    logic [RING_W-1:0] pos;              // ring offset of the first byte after it
    logic              key_switch;
    logic              gen;
    logic              ctype_change;
    logic [7:0]        ctype;
  } bound_t;

  typedef struct packed {
    flow_state_e             state;
    logic [1:0]              link;
    suite_e                  suite;
    logic                    gen;        // active key generation
    logic                    pend_used;  // pending entry holds an untaken generation
    logic                    pend_gen;
    logic                    key_wait;   // active key not usable yet (H or key rows)
    logic [3:0]              tag;        // install tag, bumped at every active-slot write
    logic [EPOCH_W-1:0]      epoch;      // link epoch at RESUME, carried by every job
    logic [RING_W-1:0]       head;       // ring offset of the first unsent byte
    logic [RING_W-1:0]       wr_off;     // ring offset of the next granted span byte
    logic [RING_W:0]         staged;
    logic [RING_W:0]         level;      // granted bytes not yet released by a result
    logic [31:0]             win_pos;
    logic [31:0]             win_edge;
    logic [LEN_W-1:0]        rec_max;
    logic [7:0]              ctype;      // content type of the record being cut
    logic [7:0]              last_ctype; // content type of the last span
    logic                    spanned;    // a span has arrived since RESUME
    logic [63:0]             seq;
    logic [3:0]              nbound;
    logic [3:0]              charges;
    bound_t [BOUND_MAX-1:0]  bounds;
    logic [TIME_W-1:0]       t_old;      // arrival of the oldest staged byte
    logic [TIME_W-1:0]       t_new;      // arrival of the first byte at split
    logic [RING_W-1:0]       split;
    logic                    split_valid;
    logic                    defer;      // full records released beyond E_MAX wait
    logic [31:0]             records;
    logic [31:0]             bytes;
    logic [31:0]             late;
  } flow_row_t;

  // The row is kept in two tables. The fields that stages 2 to 4 read are
  // in the head table, read in stage 0, the epoch among them because stage
  // 3 compares it with the link's. The rest, which only the job and
  // the update need, are in the tail table, read in stage 3, so they do not
  // ride through the first stages.
  typedef struct packed {
    logic [RING_W-1:0] pos;
    logic              key_switch;
    logic              gen;
    logic              ctype_change;
  } bound_mark_t;

  typedef struct packed {
    flow_state_e                state;
    logic [1:0]                 link;
    suite_e                     suite;
    logic                       gen;
    logic                       pend_used;
    logic                       pend_gen;
    logic                       key_wait;
    logic [3:0]                 tag;
    logic [EPOCH_W-1:0]         epoch;
    logic [RING_W-1:0]          head;
    logic [RING_W-1:0]          wr_off;
    logic [RING_W:0]            staged;
    logic [RING_W:0]            level;
    logic [31:0]                win_pos;
    logic [31:0]                win_edge;
    logic [LEN_W-1:0]           rec_max;
    logic [7:0]                 last_ctype;
    logic                       spanned;
    logic [3:0]                 nbound;
    logic [3:0]                 charges;
    bound_mark_t [BOUND_MAX-1:0] bounds;
    logic [RING_W-1:0]          split;
    logic                       split_valid;
    logic                       defer;
  } flow_head_t;

  typedef struct packed {
    logic [7:0]                   ctype;
    logic [63:0]                  seq;
    logic [BOUND_MAX-1:0][7:0]    bound_ctype;
    logic [TIME_W-1:0]            t_old;
    logic [TIME_W-1:0]            t_new;
    logic [31:0]                  records;
    logic [31:0]                  bytes;
    logic [31:0]                  late;
  } flow_tail_t;

  // each half takes some of the row's fields
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic flow_head_t row_head(input flow_row_t row);
    flow_head_t h;
    h.state = row.state;
    h.link = row.link;
    h.suite = row.suite;
    h.gen = row.gen;
    h.pend_used = row.pend_used;
    h.pend_gen = row.pend_gen;
    h.key_wait = row.key_wait;
    h.tag = row.tag;
    h.epoch = row.epoch;
    h.head = row.head;
    h.wr_off = row.wr_off;
    h.staged = row.staged;
    h.level = row.level;
    h.win_pos = row.win_pos;
    h.win_edge = row.win_edge;
    h.rec_max = row.rec_max;
    h.last_ctype = row.last_ctype;
    h.spanned = row.spanned;
    h.nbound = row.nbound;
    h.charges = row.charges;
    for (int i = 0; i < BOUND_MAX; i++) begin
      h.bounds[i].pos = row.bounds[i].pos;
      h.bounds[i].key_switch = row.bounds[i].key_switch;
      h.bounds[i].gen = row.bounds[i].gen;
      h.bounds[i].ctype_change = row.bounds[i].ctype_change;
    end
    h.split = row.split;
    h.split_valid = row.split_valid;
    h.defer = row.defer;
    return h;
  endfunction

  function automatic flow_tail_t row_tail(input flow_row_t row);
    flow_tail_t t;
    t.ctype = row.ctype;
    t.seq = row.seq;
    for (int i = 0; i < BOUND_MAX; i++) t.bound_ctype[i] = row.bounds[i].ctype;
    t.t_old = row.t_old;
    t.t_new = row.t_new;
    t.records = row.records;
    t.bytes = row.bytes;
    t.late = row.late;
    return t;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic flow_row_t row_join(input flow_head_t h, input flow_tail_t t);
    flow_row_t row;
    row.state = h.state;
    row.link = h.link;
    row.suite = h.suite;
    row.gen = h.gen;
    row.pend_used = h.pend_used;
    row.pend_gen = h.pend_gen;
    row.key_wait = h.key_wait;
    row.tag = h.tag;
    row.epoch = h.epoch;
    row.head = h.head;
    row.wr_off = h.wr_off;
    row.staged = h.staged;
    row.level = h.level;
    row.win_pos = h.win_pos;
    row.win_edge = h.win_edge;
    row.rec_max = h.rec_max;
    row.ctype = t.ctype;
    row.last_ctype = h.last_ctype;
    row.spanned = h.spanned;
    row.seq = t.seq;
    row.nbound = h.nbound;
    row.charges = h.charges;
    for (int i = 0; i < BOUND_MAX; i++) begin
      row.bounds[i].pos = h.bounds[i].pos;
      row.bounds[i].key_switch = h.bounds[i].key_switch;
      row.bounds[i].gen = h.bounds[i].gen;
      row.bounds[i].ctype_change = h.bounds[i].ctype_change;
      row.bounds[i].ctype = t.bound_ctype[i];
    end
    row.t_old = t.t_old;
    row.t_new = t.t_new;
    row.split = h.split;
    row.split_valid = h.split_valid;
    row.defer = h.defer;
    row.records = t.records;
    row.bytes = t.bytes;
    row.late = t.late;
    return row;
  endfunction

  // Kept in a table of their own, written after the summaries of the row
  typedef struct packed {
    logic [2:0]              entries;    // entries in its link's due order
    logic                    switch_queued;
    logic [RING_W:0]         contrib;    // this flow's share of the link backlog
  } flow_summary_t;

  typedef enum logic [3:0] {
    REQ_INIT,
    REQ_READ,
    REQ_RELEASE,
    REQ_RESULT,
    REQ_SPAN_END,
    REQ_SPAN_BEGIN,
    REQ_WINDOW,
    REQ_KEY_SWITCH,
    REQ_LIMIT,
    REQ_RESUME,
    REQ_INSTALL,
    REQ_COMMIT,       // key switch taken: pending key is in the active slot
    REQ_READY,        // ChaCha20-Poly1305 key rows written
    REQ_PREP,         // AES key rows written: send the prep job for H
    REQ_DISPATCH
  } req_kind_e;

  typedef struct packed {
    req_kind_e          kind;
    logic [FLOW_W-1:0]  flow;
    logic [1:0]         link;
    logic [7:0]         ctype;     // span type, key generation, frd index, suite
    logic [15:0]        length;    // span or record length, limit, dispatch mode
    logic [31:0]        value;     // window edge or position, result arrival time
    logic [3:0]         tag;       // result or link event epoch, or install tag
    logic               flag;      // result: prep; dispatch: due; read: row not yet cleared
  } req_t;

  // record job before its key material is read
  typedef struct packed {
    logic                prep;
    logic [2:0]          engine;
    suite_e              suite;
    logic [63:0]         seq;
    logic [7:0]          ctype;
    logic [LEN_W-1:0]    length;
    logic [FLOW_W-1:0]   flow;
    logic [1:0]          link;
    logic [EPOCH_W-1:0]  epoch;
    logic [RING_W-1:0]   src;
    logic [RING_W-1:0]   dst;
    logic [TIME_W-1:0]   arrival;
  } job_head_t;

  // ring distance from a to b
  function automatic logic [RING_W-1:0] ring_dist(input logic [RING_W-1:0] from,
                                                  input logic [RING_W-1:0] to);
    return to - from;
  endfunction

  // Serial number comparison, RFC 1982. The inequality is tested beside
  // the subtraction rather than on its result, to keep one carry chain on
  // the path.
  function automatic logic serial_gt(input logic [31:0] a, input logic [31:0] b);
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] diff;
    /* verilator lint_on UNUSEDSIGNAL */
    diff = a - b;
    return a != b && !diff[31];
  endfunction

  // The record a flow could cut now, ignoring why it would be cut: bytes
  // before the next boundary, capped by record_max and the window. It takes
  // two register stages. The first finds the distances and the window; the
  // second only compares them, so the length, the full test and the check
  // whether a record closes the segment are all parallel compares.
  typedef struct packed {
    logic             usable;      // running with a usable key
    logic             bounded;     // a boundary is queued
    logic [RING_W:0]  staged;
    logic [RING_W:0]  avail;       // bytes before the next boundary
    logic [RING_W:0]  to_bound;
    logic [RING_W:0]  to_switch;   // bytes before a switch that waits for its key
    logic [RING_W:0]  to_split;
    logic [LEN_W-1:0] wbytes;      // content bytes the window allows in one record
    logic [RING_W:0]  spare;       // window room less the record overhead, saturated
    logic [LEN_W-1:0] rec_max;
    // compares that need only the first half, made beside the second
    logic             has_window;  // wbytes != 0
    logic             has_avail;   // avail != 0
    logic             avail_all;   // avail == staged
    logic             max_in_avail;
    logic             max_in_staged;
    logic             split_in_avail;
    logic             split_in_max;
    logic             bound_closes; // the boundary closes the segment, window aside
  } cut_a_t;

  typedef struct packed {
    logic [LEN_W-1:0] len;         // 0 when nothing can be cut
    logic             full;        // len reaches record_max or closes the segment
    logic             closes;      // the record ends at the next boundary
    logic             at_bound;
    logic             split_passed;
    logic [RING_W:0]  sealable;
  } cut_b_t;

  // The first half of cut_a: the carry chains and the key switch scan,
  // which need nothing but the row.
  typedef struct packed {
    logic                 usable;
    logic                 bounded;
    logic [RING_W:0]      staged;
    logic [RING_W:0]      to_bound;
    logic [RING_W:0]      to_split;
    logic [31:0]          room;
    logic [LEN_W-1:0]     rec_max;
    logic [BOUND_MAX-1:0] stop;      // the key switch where sealable bytes stop
  } cut_p_t;

  // The row is passed whole; the counters and time stamps are not needed.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic cut_p_t cut_pre(input flow_row_t row);
    cut_p_t p;
    logic [BOUND_MAX-1:0] is_switch, pending;

    p.usable = row.state == FLOW_RUNNING && !row.key_wait;
    p.bounded = row.nbound != 0;
    p.staged = row.staged;
    p.to_bound = {1'b0, ring_dist(row.head, row.bounds[0].pos)};
    p.to_split = {1'b0, ring_dist(row.head, row.split)};
    p.room = row.win_edge - row.win_pos;
    p.rec_max = row.rec_max;

    // Sealable bytes stop at the first key switch whose key is not pending.
    // Only one generation can be pending, so at most one switch is passed
    // and every later one stops them: the stop is the first switch, or the
    // second one when the first has its key pending. Each entry is tested
    // on its own against the switches before it.
    for (int i = 0; i < BOUND_MAX; i++) begin
      is_switch[i] = i < int'(row.nbound) && row.bounds[i].key_switch;
      pending[i] = row.pend_used && row.pend_gen == row.bounds[i].gen;
    end
    for (int i = 0; i < BOUND_MAX; i++) begin
      logic none_before, one_before, first_pending;
      none_before = 1'b1;
      one_before = 1'b0;
      first_pending = 1'b0;
      for (int j = 0; j < i; j++) begin
        if (is_switch[j] && none_before) first_pending = pending[j];
        one_before = is_switch[j] ? none_before : one_before;
        none_before = none_before && !is_switch[j];
      end
      p.stop[i] = is_switch[i] && (none_before ? !pending[i] : one_before && first_pending);
    end
    return p;
  endfunction

  // window room that the compares of cut_mid test, and the bits each needs
  localparam int RECORD_ROOM   = REC_MAX + OVERHEAD;
  localparam int RING_ROOM     = 2 ** (RING_W + 1) - 1 + OVERHEAD;
  localparam int NONE_W        = $clog2(OVERHEAD + 1);
  localparam int RECORD_ROOM_W = $clog2(RECORD_ROOM + 1);
  localparam int RING_ROOM_W   = $clog2(RING_ROOM + 1);

  // cut_mid's room compares as they read over all 32 bits: {none,
  // over_record when not none, over_ring when not none}
  function automatic logic [2:0] room_compares_ref(input logic [31:0] room);
    logic none;
    none = room[31] || room <= 32'(OVERHEAD);
    return {none, !none && room >= 32'(RECORD_ROOM), !none && room >= 32'(RING_ROOM)};
  endfunction

  function automatic cut_a_t cut_mid(input flow_row_t row, input cut_p_t p);
    cut_a_t a;
    logic [RING_W:0] low;
    logic [RING_W-1:0] stop_pos;
    logic none, over_record, over_ring;

    logic bound_first;

    a.usable = p.usable;
    a.bounded = p.bounded;
    a.staged = p.staged;
    a.to_bound = p.to_bound;
    bound_first = p.bounded && p.to_bound < p.staged;
    a.avail = bound_first ? p.to_bound : p.staged;
    a.to_split = p.to_split;
    a.rec_max = p.rec_max;
    a.has_avail = bound_first ? p.to_bound != 0 : p.staged != 0;
    a.avail_all = !bound_first;
    a.max_in_avail = bound_first ? {2'b0, p.rec_max} <= p.to_bound : {2'b0, p.rec_max} <= p.staged;
    a.max_in_staged = {2'b0, p.rec_max} >= p.staged;
    a.split_in_avail = bound_first ? p.to_split <= p.to_bound : p.to_split <= p.staged;
    a.split_in_max = p.to_split <= {2'b0, p.rec_max};
    a.bound_closes = p.bounded && p.to_bound != 0 && p.to_bound <= p.staged &&
                     p.to_bound <= {2'b0, p.rec_max};

    // The room is compared with constants beside a short subtraction of its
    // low bits, so only one carry chain lies on the path. Each compare takes
    // only the bits its constant needs, beside a zero test of the bits above
    // (31 down to the constant's width): a compare over all 32 bits was one
    // carry chain of 16 cells ahead of three LUTs. over_record and over_ring
    // leave out bit 31, which none covers. room_compares_ref states the
    // compares over 32 bits and the flow context checks the two in
    // simulation.
    low = p.room[RING_W:0] - (RING_W+1)'(OVERHEAD);
    none = p.room[31] || (p.room[30:NONE_W] == '0 && p.room[NONE_W-1:0] <= NONE_W'(OVERHEAD));
    a.has_window = !none;
    over_record = p.room[30:RECORD_ROOM_W] != '0 ||
                  p.room[RECORD_ROOM_W-1:0] >= RECORD_ROOM_W'(RECORD_ROOM);
    over_ring = p.room[30:RING_ROOM_W] != '0 || p.room[RING_ROOM_W-1:0] >= RING_ROOM_W'(RING_ROOM);
    if (none)
      a.wbytes = '0;
    else if (over_record)
      a.wbytes = LEN_W'(REC_MAX);
    else
      a.wbytes = LEN_W'(low);
    if (none)
      a.spare = '0;
    else if (over_ring)
      a.spare = '1;
    else
      a.spare = low;

    stop_pos = '0;
    for (int i = 0; i < BOUND_MAX; i++)
      if (p.stop[i]) stop_pos = stop_pos | row.bounds[i].pos;
    a.to_switch = (p.stop != 0) ? {1'b0, ring_dist(row.head, stop_pos)} : p.staged;
    return a;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic cut_a_t cut_a(input flow_row_t row);
    return cut_mid(row, cut_pre(row));
  endfunction

  // the flags that cut_b does not need serve the stage after the cut
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic cut_b_t cut_b(input cut_a_t a);
    cut_b_t b;
    logic max_fits, closes, window_cuts, spare_first, switch_first;

    // len = min(wbytes, rec_max, avail)
    window_cuts = {2'b0, a.wbytes} < a.avail && a.wbytes < a.rec_max;
    if (!a.usable)
      b.len = '0;
    else if (window_cuts)
      b.len = a.wbytes;
    else if (a.max_in_avail)
      b.len = a.rec_max;
    else
      b.len = LEN_W'(a.avail);

    // bound_closes and split_in_max hold only below rec_max, so the top
    // bits of to_bound and to_split are zero where their compares count
    max_fits = a.rec_max <= a.wbytes && a.max_in_avail;
    closes = a.bound_closes && a.to_bound[LEN_W-1:0] <= a.wbytes;
    b.closes = closes;
    b.full = a.usable && (max_fits || closes);
    b.at_bound = a.bounded && a.to_bound == 0;
    b.split_passed = a.to_split[LEN_W-1:0] <= a.wbytes && a.split_in_max && a.split_in_avail;

    // sealable = min(spare, to_switch, staged), from three parallel compares
    spare_first = a.spare <= a.to_switch && a.spare <= a.staged;
    switch_first = a.to_switch <= a.staged;
    if (!a.usable || !a.has_window)
      b.sealable = '0;
    else if (spare_first)
      b.sealable = a.spare;
    else if (switch_first)
      b.sealable = a.to_switch;
    else
      b.sealable = a.staged;
    return b;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

endpackage
