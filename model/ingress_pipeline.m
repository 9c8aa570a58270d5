-- Raisin-VOQ ingress manager pipeline

const
  SLOTS: 2;
  WORDS: 2;
  BEATS: 4;
  EGRESS_PORTS: 2;
  CLASSES: 3;

  -- Cut the 7-bit posted counts to 2 bits, as in the message model.
  COUNT_RANGE: 4;
  COUNT_HALF: 2;

  -- A flit is near its end with half its beats left, 8 of 16 at full size.
  NEAR_END_BEATS: 2;
  READ_BUFFER_BEATS: 3;

  -- Cycles without progress, while flits are held and the sender and the
  -- egress wait for nothing, that count as a deadlock.
  STALL_LIMIT: 4;

  -- The credit limit stays at its reset value here. The message model
  -- changes it under traffic.
  CREDIT_LIMIT: SLOTS;

  POSTED: 0;
  COMPLETION: 2;

  -- Broken variants for the fault runs: 1 discards in an accept cycle,
  -- 2 returns credits against the limit alone, 3 reads without buffer room,
  -- 4 reads a word before it is written, 5 counts one discard per egress
  -- and cycle, 6 compares counts for equality, 7 lets ing_up fall only in a
  -- cycle with no beat, 8 links without the list bypass.
  FAULT: 0;

type
  slot_t: scalarset(SLOTS);
  position_t: 0..SLOTS-1;
  slot_count_t: 0..SLOTS;
  word_t: 0..WORDS-1;
  word_count_t: 0..WORDS;
  beat_t: 0..BEATS-1;
  beat_count_t: 0..BEATS;
  egress_t: 0..EGRESS_PORTS-1;
  class_t: 0..CLASSES-1;
  count_t: 0..COUNT_RANGE-1;
  buffer_count_t: 0..READ_BUFFER_BEATS;

  beat_data_t: record
    slot: slot_t;
    beat: beat_t;
  end;

  word_data_t: record
    low: beat_data_t;
    high: beat_data_t;
  end;

  beat_entry_t: record
    data: beat_data_t;
    egress: egress_t;
    class: class_t;
  end;

  beat_register_t: record
    valid: boolean;
    beat: beat_t;
    slot: slot_t;
    egress: egress_t;
    class: class_t;
  end;

  ingress_manager_t: record
    -- input and transport registers
    input: beat_register_t;
    transport: beat_register_t;

    -- beat pairing and write staging
    pair_valid: boolean;
    pair_data: beat_data_t;
    pair_egress: egress_t;
    pair_class: class_t;
    stage_valid: boolean;
    stage_slot: slot_t;
    stage_word: word_t;
    stage_data: word_data_t;
    stage_egress: egress_t;
    stage_class: class_t;

    receive_open: boolean;
    receive_beat: beat_t;
    receive_slot: slot_t;
    phase_read: boolean;

    -- tables
    free_count: slot_count_t;
    free_list: array [position_t] of slot_t;
    written: array [slot_t] of word_count_t;
    slot_egress: array [slot_t] of egress_t;
    slot_class: array [slot_t] of class_t;
    slot_record: array [slot_t] of count_t;
    slot_next: array [slot_t] of slot_t;
    voq_valid: array [egress_t] of array [class_t] of boolean;
    voq_head: array [egress_t] of array [class_t] of slot_t;
    voq_tail: array [egress_t] of array [class_t] of slot_t;
    enqueued: array [egress_t] of count_t;
    dequeued: array [egress_t] of count_t;
    class_pointer: array [egress_t] of class_t;
    memory: array [slot_t] of array [word_t] of word_data_t;

    -- pending flit and read engine
    pending_valid: boolean;
    pending: slot_t;
    run_valid: boolean;
    run_slot: slot_t;
    run_word: word_count_t;
    run_egress: egress_t;
    run_class: class_t;
    read_valid: boolean;
    read_data: word_data_t;
    read_egress: egress_t;
    read_class: class_t;
    buffer_count: buffer_count_t;
    buffer: array [0..READ_BUFFER_BEATS-1] of beat_entry_t;
    xi_valid: boolean;
    xi: beat_entry_t;

    -- matcher status
    request: array [egress_t] of boolean;
    can_match: boolean;
    pend_started: boolean;

    -- credits
    up: boolean;
    outstanding: slot_count_t;
    credit: boolean;

    -- discards
    discard_last: boolean;
    discard_event: 0..2;
    discard_egress: egress_t;

    -- ghost
    older: array [slot_t] of array [slot_t] of boolean;
  end;

  connection_t: record
    slot: slot_t;
    left: beat_count_t;
  end;

  egress_view_t: record
    current_valid: boolean;
    current: connection_t;
    next_valid: boolean;
    next: connection_t;
    hold: boolean;
  end;

