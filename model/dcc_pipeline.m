-- Partition pipeline model

const
  LINES: 3;
  TRACK: 3;
  STAGE: 2;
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

  merge_state_t: enum { M_IDLE, M_READ, M_MERGE, M_WRITE };

  -- The decision is registered with the pairing switch as it was then
  merge_t: record
    state: merge_state_t;
    entry: stage_t;
    old: block_t;
    keep: boolean;
    evicted: array [slot_t] of boolean;
    raw: boolean;
    unpaired: boolean;
  end;

  -- Registered state of the partition
  part_t: record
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
    locked: boolean;
    merge: merge_t;
  end;

  far_state_t: enum { F_FREE, F_SENT, F_DONE };

  far_request_t: record
    state: far_state_t;
    line: line_t;
    value: version_t;
  end;

  link_entry_t: record
    for_merge: boolean;
    block: block_t;
  end;

var
  p: part_t;

  -- Port registers, loaded between cycles by the environment
  ar_valid: boolean;
  ar_line: line_t;
  ar_id: id_t;
  aw_valid: boolean;
  aw_line: line_t;
  w_valid: boolean;
  rx_valid: boolean;
  rx: link_entry_t;
  fill_valid: boolean;
  fill_tag: miss_t;
  fill_value: version_t;
  ack_valid: boolean;
  ack_tag: victim_t;

  -- HBM controller, executing in link order
  hbm: block_t;
  link: array [0..TRACK] of link_entry_t;
  link_count: 0..TRACK+1;

  -- Far memory, reordering freely
  far: array [line_t] of version_t;
  far_read: array [miss_t] of far_request_t;
  far_write: array [victim_t] of far_request_t;

  -- Core's copy of CTRL bit 2, loaded between cycles
  pair_off: boolean;
  switches_left: 0..MAX_SWITCHES;
  placed_unpaired: boolean;

  written: array [line_t] of version_t;
  acknowledged: array [line_t] of version_t;
  writes_left: 0..MAX_WRITES;
  reads_left: 0..MAX_READS;
  resting: boolean;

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

-- Table searches on a registered copy

function older_same_id(q: part_t; i: track_t): boolean;
begin
  for j: track_t do
    if j < i & q.tracker[j].id = q.tracker[i].id then return true; end;
  end;
  return false;
end;

function must_park(q: part_t; i: track_t): boolean;
begin
  return older_same_id(q, i);
end;

function free_victims(q: part_t): 0..VICTIMS;
var n: 0..VICTIMS;
begin
  n := 0;
  for v: victim_t do
    if q.victim[v].state = V_FREE then n := n + 1; end;
  end;
  return n;
end;

function first_of_line(q: part_t; v: victim_t): boolean;
begin
  for k: 0..VICTIMS-1 do
    if k < q.unsent then
      if q.eviction_order[k] = v then return true; end;
      if q.victim[q.eviction_order[k]].line = q.victim[v].line then return false; end;
    end;
  end;
  return false;
end;

-- Merge rule

function keeps_partner(old: block_t; l: line_t; compresses: boolean; unpaired: boolean): boolean;
var o: slot_t;
begin
  o := 1 - line_slot(l);
  return !unpaired & compresses & old[o].valid & !old[o].raw
         & line_tag(old[o].line) = line_tag(l);
end;

function evicts(old: block_t; l: line_t; keep: boolean; k: slot_t): boolean;
begin
  return old[k].valid & old[k].line != l & !(keep & k != line_slot(l));
end;

function dirty_evictions(old: block_t; l: line_t; keep: boolean): 0..2;
var n: 0..2;
begin
  n := 0;
  for k: slot_t do
    if evicts(old, l, keep, k) & old[k].dirty then n := n + 1; end;
  end;
  return n;
end;

-- Updates of the next state

procedure push_queue(s: stage_t);
begin
  p.queue[p.queued] := s;
  p.queued := p.queued + 1;
end;

procedure pop_queue();
begin
  for k: 0..STAGE-2 do
    if k + 1 < p.queued then p.queue[k] := p.queue[k + 1]; end;
  end;
  p.queued := p.queued - 1;
  undefine p.queue[p.queued];
