-- ----------------------------------------------------------------------------
-- dlp_pipeline.m : allocator and lane writers, cycle by cycle
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Sizes and timing
-- ============================================================================

const
  PARTS           : 2;
  LANES           : 2;
  SLOTS           : 4;
  XINGS           : 2 * SLOTS;

  -- A row holds one word, not four, so that two writers load a read port
  -- as hard as eight do. Staging keeps its four rows.
  MAX_ROWS        : 2;
  MAX_READS       : 4;
  STAGING         : 4;
  PACKET_WORDS    : 2 + PARTS * MAX_ROWS;

  -- Limit and FIFO keep the ratio of 128 to 256 words.
  BACKLOG_LIMIT   : PACKET_WORDS;
  FIFO_DEPTH      : 2 * BACKLOG_LIMIT;
  FIFO_BOUND      : BACKLOG_LIMIT - 1 + PACKET_WORDS;
  BACKLOG_MAX     : FIFO_DEPTH + 4;
  QUEUE_DEPTH     : 4;
  OUT_DEPTH       : 8;

  -- A row granted in cycle g can be written to the FIFO in cycle g + 5.
  READ_STAGES     : 4;

  -- A release clears busy at the edge where the read address enters the macro.
  RELEASE_STAGES  : 2;

  WAIT_LIMIT      : 16;

  -- Read arbitration. FIFO_LEVEL is the rule of release 2.1.
  RUNWAY          : 0;
  FIFO_LEVEL      : 1;
  OLDEST_FIRST    : 2;
  ARBITRATION     : RUNWAY;

  -- A writer whose packet has not started ranks this many words later.
  START_WORDS     : 5;

  -- Inputs
  ANY_COUNTS      : 0;
  STARVE_CASE     : 1;
  INPUTS          : ANY_COUNTS;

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
  length_t   : 0 .. PACKET_WORDS;
  backlog_t  : 0 .. BACKLOG_MAX;
  phase_t    : 0 .. 3;
  rank_t     : 0 .. FIFO_DEPTH + MAX_READS + STAGING + START_WORDS;

  slot_entry : record
    busy  : boolean;
    owner : xing_t;
  end;

  assignment : record
    xing      : xing_t;
    counts    : array [part_t] of rows_t;
    truncated : boolean;
    length    : length_t;
    ready     : boolean;
  end;

  busy_check : record
    valid : boolean;
    xing  : xing_t;
    lost  : array [part_t] of boolean;
  end;

  allocation : record
    valid : boolean;
    job   : assignment;
    lost  : boolean;
    lane  : lane_t;
    level : backlog_t;
  end;

  crc_combine : record
    valid : boolean;
    xing  : xing_t;
    lane  : lane_t;
  end;

  packet : record
    xing   : xing_t;
    length : length_t;
  end;

  lane_state : record
    -- assignment queue
    queue       : array [0 .. QUEUE_DEPTH - 1] of assignment;
    queued      : 0 .. QUEUE_DEPTH;

    -- lane writer
    active      : boolean;
    job         : assignment;
    written     : length_t;
    step        : step_t;
    row         : row_t;
    outstanding : 0 .. MAX_READS;
    staged      : 0 .. STAGING;
    wait        : 0 .. WAIT_LIMIT;

    -- lane FIFO and link side
    fifo        : 0 .. FIFO_DEPTH;
    packets     : array [0 .. OUT_DEPTH - 1] of packet;
    held        : 0 .. OUT_DEPTH;
    sending     : boolean;
    sent        : length_t;
  end;

  read_stage : record
    valid : boolean;
    lane  : lane_t;
  end;

  release_stage : record
    valid : boolean;
    xing  : xing_t;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  phase     : phase_t;
  capture   : xing_t;

  ring      : array [part_t] of array [slot_t] of slot_entry;
  reads     : array [part_t] of array [1 .. READ_STAGES] of read_stage;
  releases  : array [part_t] of array [1 .. RELEASE_STAGES] of release_stage;

  found     : busy_check;
  alloc     : allocation;
  combine   : crc_combine;
  backlog   : array [lane_t] of backlog_t;

  -- Each writer registers its rank, and the shared lane order register
  -- compares the registered ranks, so a grant in cycle t rests on the state
  -- at the start of cycle t - 2.
  rank      : array [lane_t] of rank_t;
  ahead     : array [lane_t] of array [lane_t] of boolean;

  lane      : array [lane_t] of lane_state;
  allocated : 0 .. LANES;

