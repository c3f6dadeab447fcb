Integration notes
=================

The PTU is a flat hard block for one DDR5 channel. It is L-shaped and fits around the compression engine, which
the top-level owner places in the block's notch. These notes give what the top needs to place, power, clock and
check it. Figures come from the final database of run eco-02 (commit ef10409), which is not yet signed off, and
its hand-off views (run handoff-01).

.. figure:: images/ptu_overview.png

   The final database of run eco-02: SRAM macros, the RC region, the notch and the clock tree, with the
   stretches of pins of each interface. Drawn by ``make final-picture`` (flow/picture_final.tcl).

Placement
---------

- The block is a 1.5:1 rectangle of 334.584 x 223.020 um with its northeast quarter notched out: the notch runs
  from (167.292, 111.510) um to the die's northeast corner, 167.292 x 111.510 um. It is placed in orientation N
  only, because each interface has its own edge and the notch must face the compression engine. The LEF gives no
  SYMMETRY for that reason.
- The hand-off LEF states the L as an OVERLAP polygon, so that a placer sees the notch free. The technology LEF
  of the chip must define the OVERLAP layer. The ASAP7 technology LEF of the kit carries that definition
  commented out, and OpenROAD then drops the polygon with warning ODB-0176 and sees the whole rectangle. We
  uncomment the three lines in a run-time copy for the integration trial.
- The LEF obstructs M1 to M9 over the whole L. The notch holds no cell, pin, wire, obstruction or bump of the
  block on any layer, so the compression engine can fill it. The top routes nothing over the block, and its
  bumps land on the block's M9 supply pins.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - interfaces
     - pins on each layer
   * - west
     - request lanes (reqN_*), clk_core, clk_axi, rst_core_n, rst_axi_n, rc_isolate, scan_en, test_mode,
       scan_in, scan_out
     - M4 151, M6 120
   * - south
     - translations (dram_trN_*) from x = 201 to 226 um, PTU memory port (dram_mr, dram_rd, dram_wd,
       dram_wack) under the notch, from x = 252 to 332 um
     - M5 469, M7 349
   * - notch inner edges, by the inner corner
     - cmp_wsize on the west edge of the notch, cmp_rreq and cmp_rsize on its south edge
     - M4 36, M5 51
   * - north (NW arm)
     - AXI4-Lite (axi_*) and irq
     - M5 63, M7 52

The ports, their widths, clocks and budgets are listed in *Interface of the page-translation unit*, section
Ports. Every port except reqN_ready and cmp_wsize_ready has a register next to its pin. Every pin on the outer
edges touches the die edge. The 87 pins on the notch edges end 0.1 um inside the L, because a pin that touches
the notch blockage breaks spacing inside the block. The LEF therefore leaves a slot in the obstruction of the
pin's layer from each of them to the notch edge, as wide as the pin and the layer's spacing on both sides, and
the chip's wire reaches the pin through it.

Timing budgets
--------------

The budgets count from the mean clock arrival at the block's registers, early and late averaged. The top must
deliver clk_core and clk_axi to the block's pins in phase, and clock its registers that face the block at that
arrival, after the block's clock pin. The first line of each timing model states it:

.. list-table::
   :header-rows: 1

   * - corner
     - clk_core (ps)
     - clk_axi (ps)
   * - SS
     - 417.7
     - 288.0
   * - TT
     - 308.6
     - 219.5
   * - FF
     - 246.4
     - 180.2

The outside may then take 360 ps for the request lanes, 455 ps for the DRAM ports, 320 ps for the compressor
ports and 820 ps for AXI4-Lite and irq, with BUFx2_ASAP7_75t_R drivers and 4 fF loads. The models carry no
clock uncertainty, so the top adds its own. The inputs req0_addr to req3_addr bits [5:0], axi_araddr and
axi_awaddr bits [1:0] and dram_rd_last are not read, and have no arc.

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

The block is fed from bumps on a 50 um grid whose first site is 25 um in from the die's lower-left corner. Of
the 28 sites on the die the notch takes 8. The four sites over the RC region are two VDD_RC and two VSS, and the
other 16 alternate VDD and VSS:

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - y \\ x (um)
     - 25
     - 75
     - 125
     - 175
     - 225
     - 275
     - 325
   * - 175
     - VSS
     - VDD
     - VSS
     - notch
     - notch
     - notch
     - notch
   * - 125
     - VDD
     - VSS
     - VDD
     - notch
     - notch
     - notch
     - notch
   * - 75
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD_RC
     - VSS
   * - 25
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD_RC

Each site is a 16 um pad over the block's M9 straps. The LEF gives VDD, VDD_RC and VSS as M9 pins, one PORT for
each site with the three or four strap pieces under its pad, where sign-off feeds the grid too (bumps.csv of the
power-grid stage and signoff/ptu.sources.toml).

.. figure:: images/ptu_supplies.png

   M9 supply straps and bump sites of the final database of run eco-02.

