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
  That strip holds the DRAM port adapter and the write-data clamps. Not fixed in this pass.
- every other failure was a pending row with nothing left under it, which sign-off fails as
  stale; signoff/pending now holds only what still fails.

The laypnr session of the ECO, timed one corner alone, read setup -13.2 ps (clock-gate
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
