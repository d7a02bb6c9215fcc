-- ----------------------------------------------------------------------------
-- dlp_messages.m : cluster store ring and lane writer messages
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Sizes
-- ============================================================================

const
  PARTS         : 2;
  LANES         : 2;
  SLOTS         : 2;
  MAX_ROWS      : 2;
  MAX_READS     : 2;
  PACKET_WORDS  : 2 + PARTS * MAX_ROWS;
  BACKLOG_LIMIT : 2;
  FIFO_DEPTH    : BACKLOG_LIMIT + PACKET_WORDS;

  -- Crossing numbers wrap at twice the ring size, as 128 does against 64.
  XINGS         : 2 * SLOTS;

  -- Without timing only the number of live crossings bounds the queues.
  LIVE_MAX      : 3;
  QUEUE_DEPTH   : LIVE_MAX;
  ORDER_DEPTH   : LIVE_MAX;
  BACKLOG_MAX   : LIVE_MAX * PACKET_WORDS;

-- ============================================================================
-- Types
-- ============================================================================

type
  part_t     : 0 .. PARTS - 1;
  step_t     : 0 .. 2 * PARTS;
  lane_t     : 0 .. LANES - 1;
  slot_t     : 0 .. SLOTS - 1;
  xing_t     : 0 .. XINGS - 1;
  rows_t     : 0 .. MAX_ROWS;
  row_t      : 0 .. MAX_ROWS - 1;
  word_t     : 0 .. PACKET_WORDS - 1;
  length_t   : 0 .. PACKET_WORDS;
  backlog_t  : 0 .. BACKLOG_MAX;

  slot_entry : record
    busy   : boolean;
    owner  : xing_t;
    count  : rows_t;
    data   : array [row_t] of xing_t;
  end;

  count_message : record
    valid : boolean;
    xing  : xing_t;
    count : rows_t;
    lost  : boolean;
  end;

  assignment : record
    xing      : xing_t;
    counts    : array [part_t] of rows_t;
    truncated : boolean;
    length    : length_t;
  end;

  response : record
    data : xing_t;
    part : part_t;
    row  : row_t;
  end;

  writer_state : record
    active    : boolean;
    job       : assignment;
    step      : step_t;
    row       : row_t;
    written   : length_t;
    responses : array [0 .. MAX_READS - 1] of response;
    pending   : 0 .. MAX_READS;
  end;

  packet : record
    xing   : xing_t;
    length : length_t;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  ring       : array [part_t] of array [slot_t] of slot_entry;
  counts     : array [part_t] of count_message;
  next_xing  : xing_t;

  backlog    : array [lane_t] of backlog_t;
  queue      : array [lane_t] of array [0 .. QUEUE_DEPTH - 1] of assignment;
  queued     : array [lane_t] of 0 .. QUEUE_DEPTH;
  writer     : array [lane_t] of writer_state;

  fifo_count : array [lane_t] of 0 .. FIFO_DEPTH;

  -- checker state
  order      : array [lane_t] of array [0 .. ORDER_DEPTH - 1] of packet;
  ordered    : array [lane_t] of 0 .. ORDER_DEPTH;
  releases   : array [part_t] of array [xing_t] of 0 .. 1;
  alive      : array [xing_t] of 0 .. 2;

-- ============================================================================
-- Helpers
-- ============================================================================

function slot_of(x : xing_t) : slot_t;
begin
  return x % SLOTS;
end;

function word_index(job : assignment; p : part_t; r : row_t) : word_t;
var index : 0 .. PACKET_WORDS;
begin
  index := 2 + r;
  for q : part_t do
    if q < p then
      index := index + job.counts[q];
    endif;
  end;
  return index;
end;

function live() : 0 .. XINGS;
var n : 0 .. XINGS;
begin
  n := 0;
  for x : xing_t do
    if alive[x] > 0 then
      n := n + 1;
    endif;
  end;
  return n;
end;

procedure retire(x : xing_t);
begin
  alive[x] := alive[x] - 1;
  if alive[x] = 0 then
    for p : part_t do
      releases[p][x] := 0;
    end;
  endif;
end;

procedure release(p : part_t; x : xing_t);
var s : slot_t;
begin
  if releases[p][x] = 1 then
    error "crossing released twice in one partition";
  endif;
  releases[p][x] := 1;

  -- A release only frees the slot of its own crossing.
  s := slot_of(x);
  if ring[p][s].busy & ring[p][s].owner = x then
    ring[p][s].busy := false;
    undefine ring[p][s].owner;
    undefine ring[p][s].count;
    undefine ring[p][s].data;
  endif;
end;

procedure fifo_write(k : lane_t; x : xing_t; w : word_t);
var position : 0 .. FIFO_DEPTH + PACKET_WORDS;
    found    : boolean;
