-- ---------------------------------------------------------------------------
-- fill_link.m : fill link messages between slices, top and CFU
-- ---------------------------------------------------------------------------

-- ===========================================================================
-- Sizes
-- ===========================================================================

-- Queue pairs 0 and 1 share one index of slice 0, 2 and 3 one index of
-- slice 1. STRAY_QP has a third tag at the index of slice 0 and is never
-- requested.
const
  SLICES      : 2;
  QPS         : 4;
  STRAY_QP    : 4;
  FIELDS      : 2;
  REQ_CREDITS : 2;
  RSP_CREDITS : 2;

-- ===========================================================================
-- Types
-- ===========================================================================

type
  slice_t    : 0..SLICES-1;
  engine_t   : scalarset(2);
  qp_t       : 0..QPS;
  field_t    : 0..FIELDS-1;
  version_t  : 0..1;
  data_t     : array [field_t] of version_t;
  mask_t     : array [field_t] of boolean;
  kind_t     : enum { FILL, EVICT };
  mshr_state_t : enum { IDLE, WAIT_FILL };

  message_t : record
    kind   : kind_t;
    qp     : qp_t;
    dirty  : mask_t;
    data   : data_t;
    engine : engine_t;
  end;

  line_t : record
    valid : boolean;
    tag   : qp_t;
    dirty : mask_t;
    data  : data_t;
  end;

  mshr_t : record
    state        : mshr_state_t;
    qp           : qp_t;
    write        : boolean;
    field        : field_t;
    value        : version_t;
    evict_unsent : boolean;
    evict        : message_t;
    fill_unsent  : boolean;
  end;

  slice_state_t : record
    line : line_t;
    mshr : array [engine_t] of mshr_t;
    head : message_t;
    head_valid : boolean;
  end;

  response_t : record
    qp   : qp_t;
    data : data_t;
  end;

-- ===========================================================================
-- State
-- ===========================================================================

var
  slice          : array [slice_t] of slice_state_t;

  req_credits    : 0..REQ_CREDITS;
  cfu_buffer     : array [0..REQ_CREDITS-1] of message_t;
  cfu_count      : 0..REQ_CREDITS;

  cfu_copy       : array [qp_t] of data_t;
  cfu_pending    : array [qp_t] of boolean;

  rsp_credits    : 0..RSP_CREDITS;
  rsp_buffer     : array [0..RSP_CREDITS-1] of response_t;
  rsp_count      : 0..RSP_CREDITS;

  expected       : array [qp_t] of data_t;

-- ===========================================================================
-- Functions
-- ===========================================================================

function slice_of(q : qp_t) : slice_t;
begin
  if q = STRAY_QP then
    return 0;
  end;
  return q / 2;
end;

function mask_any(m : mask_t) : boolean;
begin
  return exists f : field_t do m[f] end;
end;

procedure clear_message(var m : message_t);
begin
  undefine m;
end;

procedure clear_mshr(var m : mshr_t);
begin
  undefine m;
  m.state := IDLE;
  m.evict_unsent := false;
  m.fill_unsent := false;
end;

function data_marked(d : data_t) : boolean;
begin
  return exists f : field_t do d[f] = 1 end;
end;

-- One write at a time may carry version 1, and every other write carries
-- 0. Control never depends on data, so a read of the wrong write shows up
-- in the run where that write is the marked one.
function mark_free() : boolean;
begin
  for q : qp_t do
    if data_marked(expected[q]) | data_marked(cfu_copy[q]) then
      return false;
    end;
  end;
  for s : slice_t do
    if slice[s].line.valid & data_marked(slice[s].line.data) then
      return false;
    end;
    if slice[s].head_valid & slice[s].head.kind = EVICT & data_marked(slice[s].head.data) then
      return false;
    end;
    for e : engine_t do
      if slice[s].mshr[e].state = WAIT_FILL then
        if slice[s].mshr[e].write & slice[s].mshr[e].value = 1 then
          return false;
        end;
        if slice[s].mshr[e].evict_unsent & data_marked(slice[s].mshr[e].evict.data) then
          return false;
        end;
      end;
    end;
  end;
  for i : 0..REQ_CREDITS-1 do
    if i < cfu_count & cfu_buffer[i].kind = EVICT & data_marked(cfu_buffer[i].data) then
      return false;
    end;
  end;
  for i : 0..RSP_CREDITS-1 do
    if i < rsp_count & data_marked(rsp_buffer[i].data) then
      return false;
    end;
  end;
  return true;
end;

function index_busy(s : slice_t) : boolean;
begin
  return exists e : engine_t do slice[s].mshr[e].state = WAIT_FILL end;
end;

function eviction_upstream(q : qp_t) : boolean;
begin
  for s : slice_t do
    if slice[s].head_valid & slice[s].head.kind = EVICT & slice[s].head.qp = q then
      return true;
    end;
    for e : engine_t do
      if slice[s].mshr[e].evict_unsent & slice[s].mshr[e].evict.qp = q then
        return true;
      end;
    end;
  end;
  for i : 0..REQ_CREDITS-1 do
    if i < cfu_count & cfu_buffer[i].kind = EVICT & cfu_buffer[i].qp = q then
      return true;
    end;
  end;
  return false;
