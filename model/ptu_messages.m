const
  -- 1: lanes and MSHR, 2: recompaction with software and rc_isolate, 3: recompaction with core reset and rc_isolate
  SCENARIO: 1;

  LANE_COUNT: 2;
  SLOT_COUNT: SCENARIO = 1 ? 2 : 1;           -- output-slot credit of a lane
  PAGE_COUNT: 2;                              -- both pages map to the one cached set and way
  LINE_COUNT: 2;
  FRAME_COUNT: 3;
  ENTRY_COUNT: 2;                             -- MSHR entries
  TARGET_COUNT: SCENARIO = 1 ? 2 : 1;
  WT_COUNT: 1;                                -- write-through ids
  OVF_CAP: 1;                                 -- overflow lines of a code 0 page
  OVERFLOW_PAGES: SCENARIO = 1 ? 0 : 1;       -- pages that take writes above the slot
  ENGINE: SCENARIO != 1;
  SOFTWARE: SCENARIO = 2;
  SOFT_CHANGES: 1;                            -- record changes that software makes in one run
  ISOLATION: SCENARIO != 1;
  CORE_RESET: SCENARIO = 3;
  PROGRESS_CHECK: SCENARIO != 3;              -- the deadlock check still runs without it

  -- 0 is the design; 1 lets a fill pass an open write-through, 2 starts the page read before the
  -- lanes drain, 3 leaves a live MSHR entry out of the commit, 4 takes late data of the old epoch,
  -- 5 forgets an aborted page write, 6 keeps owed page-read beats, 7 lets two lanes share a written
  -- line, 8 answers a software lock before the lanes drain, 9 leaves a job running under a software lock
  MUTATION: 0;

type
  Lane: scalarset(LANE_COUNT);
  Page: 0..PAGE_COUNT-1;
  Line: 0..LINE_COUNT-1;
  Frame: 0..FRAME_COUNT-1;
  EntryIndex: 0..ENTRY_COUNT-1;
  TargetIndex: 0..TARGET_COUNT-1;
  TargetCount: 0..TARGET_COUNT;
  SlotIndex: 0..SLOT_COUNT-1;
  SlotCount: 0..SLOT_COUNT;
  WtIndex: 0..WT_COUNT-1;
  Epoch: 0..1;
  Code: 0..1;
  Op: enum {READ, WRITE};
  Status: enum {OK, RETRY};
  Kind: enum {REGULAR, OVERFLOW};

  Entry: record
    frame: Frame;
    code: Code;
    bitmap: array [Line] of boolean;
  end;

  Location: record
    frame: Frame;
    kind: Kind;
    position: Line;
  end;

  -- LANES
  Request: record
    op: Op;
    big: boolean;                   -- write size above a code 0 slot
    page: Page;
    line: Line;
    waiting: boolean;               -- target of an MSHR entry
  end;

  Translation: record
    status: Status;
    op: Op;
    page: Page;
    line: Line;
    location: Location;
  end;

  LaneState: record
    pending: array [SlotIndex] of Request;       -- accepted, not answered, oldest first
    pending_count: SlotCount;
    queue: array [SlotIndex] of Translation;     -- output queue
    queue_count: SlotCount;
  end;

  -- BANK
  MshrState: enum {FREE, HELD, SENT, FILLED, CHAINED};

  Target: record
    lane: Lane;
    slot: SlotIndex;
  end;

  Mshr: record
    state: MshrState;
    page: Page;
    drop: boolean;                  -- software lock seen while live
    commit: boolean;                -- data holds a commit entry
    data: Entry;
    count: TargetCount;
    target: array [TargetIndex] of Target;
    head: EntryIndex;               -- entry that a chained entry waits for
  end;

  CacheState: record
    valid: boolean;
    page: Page;
    data: Entry;
  end;

  -- DRAM CONTROLLER
  MessageState: enum {IDLE, QUEUED, RETURNING};

  FillMessage: record
    state: MessageState;
    page: Page;
    data: Entry;
  end;

  WriteMessage: record
    state: MessageState;            -- RETURNING carries the wack
    page: Page;
    data: Entry;
  end;

  PageReadMessage: record
    state: MessageState;
    page: Page;
    record_data: Entry;
    fresh: array [Line] of boolean;
  end;

  PageWriteMessage: record
    state: MessageState;
    page: Page;
    frame: Frame;
    fresh: array [Line] of boolean;
  end;

  -- RECOMPACTION AND SOFTWARE
  JobPhase: enum {J_IDLE, J_WT, J_DRAIN, J_READ, J_FRAME, J_WRITE, J_RECORD, J_COMMIT};

  Job: record
    phase: JobPhase;
    page: Page;
    record_data: Entry;
    fresh: array [Line] of boolean;
    new_entry: Entry;
  end;

  SoftPhase: enum {S_IDLE, S_LOCKING, S_LOCKED, S_WRITTEN};

  Soft: record
    phase: SoftPhase;
    page: Page;
    frame: Frame;
  end;

