Design review
=============

The plan was reviewed twice before design work, by reviewers who had only the requirements and the plan. Its
release 1.1 section was reviewed once more before the ECO, and its release 1.2 section before the spare cells were
inserted. Each row gives the failing case that the reviewers worked through, its severity, the fix now in the
specification, and the test or run that covers it. Runs and scenarios are those of *Verification*, section Runs,
written as run: scenario.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 29 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - One lane reads three lines of a cold page in back-to-back cycles. The page match at B1 ran before the first
       miss allocated, so each miss sent its own fill, the page landed in both ways and a later hit merged two
       entries. A fifth miss to a full entry had no legal outcome.
     - high
     - page match at B3 against live entries and the two allocations ahead; chained entry for a full target list;
       no retirement while a matching lookup is in B2 or B3; a fill writes the way holding its tag; RETRY when no
       entry is free
     - misses: cold_page_one_lane, cold_page_four_lanes, miss_entries_full; the pipeline model
   * - DR-2
     - Two outgrowing writes to one page one cycle apart. The second missed the single bypass register, took the
       same overflow position and dropped the first bit; a read right behind the first write got the old address.
     - high
     - pending-update queue at least two deep, compared at B2 and at the B3 input, youngest first; the size check
       reruns on the forwarded entry
     - writes: promote_two_lanes, promote_two_sets, write_then_read
   * - DR-3
     - A fitting write waits in a stalled output queue while recompaction reads the old page; the write lands in
       the old frame and is lost. A read queued before the commit reaches the old frame after its reuse. The
       commit could precede the page writes.
     - high
     - wait for the lanes before the page read; commit only after every page write is acknowledged; release the
       old frame only after the translations queued before the commit have left; dram_tr before a later dram_mr
       to the same bytes
     - recompaction: recompact_held_port
   * - DR-4
     - Two lanes hit one bank in one cycle: with a seven-stage pipeline one hit took 9 cycles and four lanes on one
       bank 11. Random banks conflict in most cycles, so the 8-cycle bound failed in every run.
     - high
     - four-stage pipeline; one waiting request a lane; round-robin grant; SRAM writes in free bank cycles or
       forced at a bounded rate; replay through a one-cycle ready hole; output slot taken at acceptance
     - hit-latency assertion in every run; hits: four_lanes_one_bank, size_with_request, fill_during_hits,
       forced_sram_write
   * - DR-5
     - The kit's SRAM model ORs a write into the old word and drives unknown output without a read, so the sweep
       wrote 0 OR X and translation outputs went unknown in the netlist simulation.
     - high
     - every simulation binds our own overwriting model; flops fed from a read port load only after a read
     - misses: set_conflict in the netlist simulations; the four-state netlist simulation
   * - DR-6
     - An isolate pulse during a page read left 60 beats owed; the next job took them as its own, and stale size
       records as the next page's sizes. An isolate during a commit split DRAM and cache. A ready clamped to 1
       accepted transfers in reset.
     - high
     - abort counts and drops exactly the owed beats and records, clamps and dispatch held until the counts are
       zero; the commit runs in AO and completes; every RC output clamps to 0
     - isolate: isolate_size_fetch, isolate_page_read, isolate_page_write, isolate_commit; the power-down
       simulation
   * - DR-7
     - A core reset with a fill outstanding: the controller returns it after the sweep and the miss that reuses the
       id takes another page's record. An owed size record pairs with the first new write. dram_rd had no ready.
       At 16 MSHR entries the id had no room for the engine.
     - high
     - dram_rd_ready, low in reset; 7-bit ids with a range for each bank and one for the engine and an epoch bit;
       the compressor's and controller's queues reset with rst_core_n; MSHR_ENTRIES at most 13
     - resets: core_reset_outstanding, minimum_resets (first request after each reset)
   * - DR-8
     - The west half stacked 84 + 29 + 84 um of macros and band into a 197 um height with no halos, and the RC
       region had 86 um for 84 um buffers and their halos.
     - high
     - macro rows flush with the core edges; band height derived with halos; RC region up to the notch edge with a
       10 um AO strip below
     - the floorplan check and the band report of the floorplan stage
   * - DR-9
     - A page with no overflow room and every line within 16 B gets a 40 B write: the job rewrote it at the same
       code and the retry failed forever.
     - medium
     - the job keeps the largest refused size; the new code fits it and is at least the old code + 1
     - recompaction: recompact_same_sizes
   * - DR-10
     - Software invalidates a page while its fill is in flight and the fill installs the old record; an exception
       update between software's record write and the invalidate writes the old record back.
     - medium
     - two-step change: a lock that drains write-throughs, commits and queued translations before its response,
       and marks live fills; an unlock that invalidates
     - software: lock_during_fill, lock_update_race, lock_unlock_race
   * - DR-11
     - cmp_rreq and cmp_rsize pins above the RC region made their port registers VDD_RC flops, so 36 outputs went
       unknown with the rail off.
     - medium
     - those pins beside cmp_wsize by the inner corner with AO registers; clamps on the RC region's west edge
     - the four-state power-down simulation; the floorplan check of port registers in AO rows
   * - DR-12
     - Sign-off judges IR on one window's average power, and the planned window held VDD_RC at a few percent of its
       peak, so any grid passed.
     - medium
     - a peak window with four lanes hitting, fills returning and the engine streaming a page write; sources at
       the bump sites only; a script checks the window and reports each domain's power
     - workload: peak_window; sign-off power and IR on that window
   * - DR-13
     - RC scan chains leave the region through a clamp whose enable flop is itself shifted, so shift corrupts RC
       scan-out.
     - medium
     - test_mode holds every clamp open
     - the scan shift simulation through every chain

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 29 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - An exception update writes its record through; a miss of the same page sends a fill that the controller
       performs first, and the stale record is installed over the update.
     - high
     - no fill of a page while a write-through of it is unacknowledged; the commit's record write is covered by the
       lock held until its acknowledgement and the cache update
     - writes: fill_overtakes_writethrough; the message model
   * - R2-2
     - A write has passed B3 but not yet reached its output queue when the lock records the queue pointers, so the
       page read starts before the write reaches the controller.
     - high
     - drain the lanes from the point where the lock takes effect, by drain generation, so that every request
       accepted before it has left, however the lane's translations are reordered
     - writes: write_at_lock; recompaction: recompact_held_port
   * - R2-3
     - Four lanes make outgrowing writes into one bank; the exception updates outrun the SRAM write queue and one is
       lost.
     - high
     - accept an update only with room in the update, SRAM-write and write-through queues, else RETRY with the
       entry unchanged and no recompaction
     - writes: outgrow_one_bank
   * - R2-4
     - A registered ready with one lane register lets a second request in before the first is granted, two
       translations a cycle for one register.
     - high
     - combinational ready from an empty or granted lane register, exempt from the port-register rule, with a
       522 ps budget (909 - 360 - 27)
     - hits: four_lanes_one_bank; workload: four_bank_window; the reqN_ready budget in
       sign-off timing
   * - R2-5
     - rc_isolate aborts a job with a page write unacknowledged; the late acknowledgement is counted by the next job,
       which commits before its own last write is performed.
     - high
     - count the aborted job's unacknowledged writes and restart only when the count is zero
     - isolate: late_wack_aborted
   * - R2-6
     - With one forced SRAM write in any four cycles, two writes and three waiting lanes fit before a grant, and a
       hit takes 9 cycles.
     - high
     - at most one forced write in any five cycles
     - hits: forced_sram_write; the hit-latency assertion; the pipeline model

