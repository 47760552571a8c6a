-- =============================================================================
-- agg_messages.m : message-level model of the slot protocol
-- =============================================================================

-- =============================================================================
-- Sizes
-- =============================================================================
const
  LINK_DEPTH    : 3;
  ROUND_LIMIT   : 3;
  SECOND_ROUNDS : 3;
  FAULT_BUDGET  : 2;
  FIRST_GROUP   : 0;
  SECOND_GROUP  : 1;

type
  rank_t   : 0..1;
  group_t  : 0..1;
  copy_t   : 0..1;
  round_t  : 0..ROUND_LIMIT;
  count_t  : 0..LINK_DEPTH;
  budget_t : 0..FAULT_BUDGET;

  packet_t : record
    group  : group_t;
    round  : round_t;
    parity : copy_t;
  end;

  link_t : record
    count : count_t;
    entry : array [0..LINK_DEPTH-1] of packet_t;
  end;

  result_t : record
    full   : boolean;
    packet : packet_t;
  end;

  sender_phase_t : enum { SENDER_IDLE, SENDER_ACTIVE, SENDER_STOPPED, SENDER_FINISHED };

  sender_t : record
    phase  : sender_phase_t;
    group  : group_t;
    round  : round_t;
    parity : copy_t;
  end;

  -- Owner fields are not engine state and name the round that wrote the copy
  copy_state_t : record
    bitmap      : array [rank_t] of boolean;
    closed      : boolean;
    owner_group : group_t;
    owner_round : round_t;
  end;

  manager_phase_t : enum { CONFIGURE, RUNNING, HANDOVER, CLEARING, RECOVERING, COMPLETE };
  ring_t          : enum { RING_IDLE, CLEAR_SENT, CLEAR_DONE };
  recovery_t      : enum { AFTER_RESET, AFTER_TIMEOUT };
  purpose_t       : enum { FOR_HANDOVER, FOR_RESTART };

-- =============================================================================
-- State
-- =============================================================================
var
  sender        : array [rank_t] of sender_t;
  link          : array [rank_t] of link_t;
  result        : array [rank_t] of result_t;
  slot          : array [copy_t] of copy_state_t;
  mask          : array [group_t] of array [rank_t] of boolean;
  planned       : array [group_t] of round_t;
  pair_second   : boolean;
  owner         : group_t;
  phase         : manager_phase_t;
  ring          : ring_t;
  recovery      : recovery_t;
  purpose       : purpose_t;
  resets_left   : budget_t;
  timeouts_left : budget_t;
  losses_left   : budget_t;

-- =============================================================================
-- Group membership
-- =============================================================================
function member(group : group_t; rank : rank_t) : boolean;
begin
  return group = FIRST_GROUP | rank = 1 | pair_second;
end;

function drained() : boolean;
begin
  return forall rank : rank_t do link[rank].count = 0 & !result[rank].full end;
end;

function all_finished(group : group_t) : boolean;
begin
  return forall rank : rank_t do !member(group, rank) | sender[rank].phase = SENDER_FINISHED end;
end;

-- =============================================================================
-- Engine
-- =============================================================================
procedure open_copy(copy : copy_t);
begin
  for rank : rank_t do
    slot[copy].bitmap[rank] := false;
  end;
  slot[copy].closed := false;
  undefine slot[copy].owner_group;
  undefine slot[copy].owner_round;
end;

procedure write_masks();
begin
  for group : group_t do
    for rank : rank_t do
      mask[group][rank] := member(group, rank);
    end;
  end;
end;

procedure engine_reset();
begin
  for copy : copy_t do
    open_copy(copy);
  end;
  for group : group_t do
    for rank : rank_t do
      mask[group][rank] := false;
    end;
  end;
end;

procedure engine_receive(rank : rank_t; packet : packet_t);
var
  copy  : copy_t;
  empty : boolean;
