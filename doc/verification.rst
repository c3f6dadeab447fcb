Verification
============

The testbench ``ptu_tb`` drives the block at its ports only, as the transaction
layer, the DRAM controller, the compressor and an AXI4-Lite master would. It was
written from the specification and the interface description, not from the RTL.
Every translation that leaves a ``dram_trN`` port is checked against a reference
model of the metadata, and the DRAM contents are checked through the data that the
bench writes and reads back, so a wrong layout after an exception update or a
recompaction shows up as a wrong line.

The bench runs in Verilator (``--binary --timing``) and in the simulator, which
runs it in four states. It uses no DPI, writes no files and looks at no signal
inside ``dut``. Each run is selected with ``+test=NAME`` and takes an optional
``+seed=N``. ``+period_ns`` sets the core clock, and the AXI clock is derived from
it at twice the period with aligned rising edges. A watchdog ends a run that stops
making progress. The last line of a good run is ``BENCH PASS``.

Bench structure
---------------

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``tb/ptu_tb.sv``
     - top module, clocks and resets, the ``dut`` instance, the runs and their scenarios
   * - ``tb/ptu_tb_pkg.sv``
     - reference model: translation, metadata versions, exception and recompaction rules, line data, scoreboard
   * - ``tb/ptu_tb_lane.sv``
     - one request lane with its write-size channel, the ``dram_trN`` monitor and the hit-latency assertion
   * - ``tb/ptu_tb_dram.sv``
     - DRAM controller model: metadata table and page data, latency and ready stalls, fills late and out of order, write acknowledges
   * - ``tb/ptu_tb_compressor.sv``
     - line sizes of a page under recompaction (``cmp_rreq``, ``cmp_rsize``)
   * - ``tb/ptu_tb_axi.sv``
     - AXI4-Lite master on ``clk_axi``
   * - ``tests/cases/layouts.hex``
     - page layouts for the directed scenarios, one 128-bit word a line: slot code in
       [127:120], overflow capacity in [119:112] and the exception bitmap in [63:0]

Reference model
---------------

The model keeps, for every page that the bench has mapped, a list of metadata
versions. Each version has the earliest time at which it can be in use and the
latest time at which the previous one can still be seen. A version comes from one
of these events:

- the bench maps a page by writing its record and its lines into the DRAM model,
- a write translation that turned a regular line into an exception line,
- a record written by the recompaction engine (id ``2F``), which also starts the
  new frame,
- a record changed by software between a page lock and its unlock.

A translation is correct when it matches one version that was current at some
point between its acceptance and its departure. The expected address and length
follow the fixed formulas for regular and exception lines. A write that outgrows
its slot may be answered in exactly one of the ways that the overflow rules allow.
A translation that matches no known version yet is held for up to 2,000 cycles,
because the write that made the new version may still wait in another lane's
output queue. It fails when that time runs out or at the end of the run.

RETRY is accepted only where the specification allows it. These are a write to a
page under an engine lock, any request to a page under a software lock, an
outgrowing write, and a miss while the bank may have every miss entry in use. FAULT
is accepted for op 2 or 3 and for a page whose record is not valid. For RETRY and
FAULT the address and length must be 0. Tag and op must echo the request.

Within one lane, translations of the same page must leave in acceptance order.
Translations of different pages may pass each other. A lane must never take a
request while 12 of its translations have not left.

Line data
---------

Every 8-byte word that the bench stores carries the page, the line index, a
version number and the word number. The DRAM model performs a translated write at
its acceptance on ``dram_trN`` by storing the write's words at the translated
address. It performs a translated read in the same way, and checks that the words
found belong to the requested line, in a version that was written before the read
was accepted or later. The length must cover the line's size.

A page read and a page write of the engine are checked at the commit. Every line of
the new frame must hold the words that the old frame held for it, and the new slot
code must be the smallest that fits every line and the largest refused size, and at
least one above the old code. Every page write must be acknowledged before the
record is written. An old frame that software has popped from the release FIFO
must not be the target of any later translation until it is given out again.

DRAM controller and compressor models
-------------------------------------

The DRAM model accepts ``dram_mr`` requests with random ready stalls and performs
each one after its own latency, so fills return late and out of order, and a fill
can overtake an earlier write-through of the same record. Two writes of the same
address are performed in any order too, since the interface gives the controller no
rule for them; the model can keep their order where that rule is wanted. Beats of one read burst
stay in order. Write data is taken in the order of the accepted writes, and each
write is acknowledged on ``dram_wack`` after it is performed. An accepted
translation is performed before any later ``dram_mr`` access. The model checks
that fills and record writes use the record address of their page, that page reads
stay inside the old frame and page writes inside the new frame, that the new frame
is the oldest one given and not yet committed (the oldest of the free-frame FIFO, or
the one that an aborted job took before it), that every id
is in its range with the current reset epoch, and that no page gets a second fill
while its first is outstanding, unless software has locked it since.

Frames are handed out at odd multiples of their number across the upper half of
DRAM, so every address bit of a translation moves during a run.

The compressor keeps one queue of write sizes for each lane, in that lane's order
of writes, and can present a size before, with or after its request. For a page
under recompaction it returns the 64 stored sizes, in a random order and with
stalls.

The AXI4-Lite master takes one command at a time from a queue, so the runs post a
register access and wait for its response. A background task keeps the free-frame
FIFO filled, pops the release FIFO and the retry log, and checks each released
frame against the commits.

Hit latency
-----------

A translation counts as a hit when no fill of its page was outstanding between its
acceptance and the cycle its port register was loaded, none returned in the 100
cycles before its acceptance (the miss entry stays live while its targets replay,
and a later lookup of the page joins it), and it is not the first request of its
page since the last core reset. For a write the count starts
at the later of the request and its size record. A hit must be loaded at most 8
cycles after that, or on the cycle the translation ahead of it in the same lane
left the port, whichever is later. The check is an immediate assertion that fails
the run.

Fill and unlock latency
-----------------------

Two more latencies of the interface description are checked in directed scenarios,
where the bench knows that nothing else waits for the bank or the port:

- A lone miss in a quiet block, with ``dram_mr_ready`` high, must have its fill on
  ``dram_mr`` from edge 5 after its acceptance (``misses``: ``fill_issue_latency``,
  every lane on every bank).
