-- Flow-state read-modify-write pipeline, cycle by cycle

const
  NF: 2;            -- flows, both on one link
  RING: 2;          -- ring bytes per flow
  OVH: 1;           -- window cost of a record beyond its content
  WMAX: 4;
  EDGE0: 2;         -- window edge at the start, room for a 1-byte record
  SEQMAX: 3;
  NENG: 2;          -- engines of one class, each holding one job
  RQ: 2;            -- result queue of each engine
  REC_MAX: 2;       -- record_max, so a full record is the whole ring
  SHORT_JOB: 1;     -- longest job whose claim ends at the take
  PATIENCE: 8;      -- cycles a dispatch waits before it goes ahead of the events
  NE: 4;            -- link epochs
  SPANS: 3;         -- spans the parser may still send
  WINDOWS: 1;       -- window updates still to come, each to WMAX
  DISPATCHES: 3;    -- scheduler requests still to come
  RESTARTS: 1;      -- RESUMEs the processor may send to a running flow
  NEW_FLOWS: 0;     -- flows that start unused and get an AES-GCM key, with its prep, before RESUME
  RESETS: 0;        -- io_clk resets, each a reset of the slots and a loss of the link
  HOLD_RESULTS: false;  -- the testbench may hold the result queues over a reset, as in reset_io_prep

  -- Rule switches, as fixed. Each run record names the one it flipped.
  STALL_ON_WRITE: true;        -- stall a read while the flow is in the write stage
  JOB_EPOCH_FROM_ROW: true;    -- a job carries the epoch stored at RESUME
  RESUME_DRAINED: true;        -- RESUME of a running flow with bytes out halts it
  INSTALL_WAITS: true;         -- an install of a halted flow waits for its jobs
  LATE_DISPATCH_FIRST: true;   -- a dispatch that has waited PATIENCE goes ahead of the events
  CLAIM_PAST_LONG_TAKE: true;  -- a claim lasts a cycle past the take unless both jobs are short
  RETRY_CUT_PREP: true;        -- the key unit asks again for a prep that a slot reset cut
  RETRY_NEXT_TAG: true;        -- the retried prep bumps the tag and carries the new one
  CHECK_PREP_TAG: true;        -- a prep result clears key_wait only with the row's tag
  CUT_AFTER_TAKE: true;        -- a prep counts as cut only once a slot has taken it
  EMPTY_ARRIVALS: true;        -- the arrival queues are emptied as the slots leave reset
  DROP_STALE_EVENTS: true;     -- a link event of an ended epoch changes nothing

type
  Flow: 0..NF-1;
  Bytes: 0..RING;
  Win: 0..WMAX;
  Seq: 0..SEQMAX;
  Epoch: 0..NE-1;
  Engine: 0..NENG-1;
  Wait: 0..PATIENCE;
  PrepId: 0..RESETS;              -- preps of one install, the first and one retry per reset
  Answer: 0..RESETS + 1;          -- H captured from a prep of the install, or RESETS + 1 for another's

  -- sources in priority order
  Kind: enum { RELEASE, RESULT, SPAN_END, SPAN_BEGIN, WINDOW, RESUME, INSTALL, PREP, DISPATCH };
  Grant: enum { GRANT_OTHER, GRANT_RELEASE, GRANT_RESULT };
  KeyState: enum { KEY_IDLE, KEY_INSTALL, KEY_PREP, KEY_PREP_ACK, KEY_PREP_WAIT };

  Row: record
    running: boolean;
    halted: boolean;
    epoch: Epoch;       -- link epoch at RESUME
    staged: Bytes;      -- written and not yet dispatched
    granted: Bytes;     -- granted to spans not yet ended
    inflight: Bytes;    -- dispatched and not yet released by a result
    edge: Win;
    pos: Win;
    seq: Seq;
    tag: Epoch;         -- install tag
    key_wait: boolean;  -- H not written yet
  end;

  Req: record
    valid: boolean;
    kind: Kind;
    flow: Flow;
    len: Bytes;         -- SPAN_BEGIN, SPAN_END, RESULT
    edge: Win;          -- WINDOW
    epoch: Epoch;       -- RESULT: epoch, or tag of a prep; link event: epoch it was sent in; PREP: the job's tag
    current: boolean;   -- RESULT or link event of the link's present epoch, judged on entry
    due: boolean;       -- DISPATCH: due, or else full
    commit: boolean;    -- DISPATCH, PREP: has claimed an engine; INSTALL: taken; RESULT of a prep: clears key_wait
    engine: Engine;     -- DISPATCH, PREP: the engine it claimed
    prep: boolean;      -- RESULT of a prep
    again: boolean;     -- PREP asked again after a slot reset
    id: PrepId;         -- RESULT of a prep: which prep of the install
  end;

  Stage: record
    req: Req;
    row: Row;           -- row read (modify) or row to write (write)
  end;

  Job: record
    valid: boolean;
    flow: Flow;
    engine: Engine;
    len: Bytes;
    epoch: Epoch;
    old: boolean;       -- cut from a flow's life before the last loss
    long_claim: boolean;  -- the claim ends a cycle after the take
    age: 0..1;
    prep: boolean;
    id: PrepId;
  end;

  -- what the arrival queue keeps of a job, enough to tell its result apart
  Arrival: record
    prep: boolean;
    flow: Flow;
    epoch: Epoch;
    len: Bytes;
    id: PrepId;
  end;

