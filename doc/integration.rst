Integration notes
=================

The PTU is a flat hard block for one DDR5 channel. It is L-shaped and fits around the compression engine, which
the top-level owner places in the block's notch. These notes give what the top needs to place, power, clock and
check it. Sizes come from the routed database of run route-I, which is not yet signed off.

Placement
---------

- The block is a 1.5:1 rectangle of 334.584 x 223.020 um with its northeast quarter notched out: the notch runs
  from (167.292, 111.510) um to the die's northeast corner, 167.292 x 111.510 um. It is placed in orientation N only, because each interface has its own edge and the
  notch must face the compression engine.
- The hand-off LEF gives the bounding rectangle and the L as the block's outline, with obstructions over the L on
  M1 to M9. The notch holds no cell, pin, wire or bump of the block on any layer, so the compression engine can
  fill it.
- Signals inside the block use M1 to M7, and M8 and M9 carry its power mesh. The top may route over the L on M8 and
  M9 only where its own grid leaves room, and must not cut the block's bump landing straps.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - interfaces
     - layers
   * - west
     - request lanes (reqN_*), clk_core, clk_axi, rst_core_n, rst_axi_n, rc_isolate, scan_en, test_mode, scan_in,
       scan_out
     - M4, M6
   * - south
     - translations (dram_trN_*) from x = 201 to 252 um, PTU memory port (dram_mr, dram_rd, dram_wd, dram_wack)
       under the notch, from x = 252 um to the east edge
     - M5, M7
   * - notch inner edges, by the inner corner
     - cmp_wsize, cmp_rreq, cmp_rsize
     - M4 to M7
   * - north (NW arm)
     - AXI4-Lite (axi_*) and irq
     - M5, M7

The ports, their widths, clocks and budgets are listed in *Interface of the page-translation unit*, section Ports.
Exact pin positions come from the floorplan's pin placement (from the runs). Every port except reqN_ready and
cmp_wsize_ready has a register next to its pin, and its budget counts from the mean clock arrival at those
registers. The top must meet the budgets on its side: 360 ps for the request lanes, 455 ps for the DRAM ports, 320
ps for the compressor ports and 820 ps for AXI4-Lite. reqN_ready and cmp_wsize_ready are combinational inside the
block and are delivered within the same budgets.

Supplies and bumps
------------------

.. list-table::
   :header-rows: 1

   * - net
     - voltage
     - use
   * - VDD
     - 0.7 V, always on
     - everything but the recompaction engine, clamps included
   * - VDD_RC
     - 0.7 V, switched off the die
     - the recompaction engine and its two page buffers (instance u_ctrl.u_rc_engine)
   * - VSS
     - 0 V
     - ground of both, joined in metal inside the block

The block is fed from bumps on a 50 um grid whose first site is 25 um in from the die's lower-left corner. Of the
24 sites the notch removes 6. The four sites over the RC region are two VDD_RC and two VSS, the other 14 are VDD and
VSS in a checkerboard. The power-grid stage writes the bump list with net and position (bumps.csv in its build
folder), and signoff/ptu.sources.toml gives the feed points that sign-off uses.

There is no power switch on the die. The chip's power manager switches VDD_RC and drives rc_isolate, and must keep
rc_isolate high for at least 32 clk_core cycles before VDD_RC falls and raise VDD_RC before it lowers rc_isolate.
Translation continues with VDD_RC off.

IR drop. The limit is 3% of each rail at 1.25 times its peak, that is 2.4% at the peak, and the block takes all of
it from its bump sites down to its cells. Drop in the package and bumps is outside the block. If the top feeds the
block through a chip-level grid instead, the limit must be divided between the two levels, since their drops add,
and the block's part will be smaller. Peak currents (estimate): VDD about 86 mA, VDD_RC about 23 mA; the per-rail
IR maps give the measured figures (from the runs).

Clocks and resets
-----------------

- clk_core is 909 ps. clk_axi is 1818 ps, divided by two from clk_core at the source with rising edges aligned,
  and it reaches its own port. The crossing inside the block is timed as synchronous, so the top must deliver the
  two clocks to the block's pins with the relative arrival that the block's timing model assumes (from the runs).
- In scan shift both clock pins run at 10 ns.
- rst_core_n and rst_axi_n are asynchronous and active low, and both clocks must run while either is low. The
  minimum lengths are derived in *Interface of the page-translation unit*, section Resets: rst_core_n 8 clk_core
  cycles, rst_axi_n 3 clk_axi cycles, both together 8 clk_core cycles. At power-up both are low together.
- The DRAM controller's PTU queues and the compressor's size channels must be reset by rst_core_n, and the
  AXI4-Lite master by rst_axi_n.
- In functional use scan_en and test_mode are tied or driven to 0.

Power intent
------------

The block's UPF describes two domains: the top domain on VDD and VSS, and the RC domain, the instance
u_ctrl.u_rc_engine, on VDD_RC and VSS. It has no power switch, and VDD_RC is a supply port that the top connects to
its switched supply. Every output of the RC domain passes a clamp built from standard AND cells in the top domain,
described as isolation at the parent with clamp value 0 and the clamp enable as its control, because the library has
no isolation cells. The top loads the block's UPF at the block's instance and connects VDD, VDD_RC and VSS to its
own supply nets. The power states are both rails on, and VDD_RC off with VDD on.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - the routed block merged with the kit's cell and macro layouts
   * - LEF
     - abstract: L outline, pins with layers, obstructions on M1 to M9 over the L, power pins
   * - Liberty
     - timing model of the block at its ports, for the slow and the fast corner, in mode func
   * - netlist
     - the routed netlist with scan chains stitched and the ten SRAM macros as instances
   * - SPEF
     - parasitics of the routed block at each corner
   * - SDC
     - the block's constraints by mode (func, func_rcoff, shift), with the port budgets
   * - UPF
     - the two domains and the clamps as isolation at the parent
   * - IR maps
     - static drop on VDD, VDD_RC and VSS over the peak window

The Makefile builds every view from a clean checkout. The views are not kept in the repository.

Figures still to come from the runs: die size and pin positions, clock insertion delays at the pins, the Liberty
timing arcs, the bump list, the peak power of each rail from the workload, and the IR maps.
