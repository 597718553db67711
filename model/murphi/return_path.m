-- ---------------------------------------------------------------------------
-- return_path.m : read returns of one half row, announce to reorder buffer
-- ---------------------------------------------------------------------------

-- ===========================================================================
-- Sizes and options
-- ===========================================================================

-- TOTAL is the number of reads in one run. With four sequence tags the
-- fifth read wraps the tag. MISSES false keeps every read out of the MSHR.
-- PICK_RULE 0 leaves out a slice whose cancel arrives in the cycle, 1 picks
-- from the count before the cancel, 2 from the count after it.
-- NAIVE_CANCEL makes every cancel subtract, and CHAIN_VALID false takes the
-- return register's valid from the pick one cycle late.
const
  SLICES        : 2;
  IN_DEPTH      : 2;
  OUT_DEPTH     : 3;
  PENDING_DEPTH : 4;
  TAGS          : 4;
  TOTAL         : 5;
  MISSES        : true;
  LIVE_CHECK    : false;
  PICK_RULE     : 2;
  NAIVE_CANCEL  : false;
  CHAIN_VALID   : true;

-- ===========================================================================
-- Types
-- ===========================================================================

type
  slice_t      : 0..SLICES-1;
  tag_t        : 0..TAGS-1;
  send_t       : 0..SLICES;
  event_t      : 0..8;
  outcome_t    : enum { NO_READ, HIT, MISS, REPLAY };
  mshr_state_t : enum { IDLE, WAIT_FILL, ANSWER };
  rob_entry_t  : enum { FREE, WAITING, DONE };
  outcomes_t   : array [slice_t] of outcome_t;
  flags_t      : array [slice_t] of boolean;

  in_queue_t : record
    tag   : array [0..IN_DEPTH-1] of tag_t;
    count : 0..IN_DEPTH;
  end;

  mshr_t : record
    state : mshr_state_t;
    tag   : tag_t;
  end;

  -- counted: the response has been announced to the arbiter
  out_entry_t : record
    tag     : tag_t;
    counted : boolean;
  end;

  out_queue_t : record
    entry : array [0..OUT_DEPTH-1] of out_entry_t;
    count : 0..OUT_DEPTH;
  end;

  -- answer: the announce is a fill answer's, not an S2 read's
  announce_t : record
    valid  : boolean;
    answer : boolean;
    tag    : tag_t;
  end;

  cancel_t : record
    valid : boolean;
    tag   : tag_t;
  end;

  -- queued: the announce of the previous cycle went into the FIFO
  pending_t : record
    tag    : array [0..PENDING_DEPTH-1] of tag_t;
    count  : 0..PENDING_DEPTH;
    queued : boolean;
  end;

  -- tag: the sequence tag the pick was made on, kept for the checks only
  grant_t : record
    valid : boolean;
    tag   : tag_t;
  end;

  return_t : record
    valid : boolean;
    tag   : tag_t;
  end;

-- ===========================================================================
-- State
-- ===========================================================================

var
  -- slices
  in_queue   : array [slice_t] of in_queue_t;
  s2_valid   : array [slice_t] of boolean;
  mshr       : array [slice_t] of mshr_t;
  out_queue  : array [slice_t] of out_queue_t;
  announce   : array [slice_t] of announce_t;
  cancel     : array [slice_t] of cancel_t;

  -- half row
  pending    : array [slice_t] of pending_t;
  grant      : array [slice_t] of grant_t;
  return_reg : return_t;

  -- reorder buffer and stimulus
  rob        : array [tag_t] of rob_entry_t;
  rob_head   : tag_t;
  rob_count  : 0..TAGS;
  sent       : 0..TOTAL;

-- ===========================================================================
-- Functions
-- ===========================================================================

function age(t : tag_t) : tag_t;
begin
  return (t + TAGS - rob_head) % TAGS;
end;

-- A read in S2 completes when it pushes its response or takes the MSHR.
-- The output queue is full by the entries held at the start of the cycle,
-- the head granted in this cycle included.
function completes(s : slice_t; o : outcome_t) : boolean;
begin
  return (o = HIT & out_queue[s].count < OUT_DEPTH) |
         (o = MISS & mshr[s].state = IDLE);
end;

function s1_proceeds(s : slice_t; o : outcome_t; fill : boolean) : boolean;
var
  position : 0..1;
begin
  if s2_valid[s] then
    position := 1;
  else
    position := 0;
  end;
  return in_queue[s].count > position &
         mshr[s].state != ANSWER & !fill &
         !(s2_valid[s] & !completes(s, o));
end;

