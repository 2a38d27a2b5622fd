-- Flow-state read-modify-write pipeline, cycle by cycle

const
  NF: 2;            -- flows, both on one link
  RING: 2;          -- ring bytes per flow
  OVH: 1;           -- window cost of a record beyond its content
  WMAX: 4;
  SEQMAX: 3;
  NENG: 2;          -- engines, each holding one job
  RQ: 2;            -- result queue
  NE: 4;            -- link epochs
  SPANS: 2;         -- spans the parser may still send
  WINDOWS: 2;       -- window updates still to come
  DISPATCHES: 3;    -- scheduler requests still to come
  RESTARTS: 1;      -- RESUMEs the processor may send to a running flow

  -- Rule switches, as fixed. Each run record names the one it flipped.
  STALL_ON_WRITE: true;        -- stall a read while the flow is in the write stage
  JOB_EPOCH_FROM_ROW: true;    -- a job carries the epoch stored at RESUME
  RESUME_DRAINED: true;        -- RESUME of a running flow with bytes out halts it
  INSTALL_WAITS: true;         -- an install of a halted flow waits for its jobs

type
  Flow: 0..NF-1;
  Bytes: 0..RING;
  Win: 0..WMAX;
  Seq: 0..SEQMAX;
  Epoch: 0..NE-1;
  Engine: 0..NENG-1;

  -- sources in priority order
  Kind: enum { RELEASE, RESULT, SPAN_END, SPAN_BEGIN, WINDOW, RESUME, INSTALL, DISPATCH };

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
  end;

  Req: record
    valid: boolean;
    kind: Kind;
    flow: Flow;
    len: Bytes;         -- SPAN_BEGIN, SPAN_END, RESULT
    edge: Win;          -- WINDOW
    epoch: Epoch;       -- RESULT; RESUME: the link epoch, taken on entry
    current: boolean;   -- RESULT of the link's present epoch, judged on entry
  end;

  Stage: record
    req: Req;
    row: Row;           -- row read (modify) or row to write (write)
  end;

  Job: record
    valid: boolean;
    flow: Flow;
    len: Bytes;
    epoch: Epoch;
    old: boolean;       -- cut from a flow's life before the last loss
    age: 0..1;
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
  dispatch_req: Req;
  resume_req: Req;
  install_req: Req;
  results: array [0..RQ-1] of Req;
  result_count: 0..RQ;
  engines: array [Engine] of Job;
  reserved: 0..NENG;                -- engines promised to dispatches in flight
  ring_wrong: boolean;              -- a stale job landed in the new egress ring

  spans_left: 0..SPANS;
  windows_left: 0..WINDOWS;
  dispatches_left: 0..DISPATCHES;
  restarts_left: 0..RESTARTS;

function apply(r: Req; row: Row): Row;
var n: Bytes; out: Row;
begin
  out := row;
  switch r.kind
  case RELEASE:
    out.running := false;
    out.staged := 0;
    out.granted := 0;
    out.inflight := 0;
  case RESULT:
    if r.current then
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
    -- a halted flow becomes idle, once none of its jobs is out
    if out.halted & (!INSTALL_WAITS | out.inflight = 0) then
      out.halted := false;
      out.staged := 0;
      out.granted := 0;
      out.inflight := 0;
    endif;
  case DISPATCH:
    if out.running & out.staged > 0 & out.pos + 1 + OVH <= out.edge then
      n := out.staged;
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

function busy_engines(): 0..NENG;
var n: 0..NENG;
begin
  n := 0;
  for i: Engine do if engines[i].valid then n := n + 1; endif; endfor;
  return n;
end;

-- The write stage writes its row at the clock edge, and a read presented in
-- the same cycle sees the old row, as in the EBR. The read stage enters
-- only when its flow is in neither later stage.
procedure clock();
var free: boolean; placed: boolean; read_row: Row; blocked: boolean;
begin
  if rd.valid then read_row := table[rd.flow]; endif;
  blocked := rd.valid & ((md.req.valid & md.req.flow = rd.flow)
             | (STALL_ON_WRITE & wr.req.valid & wr.req.flow = rd.flow));

  if wr.req.valid then table[wr.req.flow] := wr.row; endif;

  undefine wr;
  wr.req.valid := false;
  if md.req.valid then
    wr.req := md.req;
    wr.row := apply(md.req, md.row);

    -- a dispatch that cut a record starts a job on the engine it reserved
    if md.req.kind = DISPATCH then
      if wr.row.inflight > md.row.inflight then
        placed := false;
        for i: Engine do
          if !placed & !engines[i].valid then
            engines[i].valid := true;
            engines[i].flow := md.req.flow;
            engines[i].len := wr.row.inflight - md.row.inflight;
            engines[i].epoch := JOB_EPOCH_FROM_ROW ? md.row.epoch : link_epoch;
            engines[i].old := md.row.epoch != link_epoch;
            engines[i].age := 0;
            placed := true;
          endif;
        endfor;
        assert placed "dispatch without a free engine";
      endif;
      reserved := reserved - 1;
    endif;
  endif;

  undefine md;
  md.req.valid := false;
  free := !rd.valid;
  if rd.valid & !blocked then
    md.req := rd;
    if rd.kind = RESULT then md.req.current := rd.epoch = link_epoch; endif;
    if rd.kind = RESUME then md.req.epoch := link_epoch; endif;
    md.row := read_row;
    if md.row != golden[rd.flow] then error "row read while a newer value was in flight"; endif;
    golden[rd.flow] := apply(md.req, golden[rd.flow]);
    free := true;
  endif;

  if free then
    undefine rd;
    rd.valid := false;
    -- fixed priority
    if release_next > 0 then
      rd.valid := true;
      rd.kind := RELEASE;
      rd.flow := NF - release_next;
      release_next := release_next - 1;
    elsif result_count > 0 then
      rd := results[0];
      for i: 0..RQ-1 do
        if i + 1 < RQ then results[i] := results[i + 1]; endif;
      endfor;
      undefine results[RQ - 1];
      result_count := result_count - 1;
    elsif span_pending.valid & span_begun then
      rd := span_pending;
      rd.kind := SPAN_END;
      undefine span_pending;
      span_pending.valid := false;
      span_begun := false;
    elsif span_pending.valid then
      rd := span_pending;
      span_begun := true;
    elsif window_req.valid then
      rd := window_req;
      undefine window_req;
      window_req.valid := false;
    elsif resume_req.valid then
      rd := resume_req;
      undefine resume_req;
      resume_req.valid := false;
    elsif install_req.valid then
      rd := install_req;
      undefine install_req;
      install_req.valid := false;
    elsif dispatch_req.valid then
      rd := dispatch_req;
      undefine dispatch_req;
      dispatch_req.valid := false;
    endif;
  endif;

  -- a job may finish from its second cycle on
  for i: Engine do
    if engines[i].valid then engines[i].age := 1; endif;
  endfor;
