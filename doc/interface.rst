Interface of the page-translation unit
======================================

The page-translation unit (PTU) turns line requests from the transaction layer into DRAM addresses for one DDR5
channel. Four request lanes enter on the west edge, and each lane leaves through its own translation port on the
south edge. The metadata it needs comes from a table in DRAM over a PTU memory port on the south edge, which also
carries the recompaction engine's page traffic. The compressor sends write sizes and line sizes through the notch
edges, and software controls the block over AXI4-Lite on the north edge.

This note gives everything that can be seen at the pins and in the registers. The internal design, floorplan and
budgets are in *Page-translation unit: specification*, and placement and supplies in *Integration notes*.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - use
   * - clk_core
     - 909 ps
     - every port except AXI4-Lite and irq
   * - clk_axi
     - 1818 ps
     - AXI4-Lite and irq; divided by two from clk_core at the source, rising edges aligned
   * - shift
     - 10 ns on both clock pins
     - scan shift (scan_en = 1, test_mode = 1)

The crossing between clk_core and clk_axi is synchronous and timed. Both clocks must run whenever a reset pin is
low, because every register is reset synchronously.

Ports
-----

A budget is the input or output delay taken outside the block, counted from the mean clock arrival at the port
registers. Every port has a register next to its pin, except reqN_ready and cmp_wsize_ready (see Handshakes) and
the clock, reset, isolation, scan and test pins. N is the lane, 0 to 3.

.. list-table::
   :header-rows: 1
   :widths: 24 7 6 9 12 9

   * - port
     - width
     - dir
     - clock
     - edge
     - budget
   * - clk_core, clk_axi
     - 1
     - in
     - (clock)
     - west
     - none
   * - rst_core_n, rst_axi_n
     - 1
     - in
     - async
     - west
     - none
   * - rc_isolate
     - 1
     - in
     - async
     - west
     - none
   * - scan_en, test_mode
     - 1
     - in
     - shift (0 in func)
     - west
     - 3 ns in shift
   * - scan_in, scan_out
     - 16
     - in, out
     - shift
     - west
     - 3 ns in shift
   * - reqN_valid
     - 1
     - in
     - clk_core
     - west
     - 360 ps
   * - reqN_ready
     - 1
     - out
     - clk_core
     - west
     - 360 ps
   * - reqN_addr
     - 46
     - in
     - clk_core
     - west
     - 360 ps
   * - reqN_tag
     - 8
     - in
     - clk_core
     - west
     - 360 ps
   * - reqN_op
     - 2
     - in
     - clk_core
     - west
     - 360 ps
   * - dram_trN_valid
     - 1
     - out
     - clk_core
     - south
     - 455 ps
   * - dram_trN_ready
     - 1
     - in
     - clk_core
     - south
     - 455 ps
   * - dram_trN_addr
     - 40
     - out
     - clk_core
     - south
     - 455 ps
   * - dram_trN_len
     - 4
     - out
     - clk_core
     - south
     - 455 ps
   * - dram_trN_tag
     - 8
     - out
     - clk_core
     - south
     - 455 ps
   * - dram_trN_op, dram_trN_status
     - 2
     - out
     - clk_core
     - south
     - 455 ps
   * - dram_mr_valid, dram_mr_write
     - 1
     - out
     - clk_core
     - south
     - 455 ps
   * - dram_mr_ready
     - 1
     - in
     - clk_core
     - south
     - 455 ps
   * - dram_mr_addr
     - 35 ([39:5])
     - out
     - clk_core
     - south
     - 455 ps
   * - dram_mr_beats
     - 8
     - out
     - clk_core
     - south
     - 455 ps
   * - dram_mr_id
     - 7
     - out
     - clk_core
     - south
     - 455 ps
   * - dram_rd_valid, dram_rd_last
     - 1
     - in
     - clk_core
     - south
     - 455 ps
   * - dram_rd_ready
     - 1
     - out
     - clk_core
     - south
     - 455 ps
   * - dram_rd_id
     - 7
     - in
     - clk_core
     - south
     - 455 ps
   * - dram_rd_data
     - 256
     - in
     - clk_core
     - south
     - 455 ps
   * - dram_wd_valid, dram_wd_last
     - 1
     - out
     - clk_core
     - south
     - 455 ps
   * - dram_wd_ready
     - 1
     - in
     - clk_core
     - south
     - 455 ps
   * - dram_wd_data
     - 256
     - out
     - clk_core
     - south
     - 455 ps
   * - dram_wack_valid
     - 1
     - in
     - clk_core
     - south
     - 455 ps
   * - dram_wack_id
     - 7
     - in
     - clk_core
     - south
     - 455 ps
   * - cmp_wsize_valid
     - 4
     - in
     - clk_core
     - notch
     - 320 ps
   * - cmp_wsize_ready
     - 4
     - out
     - clk_core
     - notch
     - 320 ps
   * - cmp_wsize_bytes
     - 28 (7 a lane)
     - in
     - clk_core
     - notch
     - 320 ps
   * - cmp_rreq_valid
     - 1
     - out
     - clk_core
     - notch
     - 320 ps
   * - cmp_rreq_ready
     - 1
     - in
     - clk_core
     - notch
     - 320 ps
   * - cmp_rreq_page
     - 34
     - out
     - clk_core
     - notch
     - 320 ps
   * - cmp_rsize_valid
     - 1
     - in
     - clk_core
     - notch
     - 320 ps
   * - cmp_rsize_ready
     - 1
     - out
     - clk_core
     - notch
     - 320 ps
   * - cmp_rsize_line, cmp_rsize_bytes
     - 6, 7
     - in
     - clk_core
     - notch
     - 320 ps
   * - axi_awaddr, axi_araddr
     - 16
     - in
     - clk_axi
     - north
     - 820 ps
   * - axi_wdata, axi_rdata
     - 32
     - in, out
     - clk_axi
     - north
     - 820 ps
   * - axi_wstrb
     - 4
     - in
     - clk_axi
     - north
     - 820 ps
   * - axi_bresp, axi_rresp
     - 2
     - out
     - clk_axi
     - north
     - 820 ps
   * - axi_awvalid, axi_wvalid, axi_arvalid, axi_bready, axi_rready
     - 1
     - in
     - clk_axi
     - north
     - 820 ps
   * - axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid
     - 1
     - out
     - clk_axi
     - north
     - 820 ps
   * - irq
     - 1
     - out
     - clk_axi
     - north
     - 820 ps

