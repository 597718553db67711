-- ---------------------------------------------------------------------------
-- return_delay.m : one held read against the same run without the hold
-- ---------------------------------------------------------------------------

-- ===========================================================================
-- Sizes and options
-- ===========================================================================

-- Both copies get the same reads in the same cycles. Every read hits, but
-- a read may be sent with a stall (held once in S1, as by a conflict or a
-- fill of its bank) or a replay (once in S2, as by the other engine's
-- MSHR), and both copies apply it. Copy 1 also holds one S1 candidate for
-- one more cycle, so the copies part only through that hold.
-- PICK_RULE 0 leaves out a slice whose cancel arrives in the cycle, 2 picks
-- from the count after the cancel. ROUND_ROBIN picks round robin in place
-- of the oldest tag.
const
  SLICES        : 2;
  OUT_DEPTH     : 3;
  PENDING_DEPTH : 4;
  TOTAL         : 6;
  PICK_RULE     : 2;
  ROUND_ROBIN   : false;

-- ===========================================================================
-- Types
-- ===========================================================================

type
  copy_t    : 0..1;
  slice_t   : 0..SLICES-1;
  tag_t     : 0..TOTAL-1;
  count_t   : 0..TOTAL;
  send_t    : 0..SLICES;
  hold_t    : 0..SLICES;
  kind_t    : 0..3;

  in_queue_t : record
    tag    : array [0..TOTAL-1] of tag_t;
    stall  : array [0..TOTAL-1] of boolean;
    replay : array [0..TOTAL-1] of boolean;
    count  : count_t;
  end;

  out_queue_t : record
    tag   : array [0..OUT_DEPTH-1] of tag_t;
    count : 0..OUT_DEPTH;
  end;

  flop_t : record
    valid : boolean;
    tag   : tag_t;
  end;

  pending_t : record
    tag    : array [0..PENDING_DEPTH-1] of tag_t;
    count  : 0..PENDING_DEPTH;
    queued : boolean;
  end;

  slice_state_t : record
    in_queue  : in_queue_t;
    s2_valid  : boolean;
    out_queue : out_queue_t;
    announce  : flop_t;
    cancel    : flop_t;
    pending   : pending_t;
    grant     : flop_t;
  end;

-- ===========================================================================
-- State
-- ===========================================================================

-- Each copy's state sits in arrays of its own at the top level. Records
-- nested deeper make rumur's C too large to compile in reasonable time.
var
  slice        : array [copy_t] of array [slice_t] of slice_state_t;
  last_pick    : array [copy_t] of slice_t;
  return_reg   : array [copy_t] of flop_t;
  done         : array [copy_t] of array [tag_t] of boolean;
  retired      : array [copy_t] of count_t;
  sent         : count_t;
  held         : boolean;
  last_retired : count_t;

-- ===========================================================================
-- Functions
-- ===========================================================================

function completes(c : copy_t; s : slice_t) : boolean;
begin
  alias sl : slice[c][s] do
    return sl.s2_valid & !sl.in_queue.replay[0] &
           sl.out_queue.count < OUT_DEPTH;
  end;
end;

-- S1 candidate that is neither squashed by a replay nor stalled
function s1_free(c : copy_t; s : slice_t) : boolean;
var
  position : 0..1;
begin
  alias sl : slice[c][s] do
    if sl.s2_valid then
      position := 1;
    else
      position := 0;
    end;
    if sl.in_queue.count <= position | sl.s2_valid & !completes(c, s) then
      return false;
    end;
    return !sl.in_queue.stall[position];
  end;
end;

-- ===========================================================================
-- One clock cycle of one copy
-- ===========================================================================

