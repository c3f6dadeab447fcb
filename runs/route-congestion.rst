Routing congestion in the west arm
==================================

The first complete route, on the placement of commit 84bde97 (53% utilization of the L, global
placement density 0.72), did not close. Global routing with every track left 6 overflowing
edges, but the router's own estimate already warned that 22% of the die asked for more than detailed
routing can fill, up to 144% near (136.8, 85.5) um.

Detailed routing stopped itself after 445 s on eight threads, with 174,180 violations left after
nine rounds (log lines in tools/logs/route.txt).

Cause
-----

The violations (shorts, end-of-line and cut spacing on M2 to M7) lie in the west arm only: in the
two bank channels and in the middle band between the macro rows, from x = 40 to 160 um. The placed
picture shows the middle band filled solid with cells, while the south-east part and the RC
region are half empty. The west arm holds eight SRAMs whose 267 pins each face the channels, the
banks' logic and both crossbars, so its local density is far above the 42% of the whole core.

Trials
------

The floorplan and placement scripts were run from copies in the build folder with one or two
settings changed, on the same netlist, and judged by the congestion estimate of the placement
report. Wider bank channels made it worse, since the logic then spread along the channels. A
larger die, with a lower placement density, cleared it.

=====  =============  ===========  ========  ==================  =============  ===========
Trial  utilization    density      channel   die over capacity   overflowing    setup after
                                                                 edges          placement
=====  =============  ===========  ========  ==================  =============  ===========
base   0.53           0.72         25 um     21%                 9              -33.6 ps
A      0.53           0.72         40 um     23%                 22             -81.5 ps
B      0.53           0.55         40 um     26%                 3              -28.8 ps
C      0.42           0.72         25 um     17%                 59             -1.0 ps
D      0.42           0.60         25 um     none                0              -254.7 ps
E      0.46           0.62         25 um     none                0              +18.6 ps
=====  =============  ===========  ========  ==================  =============  ===========

Trial E (die 351 x 234 um) was taken through the tree, routing, ECO and fill stages unchanged.

====================================  ==================  ==================
Figure                                base                trial E
====================================  ==================  ==================
global route overflow (edges)         6                   0
detailed route violations             174,180             0
detailed route time (8 threads)       445 s, stopped      1,534 s
setup WNS after routing, slow         -36.1 ps            -0.45 ps
setup TNS after routing, slow         -1.014 ns           -0.001 ns
hold WNS after routing, fast          +10.1 ps            +9.7 ps
check_wiring faults                   31                  0
====================================  ==================  ==================

On the final database of trial E, timed one corner a session on extracted wires, setup missed
by 8.5 ps at the slow corner (TNS 0.040 ns) and hold met by 9.7 ps at the fast corner. The SRAM
clock pins were 64 to 80 ps ahead at the slow corner and 33 to 45 ps at the fast one. Routing
and the repairs after the tree widened the spread of register clock arrivals from 25 to 69 ps at
the slow corner, and the port registers came within 28.7 ps of the mean, close to the 30 ps
limit. A round of clock-tree repair on the routed database made it worse and was undone.

New netlist
-----------

The RTL of commits b8fb179 to e3cb5ea gave a netlist with 23,883 registers in place of 20,675
and 14,840 um2 of cells in place of 14,018. The route stage now begins with the router's
routability check, which on the base placement of run route-03 says "not likely to route" and
on trial E "will route, but it is crowded". On the new netlist no trial passed it:

=====  =============  ===========  ====================  ===================  ===================
Trial  utilization    density      placement scripts     die over capacity    tightest area
=====  =============  ===========  ====================  ===================  ===================
F      0.46           0.62         e3cb5ea (clamps)      19%, "will not"      inner corner
G      0.42           0.60         e3cb5ea               18%                  inner corner
H      0.44           0.62         e3cb5ea               18%                  inner corner
J      0.46           0.62         those of trial E      20%                  middle band
=====  =============  ===========  ====================  ===================  ===================

Trial I (utilization 0.40) stopped in the grid stage, since a VDD bump found no strap on the
larger die. Trial J shows that the new netlist, not the clamps held on the region edge, brought
the crowding back. A larger die alone does not cure it: the west arm and the inner corner need
less logic or more room, for example logic of the banks and the response crossbar placed
toward the empty south-east part, which the floorplan owns.

The floorplan settings belong to the placement stage, so the repository's flow still uses
53% and 0.72. Trial E's layout is not the project's database. The figures after routing are
the router's own on extracted wires. Sign-off was not run on trial E.

Staggered bank rows at 53%
--------------------------

The placement picture of run place-02 and a map of the estimated routing demand (RUDY) drawn from
its DEF showed where the crowding came from. Each bank channel was hot along its whole length and
hottest where it opens into the middle band. Banks 0 and 2, and banks 1 and 3, stood at the same x,
so two channels opened into the band face to face and both banks' logic met there. The west 20 um
of the arm and the part of the south-east quarter west of the RC region were nearly empty.

Two changes came out of that. The south row stands half a bank east of the north row, so each
channel opens opposite a macro of the other row, and bank 3 reaches under the inner corner with the
dram_tr pins east of it. Placement is routability-driven and spreads to a lower density. All
trials kept the specification's 53% and were judged by the router's routability check on the
placed database. The floorplan now also puts the SRAM pins on the M4 tracks (they had been moved in
the tree stage), since the check found no access point for any of the 2,670 SRAM pins otherwise.

=====  ========  =======  =======  ================  ===========  ==========================
Run    rows      channel  density  estimated first   tightest     setup after placement
                                   pass violations   area
=====  ========  =======  =======  ================  ===========  ==========================
K      aligned   25 um    0.72     not likely        143%         +24.0 ps
L      aligned   25 um    0.60     70,253            130%         +28.1 ps
M      staggered 25 um    0.72     339,977           139%         +29.5 ps
N      staggered 25 um    0.60     48,061            122%         +21.5 ps
O      staggered 25 um    0.55     42,507            121%         +25.0 ps
P      staggered 30 um    0.60     43,506            121%         +24.7 ps
R      staggered 30 um    0.55     37,993            120%         +25.1 ps
S      staggered 30 um    0.50     8,313             121%         +26.1 ps
=====  ========  =======  =======  ================  ===========  ==========================

L and N were taken through the tree and routing. L's detailed routing stalled near 6,000
violations and N's near 650, both at the channel mouths (N: around (120..140, 100..140) um at the
mouth of bank 1 and (80..100, 60..100) um at bank 2), and both were stopped. A partial placement
blockage over each mouth (trial Q) broke the detailed placement check and was dropped. S went into
the flow: staggered rows, 30 um channels, routability-driven placement at a density of 0.50.