var
  ingress: ingress_manager_t;

  sender_credits: slot_count_t;
  sender_up_before: boolean;
  sender_in_flit: boolean;
  sender_beat: beat_t;
  starts_while_disabled: 0..3;

  ingress_enable: boolean;
  egress_enable: array [egress_t] of boolean;
  config_edge: boolean;

  accept_valid: boolean;
  accept_egress: egress_t;
  pend_ingress: boolean;
  egress: array [egress_t] of egress_view_t;

  other_discard_event: 0..2;
  discard_sampled: boolean;
  other_discard_sampled: boolean;
  discard_uncounted: array [egress_t] of 0..3;

  stall_cycles: 0..STALL_LIMIT+1;

-- Completion rule

function eligible(s: slot_t): boolean;
var
  difference: count_t;
begin
  if ingress.slot_class[s] != COMPLETION then
    return true;
  end;
  difference := (ingress.dequeued[ingress.slot_egress[s]] + COUNT_RANGE - ingress.slot_record[s])
                % COUNT_RANGE;
  if FAULT = 6 then
    return difference = 0;
  end;
  return difference < COUNT_HALF;
end;

function head_eligible(e: egress_t; c: class_t): boolean;
begin
  return ingress.voq_valid[e][c] & eligible(ingress.voq_head[e][c]);
end;

-- Pick a class round robin from the pointer on. Returns CLASSES when none fits.
function pick_class(e: egress_t; full: boolean): 0..CLASSES;
var
  c: class_t;
begin
  for step: 0..CLASSES-1 do
    c := (ingress.class_pointer[e] + step) % CLASSES;
    if head_eligible(e, c) then
      if !full | ingress.written[ingress.voq_head[e][c]] = WORDS then
        return c;
      end;
    end;
  end;
  return CLASSES;
end;

function egress_can_match(e: egress_t): boolean;
begin
  return !egress[e].hold & !egress[e].next_valid
         & (!egress[e].current_valid | egress[e].current.left <= NEAR_END_BEATS);
end;

function accept_possible(e: egress_t): boolean;
begin
  return ingress.request[e] & ingress.can_match & !pend_ingress
         & egress_enable[e] & egress_can_match(e);
end;

function drained(): boolean;
begin
  return !sender_in_flit
         & !ingress.input.valid & !ingress.transport.valid
         & !ingress.pair_valid & !ingress.stage_valid
         & ingress.free_count = SLOTS
         & !ingress.pending_valid & !ingress.run_valid
         & !ingress.read_valid & ingress.buffer_count = 0 & !ingress.xi_valid
         & !accept_valid
         & forall e: egress_t do
             !egress[e].current_valid & !egress[e].next_valid
           end;
end;

-- Table helpers

procedure release_slot(var r: ingress_manager_t; s: slot_t);
begin
  r.free_list[r.free_count] := s;
  r.free_count := r.free_count + 1;
  r.written[s] := 0;
  undefine r.slot_egress[s];
  undefine r.slot_class[s];
  undefine r.slot_record[s];
  undefine r.slot_next[s];
  for w: word_t do
    undefine r.memory[s][w];
  end;
  for x: slot_t do
    r.older[s][x] := false;
    r.older[x][s] := false;
  end;
end;

-- Take the head of VOQ (e, c) off its list in r, from the current state,
-- and count a posted flit.
procedure dequeue_head(var r: ingress_manager_t; e: egress_t; c: class_t);
var
  s: slot_t;
