-- ============================================================================
-- bank_messages.m : messages between the arbiter and one bank
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

-- Three words against two entries, so that the queue can be full of other
-- words when a store arrives.
const
  SQ_DEPTH : 2;
  WORDS    : 3;
  LANES    : 2;
  LATENCY  : 3;
  DRAINS   : 2;

type
  word_t   : 0..WORDS-1;
  lanes_t  : 1..LANES;
  credit_t : 0..SQ_DEPTH;
  drain_t  : 0..DRAINS;
  return_t : 0..2;
  due_t    : 0..LATENCY;

  kind_t   : enum { NONE, LOAD, STORE };
  top_t    : enum { TOP_RUN, TOP_QUIESCE, TOP_START, TOP_RELEASE };
  bist_t   : enum { BIST_IDLE, BIST_WAIT, BIST_RUN, BIST_DONE };

  request_t : record
    kind  : kind_t;
    word  : word_t;
    lanes : lanes_t;
    empty : boolean;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- Arbiter side
  top_state   : top_t;
  top_credits : credit_t;
  credit_in   : return_t;
  broadcast   : request_t;
  expected    : array [due_t] of boolean;
  bist_start  : boolean;

  -- Bank side
  capture     : request_t;
  held        : array [word_t] of boolean;
  draining    : drain_t;
  response    : array [1..LATENCY-1] of boolean;
  rsp_valid   : boolean;
  rsp_credit  : return_t;
  bist_state  : bist_t;
  bist_done   : boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

procedure clear_request(var r : request_t);
begin
  undefine r;
  r.kind := NONE;
end;

function held_count() : credit_t;
var
  n : credit_t;
begin
  n := 0;
  for w : word_t do
    if held[w] then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function in_flight_stores() : credit_t;
var
  n : credit_t;
begin
  n := 0;
  if broadcast.kind = STORE then n := n + 1; endif;
  if capture.kind = STORE then n := n + 1; endif;
  return n;
end;

function loads_pending() : boolean;
begin
  return exists d : due_t do expected[d] endexists;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  top_state := TOP_RUN;
  top_credits := SQ_DEPTH;
  credit_in := 0;
  clear_request(broadcast);
  for d : due_t do
    expected[d] := false;
  endfor;
  bist_start := false;
  clear_request(capture);
  for w : word_t do
    held[w] := false;
  endfor;
  draining := 0;
  for d : 1..LATENCY-1 do
    response[d] := false;
  endfor;
  rsp_valid := false;
  rsp_credit := 0;
  bist_state := BIST_IDLE;
  bist_done := false;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

-- Parameters: the arbiter's grant, whether the arbiter moves its BIST
-- sequence on, which held word the bank frees into its drain, whether one
-- drain write completes, and whether a running BIST finishes.
ruleset
  next_kind  : kind_t;
  next_word  : word_t;
  next_lanes : lanes_t;
  next_empty : boolean;
  top_step   : boolean;
  free_word  : word_t;
  free_any   : boolean;
  write_done : boolean;
  bist_end   : boolean
do
rule "cycle"
  (next_kind != NONE | (next_word = 0 & next_lanes = 1 & !next_empty))
  & (next_kind != STORE -> (next_lanes = 1 & !next_empty))
  & (free_any | free_word = 0)
  & (next_kind != NONE -> top_state = TOP_RUN)
  & (next_kind = STORE -> top_credits + credit_in > 0)
  & (free_any -> (held[free_word] & draining < DRAINS))
  & (write_done -> draining > 0)
  & (bist_end -> bist_state = BIST_RUN)
  & (top_step -> top_state = TOP_RUN)
==>
var
  credits   : return_t;
