-- =============================================================================
-- agg_pipeline.m : slot-state and slice row pipelines by cycle
-- =============================================================================

-- =============================================================================
-- Sizes
-- =============================================================================
const
  PACKET_LIMIT    : 8;
  HEAD_GAP        : 4;
  AGE_LIMIT       : 3;
  CONFLICT        : AGE_LIMIT + 2;
  RING_WAIT_LIMIT : 2;

type
  rank_t  : 0..1;
  copy_t  : 0..1;
  index_t : 0..PACKET_LIMIT-1;
  hold_t  : 0..HEAD_GAP-1;
  age_t   : 0..AGE_LIMIT;
  read_t  : 0..CONFLICT;
  wait_t  : 0..RING_WAIT_LIMIT;

  operation_t : enum { DROP, WRITE, ACCUMULATE };
  ring_op_t   : enum { RING_NONE, RING_CLEAR, RING_MASK_TOGGLE };

  -- T0 to T2 registers keep only heads and flits of the observed row, because no other
  -- flit touches the slot state or the checked row
  flit_t : record
    valid    : boolean;
    head     : boolean;
    rank     : rank_t;
    parity   : copy_t;
    observed : boolean;
  end;

  slot_state_t : record
    bitmap : array [copy_t] of array [rank_t] of boolean;
    closed : array [copy_t] of boolean;
    mask   : array [rank_t] of boolean;
  end;

  -- T1 registers and the outcomes of the serial orders. The alternative order exists
  -- only when a ring write lands on the edge that reads the head's state.
  read_state_t : record
    bitmap                : array [rank_t] of boolean;
    closed                : boolean;
    mask                  : array [rank_t] of boolean;
    expected_operation    : operation_t;
    expected_emit         : boolean;
    alternative           : slot_state_t;
    alternative_operation : operation_t;
    alternative_emit      : boolean;
  end;

  -- T3 and slice registers keep only requests of the observed row, because no other row
  -- can match it in a forwarding compare. Age counts the later requests for the row.
  request_t : record
    valid      : boolean;
    accumulate : boolean;
    age        : age_t;
    read       : read_t;
  end;

-- =============================================================================
-- State
-- =============================================================================
var
  observed_copy  : copy_t;
  observed_index : index_t;

  packet_open   : boolean;
  next_index    : index_t;
  packet_parity : copy_t;
  hold          : hold_t;

  t0            : flit_t;
  t1            : flit_t;
  t1_read       : read_state_t;
  t2            : flit_t;
  decision      : operation_t;
  t3            : request_t;
  t3_head       : boolean;

  s0            : request_t;
  s1            : request_t;
  s2            : request_t;
  s3            : request_t;
  s4            : request_t;
  result        : request_t;
  written       : request_t;
  macro         : age_t;

  state         : slot_state_t;
  reference     : slot_state_t;
  ring_op       : ring_op_t;
  ring_wait     : wait_t;

-- =============================================================================
-- Slot-state rules
-- =============================================================================
function all_clear(bitmap : array [rank_t] of boolean) : boolean;
begin
  return forall rank : rank_t do !bitmap[rank] end;
end;

procedure open_copy(var slot : slot_state_t; copy : copy_t);
begin
  for rank : rank_t do
    slot.bitmap[copy][rank] := false;
  end;
  slot.closed[copy] := false;
end;

-- Head applied at once, as in the serial order
procedure serial_head(var slot : slot_state_t; rank : rank_t; parity : copy_t;
                      var operation : operation_t; var emit : boolean);
begin
  emit := false;
  if !slot.mask[rank] | slot.closed[parity] | slot.bitmap[parity][rank] then
    operation := DROP;
    return;
  end;
  if all_clear(slot.bitmap[parity]) then
    operation := WRITE;
  else
    operation := ACCUMULATE;
  end;
  slot.bitmap[parity][rank] := true;
  emit := forall other : rank_t do slot.bitmap[parity][other] = slot.mask[other] end;
  if emit then
    slot.closed[parity] := true;
    if slot.closed[1 - parity] then
      open_copy(slot, 1 - parity);
    end;
  end;
end;

procedure apply_ring(var slot : slot_state_t; op : ring_op_t);
begin
  switch op
  case RING_CLEAR:
    open_copy(slot, 0);
    open_copy(slot, 1);
  case RING_MASK_TOGGLE:
    slot.mask[1] := !slot.mask[1];
  end;
end;

procedure age_observed(var request : request_t);
begin
  if request.valid then
    if request.age < AGE_LIMIT then
      request.age := request.age + 1;
    end;
    if !isundefined(request.read) then
      if request.read < AGE_LIMIT then
        request.read := request.read + 1;
      end;
    end;
  end;
