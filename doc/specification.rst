Page-translation unit: specification
====================================

The page-translation unit (PTU) of one DDR5 channel turns line requests into DRAM addresses in a compressed-memory
expander. Every 4 KB page is stored at one slot size, so a regular line sits at its index times the slot. A line
that has outgrown its slot sits in the page's overflow region, at the popcount of the exception bitmap below it.
When a write outgrows its slot and the overflow region cannot take it, the recompaction engine rewrites the page at
a larger slot. The block is flat, in ASAP7, with the core clock at 1.1 GHz (909 ps), and is placed in an L-shaped
slot around the compression engine.

What is seen at the pins and registers is given in *Interface of the page-translation unit*. This document gives how
the block does it, with its floorplan, clocking, power intent and budgets. Figures marked (estimate) rest on the
cell-count estimate, on typical-only SRAM views or on hand calculation, and are replaced by run results in the run
records.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 22 8 48

   * - unit
     - instance
     - domain
     - job
   * - lane
     - u_lane[l]
     - AO
     - lane register at the west pins, size register at the notch pins, write-size join, credit, combinational
       ready, counts of requests not yet left by drain generation
   * - request crossbar
     - u_req_xbar
     - AO
     - round-robin arbiter for each bank, 4:1 request select
   * - bank
     - u_bank[b]
     - AO
     - two way SRAMs, tag compare, way select, pending-update queue, SRAM write queue, not-recently-used bits,
       write-through tracking, lock check, reset sweep
   * - MSHR
     - inside u_bank[b]
     - AO
     - MSHR_ENTRIES entries of 4 targets, page match, fill request, replay
   * - response crossbar
     - u_resp_xbar
     - AO
     - bank-to-lane select of the compared entry and, a cycle later, of the bank's decision
   * - address generator
     - u_addr_gen[l]
     - AO
     - index x slot, masked popcount, base add, length, status, output queue of 12, dram_trN port registers
   * - DRAM port adapter
     - u_dram_port
     - AO
     - arbitration of fills, write-throughs and engine traffic onto dram_mr, write-data order, read-data routing
       by id, reset epoch
   * - control
     - u_ctrl
     - AO
     - AXI4-Lite slave (u_axi, on clk_axi), register file (u_regs), recompaction control (u_rc_ctrl: refusal intake,
       job queue, lock table, commit, isolation sequence), clamps, RC clock gate, cmp_rreq and cmp_rsize port
       registers
   * - recompaction engine
     - u_ctrl.u_rc_engine
     - RC
     - size table, page buffer (two SRAMs as one 256-bit word), aligner (u_rc_aligner), page read and write

MSHR_ENTRIES is the sizing parameter, 8 as planned and legal from 4 to 13. The upper limit comes from the 6-bit
internal id {b, k}: k = 0 to 14 belong to bank b, fills take the first MSHR_ENTRIES values and write-throughs the
rest, which must be at least two, and k = 15 belongs to the engine. The first full synthesis set it to 4, the value
that came nearest the first estimate of 50,000 cells. The miss-tracking entries turned out to set a small part of
the area (see Cells under Budgets).

Hit pipeline
------------

Edge 0 is the edge at which a lane accepts a request, for a write the later of the request and its size record.
The lane register and the size register feed the crossbar directly. g is the edge at which the bank's SRAMs take the
granted set index.

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - cycle
     - stage
     - work
   * - g - 1 to g
     - X
     - bank decode, round-robin grant, set-index select straight to both ways' address pins (ce = 1)
   * - g to g + 1
     - B2
     - SRAM read (218 ps), tag compare on both ways, hit-way select, bypass from the pending-update queue
   * - g + 1 to g + 2
     - B3 and R
     - in the bank: hit or miss, MSHR page match and allocation, lock check, write-size check, update decision;
       meanwhile the compared entry crosses the response crossbar into the lane's address generator
   * - g + 2 to g + 3
     - A
     - index x slot, masked popcount, base add and length on the registered entry; the bank's decision arrives
       through the crossbar and sets valid and status; the output queue is loaded at g + 3

An uncontended request is granted at g = 1 and loaded at edge 4, and the limit of 8 allows a grant as late as
edge 5. The arbitration guarantees it:

- A lane holds at most one accepted request that is not granted, because its ready needs an empty lane register or
  a grant in the same cycle. That is why reqN_ready is combinational: a registered ready with one lane register
  would have to fall a cycle early, which gives one request every other cycle, or the ready would let two requests
  in for one register.
- Each bank grants round-robin over the four lanes, so a request waits for at most three others.
- A bank's SRAM writes (fills, updates, commits, invalidations) wait in its SRAM write queue and take a bank cycle
  when no lane requests the bank. When the queue is full, a commit or invalidation waits, or a fill has waited four
  cycles in the fill buffer, one bank cycle is forced ahead of the lanes, at most once in any five consecutive cycles.
- A replay for lane l is sent in a slot that lane l leaves empty. The bank asks with hole_req[l], and the lane
  keeps its ready low for that cycle.
- A lane accepts only with a free slot in its own output queue (12 deep), taken at acceptance and returned when
  the translation leaves the port, so a stalled DRAM controller never stalls a bank.

Worst case: the request arrives when the three other lanes wait for the same bank and a forced write is due. In the
five cycles from edge 0 to edge 5 the bank serves three other lanes and at most one forced write, so the request is
granted by edge 5 and loaded by edge 8. With a forced write allowed once in any four cycles, two writes fit into the
five cycles (in the first and the last), the grant moves to edge 6 and the hit takes 9 cycles, so the rule is once in
five. The reset sweep runs before the lanes are in service and does not count.

The output queue of 12 covers a slot lifetime of about 10 cycles at full rate, so credit does not limit the
throughput of hits. Each bank starts one lookup a cycle, so hits spread across the banks give four translations a
cycle.

Misses
------

- The MSHR page match is made at B3 against the live entries and against the allocations of the two lookups ahead
  of it, so one page never has two fills at once, apart from an entry marked by a lock (below). A miss joins its
  page's entry, or allocates one and sends one fill read of the page's record.
- When the page's entry has four targets, the miss takes a chained entry that sends no fill and replays after the
  first. An entry does not retire while a lookup that matched it is still in B2 or B3.
- A miss that finds no free entry is answered RETRY, so the bank never closes to hits.
- While an entry is live, a new request of its page joins it even if the SRAM now hits, so a page's translations
  leave the bank in grant order. Once the page's fill replays, a request from a lane with no target left in the
  chain is answered from the cache, or FAULT from the fill buffer when the record is not valid, without joining.
  Lanes that keep asking for a page therefore cannot keep its chain, and the bank's single fill buffer, busy.
- A fill is written into the way that already holds its tag, else into the way chosen by the set's
  not-recently-used bit, so a set never holds two copies of one tag. A record with valid = 0 is not installed and
  its targets get FAULT.
- The targets replay from the fill data, in arrival order, each in a slot that its lane leaves empty.
- A fill of a page is not sent while a write-through of that page is unacknowledged. Without this hold a fill could
  overtake the write-through in the DRAM controller, return the old record and install a stale bitmap. The commit's
  record write needs no hold of its own, because the page stays locked until that write is acknowledged and the
  cache updated, and a live entry of the page then installs the committed entry instead of its fill data.

Writes and exception updates
----------------------------

The size check runs at B3. A size that fits, or a line that is already an exception, translates as usual. A regular
line that outgrows its slot becomes an exception only if popcount(bitmap) < ovf_cap and no exception lies above it,
because the popcount order of the lines already stored must not change, and only if the bank's update queue, SRAM
write queue and write-through queue all have room. The bank then sets the bit, queues the SRAM write and a
write-through of the record, and forwards the new entry from the pending-update queue.

