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

Cells and registers by unit at the freeze (run synth-03)
--------------------------------------------------------

We counted the synthesized netlist of the frozen RTL (commit 372b272, MSHR_ENTRIES = 4) by
unit with ``make cell-count`` (scripts/cell_count.py). Registers carry their unit's path, and
every other cell counts with the unit that most of its loads belong to. The count adds up to the
78,441 cells and 24,269 registers of synthesis, and the engine's share to the 10,016 cells of its
own module. The table by unit is in the specification (Budgets, Cells).

To see where the 6,054 registers of the fixes went, the RTL of each commit that changed its logic
since the first synthesis was synthesized again in a scratch tree (97ff532 only set the parameter's
default to 4), with the scripts and constraints of
commit 3aec044 and MSHR_ENTRIES = 4, four threads each. The frozen RTL gave the same 78,441 cells
and 24,269 registers there, so the steps below differ by RTL only. With those scripts the first
RTL gives 70,055 cells, 183 more than the 69,872 above, because the engine's hierarchy and the
clamp cells are now kept.

=======  ===========================================  ======  =========  =================================
commit   change                                       cells   registers  added registers
=======  ===========================================  ======  =========  =================================
1529cce  full-size RTL                                70,055  18,215
b8fb179  lane, address-generator and DRAM-port paths  70,959  18,952     +737 (address generators +660,
                                                                         DRAM port +65, lanes +12)
38e4581  bank, MSHR and request-crossbar paths        74,605  22,292     +3,340 (banks +3,048, MSHRs +236,
                                                                         request crossbar +56)
48cf098  one write-through of a record at a time      74,850  22,308     +16 (banks)
e48a438  recompaction and register-file paths         75,174  23,267     +959 (aligner +892, engine -495,
                                                                         recompaction control +414,
                                                                         register file +148)
962580b  four-entry refusal intake                    77,037  23,885     +618 (recompaction control +574,
                                                                         register file +44)
372b272  fill wait bound, commit and invalidate       78,441  24,269     +384 (banks, 368 of them page
         pages registered in the bank                                    copies and 16 for the fill wait)
=======  ===========================================  ======  =========  =================================

The three path commits and the page copies of 372b272 added 5,404 registers, the functional
fixes 650. The largest single groups are the registered SRAM words of both ways at B3 in every bank
(1,024 bits, replacing the 512-bit registered entry), the banks' split of the overflow rule's
popcount and above-index check (688), the four-entry intake's pages and sizes (656), the
aligner's output entry moved out of the engine (512 on each side), and the address generators'
registered bitmap and below-index mask (512).

Not done: the scratch syntheses were not placed, and their cell counts carry the same layout
estimate as every synthesis here.
