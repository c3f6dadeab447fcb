Protocol models
===============

The ordering and replay rules of the metadata cache and of recompaction were checked with two
Murphi models before the RTL of the bank, the MSHR and recompaction control was written. Both models
are explicit-state and sit in ``model/``. We run them with Rumur through ``make model``, which is not
part of CI. Each verifier is compiled with ``-O2 -mcx16`` and runs on 4 threads.

Every model is cut to the smallest size at which requests collide. Idle fields are undefined, so a
free MSHR entry, an empty stage register or a message slot that is not in use adds no states.

Message model
-------------

``model/ptu_messages.m`` follows the protocol one message at a time. It holds the lanes, one bank
with a single cached entry (both pages map to it), the MSHR, the DRAM controller, recompaction
control with the engine's DRAM traffic, software and the core reset. A lookup is one atomic step from
the lane register to its answer.

The DRAM controller model accepts a translation and performs it at once, which the ordering rule
(a dram_tr access before a later dram_mr access to the same bytes) allows. Fill reads, write-throughs,
page reads, page writes and record writes are each accepted, performed and answered in separate steps,
so every one of them can overtake any other. A write is acknowledged after it is performed.

A message that arrives in a state that does not expect it is an error. This covers fill data for an
entry that waits for none or for another page, a write acknowledgement with no open write-through,
page-read data or a page-write acknowledgement with no job waiting, and a record acknowledgement
without a commit.

The data check keeps, for every line, the place that holds its latest data (and a second place while
a page is copied). A performed write moves the line there and makes every copy stale, including page
buffers that were already read. A performed read must find the line's latest data at its address.
A released frame must not be named by a record, the cache, a replaying or returning fill, a queued
translation or a queued write-through, and the latest data of a line may not be lost with it.

The other checks are these:

- at most one MSHR entry of a page sends a fill read (chained entries send none)
- the cached entry and a replaying MSHR entry equal the DRAM record whenever no write-through, commit
  or software lock of that page is open
- a lane's translations of one page leave in acceptance order (RETRY answers are exempt)
- no stuck state (deadlock detection) and, in scenarios 1 and 2, from every state the lanes can drain
  and a recompaction job can finish (liveness)

The model has three scenarios, selected by the constant ``SCENARIO``:

.. list-table::
   :header-rows: 1

   * - scenario
     - contents
     - size
   * - 1
     - lanes and MSHR: hits, misses, joins, chained entries, RETRY on a full MSHR, per-lane order
     - 2 lanes of 2 outstanding requests, 2 pages of 2 lines, reads and fitting writes only,
       2 MSHR entries of 2 targets
   * - 2
     - exception updates and write-throughs, engine recompaction, rc_isolate abort and restart,
       software lock, record rewrite and unlock
     - 2 lanes of 1 outstanding request, 2 pages of 2 lines (page 0 takes writes above the slot),
       overflow capacity 1, 3 frames, 2 MSHR entries of 1 target, 1 write-through id,
       one software change a run
   * - 3
     - as scenario 2 with core resets and the epoch bit instead of software
     - as scenario 2

Pipeline model
--------------

``model/ptu_pipeline.m`` advances one bank by one clock edge a step. The stages are X (arbitration,
SRAM address), B2 (tag compare on both ways with the pending-update compare) and B3 (page match,
hit or miss, lock, size check, update decision). Stage A and the output queue are folded into the
answer at B3, because they are a fixed delay in order. The model holds every table of the bank:

- lane registers, each with the cycles it has waited for a grant
- round-robin grant between the two lanes, replays taking the slot of a lane whose register is empty
  (the lane accepts nothing while a replay for it waits)
- one set of two ways with its not-recently-used bit, and three pages, so evictions happen
- pending-update queue of 2 entries, compared by way at B2 and again at the B3 input, youngest first
- SRAM write queue of 2 entries for fills and updates, which writes in a cycle without a grant, or
  in place of a grant when it is full and no forced write was made in the last 4 cycles