end;

procedure pop_aw();
begin
  for k: 0..STAGE-2 do
    if k + 1 < p.aw_pending then p.aw_order[k] := p.aw_order[k + 1]; end;
  end;
  p.aw_pending := p.aw_pending - 1;
  undefine p.aw_order[p.aw_pending];
end;

procedure send_block_read(for_merge: boolean);
begin
  assert link_count <= TRACK "link overflow";
  link[link_count].for_merge := for_merge;
  link[link_count].block := hbm;
  link_count := link_count + 1;
end;

procedure release_stage(s: stage_t);
begin
  if p.stage[s].state = S_RESERVED
     | (p.stage[s].state = S_DATA & !p.stage[s].place & !p.stage[s].held) then
    undefine p.stage[s];
    p.stage[s].state := S_FREE;
  end;
end;

procedure evict_to_victim(l: line_t; value: version_t);
var done: boolean;
begin
  done := false;
  for v: victim_t do
    if !done & p.victim[v].state = V_FREE then
      p.victim[v].state := V_WAIT;
      p.victim[v].line := l;
      p.victim[v].value := value;
      p.victim[v].matches := true;
      p.eviction_order[p.unsent] := v;
      p.unsent := p.unsent + 1;
      done := true;
    end;
  end;
  assert done "no victim entry for an eviction";
end;

procedure remove_unsent(v: victim_t);
var found: boolean;
begin
  found := false;
  for k: 0..VICTIMS-2 do
    if p.eviction_order[k] = v then found := true; end;
    if found & k + 1 < p.unsent then
      p.eviction_order[k] := p.eviction_order[k + 1];
    end;
  end;
  p.unsent := p.unsent - 1;
  undefine p.eviction_order[p.unsent];
end;

-- Quiescence

function quiet(): boolean;
begin
  return p.tracked = 0 & p.aw_pending = 0 & p.queued = 0 & link_count = 0
         & !rx_valid & !fill_valid & !ack_valid & !ar_valid & !aw_valid & !w_valid
         & p.merge.state = M_IDLE & !p.locked
         & (forall s: stage_t do p.stage[s].state = S_FREE end)
         & (forall v: victim_t do p.victim[v].state = V_FREE end)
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
  undefine p;
  p.tracked := 0;
  for s: stage_t do p.stage[s].state := S_FREE; end;
  p.queued := 0;
  p.aw_pending := 0;
  for v: victim_t do p.victim[v].state := V_FREE; end;
  p.unsent := 0;
  p.locked := false;
  p.merge.state := M_IDLE;

  undefine ar_line; undefine ar_id; undefine aw_line; undefine rx;
  undefine fill_tag; undefine fill_value; undefine ack_tag;
  ar_valid := false;
  aw_valid := false;
  w_valid := false;
  rx_valid := false;
  fill_valid := false;
  ack_valid := false;

  undefine hbm;
  for k: slot_t do hbm[k].valid := false; end;
  undefine link;
  link_count := 0;

  undefine far_read;
  undefine far_write;
  for t: miss_t do far_read[t].state := F_FREE; end;
  for v: victim_t do far_write[v].state := F_FREE; end;
  for l: line_t do
    far[l] := 0;
    written[l] := 0;
    acknowledged[l] := 0;
  end;
  pair_off := false;
  switches_left := MAX_SWITCHES;
  placed_unpaired := false;
  writes_left := MAX_WRITES;
  reads_left := MAX_READS;
  resting := false;
end;

-- AXI manager

ruleset l: line_t; id: id_t do
  rule "drive read request"
    !ar_valid & reads_left > 0
  ==>
  begin
    reads_left := reads_left - 1;
    ar_valid := true;
    ar_line := l;
    ar_id := id;
  end;
end;

ruleset l: line_t do
  rule "drive write request"
    !aw_valid & writes_left > 0
  ==>
  begin
    writes_left := writes_left - 1;
    aw_valid := true;
    aw_line := l;
  end;
end;

rule "drive write data"
  !w_valid & p.aw_pending > 0
==>
begin
  w_valid := true;
end;