end;

function fills_in_flight(q : qp_t) : 0..8;
var n : 0..8;
begin
  n := 0;
  for s : slice_t do
    if slice[s].head_valid & slice[s].head.kind = FILL & slice[s].head.qp = q then
      n := n + 1;
    end;
    for e : engine_t do
      if slice[s].mshr[e].fill_unsent & slice[s].mshr[e].qp = q then
        n := n + 1;
      end;
    end;
  end;
  for i : 0..REQ_CREDITS-1 do
    if i < cfu_count & cfu_buffer[i].kind = FILL & cfu_buffer[i].qp = q then
      n := n + 1;
    end;
  end;
  if cfu_pending[q] then
    n := n + 1;
  end;
  for i : 0..RSP_CREDITS-1 do
    if i < rsp_count & rsp_buffer[i].qp = q then
      n := n + 1;
    end;
  end;
  return n;
end;

-- ===========================================================================
-- Start
-- ===========================================================================

startstate "reset"
begin
  for s : slice_t do
    undefine slice[s];
    slice[s].line.valid := false;
    for e : engine_t do
      clear_mshr(slice[s].mshr[e]);
    end;
    slice[s].head_valid := false;
  end;

  req_credits := REQ_CREDITS;
  for i : 0..REQ_CREDITS-1 do
    clear_message(cfu_buffer[i]);
  end;
  cfu_count := 0;

  rsp_credits := RSP_CREDITS;
  undefine rsp_buffer;
  rsp_count := 0;

  for q : qp_t do
    for f : field_t do
      cfu_copy[q][f] := 0;
      expected[q][f] := 0;
    end;
    cfu_pending[q] := false;
  end;
end;

-- ===========================================================================
-- Engine requests at S2
-- ===========================================================================

-- A request to an index with a fill pending replays, which leaves the state
-- unchanged, so the rule is simply not enabled then.
ruleset e : engine_t; q : 0..QPS-1; write : boolean; f : field_t; value : version_t do
  rule "request"
    !index_busy(slice_of(q)) &
    (write | (f = 0 & value = 0)) &
    (value = 0 | mark_free()) &
    (slice[slice_of(q)].line.valid & slice[slice_of(q)].line.tag = q |
     slice[slice_of(q)].mshr[e].state = IDLE)
  ==>
  var s : slice_t;
  begin
    s := slice_of(q);

    if slice[s].line.valid & slice[s].line.tag = q then
      if write then
        slice[s].line.data[f] := value;
        slice[s].line.dirty[f] := true;
        expected[q][f] := value;
      else
        assert slice[s].line.data = expected[q] "read hit returned stale data";
      end;
    else
      alias m : slice[s].mshr[e] do
        m.state := WAIT_FILL;
        m.qp := q;
        m.write := write;
        if write then
          m.field := f;
          m.value := value;
        end;
        m.fill_unsent := true;
        if slice[s].line.valid & mask_any(slice[s].line.dirty) then
          m.evict_unsent := true;
          m.evict.kind := EVICT;
          m.evict.qp := slice[s].line.tag;
          m.evict.dirty := slice[s].line.dirty;
          m.evict.data := slice[s].line.data;
          m.evict.engine := e;
        elsif slice[s].line.valid then
          assert cfu_copy[slice[s].line.tag] = expected[slice[s].line.tag]
            "clean victim differs from the CFU copy";
        end;
      end;

      -- victim is blocked by the MSHR until the fill overwrites it
      undefine slice[s].line;
      slice[s].line.valid := false;
    end;
  end;
end;

-- ===========================================================================
-- Slice message head
-- ===========================================================================

ruleset s : slice_t do
  rule "load head"
    !slice[s].head_valid &
    exists e : engine_t do slice[s].mshr[e].evict_unsent | slice[s].mshr[e].fill_unsent end
  ==>
  var picked : boolean;
  begin
    picked := false;
    for e : engine_t do
      alias m : slice[s].mshr[e] do
        if !picked & m.evict_unsent then
          slice[s].head := m.evict;
          m.evict_unsent := false;
          clear_message(m.evict);
          picked := true;
        elsif !picked & m.fill_unsent then
          slice[s].head.kind := FILL;
          slice[s].head.qp := m.qp;
          slice[s].head.engine := e;
          undefine slice[s].head.dirty;
          undefine slice[s].head.data;
          m.fill_unsent := false;
          picked := true;
        end;
      end;
    end;
    slice[s].head_valid := true;
  end;
end;

-- ===========================================================================
-- Top request arbiter
-- ===========================================================================

ruleset s : slice_t do
  rule "grant message"
    slice[s].head_valid & req_credits > 0
  ==>
  begin
    assert cfu_count < REQ_CREDITS "CFU buffer overrun";
    req_credits := req_credits - 1;
    cfu_buffer[cfu_count] := slice[s].head;
    cfu_count := cfu_count + 1;
    slice[s].head_valid := false;
    clear_message(slice[s].head);
  end;
