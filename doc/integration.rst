Integration notes
=================

The PTU is a flat hard block for one DDR5 channel. It is L-shaped and fits around the compression engine, which
the top-level owner places in the block's notch. The views in views/ are release 1.4's, from run signoff-14 (a clean
clone of commit 7ea79c5), whose LEF equals 1.0's. The supply figures below come from release 1.0's run signoff-05
(commit acde71c) unless a table names another run; 1.4's static drop is 1.99%, 1.69% and 1.64% on VDD, VDD_RC and
VSS (run signoff-14).

Release 1.4
-----------

Release 1.4 is a new layout of the whole block, from RTL that holds the registers of 1.3 and mends five
behaviours that broke the interface description (its section Releases; the specification, section Release 1.4).
ID reads 0x50540004. For the chip:

- Masks: every layer is new, since the flow placed and routed the block again. 1.4 holds no spare cells. The
  layout is that of run signoff-14 (commit 7ea79c5), laid out from RTL in which a marked or FAULT miss chain can no
  longer be kept alive by lanes that keep asking (the interface description, Page locks). It replaces the earlier
  layouts of 1.4 (runs signoff-11 and signoff-13, commits 7e6a916 and 5583abc). The pins, the LEF and the port
  budgets are the same.
- The pins keep the shapes of views/ptu.lef, and the LEF that 1.4 gives equals views/ptu.lef byte for byte, so the
  slot, the pins and the blockages stay as they are.
- Timing models: views/ptu_*.lib, library ptu_MODE_CORNER, cell ptu, replaced by 1.4's. The mean clock arrival that
  the port budgets count from is clk_core 297.2 ps and clk_axi 210.6 ps at TT in sign-off's reading (run
  signoff-14). The port registers of clk_core lie within 25.3 ps of their mean arrival at SS (run signoff-14).
- The crossing budget of section Clocks at the ports is now part of the block's constraints, so sign-off holds
  the block to it. ``make crossing-skew`` reads 38.0 ps before to 49.7 ps after on 1.4 (run signoff-14).
- The reset epoch's flop (instance ``u_dram_port.u_epoch.epoch$_DFFE_PP_`` in the netlists) has no reset, by
  design. Four-state simulations of the block
  with DRAM traffic must give it a value first (0 or 1), as a deposit on the flop; otherwise the DRAM ids and every
  fill after them stay unknown.
- The hand-off UPF names the flat netlist's cells and the clamps' enable net (section Hand-off views).
- Supplies, bumps, port budgets, clocks, modes and reset lengths are those of 1.0 to 1.3.

Releases 1.1 to 1.3 below were made on 1.0's database with the flows under eco/, which run at commit 666e094.

Release 1.1
-----------

Release 1.1 is an ECO on the database of 1.0. It adds an interrupt for lost refusals: IRQ_STATUS[3] records a
refusal lost at a full intake or a retry-log push that found the log full, IRQ_ENABLE[3] gates it into irq, and ID
reads 0x50540002 (the interface description, Registers). For the chip, only software sees the change.

The pins, the outline, the LEF abstract, the port budgets, the clocks, the modes, the reset lengths and the power
intent are those of 1.0. The LEF that the ECO's database gives equals views/ptu.lef byte for byte, so the slot in
the chip stays as it is. 1.1's timing models are views/ptu11_*.lib, beside 1.0's views/ptu_*.lib, with the
library named ptu11_MODE_CORNER and the cell named ptu. The netlists, SPEF, SDC, UPF and IR maps of 1.1 come from
``make -f eco/eco1_signoff.mk views handoff-ir`` into build/eco1/handoff.

Release 1.2
-----------

Release 1.2 is a base-layer revision of 1.1 that adds spare cells and nothing else: 154 clusters of 17 spares
and a tie cell, 2,772 cells in all, placed in free sites of 1.1's final database with no cell of 1.1 moved (the
specification, section Spare cells; run eco2-02). Function, registers, ID (0x50540002), pins, outline, port
budgets, clocks, modes, reset lengths and power intent are 1.1's. For the chip:

