-- Partition message model

const
  LINES: 3;
  TRACK: 3;
  STAGE: 3;
  VICTIMS: 2;
  MISS_TAGS: 2;
  IDS: 2;
  MAX_WRITES: 2;
  MAX_READS: 3;
  MAX_SWITCHES: 1;

type
  line_t: 0..LINES-1;
  slot_t: 0..1;
  version_t: 0..MAX_WRITES;
  id_t: 0..IDS-1;
  track_t: 0..TRACK-1;
  count_t: 0..TRACK;
  stage_t: scalarset(STAGE);
  victim_t: scalarset(VICTIMS);
  miss_t: scalarset(MISS_TAGS);

  slot_state_t: record
    valid: boolean;
    dirty: boolean;
    raw: boolean;
    line: line_t;
    value: version_t;
  end;

  block_t: array [slot_t] of slot_state_t;

  read_state_t: enum { R_LOOKUP, R_LOCKED, R_BLOCK, R_MISS, R_READY };

  read_t: record
    state: read_state_t;
    line: line_t;
    id: id_t;
    value: version_t;
    oldest: version_t;
    stale: boolean;
    held: boolean;
    reservation: stage_t;
    tag: miss_t;
  end;

  stage_state_t: enum { S_FREE, S_AW, S_DATA, S_RESERVED };

  stage_entry_t: record
    state: stage_state_t;
    line: line_t;
    value: version_t;
    matches: boolean;
    place: boolean;
    dirty: boolean;
    held: boolean;
  end;

  victim_state_t: enum { V_FREE, V_WAIT, V_SENT };

  victim_entry_t: record
    state: victim_state_t;
    line: line_t;
    value: version_t;
    matches: boolean;
  end;

  far_state_t: enum { F_FREE, F_SENT, F_DONE };

  far_read_t: record
    state: far_state_t;
    line: line_t;
    value: version_t;
  end;

  far_write_t: record
    state: far_state_t;
    line: line_t;
    value: version_t;
  end;

  rx_t: record
    for_merge: boolean;
    block: block_t;
  end;

  merge_state_t: enum { M_IDLE, M_READ, M_MERGE };

  merge_t: record
    state: merge_state_t;
    entry: stage_t;
    old: block_t;
  end;

var
  hbm: block_t;
  far: array [line_t] of version_t;

  tracker: array [track_t] of read_t;
  tracked: count_t;

  stage: array [stage_t] of stage_entry_t;
  queue: array [0..STAGE-1] of stage_t;
  queued: 0..STAGE;
  aw_order: array [0..STAGE-1] of stage_t;
  aw_pending: 0..STAGE;

  victim: array [victim_t] of victim_entry_t;
  eviction_order: array [0..VICTIMS-1] of victim_t;
  unsent: 0..VICTIMS;
  far_read: array [miss_t] of far_read_t;
  far_write: array [victim_t] of far_write_t;

  rx: array [0..TRACK] of rx_t;
  rx_count: 0..TRACK+1;

  locked: boolean;
  merge: merge_t;

  -- Core's copy of CTRL bit 2
  pair_off: boolean;
  switches_left: 0..MAX_SWITCHES;
  placed_unpaired: boolean;

  written: array [line_t] of version_t;
  acknowledged: array [line_t] of version_t;
  writes_left: 0..MAX_WRITES;
  resting: boolean;
  reads_left: 0..MAX_READS;

-- Line geometry

function line_slot(l: line_t): slot_t;
begin
  if l = 1 then return 1; end;
  return 0;
end;

function line_tag(l: line_t): 0..1;
begin
  if l = 2 then return 1; end;
  return 0;
end;

-- Queue helpers

procedure push_rx(for_merge: boolean);
begin
  assert rx_count <= TRACK "rx overflow";
  rx[rx_count].for_merge := for_merge;
  rx[rx_count].block := hbm;
  rx_count := rx_count + 1;
end;

procedure pop_rx();
begin
  for i: 0..TRACK-1 do
    if i + 1 < rx_count then
      rx[i] := rx[i + 1];
    end;
  end;
  rx_count := rx_count - 1;
  undefine rx[rx_count];
end;

procedure push_queue(s: stage_t);
begin
  queue[queued] := s;
  queued := queued + 1;
end;

procedure pop_queue();
begin
  for i: 0..STAGE-2 do
    if i + 1 < queued then
      queue[i] := queue[i + 1];
    end;
  end;
  queued := queued - 1;
  undefine queue[queued];
end;