The pending-update queue is at least two deep. It is compared by set and way at B2 and again at the B3 input, youngest
first, and every younger lookup of the set reruns its size check on the forwarded entry. Without room in the three
queues the write gets RETRY with the entry unchanged and no recompaction, because an update accepted without room
could be overtaken by a later SRAM write or lost. A write refused by the overflow rules gets RETRY and raises
rcq_valid with its page and size.

Write-throughs use the bank's ids from MSHR_ENTRIES to 14 and are tracked until their acknowledgement. wt_pending
tells recompaction control, for each lock entry, whether the bank still holds a queued update or an unacknowledged
write-through of that page.

A write-through is not sent while an older write-through of the same page is unacknowledged. The DRAM controller
may perform two accepted writes in either order, and without this hold the older record could land last and lose
an exception bit. The younger one waits in its slot, where wt_pending and the fill hold still see it. Each slot
records the older slots of its page that it waits for, from the compare of the B3 page against the slot pages that
the fill hold already makes, so the update decision does not reach it.

Locks and software changes
--------------------------

Recompaction control holds a lock table of four entries, registered outputs to every bank. Entry 0 is the engine's
lock, entries 1 to 3 are software locks. A lock takes effect at B3
of every lookup that reaches B3 from the cycle after it appears. An engine lock (lock_all = 0) refuses writes of the
page, and a software lock (lock_all = 1) refuses every request.

A request accepted before the lock took effect may still be anywhere between its lane register and its port,
waiting in an MSHR entry included. Control therefore drains the lanes. Every request carries a drain generation bit
from its acceptance to its port (the top bit of the internal tag), and each lane counts the requests of each
generation that have not left. A drain round flips the generation and ends when no lane holds a request of the old
one, so every request accepted before the flip has left. A count of departures against a count of acceptances
would not do, because a miss is overtaken by later hits of other pages on its lane, and their departures would
stand in for it. A pointer into the output queue would not do either, since a write can have passed B3 without
being in its output queue yet. The lock, the engine's drain and the release each ask for a round from the point
where the lock has taken effect. A round that is under way when one asks is not joined, and the next starts only
once the old generation has drained, so the two generations never mix.

While a software lock holds, B3 refuses the page's lookups and replays, so every target of the page gets RETRY. The
PAGE_UNLOCK's invalidate marks every live MSHR entry of the page. A marked entry never installs its fill and answers
its targets RETRY, even if the fill returns after the unlock, because that fill may carry the record from before
software's change. A marked entry is left out of the MSHR's tail match, so a request after the unlock takes an
entry of its own and fetches the new record while the marked chain drains, and nothing can keep the marked chain
alive. A running job of the page is aborted as for isolation, unless its commit has been
accepted. The PAGE_LOCK response waits for wt_pending of the entry to clear in every bank, for a job of the page to
commit or end, and for a drain round. A job that has committed has unlocked its page, so its wait to push the old
frame into a full release FIFO does not hold the response. PAGE_UNLOCK sends an
invalidate to the page's bank (inval_valid until inval_ready), then frees the entry.

Recompaction
------------

Every bank can raise rcq_valid in every cycle, so recompaction control first takes refusals into an intake FIFO of
four entries for each bank. A refusal of a page that already waits there raises that entry's size, unless the entry
is being served in the same cycle, and otherwise takes a new entry. One entry of all the banks is served a cycle,
round robin, so a bank is served at least once every four cycles and no refusal is lost in a burst of up to four
in a row from every bank into empty FIFOs. A refusal that finds its bank's FIFO full is dropped and counted in
REFUSALS_LOST (0x058, read-only, cleared by a write). Its write has already been answered RETRY, so the page is
queued again by its next refusal.

Every path of the intake starts at a register. Each entry's page compare with the next refusal is made a cycle
ahead (with the refusal being loaded instead, where that entry takes it at the same edge), and the bank and entry
to serve are picked a cycle ahead from the banks that will still hold a refusal. The served refusal is registered
once more before it meets the job queue.

A served refusal's page enters the job queue (4 pages, one entry a page, keeping the largest refused size). When the
queue is full without the page, the refusal goes into the retry log instead. While the rail is isolated every
refusal is logged, and queued as well where there is room. A job is dispatched when the rail is up, the page has no
software lock and the previous job's release is done:

#. Engine lock of the page. Wait until wt_pending of the entry clears in every bank and a drain round from the
   point where the lock took effect has ended. From then on no translation of the page is on its way to the DRAM
   controller with a write, and the controller performs the translations that left before any later page read.
#. Record read (id 0x2F), so that the job works on the record as written through.
#. A record that is not valid, has code 7 or more than 15 exception lines ends the job here with no change, before
   any cmp_rreq.
#. Frame from the free-frame FIFO, or the frame kept from an aborted job.
#. Page read (id 0x0F) of 64 x slot + 64 x popcount(bitmap) bytes into the page buffer at one beat a cycle. The
   largest old page is 64 x 64 + 15 x 64 = 5,056 B, 158 beats, within the 8 KB buffer.
#. Size fetch, alongside the page read: cmp_rreq, raised at the same edge as the page-read request, then 64 records
   on cmp_rsize into the size table.
#. Page write (id 0x1F) to the new frame at one beat a cycle. The new code is the smallest that fits every line and
   the refused size, at least the old code + 1 and at most 7, so a retried write always fits. The aligner builds
   each 32 B output beat from a small window of buffer words at 8 B granularity. Regular lines and exception lines
   are two ascending streams in the buffer, so the window only moves forward. The new page is 16 x (code + 1)
   beats, at most 128.
#. Commit, in the AO domain, once every page-write request is acknowledged: record write (id 0x2F) and its
   acknowledgement, commit to the page's bank (commit_valid until commit_ready), unlock.
#. When a drain round from the unlock has ended, the old frame is pushed into the release FIFO.

Every frame that software gives is 4 KB, so the new overflow capacity is min(15, 64 - 8 x (code + 1)) lines and the
bitmap is 0. Nothing is visible before the commit, so an aborted job leaves the page as it was, and an accepted
commit always completes.

DRAM port adapter
-----------------

The adapter arbitrates the four banks and the recompaction side onto dram_mr, with port registers on every pin.
Bank traffic is one beat a request, so a fill is never starved behind a long page write. Write data goes out in the
order of the accepted writes, a bank write-through as one beat with the upper 128 bits zero. Read data and
acknowledgements are routed by id[5:4] and by k = id[3:0] (15 for the engine).

The epoch bit id[6] is a flop in the adapter (ptu_epoch). The end of every core reset toggles it: a core reset
alone, a reset of both pins together, and a core reset that an AXI reset overlaps. Beats and acknowledgements of the
other epoch are taken with dram_rd_ready and dropped, so a fill that the controller returns after a core reset
cannot be taken by the miss that reuses its id. The flop has no reset term. Any reset value would be given again by
every reset of both pins, and the epoch would then keep its value across such a reset whenever it held that value
before. Nothing is outstanding at power-up, so the first value is free. In four-state simulation the flop therefore
stays unknown until it is given a value, which no reset can do. Our own four-state runs of the bench start this one
module from a random value, and the reset check, whose runs have no DRAM traffic, shows that it reaches no control
output.

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - count
     - domain
     - organisation
   * - metadata ways
     - fakeram_256x128
     - 8
     - VDD
     - bank b, way w: one ptu_sram each in u_bank[b]
   * - page buffer
     - fakeram_256x128
     - 2
     - VDD_RC
     - paired as one 256-bit x 256-word buffer (8 KB) in u_ctrl.u_rc_engine

The macro is 16.72 x 84.00 um with its pins on its west edge on M4, 218 ps access and 50 ps setup and hold. It has a
typical view only, so timing adds 10% to it. Every SRAM goes through ptu_sram. The kit's Verilog model ORs a write
into the old word, which no SRAM does, so every simulation binds our own model, which overwrites and drives its
output unknown in a cycle without a read. Every flop fed from a read port loads only in the cycle after a read.
SRAM contents are random at power-up, so each bank sweeps its 256 sets invalid after a core reset, and the lanes stay
not ready until all four banks are done.