- MSHR of 2 entries of 1 target, with chained entries, held fills and replays from the fill data
- one write-through id, the DRAM record and the engine lock of page 0 with its lane counts

Each edge the environment may offer one request on one lane (page 0 any read, a fitting write or a
write above the slot on line 0 or 1, pages 1 and 2 a read of line 0), return one outstanding fill, return
the write acknowledgement, and set or clear the lock. Overflow capacity is 2, so the rule against an
exception above an existing one is exercised.

Its checks are these:

- one copy of a tag in the set, and one fill entry per page
- every hit and replay at B3 uses the page's latest entry (this is the check on forwarding)
- a fill returns the latest record, that is, it is never sent while a write-through of its page is
  open
- a hit is never answered while a live entry of its page still holds targets (arrival order)
- a lookup is granted after at most 4 cycles in the lane register, so a hit is valid by edge 8
- the SRAM copy and the DRAM record match the latest entry once their writes are done, and an update
  is never dropped from the queues
- no stuck state

Results
-------

Each run was made with ``make model`` on 4 threads:

.. list-table::
   :header-rows: 1

   * - model
     - scenario
     - states
     - rules fired
     - time
     - result
   * - message
     - 1
     - 654,923
     - 2,372,720
     - 22 s
     - pass
   * - message
     - 2
     - 2,603,428
     - 10,100,194
     - 79 s
     - pass
   * - message
     - 3
     - 8,841,512
     - 45,686,380
     - 89 s
     - pass
   * - pipeline
     - none
     - 1,941,873
     - 78,763,568
     - 203 s
     - pass

The message model takes about 3 minutes for its three scenarios and the pipeline model about
3.5 minutes, both within the 5-minute limit.

A broken rule can be switched in with ``make model MODEL_MUTATION=n`` (add
``MODEL_RUNS=ptu_pipeline:0`` for the pipeline model). The committed files keep the constant
``MUTATION`` at 0. Every mutation below makes a check fail:

.. list-table::
   :header-rows: 1

   * - model
     - n
     - broken rule
     - check that fails
   * - message
     - 1
     - a fill is sent while a write-through of its page is open
     - read finds stale data (or, in another search order, cached entry matches the record)
   * - message
     - 2
     - the page read starts before the lanes drain
     - latest data of a line is lost
   * - message
     - 3
     - the commit leaves a live MSHR entry of the page alone
     - replaying entry matches the record
   * - message
     - 4
     - the adapter takes read data and acknowledgements of the old epoch
     - fill data for an entry that waits for none
   * - message
     - 5
     - an aborted job's unacknowledged page write is not counted
     - page write acknowledgement with no job waiting
   * - message
     - 6
     - owed page-read beats are not dropped
     - page read data with no job waiting
   * - message
     - 7
     - two lanes may hold a write and another request of one line
     - read finds stale data
   * - message
     - 8
     - a software lock answers before the lanes drain
     - software frees a frame that a translation can use
   * - message
     - 9
     - a software lock leaves the page's recompaction job running
     - frame released while a translation can use it
   * - pipeline
     - 1
     - no pending-update compare at the B3 input
     - translation uses an outdated entry
   * - pipeline
     - 2
     - a lookup of a page with a live entry does not join it
     - second fill of a page
   * - pipeline
     - 3
     - an entry retires while a lookup or replay of its page is in B2 or B3
     - replay of a retired entry
   * - pipeline
     - 4
     - a fill is sent while a write-through of its page is open
     - fill returns an outdated record

Findings
--------

The models found four rules that the design did not yet have. Each is needed for the checks to pass.

- Requests to one line on two lanes. A read that reaches B3 after the exception update of its line is
  translated to the overflow slot. If the write that fills that slot waits in another lane's output
  queue, the read can reach the DRAM controller first and returns undefined data. The first run of
  the message model showed this with a write above the slot on lane 0 and a read of the same line on
  lane 1. The transaction layer must therefore not have a write of a line and any other request of
  that line outstanding on two different lanes at once. Within one lane the output queue keeps the
  order, provided the DRAM controller performs accesses to the same bytes in the order in which it
  accepts them, across all dram_tr ports.
