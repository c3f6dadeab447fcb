Release 1.3 on the spares of 1.2 (run eco3-01)
===============================================

Release 1.3 adds LOST_BANKS at 0x05C and ID 0x50540003 as a metal-only change on 1.2's final database (run eco2-02,
final DEF 93c8a314...). This run took it from the trial's flow (run trial13-03) to the release at commits 92424ba to
cd61a44, in the working build, with ``make eco3-equiv-patch eco3-gds eco3-timing eco3-crossing eco3-equiv-layout``,
``make -f eco/eco3_signoff.mk views chain-check-spares lef-equal`` and ``signoff run signoff/ptu_eco3.toml --only
frozen,goals``. Sign-off's whole run of 1.3 at 130d34c is part of run signoff-09 (runs/signoff-09.rst), which failed the slew limit;
the section Slew below gives the fix of cd61a44 and what was run on it.

The patch
---------

eco/eco3/hand_patch.tcl is the trial's patch with three changes, each proved equal to 1.3's RTL before it was
mapped (``make eco3-equiv-patch``, under a minute): 7 flops, 65 gates and 14 delay cells.

- The trial's database read 18.3 ps of hold at FF from write_data[1] to a LOST_BANKS flop, where the crossing window
  of the integration notes asks 22. A second delay cell in place of each bit's buffer, behind the reset's AND2,
  fixed hold but took the reset path and the path from write_stage through the clear to -37.8 ps of setup at SS
  (both clk_core paths that arrive late). The two delay cells now sit on each bit's write_data input, where only
  the clk_axi paths pass.
- The strobe has no buffer branch off 1.1's path from write_strobe[0] to irq_status[3]: its value runs through a
  chain of five hold buffers and a rebuffer, every net of which lies on that path, so any tap loads it (the trial's
  database read 15.5 ps of setup at SS there, 1.2 read 27.1). An SLVT copy of the path's last inverter
  (eco1_cell_7, INVx1 RVT, 63 ps into 4.8 fF) from cluster c050 now drives irq_status[3], and the old inverter's
  input moves to c050's tie-low net so that it no longer loads the AO221 before it.

Mapping and chains
------------------

.. code-block:: text

   patch: 79 gates, 7 flops, 19 data pins
   mapping: 86 spares taken
   improvement: wire estimate 10391.5 um after nearest spares, 5941.7 um after 4 passes
   cells: 838182 as at the start, none created, removed, moved or resized
   spares by type: {and2 LVT 10} {aoi22 LVT 7} {buf LVT 8} {buf SLVT 1} {delay LVT 19} {flop LVT 7} {inv LVT 5}
                   {inv SLVT 6} {nand2 LVT 7} {nand2 SLVT 8} {nor2 LVT 14} {nor2 SLVT 6} {oai22 LVT 2}
   reach: the farthest spare is 34.4 um from the middle of its connections, 1 beyond 25.0 um

Each new flop now joins one of the shortest clk_core chains (1,630 flops), one a chain, where the trial let it join
any clk_core chain. The nearest members of those chains lie 3.6 to 78.9 um from the flops, and every next element
lies more than 15 um away (49.9 to 171.1 um), so each flop's scan output drives a buffer spare beside it, and its
scan input takes a delay spare (or a buffer where the delays ran out) beside the element before it. That is 14
spares besides the patch's 86; 2,672 are left in the spare list.

The chain check with the spare list (``scripts/check_floorplan.py --spares``):

================================ ================================================ =========
DEF                              clk_core chains                                  result
================================ ================================================ =========
trial13-03's final DEF           1,630 to 1,632 flops                             FAIL
1.3's final DEF                  1,630 to 1,631 flops (chains 2, 3, 4, 5, 8, 9,   PASS
                                 10, 11, 12 at 1,631)
================================ ================================================ =========

Routing
-------

The held rounds of 1.1, every other net as fixed shapes, closed in their first round for the 188 rewired nets with
0 markers, where they had stopped with 2,927 markers for the trial's nets (run trial13-02). That database read
21.99 ps of hold at FF on write_data[21] to command_page[21], a crossing path that the change does not touch (1.2
read 23.0). The capture clock was 1.1 ps later: clkbuf_2_1_0_clk_core's net, which drives a quarter of the clk_core
tree, carried 1.4 fF more, because _001078_ (the complement of refusals_lost[2], which the bit-2 AOI22 now reads)
ran 20.3 um on the M6 track beside it (build/eco3/probe/near.py, then scripts/clock_neighbours.py).

