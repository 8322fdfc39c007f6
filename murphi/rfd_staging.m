-- ============================================================================
-- rfd_staging.m : staging buffer and dispatcher, cycle by cycle
-- ============================================================================

-- Sizes
const
  TAGS       : 4;
  PARTITIONS : 4;
  CREDITS    : 1;
  RESETS     : 1;

  -- Design switches, set to the behaviour of the RTL
  WRITE_WINS        : true;
  STAGED_CLEAR_WINS : true;
  FREE_AT_TAKE      : true;
  READY_LOOKS_AHEAD : true;
  DRAIN_WINDOW      : true;

type
  tag_t       : 0..TAGS-1;
  count_t     : 0..TAGS;
  partition_t : 0..PARTITIONS-1;
  credit_t    : 0..CREDITS;
  mask_t      : 0..(1 << PARTITIONS) - 1;

  -- Fabric choice in one cycle: 0 none, 1..TAGS fresh, TAGS+1..2*TAGS stale
  response_t  : 0..2*TAGS;

  -- Identity of the read that produced a segment
  data_t : record
    stale : boolean;
    tag   : tag_t;
    lap   : boolean;
  end;

var
  -- Fabric request register, request_taken is request_shown && request_ready
  request_valid    : boolean;
  request_tag      : tag_t;
  request_taken    : boolean;

  -- North port register, north_valid is response_valid && response_live
  north_valid      : boolean;
  north_tag        : tag_t;
  north_data       : data_t;

  -- Tag bits and the two banks, bank = tag[0]
  outstanding      : array [tag_t] of boolean;
  staged           : array [tag_t] of boolean;
  memory           : array [tag_t] of data_t;

  -- Head of the tag order and its copies of the tag bits
  head             : tag_t;
  head_staged      : boolean;
  next_staged      : boolean;
  head_outstanding : boolean;

  -- Bank read issued last cycle, its data on the macro output now
  read_pending     : boolean;
  read_data        : data_t;

  -- Dispatcher
  segment_ready    : boolean;
  partition        : partition_t;
  credit           : array [partition_t] of credit_t;
  held             : array [partition_t] of credit_t;

  -- Freed tags, the stage's tag_free and two spine registers south
  free_stage       : boolean;
  free_mid         : boolean;
  free_south       : boolean;

  -- Front end and fabric
  alloc_ptr        : tag_t;
  free_tags        : count_t;
  lap              : array [tag_t] of boolean;
  owed_fresh       : array [tag_t] of boolean;
  owed_stale       : array [tag_t] of boolean;

  -- Expected dispatch order, and the lap of each tag's last dispatch
  expect_tag       : tag_t;
  done_lap         : array [tag_t] of boolean;

  -- Reset
  drain            : boolean;
  resets_left      : 0..RESETS;

-- ============================================================================
-- Helpers
-- ============================================================================

function bank(t : tag_t) : 0..1;
begin
  return t % 2;
end;

function next_tag(t : tag_t) : tag_t;
begin
  return (t + 1) % TAGS;
end;

procedure clear_block();
begin
  request_valid := false;
  undefine request_tag;
  request_taken := false;
  north_valid := false;
  undefine north_tag;
  undefine north_data;
  for t : tag_t do
    outstanding[t] := false;
    staged[t] := false;
    undefine memory[t];
    lap[t] := false;
    done_lap[t] := false;
  end;
  head := 0;
  head_staged := false;
  next_staged := false;
  head_outstanding := false;
  read_pending := false;
  undefine read_data;
  segment_ready := true;
  partition := 0;
  for p : partition_t do
    credit[p] := CREDITS;
    held[p] := 0;
  end;
  free_stage := false;
  free_mid := false;
  free_south := false;
  alloc_ptr := 0;
  free_tags := TAGS;
  expect_tag := 0;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate "idle"
begin
  clear_block();
  for t : tag_t do
    owed_fresh[t] := false;
    owed_stale[t] := false;
  end;
  drain := false;
  resets_left := RESETS;
end;

-- ============================================================================
-- One clock cycle
-- ============================================================================