- Software lock and the lanes. A PAGE_LOCK write must drain the lanes as the engine lock does: return
  the B response only when every request accepted before the lock took effect has left its port,
  besides wt_pending and any commit. Otherwise a translation of the page that is
  still queued reaches the old frame after software has moved the page and freed the frame
  (mutation 8).
- Software lock and a running job. A software lock of a page whose recompaction job has no accepted
  commit aborts that job exactly as rc_isolate does, and the job queue does not dispatch a page under
  a software lock. Otherwise the engine commits a record built from the old page over the record that
  software wrote (mutation 9). A commit already accepted completes first.
- Update and fill at one edge. Fill data and an exception update can both enter the SRAM write queue
  at the same edge. The update's room check must count the fill accepted at that edge (or
  bank_rd_ready must be low unless the queue has room for both). The first pipeline run overflowed
  the write queue without this.

Decisions
---------

These are the choices made while writing the models. The specification should state each of them.

- The fill hold applies to issuing the fill read. A miss of a page with an unacknowledged write-through
  of that page allocates its entry but sends the fill only after the acknowledgement.
- The commit writes commit_entry into every live MSHR entry of the page, including one that already
  replays from its fill data. A fill that returns later is discarded in favour of it.
- With the lane drain on a software lock, every live MSHR entry of the page has a target that the
  drain waits for, so its fill returns before the B response. Applying lock_all at fill time (targets
  RETRY, nothing installed) is then enough, and no sticky mark on the entry is needed. The model keeps
  a mark, and removing it changes nothing.
- An aborted job keeps the frame that it took and uses it when it restarts. Its page writes may still
  be in flight, and a frame handed back at once could be written by them after a new job wrote it.
- The models drain a lane by counting its departures against the requests outstanding when the lock
  took effect. That count is not sound in the design, whose translations of different pages leave a
  lane out of order (a miss is overtaken by later hits), so a later departure can stand in for a miss
  that still waits. The design drains by generation instead (the specification, section Locks and
  software changes). The models still count, and their checks passed with the count, so their
  small configurations (one or two output slots a lane) did not reach the case. They have not been
  changed or run again since.
- One epoch bit is enough only if every read and every write acknowledgement that the DRAM controller
  accepted before a core reset comes back, or is discarded, before the next core reset ends. The
  model assumes this, and that writes accepted before a core reset are performed before the first
  dram_mr after it. A core reset loses writes in flight, so a line whose exception update reached
  DRAM without its data has undefined data afterwards. The model takes the DRAM records as the truth
  at a core reset.
- A pending update may leave its queue at the edge of its SRAM write. The lookup that read the set
  in the cycle before makes its B3-input compare at that same edge, and later lookups read the
  written SRAM. A variant that kept each entry for two more edges also passed.
- A replay takes its entry from the MSHR at B3. An update made by a replay writes the MSHR copy as
  well as the queues, so replays need no pending-update compare.
- An MSHR entry retires only when all its targets are granted, its fill is in the SRAM and no lookup
  or replay of its page is in B2 or B3. A lookup that finds a live entry at B3 joins it, hit or not.
- A fill goes to the way that holds its tag, else to the way that a queued SRAM write of the page
  names, else to the not-recently-used way.

What the models leave out
-------------------------

- The message model does not combine software with core resets, and checks per-lane order only in
  scenario 1, where writes never exceed their slot. Each combination ran past 5 minutes.
- Record values that software writes other than a move of the page to a new frame, unmapped pages
  and FAULT answers, more than one software change a run, and more than one job a run in the release
  phase (a new job waits for the release of the last one).
- Liveness in message scenario 3 and in the pipeline model (Rumur's liveness pass did not finish
  there). Both still check for stuck states. Starvation under endless traffic is not checked.
