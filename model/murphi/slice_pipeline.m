-- ---------------------------------------------------------------------------
-- slice_pipeline.m : one slice, cycle by cycle, with top and CFU
-- ---------------------------------------------------------------------------

-- ===========================================================================
-- Sizes and options
-- ===========================================================================

-- TOTAL is the number of requests both engines send in one run.
-- ANSWER_FIX 0 is the decided design, 1 holds S1 of the answered engine in
-- the fill cycle, 2 lets the answer wait for a cycle without an S2 push.
-- DRAIN_FIRST false leaves out the drain-first flag of the write buffer.
-- With STREAM, tx sends a write of its own field of A in every cycle in
-- which its input queue has room, without end, and TOTAL counts the
-- requests of rx alone. LINES 3 adds D at index 2 of bank 0.
const
  QUEUE_DEPTH   : 2;
  OUT_DEPTH     : 2;
  BUFFER_DEPTH  : 2;
  ROB_SIZE      : 4;
  LINES         : 2;
  TOTAL         : 4;
  SECOND_BANK   : true;
  ANSWER_FIX    : 1;
  DRAIN_FIRST   : true;
  STREAM        : false;
  LIVE_CHECK    : false;

  QPS           : LINES + 1;
  TX            : 0;
  RX            : 1;
  QP_A          : 0;
  QP_B          : 1;
  QP_C          : 2;
  QP_D          : 3;

-- ===========================================================================
-- Types
-- ===========================================================================

type
  engine_t  : 0..1;
  qp_t      : 0..QPS-1;
  line_t    : 0..LINES-1;
  bank_t    : 0..1;
  field_t   : 0..1;
  version_t : 0..2*TOTAL;
  seq_t     : 0..ROB_SIZE-1;
  data_t    : array [field_t] of version_t;
  mask_t    : array [field_t] of boolean;
  choice_t  : 0..QPS+LINES+1;
  flags_t   : array [engine_t] of boolean;

  request_t : record
    qp    : qp_t;
    write : boolean;
    mask  : mask_t;
    data  : data_t;
    seq   : seq_t;
  end;

  queue_t : record
    entry : array [0..QUEUE_DEPTH-1] of request_t;
    count : 0..QUEUE_DEPTH;
  end;

  word_t : record
    valid : boolean;
    tag   : qp_t;
    dirty : mask_t;
    data  : data_t;
  end;

  buffer_entry_t : record
    qp   : qp_t;
    mask : mask_t;
    data : data_t;
  end;

  buffer_t : record
    entry : array [0..BUFFER_DEPTH-1] of buffer_entry_t;
    count : 0..BUFFER_DEPTH;
  end;

  kind_t : enum { FILL, EVICT };

  message_t : record
    kind  : kind_t;
    qp    : qp_t;
    dirty : mask_t;
    data  : data_t;
  end;

  mshr_state_t : enum { IDLE, WAIT_FILL, ANSWER };

  mshr_t : record
    state        : mshr_state_t;
    req          : request_t;
    evict_unsent : boolean;
    evict        : message_t;
    fill_unsent  : boolean;
  end;

  fill_t : record
    valid : boolean;
    qp    : qp_t;
    data  : data_t;
  end;

  out_queue_t : record
    seq   : array [0..OUT_DEPTH-1] of seq_t;
    count : 0..OUT_DEPTH;
  end;

  rob_entry_t : enum { FREE, WAITING, DONE };

  s2_kind_t : enum { NONE, READ_HIT, WRITE_HIT, MISS, REPLAY };

-- ===========================================================================
-- State
-- ===========================================================================

