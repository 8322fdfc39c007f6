-- ============================================================================
-- rfd_protocol.m : request, tag and watermark protocol of Gwalior-RFD
-- ============================================================================

-- Sizes, the smallest at which requests of two cores collide
const
  CORES         : 2;
  CORE_QUEUE    : 2;
  TAGS          : 4;
  SLOTS         : 2;
  MAX_WATERMARK : 1;
  MAX_SEGMENTS  : 2;
  WINDOW_DEPTH  : 2;
  REQUESTS      : 3;
  LOWERS        : 1;
  RESETS        : 1;

  -- Core 1 writes the frame in slot 0 and reads only slot 1 as its reference
  WRITER_CORE   : 1;
  WRITER_SLOT   : 0;

  -- Design switches, set to the specified behaviour
  SHARED_READY     : false;
  ARBITER_HOLDS    : false;
  DRAIN_WINDOW     : true;
  CFG_BLOCKS_ISSUE : true;
  FREE_AT_DISPATCH : true;

type
  core_t      : 0..CORES-1;
  tag_t       : 0..TAGS-1;
  credit_t    : 0..TAGS;
  slot_t      : 0..SLOTS-1;
  watermark_t : 0..MAX_WATERMARK;
  need_t      : 1..MAX_WATERMARK;
  segments_t  : 1..MAX_SEGMENTS;
  segment_t   : 0..MAX_SEGMENTS-1;
  entry_t     : 0..CORE_QUEUE-1;
  fill_t      : 0..CORE_QUEUE;
  window_i    : 0..WINDOW_DEPTH-1;
  windows_t   : 0..WINDOW_DEPTH;

  -- Position of a request among its core's open requests, oldest at 0
  order_t     : 0..CORE_QUEUE+WINDOW_DEPTH;

  request_t : record
    slot     : slot_t;
    need     : need_t;
    segments : segments_t;
    order    : order_t;
  end;

  -- Identity of the read whose data a response carries
  data_t : record
    stale   : boolean;
    core    : core_t;
    order   : order_t;
    segment : segment_t;
  end;

  window_t : record
    core     : core_t;
    order    : order_t;
    segments : segments_t;
  end;

  tag_state_t : enum { TAG_FREE, TAG_OUTSTANDING, TAG_STAGED };

var
  -- MC arbiter port
  port_valid   : boolean;
  port_core    : core_t;
  port_request : request_t;

  -- Per-core queues
  queue        : array [core_t] of array [entry_t] of request_t;
  fill         : array [core_t] of fill_t;
  ready        : array [core_t] of boolean;
  open_count   : array [core_t] of order_t;

  -- Frame table and configuration path
  table_watermark : array [slot_t] of watermark_t;
  spec_watermark  : array [slot_t] of watermark_t;
  cfg_valid       : boolean;
  cfg_slot        : slot_t;
  cfg_value       : watermark_t;
  writer_row_done : boolean;

  -- Request issue
  issuing       : boolean;
  issue_core    : core_t;
  issue_order   : order_t;
  issue_total   : segments_t;
  issue_next    : segment_t;

  -- Tag ring and staging buffer
  alloc_ptr     : tag_t;
  read_ptr      : tag_t;
  credits       : credit_t;
  free_flight   : credit_t;
  tag_state     : array [tag_t] of tag_state_t;
  staged        : array [tag_t] of data_t;

  -- Fabric, at most one fresh and one stale response a tag
  fabric_fresh  : array [tag_t] of boolean;
  fabric_data   : array [tag_t] of data_t;
  fabric_stale  : array [tag_t] of boolean;

  -- Assembler
  windows       : array [window_i] of window_t;
  window_count  : windows_t;
  segments_out  : segment_t;

  -- Reset
  drain         : boolean;
  resets_left   : 0..RESETS;

  -- What the cores and software have left to do
  requests_left : array [core_t] of 0..REQUESTS;
  lowers_left   : 0..LOWERS;