var
  lane: array [Lane] of LaneState;
  cache: CacheState;
  mshr: array [EntryIndex] of Mshr;
  wt_busy: array [WtIndex] of boolean;
  wt_page: array [WtIndex] of Page;

  record_table: array [Page] of Entry;
  latest: array [Page] of array [Line] of Location;      -- where the line's latest data is
  copied: array [Page] of array [Line] of Location;      -- a second place holding the same data
  copy_valid: array [Page] of array [Line] of boolean;
  fill_message: array [Epoch] of array [EntryIndex] of FillMessage;
  wt_message: array [Epoch] of array [WtIndex] of WriteMessage;
  read_message: array [Epoch] of PageReadMessage;
  page_write_message: array [Epoch] of PageWriteMessage;
  record_message: array [Epoch] of WriteMessage;
  epoch: Epoch;

  job: Job;
  job_queued: array [Page] of boolean;
  job_frame_held: boolean;
  job_frame: Frame;
  lock_owed: array [Lane] of SlotCount;
  release_busy: boolean;
  release_frame: Frame;
  release_owed: array [Lane] of SlotCount;
  free_frame: array [Frame] of boolean;
  rail_up: boolean;
  read_drop_owed: boolean;
  write_ack_owed: boolean;

  soft: Soft;
  soft_lock: array [Page] of boolean;
  soft_changes: 0..SOFT_CHANGES;
  soft_owed: array [Lane] of SlotCount;

-- LAYOUT

function popcount_below(e: Entry; i: Line): 0..LINE_COUNT;
var n: 0..LINE_COUNT;
begin
  n := 0;
  for j: Line do
    if j < i & e.bitmap[j] then n := n + 1; end;
  end;
  return n;
end;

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

function overflow_cap(e: Entry): 0..OVF_CAP;
begin
  if e.code = 0 then return OVF_CAP; else return 0; end;
end;

function location_of(e: Entry; i: Line): Location;
var x: Location;
begin
  x.frame := e.frame;
  if e.bitmap[i] then
    x.kind := OVERFLOW;
    x.position := popcount_below(e, i);
  else
    x.kind := REGULAR;
    x.position := i;
  end;
  return x;
end;

-- DATA MODEL

procedure drop_copy(p: Page; i: Line);
begin
  copy_valid[p][i] := false;
  undefine copied[p][i];
end;

-- A performed write makes every older copy of the line stale, page buffers included.
procedure write_line(p: Page; i: Line; x: Location);
begin
  latest[p][i] := x;
  drop_copy(p, i);
  if job.phase != J_IDLE & job.page = p & !isundefined(job.fresh[i]) then
    job.fresh[i] := false;
  end;
  if read_message[epoch].state = RETURNING & read_message[epoch].page = p then
    read_message[epoch].fresh[i] := false;
  end;
  if page_write_message[epoch].state = QUEUED & page_write_message[epoch].page = p then
    page_write_message[epoch].fresh[i] := false;
  end;
end;

function holds_latest(p: Page; i: Line; x: Location): boolean;
begin
  return latest[p][i] = x | (copy_valid[p][i] & copied[p][i] = x);
end;

-- Whole frame f is overwritten or given up: copies in it are gone.
procedure clear_frame(f: Frame);
begin
  for p: Page do
    for i: Line do
      if copy_valid[p][i] & copied[p][i].frame = f then
        drop_copy(p, i);
      end;
      if latest[p][i].frame = f then
        assert copy_valid[p][i] "latest data of a line is lost";
        latest[p][i] := copied[p][i];
        drop_copy(p, i);
      end;
    end;
  end;
end;

-- Page write into frame f, regular layout.
procedure store_page(p: Page; f: Frame; fresh: array [Line] of boolean);
var x: Location;
begin
  for q: Page do
    for i: Line do
      if copy_valid[q][i] & copied[q][i].frame = f then
        drop_copy(q, i);
      end;
      assert latest[q][i].frame != f "page write into a frame in use";
    end;
  end;
  for i: Line do
    if fresh[i] then
      x.frame := f;
      x.kind := REGULAR;
      x.position := i;
      copied[p][i] := x;
      copy_valid[p][i] := true;
    end;
  end;
end;

-- After a core reset the DRAM record is taken as the truth, because writes in flight are lost.
procedure resync_lines();
begin
  for p: Page do
    for i: Line do
      latest[p][i] := location_of(record_table[p], i);
      drop_copy(p, i);
    end;
  end;