procedure pop_aw();
begin
  for i: 0..STAGE-2 do
    if i + 1 < aw_pending then
      aw_order[i] := aw_order[i + 1];
    end;
  end;
  aw_pending := aw_pending - 1;
  undefine aw_order[aw_pending];
end;

procedure remove_read(i: track_t);
begin
  for j: 0..TRACK-2 do
    if j >= i & j + 1 < tracked then
      tracker[j] := tracker[j + 1];
    end;
  end;
  tracked := tracked - 1;
  undefine tracker[tracked];
end;

-- Staging helpers

function stage_free(s: stage_t): boolean;
begin
  return stage[s].state = S_FREE;
end;

procedure release_stage(s: stage_t);
begin
  if stage[s].state = S_RESERVED
     | (stage[s].state = S_DATA & !stage[s].place & !stage[s].held) then
    undefine stage[s];
    stage[s].state := S_FREE;
  end;
end;

function older_same_id(i: track_t): boolean;
begin
  for j: track_t do
    if j < i & tracker[j].id = tracker[i].id then
      return true;
    end;
  end;
  return false;
end;

function must_park(i: track_t): boolean;
begin
  return older_same_id(i);
end;

procedure respond(i: track_t);
var s: stage_t;
begin
  if older_same_id(i) then
    error "read responses of one ID out of order";
  end;
  if tracker[i].value < tracker[i].oldest then
    error "read returned data older than an acknowledged write";
  end;
  if tracker[i].held then
    s := tracker[i].reservation;
    stage[s].held := false;
    release_stage(s);
  end;
  remove_read(i);
end;

function free_victims(): 0..VICTIMS;
var n: 0..VICTIMS;
begin
  n := 0;
  for v: victim_t do
    if victim[v].state = V_FREE then n := n + 1; end;
  end;
  return n;
end;

-- Send writebacks of a line in eviction order
function first_of_line(v: victim_t): boolean;
begin
  for p: 0..VICTIMS-1 do
    if p < unsent then
      if eviction_order[p] = v then return true; end;
      if victim[eviction_order[p]].line = victim[v].line then return false; end;
    end;
  end;
  return false;
end;

procedure remove_unsent(v: victim_t);
var found: boolean;
begin
  found := false;
  for p: 0..VICTIMS-2 do
    if eviction_order[p] = v then found := true; end;
    if found & p + 1 < unsent then
      eviction_order[p] := eviction_order[p + 1];
    end;
  end;
  unsent := unsent - 1;
  undefine eviction_order[unsent];
end;

-- Merge rule

function keeps_partner(old: block_t; l: line_t; compresses: boolean): boolean;
var o: slot_t;
begin
  o := 1 - line_slot(l);
  return !pair_off & compresses & old[o].valid & !old[o].raw
         & line_tag(old[o].line) = line_tag(l);
end;

function evicts(old: block_t; l: line_t; compresses: boolean; k: slot_t): boolean;
begin
  return old[k].valid & old[k].line != l
         & !(keeps_partner(old, l, compresses) & k != line_slot(l));
end;

function dirty_evictions(old: block_t; l: line_t; compresses: boolean): 0..2;
var n: 0..2;
begin
  n := 0;
  for k: slot_t do
    if evicts(old, l, compresses, k) & old[k].dirty then n := n + 1; end;
  end;
  return n;
end;

procedure evict_to_victim(l: line_t; value: version_t);
var done: boolean;
begin
  done := false;
  for v: victim_t do
    if !done & victim[v].state = V_FREE then
      victim[v].state := V_WAIT;
      victim[v].line := l;
      victim[v].value := value;
      victim[v].matches := true;
      eviction_order[unsent] := v;
      unsent := unsent + 1;
      done := true;
    end;
  end;
  assert done "no victim entry for an eviction";
end;

-- Quiescence

function quiet(): boolean;
begin
  return tracked = 0 & aw_pending = 0 & queued = 0 & rx_count = 0
         & merge.state = M_IDLE & !locked
         & (forall s: stage_t do stage[s].state = S_FREE end)
         & (forall v: victim_t do victim[v].state = V_FREE end)
         & (forall t: miss_t do far_read[t].state = F_FREE end)
         & (forall v: victim_t do far_write[v].state = F_FREE end);
end;

function visible(l: line_t): version_t;
begin
  for k: slot_t do
    if hbm[k].valid & hbm[k].line = l then return hbm[k].value; end;
  end;
  return far[l];
end;