The rounds now also fail on any stretch of a rewired wire of 5 um or more on the track beside a clock wire, and the
next round blocks that stretch (scripts/clock_neighbours.py, scripts/def_add_blockages.py). The first round found 7
such stretches, which is the check seen failing, and the rounds closed in the sixth:

.. code-block:: text

   held routing, round 1: 188 nets routed, 0 markers, 7 stretches beside clock wires
   held routing, round 2: 188 nets routed, 2 markers, 1 stretches beside clock wires
   held routing, round 3: 229 nets routed, 0 markers, 11 stretches beside clock wires
   held routing, round 4: 229 nets routed, 0 markers, 3 stretches beside clock wires
   held routing, round 5: 229 nets routed, 0 markers, 4 stretches beside clock wires
   held routing, round 6: 229 nets routed, 0 markers, 0 stretches beside clock wires
   routing: held, every other net fixed, 229 nets routed in 6 round(s), 0 markers

From round 3 on, the 41 nets near round 2's two markers were routed with the rest. Against 1.2's final DEF, 228
nets differ (188 rewired, 40 of the 41), against 942 when the same nets were routed on the routed database in an
earlier pass of this run, and against the goal of 1,662. The rewired nets carry 5,167.6 um of wire, 191 to 214 um
at most (_001078_, eco3_scan_out_8, net43640). The finish stage finds 0 markers and 0 wiring faults on the whole
database, and the frozen check passes with no cell added, removed, moved or resized.

Crossing window
---------------

``make eco3-crossing``, on the final database with its hand-off SPEF, each corner and mode in its own session, in ps
(the window's edges are the smaller of the two slacks that each edge takes from):

========= ========== ========= ========== ========= ============= =============
corner    core>axi   core>axi  axi>core   axi>core  before        after
          setup      hold      setup      hold      clk_core      clk_core
========= ========== ========= ========== ========= ============= =============
SS        176.1      155.3     34.4       73.2      73.2          34.4
TT        388.0      104.7     309.0      42.9      42.9          104.7
FF        504.5      71.6      459.9      22.8      22.8          71.6
========= ========== ========= ========== ========= ============= =============

func_rcoff gives the same figures. The window is 22.8 ps before to 34.4 ps after clk_core, against the 22 and 27
that the chip was given, so it stands (1.2: 23.0 and 27.1). The early edge is 1.2's path to command_page[21], 0.2
ps less than in 1.2; the late edge is the strobe path, 7.3 ps more than in 1.2 through the SLVT copy.
``make eco3-crossing-negative`` feeds the same reports a late edge of 1,000 ps, and the table fails it.

Flow's analysis beside sign-off's
---------------------------------

``make eco3-timing``: each mode and corner in a session of its own on extracted wires (one corner a session, since
with both loaded the clock latencies mix), worst slack in ps, "change" for paths through the taken spares:

=========== ============== ============== ==============
mode        setup SS       hold SS        hold FF
            all / change   all / change   all / change
=========== ============== ============== ==============
func        +8.8 / +34.4   +22.4 / +73.4  +9.1 / +31.6
func_rcoff  +8.8 / +34.4   +22.4 / +73.4  +9.1 / +31.6
shift       +813.3 / ...   +22.4 / +73.4  +9.1 / +31.6
=========== ============== ============== ==============

The same script reads 1.2's final database as +8.1 ps of setup at SS and +9.3 ps of hold at FF, so the change
moves the block's worst paths by less than 1 ps. The trial's reading (+10.6 ps at clockgate$_135/ENA) lay 16 ps
below sign-off's +27.0 ps for 1.2. We traced the difference on 1.2's final database, timing the same paths in the
router's own analysis with its own extraction and with the SPEF that sign-off extracted for 1.2 (run
eco2-signoff-w1):

============================================ ========== ============= ========== =====================
path (1.2, SS unless named)                  flow,      flow, own     flow,      sign-off
                                             SDC first  extraction    sign-off's
                                                                      SPEF
