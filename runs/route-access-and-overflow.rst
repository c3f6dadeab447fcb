Global route capacity and SRAM pin access
==========================================

Both runs used the tree stage's database on the placement of commit 84bde97.

Global route capacity
---------------------

With a third of the M2 and M3 tracks and a sixth of M4 to M7 held back, the global route ended
with overflow on tens of thousands of gcell edges, most of them in the middle band and the bank
channels of the west arm: 55,332 tracks of overflow on 42,718 gcell edges, and the global router
ended with congestion (the log lines are in tools/logs/route.txt).

=======================  ====================  ====================
Adjustment, M2 to M7     overflowing edges     total congestion
=======================  ====================  ====================
0.35, 0.30, 0.15         42,718                63,486
0.10                     1,570                 4,206
none                     6 to 10               7 to 10
=======================  ====================  ====================

The route stage now gives the global router every track. The edges left over lie at the SRAM pin
columns, and the stage stops when more than ``ROUTE_MAX_OVERFLOW`` edges overflow.

SRAM pin access
---------------

The first detailed route stopped before routing anything: 1,600 SRAM pins of six macros had no access
point, starting with g_bank[2].u_bank.u_way1.u_macro/rd_out[0] (log lines in tools/logs/route.txt).

The SRAM pins are 24 nm squares on M4, whose tracks run at 48 nm from 12 nm. The south macro row
(y = 1.08 um) had its pins half a track off, and the page buffers (y = 25.38 um) three quarters.
The north row was on track. Routing with ``-spread_off_track`` found no access either.

The tree stage now raises a macro whose pins lie between M4 tracks onto the next track (24 nm for
the south row, 12 or 30 nm for the page buffers) before anything else. The macro's M4 supply
stripes are 96 nm tall and its V4 vias 24 nm, so the vias made by the grid stage stay inside the
stripes. The check should move to the floorplan, where place_macro would put the pins on tracks.

====================================  ============  ============
Figure                                before        after
====================================  ============  ============
SRAM pins without access              1,600         0
====================================  ============  ============