startstate "empty cache"
begin
  undefine hbm;
  for k: slot_t do hbm[k].valid := false; end;
  for l: line_t do
    far[l] := 0;
    written[l] := 0;
    acknowledged[l] := 0;
  end;
  undefine tracker;
  tracked := 0;
  undefine stage;
  for s: stage_t do stage[s].state := S_FREE; end;
  undefine queue;
  queued := 0;
  undefine aw_order;
  aw_pending := 0;
  undefine victim;
  for v: victim_t do victim[v].state := V_FREE; end;
  undefine eviction_order;
  unsent := 0;
  undefine far_read;
  for t: miss_t do far_read[t].state := F_FREE; end;
  undefine far_write;
  for v: victim_t do far_write[v].state := F_FREE; end;
  undefine rx;
  rx_count := 0;
  locked := false;
  undefine merge;
  merge.state := M_IDLE;
  pair_off := false;
  switches_left := MAX_SWITCHES;
  placed_unpaired := false;
  writes_left := MAX_WRITES;
  reads_left := MAX_READS;
  resting := false;
end;

-- Rest after the last request

-- Every other rule either waits without changing the state or moves a request
-- forward, so the graph has no cycles besides this one. A state from which no
-- rule changes anything is then a deadlock, and its absence means that every
-- state leads to quiescence.
rule "rest"
  quiet() & writes_left = 0 & reads_left = 0
==>
begin
  resting := !resting;
end;

-- Pairing switch

-- The core's copy may change between any two steps, which covers every
-- point of the window between the CTRL write and STATUS bit 0 reading 0.
-- Changes are counted so that the state graph stays free of cycles, and one
-- change, from 0 to 1, keeps the run well inside the time limit.
rule "switch pairing"
  switches_left > 0
==>
begin
  pair_off := !pair_off;
  switches_left := switches_left - 1;
end;

-- AXI read request

ruleset l: line_t; id: id_t do
  rule "accept read"
    reads_left > 0 & tracked < TRACK
  ==>
  begin
    reads_left := reads_left - 1;
    undefine tracker[tracked];
    tracker[tracked].state := R_LOOKUP;
    tracker[tracked].line := l;
    tracker[tracked].id := id;
    tracker[tracked].oldest := acknowledged[l];
    tracker[tracked].stale := false;
    tracker[tracked].held := false;
    tracked := tracked + 1;
  end;
end;

-- AXI write address

ruleset l: line_t; s: stage_t do
  rule "accept write address"
    writes_left > 0 & stage_free(s)
  ==>
  begin
    writes_left := writes_left - 1;
    written[l] := written[l] + 1;
    stage[s].state := S_AW;
    stage[s].line := l;
    stage[s].value := written[l];
    stage[s].matches := false;
    stage[s].place := false;
    stage[s].dirty := true;
    stage[s].held := false;
    aw_order[aw_pending] := s;
    aw_pending := aw_pending + 1;
  end;
end;

-- AXI write data and B response

rule "accept write data"
  aw_pending > 0
==>
var s: stage_t; l: line_t;
begin
  s := aw_order[0];
  l := stage[s].line;
  pop_aw();

  for o: stage_t do
    if stage[o].state = S_DATA & stage[o].line = l then
      stage[o].matches := false;
    end;
  end;

  -- Mark stale every unserved read of the line
  for i: track_t do
    if i < tracked & tracker[i].line = l & tracker[i].state != R_READY then
      tracker[i].stale := true;
    end;
  end;

  stage[s].state := S_DATA;
  stage[s].matches := true;
  stage[s].place := true;
  push_queue(s);
  acknowledged[l] := stage[s].value;
end;

-- Read lookup in tracker order

ruleset i: track_t do
  rule "look up read"
    i < tracked & tracker[i].state = R_LOOKUP
    & (forall j: track_t do
         j >= i | (tracker[j].state != R_LOOKUP & tracker[j].state != R_LOCKED)
       end)
  ==>
  var l: line_t; found: boolean; value: version_t; park: boolean;
      reserved: boolean;
  begin
    l := tracker[i].line;
    found := false;

    -- Search staging, then the victim buffer
    for s: stage_t do
      if !found & stage[s].state = S_DATA & stage[s].matches & stage[s].line = l then
        found := true;
        value := stage[s].value;
      end;
    end;
    for v: victim_t do
      if !found & victim[v].state != V_FREE & victim[v].matches & victim[v].line = l then
        found := true;
        value := victim[v].value;
      end;
    end;

    if !found & locked then
      tracker[i].state := R_LOCKED;
    end;

    -- Park a hit behind an older read of its ID, or reserve for a block read
    park := found & must_park(i);
    if (!found & !locked) | park then
      reserved := false;
      for s: stage_t do
        if !reserved & stage_free(s) then
          reserved := true;
          stage[s].state := S_RESERVED;
          tracker[i].held := true;
          tracker[i].reservation := s;
        end;
      end;
    end;

    if found & (!park | reserved) then
      tracker[i].state := R_READY;
      tracker[i].value := value;
      if !park then respond(i); end;
    elsif !found & !locked & reserved then
      tracker[i].state := R_BLOCK;
      push_rx(false);
    end;
  end;