============================================ ========== ============= ========== =====================
req1_valid to clockgate$_135/ENA             +3.0       +16.5         +34.5      +33.8
dram_rd_id[5] to read_head_route_q[2]        ..         +24.9         +27.5      +27.0 (worst setup)
req1_ready, output                           ..         +8.1          +22.1      +59.3
FF: target_op[29] to intake_size[61]/SI      ..         +9.3          +9.3       no less than +8.0
FF: req1_addr[14] to lane 1's lr_page[2]     ..         +9.9          +8.2       +8.0 (worst hold)
============================================ ========== ============= ========== =====================

- The trial's timing script read the constraints before extracting, and the port budgets take their reference
  register from the clock arrivals at that moment, so every input path lost 13.4 ps. The stage now extracts first.
  1.0's to 1.2's repair stages read the constraints in the same order; they are left as they are, so that those
  releases rebuild byte for byte, and their signed-off figures are sign-off's own.
- The rest is extraction: 18 ps on the clock-gate path, 2.6 ps on sign-off's worst setup path, 14 ps on req1_ready.
  Sign-off's output figure is another 37 ps better, because it times the outputs with its own port driver and load
  ([[timing.port]]), not with the flow's constraints.
- Hold at FF agrees within 0.1 ps on the path that the flow finds worst. Sign-off's worst hold, +8.0 ps at FF on
  req1_addr[14] to lane 1's lr_page[2], is an input path that the flow reads 1.7 ps better with its own
  extraction and 0.2 ps better with sign-off's SPEF: there the flow is the optimistic one.

So the flow's reading, used to judge the mapping between runs, is pessimistic by 2 to 18 ps against sign-off's on
the setup paths and within 2 ps on hold, and every path through the spares keeps 22 ps or more of slack in it.

Proofs
------

- ``make eco3-equiv-patch`` and ``make eco3-equiv-layout``: EQUIVALENT, with 1.3's own synthesis as the guide.
- ``make eco3-equiv-patch-negative``: the patch with axi_rdata[0]'s output inverter reading the patch's read value
  for bit 0 (hp_d0_x) in place of its register. The same job reports NOT-EQUIVALENT (exit 1) in under 4 minutes,
  so the release's own proof is seen to fail on a wrong patch.