-- Inputs of the cycle: a fabric response, a read from the front end, the
-- fabric's fab_req_ready, and the partitions that return a credit
ruleset response : response_t; issue : boolean; send : boolean; consume : mask_t do
  rule "cycle"
    (response = 0
     | (response <= TAGS & owed_fresh[response - 1])
     | (response > TAGS & owed_stale[response - TAGS - 1]))
    & (!issue | (free_tags > 0 & !drain & (!request_valid | request_taken)))
    & (!send | (request_valid & !request_taken))
    & forall q : partition_t do (consume >> q) % 2 = 0 | held[q] > 0 end
  ==>
  var
    accept            : boolean;
    bypass            : boolean;
    offer             : boolean;
    taken             : boolean;
    segment           : data_t;
    read              : boolean;
    read_tag          : tag_t;
    busy              : boolean;
    returned          : array [partition_t] of boolean;
    credit_open       : array [partition_t] of boolean;
    take              : boolean;
    write_head        : boolean;
    write_next1       : boolean;
    write_next2       : boolean;
    issue_head        : boolean;
    issue_next1       : boolean;
    staged_next2      : boolean;
    outstanding_next1 : boolean;
    t                 : tag_t;
    arrival           : data_t;
    arrival_tag       : tag_t;
  begin
    -- North port register, a response for a tag not outstanding is dropped
    accept := north_valid & outstanding[north_tag];
    if north_valid & !accept & !north_data.stale then
      error "fresh response dropped as not outstanding";
    end;

    -- Segment offered to the dispatcher
    bypass := north_valid & head_outstanding & north_tag = head;
    if bypass & read_pending then
      error "bypass and bank read data offered in one cycle";
    end;
    offer := read_pending | bypass;
    taken := offer & segment_ready;
    if read_pending then
      segment := read_data;
    elsif bypass then
      segment := north_data;
    end;

    -- Read from the front end, its tag must be owned by no earlier read
    if issue then
      t := alloc_ptr;
      if staged[t] | (north_valid & north_tag = t) | (offer & head = t) then
        error "tag allocated while its segment is still in the staging buffer";
      end;
      if outstanding[t] | (request_valid & request_tag = t) then
        error "tag allocated while its read is still outstanding";
      end;
      if owed_fresh[t] | owed_stale[t] then
        error "tag allocated while the fabric still owes its response";
      end;
    end;

    -- Bank read of the head, or of the next tag when the head is taken
    if taken then
      read_tag := next_tag(head);
    else
      read_tag := head;
    end;
    busy := north_valid & bank(north_tag) = bank(read_tag);
    read := segment_ready & (taken ? next_staged : head_staged);
    if WRITE_WINS & busy then
      cover "read waits behind a response to its bank" read;
      read := false;
    end;
    if read & busy then
      error "bank written and read in one cycle";
    end;
    if read & !staged[read_tag] then
      error "bank read of an entry that holds no segment";
    end;

    cover "bypass taken by the dispatcher" bypass & taken;
    cover "bypassed beat staged while the dispatcher is not ready" bypass & !segment_ready;
    cover "read data lost to a dropped ready, head read again" read_pending & !segment_ready;
    cover "bank reads in consecutive cycles" read & read_pending;
    cover "segment answered ahead of the head" accept & north_tag != head;

    -- Dispatch to the current partition
    for p : partition_t do
      returned[p] := (consume >> p) % 2 = 1;
      credit_open[p] := credit[p] != 0 | returned[p];
    end;
    if taken then
      if segment.stale then
        error "stale response dispatched";
      end;
      if segment.tag != expect_tag | segment.lap != lap[expect_tag]
         | segment.lap = done_lap[expect_tag] then
        error "segment dispatched out of tag order or with another read's data";
      end;
      if !credit_open[partition] then
        error "segment dispatched to a partition without a credit";
      end;
      done_lap[expect_tag] := segment.lap;
      expect_tag := next_tag(expect_tag);
    end;

    -- Credits, a return counts in the cycle it arrives
    for p : partition_t do
      take := taken & partition = p;
      if take & !returned[p] then
        credit[p] := credit[p] - 1;
      elsif !take & returned[p] then
        credit[p] := credit[p] + 1;
      end;
      if take then
        held[p] := held[p] + 1;
      end;
      if returned[p] then
        held[p] := held[p] - 1;
      end;
    end;

    -- Registered ready, for the partition of the next segment
    cover "dispatcher waits for a credit" !segment_ready & (offer | head_staged);
    if taken then
      partition := (partition + 1) % PARTITIONS;
      if READY_LOOKS_AHEAD then
        segment_ready := credit_open[partition];
      else
        segment_ready := credit_open[(partition + PARTITIONS - 1) % PARTITIONS];
      end;
    else
      segment_ready := credit_open[partition];
    end;

    -- Head copies of the tag bits, from this cycle's events
    write_head  := accept & north_tag = head;
    write_next1 := accept & north_tag = next_tag(head);
    write_next2 := accept & north_tag = next_tag(next_tag(head));
    issue_head  := request_taken & request_tag = head;
    issue_next1 := request_taken & request_tag = next_tag(head);
    staged_next2 := staged[next_tag(next_tag(head))];
    outstanding_next1 := outstanding[next_tag(head)];
    if taken then
      head_staged := next_staged | write_next1;
      next_staged := staged_next2 | write_next2;
      head_outstanding := (outstanding_next1 & !write_next1) | issue_next1;
    else
      head_staged := head_staged | write_head;
      next_staged := next_staged | write_next1;
      head_outstanding := (head_outstanding & !write_head) | issue_head;
    end;

    -- Bank port, a kept beat is written even when it bypasses
    read_pending := read;
    undefine read_data;
    if read then
      read_data := memory[read_tag];
    end;
    if accept then
      if staged[north_tag] then
        error "staging entry overwritten before it was taken";
      end;
      memory[north_tag] := north_data;
    end;

    -- Tag bits, a take clears the staged bit that its bypassed beat sets
    if accept then
      outstanding[north_tag] := false;
    end;
    if request_taken then
      outstanding[request_tag] := true;
    end;
    if STAGED_CLEAR_WINS then
      if accept then
        staged[north_tag] := true;
      end;
      if taken then
        staged[head] := false;
        undefine memory[head];
      end;
    else
      if taken then
        staged[head] := false;
        undefine memory[head];
      end;
      if accept then
        staged[north_tag] := true;
      end;
    end;
    if taken then
      head := next_tag(head);
    end;

    -- Freed tags to the front end
    if free_south then
      if free_tags = TAGS then
        error "tag freed with no tag in use";
      end;
      free_tags := free_tags + 1;
    end;
    free_south := free_mid;
    free_mid := free_stage;
    if FREE_AT_TAKE then
      free_stage := taken;
    else
      free_stage := accept;
    end;

    -- Front end takes the next tag of the ring
    if issue then
      t := alloc_ptr;
      lap[t] := !lap[t];
      alloc_ptr := next_tag(alloc_ptr);
      free_tags := free_tags - 1;
    end;

    -- Fabric request port, a transfer is seen one cycle late
    if send then
      owed_fresh[request_tag] := true;
    end;
    if !request_valid | request_taken then
      request_valid := issue;
      undefine request_tag;
      if issue then
        request_tag := t;
      end;
    end;
    request_taken := send;

    -- Fabric response into the north port register
    north_valid := false;
    undefine north_tag;
    undefine north_data;
    if response != 0 then
      if response <= TAGS then
        arrival_tag := response - 1;
        owed_fresh[arrival_tag] := false;
        arrival.stale := false;
        arrival.tag := arrival_tag;
        arrival.lap := lap[arrival_tag];
      else
        arrival_tag := response - TAGS - 1;
        owed_stale[arrival_tag] := false;
        arrival.stale := true;
        arrival.tag := arrival_tag;
        undefine arrival.lap;
      end;
      cover "stale response dropped in the drain window" drain & arrival.stale;
      if !drain then
        north_valid := true;
        north_tag := arrival_tag;
        north_data := arrival;
      end;
    end;
  end;
end;

-- ============================================================================
-- Reset and drain window
-- ============================================================================

rule "reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  clear_block();
  for t : tag_t do
    if owed_fresh[t] then
      owed_stale[t] := true;
    end;
    owed_fresh[t] := false;
  end;
  drain := DRAIN_WINDOW;
end;

-- The fabric answers within 4,096 cycles, so the window outlasts every stale response
rule "drain window ends"
  drain & forall t : tag_t do !owed_stale[t] end
==>
begin
  drain := false;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "partition credits are conserved"
  forall p : partition_t do credit[p] + held[p] = CREDITS end;

invariant "head flags match the tag bits"
  head_staged = staged[head]
  & next_staged = staged[next_tag(head)]
  & head_outstanding = outstanding[head];

liveness "every segment can be dispatched"
  !request_valid & !north_valid & !read_pending
  & forall t : tag_t do !outstanding[t] & !staged[t] end;