end;

-- LANE FUNCTIONS

function outstanding(l: Lane): SlotCount;
begin
  return lane[l].pending_count + lane[l].queue_count;
end;

function at_lane_register(l: Lane): boolean;
begin
  return exists s: SlotIndex do s < lane[l].pending_count & !lane[l].pending[s].waiting end;
end;

-- The transaction layer keeps a write and any other request of one line off two lanes at once.
function line_conflict(l: Lane; op: Op; p: Page; i: Line): boolean;
begin
  return exists m: Lane do m != l & (
           (exists s: SlotIndex do s < lane[m].pending_count
              & lane[m].pending[s].page = p & lane[m].pending[s].line = i
              & (op = WRITE | lane[m].pending[s].op = WRITE) end)
         | (exists s: SlotIndex do s < lane[m].queue_count
              & lane[m].queue[s].page = p & lane[m].queue[s].line = i
              & (op = WRITE | lane[m].queue[s].op = WRITE) end)) end;
end;

-- Answer pending request s of lane l and move it to the output queue.
procedure answer(l: Lane; s: SlotIndex; status: Status; x: Location);
var n: SlotCount;
begin
  alias r: lane[l].pending[s] do
    if status = OK then
      for t: SlotIndex do
        if t < s then
          assert lane[l].pending[t].page != r.page "translation overtakes an older one of its lane and page";
        end;
      end;
    end;

    n := lane[l].queue_count;
    assert n < SLOT_COUNT "output queue overflow";
    lane[l].queue[n].status := status;
    lane[l].queue[n].op := r.op;
    lane[l].queue[n].page := r.page;
    lane[l].queue[n].line := r.line;
    if status = OK then
      lane[l].queue[n].location := x;
    end;
    lane[l].queue_count := n + 1;
  end;

  -- close the gap in the pending list and renumber MSHR targets
  for t: SlotIndex do
    if t >= s & t + 1 < lane[l].pending_count then
      lane[l].pending[t] := lane[l].pending[t + 1];
    end;
  end;
  lane[l].pending_count := lane[l].pending_count - 1;
  undefine lane[l].pending[lane[l].pending_count];
  for e: EntryIndex do
    for k: TargetIndex do
      if mshr[e].state != FREE & k < mshr[e].count then
        if mshr[e].target[k].lane = l & mshr[e].target[k].slot > s then
          mshr[e].target[k].slot := mshr[e].target[k].slot - 1;
        end;
      end;
    end;
  end;
end;

procedure answer_retry(l: Lane; s: SlotIndex);
var x: Location;
begin
  undefine x;
  answer(l, s, RETRY, x);
end;

-- BANK FUNCTIONS

function wt_pending(p: Page): boolean;
begin
  return exists w: WtIndex do wt_busy[w] & wt_page[w] = p end;
end;

function engine_locked(p: Page): boolean;
begin
  return job.phase != J_IDLE & job.page = p;
end;

function commit_running(p: Page): boolean;
begin
  return (job.phase = J_RECORD | job.phase = J_COMMIT) & job.page = p;
end;

procedure request_job(p: Page);
begin
  -- a refused write while the rail is isolated only goes to the retry log
  if rail_up & !engine_locked(p) then
    job_queued[p] := true;
  end;
end;

-- Cached copy and replaying entries of the page take an exception update.
procedure apply_update(p: Page; d: Entry);
begin
  if cache.valid & cache.page = p then
    cache.data := d;
  end;
  for e: EntryIndex do
    if mshr[e].state = FILLED & mshr[e].page = p then
      mshr[e].data := d;
    end;
  end;
end;

procedure send_write_through(w: WtIndex; p: Page; d: Entry);
begin
  wt_busy[w] := true;
  wt_page[w] := p;
  assert wt_message[epoch][w].state = IDLE "write-through id still in use";
  wt_message[epoch][w].state := QUEUED;
  wt_message[epoch][w].page := p;
  wt_message[epoch][w].data := d;
end;