begin
  credits := 0;

  -- Arbiter: load responses arrive when due and only then
  if rsp_valid & !expected[0] then
    error "load response that the arbiter does not expect";
  endif;
  if !rsp_valid & expected[0] then
    error "load response missing";
  endif;
  for d : 0..LATENCY-1 do
    expected[d] := expected[d + 1];
  endfor;
  expected[LATENCY] := false;

  -- Arbiter: credits come back through its input register
  if top_credits + credit_in > SQ_DEPTH then
    error "credit returned that the arbiter never spent";
  endif;
  top_credits := top_credits + credit_in;
  credit_in := rsp_credit;

  -- Arbiter: BIST sequence and its handshake
  if bist_done & top_state != TOP_START & top_state != TOP_RELEASE then
    error "bist_done that the arbiter does not expect";
  endif;
  switch top_state
  case TOP_RUN:
    if top_step then
      top_state := TOP_QUIESCE;
    endif;
  case TOP_QUIESCE:
    if top_credits = SQ_DEPTH & credit_in = 0 & !loads_pending()
       & broadcast.kind = NONE & capture.kind = NONE then
      top_state := TOP_START;
      bist_start := true;
    endif;
  case TOP_START:
    if bist_done then
      top_state := TOP_RELEASE;
      bist_start := false;
    endif;
  case TOP_RELEASE:
    if !bist_done then
      top_state := TOP_RUN;
    endif;
  endswitch;

  -- Bank: request captured last cycle
  switch capture.kind
  case LOAD:
    if bist_state != BIST_IDLE then
      error "load during BIST";
    endif;
    response[LATENCY-1] := true;
  case STORE:
    if bist_state != BIST_IDLE then
      error "store during BIST";
    endif;
    if capture.empty then
      credits := credits + 1;
    elsif held[capture.word] & !(free_any & free_word = capture.word) then
      credits := credits + 1;
    else
      -- The freed entry leaves at the end of the cycle, so it cannot take
      -- this store.
      if held_count() = SQ_DEPTH then
        error "store with no free entry";
      endif;
    endif;
  endswitch;

  -- Bank: drain takes one held word per cycle
  if free_any then
    held[free_word] := false;
    draining := draining + 1;
    credits := credits + 1;
  endif;
  if capture.kind = STORE & !capture.empty & !held[capture.word] then
    held[capture.word] := true;
  endif;
  if write_done then
    if bist_state = BIST_RUN then
      error "drain write during BIST";
    endif;
    draining := draining - 1;
  endif;

  -- Bank: BIST waits for queue and drain, runs, then holds done
  switch bist_state
  case BIST_IDLE:
    if bist_start & !bist_done then
      bist_state := BIST_WAIT;
    endif;
  case BIST_WAIT:
    if held_count() = 0 & draining = 0 then
      bist_state := BIST_RUN;
    endif;
  case BIST_RUN:
    if bist_end then
      bist_state := BIST_DONE;
      bist_done := true;
    endif;
  case BIST_DONE:
    if !bist_start then
      bist_state := BIST_IDLE;
      bist_done := false;
    endif;
  endswitch;
  if bist_state = BIST_IDLE & bist_done then
    error "bist_done held without a start";
  endif;

  -- Bank: response and credit registers
  rsp_valid := response[1];
  for d : 1..LATENCY-2 do
    response[d] := response[d + 1];
  endfor;
  response[LATENCY-1] := false;
  rsp_credit := credits;

  -- Arbiter: grant into the broadcast register
  capture := broadcast;
  if next_kind != NONE then
    if next_kind = STORE then
      top_credits := top_credits - 1;
    else
      expected[LATENCY] := true;
    endif;
    broadcast.kind := next_kind;
    broadcast.word := next_word;
    broadcast.lanes := next_lanes;
    broadcast.empty := next_empty;
  else
    clear_request(broadcast);
  endif;
end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "credits are conserved"
  top_credits + credit_in + rsp_credit + in_flight_stores() + held_count() = SQ_DEPTH;

liveness "every credit comes back and BIST can finish"
  top_state = TOP_RUN & top_credits = SQ_DEPTH & held_count() = 0
  & draining = 0 & bist_state = BIST_IDLE;