-- ============================================================================
-- Helpers
-- ============================================================================

function port_ready(c : core_t) : boolean;
begin
  if SHARED_READY then
    return forall k : core_t do ready[k] end;
  end;
  return ready[c];
end;

function released(r : request_t) : boolean;
begin
  return r.need <= table_watermark[r.slot];
end;

function tags_in_use() : credit_t;
var n : credit_t;
begin
  n := 0;
  for t : tag_t do
    if tag_state[t] != TAG_FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

-- A returned window of core c moves every younger request of c one place up
procedure retire(c : core_t);
begin
  for e : entry_t do
    if e < fill[c] then
      queue[c][e].order := queue[c][e].order - 1;
    end;
  end;
  if port_valid & port_core = c then
    port_request.order := port_request.order - 1;
  end;
  if issuing & issue_core = c then
    issue_order := issue_order - 1;
  end;
  for w : window_i do
    if w < window_count & windows[w].core = c then
      windows[w].order := windows[w].order - 1;
    end;
  end;
  for t : tag_t do
    if fabric_fresh[t] & fabric_data[t].core = c then
      fabric_data[t].order := fabric_data[t].order - 1;
    end;
    if tag_state[t] = TAG_STAGED & !staged[t].stale & staged[t].core = c then
      staged[t].order := staged[t].order - 1;
    end;
  end;
  open_count[c] := open_count[c] - 1;
end;

procedure enqueue(c : core_t; r : request_t);
begin
  if fill[c] >= CORE_QUEUE then
    error "request transferred into a full queue";
  end;
  queue[c][fill[c]] := r;
  fill[c] := fill[c] + 1;
  if fill[c] = CORE_QUEUE then
    ready[c] := false;
  end;
end;

procedure clear_block();
begin
  port_valid := false;
  undefine port_core;
  undefine port_request;
  for c : core_t do
    undefine queue[c];
    fill[c] := 0;
    ready[c] := true;
    open_count[c] := 0;
  end;
  for s : slot_t do
    table_watermark[s] := 0;
    spec_watermark[s] := 0;
  end;
  cfg_valid := false;
  undefine cfg_slot;
  undefine cfg_value;
  writer_row_done := false;
  issuing := false;
  undefine issue_core;
  undefine issue_order;
  undefine issue_total;
  undefine issue_next;
  alloc_ptr := 0;
  read_ptr := 0;
  credits := TAGS;
  free_flight := 0;
  for t : tag_t do
    tag_state[t] := TAG_FREE;
    undefine staged[t];
  end;
  undefine windows;
  window_count := 0;
  segments_out := 0;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate "idle"
begin
  clear_block();
  for t : tag_t do
    fabric_fresh[t] := false;
    fabric_stale[t] := false;
    undefine fabric_data[t];
  end;
  drain := false;
  resets_left := RESETS;
  for c : core_t do
    requests_left[c] := REQUESTS;
  end;
  lowers_left := LOWERS;
end;

-- ============================================================================
-- MC request port
-- ============================================================================

-- The arbiter offers a request only to a core whose ready bit is high
ruleset c : core_t; s : slot_t; n : need_t; k : segments_t do
  rule "request"
    !ARBITER_HOLDS & port_ready(c) & requests_left[c] > 0
    & !(c = WRITER_CORE & s = WRITER_SLOT)
  ==>
  var r : request_t;
  begin
    requests_left[c] := requests_left[c] - 1;
    r.slot := s;
    r.need := n;
    r.segments := k;
    r.order := open_count[c];
    open_count[c] := open_count[c] + 1;
    enqueue(c, r);
  end;
end;

-- Variant: the arbiter holds a request on the port until its core is ready
ruleset c : core_t; s : slot_t; n : need_t; k : segments_t do
  rule "offer held request"
    ARBITER_HOLDS & !port_valid & requests_left[c] > 0
    & !(c = WRITER_CORE & s = WRITER_SLOT)
  ==>
  begin
    requests_left[c] := requests_left[c] - 1;
    port_valid := true;
    port_core := c;
    port_request.slot := s;
    port_request.need := n;
    port_request.segments := k;
    port_request.order := open_count[c];
    open_count[c] := open_count[c] + 1;
  end;