-- B3 decision of a lookup or replay of request s of lane l against entry d.
procedure decide(l: Lane; s: SlotIndex; d: Entry);
var p: Page; i: Line; updated: Entry; free_wt: boolean; w: WtIndex;
begin
  p := lane[l].pending[s].page;
  i := lane[l].pending[s].line;
  if soft_lock[p] then
    answer_retry(l, s);
  elsif lane[l].pending[s].op = READ then
    answer(l, s, OK, location_of(d, i));
  elsif engine_locked(p) then
    answer_retry(l, s);
  elsif !lane[l].pending[s].big | d.code = 1 | d.bitmap[i] then
    answer(l, s, OK, location_of(d, i));
  elsif popcount(d) < overflow_cap(d) & !bits_above(d, i) then
    free_wt := false;
    for v: WtIndex do
      if !free_wt & !wt_busy[v] then
        free_wt := true;
        w := v;
      end;
    end;
    if free_wt then
      updated := d;
      updated.bitmap[i] := true;
      apply_update(p, updated);
      send_write_through(w, p, updated);
      answer(l, s, OK, location_of(updated, i));
    else
      -- queues full: no recompaction request
      answer_retry(l, s);
    end;
  else
    answer_retry(l, s);
    request_job(p);
  end;
end;

function entry_live(e: EntryIndex): boolean;
begin
  return mshr[e].state != FREE;
end;

function chain_tail(p: Page): 0..ENTRY_COUNT;
var tail: 0..ENTRY_COUNT;
begin
  tail := ENTRY_COUNT;
  for e: EntryIndex do
    if entry_live(e) & mshr[e].page = p then
      if !exists c: EntryIndex do entry_live(c) & mshr[c].state = CHAINED & mshr[c].head = e end then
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

procedure add_target(e: EntryIndex; l: Lane; s: SlotIndex);
begin
  mshr[e].target[mshr[e].count].lane := l;
  mshr[e].target[mshr[e].count].slot := s;
  mshr[e].count := mshr[e].count + 1;
  lane[l].pending[s].waiting := true;
end;

procedure send_fill(e: EntryIndex);
begin
  assert fill_message[epoch][e].state = IDLE "fill id still in use";
  mshr[e].state := SENT;
  fill_message[epoch][e].state := QUEUED;
  fill_message[epoch][e].page := mshr[e].page;
end;

procedure clear_entry(e: EntryIndex);
begin
  undefine mshr[e];
  mshr[e].state := FREE;
end;

-- Frame still reachable by a translation, a record, the cache or a fill that may install.
function frame_in_use(f: Frame): boolean;
begin
  return (exists p: Page do record_table[p].frame = f end)
       | (cache.valid & cache.data.frame = f)
       | (exists e: EntryIndex do
            mshr[e].state = FILLED & !mshr[e].drop & mshr[e].data.frame = f end)
       | (exists e: EntryIndex do
            mshr[e].state = SENT & !mshr[e].drop & !mshr[e].commit
            & fill_message[epoch][e].state = RETURNING
            & fill_message[epoch][e].data.frame = f end)
       | (exists l: Lane do exists s: SlotIndex do
            s < lane[l].queue_count & lane[l].queue[s].status = OK
            & lane[l].queue[s].location.frame = f end end)
       | (exists w: WtIndex do wt_message[epoch][w].state = QUEUED & wt_message[epoch][w].data.frame = f end);
end;

procedure record_drain(var owed: array [Lane] of SlotCount);
begin
  for l: Lane do
    owed[l] := outstanding(l);
  end;
end;

-- Abort of a job whose commit is not accepted; the job goes back to the queue.
procedure abort_job();
begin
  if job.phase = J_READ then
    read_drop_owed := true;
  end;
  if job.phase = J_WRITE & MUTATION != 5 then
    write_ack_owed := true;
  end;
  job_queued[job.page] := true;
  undefine job;
  job.phase := J_IDLE;
  for l: Lane do lock_owed[l] := 0; end;
end;

-- START

startstate "reset"
begin
  for l: Lane do
    undefine lane[l];
    lane[l].pending_count := 0;
    lane[l].queue_count := 0;
    lock_owed[l] := 0;
    release_owed[l] := 0;
    soft_owed[l] := 0;
  end;
  undefine cache;
  cache.valid := false;
  for e: EntryIndex do clear_entry(e); end;
  for w: WtIndex do
    wt_busy[w] := false;
    undefine wt_page[w];
  end;

  for p: Page do
    record_table[p].frame := p;
    record_table[p].code := 0;
    for i: Line do record_table[p].bitmap[i] := false; end;
  end;
  resync_lines();
  for f: Frame do free_frame[f] := f >= PAGE_COUNT; end;

  undefine fill_message;
  undefine wt_message;
  undefine read_message;
  undefine page_write_message;
  undefine record_message;
  for ep: Epoch do
    for e: EntryIndex do fill_message[ep][e].state := IDLE; end;
    for w: WtIndex do wt_message[ep][w].state := IDLE; end;
    read_message[ep].state := IDLE;
    page_write_message[ep].state := IDLE;
    record_message[ep].state := IDLE;
  end;
  epoch := 0;

  undefine job;
  job.phase := J_IDLE;
  for p: Page do
    job_queued[p] := false;
    soft_lock[p] := false;
  end;
  job_frame_held := false;
  undefine job_frame;
  release_busy := false;
  undefine release_frame;
  rail_up := true;
  read_drop_owed := false;
  write_ack_owed := false;
  undefine soft;
  soft.phase := S_IDLE;
  soft_changes := 0;