begin
  s := ingress.voq_head[e][c];
  if ingress.voq_tail[e][c] = s then
    r.voq_valid[e][c] := false;
    undefine r.voq_head[e][c];
    undefine r.voq_tail[e][c];
  else
    r.voq_head[e][c] := ingress.slot_next[s];
  end;
  undefine r.slot_next[s];
  if c = POSTED & e = 1 then
    r.dequeued[e] := (ingress.dequeued[e] + 1) % COUNT_RANGE;
  end;
  r.class_pointer[e] := (c + 1) % CLASSES;
end;

function in_voq(s: slot_t): 0..SLOTS;
var
  n: 0..SLOTS;
  x: slot_t;
  more: boolean;
begin
  n := 0;
  for e: egress_t do
    for c: class_t do
      if ingress.voq_valid[e][c] then
        x := ingress.voq_head[e][c];
        more := true;
        for step: 0..SLOTS-1 do
          if more then
            if x = s then
              if n = SLOTS then
                return SLOTS;
              end;
              n := n + 1;
            end;
            if x = ingress.voq_tail[e][c] then
              more := false;
            else
              if isundefined(ingress.slot_next[x]) then
                return SLOTS;
              end;
              x := ingress.slot_next[x];
            end;
          end;
        end;
        if more then
          return SLOTS;
        end;
      end;
    end;
  end;
  return n;
end;

function in_free_list(s: slot_t): 0..SLOTS;
var
  n: 0..SLOTS;
begin
  n := 0;
  for k: position_t do
    if k < ingress.free_count then
      if ingress.free_list[k] = s then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- Check that no earlier flit that must leave first is still queued.
procedure check_order(s: slot_t);
begin
  for x: slot_t do
    if x != s & ingress.older[x][s] then
      if in_voq(x) > 0 then
        if ingress.slot_egress[x] = ingress.slot_egress[s] then
          if ingress.slot_class[x] = ingress.slot_class[s] then
            error "flits of one ingress, egress and class leave out of order";
          end;
          if ingress.slot_class[x] = POSTED & ingress.slot_class[s] = COMPLETION then
            error "completion leaves ahead of an earlier posted flit";
          end;
        end;
      end;
    end;
  end;
end;

function in_pipeline(s: slot_t): boolean;
begin
  return ingress.receive_open & ingress.receive_slot = s
         | ingress.input.valid & ingress.input.slot = s
         | ingress.transport.valid & ingress.transport.slot = s
         | ingress.pair_valid & ingress.pair_data.slot = s
         | ingress.stage_valid & ingress.stage_slot = s;
end;

function free_list_length(): slot_count_t;
var
  n: slot_count_t;
begin
  n := 0;
  for s: slot_t do
    if in_free_list(s) > 0 then
      n := n + 1;
    end;
  end;
  return n;
end;

startstate "reset"
var
  k: position_t;
begin
  undefine ingress;
  ingress.input.valid := false;
  ingress.transport.valid := false;
  ingress.pair_valid := false;
  ingress.stage_valid := false;
  ingress.receive_open := false;
  ingress.phase_read := false;
  ingress.free_count := SLOTS;
  k := 0;
  for s: slot_t do
    ingress.free_list[k] := s;
    if k < SLOTS - 1 then
      k := k + 1;
    end;
    ingress.written[s] := 0;
    for x: slot_t do
      ingress.older[s][x] := false;
    end;
  end;
  for e: egress_t do
    for c: class_t do
      ingress.voq_valid[e][c] := false;
    end;
    if e = 1 then
      ingress.enqueued[e] := 0;
      ingress.dequeued[e] := 0;
    end;
    -- Start the pointer of the posted-only queue where a first accept
    -- leaves it.
    ingress.class_pointer[e] := (e = 0) ? 1 : 0;
    ingress.request[e] := false;
  end;
  ingress.pending_valid := false;
  ingress.run_valid := false;
  ingress.read_valid := false;
  ingress.buffer_count := 0;
  ingress.xi_valid := false;
  ingress.can_match := true;
  ingress.pend_started := false;
  ingress.up := false;
  ingress.outstanding := 0;
  ingress.credit := false;
  ingress.discard_last := false;
  ingress.discard_event := 0;

  sender_credits := 0;
  sender_up_before := false;
  sender_in_flit := false;
  undefine sender_beat;
  starts_while_disabled := 0;

  -- Egress 0 is enabled from the start and never disabled.
  ingress_enable := false;
  for e: egress_t do
    egress_enable[e] := e = 0;
    egress[e].current_valid := false;
    undefine egress[e].current;
    egress[e].next_valid := false;
    undefine egress[e].next;
    egress[e].hold := false;
  end;
  config_edge := true;
  accept_valid := false;
  undefine accept_egress;
  pend_ingress := false;
  other_discard_event := 0;
  discard_sampled := false;
  other_discard_sampled := false;
  for e: egress_t do
    discard_uncounted[e] := 0;
  end;
  stall_cycles := 0;