- A PAGE_UNLOCK of a page whose bank takes only hits of cached pages must transfer
  its write response at most 7 ``clk_axi`` cycles after its W transfer, with no
  lane, two or all four lanes requesting that bank (``software``:
  ``unlock_latency``). The AXI master records the core cycle of each request and
  response transfer for this.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - scenarios
     - what is checked
   * - ``+test=workload``
     - ``warmup``, ``four_bank_window``, ``random_traffic``, ``peak_window``
     - sustained random traffic on four lanes with random ``dram_tr`` stalls and
       fill latencies. Prints ``FIGURE hit_translations_per_cycle`` over 400 cycles
       in which each lane hits a different bank every cycle with ``dram_tr`` ready,
       ``FIGURE hit_latency_cycles`` as the largest hit latency of the run, and
       ``FIGURE peak_start_ns`` and ``FIGURE peak_end_ns`` around a window in which
       the four lanes hit across the banks while fills return and the engine
       streams a 128-beat page write, which must take one beat a cycle. The window's
       own figures follow as ``FIGURE peak_hits_per_cycle``,
       ``FIGURE peak_fills`` (fills returned in the window, at least one) and
       ``FIGURE peak_write_beats_per_cycle``. After every round of random traffic
       the event counters are read: RETRIES must equal the RETRY translations,
       HITS must reach the bench's own hits, MISSES the fills, RECOMPACTIONS the
       commits less at most one, and HITS and MISSES together must not exceed
       the translations.
   * - ``+test=hits``
     - ``four_lanes_one_bank``, ``size_with_request``, ``size_before_request``,
       ``size_after_request``, ``output_queue_full``, ``fill_during_hits``,
       ``forced_sram_write``
     - hit latency under bank contention, write-size joins, exactly 12 requests
       taken by a lane whose ``dram_tr`` port is held, fills and exception
       updates written into a bank while every lane hits it
   * - ``+test=misses``
     - ``cold_page_one_lane``, ``cold_page_four_lanes``, ``set_conflict``,
       ``miss_entries_full``, ``fills_out_of_order``, ``unmapped_page``, ``bad_op``,
       ``fill_issue_latency``, ``chained_entry_order``, ``victim_under_traffic``
     - in every bank: one fill for a page streamed at a 100-cycle fill latency
       from one lane and from four lanes (96 reads, so that lookups arrive while
       the chain replays), replies in arrival order, RETRY when the miss entries
       are used up with the request port stalled, and the same pages read again
       afterwards. One tag copy in a set, FAULT. The fill latency of a lone miss.
       A lane whose last miss of a page sits in the last slot of a chained entry
       two places behind the head (another page's entry in between, the head in
       entry 0 or 1) must take no new request from the start of the page's
       replay until that miss is answered. A miss in a set whose other page was
       read last must evict the older page, while other lanes hit a set whose
       not-recently-used way is the other one
   * - ``+test=writes``
     - ``promote_two_lanes``, ``promote_past_cap``, ``promote_two_sets``,
       ``write_then_read``, ``outgrow_one_bank``, ``fill_overtakes_writethrough``,
       ``fills_held_by_writethroughs``, ``write_at_lock``
     - in every bank: exception updates from several lanes, forwarding to younger
       lookups, a write right behind an update that takes the overflow region to
       its capacity (refused), a read behind a write of its own lane (must see the
       update), full update queues answered by RETRY with nothing lost, the record
       written through, fills held by unacknowledged write-throughs in every miss
       entry, and a lock waiting for a write held in each lane's port
   * - ``+test=recompaction``
     - ``recompact_fit``, ``recompact_same_sizes``, ``recompact_held_port``,
       ``no_free_frame``, ``free_fifo_full``, ``largest_refused_size``,
       ``drop_unusable_job``, ``job_queue_full``
     - new code and frame, repacked data, old frame released after the queued
       translations (a translation held in each lane in turn), retried write
       translated, interrupt and log, eight frames that fill the free-frame FIFO
       taken by the next eight jobs in the order pushed, after a ninth push
       refused and a write of IRQ_ENABLE while the FIFO is full (FREE_COUNT 8
       before and after them), a queued page refused at 20, 50 and 30
       bytes recompacted to code 6 (the last two back to back while the other
       banks refuse too, so that they meet in the intake), a job of a record with
       16 exception lines dropped after its record read with no frame taken and
       the page unlocked, REFUSALS_LOST at 0 with at most three refusals of a
       bank waiting
   * - ``+test=isolate``
     - ``isolate_size_fetch``, ``isolate_size_fetch_long``, ``isolate_page_read``,
       ``isolate_page_read_long``, ``isolate_page_write``, ``late_wack_aborted``,
       ``isolate_commit``, ``isolate_restart_pulses``, ``rail_off_log``,
       ``retry_log_full``
     - ``rc_isolate`` pulses of one and of 40 cycles in each job phase, with the
       owed size records and page-read beats returned late and the acknowledge of
       an aborted page write 300 cycles late. A 40-cycle pulse before the commit
       must restart the job, and one after it must not. The requeued job's commit
       is checked like any other. Pairs of pulses 2 to 17 cycles apart while the
       engine is idle land in every cycle of its restart, and a job afterwards
       must still commit. Refused writes are logged while the rail is off and
       translation goes on. Seventeen pages refused with the rail off leave
       exactly sixteen log entries, each naming one of them with its size, and
       nothing lost.
   * - ``+test=software``
     - ``registers``, ``lock_during_fill``, ``lock_update_race``,
       ``lock_unlock_race``, ``unlock_under_load``, ``unlock_latency``
     - register map, counters, SLVERR, interrupt, the two-step record change,
       the three software entries of the lock table (a second lock of a locked
       page takes an entry, a lock with all three in use gets SLVERR and has
       no effect, an unlock frees every entry of its page), and an unlock of a
       page without a lock, which must still invalidate its cached entry. An
       unlock in a bank that three lanes keep busy must still be complete at its
       response: the next read gets the new record. The PAGE_UNLOCK response
       time with zero, two and four lanes holding the bank
   * - ``+test=resets``
     - ``core_reset_outstanding``, ``core_reset_traffic``, ``axi_reset_traffic``,
       ``minimum_resets``, ``resets_in_axi_transfer``
     - each reset alone in mid-traffic, both resets at their minimum length (8
       core cycles, 3 AXI cycles) alone and together from the state that random
       traffic left and at each of the first six AXI cycles of a register write,
       a stale fill returned after the sweep while a new fill of the bank is in
       flight, a size record taken before a core reset, ports not ready while
       their logic is in reset. After every core reset each lane presents a read
       from the end of the reset, which must be taken on the first cycle that
       ``reqN_ready`` is high (256 to 300 cycles later), and MDT_BASE is written
       during the sweep. After an AXI reset the first read is posted at once.

Every scenario prints its name when it starts. The directed scenarios add their own
counts to the model's checks, for example exactly one fill for the cold page. A
run stops after 20 failures, at 400,000 cycles, or when nothing has moved for
30,000 cycles. The eight runs together take about three seconds in Verilator.

Design review coverage
----------------------