end;

procedure clear_request(var request : request_t);
begin
  undefine request;
  request.valid := false;
end;

procedure clear_flit(var flit : flit_t);
begin
  undefine flit;
  flit.valid := false;
end;

-- =============================================================================
-- One core_clk edge
-- =============================================================================
procedure clock(transfer : boolean; head : boolean; rank : rank_t; parity : copy_t; last : boolean;
                arrival : ring_op_t);
var
  apply      : boolean;
  macro_read : read_t;
  operand    : read_t;
  read_state : read_state_t;
  before     : slot_state_t;
  new_bitmap : array [rank_t] of boolean;
  operation  : operation_t;
  emit       : boolean;
begin
  -- Ring access waits for an edge that neither reads nor writes a head's state
  apply := ring_op != RING_NONE & !(t0.valid & t0.head) & !(t1.valid & t1.head);

  -- S1 macro read, undefined when R writes the row on the same edge
  undefine macro_read;
  if s0.valid then
    if s0.accumulate then
      if result.valid then
        macro_read := CONFLICT;
      else
        macro_read := macro;
      end;
    end;
  end;

  -- S2 operand from R, else W, else the macro
  if s1.valid then
    if s1.accumulate then
      if result.valid then
        cover "operand forwarded from R" true;
        operand := result.age;
      elsif written.valid then
        cover "operand forwarded from W over an undefined macro read" s1.read = CONFLICT;
        operand := written.age;
      else
        cover "operand read from the macro" s1.read = 1;
        operand := s1.read;
      end;
      assert operand = s1.age + 1 "data: an accumulate reads a stale sum";
    end;
  end;

  -- S6 macro write and W
  if result.valid then
    macro := result.age;
  end;
  written := result;
  if written.valid then
    undefine written.accumulate;
    undefine written.read;
  end;

  -- S5 to S1
  result := s4;
  s4 := s3;
  s3 := s2;
  s2 := s1;
  if s2.valid then
    undefine s2.accumulate;
    undefine s2.read;
  end;
  s1 := s0;
  if s1.valid then
    if s1.accumulate then
      s1.read := macro_read;
    end;
  end;

  -- S0 from T3, which makes every older copy of the row one version older
  s0 := t3;
  if s0.valid then
    s0.age := 0;
    age_observed(s1);
    age_observed(s2);
    age_observed(s3);
    age_observed(s4);
    age_observed(result);
    age_observed(written);
    if macro < AGE_LIMIT then
      macro := macro + 1;
    end;
  end;

  -- T3 dispatch with the decision of the packet's head
  clear_request(t3);
  t3_head := t2.valid & t2.head;
  if t2.valid then
    if t2.observed then
      if decision != DROP then
        t3.valid := true;
        t3.accumulate := decision = ACCUMULATE;
      end;
      undefine decision;
    end;
  end;

  -- T1 read of the state flops as they stand before this edge
  undefine read_state;
  if t0.valid then
    if t0.head then
      read_state.bitmap := state.bitmap[t0.parity];
      read_state.closed := state.closed[t0.parity];
      read_state.mask := state.mask;
    end;
  end;

  -- T2 decision and state write
  if t1.valid then
    if t1.head then
      emit := false;
      if !t1_read.mask[t1.rank] | t1_read.closed | t1_read.bitmap[t1.rank] then
        operation := DROP;
      else
        if all_clear(t1_read.bitmap) then
          operation := WRITE;
        else
          operation := ACCUMULATE;
        end;
        new_bitmap := t1_read.bitmap;
        new_bitmap[t1.rank] := true;
        emit := forall other : rank_t do new_bitmap[other] = t1_read.mask[other] end;
        state.bitmap[t1.parity] := new_bitmap;
        if emit then
          state.closed[t1.parity] := true;
          if state.closed[1 - t1.parity] then
            cover "head reopens the other copy" true;
            open_copy(state, 1 - t1.parity);
          end;
        end;
      end;
      if operation = t1_read.expected_operation & emit = t1_read.expected_emit & state = reference then
      elsif isundefined(t1_read.alternative_operation) then
        error "order: a head decides on state that misses an earlier head or ring write";
      elsif operation = t1_read.alternative_operation & emit = t1_read.alternative_emit &
            state = t1_read.alternative then
        reference := t1_read.alternative;
      else
        error "order: a head and a ring write on one edge match neither serial order";
      end;
      if t1.parity = observed_copy then
        decision := operation;
      else
        undefine decision;
      end;
    end;
  end;
  t2 := t1;
  if t2.valid then
    undefine t2.rank;
    undefine t2.parity;
  end;
  t1 := t0;
  t1_read := read_state;
  if t1.valid & t1.head then
    before := reference;
    serial_head(reference, t1.rank, t1.parity, operation, emit);
    t1_read.expected_operation := operation;
    t1_read.expected_emit := emit;
  end;

  -- T0 ingress and the short-packet hold of in_ready
  if hold > 0 then
    hold := hold - 1;
  end;
  if transfer then
    if head then
      packet_open := true;
      packet_parity := parity;
      next_index := 0;
    end;
    t0.observed := packet_parity = observed_copy & next_index = observed_index;
    t0.valid := head | t0.observed;
    t0.head := head;
    if head then
      t0.rank := rank;
      t0.parity := packet_parity;
    elsif t0.valid then
      undefine t0.rank;
      undefine t0.parity;
    else
      clear_flit(t0);
    end;
    if last then
      cover "eight-flit packet" next_index = PACKET_LIMIT - 1;
      if next_index + 1 < HEAD_GAP then
        hold := HEAD_GAP - 1 - next_index;
      end;
      packet_open := false;
      undefine packet_parity;
      undefine next_index;
    else
      next_index := next_index + 1;
    end;
  else
    clear_flit(t0);
  end;

  -- Ring access
  if apply then
    apply_ring(state, ring_op);
    apply_ring(reference, ring_op);
    if t1.valid & t1.head then
      apply_ring(before, ring_op);
      serial_head(before, t1.rank, t1.parity, operation, emit);
      t1_read.alternative := before;
      t1_read.alternative_operation := operation;
      t1_read.alternative_emit := emit;
    end;
    ring_op := RING_NONE;
    ring_wait := 0;
  elsif ring_op != RING_NONE then
    cover "ring access held for a head" true;
    assert ring_wait < RING_WAIT_LIMIT "deadlock: a ring access waits too long for a free edge";
    ring_wait := ring_wait + 1;
  end;
  if arrival != RING_NONE then
    ring_op := arrival;
    ring_wait := 0;
  end;
