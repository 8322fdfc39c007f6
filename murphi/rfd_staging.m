-- ============================================================================
-- rfd_staging.m : staging buffer and dispatcher, cycle by cycle
-- ============================================================================

-- Sizes
const
  TAGS       : 4;
  PARTITIONS : 2;
  CREDITS    : 1;
  RESETS     : 1;

  -- Design switches, set to the specified behaviour
  BYPASS             : true;
  BYPASS_YIELDS_READ : true;
  WRITE_WINS         : true;
  DRAIN_WINDOW       : true;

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
  -- North port register
  north_valid   : boolean;
  north_tag     : tag_t;
  north_data    : data_t;

  -- Tag bits and the two banks, bank = tag[0]
  outstanding   : array [tag_t] of boolean;
  staged        : array [tag_t] of boolean;
  memory        : array [tag_t] of data_t;
  read_ptr      : tag_t;

  -- Bank read issued last cycle, its data on the macro output now
  read_valid    : boolean;
  read_data     : data_t;

  -- Dispatcher input register and credits
  dispatch_valid : boolean;
  dispatch_data  : data_t;
  deal_ptr       : partition_t;
  credit         : array [partition_t] of credit_t;
  held           : array [partition_t] of credit_t;

  -- Freed tags travel south through two registers
  free_mid      : boolean;
  free_south    : boolean;

  -- Front end and fabric
  alloc_ptr     : tag_t;
  free_tags    : count_t;
  lap           : array [tag_t] of boolean;
  owed_fresh    : array [tag_t] of boolean;
  owed_stale    : array [tag_t] of boolean;

  -- Expected dispatch order, and the lap of each tag's last dispatch
  expect_tag    : tag_t;
  done_lap      : array [tag_t] of boolean;

  -- Reset
  drain         : boolean;
  resets_left   : 0..RESETS;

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
  read_ptr := 0;
  read_valid := false;
  undefine read_data;
  dispatch_valid := false;
  undefine dispatch_data;
  deal_ptr := 0;
  for p : partition_t do
    credit[p] := CREDITS;
    held[p] := 0;
  end;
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

-- The inputs of the cycle: a fabric response, a front-end read, and the
-- partitions that take a segment from their queue and return its credit
ruleset response : response_t; issue : boolean; consume : mask_t do
  rule "cycle"
    (response = 0
     | (response <= TAGS & owed_fresh[response - 1])
     | (response > TAGS & owed_stale[response - TAGS - 1]))
    & (!issue | (free_tags > 0 & !drain))
  ==>
  var
    dispatch   : boolean;
    dispatch_free : boolean;
    bypass     : boolean;
    write      : boolean;
    read       : boolean;
    freed      : 0..2;
    t          : tag_t;
    p          : partition_t;
    arrival    : data_t;
    arrival_tag : tag_t;
  begin
    -- Dispatch to partition deal_ptr under its credit
    dispatch := dispatch_valid & credit[deal_ptr] > 0;
    dispatch_free := !dispatch_valid | dispatch;
    if read_valid & !dispatch_free then
      error "bank read data arrived with the dispatcher register full";
    end;

    -- Arriving segment: bypass when it is next in tag order, else write
    bypass := BYPASS & north_valid & north_tag = read_ptr & dispatch_free
              & !(BYPASS_YIELDS_READ & read_valid);
    write := north_valid & !bypass;

    -- Bank read in tag order, when the dispatcher register is free next cycle
    read := staged[read_ptr] & dispatch_free & !read_valid & !bypass;
    if WRITE_WINS & write & bank(north_tag) = bank(read_ptr) then
      cover "read waits behind a write to its bank" read;
      read := false;
    end;
    if write & read & bank(north_tag) = bank(read_ptr) then
      error "bank written and read in one cycle";
    end;
    if bypass & read_valid then
      error "bypass and bank read data load the dispatcher in one cycle";
    end;

    -- Dispatcher register
    cover "arriving segment bypasses the banks" bypass;
    cover "next segment arrives while bank read data loads" north_valid & north_tag = read_ptr & read_valid;
    cover "dispatcher waits for a credit" dispatch_valid & !dispatch;
    if dispatch then
      if dispatch_data.stale then
        error "stale response dispatched";
      end;
      if dispatch_data.tag != expect_tag | dispatch_data.lap = done_lap[expect_tag] then
        error "segment dispatched out of tag order or with another read's data";
      end;
      done_lap[expect_tag] := dispatch_data.lap;
      expect_tag := next_tag(expect_tag);
      credit[deal_ptr] := credit[deal_ptr] - 1;
      held[deal_ptr] := held[deal_ptr] + 1;
      deal_ptr := (deal_ptr + 1) % PARTITIONS;
      dispatch_valid := false;
      undefine dispatch_data;
    end;
    if read_valid then
      dispatch_valid := true;
      dispatch_data := read_data;
    elsif bypass then
      dispatch_valid := true;
      dispatch_data := north_data;
    end;

    -- Bank port
    freed := 0;
    read_valid := false;
    undefine read_data;
    if read then
      read_valid := true;
      read_data := memory[read_ptr];
      staged[read_ptr] := false;
      undefine memory[read_ptr];
      read_ptr := next_tag(read_ptr);
      freed := freed + 1;
    end;
    if bypass then
      read_ptr := next_tag(read_ptr);
      freed := freed + 1;
    end;
    if write then
      if staged[north_tag] then
        error "staging entry overwritten before it was read";
      end;
      staged[north_tag] := true;
      memory[north_tag] := north_data;
    end;
    if freed > 1 then
      error "two tags freed in one cycle";
    end;

    -- Freed tags to the front end
    if free_south then
      free_tags := free_tags + 1;
    end;
    free_south := free_mid;
    free_mid := freed = 1;

    -- Front-end read, the tag becomes outstanding at the fabric
    if issue then
      t := alloc_ptr;
      cover "tag reissued while its segment waits in the dispatcher"
        dispatch_valid & !dispatch & dispatch_data.tag = t;
      if outstanding[t] | staged[t] | owed_fresh[t] | owed_stale[t]
         | (north_valid & north_tag = t & !bypass) then
        error "tag allocated while still owned";
      end;
      outstanding[t] := true;
      owed_fresh[t] := true;
      lap[t] := !lap[t];
      alloc_ptr := next_tag(alloc_ptr);
      free_tags := free_tags - 1;
    end;

    -- Partitions free queue entries and return credits
    for q : partition_t do
      if (consume >> q) % 2 = 1 & held[q] > 0 then
        held[q] := held[q] - 1;
        credit[q] := credit[q] + 1;
      end;
    end;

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
        if !outstanding[arrival_tag] then
          error "response for a tag that is not outstanding";
        end;
        outstanding[arrival_tag] := false;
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

liveness "every segment can be dispatched"
  !north_valid & !read_valid & !dispatch_valid
  & forall t : tag_t do !outstanding[t] & !staged[t] end;
