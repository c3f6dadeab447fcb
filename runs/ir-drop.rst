VDD drop in the always-on strip
===============================

Sign-off's static analysis of run eco-02 read 3.75% (26.3 mV) on VDD at the RC domain's clock
gate, clockgate$_2725 at (312.8, 4.1) um, against the specification's 2.4% (runs signoff-02 and
signoff-03). Every other part of the die stayed under 11 mV on VDD.

Cause
-----

The always-on strip is the 10 um band of rows between the core's south edge and the RC region
(x 254.2 to 333.5 um). The four bump sites over the region carry VDD_RC and VSS, so the strip's
VDD arrives sideways from the west. Reading the final DEF, only one VDD strap runs the strip's
length on M8 (1.6 um wide at y = 4.68 um). The second one, at y = 9.88 um, stops at x = 251.7 um,
where the always-on grid keeps clear of the region. Two 0.288 um M6 straps run beside it. The
strip's M9 lines are 8 um stubs that reach no bump.

Sign-off's resistances are 0.401 ohm a square on M8 and 0.38 on M6, so the strip has 0.25 ohm/um
on M8 and 0.18 ohm/um with both M6 straps. Its cells draw 1.65 mW in the peak window (2.4 mA,
mostly the region's clock gates, the clock tree's roots behind them and hold buffers;
power/instances.tsv of signoff-02), spread over the 66 um from the region's west edge to the
last cell. A line fed at one end with a uniform load drops I R L / 2, which gives 14 mV along
the strip on top of the 8 to 9 mV already lost at its west end, so 22 to 23 mV against the
26.3 mV read.

Candidates
----------

We worked out each candidate by hand before running any.

==========================================  =================  ========================================
candidate                                   VDD at the east    cost
                                            end (estimate)
==========================================  =================  ========================================
taller strip, second M8 strap through it    about 17 mV        4 um of region height, and still over
                                                               16.8 mV
VDD bump at (325, 25), sites over the       about 10 mV        moves a VDD_RC bump and a VSS bump
region rebalanced                                              from the plan's map; VDD_RC fed from the
                                                               north half only
VDD straps over the region on M8 and M9,    about 13 mV        VDD_RC keeps half its M8 lines; bump
joined to the always-on mesh                                   map unchanged
move the strip's clock gates west           not estimated      the gates must stay beside the region's
                                                               clock entry
==========================================  =================  ========================================

The third one keeps the bump map of the specification and needs no change of the floorplan, so
we took it. Estimate: the region's west edge sits at 6 to 8 mV on VDD (voltage file of
signoff-02). Ten M8 lines cross the region at a 10.4 um pitch and four M9 columns tie them to the
strip's M8 strap at x = 264.7, 290.7, 301.1 and 311.5 um, so no stretch of the strip is more
than 26 um from a feed. The east columns carry about 1.2 mA through the mesh (3 to 4 ohm) and
down 10 um of M9, about 5 to 6 mV in all, which gives about 13 mV at the strip's east end. For
VDD_RC, with 9 of its 19 M8 lines and 11 of its 15 M9 lines left and 30 mA to carry, we expected
its worst drop to rise from 7.5 mV to 9 to 11 mV.

The grid tool cannot give one domain's grid a second supply on M8 and M9 alone (trial pdn-01 laid
VDD on M5 to M7 inside the region too). So flow/pdn_rc_vdd.tcl edits the grid after it is built:
every other VDD_RC line of the region on M8 (from the bottom) and every other M9 line that no bump
pad covers becomes VDD, with the M7-M8 and M8-M9 vias that joined it to VDD_RC removed, VDD vias
where two new lines cross, and each line extended across the gap to the always-on line it
continues. The stage stops if a new line meets no always-on line, and the grid check that follows
proves all three nets connected.

Runs
----

Run grid-1 applied the same script to the final database of eco-02 (cells and signal wires
unchanged) and ran sign-off's ir check on it (``signoff run signoff/ptu.toml --only ir``, own
output folder):

==========  ==================  ==================  =============================================
rail        signoff-02          grid-1              worst point (grid-1)
==========  ==================  ==================  =============================================
VDD         3.75% (26.3 mV)     1.88% (13.2 mV)     clockgate$_2725 (312.8, 4.1) um
VDD_RC      1.07% (7.5 mV)      1.46% (10.2 mV)     u_ctrl.u_rc_engine.clockgate$_429 (259.0, 14.9)
VSS         1.51% (10.5 mV)     1.51% (10.5 mV)     rebuffer4492 (158.9, 144.7) um
==========  ==================  ==================  =============================================

Both the VDD and the VDD_RC figures fell within the estimates. The pending row for the VDD drop
was removed. The grid change then went into the flow's grid stage, and the whole flow ran again
from the floorplan.

On the whole flow with the new grid (runs route-L and eco-03), sign-off read VDD 1.96% (signoff-04) and then
1.97% (13.8 mV at clkbuf_leaf_209_clk_core, (300.5, 5.1) um) in the closing run signoff-05, VDD_RC 1.62%
(11.3 mV) and VSS 1.59% (11.1 mV). Along the strip the worst drop now lies between 10.8 and 13.8 mV in every
10 um of x (power split report of signoff-05). The first attempt met the limit, so no second one was made.