var
  table: array [Flow] of Row;
  golden: array [Flow] of Row;      -- the same rows updated one request at a time
  rd: Req;
  md: Stage;
  wr: Stage;

  link_epoch: Epoch;
  lost: boolean;
  release_next: 0..NF;              -- flows still to release after a loss
  span_pending: Req;                -- one span in the parser, begin then end
  span_begun: boolean;
  window_req: Req;
  resume_req: Req;
  install_req: Req;
  slot: Req;                        -- the scheduler's dispatch waiting for its grant
  slot_wait: Wait;                  -- cycles it has waited
  last_grant: Grant;
  results: array [Engine] of array [0..RQ-1] of Req;
  result_count: array [Engine] of 0..RQ;
  jobs: array [0..NENG-1] of Job;   -- the key unit's job queue, oldest first
  job_count: 0..NENG;
  engines: array [Engine] of Job;
  last_short: array [Engine] of boolean;  -- the engine's last job was short
  ring_wrong: boolean;              -- a stale job landed in the new egress ring
  arrivals: array [Engine] of array [0..RESETS] of Arrival;
  arrival_count: array [Engine] of 0..RESETS + 1;

  slots_rst: boolean;
  slots_rst_seen: boolean;          -- slots_rst as the last clock saw it
  installed: array [Flow] of boolean;  -- INSTALL has read not busy for the flow's key

  key_state: KeyState;
  key_flow: Flow;
  key_again: boolean;
  prep_taken: boolean;
  prep_cut: boolean;
  preps_sent: 0..RESETS + 1;        -- prep jobs of this install, the last one in force
  prep_engine: Engine;              -- H is read from this engine's result
  hkey: Answer;                     -- the last H captured
  results_held: boolean;
  hold_used: boolean;

  spans_left: 0..SPANS;
  windows_left: 0..WINDOWS;
  dispatches_left: 0..DISPATCHES;
  restarts_left: 0..RESTARTS;
  resets_left: 0..RESETS;

-- whether a dispatch finds a record in the row: a due one any bytes that
-- fit the window, a full one REC_MAX bytes
function cuts(r: Req; row: Row): boolean;
begin
  if !row.running | row.epoch != link_epoch | row.key_wait | row.staged = 0
     | row.pos + 1 + OVH > row.edge then
    return false;
  endif;
  return r.due | (row.staged >= REC_MAX & row.pos + REC_MAX + OVH <= row.edge);
end;