The cmp pins sit on the notch's inner edges next to the inner corner. Lane N of cmp_wsize uses
valid[N], ready[N] and bytes[7N+6:7N].

Handshakes
----------

Every channel with valid and ready transfers at a rising edge of its clock at which both are high. The PTU holds
each valid output and its payload unchanged until the transfer. It does not rely on its neighbours doing the same,
because none of its ready outputs depends on an input pin in the same cycle.

reqN_ready and cmp_wsize_ready are combinational, the one exception to the port-register rule. A lane has a
single lane register, so a registered ready would have to fall one cycle ahead and lose every other cycle.
Instead the lane is ready when all of these hold:

- it is in service (out of core reset and the reset sweep of the cache is done),
- its output queue has a free slot (credit, below),
- no replay hole is asked for by the cache,
- the lane has no miss still to be answered of a page whose replay has begun,
- the lane register is empty, or its request is granted in this cycle.

cmp_wsize_ready[N] is high when lane N is in service and its size register is empty or its write is granted in
this cycle. Both readies come from registers through the bank arbiters, never from reqN_valid or cmp_wsize_valid.
With the 27 ps setup uncertainty, the path from the clock to reqN_ready has 909 - 360 - 27 = 522 ps, and the path
to cmp_wsize_ready has 909 - 320 - 27 = 562 ps.

A replay hole is a single cycle in which reqN_ready is low so that a miss of that lane can be answered in the slot
that the lane leaves empty. Such cycles come while the lane has misses outstanding.

Once a page's fill is in, its misses are answered from the fill in arrival order. A lane with a miss of that page
still to be answered takes nothing new, so that lanes which keep asking for the page cannot keep its miss entries
alive. With dram_trN_ready high, such a lane accepts no request at the edges from two before the first of the page's
answers is loaded into its port register until, and not including, the edge two before its own last answer of the
page is loaded.

Credit. Each lane owns 12 output slots. A slot is taken when a request is accepted and given back when its
translation transfers on dram_trN, so a lane never holds more than 12 requests that have not left, and a stalled
dram_trN_ready never stalls the cache.

Requests and translations
-------------------------

A request carries a byte address, a tag that is echoed and an op. Op 0 is a read and op 1 a write. Ops 2 and 3 are
answered FAULT. Where a read of the page would get RETRY, an op 2 or 3 gets FAULT or RETRY, and which of the two it
gets is free.

.. list-table::
   :header-rows: 1

   * - field
     - bits
   * - page
     - addr[45:12]
   * - line index
     - addr[11:6]
   * - bank
     - page[1:0]
   * - set
     - page[9:2]
   * - tag in the cache
     - page[33:10]

addr[5:0] is ignored. Every request gets exactly one translation on the dram_tr port of its own lane, with the
request's tag and op.

.. list-table::
   :header-rows: 1

   * - status
     - code
     - meaning
   * - OK
     - 0
     - addr and len give the line's place in DRAM
   * - RETRY
     - 1
     - not translated now; the transaction layer sends the request again later
   * - FAULT
     - 2
     - the page's record is not valid, or op is 2 or 3

For RETRY and FAULT, addr and len are 0. Code 3 is never sent.

Translation
~~~~~~~~~~~

The entry of the page gives base (in 512 B units), code (slot = 8 x (code + 1) bytes) and the exception bitmap.
All sums are modulo 2^40, and len counts 8 B units.

.. list-table::
   :header-rows: 1

   * - line
     - dram_trN_addr
     - dram_trN_len
   * - regular (bitmap[index] = 0)
     - base x 512 + index x slot
     - code + 1
   * - exception (bitmap[index] = 1)
     - base x 512 + 64 x slot + 64 x popcount(bitmap[index-1:0])
     - 8

