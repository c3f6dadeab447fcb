Release 1.3 on the spares of 1.2, second trial (run trial13-02)
================================================================

The second trial of release 1.3's change (LOST_BANKS at 0x05C and ID 0x50540003, ``eco/eco3/rtl.patch``) on
release 1.2's spares, after the first trial (run trial13-01) changed the mix: a second LVT NOR2 and an HB4 delay
cell in every cluster (run eco2-02). It ran at commit c2f386a on 1.2's final database of run eco2-02:
``make trial13-map trial13-route trial13-timing build/trial13/final/ptu.def trial13-frozen trial13-frozen-negative``.
The patch method is trial13-01's, unchanged.

The result: only metal and vias changed, as sign-off's frozen check shows, but the change still does not fit in
reach and misses setup at SS by 896 ps. Hold now holds.

Mapping
-------

.. code-block:: text

   spares: 2618 in the list
   patch: 140 gates, 7 flops, 14 data pins
   mapping: 147 spares taken
   connection: 147 new nets, 7 gates of the old cones left without a load
   cells: 838182 as at the start, none created, removed, moved or resized
   spares by type: {and2 LVT 7} {aoi22 LVT 1} {flop LVT 7} {inv LVT 14} {nand2 LVT 24} {nand2 SLVT 7} {nor2 LVT 41} {nor2 SLVT 15} {oai22 LVT 31}
   reach: the farthest spare is 87.2 um from the middle of its connections, 51 beyond 25.0 um
   routing: 333 nets to route

51 of the 147 spares lie beyond the 25 um reach (67 in trial13-01): 22 OAI22, 13 NOR2, 7 NAND2, 4 AND2, 3
inverters and a flop. The extra NOR2 helped; the OAI22 of the rebuilt read mux (31 of them, one a cluster) still run
out around the register file. The delay cell was not used: the synthesis of the patch takes only the gate types
of trial13-01 (eco/trial13.mk, TRIAL13_CELLS), and no hold fix was needed (below). The 7 new flops joined 7 clk_core
chains, 0.4 to 72.6 um from the flop they follow.

Routing
-------

1.1's held rounds, every other net as fixed shapes, stopped after their first pass with 2,927 markers (round 1;
the run was stopped in round 2). The trial's nets were then routed on the routed database, as the insertion's own
(flow/trial13_route.tcl): 333 nets, 0 markers, 0 wiring faults. Their wire totals 16,568 um, a median of 31.9 um
a net and 225.7 um at most (build/trial13/timing/wires.txt).

Timing on extracted wires
-------------------------

Each mode in a session of its own, both corners, in the flow's own analysis (build/trial13/timing):

=========== ============ ============ ============ ============
mode        setup SS     hold SS      setup FF     hold FF
=========== ============ ============ ============ ============
func        -896.0       +22.3        -2.4         +6.1
func_rcoff  -896.0       +22.3        -2.4         +6.1
shift       +813.3       +22.3        +859.4       +6.1
=========== ============ ============ ============ ============

The worst paths are the trial's own: free_count[3] to write_error passes nine spare gates in eight clusters
(c060, c113, c112, c040, c051, c107, c119, c059) and arrives at 2,206 ps against 909 ps. The mapping takes each
gate's nearest free spare of its type on its own, so that a chain of gates zigzags between clusters; the hold
misses of trial13-01 into the two decode flops are gone, the long wires now giving them +22.3 ps at SS and
+6.1 ps at FF (spare_c058_flop_2/SI at FF).

Frozen check
------------

``signoff run signoff/ptu_trial13.toml --only frozen`` against 1.2's final DEF: PASS, 9 of 9 items (base_layers,
ports, pins, pin_order, outline, V7, M8, V8, M9), with cells_added 0, cells_removed 0, cells_resized 0, cells_moved
0 and nets_rerouted 3,274. A copy of the trial's DEF with one spare NAND2 moved by a site failed it on
base_layers (make trial13-frozen-negative).

What must change before the next trial
--------------------------------------

- The patch, as trial13-01 found: 140 gates for a change that needs about 60 written by hand. Until the netlist
  difference can OR a new term onto an old D net, 1.3's change should be written as a hand patch on the spare
  types and proved equal to 1.3's RTL.
- The mapping: gates of one path should come from one or two clusters near the path, in path order, with SLVT
  copies on the critical chain, not each from its own nearest cluster.
- Then the mix can be judged again: the count of OAI22 is the patch's, not the change's.

Not run: 1.3's specification, bench and sign-off (the trial is not a release).