-- responses held by the slice, announced and not picked
function unpicked(s : slice_t) : 0..OUT_DEPTH;
var
  n : 0..OUT_DEPTH;
begin
  n := 0;
  for k : 0..OUT_DEPTH-1 do
    if k < out_queue[s].count then
      if out_queue[s].entry[k].counted then
        n := n + 1;
      end;
    end;
  end;
  if grant[s].valid & out_queue[s].count > 0 then
    if out_queue[s].entry[0].counted then
      n := n - 1;
    end;
  end;
  return n;
end;

-- A cancel still to arrive removes an announce that was not picked.
function cancel_due(s : slice_t) : 0..1;
begin
  if cancel[s].valid & !(grant[s].valid & grant[s].tag = cancel[s].tag) then
    return 1;
  end;
  return 0;
end;

function copies(t : tag_t) : 0..8;
var
  n : 0..8;
begin
  n := 0;
  for s : slice_t do
    for k : 0..IN_DEPTH-1 do
      if k < in_queue[s].count then
        if in_queue[s].tag[k] = t then
          n := n + 1;
        end;
      end;
    end;
    if mshr[s].state != IDLE then
      if mshr[s].tag = t then
        n := n + 1;
      end;
    end;
    for k : 0..OUT_DEPTH-1 do
      if k < out_queue[s].count then
        if out_queue[s].entry[k].tag = t then
          n := n + 1;
        end;
      end;
    end;
  end;
  if return_reg.valid then
    if return_reg.tag = t then
      n := n + 1;
    end;
  end;
  return n;
end;

-- ===========================================================================
-- One clock cycle
-- ===========================================================================

procedure clock(send : send_t; outcome : outcomes_t; hold : flags_t; fill : flags_t);
var
  eligible   : flags_t;
  drop       : flags_t;
  left       : array [slice_t] of 0..PENDING_DEPTH;
  candidate  : array [slice_t] of tag_t;
  found      : boolean;
  winner     : slice_t;

  chain      : return_t;
  popped     : flags_t;
  load       : boolean;

  completed  : flags_t;
  pushed     : flags_t;
  answered   : flags_t;
  proceed    : flags_t;

  own        : boolean;
  pop_head   : boolean;
  drop_tail  : boolean;
  append     : boolean;
  remaining  : -2..PENDING_DEPTH;
  fifo       : pending_t;

  t          : tag_t;