var
  -- slice, per engine
  queue         : array [engine_t] of queue_t;
  s2_valid      : array [engine_t] of boolean;
  s2_poison     : array [engine_t] of boolean;
  held_prev     : array [engine_t] of boolean;
  last_loser    : engine_t;
  mshr          : array [engine_t] of mshr_t;
  out_queue     : array [engine_t] of out_queue_t;

  -- slice, storage
  macro         : array [line_t] of word_t;
  buffer        : array [bank_t] of buffer_t;
  drain_first   : array [bank_t] of boolean;

  -- slice, fill link
  head          : message_t;
  head_valid    : boolean;
  msg_avail     : boolean;
  fill_reg      : fill_t;

  -- top
  rob           : array [engine_t] of array [seq_t] of rob_entry_t;
  rob_count     : array [engine_t] of 0..ROB_SIZE;
  msg_count     : 0..2;
  msg_grant     : boolean;

  -- CFU, reference and stimulus
  cfu_copy      : array [qp_t] of data_t;
  cfu_pending   : array [qp_t] of boolean;
  expected      : array [qp_t] of data_t;
  sent        : array [engine_t] of 0..TOTAL;
  phase         : 0..1;
  request_in    : array [engine_t] of choice_t;

-- ===========================================================================
-- Address map
-- ===========================================================================

-- A and B share bank 0 index 0 with different tags. C sits at index 1, in
-- bank 1 or in bank 0, and D at index 2 of bank 0.
function line_of(q : qp_t) : line_t;
begin
  if q = QP_C then
    return 1;
  elsif q = QP_D then
    return 2;
  end;
  return 0;
end;

function bank_of(l : line_t) : bank_t;
begin
  if l = 1 & SECOND_BANK then
    return 1;
  end;
  return 0;
end;

function owner(f : field_t) : engine_t;
begin
  if f = 0 then
    return TX;
  end;
  return RX;
end;

-- ===========================================================================
-- Functions
-- ===========================================================================

function mask_any(m : mask_t) : boolean;
begin
  return exists f : field_t do m[f] end;
end;