end;

-- =============================================================================
-- Start
-- =============================================================================
ruleset copy : copy_t; index : index_t do
  startstate "reset"
  begin
    observed_copy := copy;
    observed_index := index;
    packet_open := false;
    undefine next_index;
    undefine packet_parity;
    hold := 0;
    clear_flit(t0);
    clear_flit(t1);
    clear_flit(t2);
    undefine t1_read;
    undefine decision;
    clear_request(t3);
    t3_head := false;
    clear_request(s0);
    clear_request(s1);
    clear_request(s2);
    clear_request(s3);
    clear_request(s4);
    clear_request(result);
    clear_request(written);
    macro := 0;
    open_copy(state, 0);
    open_copy(state, 1);
    state.mask[0] := true;
    state.mask[1] := true;
    reference := state;
    ring_op := RING_NONE;
    ring_wait := 0;
  end;
end;

-- =============================================================================
-- Rules
-- =============================================================================
ruleset arrival : ring_op_t do

  rule "idle cycle"
    arrival = RING_NONE | ring_op = RING_NONE
  ==>
  begin
    clock(false, false, 0, 0, false, arrival);
  end;

  ruleset rank : rank_t; parity : copy_t; last : boolean do
    rule "head flit"
      hold = 0 & !packet_open & (arrival = RING_NONE | ring_op = RING_NONE)
    ==>
    begin
      clock(true, true, rank, parity, last, arrival);
    end;
  end;

  ruleset last : boolean do
    rule "next flit"
      hold = 0 & packet_open & (last | next_index < PACKET_LIMIT - 1) & (arrival = RING_NONE | ring_op = RING_NONE)
    ==>
    begin
      clock(true, false, 0, 0, last, arrival);
    end;
  end;

end;

-- =============================================================================
-- Properties
-- =============================================================================
invariant "order: heads are at least four cycles apart"
  (t0.valid & t0.head ? 1 : 0) + (t1.valid & t1.head ? 1 : 0) + (t2.valid & t2.head ? 1 : 0) +
  (t3_head ? 1 : 0) <= 1;

invariant "order: state matches the serial order between heads"
  (t1.valid & t1.head) | state = reference;

invariant "data: a row out of flight holds its latest sum"
  macro = 0 | s0.valid | s1.valid | s2.valid |
  s3.valid | s4.valid | result.valid;

liveness "deadlock: the pipeline drains and the ring access completes"
  !t0.valid & !t1.valid & !t2.valid & !t3.valid & !s0.valid & !s1.valid & !s2.valid &
  !s3.valid & !s4.valid & !result.valid & ring_op = RING_NONE;
