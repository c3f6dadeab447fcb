Release 1.3 on the spares of 1.2, first trial (run trial13-01)
===============================================================

Release 1.3 adds LOST_BANKS at 0x05C (RW1C): bits [3:0] record a refusal lost at the full intake of bank 0 to 3,
bit 4 a retry-log push that found the log full, and ID reads 0x50540003 (``eco/eco3/rtl.patch`` on 1.1's sources).
The trial asks whether that change fits the spare clusters of 1.2 in metal only and meets timing, before the
spare mix and the pitch near the register file are fixed. It ran in the working tree after commit 447c84a with the
trial's files not yet committed (``eco/trial13.mk``, ``flow/trial13_map.tcl``, ``flow/trial13_timing.tcl``).
1.2's final database did not exist yet, so the mapping ran on the insertion's connected stage
(``build/eco2/layout/eco2_3_connected.odb``, sha256 2c0af137..., 154 clusters, spare list sha256 9bf2a68f...),
whose spare places, tie nets and clock leaves are those of the final database but whose tie and leaf nets were
not yet routed.

The result: the change does not fit. It needs 140 gates and 7 flops, and 67 of the 147 spares that it takes lie
more than 25 um from the middle of their connections. On unrouted wires the two address-decode flops also miss
hold by up to 114 ps. Routing, timing on extracted wires and the frozen check on the trial's DEF were therefore
not run.

The RTL change
--------------

We first decoded LOST_BANKS in the apply cycle from the held address through ``mapped()``, with five flops as
the plan counts them. The netlist difference then found only read_data[0] changed (by the ID), because it tells
functions apart by random simulation, and a 14-bit address match is almost never drawn in its 3,072 runs: the new terms of
read_data[4:1] and of the two ``*_mapped_q`` flops looked unchanged. The patch now keeps LOST_BANKS out of
``mapped()`` and the hit vectors, decodes its address every cycle into two flops of its own (``write_lost_q``,
``read_lost_q``, on the ungated clock) and lets their outputs reach the error flags, so that every changed function
reads a new register. That costs two flops more than the plan, and both read clk_axi registers directly.

Synthesis in the spare cells' types
-----------------------------------

With only the spare gates, the flop and the ties allowed, synthesis gated the clocks of g_lane[*].lane_accepted
(32 bits) differently from 1.1's synthesis, and split a few clock-gate groups otherwise (read_data[5], read_count,
regular_next, walk[83:78]). The netlist difference refuses registers whose clock group changed, so 1.1's RTL is
synthesized in the same cells too (``build/trial13/synth11``) and the difference is taken between the two. Both
syntheses take about 40 s (104,974 and 105,298 cells). The difference against 1.1's final netlist:

===============================================  ========
figure                                           count
===============================================  ========
registers added                                  7
registers with changed logic                     7
cells to create (as spares)                      140
layout nets reused at the cone's edge            128
===============================================  ========

The changed registers are lost_banks[4:0] (37 gates), the two decode flops (28), read_data[4:0] (65) and the two
error flags (17). For read_data[1] the difference found a net of 1.1's mux with the old function and added 4 gates.
For the other bits it rebuilt the read mux from the registers up (15 to 24 gates a bit), because no net of 1.1's mux,
built from AO and OA cells, has the function of a net of the new one. A hand patch that ORs the new term onto each
old D net needs 3 or 4 gates a bit.

Mapping
-------

``flow/trial13_map.tcl`` takes for each patch cell the nearest free spare of its type, LVT first, and for each flop
a spare flop whose leaf is an ungated clk_core leaf like the patched netlist's, then stitches each used flop into a
different one of the shortest clk_core chains and traces the chains again. No cell was created, removed, moved or
resized (127,160 cells as at the start). 336 nets changed their pins.

=====  =========  ============  ============================
type   taken      beyond 25 um  in each cluster (LVT + SLVT)
=====  =========  ============  ============================
flop   7          1             2
inv    14         5             1 + 1
nand2  24 + 7     8             2 + 1
nor2   31 + 25    29            1 + 1
and2   7          2             1
aoi22  1          0             1
oai22  31         22            1
=====  =========  ============  ============================

The spares came from 40 clusters. 80 of 147 lie within 25 um of the middle of their connections, and the
farthest is 87.6 um away (an OAI22 of read_data's mux). The NOR2 and OAI22 of the clusters around the register file
run out first: the patch needs 56 NOR2 and 31 OAI22, where a point there reaches about 13 clusters.

Timing on unrouted wires
------------------------

As a check of the timing script, the mapped database was timed in the func mode at both corners before any routing
(changed nets without wires, so the figures are no result): setup on the trial's paths +179.0 ps (slow), but hold
-114.3 ps at the slow corner and -69.2 ps at the fast one, both into the decode flops::

  Startpoint: u_ctrl.u_axi.read_address[9]$_DFFE_PP_ (clk_axi)     clock at 279.6 ps
  Endpoint: spare_c107_flop_2 (read_lost_q, clk_core)                clock at 479.5 ps
  four spare gates, data at 377.4 ps, required 491.7 ps             slack -114.3 ps

The clk_core leaf of the register file's clusters arrives about 200 ps after the AXI slave's clk_axi leaf, and the
spare gates add only 44 ps. Wire will add some delay, but not 114 ps, and the mix has no delay cell.

What must change before the next trial
--------------------------------------

- The patch: either the difference learns to OR a new term onto an old D net (and to tell apart functions that
  differ on one address only), or 1.3's ECO is hand-written. Either brings read_data's part from 65 gates to
  about 20.
- The mix: even then the change needs about 95 gates as the rest is synthesized (about 60 written by hand), most of
  them NAND2 and NOR2, and two hold paths from clk_axi that need about 100 ps of delay, which BUFx4f cannot give in
  reach.

Not run or not checked
----------------------

- 1.2's final database (held routing, timing on extracted wires in func, func_rcoff and shift at SS and FF, and
  wire lengths): not run, as the mapping already misses the reach rule.
- The frozen check on the trial's DEF: not run. ``signoff/ptu_trial13.toml`` was tried with 1.0's final DEF as
  start: on 1.1's final DEF it fails base_layers only (1.1 changed cells) and passes V7, M8, V8 and M9, and on
  1.1's DEF with one cell moved by a site it fails base_layers with 17 of 18 items passed. The check compares the
  layers listed under ``layers``, so these are the layers above M7, not those that may change.
- The held routing runs on 8 threads, as 1.1's route script sets them.
- The 1.3 bench and reference model are not part of the trial, and the patched RTL was only synthesized.