end;

-- LANES

ruleset l: Lane; op: Op; big: boolean; p: Page; i: Line do
  rule "lane accepts a request"
    outstanding(l) < SLOT_COUNT & !at_lane_register(l) & (op = WRITE & p < OVERFLOW_PAGES | !big)
    & (MUTATION = 7 | !line_conflict(l, op, p, i))
  ==>
  var n: SlotCount;
  begin
    n := lane[l].pending_count;
    lane[l].pending[n].op := op;
    lane[l].pending[n].big := big;
    lane[l].pending[n].page := p;
    lane[l].pending[n].line := i;
    lane[l].pending[n].waiting := false;
    lane[l].pending_count := n + 1;
  end;
end;

-- The DRAM controller takes the translation and performs it at once, which the ordering rule allows.
ruleset l: Lane do
  rule "translation leaves the lane"
    lane[l].queue_count > 0
  ==>
  begin
    alias t: lane[l].queue[0] do
      if t.status = OK then
        if t.op = READ then
          assert holds_latest(t.page, t.line, t.location) "read finds stale data";
        else
          write_line(t.page, t.line, t.location);
        end;
      end;
    end;
    for s: SlotIndex do
      if s + 1 < lane[l].queue_count then
        lane[l].queue[s] := lane[l].queue[s + 1];
      end;
    end;
    lane[l].queue_count := lane[l].queue_count - 1;
    undefine lane[l].queue[lane[l].queue_count];
    if lock_owed[l] > 0 then lock_owed[l] := lock_owed[l] - 1; end;
    if release_owed[l] > 0 then release_owed[l] := release_owed[l] - 1; end;
    if soft_owed[l] > 0 then soft_owed[l] := soft_owed[l] - 1; end;
  end;
end;

-- BANK

ruleset l: Lane; s: SlotIndex do
  rule "lookup"
    s < lane[l].pending_count & !lane[l].pending[s].waiting
  ==>
  var p: Page; tail: 0..ENTRY_COUNT; e: 0..ENTRY_COUNT;
  begin
    p := lane[l].pending[s].page;
    tail := chain_tail(p);
    if soft_lock[p] then
      answer_retry(l, s);
    elsif engine_locked(p) & lane[l].pending[s].op = WRITE then
      answer_retry(l, s);
    elsif tail != ENTRY_COUNT then
      -- a live entry takes every request of its page, hit or not
      if mshr[tail].count < TARGET_COUNT then
        add_target(tail, l, s);
      else
        e := free_entry();
        if e = ENTRY_COUNT then
          answer_retry(l, s);
        else
          mshr[e].state := CHAINED;
          mshr[e].page := p;
          mshr[e].drop := mshr[tail].drop;
          mshr[e].commit := false;
          mshr[e].count := 0;
          mshr[e].head := tail;
          add_target(e, l, s);
        end;
      end;
    elsif cache.valid & cache.page = p then
      decide(l, s, cache.data);
    else
      e := free_entry();
      if e = ENTRY_COUNT then
        answer_retry(l, s);
      else
        mshr[e].page := p;
        mshr[e].drop := false;
        mshr[e].commit := false;
        mshr[e].count := 0;
        add_target(e, l, s);
        if wt_pending(p) & MUTATION != 1 then
          mshr[e].state := HELD;
        else
          send_fill(e);
        end;
      end;
    end;
  end;
end;

ruleset e: EntryIndex do
  rule "held fill is sent"
    mshr[e].state = HELD & !wt_pending(mshr[e].page)
  ==>
  begin
    send_fill(e);
  end;

  rule "replay"
    mshr[e].state = FILLED & mshr[e].count > 0
  ==>
  var l: Lane; s: SlotIndex;
  begin
    l := mshr[e].target[0].lane;
    s := mshr[e].target[0].slot;
    for k: TargetIndex do
      if k + 1 < mshr[e].count then
        mshr[e].target[k] := mshr[e].target[k + 1];
      end;
    end;
    mshr[e].count := mshr[e].count - 1;
    undefine mshr[e].target[mshr[e].count];
    lane[l].pending[s].waiting := false;
    if mshr[e].drop then
      answer_retry(l, s);
    else
      decide(l, s, mshr[e].data);
    end;

    if mshr[e].count = 0 then
      for c: EntryIndex do
        if mshr[c].state = CHAINED & mshr[c].head = e then
          mshr[c].state := FILLED;
          mshr[c].data := mshr[e].data;
          mshr[c].drop := mshr[e].drop;
          mshr[c].commit := mshr[e].commit;
          undefine mshr[c].head;
        end;
      end;
      clear_entry(e);
    end;
  end;
