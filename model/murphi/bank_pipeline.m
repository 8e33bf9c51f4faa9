-- ============================================================================
-- bank_pipeline.m : cycle model of the bank pipeline and drain
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

-- Words 0 and 2 share macro 0 on rows 0 and 1, word 1 is alone on macro 1.
const
  SQ_DEPTH : 2;
  WORDS    : 3;
  MACROS   : 2;
  ROWS     : 2;
  BYTES    : 2;
  LANES    : 2;

type
  word_t   : 0..WORDS-1;
  macro_t  : 0..MACROS-1;
  row_t    : 0..ROWS-1;
  byte_t   : 0..BYTES-1;
  lane_t   : 0..LANES-1;
  entry_t  : 0..SQ_DEPTH-1;
  value_t  : 0..1;
  credit_t : 0..SQ_DEPTH;
  return_t : 0..2;

  kind_t   : enum { NONE, LOAD, STORE };
  drain_t  : enum { EMPTY, READ, MERGE, WRITE };

  bytes_t  : array [byte_t] of value_t;
  mask_t   : array [byte_t] of boolean;

  request_t : record
    kind : kind_t;
    word : word_t;
  end;

  entry_rec_t : record
    valid : boolean;
    word  : word_t;
    mask  : mask_t;
    data  : bytes_t;
  end;

  slot_t : record
    state : drain_t;
    row   : row_t;
    mask  : mask_t;
    data  : bytes_t;
  end;

  read_t : record
    valid : boolean;
    data  : bytes_t;
  end;

  forward_t : record
    valid    : boolean;
    macro    : macro_t;
    mask     : mask_t;
    data     : bytes_t;
    expected : bytes_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  top_credits : credit_t;
  credit_in   : return_t;
  broadcast   : request_t;
  capture     : request_t;
  queue       : array [entry_t] of entry_rec_t;
  pointer     : entry_t;
  drain       : array [macro_t] of slot_t;
  memory      : array [word_t] of bytes_t;
  read_data   : array [macro_t] of read_t;
  forward     : forward_t;
  rsp_credit  : return_t;
  reference   : array [word_t] of bytes_t;
  marked      : boolean;

-- ----------------------------------------------------------------------------
-- Address map
-- ----------------------------------------------------------------------------

function macro_of(w : word_t) : macro_t;
begin
  return w % MACROS;
end;

function row_of(w : word_t) : row_t;
begin
  return w / MACROS;
end;

function word_at(m : macro_t; r : row_t) : word_t;
begin
  return r * MACROS + m;
end;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function full(mask : mask_t) : boolean;
begin
  return forall b : byte_t do mask[b] endforall;
end;

procedure clear_entry(var e : entry_rec_t);
begin
  undefine e;
  e.valid := false;
end;

procedure clear_slot(var s : slot_t);
begin
  undefine s;
  s.state := EMPTY;
end;

procedure clear_request(var r : request_t);
begin
  undefine r;
  r.kind := NONE;
end;

-- Bytes of the word as loads see it: queue over drain over macro
function logical(w : word_t; b : byte_t) : value_t;
var
  m : macro_t;
begin
  for e : entry_t do
    if queue[e].valid & queue[e].word = w & queue[e].mask[b] then
      return queue[e].data[b];
    endif;
  endfor;
  m := macro_of(w);
  if drain[m].state != EMPTY & drain[m].row = row_of(w) & drain[m].mask[b] then
    return drain[m].data[b];
  endif;
  return memory[w][b];
end;

function queued_count() : credit_t;
var
  n : credit_t;
begin
  n := 0;
  for e : entry_t do
    if queue[e].valid then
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

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  top_credits := SQ_DEPTH;
  credit_in := 0;
  rsp_credit := 0;
  clear_request(broadcast);
  clear_request(capture);
  for e : entry_t do
    clear_entry(queue[e]);
  endfor;
  pointer := 0;
  marked := false;
  for m : macro_t do
    clear_slot(drain[m]);
    undefine read_data[m];
    read_data[m].valid := false;
  endfor;
  for w : word_t do
    for b : byte_t do
      memory[w][b] := 0;
      reference[w][b] := 0;
    endfor;
  endfor;
  undefine forward;
  forward.valid := false;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