The SRAM clock pins are fed about 60 ps ahead of the bank registers. That gives the tag compare 60 ps, takes 60 ps
from stage X, and meets the SRAMs' input hold without delay cells: at the fast corner the hold margin is the 60 ps
offset plus the launching flop's clock-to-output, against 55 ps of hold and 8 ps of uncertainty (estimate until the
clock tree is built).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - note
   * - clk_core
     - clk_core
     - 909 ps
     - every unit but the AXI4-Lite slave
   * - clk_axi
     - clk_axi
     - 1818 ps
     - divided from clk_core at the source, rising edges aligned, so the crossing is synchronous and timed
   * - clk_rc
     - from ptu_clock_gate in AO
     - 909 ps
     - the engine's clock, gated off while the rail is isolated
   * - shift
     - both clock ports
     - 10 ns
     - scan shift

Setup uncertainty is 27 ps and hold uncertainty 8 ps in every mode, with 5% derating on cells and nets.

.. list-table::
   :header-rows: 1

   * - mode
     - rails
     - what holds
   * - func
     - both up
     - scan_en = 0, test_mode = 0
   * - func_rcoff
     - VDD_RC off
     - as func, and the clamp-enable register's output held closed; clk_rc stays defined so nothing is unclocked
   * - shift
     - both up
     - scan_en = 1, test_mode = 1, both clocks at 10 ns

The AXI slave passes one write and one read at a time to the register file with a toggle handshake on each side.
Because the clocks are related and the crossing is timed, plain registers suffice, and the handshake works for either
phase of clk_core against clk_axi.

Clock gating is used throughout. Synthesis infers gates where the enables are clear, and ptu_clock_gate wraps the
kit's ICG cell wherever one is instantiated, with scan_en on its test enable.

Resets
------

rst_core_n and rst_axi_n each go through ptu_reset_sync, three stages in their own clock, to give rst_core and
rst_axi, which are used synchronously because no ASAP7 scan flop has an asynchronous reset. The AXI slave sees
rst_core through a ptu_sync in clk_axi, and keeps AWREADY, WREADY and ARREADY low while it sees the core in reset.
A transfer that it has passed to the core when it sees a core reset is answered SLVERR, and its handshake toggle
returns to its reset value, where the register file side also restarts. The register file clears its side of the
handshake on rst_axi, so a completion for a slave that has been reset is not taken as the answer to a new transfer.

A read of RELEASE or LOG_INFO takes the entry off the head when the register file carries it out, but the entry
keeps its place in the FIFO until the response has transferred to a master out of reset. The slave shows a read
whose response has not transferred as a level (read_open). The register file takes a fall of that level outside the
AXI reset as a transfer, and counts it once rst_axi is still low two clk_axi edges later, because the master resets
at the pin and the slave sees the pin three stages later. An AXI reset before that puts the entry back at the head,
so the next read returns it. A push cannot take the held place meanwhile.

rst_rc is a flop in AO, high while the core is in reset, while the rail is isolated, and for the 8-cycle restart
reset. The engine's clock runs during the restart reset, so its synchronous reset takes effect.

What each reset clears, and each reset's minimum length, is in *Interface of the page-translation unit*, section
Resets. The lengths come from the AXI slave: the core reset must last until the slave has seen it through its
synchronizer and withdrawn a pending transfer, and the AXI reset must last until the register file has dropped its
side of the handshake.

Power intent and isolation
--------------------------

VDD (always on) and VDD_RC (switched off the die by the chip's power manager) are both 0.7 V, and VSS is common to
both, joined in metal. The RC domain is the instance u_ctrl.u_rc_engine: the engine, its aligner and the two page
buffers, in a region of their own with their own VDD_RC grid. There is no power switch on the die.

Every signal leaving the region passes a clamp in AO, built from the kit's AND cells (ptu_clamp) and placed along the
region's edge, because the library has no isolation cells. Every output clamps to its idle value 0, valid, request
and ready alike, so no port can accept a transfer while the engine is off. The clamp enable is pass = clamp_open_q OR
test_mode. Signals into the region need no clamp: an unpowered input draws nothing, and the engine is held in reset
when it powers up. The UPF describes the clamps as isolation at the parent, with clamp_open_q as the enable.

rc_isolate is asynchronous and goes through a ptu_sync in clk_core.

On rising:

#. Dispatch stops and clamp_open_q falls, within 4 core cycles of the pin (2 synchronizer stages, the register, and
   one cycle if the first edge is missed). The power manager keeps rc_isolate high for 32 cycles before VDD_RC
   falls.
#. A job whose commit has not been accepted is aborted. An open page-write burst is finished with zero beats, which
   is harmless because the frame is not committed. The read beats and size records still owed to the engine are
   counted, then taken and dropped. Unacknowledged page-write requests are counted. The page is unlocked, the frame
   kept and the job put back into the queue.
#. rst_rc is held and clk_rc gated off.

On falling, control waits until all three counts are zero, enables clk_rc with rst_rc held for 8 cycles, releases
rst_rc and only then opens the clamps. Waiting for the page-write acknowledgements matters: a late acknowledgement
of the aborted job would otherwise be counted by the next job, which could commit before its own last write is
performed. A pulse of any length, or one that the synchronizer misses, leaves the same state. A commit that has been
accepted runs in AO and completes.

Scan
----

Every flop is a scan flop, stitched in layout into 16 chains that never cross a clock or a power domain and are
balanced within a domain. The RTL ties scan_out to 0. The kit's scan flops have only an inverted output, so the
chains invert between flops. RC chains leave the region through a clamp, and test_mode holds every clamp open, so
shift is not cut by a clamp enable that is itself being shifted. No chain ends on a synchronizer's first stage.
scan_en drives every ICG's test enable and has its own buffer tree. The chains are divided between clk_core AO,
clk_axi and the RC domain in proportion to their flop counts after synthesis. With the 24,269 flops of the frozen
RTL a chain is about 1,520 flops long on average, 15.2 us of shift at 100 MHz.

The spare flops of release 1.2 are outside the chains (see Spare cells, section Scan of the spares).

Floorplan
---------

The outline is a 1.5:1 rectangle, W wide and H tall, with its northeast quarter notched out for the compression
engine. The L's core area is 0.75 x W x H = 1.125 x H^2.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - item
     - value
     - basis
   * - standard cells
     - 9,000 um2
     - about 50,000 cells with scan flops (the first estimate; synthesis gave 78,441 cells, see Cells under
       Budgets)
   * - SRAM macros
     - 14,045 um2
     - 10 x 16.72 x 84.00 um
   * - L core area at 53%
     - 43,480 um2
     - (9,000 + 14,045) / 0.53
   * - core H x W
     - 196.6 x 294.9 um
     - H = sqrt(43,480 / 1.125), W = 1.5 H
   * - notch
     - 147.5 x 98.3 um
     - W / 2 x H / 2, blocked for placement and routing on M1 to M9
   * - die
     - core plus the floorplan's margin on every side
     - the hand-off LEF states the L outline

