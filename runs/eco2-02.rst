Run eco2-02: spare insertion of release 1.2, placed in free stretches and routed on the routed database
=======================================================================================================

Run at commit 92c6cd0 (flow/eco2_spares.tcl, flow/eco2_route.tcl, scripts/spare_windows.py,
scripts/rerouted_nets.py, eco/eco2.mk) on 1.1's final database of run eco1-02: ``make eco2-gds``, then
``make -f eco/eco2_signoff.mk views``. It gives release 1.2's final database
(build/eco2/final/ptu.def sha256 93c8a3142b888e97..., GDS ffb78a1c2d88b069...).

What changed since run eco2-01, and why
---------------------------------------

Run eco2-01 stopped in held routing. Read again here, its log shows why: in round 3 the router found two spare
clock pins walled in (DRT-9911) and stopped after its first pass, so its 9,205 markers were those of an unrepaired
first pass and said nothing about the layout. Giving such pins the cluster-wide release of the shut-in round (as
for DRT-0073) led to round 4, where the router stopped after its first pass again: with every other net as fixed
shapes it found "more nets than tracks" at 1,720 places, all at spare clusters. The held routing was stopped
there.

The experiments below ran in the working tree between commits af47cf2 and 92c6cd0, each on the connected stage of
the insertion, with scratch copies of the routing script in /tmp (not committed); their counts come from
scripts/rerouted_nets.py against 1.1's final DEF, and the first also from sign-off's frozen check (2,200, where
the script counted 2,201).

