-- Raisin-VOQ message model

const
  INGRESS_PORTS: 2;
  EGRESS_PORTS: 2;
  CLASSES: 3;
  SLOTS: 2;

  -- Cut the 7-bit posted counts to 2 bits, so that half their range equals
  -- the slot count. Full size has twice that margin (64 against 32).
  COUNT_RANGE: 4;
  COUNT_HALF: 2;

  FLIT_CHANNEL_DEPTH: 1;
  GRANT_CHANNEL_DEPTH: 1;

  POSTED: 0;
  NON_POSTED: 1;
  COMPLETION: 2;

  -- Broken variants for the fault runs: 1 compares counts for equality,
  -- 2 lets an egress enable overtake an accept, 3 discards a pending flit,
  -- 4 returns credits against the limit alone, 5 discards heads in any
  -- class order.
  FAULT: 0;

type
  ingress_t: 0..INGRESS_PORTS-1;
  egress_t: 0..EGRESS_PORTS-1;
  class_t: 0..CLASSES-1;
  slot_t: scalarset(SLOTS);
  position_t: 0..SLOTS-1;
  slot_count_t: 0..SLOTS;
  count_t: 0..COUNT_RANGE-1;
  part_t: enum { HEAD, TAIL };

  flit_kind_t: enum { FLIT_HEAD, FLIT_TAIL };
  flit_message_t: record
    kind: flit_kind_t;
    egress: egress_t;
    class: class_t;
  end;
  flit_channel_t: record
    count: 0..FLIT_CHANNEL_DEPTH;
    entry: array [0..FLIT_CHANNEL_DEPTH-1] of flit_message_t;
  end;

  credit_kind_t: enum { CREDIT, PORT_UP, PORT_DOWN };

  grant_channel_t: record
    count: 0..GRANT_CHANNEL_DEPTH;
    egress: array [0..GRANT_CHANNEL_DEPTH-1] of egress_t;
  end;

  owner_t: enum { FREE, QUEUED, PENDING, RUNNING };
  slot_state_t: record
    owner: owner_t;
    received: boolean;
    egress: egress_t;
    class: class_t;
    record_count: count_t;
    data: array [part_t] of part_t;
    left: boolean;
  end;

  voq_t: record
    count: slot_count_t;
    entry: array [position_t] of slot_t;
  end;

  ingress_state_t: record
    up: boolean;
    outstanding: slot_count_t;
    receiving_valid: boolean;
    receiving: slot_t;
    slot: array [slot_t] of slot_state_t;
    voq: array [egress_t] of array [class_t] of voq_t;
    enqueued: array [egress_t] of count_t;
    dequeued: array [egress_t] of count_t;
    class_pointer: array [egress_t] of class_t;
    egress_on: array [egress_t] of boolean;
    pending_valid: boolean;
    pending: slot_t;
    running_valid: boolean;
    running: slot_t;
    next_part: part_t;
    xi_valid: boolean;
    xi_part: part_t;
    xi_slot: slot_t;
    xi_egress: egress_t;
    older: array [slot_t] of array [slot_t] of boolean;
  end;

  sender_state_t: record
    up_seen: boolean;
    credits: slot_count_t;
    in_flit: boolean;
  end;

  egress_state_t: record
    current_valid: boolean;
    current: ingress_t;
    head_moved: boolean;
    next_valid: boolean;
    next: ingress_t;
    paused: boolean;
  end;

var
  sender: array [ingress_t] of sender_state_t;
  flit_channel: array [ingress_t] of flit_channel_t;
  grant_channel: array [ingress_t] of grant_channel_t;
  ingress: array [ingress_t] of ingress_state_t;
  egress: array [egress_t] of egress_state_t;
  ingress_enable: array [ingress_t] of boolean;
  egress_enable: array [egress_t] of boolean;
  credit_limit: array [ingress_t] of 1..SLOTS;
  matcher_pending: array [ingress_t] of boolean;
  matcher_egress_on: array [egress_t] of boolean;

-- Completion rule