For index 0 the popcount is 0.

Writes and their sizes
~~~~~~~~~~~~~~~~~~~~~~

Every write carries a compressed size from the compressor: one record on cmp_wsize for each write of lane N, in
that lane's write order. A size is 0 to 64 bytes. The record can come before, with or after its request. The write
joins its record in the lane, and its latency counts from the later of the two transfers. A read uses no record.

The decision for a write, taken in the bank in this order:

#. The line is already an exception, or the size is at most the slot: OK, translated as that line is.
#. The size is above the slot, and popcount(bitmap) < ovf_cap, and bitmap[63:index+1] = 0: the line becomes an
   exception if the bank's update, SRAM-write and write-through queues all have room. The bank sets
   bitmap[index], writes the new entry through to the page's record, and answers OK at the exception address,
   which is base x 512 + 64 x slot + 64 x popcount(old bitmap). Without room the answer is RETRY, the entry is
   unchanged and no recompaction is asked for.
#. Otherwise the overflow rules refuse it: RETRY, and the page is handed to recompaction with this size.

The condition on bitmap[63:index+1] keeps the overflow order of the lines already stored. A page at code 7 has a
64 B slot, so none of its writes is refused.

Latency and order
~~~~~~~~~~~~~~~~~

Edge 0 is the edge at which a request is accepted (for a write, the later of the request and its size record). A
translation decided in the bank without an MSHR entry (a hit, a RETRY or a FAULT for op 2 or 3) is loaded into the
lane's output queue at edge 4 when uncontended and at edge 8 at the latest. It is seen on dram_trN_valid at that
edge when the output queue is empty, so the bound is measured with dram_trN_ready high. A translation that waits in
an MSHR entry has no bound. A request that joins a live MSHR entry of its page, whatever its op, waits for that
entry and has no bound.

The fill read of a miss has a fixed latency when nothing else waits for it. A read that allocates an MSHR entry,
in a bank with no other fill queued and no unacknowledged write-through of its page, is granted at edge 1 and
decided at edge 3, where it goes straight into the bank's fill queue. The bank's request ring takes it at edge 4,
and dram_mr_valid is high with the fill from edge 5 when the adapter has no other request and dram_mr_ready is high.
A fill that waits behind another fill, a write-through or a busy dram_mr port is sent later.

- The translations of one lane for one page leave in acceptance order, unless one of them is RETRY.
- Translations of one lane for different pages may leave in any order (a miss is overtaken by later hits).
- Across lanes, translations of one page are ordered by the bank's grant order, which is free.
- A RETRY can overtake anything.
- The PTU gives no order between dram_trN ports. Two lanes that access one line in DRAM are ordered by the
  transaction layer, not by the PTU.

Hits that are spread across the four banks give four translations a cycle.

Metadata
--------

An entry is one 128-bit word.

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - valid
     - [0]
     - the page is mapped
   * - tag
     - [24:1]
     - page[33:10] in the cache; ignored in DRAM
   * - base
     - [55:25]
     - frame base in 512 B units
   * - code
     - [58:56]
     - slot = 8 x (code + 1) bytes
   * - ovf_cap
     - [62:59]
     - overflow capacity in 64 B lines
   * - bitmap
     - [126:63]
     - bit i set: line i is an exception line
   * - spare
     - [127]
     - software writes 0, and the PTU ignores it

The record of page P is 32 B at mdt_base + P x 32 (modulo 2^40). Its low 128 bits are the entry, and the upper
128 bits are written as zero and ignored on reading. A fill is a one-beat read of the record. A write-through or a
commit is a one-beat write of it. When the bank installs a record it writes the request's tag into the entry, so
software can leave the tag field of a record at any value.

A page's frame holds 64 x slot bytes of regular lines, followed by its overflow lines at 64 B each. Software gives
the engine frames of 4 KB.

PTU memory port
---------------

Requests, read data, write data and write acknowledgements are separate channels on clk_core.

.. list-table::
   :header-rows: 1

   * - traffic
     - dram_mr_write
     - dram_mr_beats
     - id (k = id[3:0], b = id[5:4])
   * - fill of bank b's MSHR entry k
     - 0
     - 1
     - k = 0 to MSHR_ENTRIES - 1
   * - write-through of bank b
     - 1
     - 1
     - k = MSHR_ENTRIES to 14
   * - engine page read
     - 0
     - 1 to 158 a request
     - 0x0F
   * - engine page write
     - 1
     - 1 to 128 a request
     - 0x1F
   * - engine record read or commit write
     - 0 or 1
     - 1
     - 0x2F

The table gives id[5:0]. id[6] is the reset epoch, and 0x3F is not used. MSHR_ENTRIES is at most 13, so every bank
keeps at least two write-through ids. A fill or write-through id is not used again before its data or
acknowledgement has come back.

- dram_mr_addr is a 32 B address, bits [39:5].
- dram_wd carries the beats of the accepted writes in the order of their requests, last set on the final beat of
  each write. A beat transfers at the edge at which its request transfers or later.