function apply(r: Req; row: Row): Row;
var n: Bytes; out: Row;
begin
  out := row;
  if r.kind = SPAN_BEGIN | r.kind = SPAN_END | r.kind = WINDOW | r.kind = RESUME then
    if DROP_STALE_EVENTS & !r.current then return out; endif;
  endif;
  switch r.kind
  case RELEASE:
    out.running := false;
    out.staged := 0;
    out.granted := 0;
    out.inflight := 0;
  case RESULT:
    if r.prep then
      if r.commit then out.key_wait := false; endif;
    elsif r.current then
      if out.inflight < r.len then error "result releases ring bytes no job read"; endif;
      out.inflight := out.inflight - r.len;
    endif;
  case SPAN_BEGIN:
    if out.running then
      if out.staged + out.granted + out.inflight + r.len > RING then
        error "span granted beyond the ring";
      endif;
      out.granted := out.granted + r.len;
    endif;
  case SPAN_END:
    if out.running then
      if out.granted < r.len then error "span end without its grant"; endif;
      out.granted := out.granted - r.len;
      out.staged := out.staged + r.len;
    endif;
  case WINDOW:
    if out.running & r.edge > out.edge then out.edge := r.edge; endif;
  case RESUME:
    if out.halted then
      -- ignored
    elsif RESUME_DRAINED & out.running & out.staged + out.granted + out.inflight > 0 then
      out.running := false;
      out.halted := true;
    else
      out.running := true;
      out.epoch := r.epoch;
      out.staged := 0;
      out.granted := 0;
      out.inflight := 0;
      out.edge := 0;
      out.pos := 0;
      out.seq := 0;
    endif;
  case INSTALL:
    -- A halted flow becomes idle, once none of its jobs is out. An unused
    -- flow takes the key and waits for its H.
    if out.halted then
      if !INSTALL_WAITS | out.inflight = 0 then
        out.halted := false;
        out.staged := 0;
        out.granted := 0;
        out.inflight := 0;
      endif;
    elsif !out.running then
      out.tag := (out.tag + 1) % NE;
      out.key_wait := true;
    endif;
  case PREP:
    if r.commit & r.again then
      if RETRY_NEXT_TAG then out.tag := (out.tag + 1) % NE; endif;
      out.key_wait := true;
    endif;
  case DISPATCH:
    -- a stale pick, or one refused for want of an engine, changes nothing
    if r.commit then
      n := REC_MAX;
      if out.staged < n then n := out.staged; endif;
      if out.edge - out.pos - OVH < n then n := out.edge - out.pos - OVH; endif;
      out.staged := out.staged - n;
      out.inflight := out.inflight + n;
      out.pos := out.pos + n + OVH;
      if out.pos > out.edge then error "record exceeds the window"; endif;
      out.seq := out.seq + 1;
    endif;
  endswitch;
  return out;
end;

-- A claim starts when a dispatch commits in the modify stage. It ends at
-- the take when the job and the one before it on the engine are both
-- short, and otherwise a cycle later.
function claimed(e: Engine): boolean;
begin
  if md.req.valid & (md.req.kind = DISPATCH | md.req.kind = PREP) & md.req.commit
     & md.req.engine = e then
    return true;
  endif;
  for i: 0..NENG-1 do
    if i < job_count & jobs[i].engine = e then return true; endif;
  endfor;
  return engines[e].valid & engines[e].age = 0 & engines[e].long_claim;
end;

function dispatch_of(r: Req; f: Flow): boolean;
begin
  return r.valid & r.kind = DISPATCH & r.flow = f;
end;

-- A due dispatch holds its lane until its outcome, a full one only until
-- the modify stage has decided.
function lane_busy(due: boolean): boolean;
begin
  return (rd.valid & rd.kind = DISPATCH & rd.due = due)
       | (md.req.valid & md.req.kind = DISPATCH & md.req.due = due)
       | (due & wr.req.valid & wr.req.kind = DISPATCH & wr.req.due);
end;

function arrival_of(j: Job): Arrival;
var a: Arrival;
begin
  a.prep := j.prep;
  a.flow := j.flow;
  a.epoch := j.epoch;
  a.len := j.len;
  a.id := j.id;
  return a;
end;

-- a prep job waits in the key unit or is in an engine
function prep_job_out(): boolean;
begin
  for i: 0..NENG-1 do
    if i < job_count & jobs[i].prep then return true; endif;
  endfor;
  for e: Engine do
    if engines[e].valid & engines[e].prep then return true; endif;
  endfor;
  return false;
end;

function prep_result(r: Req): boolean;
begin
  return r.valid & r.kind = RESULT & r.prep;
end;

-- a prep job or a prep result that could still end the key unit's wait
function prep_out(): boolean;
begin
  if prep_job_out() | prep_result(rd) | prep_result(md.req) | prep_result(wr.req) then
    return true;
  endif;
  for e: Engine do
    for i: 0..RQ-1 do
      if i < result_count[e] & results[e][i].prep then return true; endif;
    endfor;
  endfor;
  return false;
end;