begin
  copy := packet.parity;

  -- Drop rules
  if !mask[packet.group][rank] then
    cover "packet dropped as not a member" true;
    return;
  end;
  if slot[copy].closed then
    if sender[rank].phase != SENDER_IDLE then
      cover "late copy of an earlier round dropped as closed" sender[rank].round > packet.round;
    end;
    return;
  end;
  if slot[copy].bitmap[rank] then
    cover "retransmission dropped as duplicate" true;
    return;
  end;

  -- Write or accumulate
  empty := forall other : rank_t do !slot[copy].bitmap[other] end;
  slot[copy].bitmap[rank] := true;
  if empty then
    slot[copy].owner_group := packet.group;
    slot[copy].owner_round := packet.round;
  else
    assert slot[copy].owner_group = packet.group & slot[copy].owner_round = packet.round
      "ownership: a copy holds contributions of two rounds";
  end;

  -- Emit, close and reopen
  if forall other : rank_t do slot[copy].bitmap[other] = mask[packet.group][other] end then
    assert forall other : rank_t do slot[copy].bitmap[other] = member(slot[copy].owner_group, other) end
      "data: a result lacks a member of its round";
    for other : rank_t do
      if member(packet.group, other) then
        assert !result[other].full "order: a second result before the first was taken";
        result[other].full := true;
        result[other].packet := packet;
      end;
    end;
    slot[copy].closed := true;
    if slot[1 - copy].closed then
      cover "other copy reopened" true;
      open_copy(1 - copy);
    end;
  end;
end;

-- =============================================================================
-- Senders and manager
-- =============================================================================
procedure start_group(group : group_t; round : round_t);
begin
  for rank : rank_t do
    if member(group, rank) then
      sender[rank].group := group;
      sender[rank].round := round;
      sender[rank].parity := 0;
      if round < planned[group] then
        sender[rank].phase := SENDER_ACTIVE;
      else
        sender[rank].phase := SENDER_FINISHED;
      end;
    end;
  end;
end;

-- Restart the lowest round that some member has no result for
procedure restart_group(group : group_t);
var
  lowest : round_t;
begin
  lowest := ROUND_LIMIT;
  for rank : rank_t do
    if member(group, rank) & sender[rank].round < lowest then
      lowest := sender[rank].round;
    end;
  end;
  start_group(group, lowest);
end;

procedure stop_group(group : group_t);
begin
  for rank : rank_t do
    if member(group, rank) then
      sender[rank].phase := SENDER_STOPPED;
    end;
  end;
end;

procedure hand_over();
begin
  for rank : rank_t do
    undefine sender[rank];
    sender[rank].phase := SENDER_IDLE;
  end;
  owner := SECOND_GROUP;
  start_group(SECOND_GROUP, 0);
end;

procedure send_clear(reason : purpose_t);
begin
  ring := CLEAR_SENT;
  purpose := reason;
  phase := CLEARING;
end;

-- =============================================================================
-- Start
-- =============================================================================
ruleset first_rounds : 1..ROUND_LIMIT; both_in_second : boolean do
  startstate "reset"
  begin
    for rank : rank_t do
      undefine sender[rank];
      sender[rank].phase := SENDER_IDLE;
      undefine link[rank];
      link[rank].count := 0;
      undefine result[rank];
      result[rank].full := false;
    end;
    engine_reset();
    planned[FIRST_GROUP] := first_rounds;
    planned[SECOND_GROUP] := SECOND_ROUNDS;
    pair_second := both_in_second;
    owner := FIRST_GROUP;
    phase := CONFIGURE;
    ring := RING_IDLE;
    undefine recovery;
    undefine purpose;
    resets_left := FAULT_BUDGET;
    timeouts_left := FAULT_BUDGET;
    losses_left := FAULT_BUDGET;
  end;
end;

-- =============================================================================
-- Rules
-- =============================================================================
rule "configure"
  phase = CONFIGURE
==>
begin
  write_masks();
  start_group(FIRST_GROUP, 0);
  phase := RUNNING;
end;