- A bank write-through is one beat whose bits [127:0] are the entry and [255:128] zero. A bank never requests a
  write-through of a record while an earlier write-through of that record is unacknowledged, so the order in which
  the DRAM controller performs accepted writes does not matter.
- dram_rd returns the beats of each read in order, last set on the final one, with the read's id. Beats of
  different reads may interleave and reads may return in any order.
- dram_wack_valid is a one-cycle pulse with the write's id, once for each write request, after all of its beats
  are performed. It has no ready.
- dram_rd_ready can fall in any cycle. The PTU takes and drops read beats and acknowledgements whose id[6] is not
  the current epoch.

Compressor ports
----------------

cmp_wsize is described under Writes and their sizes. A size record owed when rst_core_n is asserted is lost,
because the compressor's size channels are reset by rst_core_n as well.

For a page under recompaction the PTU raises cmp_rreq with the page number. Once it transfers, the compressor owes
exactly 64 records on cmp_rsize, one for each line in any order, each giving the line's compressed size (0 to 64
bytes). The PTU raises cmp_rreq_valid for the next page only after the 64 records of the last one are in.

Registers
---------

The registers are 32 bits wide at byte addresses on AXI4-Lite (16-bit address). The slave takes one write and one
read at a time. Address bits [1:0] are ignored, and every address that the table does not list is unmapped. wstrb
selects the bytes written into MDT_BASE_LO, MDT_BASE_HI, PAGE_HI and IRQ_ENABLE, and the bits cleared in IRQ_STATUS
and LOST_BANKS (wstrb[0] for LOST_BANKS, whose bits all lie in byte 0). A write to FREE_FRAME, PAGE_LOCK,
PAGE_UNLOCK or a counter acts whatever wstrb holds. An unmapped address, or a command that is refused, gets SLVERR
and has no effect. Writes to read-only registers are ignored with OKAY, and reads of write-only registers return 0.
Every register resets to 0 with rst_core_n, except ID.

.. list-table::
   :header-rows: 1
   :widths: 8 16 14 62

   * - addr
     - name
     - access
     - content
   * - 0x000
     - ID
     - RO
     - release identifier (see Releases)
   * - 0x004
     - STATUS
     - RO
     - [0] sweep done, [1] rail isolated (rc_isolate after its synchronizer), [2] engine busy, from the dispatch
       of a job until it is dropped or aborted or has pushed its old frame into the release FIFO, [3] free-frame
       FIFO empty, [4] release FIFO not empty, [5] retry log not empty, [6] a job waits for a frame
   * - 0x008
     - MDT_BASE_LO
     - RW
     - mdt_base[31:5] in [31:5]; [4:0] read 0
   * - 0x00C
     - MDT_BASE_HI
     - RW
     - mdt_base[39:32] in [7:0]
   * - 0x010
     - FREE_FRAME
     - WO
     - push a frame base [30:0] (512 B units) into the free-frame FIFO; SLVERR when full
   * - 0x014
     - FREE_COUNT
     - RO
     - [3:0] entries in the free-frame FIFO
   * - 0x018
     - RELEASE
     - RO, pop
     - [31] valid, [30:0] base of a released old frame; the read pops it
   * - 0x020
     - PAGE_HI
     - RW
     - page[33:32] in [1:0] for the next PAGE_LOCK or PAGE_UNLOCK
   * - 0x024
     - PAGE_LOCK
     - WO
     - software lock of page {PAGE_HI, wdata}; the response returns when the lock has drained; SLVERR when the lock
       table is full
   * - 0x028
     - PAGE_UNLOCK
     - WO
     - invalidate the cached entry of page {PAGE_HI, wdata} and drop its software lock; the response returns after
       both
   * - 0x030
     - LOG_COUNT
     - RO
     - [4:0] entries in the retry log
   * - 0x034
     - LOG_PAGE
     - RO
     - page[31:0] of the oldest log entry
   * - 0x038
     - LOG_INFO
     - RO, pop
     - [31] valid, [14:8] refused size, [1:0] page[33:32]; the read pops the entry
   * - 0x040
     - HITS
     - RO, write clears
     - lookups that hit in the cache and joined no MSHR entry
   * - 0x044
     - MISSES
     - RO, write clears
     - lookups that allocated or joined an MSHR entry
   * - 0x048
     - RETRIES
     - RO, write clears
     - translations sent with RETRY
   * - 0x04C
     - RECOMPACTIONS
     - RO, write clears
     - pages committed by the engine
   * - 0x050
     - IRQ_STATUS
     - RW1C
     - [0] release FIFO not empty, [1] retry log not empty, [2] a job waits for a frame, [3] refusal lost
   * - 0x054
     - IRQ_ENABLE
     - RW
     - the same bits, each enabling its IRQ_STATUS bit into irq
   * - 0x058
     - REFUSALS_LOST
     - RO, write clears
     - refusals that found their bank's intake full (see Recompaction as seen at the ports)
   * - 0x05C
     - LOST_BANKS
     - RW1C
     - from release 1.3 (SLVERR before): [3:0] bank 0 to 3 lost a refusal at a full intake, [4] a retry-log push
       found the log holding 16 entries; see Interrupts