procedure raise_key_request(kind: Kind);
begin
  if install_req.valid then error "key unit request raised over another"; endif;
  install_req.valid := true;
  install_req.kind := kind;
  install_req.flow := key_flow;
  install_req.again := key_again;
end;

-- The write stage writes its row at the clock edge, and a read presented in
-- the same cycle sees the old row, as in the EBR. The read stage enters
-- only when its flow is in neither later stage.
procedure clock();
var free: boolean; read_row: Row; blocked: boolean; ready: array [Engine] of boolean;
    found: boolean; len: Bytes; passed: boolean; late: boolean; result_first: boolean;
    walk_first: boolean; queue: Engine; answer: Req; key_was: KeyState; taken: boolean;
    committed: boolean; engine: Engine;
begin
  -- the key unit sees the answer of the request in the write stage
  answer := wr.req;
  key_was := key_state;
  taken := false;
  committed := false;

  -- Engines as the modify stage sees them, with ready bits a cycle old. The
  -- bits fall a cycle after the slots' reset rises.
  for e: Engine do
    ready[e] := (!engines[e].valid | engines[e].age = 0) & !claimed(e)
                & !(slots_rst & slots_rst_seen);
  endfor;

  if rd.valid then read_row := table[rd.flow]; endif;
  blocked := rd.valid & ((md.req.valid & md.req.flow = rd.flow)
             | (STALL_ON_WRITE & wr.req.valid & wr.req.flow = rd.flow));

  if wr.req.valid then table[wr.req.flow] := wr.row; endif;

  -- a job may finish from its second cycle on
  for e: Engine do
    if engines[e].valid then engines[e].age := 1; endif;
  endfor;

  -- The key unit offers its oldest job, which waits until its engine is
  -- empty. The slot boundary holds it while the slots are in reset.
  if job_count > 0 & !slots_rst & !engines[jobs[0].engine].valid then
    engine := jobs[0].engine;
    if arrival_count[engine] > RESETS then error "arrival queue overflow"; endif;
    arrivals[engine][arrival_count[engine]] := arrival_of(jobs[0]);
    arrival_count[engine] := arrival_count[engine] + 1;
    taken := jobs[0].prep;
    if taken then results_held := false; endif;
    engines[engine] := jobs[0];
    for i: 0..NENG-2 do jobs[i] := jobs[i + 1]; endfor;
    undefine jobs[NENG - 1];
    jobs[NENG - 1].valid := false;
    job_count := job_count - 1;
  endif;

  undefine wr;
  wr.req.valid := false;
  if md.req.valid then
    wr.req := md.req;
    wr.row := apply(md.req, md.row);
    if md.req.kind = SPAN_BEGIN | md.req.kind = SPAN_END | md.req.kind = WINDOW
       | md.req.kind = RESUME then
      undefine wr.req.epoch;
      undefine wr.req.current;
    endif;

    -- a committed dispatch or prep passes its job to the key unit
    if (md.req.kind = DISPATCH | md.req.kind = PREP) & md.req.commit then
      for i: 0..NENG-1 do
        if i < job_count & jobs[i].engine = md.req.engine then
          error "two jobs on their way to one engine";
        endif;
      endfor;
      len := wr.row.inflight - md.row.inflight;
      jobs[job_count].valid := true;
      jobs[job_count].flow := md.req.flow;
      jobs[job_count].engine := md.req.engine;
      jobs[job_count].len := len;
      jobs[job_count].old := md.row.epoch != link_epoch;
      jobs[job_count].long_claim := CLAIM_PAST_LONG_TAKE
                                    & !(len <= SHORT_JOB & last_short[md.req.engine]);
      jobs[job_count].age := 0;
      if md.req.kind = PREP then
        jobs[job_count].epoch := md.req.epoch;
        jobs[job_count].old := false;
        jobs[job_count].prep := true;
        jobs[job_count].id := preps_sent;
        prep_engine := md.req.engine;
        preps_sent := preps_sent + 1;
        committed := true;
      else
        jobs[job_count].epoch := JOB_EPOCH_FROM_ROW ? md.row.epoch : link_epoch;
        jobs[job_count].prep := false;
        jobs[job_count].id := 0;
      endif;
      job_count := job_count + 1;
      last_short[md.req.engine] := len <= SHORT_JOB;
    endif;

    -- H is written from the last one captured as the prep result clears key_wait
    if prep_result(md.req) & md.req.commit then
      if key_state = KEY_IDLE then error "prep result applied while no install waits"; endif;
      if md.req.id + 1 != preps_sent then error "prep result applied for a prep no longer in force"; endif;
      if hkey != md.req.id then error "H written from another prep's answer"; endif;
    endif;
  endif;

  undefine md;
  md.req.valid := false;
  free := !rd.valid;
  if rd.valid & !blocked then
    md.req := rd;
    if rd.kind = RESULT | rd.kind = SPAN_BEGIN | rd.kind = SPAN_END | rd.kind = WINDOW
       | rd.kind = RESUME then
      md.req.current := rd.epoch = link_epoch;
    endif;
    -- only RESUME keeps an event's epoch past the judgement, for its row
    if rd.kind = SPAN_BEGIN | rd.kind = SPAN_END | rd.kind = WINDOW then
      undefine md.req.epoch;
    endif;
    if rd.kind = INSTALL then
      md.req.commit := !(read_row.halted & INSTALL_WAITS & read_row.inflight > 0);
    endif;
    if prep_result(rd) then
      md.req.commit := read_row.key_wait & (read_row.tag = rd.epoch | !CHECK_PREP_TAG);
    endif;
    if rd.kind = PREP then
      md.req.epoch := (rd.again & RETRY_NEXT_TAG) ? (read_row.tag + 1) % NE : read_row.tag;
    endif;

    -- A dispatch that finds a record, or a prep, claims the first free
    -- engine. Without one it is refused.
    if rd.kind = DISPATCH | rd.kind = PREP then
      md.req.commit := false;
      if rd.kind = PREP | cuts(rd, read_row) then
        found := false;
        for e: Engine do
          if !found & ready[e] then
            found := true;
            md.req.commit := true;
            md.req.engine := e;
            if engines[e].valid & engines[e].len > SHORT_JOB then
              error "job sent to an engine that has just taken a long record";
            endif;
          endif;
        endfor;
      endif;
    endif;

    md.row := read_row;
    if md.row != golden[rd.flow] then error "row read while a newer value was in flight"; endif;
    golden[rd.flow] := apply(md.req, golden[rd.flow]);
    free := true;
  endif;

  passed := false;
  if free then
    undefine rd;
    rd.valid := false;
    -- The result queues are offered lowest engine first. A release walk
    -- lets a waiting result in after each step, and a result is taken at
    -- most every second cycle. A dispatch that has waited
    -- PATIENCE cycles goes ahead of the link events and the key unit.
    result_first := false;
    for e: Engine do
      if !result_first & result_count[e] > 0 then
        result_first := true;
        queue := e;
      endif;
    endfor;
    result_first := result_first & last_grant != GRANT_RESULT & !results_held;
    walk_first := release_next > 0 & !(last_grant = GRANT_RELEASE & result_first);
    late := LATE_DISPATCH_FIRST & slot.valid & slot_wait = PATIENCE;
    last_grant := GRANT_OTHER;
    if walk_first then
      rd.valid := true;
      rd.kind := RELEASE;
      rd.flow := NF - release_next;
      release_next := release_next - 1;
      last_grant := GRANT_RELEASE;
    elsif result_first then
      rd := results[queue][0];
      for i: 0..RQ-1 do
        if i + 1 < RQ then results[queue][i] := results[queue][i + 1]; endif;
      endfor;
      undefine results[queue][RQ - 1];
      result_count[queue] := result_count[queue] - 1;
      last_grant := GRANT_RESULT;
    elsif late then
      rd := slot;
      undefine slot;
      slot.valid := false;
    elsif span_pending.valid & span_begun then
      rd := span_pending;
      rd.kind := SPAN_END;
      undefine span_pending;
      span_pending.valid := false;
      span_begun := false;
      passed := true;
    elsif span_pending.valid then
      rd := span_pending;
      span_begun := true;
      passed := true;
    elsif window_req.valid then
      rd := window_req;
      undefine window_req;
      window_req.valid := false;
      passed := true;
    elsif resume_req.valid then
      rd := resume_req;
      undefine resume_req;
      resume_req.valid := false;
      passed := true;
    elsif install_req.valid then
      rd := install_req;
      undefine install_req;
      install_req.valid := false;
      if rd.kind = PREP then key_state := KEY_PREP_ACK; endif;
      passed := true;
    elsif slot.valid then
      rd := slot;
      undefine slot;
      slot.valid := false;
    endif;
  else
    last_grant := GRANT_OTHER;
  endif;

  -- the dispatch that is still waiting counts the cycle
  if slot.valid then
    if passed & slot_wait = PATIENCE then
      error "link event went ahead of a dispatch past its patience";
    endif;
    if slot_wait < PATIENCE then slot_wait := slot_wait + 1; endif;
  else
    undefine slot_wait;
  endif;

  -- A prep counts as cut when the slots' reset comes after a slot took it.
  -- Both marks clear while the key unit asks for a prep.
  if key_was = KEY_PREP then
    prep_taken := false;
    prep_cut := false;
  else
    if RETRY_CUT_PREP & slots_rst & prep_taken then prep_cut := true; endif;
    if (CUT_AFTER_TAKE & taken) | (!CUT_AFTER_TAKE & committed) then prep_taken := true; endif;
  endif;

  -- the key unit acts on its answers
  switch key_was
  case KEY_INSTALL:
    if answer.valid & answer.kind = INSTALL & answer.flow = key_flow then
      if answer.commit then
        key_state := KEY_PREP;
        key_again := false;
        preps_sent := 0;
        raise_key_request(PREP);
      else
        raise_key_request(INSTALL);
      endif;
    endif;
  case KEY_PREP_ACK:
    if answer.valid & answer.kind = PREP then
      if answer.commit then
        key_state := KEY_PREP_WAIT;
      else
        key_state := KEY_PREP;
        raise_key_request(PREP);
      endif;
    endif;
  case KEY_PREP_WAIT:
    if prep_result(answer) & answer.commit then
      if prep_job_out() then error "install ends while a prep job is out"; endif;
      installed[key_flow] := true;
      key_state := KEY_IDLE;
      -- nothing reads these before the next install sets them and its prep clears the marks
      undefine key_flow;
      undefine key_again;
      undefine preps_sent;
      prep_taken := false;
      prep_cut := false;
    elsif prep_cut & !slots_rst then
      key_state := KEY_PREP;
      key_again := true;
      raise_key_request(PREP);
    endif;
  else
  endswitch;

  slots_rst_seen := slots_rst;