.. list-table::
   :header-rows: 1
   :widths: 44 14 42

   * - routing and placement
     - nets whose wires differ
     - reading
   * - 290 nets routed on the routed database, the router keeping every wire and moving one only where a new
       wire cannot pass (the insertion of eco2-01, leaves' wires taken off)
     - 2,200
     - closed in two repair passes with no marker; 1,909 other nets moved, 1,212 of them within 1 um of a spare
   * - free sites with 3 or more of the six M2 tracks used kept out of legalization; 16-cell mix
     - 2,083
     - about the same clusters dominate: eight clusters moved 1,000 nets
   * - the same with the leaves' wires kept (only the branch to the spare flops is new)
     - 2,083
     - 92% of each leaf's old wiring stays
   * - ties only, leaves only (each other's pins disconnected), mix of 18 cells, leaf reach 15 um
     - 1,569 / 1,403
     - both matter; the branches came to 1,880 um (median 10.8 um)
   * - leaf reach 4 um from the flops
     - 1,910
     - the worst clusters (c065, c149, c021, c111, c117, c020) all stand in the densest wiring and spread over 5
       to 14 rows
   * - the seven worst cluster places kept out of the plan
     - 1,745
     - two of them improve, the clusters that replace them get as bad
   * - free sites with 2 or 1 M2 tracks used kept out
     - 2,015 / 2,196
     - clusters spread further; worse
   * - held nets marked dont_touch, or listed to the router as nets that give way last
     - 2,083 / 1,820
     - the router does not hold dont_touch nets; the second was not kept (small gain, and an option of the
       router's own)
   * - each cluster side by side in the nearest free stretch of one to three rows with an M2 track free along it,
       within 6 um, else legalized (61 + 23 + 6 clusters in stretches)
     - 1,703
     - clusters in 1 to 3 rows moved 4 nets each on average, those in 6 rows or more 24 to 59
   * - stretches up to 20 um away for clusters with none within 6 um, where the registers that only that cluster
       reaches stay within 24 um
     - 921
     - 129 clusters in stretches; but 84 control registers of the halved pitch ended beyond 12.5 um
   * - the same, with the control registers that only the cluster reaches within 12.5 um kept so (this run)
     - 1,147
     - 8 control registers at 12.5 to 13.0 um, from legalized clusters

Insertion of this run
---------------------

From build/eco2/layout/spares.log:

.. code-block:: text

   registers: 21310 always-on, 2961 in the RC region
   dense pitch around 1397 always-on and 0 RC registers of u_ctrl.u_regs., u_ctrl.u_axi., u_ctrl.u_rc_ctrl.
   plan: 154 clusters (clamp_column 4, strip 3, grid_VDD 81, grid_VDD_RC 12, dense_VDD 33, fill_VDD 16, fill_VDD_RC 5)
   clusters: 154 created, 2772 cells
   spare windows: 72311 in 1 row, 109977 in 2 rows, 119796 in 3 rows
   placement: clusters side by side in free stretches: 77 in one row, 42 in two, 9 in three (45 further than 6.0 um); the other 26 legalized around their point
   placement: 514 spares in free stretches moved by legalization
   placement: no start cell moved, largest move of a spare from its cluster centre 5.9 um, every register within 24.0 um of a cluster of its domain
   placement: control registers of the halved pitch within 13.0 um of a cluster, 8 of them beyond 12.5 um
   leaves: 1784 port registers and 212 hold endpoints excluded
   leaves: 149 leaves take the spare flops, 70 of the clusters on a gated leaf
   routing: 303 nets to route (154 tie nets and the leaves)

Legalization shifted 514 cells of the stretches, mostly by one site or one row, where 1.1's wires left a pin no way
in; no cell of 1.1 moved. Seventeen clusters took a leaf further than 4 um, where no eligible leaf was nearer: most within
16 um, c008 and c070 (beside the AXI slave, on clk_core) at 31.5 um and c016 at 61.5 um. 70 of the 154 clusters sit on a gated leaf (45 in eco2-01, with the 15 um leaf reach); a fix whose new register is ungated moves that
flop's clock pin to an ungated leaf in metal, as the specification says.

Routing and checks
------------------

.. code-block:: text

   routing: 303 nets with 5852 spare pins
   routing: 0 markers, 0 wiring faults
   rerouted nets: 1147 of 117359 (303 touched, 0 new, 838 near_spare, 6 other), 0 nets gone
   slew: 0 pins over the limit
   load: 0 pins over the limit
   touched: 303 nets, 0 of them with a slew or load miss
   worst slack max 11.2872 (own analysis, slow corner, both corners loaded)
   worst slack min 9.3077 (fast corner)

The router's first pass left 1,429 markers and its repair passes none; "near_spare" counts the other nets
whose changed wires lie within 3.5 um of a spare cell. The finish stage added fill and found 0 wiring faults; the
GDS merge reported 242 cells and the ten empty fakeram_256x128.

The goals of signoff/ptu_eco2.toml follow the rule of review row SP-5 on this plan: cells_added at most
2,772, nets_rerouted at most 1,212 (303 tie and leaf nets, as many again, twice that).

Clock window, before and after (SP-2)
-------------------------------------

``make clock-window`` (scripts/clock_report.tcl at SS, each database extracted in its own session), at commit
c2f386a (the working tree of that commit held only documents besides):

.. code-block:: text

   clock     registers_before registers_after mean_before mean_after window_before window_after over_30ps
   clk_core             24153           24461       441.4      441.5          31.4         31.2     52 -> 46
   clk_axi                118             118       302.6      302.6           2.5          2.5      0 -> 0

The 149 leaves that took spare flops arrive 1.5 ps later on average and 10.6 ps at most (_022523_, a gated
leaf of few sinks), and none drives a port register. Our reading of 1.1's window (31.4 ps) stays above sign-off's
(28.4 ps in run signoff-06); the spares move it by -0.2 ps.

Sign-off in the working tree (run eco2-signoff-w1)
---------------------------------------------------

``signoff run signoff/ptu_eco2.toml --out build/signoff/ptu_eco2_w1`` on the files of commit 195cf85, except that
[[rebuilt]] still compared 1.2's models with views/ptu11_*.lib: 29 checks passed (frozen 7 of 7, goals 7 of 7,
equiv, rtl, gatesim, crossings, drc, lvs, routing, slack 54 of 54, ir, power, clocks and the rest), and two failed.
rebuilt failed because 1.2's six models have one table template more than 1.1's; 1.2's own are now committed as
views/ptu12_*.lib, and ``--only rebuilt`` against them passed (7 of 7). record failed because runs/signoff.csv has
no row for ptu_eco2 until a run with --record.

Figures against 1.1 (signoff-06 and release-2 for 1.1, and a local run of ptu_eco1 from the same database):

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1
     - 1.2
   * - setup, worst, SS (dram_rd_id[5] to read_head_route_q[2] in both)
     - +27.7 ps
     - +27.0 ps
   * - hold, worst, FF (req1_addr[14] to g_lane[1].u_lane.lr_page[2] in both)
     - +8.5 ps (signoff-06), +8.0 ps (local run)
     - +8.0 ps
   * - mean clock arrival of clk_core, SS / FF
     - 436.2 / 259.2 ps
     - 436.8 / 259.7 ps
   * - port-register window (port_skew)
     - 28.5 ps
     - 29.8 ps
   * - nets routed again, cells added
     - 265, 43
     - 1,147, 2,772
   * - IR drop on VDD, power at TT, leakage
     - 1.94%, 141.5 mW, 1.44 mW
     - 1.945%, 142.0 mW, 1.45 mW

Both worst paths start at input ports, whose budgets count from the mean clock arrival at the registers. The mean
of clk_core moved 0.57 ps later at SS and 0.44 ps at FF: the 308 spare flops count in it, and the 149 leaves that
they joined arrive 1.5 ps later on average in our clock report. That accounts for the setup change (-0.7 ps) and
the hold change at FF against the local 1.1 run (-0.05 ps). The port-register window grew 1.3 ps, of which the
mean explains about 0.6 ps; our own report reads the worst port register's arrival unchanged (472.7 ps) and no
joined leaf drives a port register, so the rest is not traced here. The window stays inside the specification's
30 ps by 0.2 ps.

Not run here
------------

- The crossing figures of 1.2 are run crossing-2 (doc/integration.rst, Clocks at the ports).
- The whole make signoff from a clean clone and the release run of ptu_eco2.
- scripts/access_boxes.py and the held rounds of eco2-01 are gone from the stage.