Release 1.1 review
------------------

Release 1.1 adds IRQ_STATUS[3] and IRQ_ENABLE[3] as an ECO on the routed database of release 1.0. The reviewer had
the requirements, the plan's release 1.1 section and the released RTL and flow.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 29 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - ECO-1
     - A cone taken from the patched netlist by register name carries no clock. With irq_enable[3] on an ungated
       leaf, every register write loads its data bit 3, so software that masks bit 3 and clears IRQ_STATUS with
       0x8 enables it, and the next loss raises irq while masked. With irq_status[3] behind IRQ_ENABLE's write
       gate, the bit loads only on IRQ_ENABLE writes and never records a loss. Equivalence fails in both cases.
     - high
     - each new flop takes its clock pin as the patched netlist gives it, on the leaf of its sibling bit. The
       patched netlist maps irq_enable[3] as a flop with an enable, not behind a write gate, so run eco1-01 put
       both new flops on ungated leaves: irq_enable[3] beside irq_enable[0], irq_status[3] beside irq_status[0]
     - lost_refusals: masked_refusal_irq, lost_refusal_each_bank, refusal_irq_enable; run eco1-01; the
       gate-level runs and equivalence of sign-off on the ECO configuration
   * - ECO-2
     - Both new flops stitched into the nearest chain. That chain can be the clk_axi chain of the NW corner, which
       then crosses clock domains, or one clk_core chain grows by two and breaks the balance rule. The committed
       chain list no longer matches and the scan shift simulation fails.
     - medium
     - one new flop in each of two different shortest clk_core chains, and the chain list written again from the
       ECO database
     - the ECO run's chain check and scan shift
   * - ECO-3
     - The new cones load nets driven by start cells. Setup repair upsizes such a driver, legalization moves it,
       and the frozen placement check flags a moved start cell, or a locked cell overlaps and placement fails.
     - medium
     - start cells held in place during repair, so only new buffers and new cells change. A start cell that must
       be resized is listed under except with its reason.
     - sign-off's frozen check on the ECO configuration
   * - ECO-4
     - Claimed that the ECO configuration needs a locked limits file of its own name. This does not hold, because a
       configuration that includes the locked limits of release 1.0 passes sign-off's lock check.
     - none
     - none needed. The ECO configuration includes those limits and keeps its own default name, which keeps its
       report folder apart.
     - sign-off's lock check on the ECO configuration