The die is placed so that the utilization script (standard-cell and macro area over the L-shaped core, on the scan
netlist at the floorplan) reads 53%. The table's sizes rest on the first estimate. At RTL freeze the synthesized
cells, 15,033 um2 with scan flops, set the die at 334.584 x 223.020 um with the core from (1.080, 1.080) to
(333.504, 221.940) um and the notch from (167.292, 111.510) um, 52.81% of the L (run place-02). The margins below
are those of the estimate.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - region
     - place
     - contents
   * - NW arm
     - north edge, x < W / 2
     - banks 0 and 1: each bank's two ways face each other (way 0 FN, way 1 N) across a 30 um logic channel;
       register file and AXI4-Lite slave in the NW corner with their pins
   * - middle band
     - between the macro rows, west edge to the inner corner
     - lane registers at the west pins, request crossbar near the middle of the bank rows, response crossbar
       running east around the inner corner
   * - south row
     - south edge, west of the RC region
     - banks 2 and 3, arranged as banks 0 and 1 but half a bank further east, so bank 3 reaches under the inner
       corner
   * - SE, west part
     - south of the inner corner
     - cmp pins and their AO registers on the notch edge next to the inner corner; address generators, output
       queues and dram_tr pins toward the south edge, east of bank 3; the clamps on the RC region's west edge
   * - SE, east part
     - under the notch
     - RC region (page buffers facing the engine) up to the notch edge; below it an AO strip about 10 um tall with
       the write-data clamps, the DRAM port adapter and the dram_mr, dram_rd, dram_wd and dram_wack pins

Sizes and margins, with 2 um halos (estimate until the first floorplan):

- Middle band. The macro rows stand flush with the north and south core edges, so the band is H - 2 x 84 = 28.6 um,
  and 24.6 um between the halos: 91 rows of 0.27 um. Its horizontal tracks are 512 on M4 and 384 on M6, and M6 also
  runs over the macros, whose obstructions stop at M4 (1,312 tracks over each 84 um row). The response path is about
  4 x 150 = 600 wires and the request path about 4 x 60 = 240, so they fit with M6 over the macros as reserve. The
  first floorplan reports the band height and its tracks.
- Bank rows. A bank is 2 x 16.74 + 30 = 63.5 um wide. In the north row two banks take 127 um of the 166 um arm,
  leaving 39 um for the gap between them and the register file and AXI slave corner. The south row starts half a
  bank further east and ends at about x = 199 um, which leaves 53 um up to the RC region for the dram_tr pins.
- SE column. The RC region needs 84 um of page buffer plus two halos, 88 um, and the AO strip 10 um: 98 um against
  H / 2 = 98.3 um. This is the tightest margin of the floorplan. If synthesis comes in under the estimate, H stays
  at about 197 um and utilization falls below 53%, because both the west half (2 x 84 + band) and the SE column
  (84 + halos + strip) set the same height. If it comes in over, the band and the strip grow.
- RC region width. Two page buffers facing the engine across a channel of about 40 um are about 75 um wide, so the
  SE west part keeps about 70 um for the address generators and output queues.

Pins. Pins on a horizontal edge use M5 and M7, those on a vertical edge M4 and M6 (pitches 48 and 64 nm).

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - stretch used
     - tracks there (two layers)
     - share
   * - west (req, clocks, resets, rc_isolate, scan)
     - 271
     - 196.6 um, req in the band
     - 7,170
     - 4%
   * - south, dram_tr
     - 232
     - about 50 um, east of bank 3
     - 1,820
     - 13%
   * - south, dram_mr, dram_rd, dram_wd, dram_wack
     - 586
     - about 75 um, under the RC region
     - 2,730
     - 21%
   * - notch inner edges (cmp)
     - 87
     - about 20 um by the inner corner
     - 730
     - 12%
   * - north (axi, irq)
     - 115
     - about 30 um, NW corner
     - 1,090
     - 11%

That is 1,291 signal pins, 818 of them on the south edge. Every port register is an AO flop next to its pin, and
the clock tree keeps the port registers within 30 ps of their mean arrival.

Macros are placed N or FN only, on the site grid, with halos that keep each bank channel free of other logic. In y
each SRAM stands on the M4 tracks, up to 24 nm off a row, because the router reaches its 24 nm pins only on a
track.

The south row is offset from the north row by half a bank. With the rows aligned, two bank channels opened into the
middle band face to face, the logic of a north and a south bank met at each mouth, and the router's estimate
asked for up to 147% of what detailed routing can fill there. With the offset, 30 um channels and
routability-driven placement at a density of 0.50, the block routes at 53% (runs/route-congestion.rst).
The request path runs west to east along the middle band, the banks sit above and below it, and the response path
wraps the inner corner to the address generators and the south edge. The size registers at the notch pins feed the
crossbar about 100 um away.

Power grid and bumps
--------------------

M1 rails, M2 to M7 straps as the tracks allow, and M8 and M9 as a dense mesh for power only; signals use M1 to M7.
The RC region has its own VDD_RC straps on every grid layer, and its VSS joins the AO VSS on M8 and M9.

Bumps lie on a 50 um grid with the first site 25 um in from the die's lower-left corner. The die of
334.584 x 223.020 um holds 7 x 4 = 28 sites (x = 25 to 325, y = 25 to 175). The notch removes the eight sites at
x = 175 to 325 and y = 125, 175, leaving 20. The four sites over the RC region (x = 275, 325, y = 25, 75) are two
VDD_RC and two VSS. The other 16 are VDD and VSS in a checkerboard, so VDD has 8 bumps, VDD_RC 2 and VSS 10. The map
is in *Integration notes*, section Supplies and bumps. Sign-off feeds each rail at its bump sites only, as 16 um
squares on the M9 straps, with 15 feed points a site (20 where a pad covers four straps).

Peak power
~~~~~~~~~~

VDD peaks with all four lanes hitting while misses fill, and VDD_RC with the engine streaming a page write at one
beat a cycle. The workload's peak window holds both at once. We estimated 60 mW on VDD (8 SRAMs at 3 mW and the
logic) and 16 mW on VDD_RC (2 SRAMs at 3 mW and the engine). In run signoff-02 (final database of run eco-02, commit
ef10409, typical corner) the window draws 120.7 mW on VDD and 20.7 mW on VDD_RC.

The split below is taken from sign-off's instance report of that run, with 3 mW added to each SRAM as sign-off does
(``make power-split``, scripts/power_split.py, run on the files of signoff-02). A flop's internal power includes the
power of its clock pin, and the report does not separate the two, so that row is an upper bound of the flops'
clock power. Logic that synthesis or layout named freely counts with the unit that most of its loads belong to. The
strip is the always-on strip under the RC region, the cells with their origin at x >= 254.2 um and y < 11.07 um.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - part
     - VDD (mW)
     - of which in the strip
     - VDD_RC (mW)
   * - SRAMs (Liberty 3.1 to 3.3 mW each, plus 3 mW)
     - 49.4
     - 0
     - 12.5
   * - clock buffers and inverters
     - 22.7
     - 0.73
     - 3.3
   * - clock gates
     - 2.7
     - 0.12
     - 0.6
   * - flops, internal power
     - 22.1
     - 0.68
     - 2.4
   * - lanes (lane logic and address generators)
     - 4.7
     - 0
     -
   * - banks (bank logic, MSHRs and request crossbar)
     - 15.3
     - 0.05
     -
   * - DRAM port adapter
     - 1.4
     - 0.67
     -
   * - the rest (recompaction control, clamps, register file, AXI4-Lite slave, synchronizers)
     - 2.5
     - 0.10
     -
   * - aligner
     -
     -
     - 1.6
   * - rest of the engine
     -
     -
     - 0.4
   * - total
     - 120.7
     - 2.4
     - 20.7
   * - current at 0.7 V
     - 172.4 mA
     - 3.4 mA
     - 29.5 mA