.. list-table::
   :header-rows: 1

   * - finding
     - covered by
   * - DR-1
     - ``misses``: ``cold_page_one_lane``, ``cold_page_four_lanes`` (one fill, one
       tag copy, arrival order)
   * - DR-2
     - ``writes``: ``promote_two_lanes``, ``promote_past_cap``, ``promote_two_sets``,
       ``write_then_read``
   * - DR-3
     - ``recompaction``: ``recompact_held_port``
   * - DR-4
     - hit-latency assertion in every run, ``hits``: ``four_lanes_one_bank``,
       ``size_with_request``, ``fill_during_hits``, ``forced_sram_write``
   * - DR-5
     - ``misses``: ``set_conflict`` in the netlist simulations of sign-off, which
       start from random memories
   * - DR-6
     - ``isolate``: every scenario
   * - DR-7
     - ``resets``: ``core_reset_outstanding``
   * - DR-8
     - not a bench item, covered by the floorplan check
   * - DR-9
     - ``recompaction``: ``recompact_same_sizes``
   * - DR-10
     - ``software``: ``lock_during_fill``, ``lock_update_race``, ``unlock_under_load``
   * - DR-11
     - not a bench item, covered by the four-state power-down simulation
   * - DR-12
     - ``workload``: ``peak_window`` and its FIGURE lines
   * - DR-13
     - not a bench item, covered by the scan shift simulation
   * - ECO-1
     - ``lost_refusals``: ``masked_refusal_irq``, ``lost_refusal_each_bank``,
       ``refusal_irq_enable`` (release 1.1 bench)
   * - ECO-2, ECO-3, ECO-4
     - not bench items, covered by the ECO run's chain check and scan shift and by
       sign-off's frozen and lock checks on the ECO configuration

Every variable of the bench has an initial value, and no output is judged
before the reset has acted, which is four core edges after the pin falls (the
lanes, DRAM model and compressor look from the fifth, the AXI master from the
fifth AXI edge). ``scan_out`` is never judged, because the scan chains drive it
in a netlist. So the netlist simulations of sign-off, which start from random
state and from all ones, judge the same things as the RTL runs.

The bench runs in two states in Verilator. The four-state checks, that no output
goes unknown after reset or with the rail off, belong to the simulator runs of the
same bench and to the power-down simulation.

Surviving mutants
-----------------

Sign-off draws 30 mutants over all modules and 20 in control logic. On the bench of commit 39688ae (whole run
signoff-02) it caught 27 of 30 and 16 of 20, and left seven survivors. We applied each of them by hand to a copy of
the RTL outside the repository, in its own bank only where it sits in one bank, built the bench on the copy and ran
all eight runs. Four of them change what the ports show, and each now has a directed scenario that fails on its
mutant and passes on the RTL. The other three change nothing at the ports, in latency or in SRAM activity, and the
reasons are given below.

.. list-table::
   :header-rows: 1
   :widths: 7 33 30 30

   * - mutant
     - change and its effect
     - scenario
     - on the mutated copy
   * - 28
     - ``u_mshr.chain_lanes`` of bank 1: the compare of entry 3, slot 3 with the head uses entry 1. With the head in
       entry 1 and entry 3 chained behind it, the lane of entry 3's last target is released for a cycle when the
       head retires, and with the head in entry 3 it is held a cycle too long
     - ``misses``: ``chained_entry_order``
     - ``lane 0 took a request 2 cycles after the replay of page p began, 6 before its own miss of p``, twice
   * - 101
     - ``u_mshr.way`` of bank 3: a live entry's way follows the victim of whatever lookup is in B3, so the fill takes
       the way that another set's not-recently-used bit names and evicts the page read last
     - ``misses``: ``victim_under_traffic``
     - ``miss of c in bank 3 evicted the page read last: fills a 2 c 1``
   * - 105
     - ``command_state`` in S_UNLOCK: without inval_ready the state goes to the unused code 7, then S_IDLE, and the
       unlock starts again with inval_valid still high. In an idle bank the repeated state meets the first
       inval_ready, but in a busy bank it misses it and the bank runs a second invalidation
     - ``software``: ``unlock_latency``
     - answered 20 core cycles after W instead of 14, in 16 of the 24 unlocks (every one with lanes busy)
   * - 109
     - ``u_mshr.fill_direct`` of bank 2: every fill goes through the fill queue's round robin, a cycle later
     - ``misses``: ``fill_issue_latency``
     - ``fill of a lone miss in bank 2 on dram_mr from edge 6 after acceptance, expected 5``, on all four lanes

Our first copy of mutant 28 flipped the compare of every entry, and the first form of ``chained_entry_order``
caught it through the order of lane 0's translations. Sign-off's mutant flips the compare of entry 3, slot 3 alone,
whose only effect is a cycle of reqN_ready, and the mutant check of commit 6d20af5 still left it. The scenario now
puts lane 0's miss into that slot with the head in entry 1, and checks the rule of the interface description that a
lane with a miss still to be answered takes no new request once the page's replay has begun.

Mutant 3, ``'!abort_job'`` stuck at 1 in the load of old_valid, old_base, old_code and old_bitmap, adds loads in the
cycle of an abort in J_RECORD_WAIT, after which the job is in J_IDLE. The registers are read in J_CHECK (exception
count), J_USABLE, J_FRAME (page-read size and address), J_RELEASE (the released frame) and, as old_code and bitmap,
by the engine. J_CHECK is entered only from J_RECORD_WAIT when the record arrives, and at that edge both designs load
the record. From there to the next J_RECORD_WAIT neither design loads, so in every state that reads them the
registers are equal. Before J_CHECK only the engine sees them. It is idle then (it starts in J_START), its
handshake outputs are registers of its own sequence, its write data is masked by writing and write_open, and the
aligner's buffer reads need its active flag. The aligner's idle registers follow old_code and bitmap in every cycle
and are equal again well before the engine starts.

Mutant 15, clamp_pass stuck at 1 (clamps open), cannot be seen because recompaction control ignores every clamped
signal while the clamps are closed. dropping and dropping_port reset to 1 with clamp_open_q at 0, and every branch
of the power sequence that writes one of them writes the others (P_RELEASE to P_RUN opens the clamps and clears
both, P_RUN to P_HOLD closes them and sets both), so both equal the inverse of clamp_open_q in every state. The six
clamped signals go to recompaction control alone, where size_ready is read only as ``dropping | size_ready``,
read_ready drives rc_rd_ready only when dropping_port is low, write_request and new_code are read only in J_RUN
without an abort (J_RUN is abortable, so a set dropping aborts the job instead), data_valid is read as
``dropping_port | data_valid`` and ``~dropping & data_valid``, and data only under ``~dropping``. The isolate run
already freezes the engine with its outputs active in the size fetch, the page read and the page write (the RC clock
stops at the edge that closes the clamps, so rst_rc is not taken before the restart), and the mutant passes it. The
clamps keep an unpowered region's outputs from the always-on logic, which no simulation of this RTL models.