Bits not listed read 0. The counters are 32 bits and wrap.

MDT_BASE_LO and MDT_BASE_HI may be written only while no fill, write-through or job can be under way, such as after
a core reset before the first request. A change at any other time leaves the record addresses undefined.

Interrupts
~~~~~~~~~~

irq is a register on clk_axi that holds the OR of IRQ_STATUS AND IRQ_ENABLE, and it follows a change of either
register within three clk_axi cycles.

IRQ_STATUS bits 0 to 2 are set in every cycle in which their condition holds, so a write of 1 clears one only once
its condition has gone.

IRQ_STATUS[3] records an event. It is set in the cycle after a refusal is lost, which is either a refusal that finds
its bank's intake full (counted in REFUSALS_LOST) or a push into the retry log while the log holds 16 entries. The
bit then stays set until software writes 1 to it, however long ago the loss was. A write of 1 to bits 0 to 2 leaves
it as it is. When a refusal is lost in the cycle in which the clearing write takes effect, the bit stays set, so no
loss goes unseen.

IRQ_STATUS[3] and IRQ_ENABLE[3] reset to 0 with rst_core_n like the other bits, so a core reset alone clears a
recorded loss and its enable and takes irq low. An AXI reset alone takes irq low until it ends and leaves both bits
as they are, and irq then follows them again.

LOST_BANKS (release 1.3 on) says where the losses that IRQ_STATUS[3] records came from. Bit N of [3:0] is set in the
cycle after bank N loses a refusal at a full intake (each such refusal is also counted in REFUSALS_LOST), and bit 4
in the cycle after a push into the retry log finds the log holding 16 entries. A bit stays set until software
writes 1 to it with wstrb[0] set; a write with wstrb[0] low, or a write of 0 to a bit, leaves it as it is. When a
loss comes in the cycle in which the clearing write takes effect, the bit stays set. Bits [31:5] read 0 and ignore
writes. LOST_BANKS has no interrupt of its own: IRQ_STATUS[3] stays the interrupt for the same events, and clearing
either register leaves the other as it is. Software reads LOST_BANKS after IRQ_STATUS[3] to learn which bank, or
the log, lost work. The five bits reset to 0 with rst_core_n and keep their value through an AXI reset alone.

Releases
~~~~~~~~

Release 1.1 is release 1.0 with the refusal-lost interrupt added. Ports, pins, budgets, clocks, modes, reset lengths
and power intent are the same in every release, and software tells 1.0 from 1.1 by ID. Release 1.2 has the
function, registers and ID of 1.1 and adds only spare cells, which nothing at the pins or in the registers shows, so
software sees 1.2 as 1.1. Release 1.3 adds LOST_BANKS at 0x05C, which answered SLVERR in 1.0 to 1.2 and answers
OKAY in 1.3; nothing else in the registers changes. Release 1.4 has the registers of 1.3 and behaves as this
description states where earlier releases did not: a locked page's requests get RETRY ahead of an invalid record,
PAGE_LOCK responds only after every earlier translation has left and is not held by a committed job's old frame,
every core reset changes the epoch bit, and a read of RELEASE or LOG_INFO whose response an AXI reset drops pops
nothing.

.. list-table::
   :header-rows: 1
   :widths: 10 14 40 36

   * - release
     - ID
     - IRQ_STATUS and IRQ_ENABLE
     - 0x05C
   * - 1.0
     - 0x50540001
     - bits 0 to 2 (bit 3 reads 0 and ignores writes)
     - unmapped (SLVERR)
   * - 1.1
     - 0x50540002
     - bits 0 to 3
     - unmapped (SLVERR)
   * - 1.2
     - 0x50540002
     - bits 0 to 3
     - unmapped (SLVERR)
   * - 1.3
     - 0x50540003
     - bits 0 to 3
     - LOST_BANKS (OKAY)
   * - 1.4
     - 0x50540004
     - bits 0 to 3
     - LOST_BANKS (OKAY)

Free-frame and release FIFOs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Software pushes 4 KB frames for the engine into the free-frame FIFO (8 entries). A job takes the oldest when it
needs one. When the FIFO is empty the job waits, keeping its page locked, and STATUS[6] and IRQ_STATUS[2] are set.

After a commit the page's old frame is pushed into the release FIFO (8 entries), once every translation that could
still point into it has left its port. Software pops it by reading RELEASE and may then push it again as a free
frame. A read of RELEASE or LOG_INFO pops its entry only once the read's response has transferred. If an AXI reset
drops the response, the entry stays at the head and the next read returns it. A read of RELEASE, LOG_PAGE or LOG_INFO with nothing stored returns 0 (valid clear in RELEASE and
LOG_INFO). When the release FIFO is full the push waits, and no further job is dispatched until it is done. The
page itself is already unlocked then.

A frame taken by a job that is aborted is kept by the PTU and used by the next job that is dispatched, so it is not
lost and not taken from the FIFO twice.

Retry log
~~~~~~~~~