function eligible(i: ingress_t; s: slot_t): boolean;
var
  difference: 0..COUNT_RANGE-1;
begin
  if ingress[i].slot[s].class != COMPLETION then
    return true;
  end;
  difference := (ingress[i].dequeued[ingress[i].slot[s].egress] + COUNT_RANGE
                 - ingress[i].slot[s].record_count) % COUNT_RANGE;
  if FAULT = 1 then
    return difference = 0;
  end;
  return difference < COUNT_HALF;
end;

function head_eligible(i: ingress_t; e: egress_t; c: class_t): boolean;
begin
  return ingress[i].voq[e][c].count > 0
         & eligible(i, ingress[i].voq[e][c].entry[0]);
end;

function requests(i: ingress_t; e: egress_t): boolean;
begin
  return ingress[i].egress_on[e]
         & exists c: class_t do head_eligible(i, e, c) end;
end;

-- Pick a class round robin from the pointer on, among eligible heads that
-- are also fully received when full is set. Returns CLASSES when none fits.
function pick_class(i: ingress_t; e: egress_t; full: boolean): 0..CLASSES;
var
  c: class_t;
begin
  for step: 0..CLASSES-1 do
    c := (ingress[i].class_pointer[e] + step) % CLASSES;
    if head_eligible(i, e, c) then
      if !full | ingress[i].slot[ingress[i].voq[e][c].entry[0]].received then
        return c;
      end;
    end;
  end;
  return CLASSES;
end;

function free_slots(i: ingress_t): slot_count_t;
var
  n: slot_count_t;
begin
  n := 0;
  for s: slot_t do
    if ingress[i].slot[s].owner = FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

function heads_in_flight(i: ingress_t): 0..FLIT_CHANNEL_DEPTH;
var
  n: 0..FLIT_CHANNEL_DEPTH;
begin
  n := 0;
  for k: 0..FLIT_CHANNEL_DEPTH-1 do
    if k < flit_channel[i].count then
      if flit_channel[i].entry[k].kind = FLIT_HEAD then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function ingress_can_match(i: ingress_t): boolean;
begin
  return !matcher_pending[i]
         & (!ingress[i].running_valid
            | (ingress[i].next_part = TAIL & !ingress[i].xi_valid));
end;

function egress_can_match(e: egress_t): boolean;
begin
  return matcher_egress_on[e]
         & !egress[e].paused
         & !egress[e].next_valid
         & (!egress[e].current_valid
            | egress[e].head_moved);
end;

function drained(): boolean;
begin
  return forall i: ingress_t do
           !sender[i].in_flit
           & flit_channel[i].count = 0
           & !ingress[i].receiving_valid
           & !ingress[i].xi_valid
           & (forall s: slot_t do ingress[i].slot[s].owner = FREE end)
         end
         & forall e: egress_t do
             !egress[e].current_valid
           end;
end;

-- Guards of the rules that make progress without the environment

function can_end_flit(i: ingress_t): boolean;
begin
  return sender[i].in_flit & flit_channel[i].count < FLIT_CHANNEL_DEPTH;
end;

function can_return_credit(i: ingress_t): boolean;
begin
  return i = 0 & ingress[i].up
         & ingress[i].outstanding < credit_limit[i]
         & (FAULT = 4 | ingress[i].outstanding < free_slots(i));
end;

-- The port rises only after every flit head sent before it fell has
-- arrived, which the one-cycle view of ing_up at the sender guarantees in
-- the block.
function can_raise_port(i: ingress_t): boolean;
begin
  return i = 0 & ingress_enable[i] & !ingress[i].up
         & heads_in_flight(i) = 0;
end;

function can_drop_port(i: ingress_t): boolean;
begin
  return i = 0 & !ingress_enable[i] & ingress[i].up
         & !ingress[i].receiving_valid;
end;

function can_discard(i: ingress_t; e: egress_t): boolean;
begin
  if FAULT = 5 then
    return !ingress[i].egress_on[e]
           & exists c: class_t do
               ingress[i].voq[e][c].count > 0
               & ingress[i].slot[ingress[i].voq[e][c].entry[0]].received
             end;
  end;
  return !ingress[i].egress_on[e] & pick_class(i, e, true) != CLASSES;