-- Ring write to CTRL bit 2

-- The copy is read only by the merge decision, so a change at any edge acts
-- as one made while a placement holds the lock, before or after its
-- decision is registered, and it is offered only then. Changes are counted
-- so that the state graph stays free of cycles, and one change, from 0 to
-- 1, keeps the run well inside the time limit.
rule "switch pairing"
  switches_left > 0 & (p.merge.state = M_MERGE | p.merge.state = M_WRITE)
==>
begin
  pair_off := !pair_off;
  switches_left := switches_left - 1;
end;

-- HBM controller

rule "return block"
  !rx_valid & link_count > 0
==>
begin
  rx_valid := true;
  rx := link[0];
  for k: 0..TRACK-1 do
    if k + 1 < link_count then link[k] := link[k + 1]; end;
  end;
  link_count := link_count - 1;
  undefine link[link_count];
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

  rule "send fill"
    far_read[t].state = F_DONE & !fill_valid
  ==>
  begin
    fill_valid := true;
    fill_tag := t;
    fill_value := far_read[t].value;
    undefine far_read[t];
    far_read[t].state := F_FREE;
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

  rule "send acknowledgement"
    far_write[v].state = F_DONE & !ack_valid
  ==>
  begin
    ack_valid := true;
    ack_tag := v;
    undefine far_write[v];
    far_write[v].state := F_FREE;
  end;
end;

-- Rest after the last request

-- The clock rule changes nothing in a stalled cycle, and every other change
-- moves a request forward, so the graph has no cycles besides this one. A
-- state from which no rule changes anything is then a deadlock.
rule "rest"
  quiet() & writes_left = 0 & reads_left = 0
==>
begin
  resting := !resting;
end;

-- One clock cycle