begin

  -- ----- pick -----
  found := false;
  undefine winner;
  for s : slice_t do
    drop[s] := cancel[s].valid & (NAIVE_CANCEL | pending[s].queued);
    left[s] := pending[s].count;
    if PICK_RULE = 2 & drop[s] & left[s] > 0 then
      left[s] := left[s] - 1;
    end;
    eligible[s] := (left[s] > 0 | announce[s].valid) &
                   (PICK_RULE != 0 | !cancel[s].valid);
    undefine candidate[s];
    if eligible[s] then
      if left[s] > 0 then
        candidate[s] := pending[s].tag[0];
      else
        candidate[s] := announce[s].tag;
      end;
      if found then
        assert candidate[s] != candidate[winner] "two slices hold one sequence tag";
        if age(candidate[s]) < age(candidate[winner]) then
          winner := s;
        end;
      else
        winner := s;
        found := true;
      end;
    end;
  end;

  -- ----- grant copies drive the return chain -----
  chain.valid := false;
  undefine chain.tag;
  for s : slice_t do
    popped[s] := false;
    if grant[s].valid & out_queue[s].count > 0 then
      assert !chain.valid "two slices drive the return chain";
      assert out_queue[s].entry[0].counted "grant popped a response that was not counted";
      assert out_queue[s].entry[0].tag = grant[s].tag "grant popped a response other than the one picked";
      chain.valid := true;
      chain.tag := out_queue[s].entry[0].tag;
      popped[s] := true;
    elsif grant[s].valid then
      assert cancel[s].valid & cancel[s].tag = grant[s].tag "grant of an empty queue without a cancel";
    end;
  end;

  -- ----- return register and reorder buffer -----
  if return_reg.valid then
    assert rob[return_reg.tag] = WAITING "response for a sequence tag that is not waiting";
    rob[return_reg.tag] := DONE;
  end;

  if CHAIN_VALID then
    load := chain.valid;
  else
    load := exists s : slice_t do grant[s].valid end;
  end;
  if load then
    assert chain.valid "return register loaded an empty chain";
    return_reg := chain;
  else
    return_reg.valid := false;
    undefine return_reg.tag;
  end;

  if rob[rob_head] = DONE then
    rob[rob_head] := FREE;
    rob_head := (rob_head + 1) % TAGS;
    rob_count := rob_count - 1;
  end;

  -- ----- S2 and the MSHR answer -----
  for s : slice_t do
    completed[s] := s2_valid[s] & completes(s, outcome[s]);
    pushed[s] := completed[s] & outcome[s] = HIT;
    answered[s] := mshr[s].state = ANSWER & !s2_valid[s] &
                   out_queue[s].count < OUT_DEPTH;
    proceed[s] := s1_proceeds(s, outcome[s], fill[s]) & !hold[s];
  end;

  -- ----- arbiter update -----
  for s : slice_t do
    own := found & winner = s & left[s] = 0;
    pop_head := found & winner = s & left[s] > 0;
    drop_tail := drop[s];
    append := announce[s].valid & !own;

    if cancel[s].valid then
      assert !(announce[s].valid & announce[s].answer) "cancel beside a fill answer's announce";
      if drop_tail & pending[s].count > 0 then
        assert pending[s].tag[pending[s].count - 1] = cancel[s].tag "cancel of a read that is not the last announce";
      end;
      if !drop_tail then
        assert grant[s].valid & grant[s].tag = cancel[s].tag "cancel of a read neither queued nor picked";
      end;
    end;

    -- The pointers move as counters, so a tail drop behind a head pop
    -- loses the tag appended in the same cycle.
    remaining := pending[s].count - (pop_head ? 1 : 0) - (drop_tail ? 1 : 0);
    assert remaining + (append ? 1 : 0) >= 0 "arbiter count below zero";
    assert remaining + (append ? 1 : 0) <= PENDING_DEPTH "arbiter FIFO overrun";
    undefine fifo;
    fifo.count := 0;
    for k : 0..PENDING_DEPTH-1 do
      if k < remaining then
        if pop_head then
          fifo.tag[k] := pending[s].tag[k + 1];
        else
          fifo.tag[k] := pending[s].tag[k];
        end;
      end;
    end;
    if remaining >= 0 then
      fifo.count := remaining;
    end;
    if append & remaining >= 0 then
      fifo.tag[remaining] := announce[s].tag;
      fifo.count := remaining + 1;
    end;
    if s2_valid[s] & !pushed[s] then
      fifo.queued := append;
    end;
    pending[s] := fifo;

    grant[s].valid := found & winner = s;
    if grant[s].valid then
      grant[s].tag := candidate[s];
    else
      undefine grant[s].tag;
    end;
  end;

  -- ----- output queues -----
  for s : slice_t do
    alias q : out_queue[s] do
      if popped[s] then
        for k : 0..OUT_DEPTH-2 do
          if k + 1 < q.count then
            q.entry[k] := q.entry[k + 1];
          else
            undefine q.entry[k];
          end;
        end;
        undefine q.entry[OUT_DEPTH-1];
        q.count := q.count - 1;
      end;

      if announce[s].valid & announce[s].answer then
        for k : 0..OUT_DEPTH-1 do
          if k < q.count then
            if q.entry[k].tag = announce[s].tag then
              q.entry[k].counted := true;
            end;
          end;
        end;
      end;

      assert !(pushed[s] & answered[s]) "S2 read hit and MSHR answer pushed in one cycle";
      if pushed[s] | answered[s] then
        assert q.count < OUT_DEPTH "output queue overrun";
        if pushed[s] then
          q.entry[q.count].tag := in_queue[s].tag[0];
          q.entry[q.count].counted := true;
        else
          q.entry[q.count].tag := mshr[s].tag;
          q.entry[q.count].counted := false;
        end;
        q.count := q.count + 1;
      end;
    end;
  end;

  -- ----- announce and cancel flops -----
  for s : slice_t do
    undefine announce[s];
    announce[s].valid := false;
    if proceed[s] then
      announce[s].valid := true;
      announce[s].answer := false;
      if s2_valid[s] then
        announce[s].tag := in_queue[s].tag[1];
      else
        announce[s].tag := in_queue[s].tag[0];
      end;
    elsif answered[s] then
      announce[s].valid := true;
      announce[s].answer := true;
      announce[s].tag := mshr[s].tag;
    end;

    undefine cancel[s];
    cancel[s].valid := s2_valid[s] & !pushed[s];
    if cancel[s].valid then
      cancel[s].tag := in_queue[s].tag[0];
    end;
  end;

  -- ----- MSHR -----
  for s : slice_t do
    if completed[s] & outcome[s] = MISS then
      mshr[s].state := WAIT_FILL;
      mshr[s].tag := in_queue[s].tag[0];
    elsif fill[s] then
      mshr[s].state := ANSWER;
    elsif answered[s] then
      undefine mshr[s];
      mshr[s].state := IDLE;
    end;
  end;

  -- ----- input queues -----
  for s : slice_t do
    if completed[s] then
      for k : 0..IN_DEPTH-2 do
        if k + 1 < in_queue[s].count then
          in_queue[s].tag[k] := in_queue[s].tag[k + 1];
        else
          undefine in_queue[s].tag[k];
        end;
      end;
      undefine in_queue[s].tag[IN_DEPTH-1];
      in_queue[s].count := in_queue[s].count - 1;
    end;
    s2_valid[s] := proceed[s];
  end;

  if send > 0 then
    alias q : in_queue[send - 1] do
      assert q.count < IN_DEPTH "input queue overrun";
      t := (rob_head + rob_count) % TAGS;
      assert rob[t] = FREE "sequence tag reused";
      rob[t] := WAITING;
      rob_count := rob_count + 1;
      q.tag[q.count] := t;
      q.count := q.count + 1;
      sent := sent + 1;
    end;
  end;