A write refused by the overflow rules is logged when the rail is isolated, or when the job queue (4 pages) is full
and does not hold the page, as it leaves the intake (see Recompaction as seen at the ports). While the rail is
isolated the refusal is also queued if the queue has room. A refusal lost at a full intake is not logged. The log
keeps 16 entries, each a page and the refused size. When it is full, further entries are dropped. Software reads
LOG_PAGE, then LOG_INFO, which pops the entry. The log only informs software: a logged page is recompacted when a
later write of it is refused while the rail is up.

Page locks
~~~~~~~~~~

The lock table has four entries. Entry 0 is the engine's lock, and entries 1 to 3 are software locks. Software
changes a page's record in two steps:

#. A write of the page number to PAGE_LOCK. Every request of the page accepted from the fourth clk_core edge after
   the later of the AW and W transfers gets RETRY, and a live MSHR entry of the page is marked so that it never
   installs its fill and answers its targets RETRY. The write response returns when the lock has drained: the page
   has no exception update and no unacknowledged write-through in any bank, no engine job of the page is running,
   and every translation accepted before the lock took effect has left its port. The drain counts translations of
   every page, up to those accepted at the ninth clk_core edge after the later of the AW and W transfers, so a
   lane whose dram_trN_ready stays low holds the response.
#. Software writes the record in DRAM itself, and then writes the page number to PAGE_UNLOCK. The PTU invalidates
   the cached entry, drops the lock and then responds. The next request of the page fetches the new record. A
   marked entry takes no new request, so a request accepted after the response takes an entry of its own and
   sends one fill, even while the marked entry still answers its own targets RETRY.

The invalidation of a PAGE_UNLOCK takes one bank cycle. When no SRAM write, fill or other probe has waited for the
page's bank in the five cycles before, the bank takes it in the cycle that recompaction control raises inval_valid
if no lane is granted then, and otherwise forces the next cycle ahead of the lanes. With BREADY high the write response then transfers at most 7
clk_axi cycles after the W transfer, with or without lanes holding the bank.

A PAGE_LOCK with the three software entries in use gets SLVERR. A second PAGE_LOCK of a page that is locked
already takes another entry, and a PAGE_UNLOCK frees every entry of the page. A PAGE_UNLOCK of a page without a
software lock still invalidates the cached entry. A running job of the page is aborted as for isolation (below) if
its commit has not been accepted, and completes otherwise, before the PAGE_LOCK response. The job goes back into the
queue and is not dispatched until the unlock, and whether other jobs go ahead of it is free.

Recompaction as seen at the ports
---------------------------------

A write refused by the overflow rules queues its page for recompaction. The queue holds 4 pages, a dispatched
job's page included until its commit or drop, and a page already queued keeps the largest refused size. A refusal
of a page whose job is already dispatched is either dropped or queued anew; which one is free, and a second job only
raises the code further.

Refusals reach the job queue through an intake that holds up to four pages for each bank, since all four banks can
refuse in one cycle and the queue takes one refusal a cycle:

- A refusal of a page that already waits in its bank's intake raises that entry's size to the larger of the two.
  If the entry is being passed on in that very cycle, the refusal takes an entry of its own.
- Otherwise the refusal takes a free entry of its bank. The entries of a bank are passed on in arrival order.
- Every cycle one entry is passed on to the job queue or the retry log, taking the banks that hold one in turn, so
  a bank with a waiting entry is served at least once every four cycles.
- A refusal that finds all four entries of its bank taken is neither queued nor logged. REFUSALS_LOST counts it.
  Its write has been answered RETRY, and a later refusal of the page queues the page as usual.

No refusal is lost while no bank has more than four pages waiting. This holds for a burst of up to four refusals
in a row from every bank into an empty intake.

When the rail is up, the engine is idle and the page has no software lock, a job is dispatched:

#. The page is locked for the engine: writes of it get RETRY, reads keep the old layout.
#. The PTU waits until no bank holds an update or an unacknowledged write-through of the page and until every
   translation accepted before the lock took effect has left its port.
#. The record is read (id 0x2F) and a frame is taken from the free-frame FIFO. Then the old page is read (id 0x0F),
   64 x slot + 64 x popcount(bitmap) bytes from base x 512, and the 64 line sizes are fetched over cmp_rreq and
   cmp_rsize.
#. The page is written to the new frame (id 0x1F), and every write request is acknowledged. The new code is the
   smallest that holds every line's size and the refused size, at least the old code + 1 and at most 7. Line i
   lies at new_base x 512 + i x new_slot, and its first size_i bytes are those of the old line. The rest of a
   slot is unspecified. The new ovf_cap is min(15, 64 - 8 x (code + 1)) and the bitmap is 0.
#. Commit: the record is written (id 0x2F) and acknowledged, then the cached entry and any live MSHR entry of the
   page take the new entry, the page is unlocked and RECOMPACTIONS counts it.
#. When every translation accepted before the commit took effect has left its port, the old frame is pushed into
   the release FIFO.

Nothing of the new layout is visible before the commit, and an accepted commit always completes. A job whose record
is not valid, has code 7, or has more than 15 exception lines is dropped after the record read, before any cmp_rreq,
with no change and no frame taken.