end;

ruleset i: track_t do
  rule "read after unlock"
    i < tracked & tracker[i].state = R_LOCKED & !locked
  ==>
  begin
    -- Search again, because the placement may have evicted the line
    tracker[i].state := R_LOOKUP;
  end;
end;

-- HBM block for a read

rule "block for read"
  rx_count > 0 & !rx[0].for_merge
==>
var i: count_t; l: line_t; k: slot_t; hit: boolean; tag_found: boolean;
begin
  i := TRACK;
  for j: track_t do
    if i = TRACK & j < tracked & tracker[j].state = R_BLOCK then i := j; end;
  end;
  if i = TRACK then
    error "block arrived with no block read outstanding";
  end;

  l := tracker[i].line;
  k := line_slot(l);
  hit := rx[0].block[k].valid & rx[0].block[k].line = l;
  cover "hit in a block of two lines while pairing is off"
    hit & pair_off & rx[0].block[1 - k].valid;
  if hit then
    tracker[i].state := R_READY;
    tracker[i].value := rx[0].block[k].value;
    pop_rx();
    if !must_park(i) then respond(i); end;
  else
    -- Hold hbm_rx_ready low until a miss tag is free
    tag_found := false;
    for t: miss_t do
      if !tag_found & far_read[t].state = F_FREE then
        tag_found := true;
        tracker[i].state := R_MISS;
        tracker[i].tag := t;
        far_read[t].state := F_SENT;
        far_read[t].line := l;
      end;
    end;
    if tag_found then pop_rx(); end;
  end;
end;

-- Far memory

ruleset t: miss_t do
  rule "far memory reads line"
    far_read[t].state = F_SENT
  ==>
  begin
    far_read[t].value := far[far_read[t].line];
    far_read[t].state := F_DONE;
  end;

  rule "fill arrives"
    far_read[t].state = F_DONE
  ==>
  var i: count_t; s: stage_t;
  begin
    i := TRACK;
    for j: track_t do
      if j < tracked & tracker[j].state = R_MISS & tracker[j].tag = t then i := j; end;
    end;
    if i = TRACK then
      error "fill for no outstanding miss";
    end;

    tracker[i].state := R_READY;
    tracker[i].value := far_read[t].value;
    s := tracker[i].reservation;
    stage[s].state := S_DATA;
    stage[s].line := tracker[i].line;
    stage[s].value := far_read[t].value;
    stage[s].dirty := false;
    stage[s].held := true;

    -- Return a stale fill on R only
    stage[s].matches := !tracker[i].stale;
    stage[s].place := !tracker[i].stale;
    if stage[s].place then push_queue(s); end;
    undefine far_read[t];
    far_read[t].state := F_FREE;
    if !must_park(i) then respond(i); end;
  end;
end;

ruleset v: victim_t do
  rule "far memory writes line"
    far_write[v].state = F_SENT
  ==>
  begin
    far[far_write[v].line] := far_write[v].value;
    far_write[v].state := F_DONE;
  end;

  rule "acknowledgement arrives"
    far_write[v].state = F_DONE
  ==>
  begin
    if victim[v].state != V_SENT then
      error "acknowledgement for no outstanding writeback";
    end;
    undefine victim[v];
    victim[v].state := V_FREE;
    undefine far_write[v];
    far_write[v].state := F_FREE;
  end;

  rule "send writeback"
    victim[v].state = V_WAIT & first_of_line(v)
    & (forall o: victim_t do
         o = v | victim[o].state != V_SENT | victim[o].line != victim[v].line
       end)
  ==>
  begin
    if far_write[v].state != F_FREE then
      error "writeback tag still in use";
    end;
    victim[v].state := V_SENT;
    remove_unsent(v);
    far_write[v].state := F_SENT;
    far_write[v].line := victim[v].line;
    far_write[v].value := victim[v].value;
  end;
end;

-- Read-modify-write placement

rule "start placement"
  queued > 0 & !locked & merge.state = M_IDLE
==>
begin
  locked := true;
  merge.state := M_READ;
  merge.entry := queue[0];
  pop_queue();
  push_rx(true);
end;

rule "block for placement"
  rx_count > 0 & rx[0].for_merge