The reviewer also checked the set, clear and same-cycle behaviour of the new bit against the RTL, that both sources
of a loss are always-on and on clk_core, that the irq path to clk_axi is unchanged, and that the LEF abstract
obstructs the whole L, so the LEF of 1.1 equals that of 1.0.

Release 1.2 review
------------------

Release 1.2 adds spare cells to the routed database of release 1.1 and nothing else. The reviewer had the
requirements, the whole plan and the released RTL, flow and run records, and worked the figures by hand from the
kit's LEF and Liberty.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 29 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SP-1
     - Release 1.1's change made again on spares in metal only. 1.1 closed write_strobe[0] to irq_status[3] from
       -109 ps only with three buffers and five cells moved to SLVT or LVT. A metal-only fix can neither resize a
       cell nor change its threshold voltage. With RVT spares the path stays near -109 ps, with LVT spares at
       about -30 ps, and clusters 25 to 50 um away add 25 to 30 ps for every 25 um of wire.
     - high
     - LVT gates with SLVT copies of INV, NAND2, NOR2 and BUF in every cluster, counted in the SLVT share; half
       the pitch over the register file, the AXI slave and recompaction control; release 1.3's change mapped onto
       the spares of a scratch copy of the 1.2 database, in metal only, before the mix and places are fixed
     - runs trial13-01 to trial13-03, the metal-only trial: the first changed the mix (a second LVT NOR2 and
       an HB4 delay cell); the second, on the final 1.2 database, passed sign-off's frozen check but missed setup
       by 896 ps at SS, because the netlist difference rebuilt read_data's mux in 140 gates and the mapping took
       each gate's nearest spare on its own. The third maps a hand patch (64 gates, 9 delay cells, 5 buffers)
       that proves equal to 1.3's RTL, with wire-aware mapping: 85 spares, 2 beyond 25 um (30.6 at most),
       setup +26.0 ps at SS and hold +17.2 ps at FF through the spares in every mode, the routed netlist equal to
       1.3's RTL, and sign-off's frozen check passing. NOR2 and delay spares ran short first around the register
       file; the mix and the pitch stand
   * - SP-2
     - Spare flops put on the leaf of the nearest registers. The worst port register (u_req_xbar.ahead[1], 28.4 ps
       from the mean against the 30 ps window) sits on the crossbar's late branch, and two more clock pins with 5
       to 10 um of wire on its BUFx8 leaf add about 1 to 3 ps. Every leaf touched is routed again. Sign-off's own
       bar of 45.5 ps does not see the window break.
     - medium
     - no spare flop on a leaf that drives a port register or one of the worst hold endpoints, and the least
       loaded leaf in reach among the rest; our clock report measures the window and the arrivals before and
       after the insertion
     - run eco2-02: make clock-window on 1.1's and 1.2's databases (clk_core port-register window 31.4 ps
       before and 31.2 ps after in our reading, the 149 leaves that took spare flops 1.5 ps later on average and
       10.6 ps at most, none driving a port register), and sign-off's port window on ptu_eco2
   * - SP-3
     - An RC cluster, a tie cell with its spares, meets none of the conditions under which the flow adopts a new
       cell into the RC group. Legalization then moves it out of the fence into always-on rows, or the supply
       connection stops at the misplaced cells. An always-on cluster on the clamp column could take a VDD_RC leaf
       of the engine's flops 1 to 3 um away, and every RC leaf is gated.
     - medium
     - RC clusters join the region's group when they are created, by place, before legalization, and are checked
       inside the fence afterwards; every spare flop takes a leaf of its cluster's own domain and clock, never a
       VDD_RC leaf for an always-on cluster
     - make signoff: the floorplan check's supply and region test on the 1.2 DEF, and the four-state power-down on
       the 1.2 netlist
   * - SP-4
     - The chain check also requires every scan flop's SE to come from scan_en. The SE pins of the spare flops are
       on tie-low and fail it, although spares were excluded from chain membership only.
     - low
     - spares excluded by the spare list from both the membership and the scan-enable test, with the reason in the
       specification (*Page-translation unit: specification*, section Spare cells)
     - the chain check on the 1.2 DEF, and its refusal of a functional flop with a spare's name left off its chain
   * - SP-5
     - The goal on nets routed again set at twice the tie and leaf nets. Release 1.1 routed 265 nets again for 133
       touched, and 1.2 places about 40 times as many new cells under existing wires, so the markers and the
       neighbours freed near them grow with the cells. The goal then passes barely or fails.
     - low
     - the estimate counts the tie and leaf nets and as many again for neighbours freed near markers, set before
       the layout run, and the goal is twice that
     - sign-off's goals on the ptu_eco2 configuration. The held routing did not close (run eco2-01); routed on
       the routed database, the first placement moved 2,200 nets. With each cluster side by side in a free stretch
       of row, 1,147 nets differ from 1.1 against the goal of 1,212 (303 tie and leaf nets, run eco2-02)