-- Choice 0 is no request, 1 to QPS a read, then a write of the engine's
-- own field of A, of both fields of A, and of the own field of C and of D.
-- B is only read. A write of A stores a version that names the engine and
-- the write's ordinal, so every value of A can be traced to exactly one
-- write (0 is the CFU's first copy). The streaming engine's writes all
-- store its first version. Writes of C and D store 0 and only load the
-- buffer and the bank.
function decode(e : engine_t; c : choice_t) : request_t;
var r : request_t;
begin
  undefine r;
  if c <= QPS then
    r.qp := c - 1;
    r.write := false;
  else
    r.write := true;
    if c >= QPS + 3 then
      r.qp := c - QPS - 1;
    else
      r.qp := QP_A;
    end;
    for f : field_t do
      r.mask[f] := owner(f) = e | c = QPS + 2;
      if r.mask[f] & r.qp = QP_A then
        r.data[f] := e * TOTAL + sent[e] + 1;
      else
        r.data[f] := 0;
      end;
    end;
  end;
  return r;
end;

function mshr_waits_on(l : line_t) : boolean;
begin
  return exists e : engine_t do mshr[e].state = WAIT_FILL & line_of(mshr[e].req.qp) = l end;
end;

-- Sequence tags are kept relative to the ROB head, so a retire renumbers
-- every tag in flight. The absolute tag carries no information here.
procedure retire(e : engine_t);
begin
  for s : 0..ROB_SIZE-2 do
    rob[e][s] := rob[e][s + 1];
  end;
  rob[e][ROB_SIZE-1] := FREE;
  rob_count[e] := rob_count[e] - 1;
  for k : 0..QUEUE_DEPTH-1 do
    if k < queue[e].count & !queue[e].entry[k].write then
      assert queue[e].entry[k].seq > 0 "retired a tag still queued";
      queue[e].entry[k].seq := queue[e].entry[k].seq - 1;
    end;
  end;
  if mshr[e].state != IDLE & (mshr[e].state = ANSWER | !mshr[e].req.write) then
    assert mshr[e].req.seq > 0 "retired a tag still parked";
    mshr[e].req.seq := mshr[e].req.seq - 1;
  end;
  for k : 0..OUT_DEPTH-1 do
    if k < out_queue[e].count then
      assert out_queue[e].seq[k] > 0 "retired a tag still in the output queue";
      out_queue[e].seq[k] := out_queue[e].seq[k] - 1;
    end;
  end;
end;

function rob_full(e : engine_t) : boolean;
begin
  return rob_count[e] = ROB_SIZE;
end;

-- ===========================================================================
-- One clock cycle
-- ===========================================================================

procedure clock(tx_choice : choice_t; rx_choice : choice_t;
                grant : flags_t;
                fill_choice : 0..QPS);
var
  fill_match     : boolean;
  fill_engine    : engine_t;
  fill_line      : line_t;
  fill_data      : data_t;

  pos            : array [engine_t] of 0..1;
  has_cand       : array [engine_t] of boolean;
  cand           : array [engine_t] of request_t;
  cand_line      : array [engine_t] of line_t;
  held           : array [engine_t] of boolean;
  lost           : array [engine_t] of boolean;
  proceed        : array [engine_t] of boolean;
  bank_conflict  : boolean;
  field_conflict : boolean;
  winner         : engine_t;

  drain          : array [bank_t] of boolean;
  drain_line     : array [bank_t] of line_t;
  full           : array [bank_t] of boolean;

  req            : array [engine_t] of request_t;
  kind           : array [engine_t] of s2_kind_t;
  line           : array [engine_t] of line_t;
  hit            : boolean;
  target         : array [bank_t] of 0..BUFFER_DEPTH;
  insert         : array [bank_t] of boolean;
  insert_entry   : array [bank_t] of buffer_entry_t;
  drop           : array [bank_t] of boolean;
  drop_line      : array [bank_t] of line_t;
  value          : data_t;
  victim         : message_t;

  answer_push    : array [engine_t] of boolean;
  s2_push        : array [engine_t] of boolean;
  released       : array [engine_t] of boolean;

  snapshot       : array [engine_t] of mshr_t;
  loaded         : boolean;
  popped         : seq_t;
  nb             : buffer_t;
  n              : 0..BUFFER_DEPTH;
  keep           : boolean;
  new_req        : request_t;
  msg_grant_next : boolean;
  choice         : choice_t;
begin

  -- ----- fill cycle match -----
  fill_match := false;
  undefine fill_engine;
  undefine fill_line;
  undefine fill_data;
  if fill_reg.valid then
    for e : engine_t do
      if mshr[e].state = WAIT_FILL & mshr[e].req.qp = fill_reg.qp then
        assert !fill_match "fill response matches two MSHRs";
        assert !mshr[e].evict_unsent & !mshr[e].fill_unsent "fill response ahead of its request";
        fill_match := true;
        fill_engine := e;
        fill_line := line_of(fill_reg.qp);
        fill_data := fill_reg.data;
      end;
    end;
  end;

  -- ----- S1 candidates and fixed holds -----
  for e : engine_t do
    if s2_valid[e] then
      pos[e] := 1;
    else
      pos[e] := 0;
    end;
    has_cand[e] := queue[e].count > pos[e];
    undefine cand[e];
    undefine cand_line[e];
    held[e] := false;
    lost[e] := false;
    if has_cand[e] then
      cand[e] := queue[e].entry[pos[e]];
      cand_line[e] := line_of(cand[e].qp);
      held[e] := (fill_match & bank_of(cand_line[e]) = bank_of(fill_line)) |
                 mshr[e].state = ANSWER;

      -- drain-first cycle of the candidate's bank
      alias bk : buffer[bank_of(cand_line[e])] do
        if drain_first[bank_of(cand_line[e])] & bk.count > 0 &
           line_of(bk.entry[0].qp) = cand_line[e] then
          held[e] := true;
        end;
      end;

      -- Fix 1 holds the engine whose read the fill answers, in either bank,
      -- so that its S2 is empty when the answer is pushed.
      if ANSWER_FIX = 1 & fill_match & fill_engine = e & !mshr[e].req.write then
        held[e] := true;
      end;
    end;
  end;

  -- ----- S1 conflict between engines -----
  bank_conflict := false;
  field_conflict := false;
  if has_cand[TX] & has_cand[RX] & !held[TX] & !held[RX] then
    bank_conflict := bank_of(cand_line[TX]) = bank_of(cand_line[RX]) & cand[TX].qp != cand[RX].qp;
    field_conflict := cand[TX].qp = cand[RX].qp & cand[TX].write & cand[RX].write &
                      exists f : field_t do cand[TX].mask[f] & cand[RX].mask[f] end;
    if bank_conflict | field_conflict then
      if held_prev[TX] then
        winner := TX;
      elsif held_prev[RX] then
        winner := RX;
      elsif field_conflict then
        if cand[TX].mask[0] & cand[RX].mask[0] then
          winner := owner(0);
        else
          winner := owner(1);
        end;
      else
        winner := last_loser;
      end;
      lost[1 - winner] := true;
    end;
  end;

  -- ----- write buffer drain decision -----
  for b : bank_t do
    drain[b] := false;
    undefine drain_line[b];
    if buffer[b].count > 0 then
      drain_line[b] := line_of(buffer[b].entry[0].qp);
      drain[b] := !(fill_match & bank_of(fill_line) = b) &
                  (drain_first[b] |
                   !(exists e : engine_t do has_cand[e] & cand_line[e] = drain_line[b] end));
    end;
    full[b] := buffer[b].count = BUFFER_DEPTH;
  end;

  -- ----- S2 classification -----
  for e : engine_t do
    kind[e] := NONE;
    undefine req[e];
    undefine line[e];
    if s2_valid[e] then
      req[e] := queue[e].entry[0];
      line[e] := line_of(req[e].qp);
      assert !s2_poison[e] "S2 uses a macro word read on the edge it was written";
      hit := macro[line[e]].valid & macro[line[e]].tag = req[e].qp & !mshr_waits_on(line[e]);
      if mshr_waits_on(line[e]) then
        kind[e] := REPLAY;
      elsif hit & !req[e].write then
        if out_queue[e].count = OUT_DEPTH then
          kind[e] := REPLAY;
        else
          kind[e] := READ_HIT;
        end;
      elsif hit then
        kind[e] := WRITE_HIT;
      elsif mshr[e].state != IDLE then
        kind[e] := REPLAY;
      else
        kind[e] := MISS;
      end;
    end;
  end;

  if s2_valid[TX] & s2_valid[RX] then
    assert req[TX].qp = req[RX].qp | bank_of(line[TX]) != bank_of(line[RX])
      "two lines of one bank in S2";
  end;

  -- both miss on one line: tx allocates when its MSHR is free, else rx
  if kind[TX] = MISS & kind[RX] = MISS & req[TX].qp = req[RX].qp then
    kind[RX] := REPLAY;
  end;

  -- ----- write buffer insert (both writes of one line merge) -----
  for b : bank_t do
    insert[b] := false;
    target[b] := BUFFER_DEPTH;
    undefine insert_entry[b];
    for e : engine_t do
      if kind[e] = WRITE_HIT & bank_of(line[e]) = b then
        if !insert[b] then
          insert[b] := true;
          insert_entry[b].qp := req[e].qp;
          for f : field_t do
            insert_entry[b].mask[f] := false;
            insert_entry[b].data[f] := 0;
          end;
        end;
        for f : field_t do
          if req[e].mask[f] then
            assert !insert_entry[b].mask[f] "two writes of one field merged";
            insert_entry[b].mask[f] := true;
            insert_entry[b].data[f] := req[e].data[f];
          end;
        end;
      end;
    end;
    if insert[b] then
      for k : 0..BUFFER_DEPTH-1 do
        if k < buffer[b].count & line_of(buffer[b].entry[k].qp) = line_of(insert_entry[b].qp) &
           !(drain[b] & k = 0) then
          target[b] := k;
        end;
      end;
      if target[b] = BUFFER_DEPTH & buffer[b].count = BUFFER_DEPTH then
        insert[b] := false;
        for e : engine_t do
          if kind[e] = WRITE_HIT & bank_of(line[e]) = b then
            kind[e] := REPLAY;
          end;
        end;
      end;
    end;
  end;

  -- ----- S1 outcome -----
  for e : engine_t do
    proceed[e] := has_cand[e] & !held[e] & !lost[e] & kind[e] != REPLAY;
  end;

  -- ----- answer push -----
  for e : engine_t do
    s2_push[e] := kind[e] = READ_HIT;
    answer_push[e] := mshr[e].state = ANSWER & out_queue[e].count < OUT_DEPTH;
    if ANSWER_FIX = 2 & s2_push[e] then
      answer_push[e] := false;
    end;
    assert !(s2_push[e] & answer_push[e]) "S2 read hit and MSHR answer push in one cycle";
  end;

  -- ----- read values (before this cycle's writes) -----

  -- Forwarding and coalescing match bank and index only. The queue pair of
  -- a buffer entry is kept for the residency invariant alone.
  for e : engine_t do
    if kind[e] = READ_HIT then
      value := macro[line[e]].data;
      for k : 0..BUFFER_DEPTH-1 do
        if k < buffer[bank_of(line[e])].count & line_of(buffer[bank_of(line[e])].entry[k].qp) = line[e] then
          for f : field_t do
            if buffer[bank_of(line[e])].entry[k].mask[f] then
              value[f] := buffer[bank_of(line[e])].entry[k].data[f];
            end;
          end;
        end;
      end;
      assert value = expected[req[e].qp] "read hit returned the wrong data";
    end;
    if kind[e] != NONE & kind[e] != REPLAY then
      assert !(mshr[e].state = WAIT_FILL & mshr[e].req.qp = req[e].qp)
        "request overtook its own engine's parked request";
    end;
  end;

  -- ----- MSHR snapshot for the message head -----
  for e : engine_t do
    snapshot[e] := mshr[e];
  end;

  -- ----- fill write -----
  if fill_match then
    assert fill_data = expected[fill_reg.qp] "fill returned stale data";
    alias m : mshr[fill_engine] do
      macro[fill_line].valid := true;
      macro[fill_line].tag := fill_reg.qp;
      macro[fill_line].data := fill_data;
      for f : field_t do
        macro[fill_line].dirty[f] := false;
      end;
      if m.req.write then
        for f : field_t do
          if m.req.mask[f] then
            macro[fill_line].data[f] := m.req.data[f];
            macro[fill_line].dirty[f] := true;
            expected[fill_reg.qp][f] := m.req.data[f];
          end;
        end;
        undefine m;
        m.state := IDLE;
        m.evict_unsent := false;
        m.fill_unsent := false;
      else
        m.state := ANSWER;
        undefine m.req.qp;
        undefine m.req.write;
        undefine m.req.mask;
        undefine m.req.data;
      end;
    end;
  end;

  -- ----- evictions (from registered macro and buffer) -----
  for b : bank_t do
    drop[b] := false;
    undefine drop_line[b];
  end;
  for e : engine_t do
    if kind[e] = MISS then
      alias w : macro[line[e]]; bk : buffer[bank_of(line[e])] do
        undefine victim;
        if w.valid then
          victim.kind := EVICT;
          victim.qp := w.tag;
          victim.dirty := w.dirty;
          victim.data := w.data;
          for k : 0..BUFFER_DEPTH-1 do
            if k < bk.count & line_of(bk.entry[k].qp) = line[e] then
              assert bk.entry[k].qp = w.tag "buffer entry of a line that is not resident";
              for f : field_t do
                if bk.entry[k].mask[f] then
                  victim.dirty[f] := true;
                  victim.data[f] := bk.entry[k].data[f];
                end;
              end;
            end;
          end;
        end;
        mshr[e].state := WAIT_FILL;
        mshr[e].req := req[e];
        mshr[e].fill_unsent := true;
        if w.valid & mask_any(victim.dirty) then
          mshr[e].evict_unsent := true;
          mshr[e].evict := victim;
          drop[bank_of(line[e])] := true;
          drop_line[bank_of(line[e])] := line[e];
        elsif w.valid then
          assert cfu_copy[w.tag] = expected[w.tag] "clean victim differs from the CFU copy";
        end;
      end;
    end;
  end;

  -- ----- drains -----
  for b : bank_t do
    if drain[b] then
      alias d : buffer[b].entry[0]; w : macro[drain_line[b]] do
        assert w.valid & w.tag = d.qp "drain into a line that is not resident";
        for f : field_t do
          if d.mask[f] then
            w.data[f] := d.data[f];
            w.dirty[f] := true;
          end;
        end;
      end;
    end;
  end;

  -- victim word unknown until its fill
  for e : engine_t do
    if kind[e] = MISS then
      undefine macro[line[e]];
      macro[line[e]].valid := false;
    end;
  end;

  -- ----- buffer update: coalesce, retire, append -----
  for b : bank_t do
    nb := buffer[b];
    if insert[b] & target[b] < BUFFER_DEPTH then
      for f : field_t do
        if insert_entry[b].mask[f] then
          nb.entry[target[b]].mask[f] := true;
          nb.entry[target[b]].data[f] := insert_entry[b].data[f];
        end;
      end;
    end;
    n := 0;
    undefine buffer[b];
    for k : 0..BUFFER_DEPTH-1 do
      if k < nb.count then
        keep := !(drain[b] & k = 0) & !(drop[b] & line_of(nb.entry[k].qp) = drop_line[b]);
        if keep then
          buffer[b].entry[n] := nb.entry[k];
          n := n + 1;
        end;
      end;
    end;
    if insert[b] & target[b] = BUFFER_DEPTH then
      assert n < BUFFER_DEPTH "write buffer overrun";
      buffer[b].entry[n] := insert_entry[b];
      n := n + 1;
    end;
    buffer[b].count := n;
  end;

  -- ----- reference update for write hits -----
  for e : engine_t do
    if kind[e] = WRITE_HIT then
      for f : field_t do
        if req[e].mask[f] then
          expected[req[e].qp][f] := req[e].data[f];
        end;
      end;
    end;
  end;

  -- ----- output queues and return path -----
  for e : engine_t do
    if grant[e] then
      assert out_queue[e].count > 0 "grant of an empty output queue";
      popped := out_queue[e].seq[0];
      for k : 0..OUT_DEPTH-2 do
        if k + 1 < out_queue[e].count then
          out_queue[e].seq[k] := out_queue[e].seq[k + 1];
        else
          undefine out_queue[e].seq[k];
        end;
      end;
      undefine out_queue[e].seq[OUT_DEPTH-1];
      out_queue[e].count := out_queue[e].count - 1;
      assert rob[e][popped] = WAITING "response for a sequence tag that is not waiting";
      rob[e][popped] := DONE;
    end;

    if s2_push[e] then
      out_queue[e].seq[out_queue[e].count] := req[e].seq;
      out_queue[e].count := out_queue[e].count + 1;
    end;
    if answer_push[e] then
      out_queue[e].seq[out_queue[e].count] := mshr[e].req.seq;
      out_queue[e].count := out_queue[e].count + 1;
      undefine mshr[e];
      mshr[e].state := IDLE;
      mshr[e].evict_unsent := false;
      mshr[e].fill_unsent := false;
    end;

    -- engine port: one response a cycle, in order
    if rob[e][0] = DONE then
      retire(e);
    end;
  end;

  -- ----- message head and CFU -----
  if head_valid & msg_grant then
    if head.kind = EVICT then
      assert !cfu_pending[head.qp] "eviction of a line with a fill outstanding";
      for f : field_t do
        if head.dirty[f] then
          cfu_copy[head.qp][f] := head.data[f];
        end;
      end;
      assert cfu_copy[head.qp] = expected[head.qp] "eviction lost a write";
    else
      assert !cfu_pending[head.qp] "second fill request for one line";
      for e : engine_t do
        assert !(mshr[e].evict_unsent & mshr[e].evict.qp = head.qp) "fill overtook the eviction of its line";
      end;
      cfu_pending[head.qp] := true;
    end;
    head_valid := false;
    undefine head;
  end;

  loaded := false;
  if !head_valid then
    for e : engine_t do
      if !loaded & snapshot[e].evict_unsent then
        head := snapshot[e].evict;
        mshr[e].evict_unsent := false;
        undefine mshr[e].evict;
        loaded := true;
      elsif !loaded & snapshot[e].fill_unsent then
        head.kind := FILL;
        head.qp := snapshot[e].req.qp;
        undefine head.dirty;
        undefine head.data;
        mshr[e].fill_unsent := false;
        loaded := true;
      end;
    end;
    head_valid := loaded;
  end;
  -- The top grants every announced message. Credit stalls are left to the
  -- fill link model.
  msg_grant_next := msg_count > 0 | msg_avail;
  msg_count := msg_count + (msg_avail ? 1 : 0) - (msg_grant_next ? 1 : 0);
  msg_grant := msg_grant_next;
  msg_avail := loaded;

  -- ----- fill response into the input register -----
  undefine fill_reg;
  fill_reg.valid := false;
  if fill_choice > 0 then
    fill_reg.valid := true;
    fill_reg.qp := fill_choice - 1;
    fill_reg.data := cfu_copy[fill_choice - 1];
    cfu_pending[fill_choice - 1] := false;
  end;

  -- ----- input queues: release and arrival -----
  for e : engine_t do
    released[e] := kind[e] = READ_HIT | kind[e] = WRITE_HIT | kind[e] = MISS;
    if released[e] then
      for k : 0..QUEUE_DEPTH-2 do
        if k + 1 < queue[e].count then
          queue[e].entry[k] := queue[e].entry[k + 1];
        else
          undefine queue[e].entry[k];
        end;
      end;
      undefine queue[e].entry[QUEUE_DEPTH-1];
      queue[e].count := queue[e].count - 1;
    end;
  end;

  for e : engine_t do
    if e = TX then
      choice := tx_choice;
    else
      choice := rx_choice;
    end;
    if choice != 0 then
      new_req := decode(e, choice);
      assert queue[e].count < QUEUE_DEPTH "input queue overrun";
      if !new_req.write then
        new_req.seq := rob_count[e];
        assert rob[e][new_req.seq] = FREE "sequence tag reused";
        rob[e][new_req.seq] := WAITING;
        rob_count[e] := rob_count[e] + 1;
      end;
      queue[e].entry[queue[e].count] := new_req;
      queue[e].count := queue[e].count + 1;
      if !(STREAM & e = TX) then
        sent[e] := sent[e] + 1;
      end;
    end;
  end;

  -- ----- pipeline registers -----
  for e : engine_t do
    s2_valid[e] := proceed[e];
    s2_poison[e] := proceed[e] &
      ((fill_match & cand_line[e] = fill_line) |
       exists b : bank_t do drain[b] & drain_line[b] = cand_line[e] end);
    held_prev[e] := lost[e];
  end;
  if bank_conflict | field_conflict then
    last_loser := 1 - winner;
  end;
  for b : bank_t do
    drain_first[b] := DRAIN_FIRST & full[b] & !drain[b];
  end;
end;

-- ===========================================================================
-- Start after the tag clear
-- ===========================================================================

ruleset preload : boolean do
startstate "initialised"
begin
  for e : engine_t do
    undefine queue[e];
    queue[e].count := 0;
    s2_valid[e] := false;
    s2_poison[e] := false;
    held_prev[e] := false;
    undefine mshr[e];
    mshr[e].state := IDLE;
    mshr[e].evict_unsent := false;
    mshr[e].fill_unsent := false;
    undefine out_queue[e];
    out_queue[e].count := 0;
    for s : seq_t do
      rob[e][s] := FREE;
    end;
    rob_count[e] := 0;
  end;
  last_loser := TX;

  -- A, C and D may start resident and clean, which saves the budget fills
  for l : line_t do
    undefine macro[l];
    macro[l].valid := preload;
    if preload then
      if l = line_of(QP_A) then
        macro[l].tag := QP_A;
      elsif l = line_of(QP_C) then
        macro[l].tag := QP_C;
      else
        macro[l].tag := QP_D;
      end;
      for f : field_t do
        macro[l].dirty[f] := false;
        macro[l].data[f] := 0;
      end;
    end;
  end;
  for b : bank_t do
    undefine buffer[b];
    buffer[b].count := 0;
    drain_first[b] := false;
  end;

  undefine head;
  head_valid := false;
  msg_avail := false;
  msg_count := 0;
  msg_grant := false;
  undefine fill_reg;
  fill_reg.valid := false;

  for q : qp_t do
    for f : field_t do
      cfu_copy[q][f] := 0;
      expected[q][f] := 0;
    end;
    cfu_pending[q] := false;
  end;
  for e : engine_t do
    sent[e] := 0;
    request_in[e] := 0;
  end;
  phase := 0;
end;
end;

-- ===========================================================================
-- Clock with every legal input
-- ===========================================================================

-- The requests of a cycle are picked before the clock rule runs. Picking
-- every input in one ruleset costs a state copy per combination, which
-- made the run several times slower.
--
-- The top may send into a queue entry one cycle after its release, which
-- is a cycle earlier than the credit allows, and may pop an output queue
-- entry one cycle after its push, a cycle earlier than the grant register
-- allows. Both only add schedules to the real ones.
function may_send(e : engine_t; c : choice_t) : boolean;
begin
  return c = 0 |
         queue[e].count < QUEUE_DEPTH & !rob_full(e) &
         sent[TX] + sent[RX] < TOTAL;
end;

function streams(c : choice_t) : boolean;
begin
  if queue[TX].count = QUEUE_DEPTH then
    return c = 0;
  end;
  return c = QPS + 1;
end;

ruleset tx_choice : choice_t; rx_choice : choice_t do
  rule "requests"
    phase = 0 & may_send(RX, rx_choice) &
    (STREAM ? streams(tx_choice) :
              may_send(TX, tx_choice) &
              !(tx_choice != 0 & rx_choice != 0 & sent[TX] + sent[RX] + 1 = TOTAL))
  ==>
  begin
    request_in[TX] := tx_choice;
    request_in[RX] := rx_choice;
    phase := 1;
  end;
end;

ruleset grant_tx : boolean; grant_rx : boolean; fill_choice : 0..QPS do
  rule "clock"
    phase = 1 &
    (!grant_tx | out_queue[TX].count > 0) &
    (!grant_rx | out_queue[RX].count > 0) &
    (fill_choice = 0 | cfu_pending[fill_choice - 1])
  ==>
  var grants : flags_t;
  begin
    grants[TX] := grant_tx;
    grants[RX] := grant_rx;
    clock(request_in[TX], request_in[RX], grants, fill_choice);
    request_in[TX] := 0;
    request_in[RX] := 0;
    phase := 0;
  end;
end;

-- ===========================================================================
-- Properties
-- ===========================================================================

invariant "message grants match the head"
  (head_valid ? 1 : 0) = msg_count + (msg_avail ? 1 : 0) + (msg_grant ? 1 : 0);

invariant "one MSHR per line"
  !(mshr[TX].state = WAIT_FILL & mshr[RX].state = WAIT_FILL &
    line_of(mshr[TX].req.qp) = line_of(mshr[RX].req.qp));

invariant "buffer holds only resident lines"
  forall b : bank_t do
    forall k : 0..BUFFER_DEPTH-1 do
      k < buffer[b].count ->
        (macro[line_of(buffer[b].entry[k].qp)].valid &
         macro[line_of(buffer[b].entry[k].qp)].tag = buffer[b].entry[k].qp &
         !mshr_waits_on(line_of(buffer[b].entry[k].qp)))
    end
  end;

invariant "S2 holds the oldest entry"
  forall e : engine_t do
    s2_valid[e] -> queue[e].count > 0
  end;

-- A stream never ends, so only the requests of rx count with STREAM
liveness "pipeline drains"
  !LIVE_CHECK |
  forall e : engine_t do
    (STREAM & e = TX) |
    queue[e].count = 0 & !s2_valid[e] & mshr[e].state = IDLE &
    out_queue[e].count = 0 & rob_count[e] = 0
  end &
  (STREAM |
   !head_valid & !fill_reg.valid &
   buffer[0].count = 0 & buffer[1].count = 0);
