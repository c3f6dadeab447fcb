First routed database and whole sign-off
========================================

The staggered floorplan of run place-S (south bank row half a bank east, 30 um channels,
routability-driven placement at 0.50, 53% of the L at the floorplan) went through the tree,
routing, ECO, fill and GDS stages unchanged (run route-I, flow of commit 137e5e5).

Routing
-------

Global routing left no overflowing gcell edge. Detailed routing on eight threads fell from
27,217 violations in the first pass to none after six passes, in 80 s. The router then timed
the routed design with both corners loaded: setup +27.7 ps at the slow corner, hold +6.5 ps at
the fast corner, no wiring fault. The tree clocks the SRAMs 58 to 63 ps ahead of their bank
registers at the slow corner (sram_clocks.rpt of the tree stage).

=========================================  ================
Figure                                     route-I
=========================================  ================
global route overflow (edges)              0
detailed route violations                  0
detailed route time (8 threads)            80 s
setup WNS after routing, slow (router)     +27.7 ps
hold WNS after routing, fast (router)      +6.5 ps
cells in the final netlist                 112,264
SLVT share                                 4.8%
standard cells and macros over the L       58.2% (52.8% at the floorplan)
=========================================  ================

Sign-off
--------

``signoff run signoff/ptu.toml -j 4`` ran whole on that database (run signoff-01), in the modes
func, func_rcoff and shift at the slow, typical and fast corners. Its timing met everywhere:

======================  ============  ============
mode, corner            setup WNS     hold WNS
======================  ============  ============
func, SS                +25.6 ps      +23.3 ps
func, TT                +142.9 ps     +13.0 ps
func, FF                +212.7 ps     +7.4 ps
func_rcoff              as func       as func
shift, SS and TT        +836 ps       +23.3 ps
======================  ============  ============

The items that failed, from the report:

- structure: 29 unread inputs (the byte offsets reqN_addr[5:0] and axi_*addr[1:0], and
  dram_rd_last). The design ignores them by its interface description; they are now listed
  under ``[[allow]]`` with their reasons.
- electrical, port_buffers: "82 ports meet logic with no buffer or pad between". The ECO stage
  now inserts a buffer at each such pin (below).
- ir, drop/VDD: "3.7544 % (at most 2.4), 26.3 mV at clockgate$_2725 (312.768, 4.05)". Every
  other part of the die stays under 11 mV on VDD, VSS peaks at 10.5 mV and VDD_RC at 7.5 mV
  (per 25 um tile, from sign-off's voltage files). The drop is in the 10 um always-on strip
  below the RC region, whose VDD comes along two 1.6 um M8 straps from the nearest VDD bump at
  (225, 25), 30 to 110 um to the west, since the four sites over the region are VDD_RC and VSS.
  That strip holds the DRAM port adapter and the write-data clamps. Sign-off's power for the peak window is
  141.3 mW, of which VDD takes 120.7 mW against the plan's estimate of 60 mW and VDD_RC 20.7 mW against 16
  (``make power-window``, with 3 mW for each SRAM), so the grid was sized for half the current it carries.
  Not fixed in this pass.
- every other failure was a pending row with nothing left under it, which sign-off fails as
  stale; signoff/pending now holds only what still fails.

The router session of the ECO, timed one corner alone, read setup -13.2 ps (clock-gate
enables from dram_tr3_ready) and hold -8.6 ps on cmp_rreq_page[18] at the slow corner, where
sign-off read +25.6 and +23.3 on the same database. A two-session ECO built on that reading
(one round at the slow and one at the fast corner, run eco-01) was taken back, since sign-off
did not confirm the misses it repaired. The router's two-corner reading lay within 2.1 ps of
sign-off's for setup and 0.9 ps for hold.

ECO
---

Run eco-02 puts a BUFx2 at each of the 82 pins, legalizes it with every other cell locked and
routes the 164 nets again (clean in 2.5 s). That cost 24 ps of setup on the router's reading
(+3.7 ps), so the repair round now runs while setup is within 10 ps, and one round brought it
to +11.5 ps with hold at +6.5 ps.

Second whole run
----------------

``signoff run signoff/ptu.toml -j 8 --record`` ran whole on the final database of eco-02 (run
signoff-02, 57 minutes). Verdict: "SIGNOFF OPEN ptu (not signed off): 27 passed; open: ir".
Everything but the VDD drop passes, among them the electrical check with the 82 port buffers,
and the structure check with the unread inputs allowed. The buffers cost 10 ps of setup:

======================  ============  ============
mode, corner            setup WNS     hold WNS
======================  ============  ============
func, SS                +15.5 ps      +23.3 ps
func, TT                +138.5 ps     +13.0 ps
func, FF                +206.8 ps     +7.4 ps
func_rcoff              as func       as func
shift, SS               +822 ps       +23.3 ps
======================  ============  ============

The drop is unchanged at 3.7544% on VDD. The verdict lines are in runs/signoff-02.txt, and the
run wrote its main figures to runs/signoff.csv (written by sign-off's --record, not by hand).
``make checks checks-negative`` then passed on the routed netlist and on this run's files: the
scan shift through all 16 chains (24,269 flops), both four-state reset runs, the power-down run
on sign-off's final netlist, the power window (VDD 120.7 mW, VDD_RC 20.7 mW), the IR maps, the
SLVT share (4.8% of 112,347 cells) and the utilization of the L (58.23%), and every refusal. The
scan shift first failed to trace chain 10 on the routed netlist, because repair had put one of
the kit's clock inverters (CKINVDCx20) into the chain; the script now follows those as
inverters.

Open: VDD in the always-on strip
--------------------------------

The map of ``make ir-maps`` (drawn from run signoff-02's voltage files; the committed maps are now those of
signoff-05) shows the drop rising steadily from x = 250 um to the east edge inside the strip
and nowhere else. The current there comes in sideways over one 1.6 um M8 strap pair per 5.2 um,
so the lateral resistance of the strip sets the drop. Widening the M8 straps gains little,
because straps of 1 um and more need 1 um of spacing. The candidates for the next pass are VDD
straps on M8 and M9 over the RC region as a second supply of that grid, joined to the always-on
grid at the region's west edge and dropping into the strip, which turns the sideways feed into a
mesh 100 um wide; or a taller strip with a third M8 VDD strap, which alone brings an estimated
20 mV, still over the limit.