procedure clock(c : copy_t; send : send_t; kind : kind_t; hold : hold_t);
var
  eligible  : array [slice_t] of boolean;
  drop      : array [slice_t] of boolean;
  left      : array [slice_t] of 0..PENDING_DEPTH;
  candidate : array [slice_t] of tag_t;
  found     : boolean;
  winner    : slice_t;
  next      : slice_t;
  chain     : flop_t;
  pushed    : array [slice_t] of boolean;
  proceed   : array [slice_t] of boolean;
  position  : 0..1;
  own       : boolean;
  pop_head  : boolean;
  drop_tail : boolean;
  append    : boolean;
  remaining : 0..PENDING_DEPTH;
  fifo      : pending_t;
begin
  -- ----- pick -----
  found := false;
  undefine winner;
  for s : slice_t do
    alias sl : slice[c][s] do
      drop[s] := sl.cancel.valid & sl.pending.queued;
      left[s] := sl.pending.count;
      if PICK_RULE = 2 & drop[s] then
        left[s] := left[s] - 1;
      end;
      eligible[s] := (left[s] > 0 | sl.announce.valid) &
                     (PICK_RULE = 2 | !sl.cancel.valid);
      undefine candidate[s];
      if eligible[s] then
        if left[s] > 0 then
          candidate[s] := sl.pending.tag[0];
        else
          candidate[s] := sl.announce.tag;
        end;
        if !found | candidate[s] < candidate[winner] then
          winner := s;
        end;
        found := true;
      end;
    end;
  end;
  if ROUND_ROBIN & found then
    found := false;
    for k : 1..SLICES do
      next := (last_pick[c] + k) % SLICES;
      if !found & eligible[next] then
        winner := next;
        found := true;
      end;
    end;
    last_pick[c] := winner;
  end;

  -- ----- grant copies, chain and return register -----
  chain.valid := false;
  undefine chain.tag;
  if return_reg[c].valid then
    assert !done[c][return_reg[c].tag] "response returned twice";
    done[c][return_reg[c].tag] := true;
  end;
  for s : slice_t do
    alias q : slice[c][s].out_queue do
      if slice[c][s].grant.valid & q.count > 0 then
        assert q.tag[0] = slice[c][s].grant.tag "grant popped a response other than the one picked";
        chain.valid := true;
        chain.tag := q.tag[0];
        for k : 0..OUT_DEPTH-2 do
          if k + 1 < q.count then
            q.tag[k] := q.tag[k + 1];
          else
            undefine q.tag[k];
          end;
        end;
        undefine q.tag[OUT_DEPTH-1];
        q.count := q.count - 1;
      end;
    end;
  end;
  return_reg[c] := chain;

  if retired[c] < sent then
    if done[c][retired[c]] then
      retired[c] := retired[c] + 1;
    end;
  end;

  -- ----- S2 push and S1 -----
  for s : slice_t do
    pushed[s] := completes(c, s);
    proceed[s] := s1_free(c, s) & hold != s + 1;
  end;

  -- ----- arbiter -----
  for s : slice_t do
    alias sl : slice[c][s] do
      own := found & winner = s & left[s] = 0;
      pop_head := found & winner = s & left[s] > 0;
      drop_tail := drop[s];
      append := sl.announce.valid & !own;

      undefine fifo;
      remaining := sl.pending.count - (pop_head ? 1 : 0) - (drop_tail ? 1 : 0);
      for k : 0..PENDING_DEPTH-1 do
        if k < remaining then
          if pop_head then
            fifo.tag[k] := sl.pending.tag[k + 1];
          else
            fifo.tag[k] := sl.pending.tag[k];
          end;
        end;
      end;
      fifo.count := remaining;
      if append then
        assert remaining < PENDING_DEPTH "arbiter FIFO overrun";
        fifo.tag[remaining] := sl.announce.tag;
        fifo.count := remaining + 1;
      end;
      if sl.s2_valid & !pushed[s] then
        fifo.queued := append;
      end;
      sl.pending := fifo;

      undefine sl.grant;
      sl.grant.valid := found & winner = s;
      if sl.grant.valid then
        sl.grant.tag := candidate[s];
      end;
    end;
  end;

  -- ----- slice registers -----
  for s : slice_t do
    alias sl : slice[c][s] do
      if pushed[s] then
        sl.out_queue.tag[sl.out_queue.count] := sl.in_queue.tag[0];
        sl.out_queue.count := sl.out_queue.count + 1;
      end;

      undefine sl.cancel;
      sl.cancel.valid := sl.s2_valid & !pushed[s];
      if sl.cancel.valid then
        sl.cancel.tag := sl.in_queue.tag[0];
      end;

      if sl.s2_valid then
        position := 1;
      else
        position := 0;
      end;
      undefine sl.announce;
      sl.announce.valid := proceed[s];
      if proceed[s] then
        sl.announce.tag := sl.in_queue.tag[position];
      end;

      -- stall and replay are used once
      if sl.in_queue.count > position & !(sl.s2_valid & !pushed[s]) then
        sl.in_queue.stall[position] := false;
      end;
      if sl.s2_valid & !pushed[s] then
        sl.in_queue.replay[0] := false;
      end;

      if pushed[s] then
        for k : 0..TOTAL-2 do
          if k + 1 < sl.in_queue.count then
            sl.in_queue.tag[k] := sl.in_queue.tag[k + 1];
            sl.in_queue.stall[k] := sl.in_queue.stall[k + 1];
            sl.in_queue.replay[k] := sl.in_queue.replay[k + 1];
          else
            undefine sl.in_queue.tag[k];
            undefine sl.in_queue.stall[k];
            undefine sl.in_queue.replay[k];
          end;
        end;
        undefine sl.in_queue.tag[TOTAL-1];
        undefine sl.in_queue.stall[TOTAL-1];
        undefine sl.in_queue.replay[TOTAL-1];
        sl.in_queue.count := sl.in_queue.count - 1;
      end;
      sl.s2_valid := proceed[s];
    end;
  end;

  if send > 0 then
    alias q : slice[c][send - 1].in_queue do
      q.tag[q.count] := sent;
      q.stall[q.count] := kind % 2 = 1;
      q.replay[q.count] := kind / 2 = 1;
      q.count := q.count + 1;
    end;
  end;