end;

function can_start_pending(i: ingress_t): boolean;
begin
  return ingress[i].pending_valid & !ingress[i].running_valid;
end;

function can_read(i: ingress_t): boolean;
begin
  return ingress[i].running_valid & !ingress[i].xi_valid
         & (ingress[i].next_part = HEAD
            | ingress[i].slot[ingress[i].running].received);
end;

function can_connect(i: ingress_t; e: egress_t): boolean;
begin
  return ingress_can_match(i) & egress_can_match(e) & requests(i, e)
         & grant_channel[i].count < GRANT_CHANNEL_DEPTH;
end;

function can_move(e: egress_t): boolean;
begin
  return egress[e].current_valid & !egress[e].paused
         & ingress[egress[e].current].xi_valid
         & ingress[egress[e].current].xi_egress = e;
end;

-- A paused egress counts as progress, because no egress stays paused.
function progress_possible(): boolean;
begin
  return exists i: ingress_t do
           can_end_flit(i) | flit_channel[i].count > 0 | grant_channel[i].count > 0
           | can_read(i)
           | exists e: egress_t do can_discard(i, e) | can_connect(i, e) end
         end
         | exists e: egress_t do can_move(e) | egress[e].paused end;
end;

-- Channel and slot helpers

-- Credits and ing_up reach the sender at once, as ing_credit and ing_up do
-- one cycle later in the block.
procedure send_to_sender(i: ingress_t; kind: credit_kind_t);
begin
  switch kind
  case CREDIT:
    if !sender[i].up_seen then
      error "credit while the port is down";
    end;
    if sender[i].credits = SLOTS then
      error "sender holds more credits than slots";
    end;
    sender[i].credits := sender[i].credits + 1;
  case PORT_UP:
    if sender[i].up_seen then
      error "port up twice";
    end;
    sender[i].up_seen := true;
    sender[i].credits := 0;
  case PORT_DOWN:
    if !sender[i].up_seen then
      error "port down twice";
    end;
    sender[i].up_seen := false;
    sender[i].credits := 0;
  end;
end;

procedure push_accept(i: ingress_t; e: egress_t);
begin
  assert grant_channel[i].count < GRANT_CHANNEL_DEPTH "grant channel overflow";
  grant_channel[i].egress[grant_channel[i].count] := e;
  grant_channel[i].count := grant_channel[i].count + 1;
end;

procedure clear_slot(i: ingress_t; s: slot_t);
begin
  ingress[i].slot[s].owner := FREE;
  undefine ingress[i].slot[s].received;
  undefine ingress[i].slot[s].egress;
  undefine ingress[i].slot[s].class;
  undefine ingress[i].slot[s].record_count;
  undefine ingress[i].slot[s].data;
  undefine ingress[i].slot[s].left;
  for x: slot_t do
    ingress[i].older[s][x] := false;
    ingress[i].older[x][s] := false;
  end;
end;

-- Take the head of VOQ (e, c) off its list and count a posted flit.
procedure dequeue_head(i: ingress_t; e: egress_t; c: class_t; var s: slot_t);
begin
  s := ingress[i].voq[e][c].entry[0];
  for k: 0..SLOTS-2 do
    if k + 1 < ingress[i].voq[e][c].count then
      ingress[i].voq[e][c].entry[k] := ingress[i].voq[e][c].entry[k + 1];
    end;
  end;
  ingress[i].voq[e][c].count := ingress[i].voq[e][c].count - 1;
  undefine ingress[i].voq[e][c].entry[ingress[i].voq[e][c].count];
  if c = POSTED & i = 0 & e = 1 then
    ingress[i].dequeued[e] := (ingress[i].dequeued[e] + 1) % COUNT_RANGE;
  end;
  ingress[i].class_pointer[e] := (c + 1) % CLASSES;
end;

procedure store_head(i: ingress_t; e: egress_t; c: class_t);
var
  s: slot_t;
  found: boolean;