Mutant 91, word_read[0] stuck at 1 as the load of b3_word[0] in bank 0, loads valid and tag[14:0] of way 0's word
in every cycle. word_read and the B3 op flags load at the same edge from the same grant, and a replay loads the fill
buffer word first, so whenever B3 holds a lookup, replay, commit or invalidation the word is the same in both designs.
With B3 empty the word reaches only these readers, and none of them passes it on:

- resp_entry, which the response crossbar masks with resp_slot (address generation reads only base, code and
  bitmap in any case),
- the update offer, which B3 uses only together with a write queued at the same edge. With B3 empty the only such
  write is a fill install, which uses the install offer instead,
- the free slots of the write-through and SRAM write queues, which load in every cycle but become valid only at an
  edge where B3 holds an op, and hold from then on.

The room check reads ovf_cap, outside these bits. The SRAM enables and write data come from the grant, the probes
and the write queue, not from word_read, so the SRAM activity is the same too.

Every run passes on the copies with mutants 3, 15 and 91, in two states and in the simulator's four states.

Sign-off's mutant check alone (``--only mutants,bench``) on commit 6d20af5 caught 27 of 30 and 19 of 20, with
mutant 28 left. After the change to ``chained_entry_order`` the same check on commit 5f45b9f gave the figures
below, and the CI function step (lock, design, bench, coverage and mutants) passed on that commit as well, with 99.3%
of lines and 99.0% of branches covered.

.. list-table::
   :header-rows: 1

   * - draw
     - signoff-02 (bench of 39688ae)
     - commit 5f45b9f
   * - all modules
     - 27 of 30 (survivors 3, 15, 28)
     - 28 of 30 (survivors 3, 15)
   * - control logic
     - 16 of 20 (survivors 91, 101, 105, 109)
     - 19 of 20 (survivor 91)

The draw is the same 50 mutants in both runs, since the RTL did not change.

Release 1.1
-----------

Release 1.1 adds IRQ_STATUS[3] (refusal lost) and IRQ_ENABLE[3], and ID reads 0x50540002. Its bench is the bench
above with one patch, which the build applies after the RTL patch to a copy of the sources (``make eco1-sources``).
The patch was written from the interface description, section Interrupts, and not from the RTL patch. It changes
the bench in three ways:

- The reference model holds the ID of release 1.1, the width of the interrupt registers and the update rule of
  IRQ_STATUS, and keeps IRQ_STATUS[3] as far as the bench knows it. A known loss sets the model's bit, a clearing
  write clears it unless a loss lands in the same cycle, and a core reset clears it.
- The ID checks of ``software`` and ``resets`` follow the new ID, and ``registers`` writes all ones to IRQ_ENABLE
  and expects 0xF back.
- A ninth run, ``+test=lost_refusals``, holds the scenarios below. It watches irq at every clk_axi edge.

A loss is made in two ways. Ten refusals in a row at one bank, while each other bank takes three, overflow the
crowded bank's intake. No other bank holds more than three, so every count in REFUSALS_LOST is the crowded bank's.
With the rail isolated, sixteen refusals fill the retry log and the next push finds it full.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - scenario
     - what is checked
   * - ``refusal_bits_at_reset``
     - ID reads 0x50540002, and IRQ_STATUS[3] and IRQ_ENABLE read 0 after power-up
   * - ``lost_refusal_each_bank``
     - at each of the four banks, IRQ_STATUS[3] is 0 before the burst and 1 after its loss. It still reads 1 500
       cycles later and after a write of 0x7, and a write of 0x8 clears it
   * - ``log_full_push``
     - with sixteen log entries and no loss the bit reads 0. The seventeenth refusal leaves LOG_COUNT at 16 and
       REFUSALS_LOST at 0, and sets the bit
   * - ``loss_at_clear``
     - with the log full and bit 3 enabled, a write of 0x8 while a refusal is lost in every cycle. irq must not fall
       at any clk_axi edge, and the bit reads 1 afterwards
   * - ``masked_refusal_irq``
     - with IRQ_ENABLE at 0, writes of 0x8 to IRQ_STATUS and of a frame base with bit 3 set to FREE_FRAME, then a
       loss. IRQ_ENABLE must still read 0, the bit must record the loss, and irq must stay low throughout
   * - ``refusal_irq_enable``
     - a write of 0x8 to IRQ_ENABLE with the bit set raises irq after the W transfer and at most three clk_axi
       cycles after the B transfer. A write of 0x8 to IRQ_STATUS takes it down within the same bound, and it stays
       low for 100 cycles
   * - ``core_reset_refusal_irq``
     - bit 3 set and IRQ_ENABLE at 0xF with irq high, then a core reset alone of 8 cycles in random traffic. After
       it IRQ_STATUS[3] and IRQ_ENABLE read 0 and irq is low

The same-cycle case cannot be placed from the ports to one cycle, because neither the cycle of a loss nor the
cycle in which a write takes effect is visible there. ``loss_at_clear`` makes a loss in every cycle instead. Each
lane refuses one page of its own bank in every cycle with the rail isolated, so every bank's intake holds a refusal
and one is pushed into the full log in every cycle. The register file applies the clearing write after its W
transfer and before its B transfer, and the scenario fails unless all four lanes had a refusal leave their port in
every cycle from 40 before the W transfer to 40 after the B transfer. Some cycle in that span is the cycle of the
write, and a loss lands in it.

Failing on bad input
~~~~~~~~~~~~~~~~~~~~

We ran the nine runs of the patched bench on the RTL of release 1.0 and on six copies of the patched RTL, each with
one change to the register file, in a scratch folder outside the repository. Every run not listed passed.

.. list-table::
   :header-rows: 1
   :widths: 28 30 42

   * - RTL
     - failing scenarios
     - first message
   * - release 1.0
     - ``software``: ``registers``, ``resets``: ``axi_reset_traffic``, ``lost_refusals``: every scenario up to
       ``refusal_irq_enable``, where the run stopped at 20 failures
     - ``ID reads 50540001, expected 50540002``, ``IRQ_STATUS[3] reads 0 after a lost refusal at bank 0``
   * - irq_enable[3] loaded on every register write (ECO-1, first case)
     - ``refusal_bits_at_reset``, ``masked_refusal_irq``, ``refusal_irq_enable``
     - ``IRQ_ENABLE reads 00000008 after writes of IRQ_STATUS and FREE_FRAME``, ``irq high with IRQ_ENABLE
       clear``
   * - irq_status[3] loaded only on IRQ_ENABLE writes (ECO-1, second case)
     - ``lost_refusal_each_bank``, ``log_full_push``, ``loss_at_clear``, ``masked_refusal_irq``,
       ``refusal_irq_enable``, ``core_reset_refusal_irq``
     - ``IRQ_STATUS[3] reads 0 after a lost refusal at bank 0, expected 1``
   * - bit 3 a level that follows its condition
     - the same six scenarios
     - ``IRQ_STATUS[3] reads 0 after a lost refusal at bank 0, expected 1``
   * - the clearing write wins over a loss in the same cycle
     - ``loss_at_clear``
     - ``irq low while a refusal is lost in every cycle``
   * - irq_status[3] not reset by a core reset
     - ``core_reset_refusal_irq``
     - ``IRQ_STATUS[3] reads 1 after a core reset alone, expected 0``
   * - irq_enable[3] not reset by a core reset
     - ``core_reset_refusal_irq``
     - ``IRQ_ENABLE reads 00000008 after a core reset alone``