ruleset compresses: boolean do
  rule "clock"
    true
  ==>
  var o: part_t;
      done: array [track_t] of boolean;
      i: count_t; s: stage_t; l: line_t; k: slot_t;
      found: boolean; value: version_t; park: boolean;
      reserved: boolean; claimed: boolean; aw_entry: stage_t;
      link_read: boolean; mem_request: boolean; tag_found: boolean;
      w_line: line_t; w_done: boolean; hit: boolean;
      old: block_t; keep: boolean; unpaired: boolean;
      before: array [line_t] of version_t;
  begin
    o := p;
    before := acknowledged;
    for j: track_t do done[j] := false; end;
    link_read := false;
    mem_request := false;
    w_done := false;

    -- Accept write address into a free unreserved entry
    claimed := false;
    if aw_valid then
      for e: stage_t do
        if !claimed & o.stage[e].state = S_FREE then
          claimed := true;
          aw_entry := e;
        end;
      end;
      if claimed then
        written[aw_line] := written[aw_line] + 1;
        p.stage[aw_entry].state := S_AW;
        p.stage[aw_entry].line := aw_line;
        p.stage[aw_entry].value := written[aw_line];
        p.stage[aw_entry].matches := false;
        p.stage[aw_entry].place := false;
        p.stage[aw_entry].dirty := true;
        p.stage[aw_entry].held := false;
        p.aw_order[p.aw_pending] := aw_entry;
        p.aw_pending := p.aw_pending + 1;
        aw_valid := false;
        undefine aw_line;
      end;
    end;

    -- Complete the oldest write and send its B
    if w_valid & o.aw_pending > 0 then
      s := o.aw_order[0];
      w_line := o.stage[s].line;
      w_done := true;
      pop_aw();
      for e: stage_t do
        if o.stage[e].state = S_DATA & o.stage[e].line = w_line then
          p.stage[e].matches := false;
        end;
      end;
      for j: track_t do
        if j < o.tracked & o.tracker[j].line = w_line & o.tracker[j].state != R_READY then
          p.tracker[j].stale := true;
        end;
      end;
      p.stage[s].state := S_DATA;
      p.stage[s].matches := true;
      p.stage[s].place := true;
      push_queue(s);
      acknowledged[w_line] := o.stage[s].value;
      w_valid := false;
    end;

    -- Look up the oldest read that has not looked up
    i := TRACK;
    for j: track_t do
      if i = TRACK & j < o.tracked
         & (o.tracker[j].state = R_LOOKUP | o.tracker[j].state = R_LOCKED) then
        i := j;
      end;
    end;
    if i < TRACK & o.tracker[i].state = R_LOCKED & !o.locked then
      -- Search again next cycle, because the placement may have evicted the line
      p.tracker[i].state := R_LOOKUP;
    elsif i < TRACK & o.tracker[i].state = R_LOOKUP then
      l := o.tracker[i].line;
      found := false;
      for e: stage_t do
        if !found & o.stage[e].state = S_DATA & o.stage[e].matches & o.stage[e].line = l then
          found := true;
          value := o.stage[e].value;
        end;
      end;
      for v: victim_t do
        if !found & o.victim[v].state != V_FREE & o.victim[v].matches & o.victim[v].line = l then
          found := true;
          value := o.victim[v].value;
        end;
      end;

      if !found & o.locked then
        p.tracker[i].state := R_LOCKED;
      end;

      park := found & must_park(o, i);
      reserved := false;
      if (!found & !o.locked) | park then
        for e: stage_t do
          if !reserved & o.stage[e].state = S_FREE & !(claimed & e = aw_entry) then
            reserved := true;
            p.stage[e].state := S_RESERVED;
            p.tracker[i].held := true;
            p.tracker[i].reservation := e;
          end;
        end;
      end;

      if found & (!park | reserved) then
        p.tracker[i].state := R_READY;
        p.tracker[i].value := value;
        if !park then done[i] := true; end;
      elsif !found & !o.locked & reserved then
        p.tracker[i].state := R_BLOCK;
        send_block_read(false);
        link_read := true;
      end;
    end;

    -- Take a block from the HBM link
    if rx_valid & !rx.for_merge then
      i := TRACK;
      for j: track_t do
        if i = TRACK & j < o.tracked & o.tracker[j].state = R_BLOCK then i := j; end;
      end;
      if i = TRACK then
        error "block arrived with no block read outstanding";
      end;
      l := o.tracker[i].line;
      k := line_slot(l);
      hit := rx.block[k].valid & rx.block[k].line = l;
      cover "hit in a block of two lines while pairing is off"
        hit & pair_off & rx.block[1 - k].valid;
      if hit then
        p.tracker[i].state := R_READY;
        p.tracker[i].value := rx.block[k].value;
        if !must_park(o, i) then done[i] := true; end;
        rx_valid := false;
        undefine rx;
      else
        -- Hold hbm_rx_ready low until a miss tag is free
        tag_found := false;
        for t: miss_t do
          if !tag_found & far_read[t].state = F_FREE & !(fill_valid & fill_tag = t) then
            tag_found := true;
            p.tracker[i].state := R_MISS;
            p.tracker[i].tag := t;
            far_read[t].state := F_SENT;
            far_read[t].line := l;
            mem_request := true;
          end;
        end;
        if tag_found then
          rx_valid := false;
          undefine rx;
        end;
      end;
    elsif rx_valid & rx.for_merge then
      if o.merge.state != M_READ then
        error "placement block with no placement read outstanding";
      end;
      p.merge.old := rx.block;
      p.merge.state := M_MERGE;
      rx_valid := false;
      undefine rx;
    end;

    -- Take a fill from far memory
    if fill_valid then
      i := TRACK;
      for j: track_t do
        if j < o.tracked & o.tracker[j].state = R_MISS & o.tracker[j].tag = fill_tag then i := j; end;
      end;
      if i = TRACK then
        error "fill for no outstanding miss";
      end;
      s := o.tracker[i].reservation;
      p.tracker[i].state := R_READY;
      p.tracker[i].value := fill_value;
      p.stage[s].state := S_DATA;
      p.stage[s].line := o.tracker[i].line;
      p.stage[s].value := fill_value;
      p.stage[s].dirty := false;
      p.stage[s].held := true;

      -- Treat a write completing in this cycle as making the fill stale
      p.stage[s].matches := !o.tracker[i].stale & !(w_done & w_line = o.tracker[i].line);
      p.stage[s].place := p.stage[s].matches;
      if p.stage[s].place then push_queue(s); end;
      if !must_park(o, i) then done[i] := true; end;
      fill_valid := false;
      undefine fill_tag;
      undefine fill_value;
    end;

    -- Take a writeback acknowledgement
    if ack_valid then
      if o.victim[ack_tag].state != V_SENT then
        error "acknowledgement for no outstanding writeback";
      end;
      undefine p.victim[ack_tag];
      p.victim[ack_tag].state := V_FREE;
      ack_valid := false;
      undefine ack_tag;
    end;

    -- Start a placement when the link has no block read this cycle
    if o.queued > 0 & !o.locked & o.merge.state = M_IDLE & !link_read then
      p.locked := true;
      p.merge.state := M_READ;
      p.merge.entry := o.queue[0];
      pop_queue();
      send_block_read(true);
    end;

    -- Register the merge decision once the victims have room
    if o.merge.state = M_MERGE then
      l := o.stage[o.merge.entry].line;
      old := o.merge.old;
      keep := keeps_partner(old, l, compresses, pair_off);
      if dirty_evictions(old, l, keep) <= free_victims(o) then
        cover "dirty partner evicted because pairing is off"
          pair_off & keeps_partner(old, l, compresses, false)
          & old[1 - line_slot(l)].dirty;
        p.merge.state := M_WRITE;
        p.merge.keep := keep;
        for e: slot_t do
          p.merge.evicted[e] := evicts(old, l, keep, e) & old[e].dirty;
        end;
        p.merge.raw := !compresses;
        p.merge.unpaired := pair_off;
      end;
    end;

    -- Write the merged block as decided
    if o.merge.state = M_WRITE then
      s := o.merge.entry;
      l := o.stage[s].line;
      old := o.merge.old;
      keep := o.merge.keep;
      unpaired := o.merge.unpaired;
      cover "decision registered before the pairing switch changed"
        unpaired != pair_off;
      if hbm != old then
        error "block changed under a read-modify-write";
      end;
      k := line_slot(l);
      for e: slot_t do
        if o.merge.evicted[e] then
          evict_to_victim(old[e].line, old[e].value);
        end;
      end;
      for v: victim_t do
        if o.victim[v].state != V_FREE & o.victim[v].line = l then
          p.victim[v].matches := false;
        end;
      end;
      hbm[k].valid := true;
      hbm[k].dirty := o.stage[s].dirty;
      hbm[k].raw := o.merge.raw;
      hbm[k].line := l;
      hbm[k].value := o.stage[s].value;
      if !keep then
        undefine hbm[1 - k];
        hbm[1 - k].valid := false;
      end;
      placed_unpaired := unpaired;
      p.locked := false;
      undefine p.merge;
      p.merge.state := M_IDLE;
      p.stage[s].place := false;
      release_stage(s);
    end;

    -- Send one writeback when no miss takes the request port
    if !mem_request then
      found := false;
      for v: victim_t do
        if !found & o.victim[v].state = V_WAIT & first_of_line(o, v)
           & (forall u: victim_t do
                u = v | o.victim[u].state != V_SENT | o.victim[u].line != o.victim[v].line
              end) then
          found := true;
          if far_write[v].state != F_FREE | (ack_valid & ack_tag = v) then
            error "writeback tag still in use";
          end;
          p.victim[v].state := V_SENT;
          remove_unsent(v);
          far_write[v].state := F_SENT;
          far_write[v].line := o.victim[v].line;
          far_write[v].value := o.victim[v].value;
        end;
      end;
    end;

    -- Release parked reads whose older reads of the ID have gone
    for j: track_t do
      if j < o.tracked & o.tracker[j].state = R_READY & !must_park(o, j) then
        done[j] := true;
      end;
    end;

    -- Send read responses in tracker order and check them
    for j: track_t do
      if done[j] then
        for h: track_t do
          if h < j & o.tracker[h].id = o.tracker[j].id & !done[h] then
            error "read responses of one ID out of order";
          end;
        end;
        if p.tracker[j].value < p.tracker[j].oldest then
          error "read returned data older than an acknowledged write";
        end;
        if p.tracker[j].held then
          s := p.tracker[j].reservation;
          p.stage[s].held := false;
          release_stage(s);
        end;
      end;
    end;
    for j := TRACK-1 to 0 by -1 do
      if done[j] then
        for h: track_t do
          if h >= j & h + 1 < p.tracked then p.tracker[h] := p.tracker[h + 1]; end;
        end;
        p.tracked := p.tracked - 1;
        undefine p.tracker[p.tracked];
      end;
    end;

    -- Accept a read into the tracker, after B responses of earlier cycles
    if ar_valid & o.tracked < TRACK then
      undefine p.tracker[p.tracked];
      p.tracker[p.tracked].state := R_LOOKUP;
      p.tracker[p.tracked].line := ar_line;
      p.tracker[p.tracked].id := ar_id;
      p.tracker[p.tracked].oldest := before[ar_line];
      p.tracker[p.tracked].stale := false;
      p.tracker[p.tracked].held := false;
      p.tracked := p.tracked + 1;
      ar_valid := false;
      undefine ar_line;
      undefine ar_id;
    end;
  end;