end;

rule "transfer held request"
  ARBITER_HOLDS & port_valid & port_ready(port_core)
==>
begin
  enqueue(port_core, port_request);
  port_valid := false;
  undefine port_core;
  undefine port_request;
end;

-- ============================================================================
-- Configuration writes
-- ============================================================================

-- The writer advances its frame's watermark one row after each of its own
-- windows, or freely once it has no reference reads left
rule "writer advances watermark"
  !cfg_valid & spec_watermark[WRITER_SLOT] < MAX_WATERMARK
  & (writer_row_done
     | (requests_left[WRITER_CORE] = 0 & open_count[WRITER_CORE] = 0))
==>
begin
  writer_row_done := false;
  spec_watermark[WRITER_SLOT] := spec_watermark[WRITER_SLOT] + 1;
  cfg_valid := true;
  cfg_slot := WRITER_SLOT;
  cfg_value := spec_watermark[WRITER_SLOT];
end;

-- Software writes any watermark to the other slots, and lowers one a bounded
-- number of times so that every run ends
ruleset s : slot_t; v : watermark_t do
  rule "software writes watermark"
    !cfg_valid & s != WRITER_SLOT & v != spec_watermark[s]
    & (v > spec_watermark[s] | lowers_left > 0)
  ==>
  begin
    if v < spec_watermark[s] then
      lowers_left := lowers_left - 1;
    end;
    spec_watermark[s] := v;
    cfg_valid := true;
    cfg_slot := s;
    cfg_value := v;
  end;
end;

rule "write reaches frame table"
  cfg_valid
==>
begin
  table_watermark[cfg_slot] := cfg_value;
  cfg_valid := false;
  undefine cfg_slot;
  undefine cfg_value;
end;

-- ============================================================================
-- Request issue
-- ============================================================================

-- Round robin among released heads is free, so any released head may start
ruleset c : core_t do
  rule "request begins to issue"
    !issuing & !drain & fill[c] > 0 & released(queue[c][0])
    & window_count < WINDOW_DEPTH & !(CFG_BLOCKS_ISSUE & cfg_valid)
  ==>
  var r : request_t;
  begin
    r := queue[c][0];
    cover "request issues past a core held on its watermark"
      exists k : core_t do k != c & fill[k] > 0 & !released(queue[k][0]) end;
    if r.need > spec_watermark[r.slot] then
      error "request released on a watermark that a later write replaced";
    end;

    for e : entry_t do
      if e + 1 < fill[c] then
        queue[c][e] := queue[c][e + 1];
      end;
    end;
    fill[c] := fill[c] - 1;
    undefine queue[c][fill[c]];
    ready[c] := true;

    issuing := true;
    issue_core := c;
    issue_order := r.order;
    issue_total := r.segments;
    issue_next := 0;

    windows[window_count].core := c;
    windows[window_count].order := r.order;
    windows[window_count].segments := r.segments;
    window_count := window_count + 1;
  end;
end;

rule "read issues"
  issuing & !drain & credits > 0
==>
var t : tag_t;
begin
  t := alloc_ptr;
  cover "tag ring wraps with responses out of order"
    tag_state[(t + 1) % TAGS] = TAG_OUTSTANDING & tag_state[(t + 2) % TAGS] = TAG_STAGED;
  if tag_state[t] != TAG_FREE then
    error "tag allocated while the block still owns it";
  end;
  if fabric_fresh[t] | fabric_stale[t] then
    error "tag allocated while the fabric still owes a response for it";
  end;

  tag_state[t] := TAG_OUTSTANDING;
  fabric_fresh[t] := true;
  fabric_data[t].stale := false;
  fabric_data[t].core := issue_core;
  fabric_data[t].order := issue_order;
  fabric_data[t].segment := issue_next;
  alloc_ptr := (alloc_ptr + 1) % TAGS;
  credits := credits - 1;

  if issue_next + 1 = issue_total then
    issuing := false;
    undefine issue_core;
    undefine issue_order;
    undefine issue_total;
    undefine issue_next;
  else
    issue_next := issue_next + 1;
  end;