Every new scenario failed on at least one of these, and the ID checks failed on release 1.0. No scenario fails on
the patched RTL.

The mutant of the same-cycle rule is seen only through irq. Its IRQ_STATUS[3] is clear for one core cycle and set
again by the next loss, and the clk_axi register of irq samples that cycle, because the write takes effect in the
core cycle before a clk_axi edge. A write that took effect in the other phase would hide a one-cycle gap from irq,
and the scenario would then miss this mutant.

Sign-off on release 1.1
~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's design, bench, coverage and mutant checks on the ECO configuration, with the patched RTL and bench:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench
     - nine runs pass, 5.1 s of simulation together
   * - coverage
     - 99.3% of lines (2452 of 2469), 99.0% of branches (882 of 891)
   * - mutants, all modules
     - 28 of 30 (survivors 3, 15)
   * - mutants, control logic
     - 19 of 20 (survivor 91)

The survivors are those of release 1.0, explained above. None of the mutants drawn lies in the logic that the
RTL patch adds, so the hand-made copies above are what tests the new bits. The gate-level runs of the patched
netlists and the four-state runs in the simulator were not run for this patch.

Release 1.3
-----------

Release 1.3 adds LOST_BANKS at 0x05C, which answers OKAY, and ID reads 0x50540003. Its bench is 1.1's with one more
patch, which the build applies after 1.3's RTL patch (``make eco3-sources``). We wrote the patch from the interface
description (Registers, Interrupts, Releases, Where requests meet and Resets) and read the RTL patch only afterwards,
to write the mutants below. The patch changes the bench in these ways:

- The reference model holds the new ID and LOST_BANKS as far as the bench knows it. A known loss sets its bit, a
  write with wstrb[0] set clears the bits written 1 unless a loss lands in the same cycle, and a core reset clears
  all five. An AXI reset leaves them.
- The AXI master takes a write strobe with each command, and a write can carry a read of its own, presented on AR a
  given number of clk_axi cycles after AW and W.
- The ID checks of ``software``, ``resets`` and ``lost_refusals`` follow the new ID.
- A tenth run, ``+test=lost_banks``, holds the scenarios below.
- The four-state reset bench expects the new ID and reads LOST_BANKS as 0 with OKAY after each reset, so an unknown
  new flop shows there.

Losses are made as in 1.1: ten refusals in a row at one bank overflow its intake, and with the rail isolated the
seventeenth refusal finds the retry log full. The resets in this run come in traffic without outgrowing writes, so
that no loss comes unseen.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - scenario
     - what is checked
   * - ``lost_banks_at_reset``
     - ID reads 0x50540003. LOST_BANKS reads 0 after power-up, also at 0x05F, and still 0 after a write of all ones.
       0x060 and 0x15C answer SLVERR to a read and to a write
   * - ``lost_bank_each_bank``
     - at each bank, LOST_BANKS reads exactly that bank's bit after the loss and still after 300 cycles, a write of 0,
       a write of all ones with wstrb 0xE and a write of 1 to every other bit. Those writes leave REFUSALS_LOST as it
       was, and a clear of REFUSALS_LOST leaves LOST_BANKS. For even banks a write of 0xF to IRQ_STATUS clears bit 3
       and leaves LOST_BANKS. For odd banks, with IRQ_ENABLE[3] set, clearing LOST_BANKS leaves IRQ_STATUS[3] and irq
       high. A write of the bit with wstrb 0x1 and ones in the other bytes then clears it
   * - ``read_during_loss``
     - REFUSALS_LOST and LOST_BANKS read back to back while one bank loses refusals. No other bit shows, the bit never
       falls, and every read after a nonzero REFUSALS_LOST shows it. Two reads afterwards agree
   * - ``lost_banks_log_full``
     - with sixteen log entries and no loss LOST_BANKS reads 0. The seventeenth push makes it 0x10, with REFUSALS_LOST
       at 0
   * - ``lost_banks_at_clear``
     - rail isolated and log full, each lane refusing a new page of its own bank in every cycle (32 pages a bank, one
       a set). All five bits read 1. Eight writes of 0x1F, each with a read 0 to 7 clk_axi cycles after it, must read
       bit 4 set and at most one bank bit clear, and all five bits are set after the stream
   * - ``lost_banks_held_clear``
     - in the same stream, sixteen writes of 0x10, each held in the register file by a PAGE_LOCK whose response an AXI
       reset dropped. Lane 3's port holds the lock's drain and is released 0 to 15 cycles after the write starts. The
       write's own read, 11 clk_axi cycles after it, must read 0x1F
   * - ``core_reset_lost_banks``
     - a bank's bit set, then a LOST_BANKS read or clearing write 0 to 5 clk_axi cycles into its transfer when
       rst_core_n falls for 8 cycles. A read answered SLVERR returns 0, one answered OKAY returns the bit or 0, and
       LOST_BANKS reads 0 after the reset
   * - ``first_access_after_core_reset``
     - a read, and then a write of all ones, posted as rst_core_n rises, so that it is taken in the first cycle of
       ARREADY or AWREADY. Both answer OKAY and the read returns 0
   * - ``axi_reset_lost_banks``
     - a bank's bit set and a read in flight when rst_axi_n falls for 3 clk_axi cycles. The read posted as the pin
       rises returns the bit with OKAY. Then four clearing writes of the bit are cut by an AXI reset 0 to 3 clk_axi
       cycles into their transfer, and the bit must read either as before or cleared

Three cases of the interface description cannot be made exactly at the ports:

- A bit is set in the cycle after its loss, but neither the cycle of a loss nor that of a read is visible. The
  bench checks that the bit is set after the loss and no later than REFUSALS_LOST counts it.
- A loss in every bank in one cycle does not occur. The intake passes one entry on in every cycle in which one
  waits, and the bank served in the cycle before has room, so at most three banks lose in a cycle. In
  ``lost_banks_at_clear`` most cycles hold losses at three banks and a push into the full log.
- The register file carries out reads and applies writes in the same phase of clk_axi, so no read falls in the
  cycle after a clear. With a loss in every cycle, a clear that wins over the loss shows only in that cycle, which
  ``lost_banks_at_clear`` cannot reach. A write held by the lock is applied when the drain ends instead, in either
  phase, and ``lost_banks_held_clear`` sweeps that end past the write's read. On 1.3's RTL the release after 8 cycles
  meets the cycle, so the sweep still covers a change of up to seven cycles in the drain or the read path.