end;

-- ===========================================================================
-- Start
-- ===========================================================================

startstate "reset"
begin
  for s : slice_t do
    undefine in_queue[s];
    in_queue[s].count := 0;
    s2_valid[s] := false;
    undefine mshr[s];
    mshr[s].state := IDLE;
    undefine out_queue[s];
    out_queue[s].count := 0;
    undefine announce[s];
    announce[s].valid := false;
    undefine cancel[s];
    cancel[s].valid := false;
    undefine pending[s];
    pending[s].count := 0;
    undefine grant[s];
    grant[s].valid := false;
  end;
  undefine return_reg;
  return_reg.valid := false;
  for t : tag_t do
    rob[t] := FREE;
  end;
  rob_head := 0;
  rob_count := 0;
  sent := 0;
end;

-- ===========================================================================
-- Clock with every legal input
-- ===========================================================================

-- Each slice takes one event in a cycle, an S2 outcome and an S1 input.
-- Outcomes 0 to 2 of a valid S2 are a hit, a miss and a replay. A replay
-- stands for every cause that the other engine or the line state can give.
-- The S1 input lets the candidate run, holds it (a conflict or a fill of
-- its bank) or brings the fill of the slice's MSHR. Inputs that change
-- nothing are left out, so each next state is reached once.
function outcome_of(s : slice_t; e : event_t) : outcome_t;
begin
  if !s2_valid[s] then
    return NO_READ;
  elsif e / 3 = 0 then
    return HIT;
  elsif e / 3 = 1 then
    return MISS;
  end;
  return REPLAY;
end;

function event_legal(s : slice_t; e : event_t) : boolean;
begin
  return (s2_valid[s] | e < 3) & (MISSES | e / 3 != 1) &
         (e % 3 != 2 | mshr[s].state = WAIT_FILL) &
         (e % 3 != 1 | s1_proceeds(s, outcome_of(s, e), false));
end;

ruleset send : send_t; event0 : event_t; event1 : event_t do
  rule "clock"
    (send = 0 | in_queue[send - 1].count < IN_DEPTH & rob_count < TAGS & sent < TOTAL) &
    event_legal(0, event0) & event_legal(1, event1)
  ==>
  var
    outcome : outcomes_t;
    hold    : flags_t;
    fill    : flags_t;
  begin
    outcome[0] := outcome_of(0, event0);
    outcome[1] := outcome_of(1, event1);
    hold[0] := event0 % 3 = 1;
    hold[1] := event1 % 3 = 1;
    fill[0] := event0 % 3 = 2;
    fill[1] := event1 % 3 = 2;
    clock(send, outcome, hold, fill);
  end;
end;

-- ===========================================================================
-- Properties
-- ===========================================================================

invariant "arbiter count matches the slice"
  forall s : slice_t do
    pending[s].count - cancel_due(s) = unpicked(s)
  end;

invariant "each waiting read held once"
  forall t : tag_t do
    copies(t) = (rob[t] = WAITING ? 1 : 0)
  end;

invariant "S2 read announced"
  forall s : slice_t do
    s2_valid[s] ->
      announce[s].valid & !announce[s].answer & announce[s].tag = in_queue[s].tag[0]
  end;

liveness "every read answered"
  !LIVE_CHECK |
  sent = TOTAL & rob_count = 0 & !return_reg.valid &
  forall s : slice_t do
    in_queue[s].count = 0 & !s2_valid[s] & mshr[s].state = IDLE &
    out_queue[s].count = 0 & !announce[s].valid & !cancel[s].valid &
    pending[s].count = 0 & !grant[s].valid
  end;