begin
  found := false;
  for x: slot_t do
    if !found & ingress[i].slot[x].owner = FREE then
      s := x;
      found := true;
    end;
  end;
  if !found then
    error "flit arrives with no free slot";
  end;

  for x: slot_t do
    if ingress[i].slot[x].owner != FREE then
      ingress[i].older[x][s] := true;
    end;
  end;
  ingress[i].slot[s].owner := QUEUED;
  ingress[i].slot[s].received := false;
  ingress[i].slot[s].egress := e;
  ingress[i].slot[s].class := c;
  ingress[i].slot[s].data[HEAD] := HEAD;
  ingress[i].slot[s].left := false;
  if c = COMPLETION then
    ingress[i].slot[s].record_count := ingress[i].enqueued[e];
  end;
  if c = POSTED & i = 0 & e = 1 then
    ingress[i].enqueued[e] := (ingress[i].enqueued[e] + 1) % COUNT_RANGE;
  end;
  ingress[i].voq[e][c].entry[ingress[i].voq[e][c].count] := s;
  ingress[i].voq[e][c].count := ingress[i].voq[e][c].count + 1;
  ingress[i].receiving_valid := true;
  ingress[i].receiving := s;
end;

-- Check that no earlier flit that must leave first is still held.
procedure check_order(i: ingress_t; s: slot_t);
begin
  for x: slot_t do
    if x != s & ingress[i].slot[x].owner != FREE then
      if ingress[i].older[x][s] & !ingress[i].slot[x].left
         & ingress[i].slot[x].egress = ingress[i].slot[s].egress then
        if ingress[i].slot[x].class = ingress[i].slot[s].class then
          error "flits of one ingress, egress and class leave out of order";
        end;
        if ingress[i].slot[x].class = POSTED
           & ingress[i].slot[s].class = COMPLETION then
          error "completion leaves ahead of an earlier posted flit";
        end;
      end;
    end;
  end;
end;

-- Apply at once what the ingress manager does without waiting for a
-- message: it drops and raises ing_up, returns credits and starts its
-- pending flit.
procedure settle();
var
  shift: count_t;
begin
  if can_drop_port(0) then
    ingress[0].up := false;
    ingress[0].outstanding := 0;
    send_to_sender(0, PORT_DOWN);
  end;
  if can_raise_port(0) then
    ingress[0].up := true;
    ingress[0].outstanding := 0;
    send_to_sender(0, PORT_UP);
  end;
  while can_return_credit(0) do
    ingress[0].outstanding := ingress[0].outstanding + 1;
    send_to_sender(0, CREDIT);
  end;
  for i: ingress_t do
    if can_start_pending(i) then
      ingress[i].running_valid := true;
      ingress[i].running := ingress[i].pending;
      ingress[i].slot[ingress[i].pending].owner := RUNNING;
      ingress[i].next_part := HEAD;
      ingress[i].pending_valid := false;
      undefine ingress[i].pending;
      matcher_pending[i] := false;
    end;
  end;

  -- Keep the posted counts relative to the dequeue count. The completion
  -- rule compares differences modulo the range only, so this covers every
  -- count value at once.
  shift := ingress[0].dequeued[1];
  ingress[0].enqueued[1] := (ingress[0].enqueued[1] + COUNT_RANGE - shift)
                            % COUNT_RANGE;
  ingress[0].dequeued[1] := 0;
  for s: slot_t do
    if ingress[0].slot[s].owner != FREE then
      if ingress[0].slot[s].class = COMPLETION then
        ingress[0].slot[s].record_count :=
          (ingress[0].slot[s].record_count + COUNT_RANGE - shift) % COUNT_RANGE;
      end;
    end;
  end;
end;