- New masks: every base layer changes (the spare cells' diffusion, gates and contacts), and so do M1 to M7 where
  the tie nets and the branches of 149 clock leaves run, with 844 other nets moved to make room for them. The GDS
  is build/eco2/final/ptu.gds. M8, M9 and the bump sites are 1.1's.
- The LEF abstract equals views/ptu.lef byte for byte, so the slot, the pins and the blockages stay as they are.
- Timing models: views/ptu12_*.lib, library ptu12_MODE_CORNER, cell ptu. They have one table template more than
  1.1's, so they are committed of their own; the mean clock arrival that the port budgets count from moved by
  0.1 ps (clk_core 316.6 ps and clk_axi 223.8 ps at TT, against 316.5 and 223.7 in 1.1).
- The crossing budget of section Clocks at the ports holds for 1.2 as for 1.1 (23.0 ps before to 27.1 ps after,
  run crossing-2).
- The spare list, build/eco2/handoff/ptu_spares.txt, names every spare with its cell, place, domain, clock leaf
  and cluster, for the team that makes the next metal-only change. The netlists, SPEF, SDC, UPF and IR maps of 1.2
  come from ``make -f eco/eco2_signoff.mk views handoff-ir`` into build/eco2/handoff.
- Power and leakage: see the table below; the spares' inputs are tied low and their outputs open, so they leak and
  their 308 flops load the clock, but nothing switches in them.

doc/images/ptu12_spares.png shows the clusters over the layout (``make eco2-picture``, scripts/spare_picture.py).

Release 1.3
-----------

Release 1.3 is a metal-only revision of 1.2. It adds the LOST_BANKS register at 0x05C, which names the bank or the
retry log behind a loss that IRQ_STATUS[3] records, and ID reads 0x50540003 (the interface description, Registers
and Releases). 0x05C answered SLVERR up to 1.2 and answers OKAY in 1.3. The change takes 122 of 1.2's spares and
rewires them (the specification, section Release 1.3; run eco3-01, layout of commit cd61a44). 1.3 was not signed
off, and 1.4 replaces it. For the chip it would have meant:

- Masks: the base layers are 1.2's, so the chip keeps 1.2's base masks. M1 to M7 and the vias between them are
  new where the 226 rewired nets run; every other net keeps 1.2's wires, since they were held as fixed shapes
  while these were routed (sign-off's frozen check finds every cell, fill included, where 1.2 placed it). V7, M8,
  V8, M9 and the bump sites are 1.2's. The GDS is build/eco3/final/ptu.gds.
- The LEF abstract equals views/ptu.lef byte for byte.
- Timing models: views/ptu13_*.lib, library ptu13_MODE_CORNER, cell ptu. Their table templates differ from 1.2's,
  so they are committed on their own. The mean clock arrival that the port budgets count from is clk_core
  316.7 ps and clk_axi 223.8 ps at TT, against 316.6 and 223.8 in 1.2. No clock net was rerouted, and the held
  routing keeps new wires off the tracks beside clock wires; routed on the routed database in an earlier pass, the
  same change had moved clk_axi's mean by 1.1 ps.
- The crossing budget of section Clocks at the ports does not quite stand on this layout: ``make eco3-crossing``
  reads 20.9 ps before to 53.8 ps after with its hand-off SPEF, against the 22 and 27 ps that the chip was given.
  The early edge is write_strobe[0] to a LOST_BANKS flop, 21.0 ps of hold at FF. Until it is mended, the chip must
  keep the clk_axi pin within 20.9 ps before the clk_core pin for 1.3.
- The spare list, build/eco3/handoff/ptu_spares.txt, has the 2,650 spares left. The netlists, SPEF, SDC, UPF and
  IR maps of 1.3 come from ``make -f eco/eco3_signoff.mk views handoff-ir`` into build/eco3/handoff.
- Pins, outline, port budgets, clocks, modes, reset lengths, power intent and every other register are 1.2's.

doc/images/ptu_eco3.png shows the taken spares and the rewired nets (``make eco3-picture``,
scripts/eco3_picture.py).

Outline and placement
---------------------

The block is a 1.5:1 rectangle with its northeast quarter notched out. All coordinates are in um from the die's
lower-left corner, in orientation N.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - coordinates
   * - die (bounding rectangle)
     - (0, 0) to (334.584, 223.020)
   * - L outline, counter-clockwise
     - (0, 0), (334.584, 0), (334.584, 111.510), (167.292, 111.510), (167.292, 223.020), (0, 223.020)
   * - notch
     - (167.292, 111.510) to (334.584, 223.020), 167.292 x 111.510
   * - core (rows)
     - (1.080, 1.080) to (333.504, 221.940)
   * - RC region (VDD_RC)
     - (254.232, 10.370) to (333.504, 111.510)

- The block is placed in orientation N only, because each interface has its own edge and the notch must face the
  compression engine.
- The hand-off LEF gives the bounding rectangle as SIZE and states the L as an OVERLAP polygon, so that a placer
  sees the notch free, with obstructions over the L on M1 to M9. The notch holds no cell, pin, wire, obstruction
  or bump of the block on any layer, so the compression engine can fill it.
- The chip's technology LEF must define the OVERLAP layer. The kit's ASAP7 technology LEF carries that definition
  commented out, and OpenROAD then drops the polygon (warning ODB-0176) and sees the whole rectangle. The
  integration trial uncomments the three lines in a run-time copy.
- Signals inside the block use M1 to M7, and M8 and M9 carry its power mesh. The top may route over the L on M8 and
  M9 only where its own grid leaves room, and must not cut the block's bump landing straps.

Pins
----

The block has 1,291 signal pins. Each edge carries one group of interfaces, and the table gives the stretch that
each group takes. *Pin positions of the page-translation unit* lists every port with its layers and its stretch
along the edge, generated from the final DEF by ``make pin-table``, and the LEF gives each bit's place.

.. list-table::
   :header-rows: 1
   :widths: 22 54 12 12

   * - edge
     - interfaces and stretch (um)
     - layers
     - pins
   * - west, x = 0
     - - scan_in at y = 8.9 to 9.7
       - clk_core, clk_axi, rst_core_n, rst_axi_n, rc_isolate, scan_en and test_mode at y = 39.7 to 49.0
       - request lanes (reqN_*) at y = 49.1 to 109.8
       - scan_out at y = 178.4 to 180.3
     - M4, M6
     - 271
   * - south, y = 0
     - - translations (dram_trN_*) at x = 201.0 to 225.7
       - PTU memory port (dram_mr, dram_rd, dram_wd, dram_wack) at x = 252.3 to 315.7
       - dram_rd_last, which the block does not read, at x = 331.7
     - M5, M7
     - 818
   * - notch west edge, x = 167.292
     - cmp_wsize at y = 112.0 to 118.8, by the inner corner
     - M4
     - 36
   * - notch south edge, y = 111.510
     - cmp_rreq and cmp_rsize at x = 167.8 to 177.4, by the inner corner
     - M5
     - 51
   * - north, y = 223.020
     - AXI4-Lite (axi_*) and irq at x = 2.0 to 165.2
     - M5, M7
     - 115

Pins are 24 nm wide on M4 and M5 and 32 nm wide on M6 and M7. On the die edges they are 84 nm (M4, M5) or 69 nm
(M6, M7) long and reach the edge. The notch pins are 0.4 um long and end 0.1 um inside the notch edge.

The 87 pins on the notch edges end 0.1 um inside the L, because a pin that touches the notch blockage breaks
spacing inside the block. The LEF therefore leaves a slot in the obstruction of the pin's layer from each of them
to the notch edge, as wide as the pin and the layer's spacing on both sides, and the chip's wire reaches the pin
through it. Every pin on the outer edges touches the die edge.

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
     - the recompaction engine and its two page buffers (instance u_ctrl.u_rc_engine), in the RC region
   * - VSS
     - 0 V
     - ground of both, joined in metal inside the block

The block is fed from bumps on a 50 um grid whose first site is 25 um in from the die's lower-left corner. Of the
28 sites the notch removes 8. The map below is that of the power-grid stage (its bumps.csv), and
signoff/ptu.sources.toml gives the same sites as sign-off's feed points. Each pad is a 16 um square on the block's
M9 straps, centred on its site.

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - y \\ x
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

VDD has 8 bumps, VDD_RC 2 (the sites over the RC region) and VSS 10. There is no power switch on the die.

Power intent and the recompaction rail
--------------------------------------

The block's UPF describes two domains: PD_AO, the whole block on VDD and VSS, and PD_RC, the instance
u_ctrl.u_rc_engine, on VDD_RC and VSS. VDD_RC is a supply port that the top connects to its switched supply. The
power states are both rails on (both_on) and VDD_RC off with VDD on (rc_off). The top loads the block's UPF at the
block's instance and connects VDD, VDD_RC and VSS to its own supply nets.

Every output of the RC domain passes a clamp in PD_AO before it reaches any always-on logic. The library has no
isolation cells, so each clamp bit is one of the kit's AND2 cells (the RTL's ptu_clamp), and the UPF describes
them as isolation at the parent with clamp_open_q as the control, active low. No port is driven from the RC domain.

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - clamped signal
     - bits
     - value while clamped
   * - size_ready
     - 1
     - 0, so the engine takes no size record
   * - read_ready
     - 1
     - 0, so the engine takes no read beat
   * - write_request
     - 1
     - 0, so no page write is asked for
   * - new_code
     - 3
     - 0
   * - data_valid
     - 1
     - 0, so no write beat is offered
   * - data
     - 256
     - 0

A clamp passes its data when clamp_open_q or test_mode is high. test_mode therefore opens every clamp, and it must
be low whenever VDD_RC is off.

rc_isolate is asynchronous and goes through a two-stage synchronizer in clk_core. The chip's power manager switches
VDD_RC and drives rc_isolate in this order.

Power-down:

#. Raise rc_isolate. Within 4 clk_core cycles the block stops dispatching jobs and closes the clamps. It aborts a
   job whose commit has not been accepted, gates the engine's clock and holds its reset. A commit already accepted
   completes in the always-on domain.
#. Keep rc_isolate high for at least 32 clk_core cycles before VDD_RC starts to fall.
#. Switch VDD_RC off. Translation continues, a write that needs recompaction is answered RETRY and logged, and
   STATUS[1] reads 1.

Power-up:

#. Raise VDD_RC with rc_isolate still high, and wait until the rail is within its range. The block has no
   power-good input.
#. Lower rc_isolate.
#. The block waits until every read beat, size record and write acknowledgement still owed to an aborted job is
   in, then runs the engine's clock with its reset held for 8 cycles, releases the reset and opens the clamps one
   cycle later. The clamps open 12 clk_core cycles after rc_isolate falls at the earliest.

rc_isolate needs no minimum pulse. A pulse of any length, or one that the synchronizer misses, leaves the same
state. At chip power-up, rc_isolate must already be high when the core reset ends unless VDD_RC is up, because the
block starts the engine after the core reset whenever it sees rc_isolate low. While the core is in reset, the
engine is held in reset and the clamps are closed, whatever rc_isolate is.

Resets
------

rst_core_n and rst_axi_n are asynchronous and active low. Each goes through a three-stage synchronizer in its own
clock, and the logic behind it is reset synchronously, so both clocks must run while either pin is low. What each
reset clears is given in *Interface of the page-translation unit*, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - reset
     - minimum length
     - note
   * - rst_core_n alone
     - 8 clk_core cycles
     - the AXI slave must see the core reset through its synchronizer and withdraw a pending transfer
   * - rst_axi_n alone
     - 3 clk_axi cycles
     - the register file must drop its side of a handshake with the reset slave
   * - both together
     - 8 clk_core cycles
     - at power-up both pins are low together

- After a core reset the cache sweeps its sets, and reqN_ready rises 256 to 300 clk_core cycles after the reset
  ends. Every ready output is low while the logic behind it is in reset.
- The DRAM controller's PTU queues and the compressor's size channels must be reset by rst_core_n, with the same
  minimum length, and the AXI4-Lite master by rst_axi_n.
- In functional use scan_en and test_mode are tied or driven to 0.

Clocks at the ports
-------------------

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - port
     - period
     - what the block expects
   * - clk_core
     - 909 ps
     - the core clock, 1.1 GHz
   * - clk_axi
     - 1818 ps
     - clk_core divided by two at the source and in phase, so that every rising edge of clk_axi arrives at its pin
       together with a rising edge of clk_core at its pin
   * - both, in shift
     - 10 ns
     - scan shift, with scan_en and test_mode high

The block's constraints create both clocks at their pins with coincident rising edges, and the crossing between
them is timed as synchronous, with no synchronizer. The top must deliver the two clocks from one divider. The clk_axi
pin may arrive at most 22 ps before and at most 27 ps after the clk_core pin, at every corner and in both functional
modes. This budget is skew beyond the clock uncertainty (27 ps for setup, 8 ps for hold) and the 5% derate. From
release 1.4 on, the block's constraints charge every crossing path the side of the budget that hurts it, as
inter-clock uncertainty, so the flow repairs for the budget and sign-off's timing holds the block to it. In 1.0 to
1.3 it was only measured.

The budget comes from the worst slack of the crossing paths. If the clk_axi pin arrives d later than the clk_core pin,
the paths from clk_core registers to clk_axi registers gain d of setup slack and lose d of hold slack, and the paths
from clk_axi to clk_core lose d of setup and gain d of hold. The crossing therefore holds while d is at least minus
the smaller of the core-to-axi setup slack and the axi-to-core hold slack, and at most the smaller of the
core-to-axi hold slack and the axi-to-core setup slack, each the worst of its direction. The late edge is set at
SS by setup on the path from the AXI slave's write_strobe[0] to irq_status[3], which release 1.1 added, and the
early edge at FF by hold on the write data into the register file (write_data[21] to command_page[21]).

.. list-table:: Worst slack of the crossing paths in mode func, in ps (1.1: run crossing-1 at fb961d0; 1.2: run crossing-2 at c2f386a)
   :header-rows: 1

   * - release
     - corner
     - core to axi, setup
     - core to axi, hold
     - axi to core, setup
     - axi to core, hold
     - clk_axi pin window
   * - 1.1
     - SS
     - 177.6
     - 154.9
     - 27.2
     - 73.2
     - -73.2 to +27.2
   * - 1.1
     - TT
     - 389.1
     - 104.3
     - 305.0
     - 43.0
     - -43.0 to +104.3
   * - 1.1
     - FF
     - 505.4
     - 71.3
     - 459.3
     - 22.9
     - -22.9 to +71.3
   * - 1.2
     - SS
     - 177.5
     - 154.8
     - 27.1
     - 73.3
     - -73.3 to +27.1
   * - 1.2
     - TT
     - 389.0
     - 104.2
     - 305.0
     - 43.1
     - -43.1 to +104.2
   * - 1.2
     - FF
     - 505.3
     - 71.3
     - 459.3
     - 23.0
     - -23.0 to +71.3

We measured these with ``make crossing-skew``. Each corner is timed in its own session on the final database with the
hand-off SPEF, which is one extraction rule set for all three corners, so the three files agree but for rounding.
Only register-to-register paths count (41 clk_axi endpoints from clk_core, 369 clk_core endpoints from clk_axi), and
the script checks the launch and capture clock of every path. Mode func_rcoff gives the same figures, since the
clamp enable does not reach the crossing.

Sign-off's timing of 1.1 (run release-2) reads a wider window, 23.8 ps before and 57.2 ps after, as below. Its
reports keep only the worst path of each endpoint, so they show a crossing path only where it is its endpoint's
worst (8 of the 41 clk_axi endpoints for hold), and each figure is the worst of those. On the irq_status[3] path
OpenSTA reads 57.2 ps with sign-off's parasitics and 32.3 ps with the hand-off SPEF, against our 27.2 ps. About
25 ps of the difference is therefore extraction and 5 ps delay calculation. The budget takes the smaller reading,
from the hand-off SPEF that the top will time the block with.

.. list-table:: Sign-off's worst slack of the crossing paths in mode func, 1.1, in ps (run release-2)
   :header-rows: 1

   * - corner
     - core to axi, setup
     - core to axi, hold
     - axi to core, setup
     - axi to core, hold
   * - SS
     - 194.0
     - 149.5
     - 57.2
     - 72.1
   * - TT
     - 400.4
     - 100.5
     - 324.3
     - 44.1
   * - FF
     - 513.5
     - 68.6
     - 473.0
     - 23.8

The port budgets count from the mean clock arrival at the registers. Each timing model states it on its first
line, and the two releases give it as below (the models of 1.0 from run signoff-05, those of 1.1 from the ECO's
database of run eco1-02, views/ptu11_*.lib). The 1.1 arrivals are 0.4 to 0.8 ps later than 1.0's. On the one clk_core
path traced (runs/eco1-02.rst) the delay grows from the root buffer down, which fits the new flops' load on the
tree; clk_axi has no new sink, and the cause of its shift was not traced. The port registers lie within 28.4 ps of that mean for clk_core at SS in 1.0
(sign-off's reading, run signoff-04 on the same tree).

.. list-table::
   :header-rows: 1

   * - clock
     - release
     - SS
     - TT
     - FF
   * - clk_core
     - 1.0
     - 424.6 ps
     - 315.9 ps
     - 253.6 ps
   * - clk_core
     - 1.1
     - 425.2 ps
     - 316.5 ps
     - 254.0 ps
   * - clk_axi
     - 1.0
     - 290.8 ps
     - 223.3 ps
     - 184.3 ps
   * - clk_axi
     - 1.1
     - 291.3 ps
     - 223.7 ps
     - 184.6 ps

Port budgets
------------

A budget is the input or output delay that the top may take outside the block, counted from the mean clock
arrival at the block's port registers, that is from the top's clock edge at the pin plus the insertion delay above.
The minimum delay is 0 on every port. Sign-off drives every input with a BUFx2_ASAP7_75t_R and loads every output
with 4 fF, and the top must not present a weaker driver or a larger load without timing the block's Liberty model
with them.

.. list-table::
   :header-rows: 1
   :widths: 28 30 14 28

   * - interface
     - ports
     - clock
     - budget (input and output)
   * - request lanes
     - reqN_*
     - clk_core
     - 360 ps
   * - DRAM ports
     - dram_tr*, dram_mr_*, dram_rd_*, dram_wd_*, dram_wack_*
     - clk_core
     - 455 ps
   * - compressor
     - cmp_wsize_*, cmp_rreq_*, cmp_rsize_*
     - clk_core
     - 320 ps
   * - AXI4-Lite and interrupt
     - axi_*, irq
     - clk_axi
     - 820 ps
   * - scan data in the functional modes
     - scan_in, scan_out
     - clk_core
     - 360 ps
   * - every port in shift
     - all
     - both, 10 ns
     - 3 ns
   * - clocks, resets, rc_isolate
     - clk_*, rst_*, rc_isolate
     - none
     - asynchronous

No Liberty arc carries that mean, so the first comment line of each timing model states it, early and late
arrival averaged, after the block's clock pin:

.. list-table::
   :header-rows: 1

   * - corner
     - clk_core (ps)
     - clk_axi (ps)
   * - SS
     - 424.6
     - 290.8
   * - TT
     - 315.9
     - 223.3
   * - FF
     - 253.6
     - 184.3

Every port except reqN_ready and cmp_wsize_ready has a register next to its pin. Those two are combinational from
registers inside the block (never from an input pin) and are delivered within the same budgets.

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
     - the two domains and the clamps as isolation at the parent, in the names of the flat netlist
     - no
   * - ir_VDD.png, ir_VDD_RC.png, ir_VSS.png and NET.voltage.csv
     - static drop of each rail over the peak window, from the last sign-off run (``make handoff-ir``)
     - pictures in doc/images

The corners are those of the kit's libraries: SS at 0.63 V and 100 C, TT at 0.70 V and 25 C, FF at 0.77 V and 0 C.
Setup and hold are signed off at all three corners, and power and IR drop at TT. The Liberty models cover the two
functional modes only. Scan shift is timed flat, from the netlist, the SPEF and ptu_shift.sdc. Sign-off read the
same wire capacitance at every corner, because one set of RC rules serves them all. The SRAMs have typical timing
views only, so every path through them is an estimate with a 10% derate.

upf/ptu.upf stays the power intent of the RTL. It names the engine's instance (u_ctrl/u_rc_engine) as PD_RC and
the register u_ctrl/u_rc_ctrl/clamp_open_q as the isolation signal, and neither is left in the flat netlists. The
hand-off ptu.upf is therefore written from the routed netlist (``$(FINAL_RESULTS)/ptu.v``) by
scripts/handoff_upf.py. It keeps every command of upf/ptu.upf, supplies, port states and the power state table
included, and rewrites three words:

- PD_RC lists its leaf cells one by one. These are every cell named u_ctrl.u_rc_engine.*, the two page buffers
  among them, and the cells that the layout put into the RC group of the final DEF (repair and hold buffers,
  remapped gates and the region's clock buffers), since they are on VDD_RC as well. Brackets are escaped as in
  SDC and each name is braced, so that ``{u_ctrl.u_rc_engine.code_floor\[0\]$_DFFE_PP_}`` keeps its escape
  through the list split of a Tcl reader.
- The isolation signal is the net that reaches pin B of every clamp (u_ctrl.u_clamp_*.g_bit[*].u_and and the
  scan_clamp_* gates of the RC chains). Synthesis and repair buffer it, and repair may split it with inverter
  pairs, so each pin is walked back over buffers and inverters to the last net of its own polarity. That net is
  u_ctrl.u_clamp_data.pass, the OR of clamp_open_q and test_mode. The script fails when the clamps do not come
  back to one net, or when that net does not come from the clamp_open_q register.
- The sense stays low, because the AND clamps hold 0 while that net is low.

The same script then checks the written UPF against build/handoff/ptu.v and ptu_phys.v, and the hand-off stops on
any problem. It gives one line for each (the first 20 of a kind, then their count):

- an element, net or pin that the netlist does not hold
- a cell named u_ctrl.u_rc_engine.* that is not listed, or a listed count that differs from the netlist's
- an isolation signal that is not the clamps' enable, or a sense or clamp value that does not match AND clamps
- a command that differs from upf/ptu.upf in anything but the three words above
- a netlist that it cannot read to the end

ptu_phys.v also has every cell's supply pins, so there the elements must be exactly the logic cells whose supply
pin is on VDD_RC. Taps and fillers have no signal pin and are not listed. ``make handoff-upf-negative`` writes
the UPF of the synthesized netlist and passes only when the check refuses a copy with one element renamed, a copy
whose isolation signal is test_mode and a netlist with a line that is not Verilog. It runs in CI with the other
refusals.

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

IR drop shared with the chip
----------------------------

The specification's limit is 3% of each rail at 1.25 times that rail's peak, which is 2.4% at the peak. The block's
own analysis is static and takes ideal supplies at its bump sites (the feed points of each pad on M9), so it covers
the drop from the bump sites to the cells only. The drop in the package, the bumps and any chip-level grid adds to
it. The chip's drop from its supply to the block's bump sites, at 1.25 times the block's peak current, must
therefore stay within what the block leaves of the 3% on each rail, as the table gives it.

.. list-table:: Run signoff-05 (commit acde71c), peak window at TT
   :header-rows: 1
   :widths: 12 16 20 16 36

   * - rail
     - peak current
     - block's drop at the peak
     - at 1.25 x peak
     - left to the chip of the 3%
   * - VDD
     - 172.3 mA
     - 13.8 mV, 1.97%
     - 2.46%
     - 0.54%, 3.8 mV
   * - VDD_RC
     - 29.5 mA
     - 11.3 mV, 1.62%
     - 2.02%
     - 0.98%, 6.8 mV
   * - VSS
     - 201.9 mA
     - 11.1 mV, 1.59%
     - 1.98%
     - 1.02%, 7.1 mV

Release 1.1 draws the same peak power, and its drop is 1.94% on VDD, 1.61% on VDD_RC and 1.57% on VSS (run
release-2), so the shares above hold for both releases.

If the chip needs a larger share of a rail, the specification's limit for the block on that rail must come down
by as much. The per-rail IR maps show where the block's drop lies. The VDD figure is set by the always-on strip under the RC
region, which takes its VDD from the lines over the region (runs/ir-drop.rst).