Mutants of the new lines
~~~~~~~~~~~~~~~~~~~~~~~~

``make eco3-mutants`` writes each mutant below into its own copy of the patched sources and simulates every run of
the bench on it in the simulator, four copies at a time. The target fails unless every copy fails some run and the
copy without a mutant passes every run. On commit 58233a9 it took 1 min 4 s on four cores, and every mutant was
caught. The first failure of each was:

.. list-table::
   :header-rows: 1
   :widths: 18 30 18 34

   * - mutant
     - change
     - first failing scenario
     - first message
   * - ``clear_wins``
     - the clearing write wins over a loss in the same cycle
     - ``lost_banks_held_clear``
     - ``LOST_BANKS reads 0000000f ... held by a lock until 8 cycles after it started``
   * - ``write_zero_clears``
     - a write of 0 clears (data inverted)
     - ``lost_bank_each_bank``
     - ``LOST_BANKS reads 00000000 after a write of 0, expected 00000001``
   * - ``strobe_ignored``
     - the clear ignores wstrb[0]
     - ``lost_bank_each_bank``
     - ``... after a write of all ones with wstrb[0] low, expected 00000001``
   * - ``core_reset_kept``
     - the bits not reset by rst_core_n
     - ``lost_banks_at_reset``
     - ``LOST_BANKS reads 000000Xx after power-up, expected 00000000``
   * - ``axi_reset_clears``
     - the bits reset by the AXI reset as well
     - ``lost_banks_held_clear``
     - ``LOST_BANKS reads 00000017 ... held by a lock until 13 cycles after it started``
   * - ``banks_reversed``
     - bank 0 sets bit 3 and bank 3 bit 0
     - ``lost_bank_each_bank``
     - ``LOST_BANKS reads 00000008 after a lost refusal at bank 0, expected 00000001``
   * - ``log_bit_any_push``
     - bit 4 set by every log push
     - ``lost_bank_each_bank``
     - ``LOST_BANKS reads 00000011 after a lost refusal at bank 0, expected 00000001``
   * - ``write_decode_0x058``
     - the write decode takes REFUSALS_LOST's address
     - ``lost_banks_at_reset``
     - ``write of register 005c answered 2, expected 0``
   * - ``read_decode_aliased``
     - the read decode ignores address bits [15:8]
     - ``lost_banks_at_reset``
     - ``read of register 015c answered 0, expected 2``
   * - ``read_not_muxed``
     - the bits never reach the read data
     - ``lost_bank_each_bank``
     - ``LOST_BANKS reads 00000000 after a lost refusal at bank 0, expected 00000001``
   * - ``slverr_as_before``
     - read and write errors as in 1.2, so 0x05C answers SLVERR
     - ``lost_banks_at_reset``
     - ``read of register 005c answered 2, expected 0``
   * - ``id_unchanged``
     - ID reads 0x50540002
     - ``software``: ``registers``
     - ``ID reads 50540002, expected 50540003``

``clear_wins`` survived the first form of the run, which had only ``lost_banks_at_clear``. It is caught in one trial
of ``lost_banks_held_clear`` alone, in the simulator and in Verilator. The target itself was seen to fail three
ways: a mutant that edits only a comment survives (``mutants not caught: comment_only survived``), a mutation that
no longer matches its line stops the copy, and a model list that names a missing file ends every run without a
verdict (``error``).

Sign-off on release 1.3
~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's lock, design, bench, coverage and mutant checks on ``signoff/ptu_eco3.toml``, on commit 190ef2b (run
``h-eco3-function``), all passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench
     - ten runs pass, 3.8 s of simulation together
   * - coverage
     - 99.6% of lines (2470 of 2481), 99.2% of branches (890 of 897); every new line of the register file is covered
   * - mutants, all modules
     - 28 of 30, one more proved equivalent (survivors 3, 15)
   * - mutants, control logic
     - 19 of 20 (survivor 91)

The survivors are those of release 1.0, explained above, and none of the mutants drawn lies in the new lines. The
four-state reset bench passed on 1.3's RTL (1,454 cycles checked) and failed on 1.1's, where LOST_BANKS answers
SLVERR. The ten runs also pass in the simulator, as the copy without a mutant. Not run for this patch: the gate-level
runs on 1.3's synthesis and final netlist, the four-state reset bench on those netlists, and every sign-off check
beyond the five above.

Checks on the netlists and the layout
-------------------------------------