Isolation of the recompaction rail
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

rc_isolate is asynchronous and goes through a two-stage synchronizer in clk_core. The power manager keeps it high
for at least 32 clk_core cycles before VDD_RC falls, and raises VDD_RC before it lowers rc_isolate. The clamps close
within 4 clk_core cycles of rc_isolate rising, well inside the 32.

.. list-table::
   :header-rows: 1

   * - phase when rc_isolate rises
     - outcome
   * - idle, or job only queued
     - nothing; queued jobs wait for the rail
   * - locked, waiting for the drain
     - abort
   * - record read, page read, size fetch
     - abort; owed read beats and size records are taken and dropped
   * - page write
     - abort; an open write burst is finished with zero beats, unacknowledged page writes are counted
   * - commit accepted
     - the commit completes as usual

An abort unlocks the page, keeps the frame for the next job and puts the job back into the queue. Nothing of it is
visible. When rc_isolate falls the PTU waits until every owed beat, record and acknowledgement is in, starts the
engine's clock with its reset held for 8 cycles, releases the reset and then opens the clamps. A pulse of any
length, or one that the synchronizer misses, leaves the same state. While the rail is isolated, translation goes on,
a refused write is logged and STATUS[1] is set.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - several lanes request one bank in a cycle
     - round-robin grant; the order between lanes is free, and each waits for at most three others
   * - lookups of one page in one bank, page not cached
     - one fill; every lookup joins the entry (4 targets, then a chained entry without a fill) and is answered in
       grant order from the fill data, FAULT for all if the record is not valid
   * - a lookup of a page with a live MSHR entry that the cache now hits
     - joins the entry, so the page's order is kept, unless the entry is marked by a lock (below)
   * - a lookup of a page whose fill is being answered, from a lane with no answer of the page still due
     - does not join: answered from the cache, or FAULT if the record is not valid, and RETRY while the page is
       locked
   * - a miss with no free MSHR entry
     - RETRY; hits of the bank go on
   * - two pages in one set
     - a fill goes to the way that holds its tag, else to the not-recently-used way; a lookup already past the SRAM
       keeps the entry it read
   * - an exception update and a younger lookup of the same set
     - the younger lookup uses the updated entry and checks its own size against it
   * - two outgrowing writes of one page back to back
     - the second sees the first's bit; it becomes an exception only if the rules still allow it (a lower index is
       refused)
   * - a write and a read of one line
     - the grant order in the bank decides which layout the read gets; both are correct for that order
   * - a fill and a write-through of the same record
     - the fill is not sent while the write-through is unacknowledged, so it returns the written record
   * - two exception updates of one page
     - the second write-through is sent after the first is acknowledged, so the record ends with both bits
   * - an exception update without room in its queues
     - RETRY, entry unchanged, no recompaction
   * - a lock and a request already accepted
     - a request of the page accepted from the fourth clk_core edge after the later of PAGE_LOCK's AW and W
       transfers is refused as the lock says; one accepted earlier is waited for, also where it waits in an MSHR
       entry
   * - a page under recompaction
     - reads translate with the old layout until the commit and with the new one after it; writes get RETRY until
       the unlock
   * - a commit and a live MSHR entry of the page
     - the entry installs and answers with the committed entry
   * - a software lock and a live MSHR entry of the page
     - the entry never installs its fill; its targets get RETRY. A request accepted after the PAGE_UNLOCK response
       never joins it, and takes an entry of its own and the new record
   * - a software lock and a job of the page
     - a running job is aborted unless its commit was accepted; a queued one waits for the unlock
   * - rc_isolate and a job
     - see Isolation of the recompaction rail
   * - a FREE_FRAME push and a job taking a frame
     - free order; the count stays exact
   * - a counter clear and an event in the same cycle
     - free; the event may be lost
   * - a lost refusal and a write of 1 to IRQ_STATUS[3] in the same cycle
     - IRQ_STATUS[3] stays set
   * - a loss and a write of 1 to its LOST_BANKS bit (wstrb[0] set) taking effect in the same cycle
     - the bit stays set; the other bits written 1 are cleared
   * - a write of 1s to LOST_BANKS with wstrb[0] low
     - OKAY and no effect; every bit stays as it is
   * - losses in several banks, up to every bank, and a push into a full retry log in one cycle
     - every bit of them is set in the next cycle, REFUSALS_LOST counts each lost refusal, and IRQ_STATUS[3] is set
   * - a read of LOST_BANKS while a loss arrives
     - the read returns the bits as they stand in the cycle that it is carried out; a bit set in that cycle or later
       shows at the next read. A read clears nothing
   * - a write of 1 to IRQ_STATUS[3], or to LOST_BANKS
     - clears only the bits written in that register; the other register keeps its bits
   * - rst_core_n alone in mid-traffic
     - LOST_BANKS clears; a LOST_BANKS transfer that the slave passed to the core and that is not complete gets SLVERR
       (a read returns 0) and clears nothing; the first access after the reset ends gets OKAY and reads 0 unless a
       loss came since
   * - rst_axi_n alone in mid-traffic
     - LOST_BANKS keeps its bits, and a clearing write already handed to the register file takes effect; the first
       read after the AXI reset ends returns them
   * - refusals from several banks in one cycle
     - passed on one a cycle, the banks in turn; their order in the job queue and the retry log is free
   * - a record write of the commit and a fill of the page
     - the page stays locked until the record is acknowledged and the cache updated, and a fill that returns before
       that is replaced by the committed entry