end;

startstate
begin
  for f: Flow do
    table[f].running := f >= NEW_FLOWS;
    table[f].halted := false;
    table[f].epoch := 0;
    table[f].staged := 0;
    table[f].granted := 0;
    table[f].inflight := 0;
    table[f].edge := f >= NEW_FLOWS ? EDGE0 : 0;
    table[f].pos := 0;
    table[f].seq := 0;
    table[f].tag := 0;
    table[f].key_wait := false;
    installed[f] := f >= NEW_FLOWS;
  endfor;
  golden := table;
  undefine rd;
  rd.valid := false;
  undefine md;
  md.req.valid := false;
  undefine wr;
  wr.req.valid := false;
  link_epoch := 0;
  lost := false;
  release_next := 0;
  undefine span_pending;
  span_pending.valid := false;
  span_begun := false;
  undefine window_req;
  window_req.valid := false;
  undefine resume_req;
  resume_req.valid := false;
  undefine install_req;
  install_req.valid := false;
  undefine slot;
  slot.valid := false;
  undefine slot_wait;
  last_grant := GRANT_OTHER;
  restarts_left := RESTARTS;
  undefine results;
  for e: Engine do result_count[e] := 0; endfor;
  undefine jobs;
  for i: 0..NENG-1 do jobs[i].valid := false; endfor;
  job_count := 0;
  for e: Engine do
    undefine engines[e];
    engines[e].valid := false;
    last_short[e] := true;
  endfor;
  ring_wrong := false;
  undefine arrivals;
  for e: Engine do arrival_count[e] := 0; endfor;
  slots_rst := false;
  slots_rst_seen := false;
  key_state := KEY_IDLE;
  undefine key_flow;
  undefine key_again;
  prep_taken := false;
  prep_cut := false;
  undefine preps_sent;
  prep_engine := 0;
  hkey := RESETS + 1;
  results_held := false;
  hold_used := false;
  spans_left := SPANS;
  windows_left := WINDOWS;
  dispatches_left := DISPATCHES;
  resets_left := RESETS;