==>
begin
  if merge.state != M_READ then
    error "placement block with no placement read outstanding";
  end;
  merge.old := rx[0].block;
  merge.state := M_MERGE;
  pop_rx();
end;

ruleset compresses: boolean do
  rule "write merged block"
    merge.state = M_MERGE
    & dirty_evictions(merge.old, stage[merge.entry].line, compresses) <= free_victims()
  ==>
  var s: stage_t; l: line_t; k: slot_t; o: slot_t; keep: boolean; old: block_t;
  begin
    s := merge.entry;
    l := stage[s].line;
    old := merge.old;
    k := line_slot(l);
    o := 1 - k;
    keep := keeps_partner(old, l, compresses);

    if hbm != old then
      error "block changed under a read-modify-write";
    end;

    cover "dirty partner evicted because pairing is off"
      pair_off & compresses & old[o].valid & !old[o].raw & old[o].dirty
      & line_tag(old[o].line) = line_tag(l);

    -- Evict dirty lines that leave the block
    for e: slot_t do
      if evicts(old, l, compresses, e) & old[e].dirty then
        evict_to_victim(old[e].line, old[e].value);
      end;
    end;

    -- Stop victim matches for the placed line
    for v: victim_t do
      if victim[v].state != V_FREE & victim[v].line = l then
        victim[v].matches := false;
      end;
    end;

    -- Build and write the new block
    hbm[k].valid := true;
    hbm[k].dirty := stage[s].dirty;
    hbm[k].raw := !compresses;
    hbm[k].line := l;
    hbm[k].value := stage[s].value;
    if !keep then
      undefine hbm[o];
      hbm[o].valid := false;
    end;
    placed_unpaired := pair_off;

    locked := false;
    undefine merge;
    merge.state := M_IDLE;
    stage[s].place := false;
    release_stage(s);
  end;
end;

-- Parked read response

ruleset i: track_t do
  rule "send parked response"
    i < tracked & tracker[i].state = R_READY & !must_park(i)
  ==>
  begin
    respond(i);
  end;
end;

-- Collisions reached

cover "read after B with staging nearly full"
  exists i: track_t do
    i < tracked & tracker[i].state = R_LOOKUP & tracker[i].oldest > 0
    & (exists s: stage_t do
         stage[s].state = S_DATA & stage[s].matches & stage[s].line = tracker[i].line
       end)
    & (forall s: stage_t do
         stage[s].state != S_FREE | (forall o: stage_t do o = s | stage[o].state != S_FREE end)
       end)
  end;

cover "victim entry after a newer copy is placed"
  exists v: victim_t do victim[v].state != V_FREE & !victim[v].matches end;

cover "stale fill in staging"
  exists s: stage_t do stage[s].state = S_DATA & !stage[s].matches & !stage[s].dirty end;

cover "write during the block read of a read that then misses"
  exists i: track_t do
    i < tracked & tracker[i].state = R_MISS & tracker[i].stale
    & rx_count = 0 & aw_pending = 0
  end;

cover "two writebacks of one line outstanding"
  exists v: victim_t do exists o: victim_t do
    v != o & victim[v].state = V_SENT & victim[o].state != V_FREE
    & victim[v].line = victim[o].line
  end end;

cover "parked hit behind a miss with staging full"
  (forall s: stage_t do stage[s].state != S_FREE end)
  & exists i: track_t do exists j: track_t do
      i < j & j < tracked & tracker[i].state = R_MISS
      & tracker[j].state = R_READY & tracker[j].held & tracker[i].id = tracker[j].id
    end end;

cover "read waits for a locked block"
  exists i: track_t do i < tracked & tracker[i].state = R_LOCKED end;

-- Properties

invariant "one read-modify-write per block"
  locked = (merge.state != M_IDLE);

invariant "one writeback of a line at far memory"
  forall v: victim_t do forall o: victim_t do
    v = o | far_write[v].state = F_FREE | far_write[o].state = F_FREE
    | far_write[v].line != far_write[o].line
  end end;

invariant "one matching victim entry per line"
  forall v: victim_t do forall o: victim_t do
    v = o | victim[v].state = V_FREE | victim[o].state = V_FREE
    | !victim[v].matches | !victim[o].matches | victim[v].line != victim[o].line
  end end;

invariant "one line in a block placed while pairing is off"
  placed_unpaired -> !(hbm[0].valid & hbm[1].valid);

invariant "latest data after quiescence"
  quiet() ->
    forall l: line_t do
      visible(l) = written[l]
      & forall k: slot_t do
          !(hbm[k].valid & hbm[k].line = l & !hbm[k].dirty) | far[l] = hbm[k].value
        end
    end;