end;

-- DRAM CONTROLLER

ruleset ep: Epoch; e: EntryIndex do
  rule "fill performed"
    fill_message[ep][e].state = QUEUED
  ==>
  begin
    fill_message[ep][e].state := RETURNING;
    fill_message[ep][e].data := record_table[fill_message[ep][e].page];
  end;

  rule "fill returns"
    fill_message[ep][e].state = RETURNING
  ==>
  var d: Entry; p: Page;
  begin
    -- the adapter drops read data of the other epoch
    if ep = epoch | MUTATION = 4 then
      d := fill_message[ep][e].data;
      p := fill_message[ep][e].page;
      assert mshr[e].state = SENT "fill data for an entry that waits for none";
      assert mshr[e].page = p "fill data for another page";
      if mshr[e].commit then
        d := mshr[e].data;
      end;
      mshr[e].state := FILLED;
      mshr[e].data := d;
      if !mshr[e].drop then
        cache.valid := true;
        cache.page := p;
        cache.data := d;
      end;
    end;
    undefine fill_message[ep][e];
    fill_message[ep][e].state := IDLE;
  end;
end;

ruleset ep: Epoch; w: WtIndex do
  rule "write-through performed"
    wt_message[ep][w].state = QUEUED
  ==>
  begin
    record_table[wt_message[ep][w].page] := wt_message[ep][w].data;
    wt_message[ep][w].state := RETURNING;
  end;

  rule "write-through acknowledged"
    wt_message[ep][w].state = RETURNING
  ==>
  begin
    if ep = epoch | MUTATION = 4 then
      assert wt_busy[w] "write acknowledgement for no write-through";
      wt_busy[w] := false;
      undefine wt_page[w];
    end;
    undefine wt_message[ep][w];
    wt_message[ep][w].state := IDLE;
  end;
end;

ruleset ep: Epoch do
  rule "page read performed"
    read_message[ep].state = QUEUED
  ==>
  var x: Location; p: Page;
  begin
    p := read_message[ep].page;
    read_message[ep].record_data := record_table[p];
    for i: Line do
      x := location_of(record_table[p], i);
      read_message[ep].fresh[i] := holds_latest(p, i, x);
    end;
    read_message[ep].state := RETURNING;
  end;

  rule "page read returns"
    read_message[ep].state = RETURNING
  ==>
  begin
    if ep = epoch then
      if read_drop_owed & MUTATION != 6 then
        read_drop_owed := false;
      else
        assert job.phase = J_READ "page read data with no job waiting";
        assert job.page = read_message[ep].page "page read data of another page";
        job.record_data := read_message[ep].record_data;
        job.fresh := read_message[ep].fresh;
        job.phase := J_FRAME;
      end;
    end;
    undefine read_message[ep];
    read_message[ep].state := IDLE;
  end;

  rule "page write performed"
    page_write_message[ep].state = QUEUED
  ==>
  begin
    alias m: page_write_message[ep] do
      store_page(m.page, m.frame, m.fresh);
      undefine m.fresh;
      undefine m.frame;
      undefine m.page;
      m.state := RETURNING;
    end;
  end;

  rule "page write acknowledged"
    page_write_message[ep].state = RETURNING
  ==>
  begin
    if ep = epoch then
      if write_ack_owed then
        write_ack_owed := false;
      else
        assert job.phase = J_WRITE "page write acknowledgement with no job waiting";
        job.phase := J_RECORD;
        assert record_message[epoch].state = IDLE "record id still in use";
        record_message[epoch].state := QUEUED;
        record_message[epoch].page := job.page;
        record_message[epoch].data := job.new_entry;
      end;
    end;
    undefine page_write_message[ep];
    page_write_message[ep].state := IDLE;
  end;

  rule "record write performed"
    record_message[ep].state = QUEUED
  ==>
  begin
    record_table[record_message[ep].page] := record_message[ep].data;
    record_message[ep].state := RETURNING;
  end;

  rule "record write acknowledged"
    record_message[ep].state = RETURNING
  ==>
  begin
    if ep = epoch then
      assert job.phase = J_RECORD "record acknowledgement with no commit waiting";
      job.phase := J_COMMIT;
    end;
    undefine record_message[ep];
    record_message[ep].state := IDLE;
  end;
end;

-- RECOMPACTION CONTROL