startstate "reset"
begin
  for i: ingress_t do
    sender[i].up_seen := false;
    sender[i].credits := 0;
    sender[i].in_flit := false;
    flit_channel[i].count := 0;
    undefine flit_channel[i].entry;
    grant_channel[i].count := 0;
    undefine grant_channel[i].egress;

    ingress[i].up := false;
    ingress[i].outstanding := 0;
    ingress[i].receiving_valid := false;
    undefine ingress[i].receiving;
    for s: slot_t do
      clear_slot(i, s);
    end;
    for e: egress_t do
      for c: class_t do
        ingress[i].voq[e][c].count := 0;
        undefine ingress[i].voq[e][c].entry;
      end;
      -- Keep posted counts only where completions travel.
      if i = 0 & e = 1 then
        ingress[i].enqueued[e] := 0;
        ingress[i].dequeued[e] := 0;
      else
        undefine ingress[i].enqueued[e];
        undefine ingress[i].dequeued[e];
      end;
      -- Start the pointers of queues that only see posted flits where their
      -- first accept leaves them.
      ingress[i].class_pointer[e] := (i = 0 & e = 1) ? 0 : 1;
      ingress[i].egress_on[e] := false;
    end;
    ingress[i].pending_valid := false;
    undefine ingress[i].pending;
    ingress[i].running_valid := false;
    undefine ingress[i].running;
    undefine ingress[i].next_part;
    ingress[i].xi_valid := false;
    undefine ingress[i].xi_part;
    undefine ingress[i].xi_slot;
    undefine ingress[i].xi_egress;

    ingress_enable[i] := i = 1;
    ingress[i].up := i = 1;
    credit_limit[i] := SLOTS;
    matcher_pending[i] := false;
  end;
  for e: egress_t do
    egress[e].current_valid := false;
    undefine egress[e].current;
    egress[e].head_moved := false;
    egress[e].next_valid := false;
    undefine egress[e].next;
    egress[e].paused := false;
    egress_enable[e] := false;
    matcher_egress_on[e] := false;
  end;
  settle();
end;

-- Register writes and downstream

-- Only ingress 0 and egress 1 are switched off and on again, only ingress 0
-- gets new credit limits and only egress 0 is paused. Egress 0 is enabled
-- once after reset. Ingress 1 has no credit loop and is always up.
ruleset i: ingress_t do
  rule "write ingress enable"
    i = 0
  ==>
  begin
    ingress_enable[i] := !ingress_enable[i];
    settle();
  end;

  ruleset limit: 1..SLOTS do
    rule "write credit limit"
      i = 0 & credit_limit[i] != limit
    ==>
    begin
      credit_limit[i] := limit;
      settle();
    end;
  end;
end;

ruleset e: egress_t do
  -- The matcher and every ingress port see the write together, after the
  -- accepts that the matcher issued before it.
  rule "write egress enable"
    (e = 1 | !egress_enable[e])
    & (FAULT = 2 | forall i: ingress_t do grant_channel[i].count = 0 end)
  ==>
  begin
    egress_enable[e] := !egress_enable[e];
    matcher_egress_on[e] := egress_enable[e];
    for i: ingress_t do
      ingress[i].egress_on[e] := egress_enable[e];
    end;
    settle();
  end;

  -- A pause matters only while a connection is open, because the matcher
  -- may leave an idle egress unmatched anyway.
  rule "pause egress"
    e = 0 & !egress[e].paused & egress[e].current_valid
  ==>
  begin
    egress[e].paused := true;
    settle();
  end;

  rule "resume egress"
    egress[e].paused
  ==>
  begin
    egress[e].paused := false;
    settle();
  end;
end;

-- Sender

ruleset i: ingress_t do
  -- Non-posted flits and completions go from ingress 0 to egress 1 alone.
  ruleset e: egress_t; c: class_t do
    rule "sender starts flit"
      i = 0 & (c = POSTED | e = 1)
      & sender[i].up_seen & sender[i].credits > 0 & !sender[i].in_flit
      & flit_channel[i].count < FLIT_CHANNEL_DEPTH
    ==>
    begin
      sender[i].credits := sender[i].credits - 1;
      sender[i].in_flit := true;
      flit_channel[i].entry[flit_channel[i].count].kind := FLIT_HEAD;
      flit_channel[i].entry[flit_channel[i].count].egress := e;
      flit_channel[i].entry[flit_channel[i].count].class := c;
      flit_channel[i].count := flit_channel[i].count + 1;
      settle();
    end;
  end;

  rule "sender ends flit"
    can_end_flit(i)
  ==>
  begin
    sender[i].in_flit := false;
    flit_channel[i].entry[flit_channel[i].count].kind := FLIT_TAIL;
    undefine flit_channel[i].entry[flit_channel[i].count].egress;
    undefine flit_channel[i].entry[flit_channel[i].count].class;
    flit_channel[i].count := flit_channel[i].count + 1;
    settle();
  end;