Our own scripts judge what sign-off does not trace. CI runs them on the placed scan netlist, and ``make signoff``
runs them again on the routed netlist and on sign-off's own files. Each one has a refusal target that feeds it a
bad input and must see it fail.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - check (make target)
     - what it judges
     - bad input of its refusal
   * - scan shift (``scan-shift``)
     - a pattern flushed through each of the 16 chains arrives at its scan-out after as many cycles as the chain has
       flops, with the chain's inversion
     - a chain list that claims one flop more for chain 5
   * - four-state reset (``xcheck-reset``)
     - on the RTL and the synthesized netlist, no control output is unknown once each reset has acted
     - a netlist whose irq driver has an unknown input
   * - power-down (``xcheck-rcoff``)
     - with VDD_RC down and every RC-region output forced unknown, no always-on flop and no output port goes unknown,
       and translation goes on (sign-off's final netlist and DEF once they exist)
     - a DEF that puts the rc_isolate synchronizer into the RC group
   * - SLVT share (``vt_share.rpt``, ``slvt-final``)
     - at most 20% of cells at synthesis and the specification's 35% in the final database
     - a netlist that is mostly SLVT
   * - floorplan (``check-floorplan``, ``utilization-final``)
     - utilization of the L, pin sides, macro orientation and tracks, keep-outs, chains, routing layers, and the
       committed power sources against the grid stage's
     - the N ways turned to S, and a macro moved 12 nm off the M4 tracks
   * - power window (``power-window``)
     - from the workload's FIGURE lines, the window holds four hits a cycle, returning fills and one page-write beat
       a cycle; each rail's window power from sign-off's instance report beside the plan's estimate
     - a window whose page write runs at 0.73 beats a cycle
   * - IR maps (``ir-maps``)
     - a map and the worst point of each rail from sign-off's voltage files
     - a folder without the VDD_RC voltages

Page locks and reset races
--------------------------

Two runs cover a page lock that meets a miss, a marked MSHR entry or a job of its page, lanes that keep asking
for a page during and after its lock, and resets that meet replies or a register read still in flight. We wrote them from the interface description (Page locks, Free-frame
and release FIFOs, PTU memory port, Resets and Rules for the neighbours). The bench around them changed in these
ways:

- The DRAM model learns the reset epoch from the first request after each core reset and assumes no value at
  power-up. That epoch must differ from the epoch of every reply still due from before the reset, and every later
  request of the epoch must carry it.
- With ``keep_across_reset`` set, the DRAM model keeps its reads, with the data that DRAM held at the reset, and its
  write acknowledges across one core reset, and returns them afterwards with their old ids. With
  ``stale_on_reuse`` it returns each of them only while a request of the new epoch holds the same id, so that the
  PTU meets both.
- The DRAM model fails a write-through of a record sent while an earlier write-through of that record is
  unacknowledged.
- The AXI master records the AR transfer of a write's own read, so that a run can tell whether the write was
  answered before that read.
- The AXI master can hold RREADY high through its own reset, which AXI allows. It takes nothing while rst_axi_n is
  low, so a response that the slave offers then is lost to software.
- The ID checks of the bench and of the four-state reset bench expect 0x50540004.
- A lane can be paused and started again at the next AXI write response, and lanes 1 and 2 can keep two reads of
  one page queued, so that each offers the next read in the cycle after one is accepted, as a transaction layer
  that retries at once.
- The bench has a parameter ``MSHR_ENTRIES``, 4 as in the RTL, which it uses only to judge whether a bank may have
  every miss entry in use and to bound the answer time of a miss. The bench never sets the block's parameters, so
  ``make bench-mshr13`` simulates ``tests/ptu_sized_tb.sv``, which sets both to 13 and runs
  ``+test=unlock_asking``, the scenarios of ``page_locks`` that begin with ``unlock_`` and ``invalid_page_``. It
  fails unless the last BENCH line is BENCH PASS.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - run: scenario
     - what it drives
     - what it checks
   * - ``page_locks``: ``lock_invalid_record``
     - in each bank, a page whose record is not valid and is not cached, read on two lanes so that both reads share
       one MSHR entry, with fills returned after 150 cycles. PAGE_LOCK once the fill is out, and from then on reads
       of the page on the other two lanes every few cycles. Then PAGE_UNLOCK with a valid record
     - both reads of the marked entry, and every read accepted from the fourth clk_core edge after the later of the
       AW and W transfers, get RETRY (an earlier one may get FAULT). The first read after the unlock is OK at the
       new record's address
   * - ``page_locks``: ``lock_waits_for_miss``
     - on each lane, a miss of an uncached page with fills returned after 60 to 180 cycles, then PAGE_LOCK of the
       page while the same lane streams hits of a cached page of another bank, which overtake the miss.
       PAGE_UNLOCK with a new frame and code right after the lock's response
     - the lock's write response transfers after the miss's translation has left its port, and the first read
       after the unlock is OK at the new record's address
   * - ``page_locks``: ``lock_with_release_full``
     - nine pages without overflow room, refused and recompacted one after another with a free frame for each and
       no read of RELEASE, so that eight old frames fill the release FIFO and the ninth waits. A retried write of
       the ninth page, then PAGE_LOCK of it carrying its own read of RELEASE 1,500 clk_axi cycles (3,000 core
       cycles) after the write starts
     - the retried write is OK, the lock is answered before the AR transfer of its own read of RELEASE, and
       RELEASE then returns the nine old frames, each once
   * - ``page_locks``: ``unlock_with_lanes_asking``
     - a page P of bank 1 whose record is not valid and is not cached, read on lane 2 with every fill returned
       after 140 cycles. PAGE_LOCK 14 cycles after the fill is out, then 15 reads of P on the four lanes in
       turn. From the lock's response lanes 1 and 2 offer reads of P back to back, a valid record is written
       and PAGE_UNLOCK follows at once. 200 and 490 cycles after its response, lane 3 misses on another page of
       bank 1 (Q) and on a page of bank 3 (R)
     - reads of P accepted from the lock's effect to the unlock's W transfer get RETRY, those up to its response
       RETRY or the new record, and those from its response on the new record, or RETRY only where every MSHR
       entry of the bank may be in use. Exactly one fill of P from the unlock's W transfer. Q and R are OK within
       the miss bound below
   * - ``page_locks``: ``unlock_inside_replay``
     - the same with 33 reads of P on lanes 1 to 3, so that with 13 entries the marked chain still replays at
       the unlock's response, and four reads of P on lane 0 from that response
     - as above
   * - ``page_locks``: ``unlock_after_cut_lock``
     - the same with 15 reads of P on lanes 1 to 3. rst_axi_n is low for three clk_axi cycles from four core
       cycles after the lock's W transfer, so its response is lost, and PAGE_UNLOCK is written as soon as the
       master is out of reset. Lanes 1 and 2 ask from then, lane 0 from the unlock's response
     - as above, and the lock's response is not seen
   * - ``page_locks``: ``unlock_asking_first``, ``unlock_asking_first_cut_lock``
     - 14 reads of P, one on lane 1, one on lane 2 and twelve on lane 3 back to back, so that the answers of
       lanes 1 and 2 are at the head of the marked chain. Lanes 1 and 2 ask once all 14 are accepted, lane 0
       from the unlock's response. The second scenario cuts the lock's response as above
     - as above
   * - ``page_locks``: ``invalid_page_asked``, ``invalid_page_asking_first``
     - no lock. A page V of bank 2 whose record is not valid, read once on lane 0, and a miss of another page W
       of bank 2 on lane 3. Lanes 1 and 2 then ask for V. In the second scenario 16 reads of V (two on lane 0,
       one each on lanes 1 and 2, twelve on lane 3) come first, which is every entry with 4 entries, the lanes
       ask once they are accepted, and W misses on lane 0 four cycles after the answer of the head entry's
       last target
     - every read of V gets FAULT, or RETRY where every MSHR entry of the bank may be in use. W is OK within the
       miss bound below
   * - ``reset_races``: ``axi_reset_release_read``
     - a committed job's old frame alone in the release FIFO and a read of RELEASE, with rst_axi_n low for three
       clk_axi cycles from each core cycle after the AR transfer up to five after the R transfer of an undisturbed
       read (0 to 13 cycles at its 8-cycle turnaround). The master holds RREADY high through its reset. A new job
       is run only once the frame has been read
     - the frame reaches software exactly once, in a response that the master took out of reset. That response
       carries the frame and the next read returns valid clear, and after a cut read STATUS[4] still shows it
   * - ``reset_races``: ``axi_reset_log_read``
     - the same with one retry-log entry, refused while the rail is isolated, read as LOG_PAGE and then LOG_INFO
     - LOG_PAGE names the entry's page before each read, the response taken out of reset carries its size and
       page[33:32], the next read of LOG_INFO returns valid clear, and after a cut read LOG_COUNT still reads 1
   * - ``reset_races``: ``late_replies_both_pins``, ``late_replies_both_pins_again``
     - three cold pages a bank read with fills held 250 to 420 cycles, and an exception update of two cached pages
       a bank with acknowledges held 200 to 300 cycles. Both pins fall together 10 to 40 cycles later and rise
       together after 8 to 16 cycles, the first time as the first core reset after power-up. During the sweep
       MDT_BASE is written again and each cold page gets a new frame and code between PAGE_LOCK and PAGE_UNLOCK.
       Then reads of the cold pages on every lane and two more exception updates of each updated page
     - at least eight held replies come back while a new request holds their id, and none is taken: every
       translation has a request outstanding on its lane and matches the new records, no id is used again before
       its reply, and no write-through of a record goes out while an earlier one is unacknowledged. The new epoch
       differs from that of the held replies
   * - ``reset_races``: ``late_replies_axi_inside``, ``late_replies_axi_inside_again``
     - the same traffic, with rst_core_n falling, rst_axi_n falling 1 to 4 cycles later for 3 or 4 clk_axi cycles,
       and rst_core_n rising 2 to 12 cycles after that. The first one follows a core reset alone
       (``core_reset_alone``)
     - as above

A miss of another page must be answered within the fill latency and 20 + 8 x MSHR_ENTRIES cycles (52 with 4
entries, 124 with 13). A lone miss is answered 14 or 15 cycles after its fill returns. Its fill data can also wait
in the DRAM port while the bank's fill buffer replays one chain, which holds at most four targets for each MSHR
entry, and each replay takes up to two bank cycles with its lane's replay hole. The most seen is 42 cycles
(``invalid_page_asked`` with 13 entries). A bank that may have every entry in use is judged from the
requests of the bank not yet left, four to an entry for each page, with one entry more for a page whose requests
came between the unlock's W transfer and its response.

We ran the input of ``unlock_with_lanes_asking`` with 4 and 13 entries, a record valid or not valid before the
lock, with and without an AXI reset cutting the lock's response, and fill latencies of 140 and 200 cycles. It never
held the page, also on the RTL in which a marked entry still took new lookups: the new fill of P went out three
cycles after the unlock's response, and Q and R were answered about one fill time after acceptance. A lane with a
target in the replaying chain takes nothing new, and a freed lane's next lookup reaches B3 about five cycles after
its last answer, after the chain has retired. The scenario stays as a regression.

The other lock scenarios fail on that RTL:

- With 13 entries, ``unlock_inside_replay``, ``unlock_after_cut_lock`` and both ``unlock_asking_first`` scenarios
  fail. Lane 0's reads accepted at the unlock's response, and reads of the asking lanes, join the marked chain,
  which is still replaying, and get RETRY (10 to 15 reads in each) while the bank has free entries.
- With 4 entries the marked chain holds at most 16 targets and has been answered before the unlock's response,
  so only ``unlock_asking_first`` and ``unlock_asking_first_cut_lock`` fail. Lanes 1 and 2 are answered first,
  join again while lane 3's targets replay, and then keep the chain alive by turns. Reads of P got RETRY for
  about 230 cycles after the unlock's response, and the hit-latency check fails first, on reads of P answered
  RETRY 9 or 10 cycles after acceptance.
- ``invalid_page_asking_first`` fails with 4 entries in the same way on a FAULT replay: reads of V are answered
  9 or 10 cycles after acceptance, and W gets RETRY because the chain holds every entry.
- ``invalid_page_asked`` passes on both RTLs with 4 and 13 entries.

``make mutants`` catches every hand-made mutant of these mends but three. ``marked_tail_joins`` (a lookup joins a
marked entry as its tail) fails ``unlock_asking_first_cut_lock`` and ``fault_chain_joins`` (a lane without a target
joins a FAULT replay) fails ``invalid_page_asking_first``, both on the hit-latency check. Two of the survivors are
``invalid_before_mark`` (a fill of an invalid record is answered FAULT even when its entry is marked) and
``mark_only_valid`` (a mark that comes while a fill is loaded turns only an OK fill into RETRY). They also pass
``make bench-mshr13``. Either one shows only in an answer given after the lock has gone, because until then the lock
alone answers RETRY, and we found no input that reaches such an answer:

- A marked entry was live when the lock took effect, so it holds a translation accepted before the lock. PAGE_LOCK
  responds only after that translation has left, and it is answered from the fill, so the fill is always in before
  PAGE_UNLOCK can be written.
- The entry then answers its targets at about one a cycle, at most 16 of them with MSHR_ENTRIES = 4. With all 16
  taken, a fill latency of 200 cycles and the unlock written at the first clk_axi edge after the lock's response,
  the last answer still came a few cycles before the unlock took effect.
- An AXI reset that cuts the lock's response lets software write PAGE_UNLOCK at once. The register file then holds
  the unlock until the lock has drained, which puts it inside the replay, but requests that joined the marked entry
  after it were answered RETRY on both mutants as well.

The third survivor, ``marked_head_waits``, lets a marked head wait to retire while a lookup of its page is in B3,
as an unmarked head must. Nothing joins a marked entry, so this only costs cycles. The lanes that could look the page
up during the marked replay either hold targets of it, and take nothing new, or soon have all 12 output slots taken
by reads that wait for the new fill. In every scenario above, with 4 and with 13 entries, the delay stayed short
enough to leave no trace at the ports.

The twelve runs together take 6.8 s of simulation in sign-off's bench check of run signoff-14. Run alone, ``page_locks``
takes 0.65 s and ``reset_races`` 0.36 s.

Free-frame FIFO
---------------

The FIFO writes the entry at its tail in the cycle of a push. A fault that writes that entry in every other cycle
instead (``free_entry_without_push`` in ``make mutants``) shows only when the FIFO is full. With fewer than eight
frames the tail entry is free, and the pushed frame is in it already, since the AXI4-Lite slave holds the write data
from before the write is decoded. With eight the tail is the oldest entry, which then takes the data of the slave's
last write of any register. ``free_fifo_full`` fills the FIFO, writes a ninth frame (SLVERR) and IRQ_ENABLE, and has
eight jobs take the frames. On the fault the first job writes its page to frame 0, the IRQ_ENABLE data, and the
DRAM model fails the run (``page write to 0000000000, in no frame given to the block``). ``registers`` fills the
FIFO too, but no job takes a frame after it in that run.

The DRAM model also fails a page write outside the oldest frame given and not yet committed. ``frame_after_oldest``
(a job takes the entry after the oldest) fails 11 of the 12 runs on that check. With the order check taken out of the
model, the check that a page lies in some frame given failed it in only 4 runs, each where the FIFO held one frame
and the job read a stale entry.

``make mutants`` on commit 3870e93 (the RTL of 47c7c39): both mutants caught, 17 caught
and the 3 listed survivors in all, the copy without a fault passing every run, 2 min 24 s on four cores.
