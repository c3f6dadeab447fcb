const
  LANE_COUNT: 2;                    -- round robin below is written for two lanes
  ID_COUNT: 1;                      -- outstanding requests of a lane
  WAY_COUNT: 2;                     -- one set of two ways, every page maps to it
  PAGE_COUNT: 3;                    -- a third page forces evictions
  LINE_COUNT: 2;
  ENTRY_COUNT: 2;                   -- MSHR entries
  TARGET_COUNT: 1;                  -- so that a second miss of a page takes a chained entry
  UPDATE_DEPTH: 2;                  -- pending-update queue
  WRITE_DEPTH: 2;                   -- SRAM write queue
  OVF_CAP: 2;
  FORCE_GAP: 5;                     -- a forced SRAM write at most once in this many cycles
  MAX_WAIT: 4;                      -- cycles in the lane register, so that valid comes by edge 8

  -- 0 is the design; 1 drops the compare at the B3 input, 2 lets a hit bypass a live entry,
  -- 3 retires an entry under a lookup of its page, 4 lets a fill pass an open write-through
  MUTATION: 0;

type
  Lane: scalarset(LANE_COUNT);
  Id: 0..ID_COUNT-1;
  Way: 0..WAY_COUNT-1;
  Page: 0..PAGE_COUNT-1;
  Line: 0..LINE_COUNT-1;
  EntryIndex: 0..ENTRY_COUNT-1;
  TargetIndex: 0..TARGET_COUNT-1;
  TargetCount: 0..TARGET_COUNT;
  UpdateIndex: 0..UPDATE_DEPTH-1;
  UpdateCount: 0..UPDATE_DEPTH;
  WriteIndex: 0..WRITE_DEPTH-1;
  WriteCount: 0..WRITE_DEPTH;
  Op: enum {READ, WRITE};

  -- requests the lanes can offer: page 0 takes every kind, pages 1 and 2 only reads of line 0
  Offer: enum {NONE, READ0, READ1, FIT0, BIG0, BIG1, PAGE1, PAGE2};
  Command: enum {NO_COMMAND, LOCK, UNLOCK};
  LockState: enum {UNLOCKED, LOCK_SET, LOCK_EFFECTIVE};

  Entry: record
    bitmap: array [Line] of boolean;
  end;

  Request: record
    id: Id;
    op: Op;
    big: boolean;
    page: Page;
    line: Line;
  end;

  LaneState: record
    full: boolean;                  -- lane register
    request: Request;
    wait: 0..MAX_WAIT;              -- cycles as an arbitration candidate without a grant
    busy: array [Id] of boolean;    -- output slots in use
    owed: 0..ID_COUNT;              -- answers still owed to the lock record
  end;

  Stage: record
    valid: boolean;
    replay: boolean;
    lane: Lane;
    request: Request;
    entry: EntryIndex;              -- replay source
    match: array [Way] of boolean;  -- tag compare result
    data: array [Way] of Entry;
  end;

  WayState: record
    valid: boolean;
    page: Page;
    data: Entry;
  end;

  MshrState: enum {FREE, HELD, SENT, FILLED, CHAINED};

  Target: record
    lane: Lane;
    request: Request;
  end;

  Mshr: record
    state: MshrState;
    page: Page;
    data: Entry;
    way: Way;                       -- way that the fill is written to
    written: boolean;               -- fill is in the SRAM
    count: TargetCount;
    target: array [TargetIndex] of Target;
    head: EntryIndex;
  end;

  Update: record
    way: Way;
    page: Page;
    data: Entry;
  end;

  SramWrite: record
    fill: boolean;
    entry: EntryIndex;
    way: Way;
    page: Page;
    data: Entry;
  end;

var
  lane: array [Lane] of LaneState;
  last_grant: Lane;
  b2: Stage;
  b3: Stage;
  sram: array [Way] of WayState;
  nru: Way;
  mshr: array [EntryIndex] of Mshr;
  update: array [UpdateIndex] of Update;
  update_count: UpdateCount;
  write_queue: array [WriteIndex] of SramWrite;
  write_count: WriteCount;
  since_forced: 0..FORCE_GAP-1;
  wt_busy: boolean;
  wt_page: Page;
  wt_data: Entry;
  lock_state: LockState;

  record_table: array [Page] of Entry;   -- DRAM
  latest: array [Page] of Entry;         -- what every translation must see