end;

-- One core clock edge. The rule parameters are the inputs of the cycle:
-- the sender's beat (0 none, 1 next beat, 2 to 4 a new flit to egress 0
-- posted, egress 1 posted or egress 1 completion), the matcher's accept
-- for the next cycle (0 none, 1 + egress), the hold of egress 0 in the next
-- cycle, a register write (0 none, 1 ingress enable, 2 egress 1 enable)
-- and a discard for egress 1 by the other ingress port in the same cycle
-- as one of this port.
--
-- To keep the state space small, the sender pauses only between words, and
-- the matcher accepts as soon as the registered status allows. The hold of
-- egress 0 stands for its pause and for connections from the other port,
-- which keep it out of matching.
ruleset sender_action: 0..4; accept: 0..2; hold_next: boolean;
        write: 0..2; other: boolean do
rule "clock edge"
  (sender_action = 0 & (!sender_in_flit | sender_beat % 2 = 0)
   | sender_action = 1 & sender_in_flit
   | sender_action >= 2 & !sender_in_flit
     & sender_credits > 0 & sender_up_before)
  & (write = 0 | config_edge)
  & (!other | !egress_enable[1])
  & (!hold_next
     | egress[0].current_valid | accept = 1 | ingress.voq_valid[0][POSTED])
  & (accept = 0 & !accept_possible(0) & !accept_possible(1)
     | accept != 0 & accept_possible(accept - 1))
==>
var
  r: ingress_manager_t;
  beat_in: boolean;
  start: boolean;
  start_egress: egress_t;
  start_class: class_t;
  s: slot_t;
  c: 0..CLASSES;
  e: egress_t;
  taken: boolean;
  incoming: array [0..READ_BUFFER_BEATS+1] of beat_entry_t;
  incoming_count: 0..READ_BUFFER_BEATS+2;
  read_now: boolean;
  last_read: boolean;
  freed_read: boolean;
  freed_slot: slot_t;
  discard_now: boolean;
  discard_class: 0..CLASSES;
  discard_e: egress_t;
  discard_slot: slot_t;
  open_after: boolean;
  link_now: boolean;
  counted: 0..2;
  left: 0..READ_BUFFER_BEATS+2+BEATS;
  shift: count_t;
  waiting: boolean;
  unchanged: ingress_manager_t;
  q_before: ingress_manager_t;