end;

rule "clock"
  true
==>
begin
  clock();
end;

-- sources, each at most one request waiting

ruleset f: Flow do
  -- the processor keeps to its ring room, which is never more than the
  -- flow context grants
  rule "parser sends a span"
    !span_pending.valid & spans_left > 0 & golden[f].running
    & golden[f].staged + golden[f].granted + golden[f].inflight < RING
  ==>
  begin
    span_pending.valid := true;
    span_pending.kind := SPAN_BEGIN;
    span_pending.flow := f;
    span_pending.len := 1;
    span_pending.epoch := link_epoch;
    spans_left := spans_left - 1;
  end;

  rule "parser sends a window"
    !window_req.valid & windows_left > 0
  ==>
  begin
    window_req.valid := true;
    window_req.kind := WINDOW;
    window_req.flow := f;
    window_req.epoch := link_epoch;
    window_req.edge := WMAX - (windows_left - 1) * 2;
    windows_left := windows_left - 1;
  end;

  -- The scheduler's view of the rows can be old, so it may pick either
  -- flow. The link takes no new dispatch until the last one has left the
  -- read stage, and a flow has at most one dispatch in flight.
  ruleset due: boolean do
    rule "scheduler sends a dispatch"
      !slot.valid & dispatches_left > 0 & !(rd.valid & rd.kind = DISPATCH)
      & !lane_busy(due)
      & !dispatch_of(rd, f) & !dispatch_of(md.req, f) & !dispatch_of(wr.req, f)
    ==>
    begin
      slot.valid := true;
      slot.kind := DISPATCH;
      slot.flow := f;
      slot.due := due;
      slot_wait := 0;
      dispatches_left := dispatches_left - 1;
    end;
  endruleset;

  rule "parser sends RESUME"
    lost & release_next = 0 & !resume_req.valid & !golden[f].running & !golden[f].halted
    & installed[f] & !(rd.valid & rd.flow = f) & !(md.req.valid & md.req.flow = f)
  ==>
  begin
    resume_req.valid := true;
    resume_req.kind := RESUME;
    resume_req.flow := f;
    resume_req.epoch := link_epoch;
  end;

  -- a new start of a running flow, whether or not it has drained
  rule "parser sends RESUME to a running flow"
    restarts_left > 0 & !resume_req.valid & golden[f].running
  ==>
  begin
    resume_req.valid := true;
    resume_req.kind := RESUME;
    resume_req.flow := f;
    resume_req.epoch := link_epoch;
    restarts_left := restarts_left - 1;
  end;

  -- the processor installs a halted flow again, and asks again while refused
  rule "processor installs a halted flow"
    !install_req.valid & key_state = KEY_IDLE & golden[f].halted
    & !(rd.valid & rd.flow = f) & !(md.req.valid & md.req.flow = f)
  ==>
  begin
    install_req.valid := true;
    install_req.kind := INSTALL;
    install_req.flow := f;
  end;

  -- The first key of a new flow. INSTALL is busy until the key unit has
  -- written H, and the processor resumes the flow only after that.
  rule "processor installs a new flow"
    !installed[f] & key_state = KEY_IDLE & !install_req.valid
    & !(rd.valid & rd.kind = INSTALL) & !(md.req.valid & md.req.kind = INSTALL)
    & !(wr.req.valid & wr.req.kind = INSTALL)
  ==>
  begin
    key_state := KEY_INSTALL;
    key_flow := f;
    key_again := false;
    raise_key_request(INSTALL);
  end;

  rule "processor resumes an installed flow"
    !lost & !resume_req.valid & !golden[f].running & !golden[f].halted
    & installed[f] & !(rd.valid & rd.flow = f) & !(md.req.valid & md.req.flow = f)
  ==>
  begin
    resume_req.valid := true;
    resume_req.kind := RESUME;
    resume_req.flow := f;
    resume_req.epoch := link_epoch;
  end;