end;

startstate
begin
  for f: Flow do
    table[f].running := true;
    table[f].halted := false;
    table[f].epoch := 0;
    table[f].staged := 0;
    table[f].granted := 0;
    table[f].inflight := 0;
    table[f].edge := 0;
    table[f].pos := 0;
    table[f].seq := 0;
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
  undefine dispatch_req;
  dispatch_req.valid := false;
  undefine resume_req;
  resume_req.valid := false;
  undefine install_req;
  install_req.valid := false;
  restarts_left := RESTARTS;
  undefine results;
  result_count := 0;
  for i: Engine do
    undefine engines[i];
    engines[i].valid := false;
  endfor;
  ring_wrong := false;
  reserved := 0;
  spans_left := SPANS;
  windows_left := WINDOWS;
  dispatches_left := DISPATCHES;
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
    spans_left := spans_left - 1;
  end;

  rule "parser sends a window"
    !window_req.valid & windows_left > 0
  ==>
  begin
    window_req.valid := true;
    window_req.kind := WINDOW;
    window_req.flow := f;
    window_req.edge := WMAX - (windows_left - 1) * 2;
    windows_left := windows_left - 1;
  end;

  -- the scheduler's view of eligibility can be old, so it may ask for any flow
  rule "scheduler asks to dispatch"
    !dispatch_req.valid & dispatches_left > 0 & reserved + busy_engines() < NENG
  ==>
  begin
    reserved := reserved + 1;
    dispatch_req.valid := true;
    dispatch_req.kind := DISPATCH;
    dispatch_req.flow := f;
    dispatches_left := dispatches_left - 1;
  end;

  rule "parser sends RESUME"
    lost & release_next = 0 & !resume_req.valid & !golden[f].running & !golden[f].halted
    & !(rd.valid & rd.flow = f) & !(md.req.valid & md.req.flow = f)
  ==>
  begin
    resume_req.valid := true;
    resume_req.kind := RESUME;
    resume_req.flow := f;
  end;

  -- a new start of a running flow, whether or not it has drained
  rule "parser sends RESUME to a running flow"
    restarts_left > 0 & !resume_req.valid & golden[f].running
  ==>
  begin
    resume_req.valid := true;
    resume_req.kind := RESUME;
    resume_req.flow := f;
    restarts_left := restarts_left - 1;
  end;

  -- the processor installs a halted flow again, and asks again while refused
  rule "processor installs a halted flow"
    !install_req.valid & golden[f].halted
    & !(rd.valid & rd.flow = f) & !(md.req.valid & md.req.flow = f)
  ==>
  begin
    install_req.valid := true;
    install_req.kind := INSTALL;
    install_req.flow := f;
  end;

  rule "processor resumes an installed flow"
    !lost & !resume_req.valid & !golden[f].running & !golden[f].halted
    & !(rd.valid & rd.flow = f) & !(md.req.valid & md.req.flow = f)
  ==>
  begin
    resume_req.valid := true;
    resume_req.kind := RESUME;
    resume_req.flow := f;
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

ruleset i: Engine do
  rule "engine finishes"
    engines[i].valid & engines[i].age = 1
  ==>
  begin
    if result_count = RQ then error "result lost, results have no ready"; endif;
    -- the egress assembler keeps a chunk only from the current epoch
    if engines[i].epoch = link_epoch & engines[i].old then ring_wrong := true; endif;
    results[result_count].valid := true;
    results[result_count].kind := RESULT;
    results[result_count].flow := engines[i].flow;
    results[result_count].len := engines[i].len;
    results[result_count].epoch := engines[i].epoch;
    result_count := result_count + 1;
    undefine engines[i];
    engines[i].valid := false;
  end;
endruleset;

invariant "no stale job lands in the egress ring of the restarted link"
  !ring_wrong;

invariant "ring bytes are never over-committed"
  forall f: Flow do
    table[f].staged + table[f].granted + table[f].inflight <= RING
  endforall;

invariant "drained pipeline matches the one-at-a-time rows"
  (rd.valid | md.req.valid | wr.req.valid)
  | (forall f: Flow do table[f] = golden[f] endforall);

liveness "pipeline drains"
  !rd.valid & !md.req.valid & !wr.req.valid & result_count = 0
  & !span_pending.valid & !window_req.valid & !dispatch_req.valid & !resume_req.valid
  & !install_req.valid
  & forall i: Engine do !engines[i].valid endforall;