-- ============================================================================
-- Helpers
-- ============================================================================

-- Crossings counted back from the latest capture
function age(x : xing_t) : xing_t;
begin
  return (capture + XINGS - x) % XINGS;
end;

-- Reads come first, partition by partition, then the releases without data.
function nodata(k : lane_t) : boolean;
begin
  return lane[k].step >= PARTS;
end;

function target(k : lane_t) : part_t;
begin
  return lane[k].step % PARTS;
end;

function wanted(k : lane_t; step : step_t) : boolean;
begin
  if step = 2 * PARTS then
    return true;
  elsif step < PARTS then
    return !lane[k].job.truncated & lane[k].job.counts[step] > 0;
  else
    return lane[k].job.truncated | lane[k].job.counts[step - PARTS] = 0;
  endif;
end;

procedure settle(k : lane_t);
begin
  for i : step_t do
    if !wanted(k, lane[k].step) then
      lane[k].step := lane[k].step + 1;
    endif;
  end;
  if lane[k].step >= PARTS then
    undefine lane[k].row;
  endif;
end;

-- Writer k has a request for partition p that staging can take
function requesting(k : lane_t; p : part_t) : boolean;
begin
  if !lane[k].active then
    return false;
  elsif lane[k].step = 2 * PARTS then
    return false;
  elsif target(k) != p then
    return false;
  endif;
  return nodata(k) | lane[k].outstanding + lane[k].staged < STAGING;
end;

function winner(p : part_t) : 0 .. LANES;
var best : 0 .. LANES;
begin
  best := LANES;
  for k : lane_t do
    if requesting(k, p) then
      if best = LANES then
        best := k;
      elsif ARBITRATION = OLDEST_FIRST then
        if age(lane[k].job.xing) > age(lane[best].job.xing) then
          best := k;
        endif;
      elsif ahead[k][best] then
        best := k;
      endif;
    endif;
  end;
  return best;
end;

-- Every written word counts in the runway, because the link side starts a
-- packet on its header. A writer whose header is in and whose reads are not
-- all granted is urgent and ranks by its runway alone.
function next_rank(k : lane_t) : rank_t;
var words : rank_t;
begin
  if ARBITRATION = FIFO_LEVEL then
    return lane[k].fifo;
  endif;
  words := lane[k].fifo + lane[k].outstanding + lane[k].staged;
  if lane[k].active & lane[k].written >= 2 & lane[k].step < PARTS then
    return words;
  endif;
  return words + START_WORDS;
end;

procedure advance(k : lane_t);
begin
  if nodata(k) then
    lane[k].step := lane[k].step + 1;
  elsif lane[k].row + 1 >= lane[k].job.counts[target(k)] then
    lane[k].step := lane[k].step + 1;
    lane[k].row := 0;
  else
    lane[k].row := lane[k].row + 1;
  endif;
  settle(k);
end;

-- A crossing is alive until its last release has reached every partition.
function alive(x : xing_t) : boolean;
begin
  if found.valid & found.xing = x then return true; endif;
  if alloc.valid & alloc.job.xing = x then return true; endif;
  for k : lane_t do
    for i : 0 .. QUEUE_DEPTH - 1 do
      if i < lane[k].queued & lane[k].queue[i].xing = x then return true; endif;
    end;
    if lane[k].active & lane[k].step < 2 * PARTS & lane[k].job.xing = x then
      return true;
    endif;
  end;
  for p : part_t do
    for s : 1 .. RELEASE_STAGES do
      if releases[p][s].valid & releases[p][s].xing = x then return true; endif;
    end;
  end;
  return false;
end;

function assigned(k : lane_t) : 0 .. 2 * BACKLOG_MAX;
var words : 0 .. 2 * BACKLOG_MAX;
begin
  words := 0;
  if alloc.valid & !isundefined(alloc.lane) & !isundefined(alloc.job.length) then
    if alloc.lane = k then
      words := words + alloc.job.length;
    endif;
  endif;
  for i : 0 .. QUEUE_DEPTH - 1 do
    if i < lane[k].queued then
      words := words + lane[k].queue[i].length;
    endif;
  end;
  if lane[k].active & lane[k].written = 0 then
    words := words + lane[k].job.length;
  endif;
  for i : 0 .. OUT_DEPTH - 1 do
    if i < lane[k].held then
      words := words + lane[k].packets[i].length;
    endif;
  end;
  return words - lane[k].sent;
end;