endruleset;

rule "link lost"
  !lost
==>
begin
  lost := true;
  link_epoch := (link_epoch + 1) % NE;
  release_next := NF;
end;

-- A reset of io_clk resets the slots, whose jobs are lost, and takes the
-- link down. Jobs in the key unit wait, and results already queued stay.
rule "io_clk reset"
  resets_left > 0 & !slots_rst & release_next = 0
==>
begin
  resets_left := resets_left - 1;
  slots_rst := true;
  lost := true;
  link_epoch := (link_epoch + 1) % NE;
  release_next := NF;
  for e: Engine do
    undefine engines[e];
    engines[e].valid := false;
  endfor;
end;

-- The reset lasts at least a cycle, as the key unit and the arrival queues
-- see it. Every result from before it has been queued by then.
rule "slots leave reset"
  slots_rst & slots_rst_seen
==>
begin
  slots_rst := false;
  if EMPTY_ARRIVALS then
    undefine arrivals;
    for e: Engine do arrival_count[e] := 0; endfor;
  endif;
end;

-- As in the sixth cut of suite reset_io_prep, a prep result that passed the
-- boundary waits in its queue until the key unit's next prep job is taken.
-- The RTL has no such stall, so only slot_reset_hold uses it.
rule "testbench holds the result queues"
  HOLD_RESULTS & !hold_used & slots_rst
  & exists e: Engine do exists i: 0..RQ-1 do
      i < result_count[e] & results[e][i].prep
    endexists endexists