The reviewer also found these sound: the four-state power-down (RC spares have open outputs and a tie inside their
domain, and always-on spares read always-on ties), an always-on spare flop through reset and shift (it holds 0), the
loads of the tie nets, the frozen keep list with the spare flops excepted from the clock tree, equivalence and
structure (spare gates and flops need no entry), the area of a cluster (about 1.8 um2), the LEF, DRC, LVS and fill,
and power and IR drop. The reviewer noted that the flow and the power-down check recognize clamps by instance name,
so a later change that uses a spare as a clamp must widen those rules.

Release 1.3 review
------------------

Release 1.3 makes LOST_BANKS in metal on 1.2's spares. The reviewer had the requirements, the plan with its
release 1.3 section, release 1.2 as it landed and the trial's run record.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 29 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - LB-1
     - The integration notes let the clk_axi pin arrive 22 ps before to 27 ps after the clk_core pin, from 1.2's
       worst crossing slacks (clk_axi-to-clk_core hold 23.0 ps at FF, setup 27.1 ps at SS on write_strobe[0] to
       irq_status[3]). 1.3 adds seven clk_core registers fed from clk_axi registers, and its strobe gate taps the
       net of that late-edge path. The trial reported neither edge, and the crossing report was not in make
       signoff, so the chip's window could shrink unseen.
     - medium
     - the published window stands and is held on 1.3's final database in func and func_rcoff; delay spares on
       the write_data inputs and an SLVT copy of the late-edge path's last inverter; the crossing report on 1.3 in
       make signoff, failing below 22 and 27 ps
     - ``make eco3-crossing`` (run eco3-01): the trial's database read 18.3 ps of hold at FF (write_data[1] to a
       LOST_BANKS flop) and 15.5 ps of setup at SS (the strobe path). 1.3's layout of 130d34c read 22.8 and 34.4 ps
       (run signoff-09); that of cd61a44, with the slew fix, reads 20.9 ps before to 53.8 ps after, a listed
       miss of 1.1 ps at write_strobe[0] to lost_banks[2]
   * - LB-2
     - 1.1 left clk_core chains 3 and 10 at 1,631 flops and the rest at 1,630. The trial let each new flop join
       any clk_core chain not yet lengthened, chains 3 and 10 included, and ran no chain check.
     - medium
     - new flops join only the shortest clk_core chains, one a chain; a link longer than 15 um starts at a buffer
       spare beside the flop, so that the register's own net stays short; the chain check on the trial's and
       the release's DEF, with the chain lengths recorded
     - the chain check on the trial's DEF (run eco3-01) fails with chains of 1,630 to 1,632 flops; on 1.3's final
       DEF it passes with 1,630 and 1,631 (make -f eco/eco3_signoff.mk chain-check-spares), and the scan shift
       runs on 1.3's final netlist in make signoff

The reviewer also found these sound: the set-and-clear rule of LOST_BANKS, the address decode from the held AXI
address, OKAY at 0x05C with zeros in bits [31:5], a read during an event, each reset alone and the first access after
it, the four-state power-down (every new cell and both event sources are always-on), the hand patch's gate functions
against the RTL, the trial's cell counts, the frozen table, the goals of 0 cells and twice 831 rerouted nets, and hold
at SS planned as well as FF.

Layout findings after the first sign-off
----------------------------------------

The rows that name a layout run were judged on the first routed database (runs route-I and signoff-01, described
in the run record *First routed database and whole sign-off*).

- DR-5. Sign-off's gate-level runs of the bench on the synthesized and the final netlist pass from three random
  starts and from all ones.
- DR-8. The floorplan check passes on the placed design, and the block routes clean at 53% of the L, after the
  south bank row was moved half a bank east of the north row (*Routing congestion in the west arm*, section
  Staggered bank rows at 53%).
- DR-11 and DR-13. The power-down simulation of the placed netlist and the scan shift through all 16 chains pass
  in CI.
- DR-12. Sign-off's power and IR checks ran on the peak window. VDD_RC and VSS stay within 2.4%. VDD drops 3.75%
  in the 10 um always-on strip under the RC region, which draws its VDD along the M8 straps from the nearest VDD
  bump 30 to 110 um away. This is open.
- R2-4. The reqN_ready paths, now behind port buffers, meet their budget in sign-off timing at every corner.