end;

-- Ingress manager

-- Ingress 1 holds one flit at a time and takes whole posted flits for
-- egress 0.
rule "ingress 1 takes flit"
  free_slots(1) = SLOTS
==>
begin
  store_head(1, 0, POSTED);
  ingress[1].slot[ingress[1].receiving].data[TAIL] := TAIL;
  ingress[1].slot[ingress[1].receiving].received := true;
  ingress[1].receiving_valid := false;
  undefine ingress[1].receiving;
  settle();
end;

ruleset i: ingress_t do
  rule "ingress takes flit message"
    flit_channel[i].count > 0
  ==>
  var
    message: flit_message_t;
    s: slot_t;
  begin
    message := flit_channel[i].entry[0];
    for k: 0..FLIT_CHANNEL_DEPTH-1 do
      if k + 1 < flit_channel[i].count then
        flit_channel[i].entry[k] := flit_channel[i].entry[k + 1];
      end;
    end;
    flit_channel[i].count := flit_channel[i].count - 1;
    undefine flit_channel[i].entry[flit_channel[i].count];

    switch message.kind
    case FLIT_HEAD:
      if ingress[i].receiving_valid then
        error "flit head while a flit is open";
      end;
      if ingress[i].up then
        if ingress[i].outstanding = 0 then
          error "flit head with no credit outstanding";
        end;
        ingress[i].outstanding := ingress[i].outstanding - 1;
      end;
      store_head(i, message.egress, message.class);
    case FLIT_TAIL:
      if !ingress[i].receiving_valid then
        error "flit tail with no open flit";
      end;
      s := ingress[i].receiving;
      ingress[i].slot[s].data[TAIL] := TAIL;
      ingress[i].slot[s].received := true;
      ingress[i].receiving_valid := false;
      undefine ingress[i].receiving;
    end;
    settle();
  end;

  rule "ingress takes accept"
    grant_channel[i].count > 0
  ==>
  var
    e: egress_t;
    c: 0..CLASSES;
    s: slot_t;
  begin
    e := grant_channel[i].egress[0];
    for k: 0..GRANT_CHANNEL_DEPTH-1 do
      if k + 1 < grant_channel[i].count then
        grant_channel[i].egress[k] := grant_channel[i].egress[k + 1];
      end;
    end;
    grant_channel[i].count := grant_channel[i].count - 1;
    undefine grant_channel[i].egress[grant_channel[i].count];

    if ingress[i].pending_valid then
      error "accept while a flit is pending";
    end;
    c := pick_class(i, e, false);
    if c = CLASSES then
      error "accept finds no eligible head";
    end;
    dequeue_head(i, e, c, s);
    ingress[i].slot[s].owner := PENDING;
    ingress[i].pending_valid := true;
    ingress[i].pending := s;
    settle();
  end;

  ruleset e: egress_t do
    rule "ingress discards head"
      FAULT != 5 & can_discard(i, e)
    ==>
    var
      s: slot_t;
    begin
      dequeue_head(i, e, pick_class(i, e, true), s);
      clear_slot(i, s);
      settle();
    end;

    ruleset c: class_t do
      rule "ingress discards a head in any order"
        FAULT = 5 & !ingress[i].egress_on[e] & ingress[i].voq[e][c].count > 0
        & ingress[i].slot[ingress[i].voq[e][c].entry[0]].received
      ==>
      var
        s: slot_t;
      begin
        dequeue_head(i, e, c, s);
        clear_slot(i, s);
        settle();
      end;
    end;

    rule "ingress discards pending flit"
      FAULT = 3 & !ingress[i].egress_on[e] & ingress[i].pending_valid
      & ingress[i].slot[ingress[i].pending].egress = e
      & ingress[i].slot[ingress[i].pending].received
    ==>
    begin
      clear_slot(i, ingress[i].pending);
      ingress[i].pending_valid := false;
      undefine ingress[i].pending;
      settle();
    end;
  end;

  rule "ingress reads part"
    can_read(i)
  ==>
  var
    s: slot_t;
  begin
    s := ingress[i].running;
    if isundefined(ingress[i].slot[s].data[ingress[i].next_part]) then
      error "read of a word not yet written";
    end;
    if ingress[i].slot[s].data[ingress[i].next_part] != ingress[i].next_part then
      error "read returns the wrong word";
    end;
    ingress[i].xi_valid := true;
    ingress[i].xi_part := ingress[i].next_part;
    ingress[i].xi_slot := s;
    ingress[i].xi_egress := ingress[i].slot[s].egress;
    if ingress[i].next_part = TAIL then
      clear_slot(i, s);
      ingress[i].running_valid := false;
      undefine ingress[i].running;
      undefine ingress[i].next_part;
    else
      ingress[i].next_part := TAIL;
    end;
    settle();
  end;