ruleset p: Page do
  rule "job dispatch"
    ENGINE & job.phase = J_IDLE & job_queued[p] & rail_up & !soft_lock[p] & !release_busy
    & !read_drop_owed & !write_ack_owed
  ==>
  begin
    job_queued[p] := false;
    if record_table[p].code = 0 then
      job.phase := J_WT;
      job.page := p;
    end;
  end;
end;

rule "job sees write-throughs drained"
  job.phase = J_WT & !wt_pending(job.page)
==>
begin
  record_drain(lock_owed);
  job.phase := J_DRAIN;
end;

rule "job sees lanes drained"
  job.phase = J_DRAIN & (MUTATION = 2 | forall l: Lane do lock_owed[l] = 0 end)
==>
begin
  assert read_message[epoch].state = IDLE "page read id still in use";
  read_message[epoch].state := QUEUED;
  read_message[epoch].page := job.page;
  job.phase := J_READ;
end;

ruleset f: Frame do
  rule "job takes a frame"
    job.phase = J_FRAME & !job_frame_held & free_frame[f]
  ==>
  begin
    free_frame[f] := false;
    job_frame_held := true;
    job_frame := f;
  end;
end;

rule "job writes the page"
  job.phase = J_FRAME & job_frame_held & page_write_message[epoch].state = IDLE
==>
begin
  job.new_entry.frame := job_frame;
  job.new_entry.code := 1;
  for i: Line do job.new_entry.bitmap[i] := false; end;
  page_write_message[epoch].state := QUEUED;
  page_write_message[epoch].page := job.page;
  page_write_message[epoch].frame := job_frame;
  page_write_message[epoch].fresh := job.fresh;
  job.phase := J_WRITE;
end;

rule "commit to the bank"
  job.phase = J_COMMIT
==>
begin
  alias p: job.page do
    if cache.valid & cache.page = p then
      cache.data := job.new_entry;
    end;
    for e: EntryIndex do
      if entry_live(e) & mshr[e].page = p & MUTATION != 3 then
        mshr[e].commit := true;
        mshr[e].data := job.new_entry;
      end;
    end;
    assert !wt_pending(p) "write-through of a page under commit";
    release_busy := true;
    release_frame := job.record_data.frame;
  end;
  record_drain(release_owed);
  job_frame_held := false;
  undefine job_frame;
  undefine job;
  job.phase := J_IDLE;
end;

rule "old frame released"
  release_busy & forall l: Lane do release_owed[l] = 0 end
==>
begin
  assert !frame_in_use(release_frame) "frame released while a translation can use it";
  clear_frame(release_frame);
  free_frame[release_frame] := true;
  release_busy := false;
  undefine release_frame;
end;

rule "rc_isolate rises"
  ISOLATION & rail_up
==>
begin
  rail_up := false;
  if job.phase != J_IDLE & job.phase != J_RECORD & job.phase != J_COMMIT then
    abort_job();
  end;
end;

rule "rc_isolate falls"
  !rail_up & !read_drop_owed & !write_ack_owed
==>
begin
  rail_up := true;
end;

-- SOFTWARE

ruleset p: Page; f: Frame do
  rule "software locks a page"
    SOFTWARE & soft.phase = S_IDLE & soft_changes < SOFT_CHANGES & free_frame[f]
  ==>
  begin
    soft_changes := soft_changes + 1;
    free_frame[f] := false;
    soft.phase := S_LOCKING;
    soft.page := p;
    soft.frame := f;
    soft_lock[p] := true;
    for e: EntryIndex do
      if entry_live(e) & mshr[e].page = p then
        mshr[e].drop := true;
      end;
    end;
    if engine_locked(p) & !commit_running(p) & MUTATION != 9 then
      abort_job();
    end;
    record_drain(soft_owed);
  end;
end;

rule "software lock drained"
  soft.phase = S_LOCKING & !wt_pending(soft.page) & !commit_running(soft.page)
  & (MUTATION = 8 | forall l: Lane do soft_owed[l] = 0 end)
==>
begin
  soft.phase := S_LOCKED;
end;

-- Software moves the page to its own frame with the same layout and writes the record.
rule "software rewrites the record"
  soft.phase = S_LOCKED
==>
var x: Location; old: Entry;
begin
  old := record_table[soft.page];
  clear_frame(soft.frame);
  for i: Line do
    x := location_of(old, i);
    if holds_latest(soft.page, i, x) then
      x.frame := soft.frame;
      copied[soft.page][i] := x;
      copy_valid[soft.page][i] := true;
    end;
  end;
  record_table[soft.page].frame := soft.frame;
  soft.frame := old.frame;
  soft.phase := S_WRITTEN;
end;

rule "software unlocks the page"
  soft.phase = S_WRITTEN