There is no power switch on the die. The chip's power manager switches VDD_RC and drives rc_isolate, and must
keep rc_isolate high for at least 32 clk_core cycles before VDD_RC falls and raise VDD_RC before it lowers
rc_isolate. Translation continues with VDD_RC off.

IR drop. The limit is 3% of each rail at 1.25 times its peak, that is 2.4% at the peak, and the block takes all
of it from its bump sites down to its cells. Drop in the package and bumps is outside the block. If the top feeds
the block through a chip-level grid instead, the limit must be divided between the two levels, since their drops
add, and the block's part will be smaller. Run signoff-02 measured VDD 26.28 mV (3.75%, open), VDD_RC 7.49 mV
(1.07%) and VSS 10.54 mV (1.51%) over the peak window. The per-rail maps are doc/images/ir_VDD.png,
ir_VDD_RC.png and ir_VSS.png.

Clocks and resets
-----------------

- clk_core is 909 ps. clk_axi is 1818 ps, divided by two from clk_core at the source with rising edges aligned,
  and it reaches its own port. The crossing inside the block is timed as synchronous with both clocks in phase
  at the pins. Inside the block clk_axi reaches its registers about 130 ps before clk_core at SS (table above).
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
described as isolation at the parent with clamp value 0 and the clamp enable as its control, because the library
has no isolation cells. The top loads the block's UPF at the block's instance and connects VDD, VDD_RC and VSS to
its own supply nets. The power states are both rails on, and VDD_RC off with VDD on.

Hand-off views
--------------

``make handoff`` writes every view into build/handoff from the final database in ``FINAL_RESULTS``
(build/final). The LEF and the timing models are also kept under views/, and sign-off fails when they differ from
the rebuilt ones ([[rebuilt]] in signoff/ptu.toml).

.. list-table::
   :header-rows: 1

   * - file
     - content
     - kept in views/
   * - ptu.gds
     - the routed block merged with the kit's cell layouts. The ten fakeram_256x128 SRAMs stay black boxes, since
       the kit has no layout for them, and no other cell may be empty.
     - no
   * - ptu.lef
     - abstract: the L as OVERLAP polygon, M1 to M9 obstructed over the L with slots to the notch pins, 1,291
       signal pins, VDD, VDD_RC and VSS on M9 at the 20 bump sites
     - yes
   * - ptu_func_SS.lib, _TT, _FF and ptu_func_rcoff_SS.lib, _TT, _FF
     - timing model of the block at its ports for each mode and corner: setup and hold at the inputs, early and
       late clock-to-output arcs, clock tree paths, pin loads and limits. Each is written in a session with its
       corner alone, from the mode's SDC without driving cells, on the parasitics of the routed wires.
     - yes
   * - ptu_SS.spef, ptu_TT.spef, ptu_FF.spef
     - parasitics of the routed block, one extraction a corner (ASAP7 has one set of rules)
     - no
   * - ptu_func.sdc, ptu_func_rcoff.sdc, ptu_shift.sdc
     - the block's constraints by mode as it is timed, with the reference pins of the port budgets resolved
     - no
   * - ptu.v, ptu_phys.v
     - the routed netlist with scan chains and the ten SRAM instances, without and with taps, fillers and supply
       pins
     - no
   * - ptu.upf
     - the two domains and the clamps as isolation at the parent
     - no
   * - ir_VDD.png, ir_VDD_RC.png, ir_VSS.png and NET.voltage.csv
     - static drop of each rail over the peak window, from the last sign-off run (``make handoff-ir``)
     - pictures in doc/images

Integration trial
-----------------

``make integration-trial`` reads the LEF and the six models as the chip's owner would, in OpenROAD. It places
the block 50 um into a chip die, with a rectangular stand-in for the compression engine that fills the
notch, and fails when an obstruction or pin of the block reaches into the stand-in, when the OVERLAP shapes do
not cover exactly the L, or when a signal pin does not reach its interface's edge along its own layer. It then
times every budgeted port through each model against the specification's budgets, with the top's registers at
the mean register arrival that the model states. ``make integration-trial-negative`` feeds a LEF whose M5
obstruction covers the notch and a model in which dram_mr_valid leaves 200 ps late, and passes only when the
trial refuses both. ``make signoff`` runs both on the rebuilt views.

On the views of run eco-02 the trial passed. func_rcoff gave the same slacks as func.

.. list-table::
   :header-rows: 1

   * - corner
     - worst setup slack at a port
     - worst hold slack at a port
   * - SS
     - +39.7 ps (dram_tr0_ready)
     - +68.3 ps (cmp_rreq_page[18])
   * - TT
     - +156.0 ps (dram_tr0_ready)
     - +46.6 ps (cmp_rreq_page[18])
   * - FF
     - +222.0 ps (dram_tr1_ready)
     - +28.3 ps (req2_op[0])

These slacks rest on the models, which carry no clock reconvergence pessimism removal across the block's
edge. Flat timing of the chip with ptu.v and the SPEF is the final word. No chip-level route to the pins was
tried.