The SRAMs draw twice the estimate, because their Liberty view already gives each about 3.2 mW in the window,
nearly all of it internal power, and sign-off adds the 3 mW of the estimate on top. Of the remaining 71.3 mW on
VDD, the clock network (tree, gates and the flops' internal power) takes 47.6 mW and the logic 23.7 mW. VDD_RC
follows the same pattern: 12.5 mW of SRAM, 6.3 mW of clock and 1.9 mW of engine logic. VSS carries both rails,
201.9 mA.

Resistance budget
~~~~~~~~~~~~~~~~~

The limit is 3% at 1.25 times the peak, and static drop is linear in current, so it is 2.4% (16.8 mV) at the peak
on each rail. Divided by the rail's peak current, that gives the effective resistance that the grid may have from
the rail's bumps, all together, to its worst cell. With the current shared evenly between the bumps, it also gives
the resistance from one bump to the farthest cell that it feeds, over the 50 um pitch.

.. list-table::
   :header-rows: 1
   :widths: 12 16 10 14 16 16 16

   * - rail
     - peak current
     - bumps
     - per bump
     - from all bumps
     - from one bump
     - present (signoff-02)
   * - VDD
     - 172.4 mA
     - 8
     - 21.5 mA
     - 97 mohm
     - 0.78 ohm
     - 153 mohm (26.3 mV)
   * - VDD_RC
     - 29.5 mA
     - 2
     - 14.8 mA
     - 569 mohm
     - 1.14 ohm
     - 254 mohm (7.5 mV)
   * - VSS
     - 201.9 mA
     - 10
     - 20.2 mA
     - 83 mohm
     - 0.83 ohm
     - 52 mohm (10.5 mV)

The first estimate allowed about 0.2 ohm on VDD, and the measured peak halves that. Away from the strip VDD drops at
most 11.4 mV, 66 mohm over the rail's current, so the mesh over the rest of the die meets the budget. VDD_RC and VSS
meet it with room.

The always-on strip. The strip draws only 3.4 mA, but in signoff-02 its VDD came sideways along the strip from the
VDD bump at (225, 25) um, because the sites over the RC region are VDD_RC and VSS. The drop was 12.3 mV at the
strip's west end (x = 254.2 um) and rose along it to 26.3 mV at (312.8, 4.1) um, so the strip's own current saw
13.9 mV / 3.4 mA = 4.1 ohm. Only one 1.6 um M8 strap ran the strip's length (the second one, at y = 9.88 um, stopped
at x = 251.7 um where the always-on grid keeps clear of the region), beside two 0.288 um M6 straps: about 0.18 ohm/um,
or 6 ohm over the strip for a load spread evenly (r L / 2), of the order of the 4.1 ohm read. With 12.3 mV at its
west end, the strip could add 4.5 mV, so its feed could have 1.3 ohm.

The grid now gives the strip feeds along its length. Every other M8 line over the RC region and every other M9 line
clear of its bump pads are VDD, joined to the always-on mesh at the region's west edge and to the strip at
x = 264.7, 290.7, 301.1 and 311.5 um, so no part of the strip is more than 26 um from a feed. VDD_RC keeps the
other M8 lines, the M9 lines under its pads and every strap below M8 (runs/ir-drop.rst). On the database of eco-02
with this grid, sign-off read 13.2 mV (1.88%) on VDD and 10.2 mV (1.46%) on VDD_RC (run grid-1).

Budgets
-------

Timing at SS, 0.63 V, 100 C, with 5% derate and 27 ps setup uncertainty; gate delays are hand estimates.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - path
     - content
     - total of 909 ps
   * - X
     - clock to Q 50, bank decode and round-robin grant 100, set-index select 50, about 120 um of wire to the
       far bank 120, SRAM setup 55, early SRAM clock 60, uncertainty 27
     - about 480
   * - B2 (tag compare)
     - SRAM access 218 x 1.1 = 240 less the 60 ps early clock, wire 20, 24-bit compare 125, hit-way select with
       its fan-out to 128 bits 105, bypass select 30, setup 30, uncertainty 27, derate 17
     - about 535
   * - B3 and R
     - MSHR page match (34 bits x MSHR_ENTRIES + 2) and the 64-bit popcount of the overflow rule in parallel,
       about 300, decision 50; in parallel the 4:1 response select and 150 to 250 um around the inner corner
     - about 400
   * - A
     - clock to Q 50, masked 64-bit popcount 300, base add 120, line select 30, status select 30, queue write 50,
       setup 30, uncertainty 27
     - about 640
   * - reqN_ready
     - clock to Q 50, grant 100, ready gate 30, about 70 um to the west pin 70, output buffer 30; budget
       909 - 360 - 27
     - about 280 of 522
   * - cmp_wsize_ready
     - as reqN_ready with about 100 um to the notch pins; budget 909 - 320 - 27
     - about 310 of 562

The tag compare is the risk named in the requirements: it must finish in the SRAM read cycle, and it does so with
about 370 ps to spare once the early SRAM clock is built. Without the early clock it keeps about 310 ps, and the
SRAM input hold then needs delay cells.

Hit latency. 4 cycles uncontended, 8 at most, with three arbitration waits and one forced SRAM write in the five
cycles (see Hit pipeline). The bench asserts the bound on every hit, contended or not.

Power and IR drop. The peak power of each rail and the grid's resistance budget are derived under Power grid and
bumps. Sign-off judges the drop over the workload's peak window, in which both rails are at their peak together.

Vt mix. At most 35% of cells may be SLVT, counted by our own script on the routed netlist. Synthesis holds SLVT
well below that, aiming at 20%, so that repair in layout has room.

Cells. The first estimate was about 50,000 cells, with the ceiling of 100,000 in the limits. Synthesis of the
frozen RTL (commit 372b272) at MSHR_ENTRIES = 4 gives 78,441 cells, the ten SRAMs included, and 24,269 registers
(run synth-03), so about 78,000 is the estimate from here on. Layout adds the clock tree, repair, hold and port
buffers, up to 112,347 cells in the final netlist of run eco-02. The four MSHRs take about a tenth of the
synthesized cells, and each entry added to every bank's MSHR costs about 1,700 cells (run synth-02).

Registers keep their unit's path in the flat netlist and are counted by name. Every other cell counts with the unit
that most of its loads belong to, and the engine, which synthesis keeps as a module of its own, holds exactly the
10,016 cells that synthesis reports for it (``make cell-count``, scripts/cell_count.py). The first synthesis (commit
1529cce) was synthesized again with the present scripts for the comparison.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 18 18

   * - unit
     - cells
     - registers
     - registers at 1529cce
     - added
   * - lanes (4)
     - 872
     - 332
     - 320
     - 12
   * - address generators (4)
     - 11,430
     - 3,736
     - 3,076
     - 660
   * - request crossbar
     - 210
     - 64
     - 8
     - 56
   * - banks outside their MSHRs (4, with the 8 way SRAMs)
     - 30,425
     - 9,104
     - 5,656
     - 3,448
   * - MSHRs (4)
     - 8,274
     - 2,652
     - 2,416
     - 236
   * - DRAM port adapter
     - 4,487
     - 1,509
     - 1,444
     - 65
   * - recompaction control
     - 8,341
     - 2,151
     - 1,163
     - 988
   * - clamps
     - 265
     - 0
     - 0
     - 0
   * - register file
     - 3,751
     - 1,637
     - 1,445
     - 192
   * - AXI4-Lite slave
     - 337
     - 115
     - 115
     - 0
   * - reset and isolate synchronizers, RC clock gate
     - 17
     - 8
     - 8
     - 0
   * - aligner (RC)
     - 9,454
     - 2,839
     - 1,947
     - 892
   * - rest of the engine (RC, with the 2 page-buffer SRAMs)
     - 562
     - 122
     - 617
     - -495
   * - scan-out ties
     - 16
     - 0
     - 0
     - 0
   * - total
     - 78,441
     - 24,269
     - 18,215
     - 6,054

The response crossbar has no registers of its own, and its selects count with the address generators that they
feed.

Of the 6,054 added registers, the timing fixes of the lanes and DRAM port (b8fb179), of the banks, MSHRs and
request crossbar (38e4581) and of recompaction and the register file (e48a438), with the banks' own copies of the
commit and invalidate pages (372b272), added 5,404. Functional fixes added 650, nearly all for the four-entry
refusal intake of recompaction control (962580b). Most went to the banks (3,448): the registered SRAM words of
both ways at B3 (1,024 bits, in place of a 512-bit registered entry), copies of the page, tag, index and size for
the compares that moved to B2, the overflow rule's popcount and above-index check split across B2 and B3 (688),
and the fill queue. The address generators gained the registered bitmap and below-index mask (512) and the late
part of the entry (224), and the aligner the output entry that left the rest of the engine (512) and its walk
registers. The commit-by-commit figures are in the run record of synth-03.