==>
begin
  results_held := true;
  hold_used := true;
end;

ruleset e: Engine do
  rule "engine finishes"
    engines[e].valid & engines[e].age = 1
  ==>
  begin
    if result_count[e] = RQ then error "result lost, results have no ready"; endif;
    -- the egress assembler keeps a chunk only from the current epoch
    if engines[e].epoch = link_epoch & engines[e].old then ring_wrong := true; endif;

    -- the result takes the arrival at the head of its engine's queue
    if arrival_count[e] = 0 then error "result with no arrival queued"; endif;
    if arrivals[e][0] != arrival_of(engines[e]) then
      error "result carries the arrival of another job";
    endif;
    for i: 0..RESETS do
      if i < RESETS then arrivals[e][i] := arrivals[e][i + 1]; endif;
    endfor;
    undefine arrivals[e][RESETS];
    arrival_count[e] := arrival_count[e] - 1;

    results[e][result_count[e]].valid := true;
    results[e][result_count[e]].kind := RESULT;
    results[e][result_count[e]].flow := engines[e].flow;
    results[e][result_count[e]].len := engines[e].len;
    results[e][result_count[e]].epoch := engines[e].epoch;
    results[e][result_count[e]].prep := engines[e].prep;
    results[e][result_count[e]].id := engines[e].id;
    result_count[e] := result_count[e] + 1;

    -- H is captured from the engine of the last prep sent
    if engines[e].prep then
      if key_state = KEY_IDLE then error "prep result while no install waits"; endif;
      hkey := prep_engine = e ? engines[e].id : RESETS + 1;
    endif;
    undefine engines[e];
    engines[e].valid := false;
    if results[e][result_count[e] - 1].prep & prep_job_out() then
      error "H captured with two preps out";
    endif;
  end;
endruleset;

invariant "no stale job lands in the egress ring of the restarted link"
  !ring_wrong;

-- Once the release has passed a flow, it runs only under a RESUME sent in
-- the link's present epoch.
invariant "a flow runs after its release only in the new epoch"
  forall f: Flow do
    (golden[f].running & release_next = 0 & !(rd.valid & rd.kind = RELEASE & rd.flow = f))
    -> golden[f].epoch = link_epoch
  endforall;

invariant "ring bytes are never over-committed"
  forall f: Flow do
    table[f].staged + table[f].granted + table[f].inflight <= RING
  endforall;

invariant "drained pipeline matches the one-at-a-time rows"
  (rd.valid | md.req.valid | wr.req.valid)
  | (forall f: Flow do table[f] = golden[f] endforall);

-- With the slots out of reset and nothing marked to ask again, some prep
-- job or prep result must still be on its way.
invariant "INSTALL waits for a prep that is lost"
  !(key_state = KEY_PREP_WAIT & !slots_rst & !prep_cut & !prep_out());

liveness "pipeline drains"
  !rd.valid & !md.req.valid & !wr.req.valid
  & !span_pending.valid & !window_req.valid & !slot.valid & !resume_req.valid
  & !install_req.valid & job_count = 0 & key_state = KEY_IDLE
  & forall e: Engine do !engines[e].valid & result_count[e] = 0 endforall;