begin
  if fifo_count[k] = FIFO_DEPTH then
    error "lane FIFO written while full";
  endif;

  -- The FIFO keeps no words, so lane order is checked as they are written.
  position := fifo_count[k];
  found := false;
  for i : 0 .. ORDER_DEPTH - 1 do
    if !found & i < ordered[k] then
      if position < order[k][i].length then
        if order[k][i].xing != x | position != w then
          error "lane word out of order";
        endif;
        found := true;
      else
        position := position - order[k][i].length;
      endif;
    endif;
  end;
  if !found then
    error "lane word without an assigned packet";
  endif;

  fifo_count[k] := fifo_count[k] + 1;
end;

-- Reads come first, partition by partition, then the releases without data.
function nodata(k : lane_t) : boolean;
begin
  return writer[k].step >= PARTS;
end;

function target(k : lane_t) : part_t;
begin
  return writer[k].step % PARTS;
end;

function wanted(k : lane_t; step : step_t) : boolean;
begin
  if step = 2 * PARTS then
    return true;
  elsif step < PARTS then
    return !writer[k].job.truncated & writer[k].job.counts[step] > 0;
  else
    return writer[k].job.truncated | writer[k].job.counts[step - PARTS] = 0;
  endif;
end;

procedure settle(k : lane_t);
begin
  for i : step_t do
    if !wanted(k, writer[k].step) then
      writer[k].step := writer[k].step + 1;
    endif;
  end;
  if writer[k].step >= PARTS then
    undefine writer[k].row;
  endif;
end;

procedure advance(k : lane_t);
begin
  if nodata(k) then
    writer[k].step := writer[k].step + 1;
  elsif writer[k].row + 1 >= writer[k].job.counts[target(k)] then
    writer[k].step := writer[k].step + 1;
    writer[k].row := 0;
  else
    writer[k].row := writer[k].row + 1;
  endif;
  settle(k);
end;

-- ============================================================================
-- Finder write and count
-- ============================================================================

ruleset c0 : rows_t; c1 : rows_t do
  rule "finder write"
    !counts[0].valid & !counts[1].valid & alive[next_xing] = 0 & live() < LIVE_MAX
  ==>
  var s : slot_t;
      c : rows_t;
  begin
    s := slot_of(next_xing);
    for p : part_t do
      if p = 0 then c := c0; else c := c1; endif;
      counts[p].valid := true;
      counts[p].xing := next_xing;
      counts[p].count := c;

      -- Busy slot: nothing is written and the count goes out lost
      if ring[p][s].busy then
        counts[p].lost := true;
      else
        counts[p].lost := false;
        ring[p][s].busy := true;
        ring[p][s].owner := next_xing;
        ring[p][s].count := c;
        for r : row_t do
          if r < c then
            ring[p][s].data[r] := next_xing;
          endif;
        end;
      endif;
    end;

    alive[next_xing] := 2;
    next_xing := (next_xing + 1) % XINGS;
  end;
end;

-- ============================================================================
-- Allocation
-- ============================================================================

rule "allocation"
  counts[0].valid & counts[1].valid
==>
var lane  : lane_t;
    job   : assignment;
    lost  : boolean;
    total : 0 .. PARTS * MAX_ROWS;
begin
  if counts[0].xing != counts[1].xing then
    error "counts of different crossings meet at the allocator";
  endif;

  -- Least backlog, lowest lane on a tie
  lane := 0;
  for k : lane_t do
    if backlog[k] < backlog[lane] then
      lane := k;
    endif;
  end;

  lost := false;
  total := 0;
  job.xing := counts[0].xing;
  for p : part_t do
    job.counts[p] := counts[p].count;
    total := total + counts[p].count;
    lost := lost | counts[p].lost;
  end;
  job.truncated := lost | backlog[lane] >= BACKLOG_LIMIT;
  if job.truncated then
    job.length := 2;
  else
    job.length := 2 + total;
  endif;

  backlog[lane] := backlog[lane] + job.length;

  if queued[lane] = QUEUE_DEPTH then
    error "assignment queue overflow";
  endif;
  queue[lane][queued[lane]] := job;
  queued[lane] := queued[lane] + 1;

  if ordered[lane] = ORDER_DEPTH then
    error "order checker overflow";
  endif;
  order[lane][ordered[lane]].xing := job.xing;
  order[lane][ordered[lane]].length := job.length;
  ordered[lane] := ordered[lane] + 1;

  for p : part_t do
    counts[p].valid := false;
    undefine counts[p].xing;
    undefine counts[p].count;
    undefine counts[p].lost;
  end;
end;

-- ============================================================================
-- Lane writers
-- ============================================================================