end;

-- Collisions reached

cover "read after B with staging full"
  exists i: track_t do
    i < p.tracked & p.tracker[i].state = R_LOOKUP & p.tracker[i].oldest > 0
    & (exists s: stage_t do
         p.stage[s].state = S_DATA & p.stage[s].matches & p.stage[s].line = p.tracker[i].line
       end)
    & (forall s: stage_t do p.stage[s].state != S_FREE end)
  end;

cover "victim entry after a newer copy is placed"
  exists v: victim_t do p.victim[v].state != V_FREE & !p.victim[v].matches end;

cover "stale fill in staging"
  exists s: stage_t do p.stage[s].state = S_DATA & !p.stage[s].matches & !p.stage[s].dirty end;

cover "write completes in the cycle of a lookup of its line"
  w_valid & p.aw_pending > 0
  & exists i: track_t do
      i < p.tracked & p.tracker[i].state = R_LOOKUP
      & p.tracker[i].line = p.stage[p.aw_order[0]].line
      & (forall j: track_t do j >= i | (p.tracker[j].state != R_LOOKUP & p.tracker[j].state != R_LOCKED) end)
    end;

cover "fill arrives in the cycle its line's write completes"
  fill_valid & w_valid & p.aw_pending > 0
  & exists i: track_t do
      i < p.tracked & p.tracker[i].state = R_MISS & p.tracker[i].tag = fill_tag
      & p.tracker[i].line = p.stage[p.aw_order[0]].line
    end;