Spare cells
-----------

Release 1.2 adds spare cells to the final database of release 1.1 and nothing else. Function, ports, pins,
budgets, clocks, modes, reset lengths and power intent are those of 1.1, the ID stays 0x50540002, the final netlist
must prove equal to 1.1's patched synthesis, and the LEF must equal that of 1.1. Releases 1.0 and 1.1 hold no
spares, so any logic change after them needs new base masks. With the spares, a later change can be made in M1 to
M7 and their vias alone, by rewiring spare cells. That is their only function.

Clusters
~~~~~~~~

The spares stand in clusters of 18 cells. Each cluster holds the cells below, in this order.

.. list-table::
   :header-rows: 1
   :widths: 10 36 8 46

   * - type
     - cells
     - count
     - why
   * - flop
     - SDFHx1_ASAP7_75t_L
     - 2
     - new state; it is the scan flop of 24,247 of the 24,271 registers, so a new register times and shifts like
       its neighbours
   * - inv
     - INVx2_ASAP7_75t_L, INVx2_ASAP7_75t_SL
     - 1 + 1
     - polarity, and a constant 1 from the tie-low net
   * - nand2
     - NAND2xp5_ASAP7_75t_L, NAND2xp5_ASAP7_75t_SL
     - 2 + 1
     - address decode and enables, the commonest gates of a small control change
   * - nor2
     - NOR2xp33_ASAP7_75t_L, NOR2xp33_ASAP7_75t_SL
     - 2 + 1
     - decode and set terms; the second LVT copy because the trial of release 1.3 ran out of NOR2 first
       (run trial13-01)
   * - and2
     - AND2x2_ASAP7_75t_L
     - 1
     - enables, and the clamp function, since every clamp is an AND2
   * - aoi22
     - AOI22xp5_ASAP7_75t_L
     - 1
     - a read-data select bit, or the set and clear terms of a status bit
   * - oai22
     - OAI22xp5_ASAP7_75t_L
     - 1
     - the same in the other polarity
   * - xnor2
     - XNOR2xp5_ASAP7_75t_L
     - 1
     - compare and parity
   * - buf
     - BUFx4f_ASAP7_75t_L, BUFx4f_ASAP7_75t_SL
     - 1 + 1
     - drive 4 for a long wire to a cluster further away
   * - delay
     - HB4xp67_ASAP7_75t_L
     - 1
     - hold: about 29 ps at FF (the kit's Liberty, smallest load), where a new path from clk_axi registers
       reaches a clk_core register whose leaf arrives later; the trial of release 1.3 missed hold by up to
       114 ps there with no delay cell in the mix (run trial13-01)
   * - tie
     - TIELOx1_ASAP7_75t_L
     - 1
     - the cluster's tie-low net

The threshold voltages follow from release 1.1's change. Its worst path (write_strobe[0] to irq_status[3], -109 ps
after routing) closed only with three buffers and five cells moved to SLVT or LVT. A metal-only fix can neither
resize a cell nor change its threshold voltage. On RVT spares that path would stay near -109 ps and on LVT spares
it would reach about -30 ps (hand estimate), and the wire to a cluster 25 um away adds another 25 to 30 ps. The
gates are therefore LVT, and the inverter, NAND2, NOR2 and buffer also come as SLVT copies. These four cells of
every cluster count in the SLVT share.

Every spare input, a flop's D, SI and SE included, is on the cluster's tie-low net, and every output is open. A
cluster is 7.29 um of row (1.97 um2), from the cell widths in the kit's LEF. The first mix of run eco2-01 had 16
cells (one LVT NOR2 and no delay cell); the trial of release 1.3 on it changed the mix as the table says.

Placement and reach
~~~~~~~~~~~~~~~~~~~

Every standard-cell register must lie within 25 um (Manhattan) of a cluster of its own power domain. Clusters are
placed as follows:

- On a square grid of 25 um over the rows that hold logic. A point is kept only where a register of its domain is
  within 23 um, which leaves 2 um for legalization to spread the cluster, and a point that falls on a macro moves
  to the nearest legal place within half a pitch.
- On a grid of 12.5 um around the control registers of the register file (u_ctrl.u_regs), the AXI slave
  (u_ctrl.u_axi) and recompaction control (u_ctrl.u_rc_ctrl), where later fixes are likeliest. Points of this grid
  are added one at a time, each the one that brings most such registers within 12.5 um of a cluster, until every
  one has a cluster that near. A register that belongs to a vector of 64 bits or more is storage (the retry log,
  the free-frame and release entries, the counters, the intake and queue pages) and keeps the plain pitch, since a
  fix changes the control around it and not the storage.
- Along the clamp column on the RC region's west edge and in the always-on strip under the region, one always-on
  cluster every 25 um, because a clamp fix needs always-on gates next to the clamps.
- Where a register is still out of reach, a cluster of its own.

No cluster is placed in the notch, in a macro halo or within 3 um of a core edge, where the pins and port buffers
need the rows. Grid points also keep 3 um clear of a halo, and only a cluster added for a register out of reach
may come closer. The cells go into free sites with every cell of 1.1 locked, so no cell of 1.1 moves.

A cluster stands side by side in one free stretch of row, or in two or three stacked stretches of half or a
third of its width, because its tie net then runs along the rows over its own cells. Cells legalized one by one
into the scattered free sites of the routed block spread a cluster over up to 14 rows, and the router then moved
up to 240 other nets around one cluster (experiments of run eco2-02). A stretch qualifies where at least one of
the row's six M2 tracks carries no other net along its whole length. Each cluster takes the nearest such
stretch within 6 um of its point, a row more counting as 1 um further; one with none so near may take one up to
20 um away, if every register that no other cluster reaches within 24 um, and every control register of the
halved pitch that no other cluster reaches within 12.5 um, stays so. A cluster with no stretch is legalized into
the free sites around its point. Legalization may still shift a cell of a stretch by a site or a row, where the
router's wires leave its pins no way in.
RC clusters are placed in the region's rows and join the region's group when they are created, before
legalization, so that legalization keeps them inside the fence. After legalization every RC spare is checked
inside the fence and every always-on spare outside it.

Count. A square grid of pitch p reaches every point within p (Manhattan), because the far corner of a grid square
is p / 2 + p / 2 from its centre. The always-on part of the L, less the eight bank macros with their halos
(12,870 um2) and the RC region (8,018 um2), is 34,177 um2 of the 55,064.4 um2 L-shaped core, which alone would take
55 points at 25 um. The narrow places take more, because each needs a column of its own: the bank channels (27.8 um
between halos), the 17.5 um gaps between banks and the 8.8 um row ends beside the macros. The halved pitch serves
1,397 control registers. Those of recompaction control spread over most of the west arm, because its refusal intake
and lock table sit beside the four banks, and those of the register file and the AXI slave sit in the NW corner.
The insertion's plan on 1.1's database (run eco2-01) counts:

.. list-table::
   :header-rows: 1
   :widths: 40 45 15

   * - part
     - basis
     - clusters
   * - always-on grid
     - 25 um points with an always-on register within 23 um
     - 81
   * - RC grid
     - the same inside the region, around the two page buffers
     - 12
   * - halved pitch
     - 12.5 um points for the control registers not yet within 12.5 um of a cluster
     - 33
   * - registers left out of reach
     - at the channel edges, the row ends beside the macros and the 8.8 um strip west of bank 0, always-on and RC
     - 16 + 5
   * - clamp column and strip
     - 100 um and 79 um, one cluster every 25 um
     - 4 + 3
   * - total
     -
     - 154