end;

-- ===========================================================================
-- Start
-- ===========================================================================

startstate "reset"
begin
  undefine slice;
  undefine return_reg;
  for c : copy_t do
    for s : slice_t do
      alias sl : slice[c][s] do
        sl.in_queue.count := 0;
        sl.s2_valid := false;
        sl.out_queue.count := 0;
        sl.announce.valid := false;
        sl.cancel.valid := false;
        sl.pending.count := 0;
        sl.grant.valid := false;
      end;
    end;
    last_pick[c] := SLICES - 1;
    return_reg[c].valid := false;
    for t : tag_t do
      done[c][t] := false;
    end;
    retired[c] := 0;
  end;
  sent := 0;
  held := false;
  last_retired := 0;
end;

-- ===========================================================================
-- Clock both copies with one input
-- ===========================================================================

-- Kind 1 sends a read with a stall, 2 with a replay, 3 with both.
ruleset send : send_t; kind : kind_t; hold : hold_t do
  rule "clock"
    (send = 0 & kind = 0 | send > 0 & sent < TOTAL) &
    (hold = 0 | !held & s1_free(1, hold - 1))
  ==>
  begin
    last_retired := retired[0];
    clock(0, send, kind, 0);
    clock(1, send, kind, hold);
    if send > 0 then
      sent := sent + 1;
    end;
    if hold > 0 then
      held := true;
    end;
  end;
end;

-- ===========================================================================
-- Properties
-- ===========================================================================

invariant "held read delays the engine by at most one cycle"
  retired[1] >= last_retired;

invariant "copies equal without the hold"
  held |
  slice[0] = slice[1] & last_pick[0] = last_pick[1] &
  return_reg[0] = return_reg[1] & done[0] = done[1] & retired[0] = retired[1];