begin
  r := ingress;
  q_before := ingress;
  alias q: ingress do

  -- Decode the sender's beat
  beat_in := sender_action != 0;
  start := sender_action >= 2;
  if start then
    start_egress := (sender_action = 2) ? 0 : 1;
    start_class := (sender_action = 4) ? COMPLETION : POSTED;
  end;

  -- Crossbar takes from the input register of the port
  taken := false;
  if q.xi_valid then
    e := q.xi.egress;
    if egress[e].current_valid & !egress[e].hold then
      taken := true;
      if q.xi.data.slot != egress[e].current.slot then
        error "beat of another flit on a connection";
      end;
      if q.xi.data.beat != BEATS - egress[e].current.left then
        error "beat out of order on a connection";
      end;
      egress[e].current.left := egress[e].current.left - 1;
    end;
  end;
  for x: egress_t do
    if egress[x].current_valid then
      if egress[x].current.left = 0 then
        egress[x].current_valid := egress[x].next_valid;
        egress[x].current := egress[x].next;
        egress[x].next_valid := false;
        undefine egress[x].next;
        if !egress[x].current_valid then
          undefine egress[x].current;
        end;
      end;
    end;
  end;

  -- Read engine buffer into the crossbar input register
  incoming_count := 0;
  for k: 0..READ_BUFFER_BEATS-1 do
    if k < q.buffer_count then
      incoming[incoming_count] := q.buffer[k];
      incoming_count := incoming_count + 1;
    end;
  end;
  if q.read_valid then
    incoming[incoming_count].data := q.read_data.low;
    incoming[incoming_count].egress := q.read_egress;
    incoming[incoming_count].class := q.read_class;
    incoming_count := incoming_count + 1;
    incoming[incoming_count].data := q.read_data.high;
    incoming[incoming_count].egress := q.read_egress;
    incoming[incoming_count].class := q.read_class;
    incoming_count := incoming_count + 1;
  end;
  if !q.xi_valid | taken then
    if incoming_count > 0 then
      r.xi_valid := true;
      r.xi := incoming[0];
      for k: 0..READ_BUFFER_BEATS do
        if k + 1 < incoming_count then
          incoming[k] := incoming[k + 1];
        end;
      end;
      incoming_count := incoming_count - 1;
    else
      r.xi_valid := false;
      undefine r.xi;
    end;
  end;
  if incoming_count > READ_BUFFER_BEATS then
    error "read buffer overflows";
  end;
  r.buffer_count := incoming_count;
  undefine r.buffer;
  for k: 0..READ_BUFFER_BEATS-1 do
    if k < incoming_count then
      r.buffer[k] := incoming[k];
    end;
  end;

  -- Issue an SRAM read in a read cycle
  read_now := q.phase_read & q.run_valid & q.run_word < WORDS
              & (FAULT = 4 | q.written[q.run_slot] > q.run_word)
              & (FAULT = 3 | q.buffer_count + 2 <= READ_BUFFER_BEATS);
  last_read := false;
  freed_read := false;
  if read_now then
    r.read_valid := true;
    r.read_data := q.memory[q.run_slot][q.run_word];
    if isundefined(r.read_data.low.beat) | isundefined(r.read_data.high.beat) then
      error "read of a word not yet written";
    end;
    if r.read_data.low.slot != q.run_slot
       | r.read_data.low.beat != 2 * q.run_word
       | r.read_data.high.beat != 2 * q.run_word + 1 then
      error "read returns the wrong word";
    end;
    r.read_egress := q.run_egress;
    r.read_class := q.run_class;
    r.run_word := q.run_word + 1;
    if q.run_word + 1 = WORDS then
      last_read := true;
      freed_read := true;
      freed_slot := q.run_slot;
    end;
  else
    r.read_valid := false;
    undefine r.read_data;
    undefine r.read_egress;
    undefine r.read_class;
  end;

  -- Start the pending flit after the last read is issued or when idle
  r.pend_started := false;
  if last_read | !q.run_valid then
    if q.pending_valid then
      r.run_valid := true;
      r.run_slot := q.pending;
      r.run_word := 0;
      r.run_egress := q.slot_egress[q.pending];
      r.run_class := q.slot_class[q.pending];
      r.pending_valid := false;
      undefine r.pending;
      r.pend_started := true;
    elsif last_read then
      r.run_valid := false;
      undefine r.run_slot;
      undefine r.run_word;
      undefine r.run_egress;
      undefine r.run_class;
    end;
  end;

  -- Process the matcher's accept
  if accept_valid then
    if q.pending_valid then
      error "accept while a flit is pending";
    end;
    c := pick_class(accept_egress, false);
    if c = CLASSES then
      error "accept finds no eligible head";
    end;
    s := q.voq_head[accept_egress][c];
    check_order(s);
    dequeue_head(r, accept_egress, c);
    r.pending_valid := true;
    r.pending := s;
    e := accept_egress;
    if egress[e].next_valid & isundefined(egress[e].next.slot) then
      egress[e].next.slot := s;
    elsif egress[e].current_valid & isundefined(egress[e].current.slot) then
      egress[e].current.slot := s;
    else
      error "accept without its connection";
    end;
  end;

  -- Discard a fully received head for a disabled egress
  discard_now := false;
  if (FAULT = 1 | !accept_valid) & !q.discard_last then
    for x: egress_t do
      if !discard_now & !egress_enable[x] then
        discard_class := pick_class(x, true);
        if discard_class != CLASSES then
          discard_now := true;
          discard_e := x;
        end;
      end;
    end;
  end;
  r.discard_last := discard_now;
  if discard_now then
    discard_class := pick_class(discard_e, true);
    discard_slot := q.voq_head[discard_e][discard_class];
    dequeue_head(r, discard_e, discard_class);
    r.discard_event := 2;
    r.discard_egress := discard_e;
    discard_uncounted[discard_e] := discard_uncounted[discard_e] + 1;
  else
    r.discard_event := (q.discard_event > 0) ? q.discard_event - 1 : 0;
    if r.discard_event = 0 then
      undefine r.discard_egress;
    end;
  end;

  -- Write the staged word in a write cycle and link word 0
  link_now := false;
  if !q.phase_read & q.stage_valid then
    s := q.stage_slot;
    if q.written[s] != q.stage_word then
      error "words of a flit written out of order";
    end;
    r.memory[s][q.stage_word] := q.stage_data;
    r.written[s] := q.stage_word + 1;
    r.stage_valid := false;
    undefine r.stage_slot;
    undefine r.stage_word;
    undefine r.stage_data;
    undefine r.stage_egress;
    undefine r.stage_class;
    if q.stage_word = 0 then
      link_now := true;
      e := q.stage_egress;
      c := q.stage_class;
      r.slot_egress[s] := e;
      r.slot_class[s] := c;
      if c = COMPLETION then
        r.slot_record[s] := q.enqueued[e];
      end;
      if c = POSTED & e = 1 then
        r.enqueued[e] := (q.enqueued[e] + 1) % COUNT_RANGE;
      end;
      if q.voq_valid[e][c] then
        if FAULT != 8 & !r.voq_valid[e][c] then
          r.voq_valid[e][c] := true;
          r.voq_head[e][c] := s;
        else
          r.slot_next[q.voq_tail[e][c]] := s;
        end;
        r.voq_tail[e][c] := s;
      else
        r.voq_valid[e][c] := true;
        r.voq_head[e][c] := s;
        r.voq_tail[e][c] := s;
      end;
    end;
  end;

  -- Pair beats into the staging register
  if q.transport.valid then
    if q.transport.beat % 2 = 0 then
      r.pair_valid := true;
      r.pair_data.slot := q.transport.slot;
      r.pair_data.beat := q.transport.beat;
      if q.transport.beat = 0 then
        r.pair_egress := q.transport.egress;
        r.pair_class := q.transport.class;
      else
        undefine r.pair_egress;
        undefine r.pair_class;
      end;
    else
      if !q.pair_valid then
        error "odd beat without its even beat";
      end;
      if r.stage_valid then
        error "write staging overwritten";
      end;
      r.stage_valid := true;
      r.stage_slot := q.pair_data.slot;
      r.stage_word := q.pair_data.beat / 2;
      r.stage_data.low := q.pair_data;
      r.stage_data.high.slot := q.transport.slot;
      r.stage_data.high.beat := q.transport.beat;
      if q.pair_data.beat = 0 then
        r.stage_egress := q.pair_egress;
        r.stage_class := q.pair_class;
      else
        undefine r.stage_egress;
        undefine r.stage_class;
      end;
      r.pair_valid := false;
      undefine r.pair_data;
      undefine r.pair_egress;
      undefine r.pair_class;
    end;
  end;

  -- Shift the input register into the transport register
  r.transport := q.input;

  -- Sample the pins and take a slot at beat 0
  open_after := q.receive_open;
  if beat_in then
    if start then
      if q.receive_open then
        error "sender starts a flit inside a flit";
      end;
      if q.free_count = 0 then
        error "flit arrives with no free slot";
      end;
      s := q.free_list[0];
      for k: position_t do
        if k + 1 < q.free_count then
          r.free_list[k] := q.free_list[k + 1];
        else
          undefine r.free_list[k];
        end;
      end;
      r.free_count := q.free_count - 1;
      for x: slot_t do
        if in_free_list(x) = 0 & x != s then
          r.older[x][s] := true;
        end;
      end;
      r.receive_open := true;
      r.receive_beat := 1;
      r.receive_slot := s;
      r.input.valid := true;
      r.input.beat := 0;
      r.input.slot := s;
      r.input.egress := start_egress;
      r.input.class := start_class;
      open_after := true;
    else
      if !q.receive_open then
        error "beat outside a flit";
      end;
      r.input.valid := true;
      r.input.beat := q.receive_beat;
      r.input.slot := q.receive_slot;
      undefine r.input.egress;
      undefine r.input.class;
      if q.receive_beat = BEATS - 1 then
        r.receive_open := false;
        undefine r.receive_beat;
        undefine r.receive_slot;
        open_after := false;
      else
        r.receive_beat := q.receive_beat + 1;
      end;
    end;
  else
    undefine r.input;
    r.input.valid := false;
  end;

  -- Return slots to the free list, up to two in one cycle
  if freed_read then
    release_slot(r, freed_slot);
  end;
  if discard_now then
    release_slot(r, discard_slot);
  end;

  -- Port state and credits
  if FAULT = 7 then
    r.up := ingress_enable | q.up & (q.receive_open | beat_in);
  else
    r.up := ingress_enable | q.up & open_after;
  end;
  -- Return no credit at the edge where ing_up falls, so that ing_credit is
  -- never high while ing_up is low.
  r.credit := q.up & r.up & q.outstanding < CREDIT_LIMIT
              & (FAULT = 2 | q.outstanding < q.free_count);
  if q.up & r.up then
    r.outstanding := q.outstanding + (r.credit ? 1 : 0) - (start ? 1 : 0);
  else
    r.outstanding := 0;
  end;

  -- Matcher status registers
  for x: egress_t do
    r.request[x] := egress_enable[x]
                    & exists k: class_t do head_eligible(x, k) end;
  end;
  -- Count every beat that the read engine has still to load, whichever flit
  -- it belongs to, and take no part while the input register of the
  -- crossbar waits.
  left := q.buffer_count + (q.read_valid ? 2 : 0);
  if q.run_valid then
    left := left + 2 * (WORDS - q.run_word);
  end;
  r.can_match := !q.pending_valid & !(q.xi_valid & !taken)
                 & left <= NEAR_END_BEATS;
  r.phase_read := !q.phase_read;

  -- Sender
  if start then
    if !ingress_enable & sender_up_before then
      starts_while_disabled := starts_while_disabled + 1;
    end;
  end;
  if ingress_enable then
    starts_while_disabled := 0;
  end;
  if q.up then
    sender_credits := sender_credits + (q.credit ? 1 : 0) - (start ? 1 : 0);
  else
    sender_credits := 0;
  end;
  sender_up_before := q.up;
  if beat_in then
    if start then
      sender_in_flit := true;
      sender_beat := 1;
    elsif sender_beat = BEATS - 1 then
      sender_in_flit := false;
      undefine sender_beat;
    else
      sender_beat := sender_beat + 1;
    end;
  end;

  -- Count discard events on a configuration clock edge
  if config_edge then
    for x: egress_t do
      counted := 0;
      if q.discard_event > 0 & q.discard_egress = x then
        if discard_sampled then
          error "discard event counted twice";
        end;
        counted := counted + 1;
      end;
      if other_discard_event > 0 & x = 1 then
        if other_discard_sampled then
          error "discard event counted twice";
        end;
        counted := counted + 1;
      end;
      if FAULT = 5 & counted = 2 then
        counted := 1;
      end;
      if counted > discard_uncounted[x] then
        error "discard counter runs ahead";
      end;
      discard_uncounted[x] := discard_uncounted[x] - counted;
    end;
    discard_sampled := q.discard_event > 0;
    other_discard_sampled := other_discard_event > 0;
  end;
  if q.discard_event = 1 | discard_now then
    if q.discard_event = 1 & !discard_sampled & !config_edge then
      error "discard event never counted";
    end;
    discard_sampled := false;
  end;
  if other_discard_event = 1 | other & discard_now & discard_e = 1 then
    if other_discard_event = 1 & !other_discard_sampled & !config_edge then
      error "discard event never counted";
    end;
    other_discard_sampled := false;
  end;
  if other & discard_now & discard_e = 1 then
    other_discard_event := 2;
    discard_uncounted[1] := discard_uncounted[1] + 1;
  elsif other_discard_event > 0 then
    other_discard_event := other_discard_event - 1;
  end;

  -- Matcher and crossbar connections for the next cycle
  if accept != 0 then
    e := accept - 1;
    accept_valid := true;
    accept_egress := e;
  else
    accept_valid := false;
    undefine accept_egress;
  end;
  pend_ingress := pend_ingress & !q.pend_started | accept != 0;
  for x: egress_t do
    if accept = x + 1 then
      if egress[x].next_valid then
        error "connection to an egress with one pending";
      end;
      if egress[x].current_valid then
        egress[x].next_valid := true;
        egress[x].next.left := BEATS;
        undefine egress[x].next.slot;
      else
        egress[x].current_valid := true;
        egress[x].current.left := BEATS;
        undefine egress[x].current.slot;
      end;
    end;
  end;
  egress[0].hold := hold_next;

  -- Register writes
  switch write
  case 1:
    ingress_enable := !ingress_enable;
  case 2:
    egress_enable[1] := !egress_enable[1];
  end;
  config_edge := !config_edge;
  end;

  -- Keep the posted counts relative to the dequeue count. The completion
  -- rule compares differences only, and the message model checks the wrap.
  shift := r.dequeued[1];
  r.enqueued[1] := (r.enqueued[1] + COUNT_RANGE - shift) % COUNT_RANGE;
  r.dequeued[1] := 0;
  for x: slot_t do
    if !isundefined(r.slot_record[x]) then
      r.slot_record[x] := (r.slot_record[x] + COUNT_RANGE - shift) % COUNT_RANGE;
    end;
  end;

  -- Count a stall when nothing but the phase changes and nothing outside
  -- holds the port up
  waiting := sender_in_flit | egress[0].hold | beat_in | write != 0;
  unchanged := r;
  unchanged.phase_read := ingress.phase_read;
  ingress := r;
  if drained() | waiting | unchanged != q_before then
    stall_cycles := 0;
  elsif stall_cycles <= STALL_LIMIT then
    stall_cycles := stall_cycles + 1;
  end;
end;
end;

-- Properties

invariant "slot owned once"
  forall s: slot_t do
    in_free_list(s)
    + in_voq(s)
    + ((ingress.pending_valid & ingress.pending = s) ? 1 : 0)
    + ((ingress.run_valid & ingress.run_slot = s) ? 1 : 0)
    + ((in_pipeline(s) & ingress.written[s] = 0) ? 1 : 0)
    = 1
  end;

invariant "free count matches free list"
  ingress.free_count = free_list_length();

invariant "credits within free slots"
  (ingress.up -> ingress.outstanding <= ingress.free_count)
  & (ingress.credit -> ingress.up);

invariant "port falls at a flit boundary"
  starts_while_disabled <= 2;

invariant "discards counted once"
  forall x: egress_t do
    discard_uncounted[x]
    = ((ingress.discard_event > 0 & ingress.discard_egress = x & !discard_sampled)
       ? 1 : 0)
      + ((other_discard_event > 0 & x = 1 & !other_discard_sampled) ? 1 : 0)
  end;

invariant "progress while flits are held"
  stall_cycles <= STALL_LIMIT;