cover "write during the block read of a read that then misses"
  exists i: track_t do i < p.tracked & p.tracker[i].state = R_MISS & p.tracker[i].stale end;

cover "two writebacks of one line outstanding"
  exists v: victim_t do exists u: victim_t do
    v != u & p.victim[v].state = V_SENT & p.victim[u].state != V_FREE
    & p.victim[v].line = p.victim[u].line
  end end;

cover "parked hit behind a miss with staging full"
  (forall s: stage_t do p.stage[s].state != S_FREE end)
  & exists i: track_t do exists j: track_t do
      i < j & j < p.tracked & p.tracker[i].state = R_MISS
      & p.tracker[j].state = R_READY & p.tracker[j].held & p.tracker[i].id = p.tracker[j].id
    end end;

cover "read waits for a locked block"
  exists i: track_t do i < p.tracked & p.tracker[i].state = R_LOCKED end;

-- Properties

invariant "one read-modify-write per block"
  p.locked = (p.merge.state != M_IDLE);

invariant "one writeback of a line at far memory"
  forall v: victim_t do forall u: victim_t do
    v = u | far_write[v].state = F_FREE | far_write[u].state = F_FREE
    | far_write[v].line != far_write[u].line
  end end;

invariant "one matching victim entry per line"
  forall v: victim_t do forall u: victim_t do
    v = u | p.victim[v].state = V_FREE | p.victim[u].state = V_FREE
    | !p.victim[v].matches | !p.victim[u].matches | p.victim[v].line != p.victim[u].line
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
