Early SRAM clocks
=================

The SRAM clock pins are taken off the clock net before the tree is built and hung back on it
afterwards, about 60 ps ahead of the mean arrival at their bank's registers (the page buffers
against the RC registers). Three versions of this step were run on the placement of commit
84bde97, with the same tree (BUFx12 root, BUFx4 to BUFx12, M5 wire values, 20 ps skew bound).

Cause
-----

First, one buffer per bank stood in the bank channel and took a tree net within 60 um. Only the
last two levels of the tree lie that close, so the SRAMs came 13 to 30 ps ahead::

    bank0   264  308.2  352.8  15.4  clknet_5_14__f_clk_core
    bank3   264  309.5  356.0  13.5  clknet_5_34__f_clk_core

Next, the buffer moved to the driver of any tree net within 200 um, and the search corrected its
estimate after every try. The offset at the slow corner was then 52 to 69 ps, but the long wire
from the buffer to the SRAMs gave the SRAM clock pins 180 to 215 ps of slew (the macro allows
227 ps), and the wire's delay, which does not scale with the corner, left way 1 of banks 0 to 2
only 2 ps ahead at the fast corner. This run also showed a script fault: the groups kept one
SRAM each, so way 0 of every bank was left without a clock. The script now stops when a macro
clock pin is open.

Fix
---

Each group now has a driver (BUFx12) right at its SRAM pins and a feed buffer at the tap's driver
or halfway to the SRAMs. The search tries taps, then feed sizes and places for the three best
taps. A clock gate's output is no tap, since its x1 drive slowed the whole RC tree by 12 ps.

Results
-------

Figures from ``scripts/clock_report.tcl`` on the tree stage's database (estimated wires), one
corner a session.

===========================  ============  ============  ==============
Figure                       one buffer    buffer at     feed and
                             at the tap    the tap       driver
===========================  ============  ============  ==============
SRAM ahead, slow (ps)        13 to 30      51 to 69      51 to 62
SRAM ahead, fast (ps)        not run       2 to 28       27 to 35
SRAM clock slew, TT (ps)     not run       167 to 199    54 to 57
register clock slew, TT      28.5          28.8          28.8
clk_core skew, slow (ps)     26.8          26.7          39.0
port registers off mean      13.9          11.7          12.8
===========================  ============  ============  ==============

The skew of 39 ps in the last column came from the page buffers' feed on the RC gate's output,
which the last change removes. The RC registers are not port registers, so the port window
(30 ps) held in every run.