-- LAYOUT

function popcount(e: Entry): 0..LINE_COUNT;
var n: 0..LINE_COUNT;
begin
  n := 0;
  for j: Line do
    if e.bitmap[j] then n := n + 1; end;
  end;
  return n;
end;

function bits_above(e: Entry; i: Line): boolean;
begin
  return exists j: Line do j > i & e.bitmap[j] end;
end;

-- FUNCTIONS

function entry_live(e: EntryIndex): boolean;
begin
  return mshr[e].state != FREE;
end;

function page_in_flight(p: Page): boolean;
begin
  return (b2.valid & b2.request.page = p) | (b3.valid & b3.request.page = p);
end;

function chain_tail(p: Page): 0..ENTRY_COUNT;
var tail: 0..ENTRY_COUNT;
begin
  tail := ENTRY_COUNT;
  for e: EntryIndex do
    if entry_live(e) & mshr[e].page = p then
      if !exists c: EntryIndex do mshr[c].state = CHAINED & mshr[c].head = e end then
        tail := e;
      end;
    end;
  end;
  return tail;
end;

function free_entry(): 0..ENTRY_COUNT;
var found: 0..ENTRY_COUNT;
begin
  found := ENTRY_COUNT;
  for e: EntryIndex do
    if found = ENTRY_COUNT & mshr[e].state = FREE then found := e; end;
  end;
  return found;
end;

-- Replay waiting for lane l: first target of a filled entry.
function replay_for(l: Lane): 0..ENTRY_COUNT;
var found: 0..ENTRY_COUNT;
begin
  found := ENTRY_COUNT;
  for e: EntryIndex do
    if found = ENTRY_COUNT & mshr[e].state = FILLED & mshr[e].count > 0 then
      if mshr[e].target[0].lane = l then found := e; end;
    end;
  end;
  return found;
end;

function request_of(o: Offer; id: Id): Request;
var r: Request;
begin
  r.id := id;
  r.op := (o = READ0 | o = READ1 | o = PAGE1 | o = PAGE2) ? READ : WRITE;
  r.big := o = BIG0 | o = BIG1;
  r.page := o = PAGE1 ? 1 : (o = PAGE2 ? 2 : 0);
  r.line := (o = READ1 | o = BIG1) ? 1 : 0;
  return r;
end;

procedure answer(l: Lane; r: Request);
begin
  assert lane[l].busy[r.id] "answer for a request that is not outstanding";
  lane[l].busy[r.id] := false;
  if lane[l].owed > 0 then lane[l].owed := lane[l].owed - 1; end;
end;

procedure add_target(e: EntryIndex; l: Lane; r: Request);
begin
  mshr[e].target[mshr[e].count].lane := l;
  mshr[e].target[mshr[e].count].request := r;
  mshr[e].count := mshr[e].count + 1;
end;

-- B3 decision on entry d of way w (hit or replay); an exception update goes to the three queues.
procedure decide(l: Lane; r: Request; d: Entry; w: Way; source: 0..ENTRY_COUNT);
var changed: Entry;
begin
  if lock_state = LOCK_EFFECTIVE & r.page = 0 & r.op = WRITE then
    answer(l, r);
  elsif r.op = READ | !r.big | d.bitmap[r.line] then
    assert d = latest[r.page] "translation uses an outdated entry";
    answer(l, r);
  elsif popcount(d) < OVF_CAP & !bits_above(d, r.line) then
    if update_count < UPDATE_DEPTH & write_count < WRITE_DEPTH & !wt_busy then
      assert d = latest[r.page] "exception update built on an outdated entry";
      changed := d;
      changed.bitmap[r.line] := true;
      latest[r.page] := changed;

      update[update_count].way := w;
      update[update_count].page := r.page;
      update[update_count].data := changed;
      update_count := update_count + 1;

      write_queue[write_count].fill := false;
      write_queue[write_count].way := w;
      write_queue[write_count].page := r.page;
      write_queue[write_count].data := changed;
      write_count := write_count + 1;

      wt_busy := true;
      wt_page := r.page;
      wt_data := changed;

      if source != ENTRY_COUNT then
        mshr[source].data := changed;
      end;
      answer(l, r);
    else
      -- no room for the update: RETRY without a recompaction request
      answer(l, r);
    end;
  else
    answer(l, r);
  end;