That is 2,772 cells (2,618 spares and 154 ties), 2.4% of the final cells of 1.2 (114,292 in 1.1 and the spares),
and 303 um2 (1.968 um2 a cluster), 0.55% of the L-shaped core, so the utilization of the final layout rises from
58.44% to about 59.0%. The 616 SLVT spares count in the SLVT share. The plan's first estimate was 100 to 130
clusters and about 1,500 cells; the macros, their channels and the strip west of bank 0 need the 21 clusters for
registers out of reach, and the control registers of recompaction control spread over the west arm, beside the
four banks. In run eco2-02, 128 clusters found a stretch (77 in one row, 42 in two, 9 in three; 45 of them further
than 6 um) and 26 were legalized around their point. After legalization every register lies within 24.0 um of a
cluster of its domain, and no spare of a legalized cluster moved more than 5.9 um from its cluster's centre. Eight
control registers of the halved pitch lie between 12.5 and 13.0 um from a cluster, where legalization moved a
cluster's centre away from its point.

Clock leaves
~~~~~~~~~~~~

Each spare flop's clock pin joins an existing leaf net of the clock tree, so a flop that a fix uses already has a
balanced clock, and no tree cell is added or moved. The leaf is chosen as follows:

- It belongs to the cluster's own domain and to the clock that most registers around the cluster use: clk_core in
  most of the block, clk_axi beside the AXI slave, and the region's gated leaves in the RC region. An always-on
  cluster never takes a VDD_RC leaf, although the engine's leaves run 1 to 3 um from the clamp column.
- It drives no port register and none of the 200 worst hold endpoints at the fast corner.
- Among the remaining leaves with a sink within 4 um of the cluster's two flops, it is the least loaded one; where
  none is that near, the reach doubles until one is. In the always-on domain an ungated leaf is taken first. Both
  flops of a cluster join the same leaf. The reach is short because the new branch runs down from the leaf's upper
  layers: at 15 um the branches came to 1,880 um (median 10.8 um) and moved about 1,100 other nets (run eco2-02).

The port budgets count from the mean clock arrival at the port registers, which the tree keeps within 30 ps of that
mean (28.4 ps in 1.1, in sign-off's reading; see Port-register window). Two more clock pins and 5 to 10 um of wire on the leaf of the worst port register
(u_req_xbar.ahead[1]) would add about 1 to 3 ps, and sign-off's own bar (45.5 ps) would not show the window
breaking. Our clock report (scripts/clock_report.tcl) therefore measures the window and the arrivals before and
after the insertion. A fix whose register must sit behind a clock gate moves that flop's clock pin to the gate's
leaf in metal.

Scan of the spares
~~~~~~~~~~~~~~~~~~

Spare flops stay outside the 16 chains. Their D, SI and SE are tied low, so each loads 0 at every edge, in shift
as well, and holds nothing that a test could observe. The chain check therefore leaves out every cell named in the
spare list, both from chain membership and from its test that every scan flop's SE comes from scan_en, which the
tied SE pins would fail. It goes by the list, not by the name: a functional flop whose name looks like a spare's
but which is not in the list must still be on its chain. A fix that uses a spare flop stitches it in metal into a
neighbouring chain of its clock and domain, keeping the chains of that domain within one flop of each other, and
writes the chain list again.

Names and the spare list
~~~~~~~~~~~~~~~~~~~~~~~~

Spares are named spare_<cluster>_<type>_<n>, with the cluster as c001, c002 and so on, the type token of the table
above, and n counting from 1 within the cluster and type in the table's order (spare_c017_nand2_3 is the SLVT
NAND2 of cluster c017). The tie net of a cluster is spare_<cluster>_tielo.

The insertion stage writes the spare list, which is copied into the hand-off views as ptu_spares.txt. Lines that
start with # are comments, and the first one names the script that wrote the list. Every other line holds one cell
in seven fields separated by white space:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - field
     - content
   * - name
     - instance name
   * - cell
     - library cell
   * - x_um, y_um
     - lower-left origin of the cell in um
   * - domain
     - VDD or VDD_RC
   * - clock_leaf
     - the net on the CLK pin of a flop, - for every other cell
   * - cluster
     - c001, c002, ...

Insertion
~~~~~~~~~

The insertion is a stage on 1.1's final database, saved after each step, as 1.1's change was. Fill is taken out,
the clusters and their tie cells are placed with every cell of 1.1 locked, and the tie nets and the branches of
the clock leaves that the spare flops join are routed on the routed database: the router keeps every existing
wire and moves one only where a new wire cannot pass otherwise. 1.1's held routing, with every other net as fixed
shapes, did not close here: the router found spare pins walled in and more nets than tracks at the clusters, and
stopped (run eco2-01). The nets whose wires differ from 1.1's final DEF are listed by kind, and sign-off's goal
bounds their number. Slew and load are checked on the touched nets, and 1.0's finish stage adds fill and writes
the GDS. Releases 1.0 and 1.1 still rebuild byte for byte.

A metal-only change
~~~~~~~~~~~~~~~~~~~

A later logic change uses the spares in these steps:

#. Synthesize the changed RTL with 1.1's settings and find the registers whose logic differs, by simulating the
   cones of both syntheses on the same random values, as for release 1.1.
#. Write the change by hand in the cell types of the clusters, on the nets of 1.2's final netlist (run
   trial13-03: 64 gates where the netlist difference rebuilt whole cones in 140): a new term goes onto an old
   cone at the pin that reads the changed register, or into the inputs of the old cone's last gate where the old
   path has no slack left; a path from a clk_axi register takes delay spares for hold. Prove the patched netlist
   equal to the new RTL, with the new RTL's own synthesis as the checker's guide, before mapping it.
#. Map each gate onto a spare of its type by wire: the gates of one path come from neighbouring clusters, new nets
   driven by weak spares are kept short, an existing net is read from the nearest point of its buffer tree, the
   SLVT copies go on the paths with the least slack, and a constant 1 is a spare inverter on its tie-low net.
#. Give each new register a spare flop beside its logic. The flop keeps its leaf if the register is ungated, and
   otherwise its clock pin moves to the clock gate's leaf. Stitch it into one of the shortest chains of its clock
   and domain, one new flop a chain, through a buffer spare beside the flop where the chain runs far, and write the
   chain list again.
#. Cut the tie wires of every spare pin used and route the new connections on M1 to M7 and their vias, with every
   other net held as fixed shapes where that closes, and otherwise on the routed database as the insertion did.
   Keep new wires off the tracks beside clock wires, whose coupling moves every register below them.
#. Time the result at SS and FF in every mode in the flow's own analysis, prove the routed netlist equal to the new
   RTL, then sign it off with a frozen table that starts at 1.2's DEF and keeps every cell where it is, so that no
   cell is added, removed, moved or resized.
#. Write the spare list again without the cells used.

The flow and the power-down check recognize clamps by instance name, so a change that uses a spare as a clamp must
widen those rules first.

Release 1.3
~~~~~~~~~~~

Release 1.3 adds LOST_BANKS (*Interface of the page-translation unit*, section Registers) as a metal-only change on
1.2's final database. The chip keeps 1.2's base masks: every cell, fill included, stays where 1.2 placed it with the
same master, and only M1 to M7 and the vias between them (V1 to V6) change. The power layers above M7 (V7, M8, V8, M9), the pins,
the outline and the abstract are 1.2's, so 1.3's LEF equals 1.0's.