- ``make eco3-equiv-patch-negative-clear``, a listed miss: the patch with bit 0's first delay cell reading
  write_data[1] in place of write_data[0], which changes lost_banks[0]'s next state. The job (registers free, mode
  replace) ended with no answer after 15 minutes (exit 2): with free registers the checker finds no relation and
  does not look for a trace. Two other jobs did not decide it either: registers paired one to one refuse the good
  patch too (synthesis's copies leave registers without a partner), and mode reset with both resets named and both
  clocks counted ran out of its 15 minutes.
- ``make eco3-equiv-patch-negative-reset``, the trial's listed miss, unchanged: read_error's AND2 reading
  write_lost_q in place of read_lost_q ends with no answer in the same job, and also with the resets named.

Slew
----

Sign-off's run of 130d34c (run signoff-09) failed its electrical check: 26 pins over the 0.32 ns slew limit at SS,
up to 0.55 ns, and 11 at TT. The flow had checked no slew. Every pin was on a net that the change lengthened:

- The complements of refusals_lost[0] to [3] (net43640, _001077_, _001078_, _001079_), which the AOI22s near the
  register file read. Driven by an x1 flop or a BUFx2, each now ran 190 to 214 um, and its own loads failed with it
  (eco1_cell_9, the scan successor u_req_xbar.ahead[10], the counter's adder).
- Scan links: a new flop joined its chain after the nearest member, so the link on to the next member ran 50 to 171
  um from one buffer spare (0.51 ns at g_bank[3].u_bank.nru[132]/SI).

Fixes (commit cd61a44):

- Each event is taken through a buffer spare at the event net's driver (a new patch record, ``anchor``, weights
  only that element's way to the old net) and a second buffer spare on the way, so that the flop's net gains a stub
  and the long wire has two strong drivers. The patch is now 7 flops, 65 gates, 14 delay cells and 8 buffers, and
  proves equal to 1.3's RTL as before.
- A new flop goes between the two members of a shortest chain whose link it lengthens least, its scan input
  starts at a delay spare beside the link's driver, and both its links take a buffer spare every 60 um.
- ``make eco3-timing`` reports the slew of every pin on the rewired nets against 0.32 ns.

.. code-block:: text

   mapping: 94 spares taken
   reach: the farthest spare is 115.8 um from the middle of its connections, 8 beyond 25.0 um
   held routing, round 1: 226 nets routed, 0 markers, 11 stretches beside clock wires
   held routing, round 2: 226 nets routed, 0 markers, 0 stretches beside clock wires
   func slow slew change 314.6 eco1_cell_9/D (0 pins over 320 ps)

122 spares are taken (94 for the patch, 28 on the scan links), 2,650 stay in the spare list. The eight beyond the
reach are the four anchored buffers, by design 105 to 116 um from the middle of what they connect, and the gates
that they pull. The held rounds closed in two rounds with 226 nets, and against 1.2's final DEF exactly those 226
differ. The flow's extraction reads slew about 20 ps above sign-off's parasitics (eco1_cell_9/D on 1.2: 304 ps
against 283 ps), so 314.6 ps leaves the rewired nets under the limit in sign-off's reading by our estimate.

What the final layout reads (commit cd61a44)
--------------------------------------------

Final DEF sha256 77935c6883975190..., in the working build. ``make eco3-crossing`` on it, with its hand-off SPEF:

========= ========== ========= ========== =========
corner    core>axi   core>axi  axi>core   axi>core
          setup      hold      setup      hold
========= ========== ========= ========== =========
SS        175.0      155.2     53.8       73.3
TT        387.2      104.6     321.4      41.6
FF        504.0      71.6      467.8      20.95
========= ========== ========= ========== =========

The window is 20.9 ps before to 53.8 ps after clk_core, and the target fails on the early edge: write_strobe[0] to
lost_banks[2] (spare_c051_flop_2/D) keeps 21.0 ps of hold at FF, 1.0 ps under the 22 ps that the chip was given.
The strobe reaches the LOST_BANKS bits through the enable NOR2 and inverter with no delay cell, and the new event
taps moved the gates that it passes. A delay spare after the enable (hp_nts) was tried: the mapping then took
other spares, a new flop's output net broke the slew limit at six pins in the flow's reading (340.9 ps at
g_bank[3].u_bank.mq_addr[57]/SI), and the try was reverted. This is a listed miss.

Sign-off on this layout, ``signoff run signoff/ptu_eco3.toml --only electrical,slack,clocks,frozen,goals,crossings``
(build/signoff/eco3-fix, 50 minutes): electrical 19 of 19, slack 54 of 54, clocks 24 of 24, frozen 11 of 11 and
crossings 6 of 6 passed, and the release's goals passed (cells added, removed, moved and resized 0; nets routed
again 226 against 1,662); the locked goals that need other checks' figures could not be judged in this subset. The
port registers lie within 29.7 ps of their mean clock arrival for clk_core at SS (1.2: 29.8 ps). Sign-off's worst slacks beside 1.2's (run signoff-08):

============ ================================================= ========== ==========
check        path (1.3)                                        1.3        1.2
============ ================================================= ========== ==========
setup SS     dram_rd_id[5] to u_dram_port.read_head_route_q[2] +27.8 ps   +27.0 ps
hold FF      req1_addr[14] to g_lane[1].u_lane.lr_page[2]      +7.0 ps    +7.95 ps
hold TT      spare_c112_flop_2/QN to release_entry[172]/SI     +14.4 ps   +16.1 ps
hold SS      target_op[29] to intake_size[61]/SI               +22.3 ps   +23.0 ps
============ ================================================= ========== ==========

No path loses more than 5 ps against 1.2. The hold at TT is a new scan link (write_lost_q's flop into the chain),
and the 0.95 ps at FF is on a lane-1 input path that the change does not touch, which was not traced.

Not run on this layout: a whole sign-off, the release run, and make signoff from a clean clone; the scan shift,
power-down, reset, IR and power own checks (they ran on 130d34c's layout in run signoff-09).