-- ============================================================================
-- One clk_core cycle
-- ============================================================================

procedure clock(c0 : rows_t; c1 : rows_t);
var level    : array [lane_t] of 0 .. FIFO_DEPTH;
    ranked   : array [lane_t] of rank_t;
    start    : array [lane_t] of backlog_t;
    send     : array [lane_t] of boolean;
    write    : array [lane_t] of boolean;
    grant    : array [part_t] of 0 .. LANES;
    asked    : array [lane_t] of boolean;
    granted  : array [lane_t] of boolean;
    least    : lane_t;
    s        : slot_t;
    x        : xing_t;
    total    : 0 .. PARTS * MAX_ROWS;
    k        : 0 .. LANES;
    sum      : 0 .. BACKLOG_MAX + PACKET_WORDS;
begin
  for j : lane_t do
    level[j] := lane[j].fifo;
    ranked[j] := next_rank(j);
    start[j] := backlog[j];
    send[j] := false;
    write[j] := false;
    asked[j] := false;
    granted[j] := false;
  end;

  -- Writer takes the next assignment
  for j : lane_t do
    if !lane[j].active & lane[j].queued > 0 then
      lane[j].active := true;
      lane[j].job := lane[j].queue[0];
      lane[j].written := 0;
      lane[j].step := 0;
      lane[j].row := 0;
      settle(j);
      for i : 0 .. QUEUE_DEPTH - 2 do
        lane[j].queue[i] := lane[j].queue[i + 1];
      end;
      undefine lane[j].queue[QUEUE_DEPTH - 1];
      lane[j].queued := lane[j].queued - 1;
    endif;
  end;

  -- Read arbitration per partition
  for p : part_t do
    grant[p] := winner(p);
    for j : lane_t do
      if requesting(j, p) then
        asked[j] := true;
      endif;
    end;
  end;

  -- Link side, one word per clk_link cycle
  if phase % 2 = 0 then
    for j : lane_t do
      if lane[j].sending then
        if level[j] = 0 then
          error "lane underrun inside a packet";
        endif;
        send[j] := true;
      elsif lane[j].held > 0 & level[j] >= 2 then
        -- Packets leave in assignment order.
        for i : 1 .. OUT_DEPTH - 1 do
          if i < lane[j].held & age(lane[j].packets[i].xing) >= age(lane[j].packets[0].xing) then
            error "lane sends a packet ahead of an older one";
          endif;
        end;
        lane[j].sending := true;
        lane[j].sent := 0;
        send[j] := true;
      endif;

      if send[j] then
        lane[j].sent := lane[j].sent + 1;
        if lane[j].sent = lane[j].packets[0].length then
          for i : 0 .. OUT_DEPTH - 2 do
            lane[j].packets[i] := lane[j].packets[i + 1];
          end;
          undefine lane[j].packets[OUT_DEPTH - 1];
          lane[j].held := lane[j].held - 1;
          lane[j].sending := false;
          lane[j].sent := 0;
        endif;
      endif;
    end;
  endif;

  -- Writer FIFO write, header first
  for j : lane_t do
    if lane[j].active then
      if lane[j].written = 0 & lane[j].job.ready then
        if lane[j].held = OUT_DEPTH then
          error "link packet list overflow";
        endif;
        lane[j].packets[lane[j].held].xing := lane[j].job.xing;
        lane[j].packets[lane[j].held].length := lane[j].job.length;
        lane[j].held := lane[j].held + 1;
        write[j] := true;
      elsif lane[j].written = 1 then
        write[j] := true;
      elsif lane[j].staged > 0 then
        lane[j].staged := lane[j].staged - 1;
        write[j] := true;
      endif;
      if write[j] then
        lane[j].written := lane[j].written + 1;
      endif;
    endif;
  end;

  -- Busy check and table write for the crossing captured this period
  if phase = 3 then
    found.valid := true;
    found.xing := capture;
    s := capture % SLOTS;
    for p : part_t do
      if ring[p][s].busy then
        found.lost[p] := true;
      else
        found.lost[p] := false;
        ring[p][s].busy := true;
        ring[p][s].owner := capture;
      endif;
    end;
  endif;

  -- Release reaches the count table
  for p : part_t do
    if releases[p][RELEASE_STAGES].valid then
      x := releases[p][RELEASE_STAGES].xing;
      s := x % SLOTS;
      if ring[p][s].busy & ring[p][s].owner = x then
        ring[p][s].busy := false;
        undefine ring[p][s].owner;
      endif;
    endif;
    for i : 2 .. RELEASE_STAGES do
      releases[p][RELEASE_STAGES + 2 - i] := releases[p][RELEASE_STAGES + 1 - i];
    end;
    releases[p][1].valid := false;
    undefine releases[p][1].xing;
  end;

  -- Read data reaches staging
  for p : part_t do
    if reads[p][READ_STAGES].valid then
      lane[reads[p][READ_STAGES].lane].staged := lane[reads[p][READ_STAGES].lane].staged + 1;
      lane[reads[p][READ_STAGES].lane].outstanding := lane[reads[p][READ_STAGES].lane].outstanding - 1;
    endif;
    for i : 2 .. READ_STAGES do
      reads[p][READ_STAGES + 2 - i] := reads[p][READ_STAGES + 1 - i];
    end;
    reads[p][1].valid := false;
    undefine reads[p][1].lane;
  end;

  -- Grants
  for p : part_t do
    k := grant[p];
    if k < LANES then
      granted[k] := true;
      x := lane[k].job.xing;
      if !nodata(k) then
        s := x % SLOTS;
        if !ring[p][s].busy | ring[p][s].owner != x then
          error "read of a slot that the crossing does not own";
        endif;
        reads[p][1].valid := true;
        reads[p][1].lane := k;
        lane[k].outstanding := lane[k].outstanding + 1;
      endif;
      if nodata(k) | lane[k].row + 1 = lane[k].job.counts[p] then
        releases[p][1].valid := true;
        releases[p][1].xing := x;
      endif;
      advance(k);
    endif;
  end;

  -- Starvation watchdog
  for j : lane_t do
    if asked[j] & !granted[j] then
      if lane[j].wait + 1 = WAIT_LIMIT then
        error "read request starved";
      endif;
      lane[j].wait := lane[j].wait + 1;
    else
      lane[j].wait := 0;
    endif;
  end;

  -- Writer finished
  for j : lane_t do
    if lane[j].active & lane[j].step = 2 * PARTS & lane[j].written = lane[j].job.length then
      lane[j].active := false;
      undefine lane[j].job;
      undefine lane[j].written;
      undefine lane[j].step;
      undefine lane[j].row;
    endif;
  end;

  -- FIFO occupancy
  for j : lane_t do
    if write[j] & !send[j] then
      if lane[j].fifo = FIFO_DEPTH then
        error "lane FIFO written while full";
      endif;
      lane[j].fifo := lane[j].fifo + 1;
    elsif send[j] & !write[j] then
      lane[j].fifo := lane[j].fifo - 1;
    endif;
    if send[j] then
      backlog[j] := backlog[j] - 1;
    endif;
  end;

  -- Allocator step 1, counts and lost flags
  if phase = 1 & found.valid then
    alloc.valid := true;
    alloc.job.xing := found.xing;
    alloc.job.counts[0] := c0;
    alloc.job.counts[1] := c1;
    alloc.lost := found.lost[0] | found.lost[1];
    found.valid := false;
    undefine found.xing;
    undefine found.lost;
  endif;

  -- Allocator step 2, least backlog
  if phase = 2 & alloc.valid then
    least := 0;
    for j : lane_t do
      if start[j] < start[least] then
        least := j;
      endif;
    end;
    alloc.lane := least;
    alloc.level := start[least];
  endif;

  -- Allocator step 3, truncation and backlog
  if phase = 3 & alloc.valid then
    alloc.job.truncated := alloc.lost | alloc.level >= BACKLOG_LIMIT;
    if alloc.job.truncated then
      alloc.job.length := 2;
      undefine alloc.job.counts;
    else
      total := alloc.job.counts[0] + alloc.job.counts[1];
      alloc.job.length := 2 + total;
    endif;
    sum := backlog[alloc.lane] + alloc.job.length;
    if sum > BACKLOG_MAX then
      error "backlog counter overflow";
    endif;
    backlog[alloc.lane] := sum;
  endif;

  -- CRC combine done, header words can be written
  if phase = 0 & combine.valid then
    k := combine.lane;
    for i : 0 .. QUEUE_DEPTH - 1 do
      if i < lane[k].queued & lane[k].queue[i].xing = combine.xing then
        lane[k].queue[i].ready := true;
      endif;
    end;
    if lane[k].active & lane[k].job.xing = combine.xing then
      lane[k].job.ready := true;
    endif;
    combine.valid := false;
    undefine combine.xing;
    undefine combine.lane;
  endif;

  -- Allocator step 4, assignment queued and CRC combine started
  if phase = 0 & alloc.valid then
    k := alloc.lane;
    if lane[k].queued = QUEUE_DEPTH then
      error "assignment queue overflow";
    endif;
    alloc.job.ready := false;
    lane[k].queue[lane[k].queued] := alloc.job;
    lane[k].queued := lane[k].queued + 1;

    combine.valid := true;
    combine.xing := alloc.job.xing;
    combine.lane := alloc.lane;

    alloc.valid := false;
    undefine alloc.job;
    undefine alloc.lost;
    undefine alloc.lane;
    undefine alloc.level;
  endif;

  -- Rank and lane order registers
  if ARBITRATION != OLDEST_FIRST then
    for j : lane_t do
      for k : lane_t do
        ahead[j][k] := (j != k) & (rank[j] < rank[k] | (rank[j] = rank[k] & j < k));
      end;
    end;
    for j : lane_t do
      rank[j] := ranked[j];
    end;
  endif;

  -- Next cycle
  if phase = 3 then
    capture := (capture + 1) % XINGS;
    if alive(capture) then
      error "crossing number reused while the crossing is alive";
    endif;
  endif;
  phase := (phase + 1) % 4;