ruleset k : lane_t do

  -- Assignment taken and header written
  rule "writer start"
    !writer[k].active & queued[k] > 0
  ==>
  begin
    writer[k].active := true;
    writer[k].job := queue[k][0];
    writer[k].step := 0;
    writer[k].row := 0;
    writer[k].pending := 0;
    settle(k);

    for i : 0 .. QUEUE_DEPTH - 2 do
      queue[k][i] := queue[k][i + 1];
    end;
    undefine queue[k][QUEUE_DEPTH - 1];
    queued[k] := queued[k] - 1;

    fifo_write(k, writer[k].job.xing, 0);
    fifo_write(k, writer[k].job.xing, 1);
    writer[k].written := 2;
  end;

  -- Response into the lane FIFO
  rule "fifo write"
    writer[k].active & writer[k].pending > 0
  ==>
  var head : response;
      index : word_t;
  begin
    head := writer[k].responses[0];
    if head.data != writer[k].job.xing then
      error "writer received a row of another crossing";
    endif;
    index := word_index(writer[k].job, head.part, head.row);
    if index != writer[k].written then
      error "row returned out of order";
    endif;

    fifo_write(k, writer[k].job.xing, index);
    writer[k].written := writer[k].written + 1;

    for i : 0 .. MAX_READS - 2 do
      writer[k].responses[i] := writer[k].responses[i + 1];
    end;
    undefine writer[k].responses[MAX_READS - 1];
    writer[k].pending := writer[k].pending - 1;
  end;

  -- Packet complete
  rule "writer done"
    writer[k].active & writer[k].step = 2 * PARTS & writer[k].pending = 0
  ==>
  var x : xing_t;
  begin
    x := writer[k].job.xing;
    if writer[k].written != writer[k].job.length then
      error "packet finished short";
    endif;
    for p : part_t do
      if releases[p][x] != 1 then
        error "crossing finished without a release in every partition";
      endif;
    end;
    retire(x);

    writer[k].active := false;
    undefine writer[k].job;
    undefine writer[k].step;
    undefine writer[k].row;
    undefine writer[k].written;
  end;

end;

-- ============================================================================
-- Partition read ports
-- ============================================================================

-- Any writer with a request for the partition may be granted first.
ruleset p : part_t; k : lane_t do
  rule "writer read"
    writer[k].active & writer[k].step < 2 * PARTS & target(k) = p
    & (nodata(k) | writer[k].pending < MAX_READS)
  ==>
  var x : xing_t;
      s : slot_t;
      r : row_t;
      last : boolean;
  begin
    x := writer[k].job.xing;
    s := slot_of(x);

    -- Release without data
    if nodata(k) then
      release(p, x);
    else
      r := writer[k].row;
      if !ring[p][s].busy | ring[p][s].owner != x then
        error "read of a slot that the crossing does not own";
      endif;
      if ring[p][s].count != writer[k].job.counts[p] then
        error "slot count differs from the assignment";
      endif;
      writer[k].responses[writer[k].pending].data := ring[p][s].data[r];
      writer[k].responses[writer[k].pending].part := p;
      writer[k].responses[writer[k].pending].row := r;
      writer[k].pending := writer[k].pending + 1;

      last := r + 1 = writer[k].job.counts[p];
      if last then
        release(p, x);
      endif;
    endif;

    advance(k);
  end;
end;

-- ============================================================================
-- Link read
-- ============================================================================

ruleset k : lane_t do
  -- The link takes a packet once all of its words are in the FIFO, which
  -- keeps the state space small. Word timing is left to the pipeline model.
  rule "link read"
    ordered[k] > 0 & fifo_count[k] >= order[k][0].length
  ==>
  var x : xing_t;
  begin
    x := order[k][0].xing;
    fifo_count[k] := fifo_count[k] - order[k][0].length;
    backlog[k] := backlog[k] - order[k][0].length;

    for i : 0 .. ORDER_DEPTH - 2 do
      order[k][i] := order[k][i + 1];
    end;
    undefine order[k][ORDER_DEPTH - 1];
    ordered[k] := ordered[k] - 1;
    retire(x);
  end;
end;

-- ============================================================================
-- Reset
-- ============================================================================

startstate "reset"
begin
  for p : part_t do
    for s : slot_t do
      ring[p][s].busy := false;
      undefine ring[p][s].owner;
      undefine ring[p][s].count;
      undefine ring[p][s].data;
    end;
    counts[p].valid := false;
    undefine counts[p].xing;
    undefine counts[p].count;
    undefine counts[p].lost;
    for x : xing_t do
      releases[p][x] := 0;
    end;
  end;
  next_xing := 0;

  for k : lane_t do
    backlog[k] := 0;
    undefine queue[k];
    queued[k] := 0;
    writer[k].active := false;
    undefine writer[k].job;
    undefine writer[k].step;
    undefine writer[k].row;
    undefine writer[k].written;
    undefine writer[k].responses;
    writer[k].pending := 0;
    fifo_count[k] := 0;
    undefine order[k];
    ordered[k] := 0;
  end;

  for x : xing_t do
    alive[x] := 0;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "busy slot belongs to a live unreleased crossing"
  forall p : part_t do forall s : slot_t do
    ring[p][s].busy ->
      (slot_of(ring[p][s].owner) = s
       & alive[ring[p][s].owner] > 0
       & releases[p][ring[p][s].owner] = 0)
  end end;

invariant "backlog equals the words assigned and not sent"
  forall k : lane_t do
    backlog[k] =
      (ordered[k] >= 1 ? order[k][0].length : 0)
    + (ordered[k] >= 2 ? order[k][1].length : 0)
    + (ordered[k] >= 3 ? order[k][2].length : 0)
  end;

invariant "FIFO holds no more than the backlog"
  forall k : lane_t do
    fifo_count[k] <= backlog[k]
  end;