end;

-- B3 of a lookup: page match first, so a live entry keeps its page in arrival order.
procedure lookup_b3(s: Stage);
var p: Page; tail: 0..ENTRY_COUNT; e: 0..ENTRY_COUNT; hit: boolean; w: Way;
begin
  p := s.request.page;
  tail := chain_tail(p);
  hit := false;
  for v: Way do
    if s.match[v] then
      hit := true;
      w := v;
    end;
  end;

  if lock_state = LOCK_EFFECTIVE & p = 0 & s.request.op = WRITE then
    answer(s.lane, s.request);
  elsif tail != ENTRY_COUNT & MUTATION != 2 then
    if mshr[tail].count < TARGET_COUNT then
      add_target(tail, s.lane, s.request);
    else
      e := free_entry();
      if e = ENTRY_COUNT then
        answer(s.lane, s.request);
      else
        mshr[e].state := CHAINED;
        mshr[e].page := p;
        mshr[e].count := 0;
        mshr[e].head := tail;
        add_target(e, s.lane, s.request);
      end;
    end;
  elsif hit then
    assert !exists c: EntryIndex do entry_live(c) & mshr[c].page = p & mshr[c].count > 0 end
      "hit answered ahead of an earlier miss of its page";
    nru := 1 - w;
    decide(s.lane, s.request, s.data[w], w, ENTRY_COUNT);
  else
    e := free_entry();
    if e = ENTRY_COUNT then
      answer(s.lane, s.request);
    else
      assert !exists c: EntryIndex do entry_live(c) & mshr[c].page = p end "second fill of a page";
      mshr[e].page := p;
      mshr[e].count := 0;
      mshr[e].written := false;
      add_target(e, s.lane, s.request);
      if wt_busy & wt_page = p & MUTATION != 4 then
        mshr[e].state := HELD;
      else
        mshr[e].state := SENT;
      end;
    end;
  end;
end;

procedure clear_stage(var s: Stage);
begin
  undefine s;
  s.valid := false;
end;

-- Tag compare with the youngest pending update of each way.
procedure forward(var s: Stage);
begin
  if s.valid & !s.replay then
    for w: Way do
      for k: UpdateIndex do
        if k < update_count & update[k].way = w then
          s.match[w] := update[k].page = s.request.page;
          if s.match[w] then
            s.data[w] := update[k].data;
          else
            undefine s.data[w];
          end;
        end;
      end;
    end;
  end;
end;

function fill_can_return(f: 0..ENTRY_COUNT): boolean;
begin
  if f = ENTRY_COUNT then return true; end;
  return mshr[f].state = SENT & write_count < WRITE_DEPTH;
end;

-- START

startstate "reset"
begin
  undefine lane;
  undefine last_grant;
  for l: Lane do
    lane[l].full := false;
    lane[l].wait := 0;
    lane[l].owed := 0;
    for i: Id do lane[l].busy[i] := false; end;
  end;
  clear_stage(b2);
  clear_stage(b3);
  undefine sram;
  for w: Way do sram[w].valid := false; end;
  nru := 0;
  undefine mshr;
  for e: EntryIndex do mshr[e].state := FREE; end;
  undefine update;
  update_count := 0;
  undefine write_queue;
  write_count := 0;
  since_forced := FORCE_GAP - 1;
  wt_busy := false;
  undefine wt_page;
  undefine wt_data;
  lock_state := UNLOCKED;
  for p: Page do
    for i: Line do
      record_table[p].bitmap[i] := false;
      latest[p].bitmap[i] := false;
    end;
  end;
end;

-- CLOCK EDGE