ruleset rank : rank_t do

  -- Every send after the first is a retransmission
  rule "send contribution"
    sender[rank].phase = SENDER_ACTIVE & link[rank].count < LINK_DEPTH
  ==>
  var
    packet : packet_t;
  begin
    packet.group := sender[rank].group;
    packet.round := sender[rank].round;
    packet.parity := sender[rank].parity;
    link[rank].entry[link[rank].count] := packet;
    link[rank].count := link[rank].count + 1;
  end;

  rule "deliver contribution"
    link[rank].count > 0
  ==>
  var
    packet : packet_t;
  begin
    packet := link[rank].entry[0];
    for position : 1..LINK_DEPTH-1 do
      link[rank].entry[position - 1] := link[rank].entry[position];
    end;
    undefine link[rank].entry[LINK_DEPTH - 1];
    link[rank].count := link[rank].count - 1;
    engine_receive(rank, packet);
  end;

  rule "lose contribution"
    link[rank].count > 0
  ==>
  begin
    for position : 1..LINK_DEPTH-1 do
      link[rank].entry[position - 1] := link[rank].entry[position];
    end;
    undefine link[rank].entry[LINK_DEPTH - 1];
    link[rank].count := link[rank].count - 1;
  end;

  rule "take result"
    result[rank].full
  ==>
  begin
    assert sender[rank].phase = SENDER_ACTIVE | sender[rank].phase = SENDER_STOPPED
      "order: a result for a rank that waits for none";
    assert result[rank].packet.group = sender[rank].group & result[rank].packet.parity = sender[rank].parity
      "order: a result that the rank does not expect";
    assert result[rank].packet.round = sender[rank].round
      "data: a result of another round with the expected parity";
    sender[rank].round := sender[rank].round + 1;
    sender[rank].parity := 1 - sender[rank].parity;
    if sender[rank].phase = SENDER_ACTIVE & sender[rank].round = planned[sender[rank].group] then
      sender[rank].phase := SENDER_FINISHED;
    end;
    undefine result[rank];
    result[rank].full := false;
  end;

  -- A lost result is recovered only by a time-out or a core reset, so losses stay in budget
  rule "lose result"
    result[rank].full & losses_left > 0 & (timeouts_left > 0 | resets_left > 0)
  ==>
  begin
    undefine result[rank];
    result[rank].full := false;
    losses_left := losses_left - 1;
  end;

end;

rule "group finished"
  phase = RUNNING & all_finished(owner)
==>
begin
  if owner = FIRST_GROUP then
    phase := HANDOVER;
  else
    phase := COMPLETE;
  end;
end;

rule "clear for handover"
  phase = HANDOVER & drained()
==>
begin
  send_clear(FOR_HANDOVER);
end;

rule "engine applies slot clear"
  ring = CLEAR_SENT
==>
begin
  for copy : copy_t do
    open_copy(copy);
  end;
  ring := CLEAR_DONE;
end;

rule "slot clear done"
  ring = CLEAR_DONE
==>
begin
  assert phase = CLEARING "order: a done response that the manager does not expect";
  ring := RING_IDLE;
  if purpose = FOR_HANDOVER then
    cover "slot handed over after an odd number of rounds" planned[FIRST_GROUP] % 2 = 1;
    hand_over();
  else
    cover "round restarted after a time-out" true;
    restart_group(owner);
  end;
  undefine purpose;
  phase := RUNNING;
end;

rule "core reset"
  resets_left > 0 & phase != CONFIGURE & phase != COMPLETE
==>
begin
  engine_reset();
  stop_group(owner);
  ring := RING_IDLE;
  undefine purpose;
  recovery := AFTER_RESET;
  phase := RECOVERING;
  resets_left := resets_left - 1;
end;

rule "time-out"
  timeouts_left > 0 & phase = RUNNING
==>
begin
  stop_group(owner);
  recovery := AFTER_TIMEOUT;
  phase := RECOVERING;
  timeouts_left := timeouts_left - 1;
end;

-- Senders restart only when nothing of the slot is in flight
rule "recover"
  phase = RECOVERING & drained()
==>
begin
  if recovery = AFTER_RESET then
    cover "round restarted after a core reset" true;
    write_masks();
    restart_group(owner);
    phase := RUNNING;
  else
    send_clear(FOR_RESTART);
  end;
  undefine recovery;
end;

rule "complete"
  phase = COMPLETE
==>
begin
end;

-- =============================================================================
-- Properties
-- =============================================================================
invariant "engine: never both copies closed"
  !(slot[0].closed & slot[1].closed);

liveness "deadlock: every planned round completes"
  phase = COMPLETE;