- The pipeline model has two lanes with one outstanding request each, so the latency check shows the
  mechanism but not the four-lane bound (3 waits for other lanes and one forced write), which rests
  on the arbitration argument. It leaves out commits, invalidations, software locks and the core
  reset, whose SRAM writes take the same queue as updates. With one write-through id and one page
  taking updates, the update's room check in the queues is reached only for the write-through.
- Only one bank and one set, so the response crossbar, hole requests between banks and the DRAM port
  adapter's arbitration are not modelled.

Bench scenarios
---------------

Each counterexample above becomes a directed bench scenario. Page P, Q and R map to the same set of
one bank. A write is "above the slot" when its cmp_wsize exceeds the slot of the page's code.

.. list-table::
   :header-rows: 1

   * - scenario
     - stimulus
     - expected
   * - fill behind a write-through
     - Cache P. Write line 0 of P above the slot with overflow room and hold the dram_wack of its
       write-through. Read Q and then R to evict P. Read line 1 of P.
     - No dram_mr read of P's record until the wack is given. After it, line 1 is regular and a read
       of line 0 goes to the overflow slot.
   * - page read before the lanes drain
     - Hold dram_tr2_ready low with a fitting write of P queued on lane 2. Make P overflow so that it
       is recompacted. Release ready after the page read would have started. Read that line after
       the commit.
     - The page read starts only after the write has left, and the read returns the written data.
   * - commit over a live fill
     - Start recompaction of P with P evicted. During the page write, read P from a lane, so that a
       fill of P is in flight, and return its data only after the commit.
     - The read is translated with the new base and code.
   * - late fill after a core reset
     - Miss on P, pulse rst_core_n before the fill returns, and return the fill with the old id after
       the sweep while a miss on Q uses the same MSHR entry.
     - The old data is taken with dram_rd_ready and dropped. Q gets its own record.
   * - late page-write acknowledgement
     - Raise rc_isolate while the last page-write beat of a job is unacknowledged, lower it, and give
       the acknowledgement only after that.
     - The engine does not restart before the acknowledgement, and no commit uses it.
   * - owed page-read beats
     - Raise rc_isolate during a page read with beats still owed, lower it at once, return the beats.
     - The beats are dropped, the clamps open only afterwards, and the requeued job reads its own page.
   * - same line on one lane
     - Cache P. Hold dram_tr0_ready low, write line 0 of P above the slot on lane 0 and then read
       line 0 of P on lane 0.
     - Both go to the overflow slot and the write leaves dram_tr0 first. The bench's transaction model
       never puts a write and another request of one line on two lanes at once.
   * - software lock with a queued read
     - Hold dram_tr1_ready low with a read of P queued on lane 1. Write PAGE_LOCK for P.
     - The B response comes only after the read has left dram_tr1.
   * - software lock during recompaction
     - Write PAGE_LOCK for P while P's job is in its page read or page write. Write a new record,
       then PAGE_UNLOCK.
     - The job is aborted and requeued, no commit happens before the unlock, and the next translation
       uses the record that software wrote.
   * - exception write then read
     - Cache P. Write line 0 of P above the slot on lane 0 and read line 0 of P on lane 0 in the next
       cycle, so that the two are one stage apart in the bank.
     - The read gets the overflow address.
   * - two misses of a cold page
     - Read line 0 of a cold page on lanes 0 and 1 in consecutive cycles.
     - One fill, both answered in arrival order, one copy of the tag.
   * - replay after the fill write
     - Miss on a cold page, return the fill, and read the page again on the next cycles while the
       replay is in flight.
     - One fill. The entry is not retired before its replay passes B3, and the later reads hit.
   * - fill and update at one edge
     - Fill the SRAM write queue to one short of full, then return a fill at the same edge as an
       exception update reaches B3.
     - No write is lost. The update gets RETRY, or the fill waits with bank_rd_ready low.