end;

-- ===========================================================================
-- CFU
-- ===========================================================================

rule "serve message"
  cfu_count > 0
==>
var m : message_t;
begin
  m := cfu_buffer[0];
  for i : 0..REQ_CREDITS-2 do
    cfu_buffer[i] := cfu_buffer[i + 1];
  end;
  clear_message(cfu_buffer[REQ_CREDITS-1]);
  cfu_count := cfu_count - 1;

  if m.kind = EVICT then
    assert !cfu_pending[m.qp] "eviction of a line with a fill outstanding";
    for f : field_t do
      if m.dirty[f] then
        cfu_copy[m.qp][f] := m.data[f];
      end;
    end;
    assert cfu_copy[m.qp] = expected[m.qp] "eviction lost a write";
  else
    assert !cfu_pending[m.qp] "second fill request for one line";
    assert !eviction_upstream(m.qp) "fill overtook the eviction of its line";
    assert !slice[slice_of(m.qp)].mshr[m.engine].evict_unsent "fill overtook the eviction of its miss";
    cfu_pending[m.qp] := true;
  end;

  -- The credit goes back at once. A late credit only delays a grant, which
  -- the nondeterministic arbiter covers already.
  assert req_credits < REQ_CREDITS "request credit above its maximum";
  req_credits := req_credits + 1;
end;

-- Fill responses leave in any order.
ruleset q : 0..QPS-1 do
  rule "respond"
    cfu_pending[q] & rsp_credits > 0
  ==>
  begin
    assert rsp_count < RSP_CREDITS "top response buffer overrun";
    rsp_credits := rsp_credits - 1;
    rsp_buffer[rsp_count].qp := q;
    rsp_buffer[rsp_count].data := cfu_copy[q];
    rsp_count := rsp_count + 1;
    cfu_pending[q] := false;
  end;
end;

-- A response that answers no fill must be dropped by the slice, and its
-- credit still comes back.
rule "respond unsolicited"
  rsp_credits > 0 & !cfu_pending[STRAY_QP]
==>
begin
  rsp_credits := rsp_credits - 1;
  rsp_buffer[rsp_count].qp := STRAY_QP;
  rsp_buffer[rsp_count].data := cfu_copy[STRAY_QP];
  rsp_count := rsp_count + 1;
end;

-- ===========================================================================
-- Top response path and slice fill
-- ===========================================================================

rule "deliver response"
  rsp_count > 0
==>
var r : response_t;
    s : slice_t;
    matched : boolean;
begin
  r := rsp_buffer[0];
  for i : 0..RSP_CREDITS-2 do
    rsp_buffer[i] := rsp_buffer[i + 1];
  end;
  undefine rsp_buffer[RSP_CREDITS-1];
  rsp_count := rsp_count - 1;
  s := slice_of(r.qp);

  matched := false;
  for e : engine_t do
    alias m : slice[s].mshr[e] do
      if m.state = WAIT_FILL & m.qp = r.qp then
        assert !matched "fill response matches two MSHRs";
        assert !m.fill_unsent & !m.evict_unsent "fill response ahead of its request";
        assert r.data = expected[r.qp] "fill returned stale data";
        matched := true;

        slice[s].line.valid := true;
        slice[s].line.tag := r.qp;
        slice[s].line.data := r.data;
        for f : field_t do
          slice[s].line.dirty[f] := false;
        end;
        if m.write then
          slice[s].line.data[m.field] := m.value;
          slice[s].line.dirty[m.field] := true;
          expected[r.qp][m.field] := m.value;
        end;
        clear_mshr(m);
      end;
    end;
  end;

  -- an unmatched response is dropped, but its credit still goes back
  assert rsp_credits < RSP_CREDITS "response credit above its maximum";
  rsp_credits := rsp_credits + 1;
end;

-- ===========================================================================
-- Properties
-- ===========================================================================

invariant "request credits conserved"
  req_credits + cfu_count = REQ_CREDITS;

invariant "response credits conserved"
  rsp_credits + rsp_count = RSP_CREDITS;

invariant "one MSHR per line"
  forall s : slice_t do
    forall a : engine_t do
      forall b : engine_t do
        a != b -> !(slice[s].mshr[a].state = WAIT_FILL & slice[s].mshr[b].state = WAIT_FILL)
      end
    end
  end;

invariant "one fill in flight per line"
  forall q : 0..QPS-1 do
    fills_in_flight(q) <= 1
  end;

invariant "fill only for a waiting MSHR"
  forall q : 0..QPS-1 do
    fills_in_flight(q) = 1 ->
      exists e : engine_t do
        slice[slice_of(q)].mshr[e].state = WAIT_FILL & slice[slice_of(q)].mshr[e].qp = q
      end
  end;

liveness "link drains"
  forall s : slice_t do
    !slice[s].head_valid & !index_busy(s)
  end &
  cfu_count = 0 & rsp_count = 0 &
  req_credits = REQ_CREDITS & rsp_credits = RSP_CREDITS;