ruleset offer_lane: Lane; offer: Offer; fill_return: 0..ENTRY_COUNT; wack: boolean; command: Command do
  rule "clock"
    fill_can_return(fill_return)
    & (!wack | wt_busy)
    & (command != LOCK | lock_state = UNLOCKED)
    & (command != UNLOCK | lock_state = LOCK_EFFECTIVE)
  ==>
  var
    grant_lane: Lane;
    grant: boolean;
    grant_replay: boolean;
    source: 0..ENTRY_COUNT;
    write_now: boolean;
    forced: boolean;
    candidate: array [Lane] of boolean;
    hole: array [Lane] of boolean;
    next_b2: Stage;
    s: Stage;
    head: SramWrite;
    e: 0..ENTRY_COUNT;
    w: Way;
    p: Page;
    id: Id;
    found: boolean;
  begin
    -- ARBITRATION
    for l: Lane do
      hole[l] := replay_for(l) != ENTRY_COUNT;
      candidate[l] := lane[l].full | hole[l];
    end;
    grant := false;
    for l: Lane do
      if candidate[l] & (!grant | isundefined(last_grant) | l != last_grant) then
        grant := true;
        grant_lane := l;
      end;
    end;
    forced := grant & write_count = WRITE_DEPTH & since_forced = FORCE_GAP - 1;
    write_now := write_count > 0 & (!grant | forced);
    if forced then
      grant := false;
    end;

    -- FILL RETURN, ahead of B3 so that an update in this cycle sees the queue room it takes
    if fill_return != ENTRY_COUNT then
      e := fill_return;
      p := mshr[e].page;
      assert record_table[p] = latest[p] "fill returns an outdated record";
      mshr[e].state := FILLED;
      mshr[e].data := record_table[p];
      -- the way that holds the tag, else the not-recently-used way
      w := nru;
      for v: Way do
        if sram[v].valid & sram[v].page = p then w := v; end;
      end;
      for k: WriteIndex do
        if k < write_count & write_queue[k].page = p then w := write_queue[k].way; end;
      end;
      nru := 1 - w;
      mshr[e].way := w;
      write_queue[write_count].fill := true;
      write_queue[write_count].entry := e;
      write_queue[write_count].way := w;
      write_queue[write_count].page := p;
      write_queue[write_count].data := record_table[p];
      write_count := write_count + 1;
    end;

    -- B3 AND ANSWER
    s := b3;
    if s.valid then
      if s.replay then
        source := s.entry;
        assert mshr[source].state = FILLED "replay of a retired entry";
        assert mshr[source].data = latest[s.request.page] "replay uses an outdated entry";
        decide(s.lane, s.request, mshr[source].data, mshr[source].way, source);
      else
        lookup_b3(s);
      end;
    end;

    -- B2 TO B3, compared again with the update just made
    b3 := b2;
    if MUTATION != 1 then
      forward(b3);
    end;

    -- X TO B2
    clear_stage(next_b2);
    if grant then
      last_grant := grant_lane;
      next_b2.valid := true;
      next_b2.lane := grant_lane;
      if lane[grant_lane].full then
        assert lane[grant_lane].wait <= MAX_WAIT "grant too late for the hit latency";
        next_b2.replay := false;
        next_b2.request := lane[grant_lane].request;
        for v: Way do
          next_b2.match[v] := sram[v].valid & sram[v].page = next_b2.request.page;
          if next_b2.match[v] then
            next_b2.data[v] := sram[v].data;
          end;
        end;
        forward(next_b2);
        lane[grant_lane].full := false;
        undefine lane[grant_lane].request;
        lane[grant_lane].wait := 0;
      else
        e := replay_for(grant_lane);
        next_b2.replay := true;
        next_b2.entry := e;
        next_b2.request := mshr[e].target[0].request;
        for k: TargetIndex do
          if k + 1 < mshr[e].count then
            mshr[e].target[k] := mshr[e].target[k + 1];
          end;
        end;
        mshr[e].count := mshr[e].count - 1;
        undefine mshr[e].target[mshr[e].count];
      end;
    end;
    b2 := next_b2;

    -- SRAM WRITE
    if forced then
      since_forced := 0;
    elsif since_forced < FORCE_GAP - 1 then
      since_forced := since_forced + 1;
    end;
    if write_now then
      head := write_queue[0];
      for k: WriteIndex do
        if k + 1 < write_count then write_queue[k] := write_queue[k + 1]; end;
      end;
      write_count := write_count - 1;
      undefine write_queue[write_count];
      sram[head.way].valid := true;
      sram[head.way].page := head.page;
      sram[head.way].data := head.data;
      if head.fill then
        mshr[head.entry].written := true;
      else
        -- the lookup in B2 took its B3-input compare at this edge, so the entry can go
        assert update_count > 0 "SRAM update without a pending update";
        for k: UpdateIndex do
          if k + 1 < update_count then update[k] := update[k + 1]; end;
        end;
        update_count := update_count - 1;
        undefine update[update_count];
      end;
    end;

    -- WRITE-THROUGH ACKNOWLEDGED
    if wack then
      record_table[wt_page] := wt_data;
      wt_busy := false;
      undefine wt_page;
      undefine wt_data;
    end;

    -- HELD FILLS AND RETIREMENT
    for c: EntryIndex do
      if mshr[c].state = HELD & !(wt_busy & wt_page = mshr[c].page) then
        mshr[c].state := SENT;
      end;
    end;
    for c: EntryIndex do
      if mshr[c].state = FILLED & mshr[c].count = 0 & mshr[c].written
         & (!page_in_flight(mshr[c].page) | MUTATION = 3) then
        for n: EntryIndex do
          if mshr[n].state = CHAINED & mshr[n].head = c then
            mshr[n].state := FILLED;
            mshr[n].data := mshr[c].data;
            mshr[n].way := mshr[c].way;
            mshr[n].written := true;
            undefine mshr[n].head;
          end;
        end;
        undefine mshr[c];
        mshr[c].state := FREE;
      end;
    end;

    -- LANES
    for l: Lane do
      if candidate[l] & !(grant & l = grant_lane) then
        if lane[l].wait < MAX_WAIT then
          lane[l].wait := lane[l].wait + 1;
        elsif lane[l].full then
          error "request waits past the hit latency";
        end;
      else
        lane[l].wait := 0;
      end;
    end;
    if offer != NONE & !lane[offer_lane].full & !hole[offer_lane]
       & exists i: Id do !lane[offer_lane].busy[i] end then
      found := false;
      for i: Id do
        if !found & !lane[offer_lane].busy[i] then
          found := true;
          id := i;
        end;
      end;
      lane[offer_lane].busy[id] := true;
      lane[offer_lane].full := true;
      lane[offer_lane].request := request_of(offer, id);
      lane[offer_lane].wait := 0;
    end;

    -- LOCK OF PAGE 0
    if command = LOCK then
      lock_state := LOCK_SET;
    elsif command = UNLOCK then
      lock_state := UNLOCKED;
    elsif lock_state = LOCK_SET then
      lock_state := LOCK_EFFECTIVE;
      for l: Lane do
        lane[l].owed := 0;
        for i: Id do
          if lane[l].busy[i] then lane[l].owed := lane[l].owed + 1; end;
        end;
      end;
    end;
  end;