end;

-- ============================================================================
-- Fabric responses, in any order
-- ============================================================================

ruleset t : tag_t do
  rule "fresh response"
    fabric_fresh[t]
  ==>
  begin
    fabric_fresh[t] := false;
    if !drain then
      switch tag_state[t]
        case TAG_OUTSTANDING:
          tag_state[t] := TAG_STAGED;
          staged[t] := fabric_data[t];
          if !FREE_AT_DISPATCH then
            free_flight := free_flight + 1;
          end;
        else
          error "response for a tag that is not outstanding";
      end;
    end;
    undefine fabric_data[t];
  end;
end;

ruleset t : tag_t do
  rule "stale response"
    fabric_stale[t]
  ==>
  begin
    fabric_stale[t] := false;
    cover "stale response dropped in the drain window" drain;
    if !drain then
      switch tag_state[t]
        case TAG_OUTSTANDING:
          tag_state[t] := TAG_STAGED;
          staged[t].stale := true;
        else
          error "stale response after the drain window";
      end;
    end;
  end;
end;

-- The fabric answers within 4,096 cycles, so the window outlasts every stale response
rule "drain window ends"
  drain & forall t : tag_t do !fabric_stale[t] end
==>
begin
  drain := false;
end;

-- ============================================================================
-- Staging read in tag order, decode and assembly
-- ============================================================================

rule "segment dispatched"
  tag_state[read_ptr] = TAG_STAGED
==>
var
  d : data_t;
  w : window_t;
begin
  d := staged[read_ptr];
  tag_state[read_ptr] := TAG_FREE;
  undefine staged[read_ptr];
  read_ptr := (read_ptr + 1) % TAGS;
  if FREE_AT_DISPATCH then
    free_flight := free_flight + 1;
  end;

  -- Assembly against the oldest open window
  if window_count = 0 then
    error "segment returned with no window open";
  end;
  w := windows[0];
  if d.stale then
    error "window returned a stale response";
  end;
  if d.core != w.core | d.order != w.order | d.segment != segments_out then
    error "window returned data of another read";
  end;

  if segments_out + 1 < w.segments then
    segments_out := segments_out + 1;
  else
    segments_out := 0;
    if w.order != 0 then
      error "windows of one core returned out of request order";
    end;
    for i : window_i do
      if i + 1 < window_count then
        windows[i] := windows[i + 1];
      end;
    end;
    window_count := window_count - 1;
    undefine windows[window_count];
    if w.core = WRITER_CORE then
      cover "writer's window returns while its frame holds a reader"
        exists k : core_t do fill[k] > 0 & queue[k][0].slot = WRITER_SLOT end;
      writer_row_done := true;
    end;
    retire(w.core);
  end;
end;

rule "freed tag reaches front end"
  free_flight > 0
==>
begin
  free_flight := free_flight - 1;
  credits := credits + 1;
end;

-- ============================================================================
-- Reset
-- ============================================================================

rule "reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  clear_block();
  for t : tag_t do
    if fabric_fresh[t] then
      if fabric_stale[t] then
        error "two stale responses owed for one tag";
      end;
      fabric_stale[t] := true;
    end;
    fabric_fresh[t] := false;
    undefine fabric_data[t];
  end;
  drain := DRAIN_WINDOW;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "every tag is free, owned or on its way back"
  credits + free_flight + tags_in_use() = TAGS;

-- A run that stops with a request open is a deadlock
rule "every request returned"
  forall c : core_t do open_count[c] = 0 end & !port_valid
==>
begin
end;