end;

-- Matcher

ruleset i: ingress_t; e: egress_t do
  rule "matcher connects"
    can_connect(i, e)
  ==>
  begin
    matcher_pending[i] := true;
    if egress[e].current_valid then
      egress[e].next_valid := true;
      egress[e].next := i;
    else
      egress[e].current_valid := true;
      egress[e].current := i;
      egress[e].head_moved := false;
    end;
    push_accept(i, e);
    settle();
  end;
end;

-- Crossbar and egress port

ruleset e: egress_t do
  rule "crossbar moves part"
    can_move(e)
  ==>
  var
    i: ingress_t;
  begin
    i := egress[e].current;
    if ingress[i].xi_part = HEAD then
      if egress[e].head_moved then
        error "second head on one connection";
      end;
      check_order(i, ingress[i].xi_slot);
      ingress[i].slot[ingress[i].xi_slot].left := true;
      egress[e].head_moved := true;
    else
      if !egress[e].head_moved then
        error "tail before head on one connection";
      end;
      egress[e].head_moved := false;
      if egress[e].next_valid then
        egress[e].current := egress[e].next;
      else
        egress[e].current_valid := false;
        undefine egress[e].current;
      end;
      egress[e].next_valid := false;
      undefine egress[e].next;
    end;
    ingress[i].xi_valid := false;
    undefine ingress[i].xi_part;
    undefine ingress[i].xi_slot;
    undefine ingress[i].xi_egress;
    settle();
  end;
end;

-- Properties

invariant "slot owned once"
  forall i: ingress_t do
    forall s: slot_t do
      (ingress[i].slot[s].owner = QUEUED)
      = (exists e: egress_t do exists c: class_t do exists k: position_t do
           k < ingress[i].voq[e][c].count & ingress[i].voq[e][c].entry[k] = s
         end end end)
      & (ingress[i].slot[s].owner = PENDING)
        = (ingress[i].pending_valid & ingress[i].pending = s)
      & (ingress[i].slot[s].owner = RUNNING)
        = (ingress[i].running_valid & ingress[i].running = s)
    end
  end;

invariant "credits match free slots"
  forall i: 0..0 do
    (ingress[i].up -> ingress[i].outstanding <= free_slots(i))
    & (ingress[i].up
       -> ingress[i].outstanding = sender[i].credits + heads_in_flight(i))
  end;

invariant "grant owned once"
  forall i: ingress_t do
    matcher_pending[i]
    = (grant_channel[i].count + (ingress[i].pending_valid ? 1 : 0) = 1)
    & grant_channel[i].count + (ingress[i].pending_valid ? 1 : 0) <= 1
  end;

invariant "progress while flits are held"
  drained() | progress_possible();