-- The rule parameters are the top's grant of this cycle (into the broadcast
-- register) and the lane bytes of the store in cycle 4. Lane bytes are chosen
-- in the cycle that combines them, because nothing reads them earlier.
-- Data is abstracted to one marked byte: memory starts at 0 and at most one
-- store lane in a run writes 1. The bank only moves bytes, so a load that
-- returns a wrong byte shows up with some choice of the marked store.
ruleset
  next_kind : kind_t;
  next_word : word_t;
  half_0    : byte_t;
  half_1    : byte_t;
  enable_0  : boolean;
  enable_1  : boolean;
  value_0   : value_t;
  value_1   : value_t
do
rule "cycle"
  (next_kind != NONE | next_word = 0)
  & (next_kind = STORE -> top_credits + credit_in > 0)
  & (capture.kind = STORE | (!enable_0 & !enable_1))
  & (!enable_0 -> (half_0 = 0 & value_0 = 0))
  & (!enable_1 -> (half_1 = 0 & value_1 = 0))
  & (value_0 + value_1 <= 1)
  & (marked -> value_0 + value_1 = 0)
==>
var
  half        : array [lane_t] of byte_t;
  enable      : array [lane_t] of boolean;
  value       : array [lane_t] of value_t;
  load_macro  : macro_t;
  load_active : boolean;
  room        : array [macro_t] of boolean;
  eligible    : array [entry_t] of boolean;
  picked      : boolean;
  pick        : entry_t;
  candidate   : entry_t;
  credits     : return_t;
  store_mask  : mask_t;
  store_data  : bytes_t;
  any_byte    : boolean;
  matched     : boolean;
  allocated   : boolean;
  merged      : bytes_t;
  next_queue  : array [entry_t] of entry_rec_t;
  next_drain  : array [macro_t] of slot_t;
  next_memory : array [word_t] of bytes_t;
  next_read   : array [macro_t] of read_t;
  next_fwd    : forward_t;
  rsp_data    : bytes_t;
  w           : word_t;
  m           : macro_t;