==>
begin
  if cache.valid & cache.page = soft.page then
    undefine cache;
    cache.valid := false;
  end;
  soft_lock[soft.page] := false;
  assert !frame_in_use(soft.frame) "software frees a frame that a translation can use";
  clear_frame(soft.frame);
  free_frame[soft.frame] := true;
  undefine soft;
  soft.phase := S_IDLE;
end;

-- CORE RESET

-- A second reset waits until every read and acknowledgement of the older epoch is back, because the id carries one epoch bit.
rule "core reset"
  CORE_RESET
  & (forall e: EntryIndex do fill_message[1 - epoch][e].state = IDLE end)
  & (forall w: WtIndex do wt_message[1 - epoch][w].state = IDLE end)
  & read_message[1 - epoch].state = IDLE
  & page_write_message[1 - epoch].state = IDLE
  & record_message[1 - epoch].state = IDLE
==>
begin
  -- writes accepted before the reset are performed before any later request
  for w: WtIndex do
    if wt_message[epoch][w].state = QUEUED then
      record_table[wt_message[epoch][w].page] := wt_message[epoch][w].data;
      wt_message[epoch][w].state := RETURNING;
    end;
  end;
  if page_write_message[epoch].state = QUEUED then
    store_page(page_write_message[epoch].page, page_write_message[epoch].frame, page_write_message[epoch].fresh);
  end;
  if record_message[epoch].state = QUEUED then
    record_table[record_message[epoch].page] := record_message[epoch].data;
  end;
  -- Late reads and acknowledgements of the old epoch only need their ids.
  for e: EntryIndex do
    if fill_message[epoch][e].state != IDLE & MUTATION != 4 then
      undefine fill_message[epoch][e];
      fill_message[epoch][e].state := RETURNING;
    end;
  end;
  for w: WtIndex do
    if wt_message[epoch][w].state != IDLE then
      undefine wt_message[epoch][w];
      wt_message[epoch][w].state := RETURNING;
    end;
  end;
  if read_message[epoch].state != IDLE then
    undefine read_message[epoch];
    read_message[epoch].state := RETURNING;
  end;

  -- the engine's acknowledgements are lost with the controller's queues
  undefine page_write_message[epoch];
  page_write_message[epoch].state := IDLE;
  undefine record_message[epoch];
  record_message[epoch].state := IDLE;
  resync_lines();

  for l: Lane do
    undefine lane[l];
    lane[l].pending_count := 0;
    lane[l].queue_count := 0;
    lock_owed[l] := 0;
    release_owed[l] := 0;
    soft_owed[l] := 0;
  end;
  undefine cache;
  cache.valid := false;
  for e: EntryIndex do clear_entry(e); end;
  for w: WtIndex do
    wt_busy[w] := false;
    undefine wt_page[w];
  end;

  undefine job;
  job.phase := J_IDLE;
  for p: Page do
    job_queued[p] := false;
    soft_lock[p] := false;
  end;
  job_frame_held := false;
  undefine job_frame;
  release_busy := false;
  undefine release_frame;
  read_drop_owed := false;
  write_ack_owed := false;
  undefine soft;
  soft.phase := S_IDLE;

  -- software refills the free-frame FIFO with every frame that no record names
  for f: Frame do
    free_frame[f] := !exists p: Page do record_table[p].frame = f end;
  end;

  epoch := 1 - epoch;
end;

-- PROPERTIES

invariant "one live fill entry per page"
  forall p: Page do
    forall a: EntryIndex do forall b: EntryIndex do
      (a != b & entry_live(a) & entry_live(b) & mshr[a].page = p & mshr[b].page = p)
      -> (mshr[a].state = CHAINED | mshr[b].state = CHAINED)
    end end
  end;

invariant "cached entry matches the record when no update is in flight"
  cache.valid
  -> (wt_pending(cache.page) | commit_running(cache.page) | soft_lock[cache.page]
      | cache.data = record_table[cache.page]);

invariant "replaying entry matches the record when no update is in flight"
  forall e: EntryIndex do
    (mshr[e].state = FILLED & !mshr[e].drop)
    -> (wt_pending(mshr[e].page) | commit_running(mshr[e].page) | soft_lock[mshr[e].page]
        | mshr[e].data = record_table[mshr[e].page])
  end;

invariant "no frame is both free and named by a record"
  forall p: Page do !free_frame[record_table[p].frame] end;

liveness "lanes drain"
  !PROGRESS_CHECK | forall l: Lane do lane[l].pending_count = 0 & lane[l].queue_count = 0 end;

liveness "recompaction finishes"
  !PROGRESS_CHECK | job.phase = J_IDLE & !release_busy;