The change is eco/eco3/hand_patch.tcl on 1.2's final netlist: 7 flops, 65 gates, 14 delay cells and 8 buffers. It
takes 122 of the 2,772 spares (94 for the patch and 28 on the new flops' scan links) and leaves 2,650 in the spare
list. The steps are those of the procedure above, in eco/eco3.mk, each saving its database:

- ``eco3-equiv-patch`` proves the patch, applied to 1.2's final netlist as logic, equal to 1.3's RTL.
- ``eco3-map`` maps it onto spares by wire, cuts the tie wires of the used pins and stitches the new flops.
- ``eco3-route`` routes the 188 rewired nets with every other net held as fixed shapes and takes their wires into
  the database. After a round, the nets near the router's markers are routed again with them, and a stretch of new
  wire that runs 5 um or more on the track beside a clock wire is blocked for the next round, because its coupling
  moves every register below that clock net (20 um beside the clk_core trunk clknet_2_1_0 made a quarter of the
  tree 1.1 ps later at FF). It closed in two rounds with 226 nets and 0 markers, and no other net moved. Held
  routing had stopped with 2,927 markers on the trial's nets (run trial13-02); where it does not close, the stage
  routes on the routed database instead and says so.
- ``eco3-layout`` checks the routed database and writes DEF and netlist, and ``eco3-gds`` the GDS.
- ``eco3-equiv-layout`` proves the routed netlist equal to 1.3's RTL.

Three rules shape the patch and the mapping beyond the procedure:

- The crossing window of the integration notes stands, so every clk_axi-to-clk_core path keeps 22 ps of hold slack
  at FF, TT and SS and 27 ps of setup slack at SS, and every clk_core-to-clk_axi path 27 ps of hold and 22 ps of
  setup. The write strobe has no buffer branch off 1.1's path from write_strobe[0] to irq_status[3], so the
  strobe tap loads that path (15.5 ps of setup left in the trial). An SLVT copy of the path's last inverter drives
  irq_status[3] instead, and the old inverter's input moves to a cluster's tie-low net. Each LOST_BANKS bit takes
  two delay spares on its write_data input for hold. ``make eco3-crossing`` measures the window on the final
  database in make signoff and fails below these figures.
- The new flops keep the ungated clk_core leaves that 1.2 gave their spares, so no clock pin moves and the frozen
  table lists no exception.
- Each new flop joins one of the shortest clk_core chains (1,630 flops), at most one a chain, between the two
  members whose link it lengthens least, so that the chains end at 1,630 and 1,631 flops. A delay spare beside the
  link's driver starts its scan input, a buffer spare beside the flop drives a scan output link longer than 15 um,
  and both links take a buffer spare every 60 um, so that no register's own net carries the long wire.
- Wires stay under sign-off's slew limit of 0.32 ns. Each event net that the LOST_BANKS gates read is taken
  through a buffer spare at its driver and a second on the way, since the event flops drove 190 to 214 um more
  and broke the limit (run signoff-09).

Port-register window
~~~~~~~~~~~~~~~~~~~~

The 30 ps window of Floorplan and Clock leaves is the spread that sign-off's clocks check reads: each port register's
clock arrival against the registers' mean arrival at SS, from sign-off's own extraction of the final layout. That is
the reading the window is written for, because sign-off also counts the port budgets from that mean with the same
parasitics, so the budget that a neighbour sees moves with it. Sign-off counts the scan chains' last registers
(paths to scan_out) among the port registers: 1,739 of clk_core on 1.4 in mode func.

The tree stage raises the buffers above a late port register one size, but it stops at a clock gate, and the
block's gated branches (an x1 clock gate behind a leaf buffer, with an x12 buffer after the gate) come out late.
The layout's ECO stage therefore times the routed database on the flow's extracted wires at the slow corner, and
takes one buffer stage out of every branch that holds a port register more than 25 ps late:

- a gated branch whose gate drives one buffer loses that buffer, and the gate, swapped to ICGx8DC, drives the
  registers itself, so no trunk net gains load;
- a branch without a gate is lifted: its leaf buffer takes its clock from the net above its driver.

The stage counts as port registers those on a path from or to any port but the clocks and the two inputs that mode
func holds constant (scan_en, test_mode): 1,741 of clk_core on 1.4. No change is made that would bring a branch
more than 25 ps early, and the stage stops if a port register stays more than 30 ps from the mean in its reading.
On 1.4's layouts the flow's extraction put each port register's offset within 3.0 ps of sign-off's, which the 25 ps
aim leaves room for. Gates are not lifted, since a lift loads the net above and every other branch below that net
comes later. On release 1.4's layout no late branch has a gate that drives one buffer, and the stage lifts nine leaf
buffers, seven of them onto one net; the README (Targets and results) gives sign-off's reading.

Release 1.4
-----------

Release 1.4 is a new layout of the whole block, made by the flow from RTL that holds the registers of 1.1 and 1.3
and the mends of this release (sections Misses, Locks and software changes, DRAM port adapter and Resets). The mends reach
the lanes, the banks, the register file and recompaction control, far beyond what 1.2's spares can build, so every
mask changes. The floorplan places each pin where the committed abstract (views/ptu.lef) has it, so the chip's slot,
pins and routes to them stay as they were. The flow inserts no spare cells, so 1.4 has none. The scripts of the
earlier ECOs and metal-only changes stay under eco/ and run at commit 666e094.

Protocol models
---------------

The message protocol and the bank pipeline were model-checked before the RTL of the bank, the MSHR and recompaction
control was written (*Protocol models*, sections "Message model" and "Pipeline model", give sizes, run times and what
each model leaves out). Their findings are part of this specification:

- Two requests of one line on two lanes can meet an exception update, so the interface adds two rules on the
  neighbours: the transaction layer keeps a write of a line apart from other requests of that line on other lanes,
  and the DRAM controller performs accesses to the same bytes in acceptance order.
- The PAGE_LOCK response waits for the lanes to drain, as the engine lock does, so that no queued translation reaches
  a frame that software frees.
- A software lock aborts the page's recompaction job unless its commit was accepted, and no job of a software-locked
  page is dispatched.
- A fill and an exception update could reach the SRAM write queue at one edge. In the RTL a fill waits in the bank's
  one-entry fill buffer and enters the queue only in a cycle in which B3 holds no write, commit or invalidation and
  the queue has room, so one edge never enqueues two words (a directed unit test shows this, and a copy without the
  guard loses the update).

The models' writer also settled these points, which the RTL follows:

- The fill hold behind an unacknowledged write-through delays the fill read, not the install.
- A commit updates every live MSHR entry of the page, one that is replaying included.
- An aborted job keeps its frame for the restart.
- Everything the DRAM controller accepted before a core reset comes back before the next reset ends, and a core reset
  loses writes in flight.
- A pending update retires at the edge of its SRAM write, and a replay reads its entry from the MSHR at B3.
- An MSHR entry retires when all its targets are granted, its fill is in the SRAM and no lookup of its page is in B2
  or B3.
- A fill goes to the way that holds its tag, else the way that a queued SRAM write of the page names, else the
  not-recently-used way.

Risks
-----

Fill starvation under a write stream, found by a directed unit test. A loaded fill enters the SRAM write queue only in
a cycle in which B3 holds no write, and under a stream of writes to one bank B3 holds one in every cycle. Because the
DRAM port's read FIFO is head-of-line, a second fill of that bank at its head then held up the other banks' fills and
the engine's page reads for as long as the stream lasted (800 writes delayed an install by 774 cycles). A fill that
has waited four cycles in the fill buffer now asks for a forced bank cycle, within the once-in-five budget, and
installs when the empty slot of that cycle reaches B3 two cycles later. In the same test the fill installs 6 cycles
after it was loaded and the largest hit latency stays at 8. The install can still miss the empty slot if the write
queue is full or a probe is in B2 or B3 at that edge, and it then asks again within the next five cycles. Only
exception updates and probes refill the queue, and updates are limited by the two write-through slots, so we expect a
second attempt to be rare, but we have not proved a bound on the number of attempts.

- Static IR on VDD at 2.4%, with each rail's bumps about 70 um apart and the notch taking eight sites.
- Routing at the inner corner, where both crossbars turn, and at the RC region's south edge, where 512 data wires
  meet their clamps.
- The SE column, with under 1 um of margin in height at the estimated size.
- Hold on the SRAM inputs if the early SRAM clock is not built.