begin
  half[0] := half_0;
  half[1] := half_1;
  enable[0] := enable_0;
  enable[1] := enable_1;
  value[0] := value_0;
  value[1] := value_1;

  next_queue := queue;
  next_drain := drain;
  next_memory := memory;
  for i : macro_t do
    undefine next_read[i];
    next_read[i].valid := false;
  endfor;
  undefine next_fwd;
  next_fwd.valid := false;
  credits := 0;

  -- Macro taken by the load in cycle 4
  load_active := capture.kind = LOAD;
  if load_active then
    load_macro := macro_of(capture.word);
  else
    undefine load_macro;
  endif;

  -- Cycle 5: read data merged with forwarded bytes into the return register
  if forward.valid then
    for b : byte_t do
      if forward.mask[b] then
        rsp_data[b] := forward.data[b];
      else
        assert read_data[forward.macro].valid "load read data not valid";
        rsp_data[b] := read_data[forward.macro].data[b];
      endif;
      assert rsp_data[b] = forward.expected[b] "load missed an older store";
    endfor;
  endif;

  -- Drain pick from the queue at the start of the cycle
  for i : macro_t do
    room[i] := drain[i].state = EMPTY
               | ((drain[i].state = MERGE | drain[i].state = WRITE)
                  & !(load_active & load_macro = i));
  endfor;
  picked := false;
  undefine pick;
  -- An entry that the store of this cycle matches stays in the queue
  for e : entry_t do
    eligible[e] := queue[e].valid & room[macro_of(queue[e].word)]
                   & !(capture.kind = STORE & queue[e].word = capture.word);
  endfor;
  for k : entry_t do
    candidate := (pointer + k) % SQ_DEPTH;
    if !picked & eligible[candidate] then
      picked := true;
      pick := candidate;
    endif;
  endfor;

  -- Cycle 4 load: macro read and forwarding from queue and drain
  if load_active then
    w := capture.word;
    next_read[load_macro].valid := true;
    next_read[load_macro].data := memory[w];
    next_fwd.valid := true;
    next_fwd.macro := load_macro;
    next_fwd.expected := reference[w];
    for b : byte_t do
      next_fwd.mask[b] := false;
      if drain[load_macro].state != EMPTY & drain[load_macro].row = row_of(w)
         & drain[load_macro].mask[b] then
        next_fwd.mask[b] := true;
        next_fwd.data[b] := drain[load_macro].data[b];
      endif;
      for e : entry_t do
        if queue[e].valid & queue[e].word = w & queue[e].mask[b] then
          next_fwd.mask[b] := true;
          next_fwd.data[b] := queue[e].data[b];
        endif;
      endfor;
      if !next_fwd.mask[b] then
        undefine next_fwd.data[b];
      endif;
    endfor;
  endif;

  -- Drain slots: read, merge and write on macros the load leaves free
  for i : macro_t do
    if drain[i].state = MERGE then
      assert read_data[i].valid "drain read data not valid";
      for b : byte_t do
        if drain[i].mask[b] then
          merged[b] := drain[i].data[b];
        else
          merged[b] := read_data[i].data[b];
        endif;
      endfor;
    endif;
    if load_active & load_macro = i then
      if drain[i].state = MERGE then
        next_drain[i].state := WRITE;
        next_drain[i].data := merged;
        for b : byte_t do
          next_drain[i].mask[b] := true;
        endfor;
      endif;
    else
      switch drain[i].state
      case READ:
        next_read[i].valid := true;
        next_read[i].data := memory[word_at(i, drain[i].row)];
        next_drain[i].state := MERGE;
      case MERGE:
        next_memory[word_at(i, drain[i].row)] := merged;
        clear_slot(next_drain[i]);
      case WRITE:
        next_memory[word_at(i, drain[i].row)] := drain[i].data;
        clear_slot(next_drain[i]);
      endswitch;
    endif;
  endfor;

  -- Cycle 4 store: byte combine, match and insert
  if capture.kind = STORE then
    w := capture.word;
    any_byte := false;
    for b : byte_t do
      store_mask[b] := false;
      undefine store_data[b];
      for l : lane_t do
        if enable[l] & half[l] = b then
          store_mask[b] := true;
          store_data[b] := value[l];
        endif;
      endfor;
      if store_mask[b] then
        any_byte := true;
        reference[w][b] := store_data[b];
        if store_data[b] = 1 then
          marked := true;
        endif;
      endif;
    endfor;
    if !any_byte then
      credits := credits + 1;
    else
      matched := false;
      for e : entry_t do
        if queue[e].valid & queue[e].word = w then
          matched := true;
          for b : byte_t do
            if store_mask[b] then
              next_queue[e].mask[b] := true;
              next_queue[e].data[b] := store_data[b];
            endif;
          endfor;
        endif;
      endfor;
      if matched then
        credits := credits + 1;
      else
        allocated := false;
        for e : entry_t do
          if !allocated & !queue[e].valid then
            allocated := true;
            next_queue[e].valid := true;
            next_queue[e].word := w;
            next_queue[e].mask := store_mask;
            next_queue[e].data := store_data;
          endif;
        endfor;
        assert allocated "store found no free entry";
      endif;
    endif;
  endif;

  -- Picked entry moves into its macro's drain slot and frees its credit
  if picked then
    m := macro_of(queue[pick].word);
    next_drain[m].row := row_of(queue[pick].word);
    next_drain[m].mask := queue[pick].mask;
    next_drain[m].data := queue[pick].data;
    if full(queue[pick].mask) then
      next_drain[m].state := WRITE;
    else
      next_drain[m].state := READ;
    endif;
    clear_entry(next_queue[pick]);
    pointer := (pick + 1) % SQ_DEPTH;
    credits := credits + 1;
  endif;

  -- Credit loop through the top
  top_credits := top_credits + credit_in;
  if next_kind = STORE then
    top_credits := top_credits - 1;
  endif;
  credit_in := rsp_credit;
  rsp_credit := credits;

  -- Registers
  capture := broadcast;
  broadcast.kind := next_kind;
  if next_kind = NONE then
    undefine broadcast.word;
  else
    broadcast.word := next_word;
  endif;
  queue := next_queue;
  drain := next_drain;
  memory := next_memory;
  read_data := next_read;
  forward := next_fwd;
end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "queue, drain and macro hold the stored data"
  forall w : word_t do forall b : byte_t do
    logical(w, b) = reference[w][b]
  endforall endforall;

invariant "one queue entry per word"
  forall e : entry_t do forall f : entry_t do
    (e != f & queue[e].valid & queue[f].valid) -> queue[e].word != queue[f].word
  endforall endforall;

invariant "credits are conserved"
  top_credits + credit_in + rsp_credit + in_flight_stores() + queued_count() = SQ_DEPTH;

liveness "queue and drain can empty"
  top_credits = SQ_DEPTH & queued_count() = 0
  & forall i : macro_t do drain[i].state = EMPTY endforall;
