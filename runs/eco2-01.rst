Run eco2-01: spare insertion of release 1.2, first pass
========================================================

Run on the working tree of commit 1100a41 (flow/eco2_spares.tcl, eco/eco2.mk), on 1.1's final database of run
eco1-02. The insertion reached held routing. Routing did not converge, so 1.2 has no final database yet.

Insertion
---------

The plan and placement came out as below (``make eco2-spares``, build/eco2/layout/spares.log).

.. code-block:: text

   registers: 21310 always-on, 2961 in the RC region
   dense pitch around 1397 always-on and 0 RC registers of u_ctrl.u_regs., u_ctrl.u_axi., u_ctrl.u_rc_ctrl.
   plan: 154 clusters (clamp_column 4, strip 3, grid_VDD 81, grid_VDD_RC 12, dense_VDD 33, fill_VDD 16, fill_VDD_RC 5)
   clusters: 154 created, 2464 cells
   placement: no start cell moved, largest move of a spare from its cluster centre 6.4 um, every register within 22.4 um of a cluster of its domain
   leaves: 1784 port registers and 212 hold endpoints excluded
   leaves: 136 leaves take the spare flops, 45 of the clusters on a gated leaf
   routing: 290 nets to route (154 tie nets and the leaves)

The first attempts failed in the plan, and each failure changed the stage before the next run:

.. list-table::
   :header-rows: 1

   * - attempt
     - result
     - cause and change
   * - 1
     - 195 clusters, 14 registers 25.1 to 27.4 um from a cluster
     - The 12.5 um pitch covered the 90% box of each module, and recompaction control spans most of the die. The
       intake registers in the 8.8 um strip west of bank 0 had no legal point within reach. The half pitch now
       serves the modules' control registers only, and a cluster for a register out of reach may stand nearer a
       row end and a halo.
   * - 2, 3
     - 209 clusters, c002 without a clock leaf within 15 um; then 173 clusters, c068 (clk_axi) without one within
       60 um
     - The half-pitch points were kept wherever a control register was in reach. They are now chosen greedily,
       each covering the most registers still out of the half pitch (33 in place of 89). A cluster with no leaf in
       reach widens the reach (to 30 and 60 um), and a clk_axi cluster whose leaves all drive port registers takes
       clk_core. The planning reach of the plain grid went from 20 to 23 um, since legalization moved cluster
       centres by far less than planned for (33 fills fell to 21).
   * - 4
     - 154 clusters, 152 leaves, only 2 clusters on a gated leaf
     - The leaf was called ungated when its own driver was a buffer, which leaves below a clock gate's buffers
       pass. A leaf is now ungated only when the root reaches it through buffers and inverters alone. This gives 136
       leaves, 45 clusters on gated leaves.

The chain check with the spare list passed on the connected DEF (2,464 spares, 308 flops, scan enables of 27,550
flops), and its fence refusal rejected a VDD_RC spare moved out of the region. The SLVT share of that DEF is 4.5% of
116,756 cells, 616 of them SLVT spares.

Held routing
------------

.. code-block:: text

   eco hold wires: 117019 nets held as fixed shapes, 290 to route (0 of them near the router's markers)
   held routing, round 1: no pin access for 112 cells of their clusters
   eco hold wires: 116698 nets held as fixed shapes, 611 to route (321 of them near the router's markers)
   held routing, round 2: no pin access for 80 cells of their clusters
   eco hold wires: 116474 nets held as fixed shapes, 835 to route (545 of them near the router's markers)
   held routing, round 3: 835 nets routed, 9205 markers

In round 1 the router stopped because 52 pins of spares in 7 clusters had no access point: legalization put those
cells under M1 and M2 wires of 1.1's nets, which the held routing keeps as fixed shapes. A new round was added for
this case: the nets with M1 or M2 wiring over every cell of such a cluster are routed too
(scripts/access_boxes.py, the --release-access option of scripts/eco_hold_wires.py). Round 2 found 5 more clusters
shut in, and round 3 routed but ended with 9,205 markers (4,287 end-of-line keep-out, 1,958 shorts, 1,645
end-of-line spacing), many between two held nets or a held net and a supply, after two minutes and without further
iterations. The run was stopped there.

Not yet known: whether the markers come from the released nets' remaining pin shapes or from the conversion of held
M1 wiring near the spares. The next run should look at a few markers in the layout before changing anything. Two
changes look likely to help: keep spares out of sites under M1 and M2 wires of other nets at placement (so that no
neighbour has to be routed again), and count the nets that the access rounds free against the nets_rerouted goal
(1,160).

Not run: the slew and load check on the touched nets, fill, GDS, the clock report before and after, sign-off of
ptu_eco2 and the metal-only trial of release 1.3, since they all need the routed database.
