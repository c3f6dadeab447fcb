First cell count and the choice of MSHR_ENTRIES
===============================================

The first synthesis of the complete RTL (commit 1529cce, MSHR_ENTRIES = 8, SS Liberty of the three
Vt flavours, clock gating, registers kept) gave 82,484 cells and 26,803 um2, the ten SRAMs
(14,045 um2) included. The plan had estimated about 50,000 cells and 9,000 um2 of standard cells.

We then synthesized the same RTL at four values of the parameter:

============  ======  =========  ==========  =============================
MSHR_ENTRIES  cells   registers  area (um2)  clock (synthesis estimate)
============  ======  =========  ==========  =============================
4             69,872  18,215     24,854      met, +4 ps
6             73,306  19,467     25,558      met, +3 ps
8             78,345  20,675     26,270      met, +1 ps
13            86,727  23,811     27,993      missed by 22 ps
============  ======  =========  ==========  =============================

The miss-tracking entries cost about 1,700 cells a step of four over the four banks, far less than
the plan assumed. Most of the rest is elsewhere: control and recompaction about 20,700 cells (the
aligner alone about 8,500), each bank outside its MSHR about 7,900, and about 12,600 inverters
because the kit's flops have only a QN output. MSHR_ENTRIES = 4 comes nearest 50,000 and is the
RTL's value. It stays within the accepted range of 4 to 16 and under the specification's ceiling of
100,000 cells.

The RTL timing fixes that followed added register copies, and the count at commit 372b272 is
78,441 cells (24,269 registers) at MSHR_ENTRIES = 4.

Not done: a reduction of the control block's area, which would be the next lever on the count.