end;

-- PROPERTIES

invariant "one copy of a tag in the set"
  !(sram[0].valid & sram[1].valid & sram[0].page = sram[1].page);

invariant "one fill entry per page"
  forall a: EntryIndex do forall b: EntryIndex do
    (a != b & entry_live(a) & entry_live(b) & mshr[a].page = mshr[b].page)
    -> (mshr[a].state = CHAINED | mshr[b].state = CHAINED)
  end end;

invariant "cached entry is current when no update is queued"
  forall w: Way do
    (sram[w].valid
     & !exists k: WriteIndex do k < write_count & write_queue[k].page = sram[w].page end)
    -> sram[w].data = latest[sram[w].page]
  end;

invariant "record is current when no write-through is open"
  forall p: Page do (wt_busy & wt_page = p) | record_table[p] = latest[p] end;

invariant "no exception update lost from the queues"
  forall p: Page do
    (exists k: UpdateIndex do k < update_count & update[k].page = p end)
    | (exists w: Way do sram[w].valid & sram[w].page = p end)
    | (exists e: EntryIndex do entry_live(e) & mshr[e].page = p & mshr[e].state = FILLED end)
    | (exists k: WriteIndex do k < write_count & write_queue[k].page = p end)
    | (wt_busy & wt_page = p)
    | record_table[p] = latest[p]
  end;