end;

-- ============================================================================
-- Transitions
-- ============================================================================

-- Older crossings fill partition 0 and then partition 1, and the youngest
-- needs partition 1 at once.
function starve_rows(p : part_t; n : 0 .. LANES) : rows_t;
begin
  if n >= LANES then
    return 0;
  elsif p = 1 then
    return MAX_ROWS;
  elsif n = LANES - 1 then
    return 0;
  else
    return MAX_ROWS - n;
  endif;
end;

rule "cycle"
  phase != 1 | !found.valid
==>
begin
  clock(0, 0);
end;

-- Counts of a crossing are chosen when they reach the allocator.
ruleset c0 : rows_t; c1 : rows_t do
  rule "cycle with counts"
    phase = 1 & found.valid
    & (INPUTS = ANY_COUNTS | (c0 = starve_rows(0, allocated) & c1 = starve_rows(1, allocated)))
  ==>
  begin
    if INPUTS = STARVE_CASE & allocated < LANES then
      allocated := allocated + 1;
    endif;
    clock(c0, c1);
  end;
end;

-- ============================================================================
-- Reset
-- ============================================================================

startstate "reset"
begin
  phase := 0;
  allocated := 0;
  capture := 0;

  for p : part_t do
    for s : slot_t do
      ring[p][s].busy := false;
      undefine ring[p][s].owner;
    end;
    for i : 1 .. READ_STAGES do
      reads[p][i].valid := false;
      undefine reads[p][i].lane;
    end;
    for i : 1 .. RELEASE_STAGES do
      releases[p][i].valid := false;
      undefine releases[p][i].xing;
    end;
  end;

  found.valid := false;
  undefine found.xing;
  undefine found.lost;
  alloc.valid := false;
  undefine alloc.job;
  undefine alloc.lost;
  undefine alloc.lane;
  undefine alloc.level;
  combine.valid := false;
  undefine combine.xing;
  undefine combine.lane;

  for k : lane_t do
    rank[k] := 0;
    for j : lane_t do
      ahead[k][j] := k > j;
    end;
  end;

  for k : lane_t do
    backlog[k] := 0;
    undefine lane[k].queue;
    lane[k].queued := 0;
    lane[k].active := false;
    undefine lane[k].job;
    undefine lane[k].written;
    undefine lane[k].step;
    undefine lane[k].row;
    lane[k].outstanding := 0;
    lane[k].staged := 0;
    lane[k].wait := 0;
    lane[k].fifo := 0;
    undefine lane[k].packets;
    lane[k].held := 0;
    lane[k].sending := false;
    lane[k].sent := 0;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "FIFO occupancy within its bound"
  forall k : lane_t do
    lane[k].fifo <= FIFO_BOUND
  end;

invariant "busy slot owned by its own crossing"
  forall p : part_t do forall s : slot_t do
    ring[p][s].busy -> ring[p][s].owner % SLOTS = s
  end end;

invariant "busy slot has a live owner"
  forall p : part_t do forall s : slot_t do
    ring[p][s].busy -> alive(ring[p][s].owner)
  end end;

invariant "backlog equals the words assigned and not sent"
  forall k : lane_t do
    backlog[k] = assigned(k)
  end;