Resets
------

rst_core_n and rst_axi_n are asynchronous and active low. Each goes through a three-stage synchronizer in its own
clock, and the logic behind it is reset synchronously. A pin that falls at time t resets the logic from the third or
fourth edge after t, and a pin that rises releases it in the same way. A pulse of n cycles holds the synchronized
reset for at least n - 1 cycles. At power-up both pins are low together.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - 
     - core reset alone
     - AXI reset alone
   * - cleared
     - everything but the AXI slave: the cache (swept), MSHRs, queues, lanes and their output queues, the register
       file, FIFOs, log, counters, locks, job queue and the engine
     - the AXI slave and irq
   * - keeps running
     - the AXI slave; a transfer that it has passed to the core and that is not complete when it sees the reset is
       answered SLVERR (a read returns 0) and has no effect, and a transfer that it has accepted but not yet passed
       on is carried out after the reset
     - register file, translation, engine; a transfer already handed to the register file completes there, and its
       response is dropped, but a read of RELEASE or LOG_INFO whose response is dropped pops nothing
   * - ports
     - reqN_ready, cmp_wsize_ready, dram_rd_ready, cmp_rsize_ready low; every valid output low; axi_awready,
       axi_wready and axi_arready low from at most three clk_axi edges after the core reset starts until three
       after it ends
     - every AXI ready and valid output low, irq low
   * - after it
     - the epoch bit toggles; the cache sweeps its 256 sets, and reqN_ready rises 256 to 300 clk_core cycles after
       rst_core_n rises; the engine gets its 8-cycle reset if the rail is up
     - the AXI readies rise within three clk_axi edges after the reset ends

Requests accepted and not yet translated when the core reset starts are dropped without a translation. A reset of
both pins together does both. The end of every core reset toggles the epoch bit, whether the AXI reset starts or
ends with it, overlaps it or is absent. An AXI reset alone leaves the epoch bit as it is. The epoch bit's value at
power-up is unknown, since nothing is outstanding then.

Minimum lengths. The first synchronizer stage can miss one edge of the pulse.

- rst_core_n: at least 8 clk_core cycles. The AXI slave sees the core reset through a two-stage synchronizer in
  clk_axi and must withdraw a pending transfer while the core is still in reset. From the edge at which the core
  reset starts, the next clk_axi edge is up to 2 core cycles away, the synchronizer takes 2 clk_axi cycles and the
  withdrawal one more, so the core reset must last 6 core cycles. One cycle for the missed edge makes 7, and we
  round up to 8 so that the pulse is a whole number of clk_axi cycles.
- rst_axi_n: at least 3 clk_axi cycles. The core side sees the AXI reset within one clk_axi cycle and drops a
  completion for the reset slave, which must happen while the slave is still in reset, so the AXI reset must last
  2 clk_axi cycles. One cycle for the missed edge makes 3.
- both together: both pins low together for at least 8 clk_core cycles.

No port accepts a transfer while the logic behind it is in reset. The AXI slave, which stays out of reset, can
accept a transfer in the three clk_axi cycles before it sees a core reset. It holds that transfer and passes it on
after the reset ends, or answers it SLVERR if it had passed it on already.

Rules for the neighbours
------------------------

- The DRAM controller performs an accepted dram_trN access before any dram_mr access to the same bytes that it
  accepts later, and performs accesses to the same bytes in the order in which it accepts them, across all its
  dram_tr ports.
- The transaction layer never has a write of a line outstanding on one lane together with any other request of
  that line on another lane. A read that reaches the bank after an exception update of its line goes to the
  overflow slot, and without this rule it could reach DRAM before the write that fills the slot.
- It acknowledges each dram_mr write on dram_wack once every beat is performed, so that a later read of any port
  sees the data.
- It returns read data with the read's id, possibly late and out of order, also after a core reset (the epoch bit
  covers that). A read or acknowledgement of a request made before a core reset comes, if at all, before the next
  core reset ends, because the epoch bit tells only two epochs apart.
- Its PTU queues, and the compressor's size channels, are reset by rst_core_n, with the same minimum length.
- The compressor sends one cmp_wsize record for each write of a lane, in that lane's order, with a size of 0 to 64,
  and exactly 64 cmp_rsize records, one for each line, for each accepted cmp_rreq.
- The AXI4-Lite master is reset by rst_axi_n.
- Software gives frames of 4 KB that overlap nothing else, and changes a record only between PAGE_LOCK and
  PAGE_UNLOCK.
- The power manager keeps rc_isolate high for 32 clk_core cycles before VDD_RC falls and raises VDD_RC before it
  lowers rc_isolate.
- In functional use scan_en and test_mode are 0. test_mode holds every clamp open.
