ECO of release 1.1 (run eco1-01)
================================

Release 1.1 adds IRQ_STATUS[3] and IRQ_ENABLE[3] and the ID 0x50540002 as an ECO on 1.0's final database
(build/final/ptu.odb of the rebuilt 1.0, whose DEF has sha256 8cd552f4...a1853e7 and whose netlist has
8af0b114...6ce8bc; run signoff-05 recorded no checksum, and the six timing models and the LEF
rebuilt from it equal its committed views byte for byte). The run is ``make eco1-gds`` and ``make -f eco/eco1_signoff.mk views`` with the flow of commit 0f779fc (a second
run in an empty ECO folder gave the same final DEF, sha256 0e2f0f5f..., and netlist), followed by
``signoff run signoff/ptu_eco1.toml --record`` whole in the same build folder.

Netlist difference
------------------

Synthesis of the patched RTL with 1.0's script and settings gave 77,905 cells against 78,441, and 12,108 registers
whose cones differ in structure from 1.0's, because the mapper chose other gates across the whole design. A
structural difference is therefore no guide. scripts/eco_cones.py simulates the cones of both syntheses on the same
random values of every register, port and macro output (three sets of 1,024 patterns, with ones drawn at a half,
nine tenths and one tenth) and compares each register's data pin. Six registers differ, exactly those the RTL patch
touches:

=================================================  ========  ==========
register                                           change    cone cells
=================================================  ========  ==========
u_ctrl.u_regs.irq_enable[3]$_SDFFE_PP0P_           added     10
u_ctrl.u_regs.irq_level$_SDFF_PP0_                 logic     6
u_ctrl.u_regs.irq_status[3]$_SDFF_PP0_             added     16
u_ctrl.u_regs.read_data[0]$_DFFE_PP_               logic     15
u_ctrl.u_regs.read_data[1]$_DFFE_PP_               logic     11
u_ctrl.u_regs.read_data[3]$_DFFE_PP_               logic     12
=================================================  ========  ==========

Where a net of the new cones has the signature of a net in 1.0's final netlist and reads the same registers and
ports, that net is used, so 32 gates and the two flops are created and 68 nets of the database are reused at the
cones' edge. The estimates for the goals, set before the layout run at about twice: 34 cells added (goal 70), 22
removed (goal 45), 146 nets routed again (goal 300); with buffered copies preferred the estimate reads 154. The equivalence checks of sign-off judge the result, so a false
match of signatures cannot pass unseen: equiv proved the ECO netlist equal to the patched synthesis, and rtl to
the patched RTL.

Steps
-----

===============  ============================================================================================
step             result (build/eco1/layout/change.log, hold/, import.log, repair.log, finish.log)
===============  ============================================================================================
patch            34 cells, 34 new nets; irq_enable[3] on clknet_leaf_593_clk_core beside irq_enable[0],
                 irq_status[3] on clknet_leaf_592_clk_core beside irq_status[0], both ungated as the patched
                 netlist clocks them
dead gates       22 removed (20 gates and 2 repair buffers of the old cones)
placement        fill taken out, every start cell locked; largest move from the wanted place 9.1 um, no start
                 cell moved
scan             irq_enable[3] joins chain 10 beside irq_enable[0], irq_status[3] joins chain 3 beside
                 irq_status[0]; clk_core chains of 1,630 and 1,631 flops; the chain list traced again from the
                 database equals 1.0's with the two insertions
held routing     127 touched nets, clock leaves included, routed in a scratch design in which the other 117,019
                 nets are special nets whose wires are fixed shapes: 6 markers; second round with the 113 nets
                 that pass within 0.3 um of a marker also free: 240 nets, no marker; their wires written into
                 the database, no wiring fault
repair           start cells locked and untouchable; setup -114.8 ps and hold +12.1 ps on extracted wires; one
                 round of 12 buffers, 4 hold buffers and 3 new cells resized gave +11.5 ps and +12.1 ps
finish           1.0's finish stage: fill, supply check, no wiring faults, DRC check clean
===============  ============================================================================================

The repair stage routes with the router's own incremental pass, so it routes neighbours again: 326 nets that
the held routing had left alone changed there. Our count of nets whose wires differ from 1.0's final DEF is
527, with 50 new nets.

What failed on the way
----------------------

- The first patch reused, for the core reset term, a net of the recompaction control whose signature matched
  because its extra terms are redundant. It brought in a path from engine_lock_page[16] through five OR levels,
  and setup read -272 ps after repair. A reused net must now read the same registers and ports as the new one.
- New gates first went to the middle of every pin they touch. A register's output also runs to its scan
  successor, up to 160 um away, which pulled five gates 60 um off and left -268 ps on the path from
  write_strobe to irq_status[3]. The gates now go to the middle of their inputs' drivers and their output's loads,
  and the new flops start on their sibling registers.
- With the router's incremental pass (run eco1-a, database of the first whole sign-off below), the 118 touched
  nets left 715 violations after the first pass, which the router mended by routing 742 untouched neighbours
  again: 953 nets rerouted against the goal of 300. The held routing above replaced it.
- The first held routing reused the reset synchronizer's own output for the new cones' reset term. That net was
  routed again around the held wires, its load rose to 24.8 fF, and the path from it to dram_rd_ready missed
  by 35 ps after repair. Of equal nets, a buffered copy with the fewest loads is now taken.
- Holding the wires through the repair as well (the nets whose pins the repair changed routed held, the others
  given back their wires from before the repair) left a repair buffer on a long wire and -128.8 ps at
  read_data[3], so it was dropped; the repair keeps the router's own pass.
- Sign-off's OpenROAD cannot read the router's database (schema 0.139 against 0.129), so [frozen] starts from 1.0's
  DEF.

Sign-off
--------

``signoff run signoff/ptu_eco1.toml -j 10 --record`` ended:

    SIGNOFF OPEN ptu_eco1 (not signed off): 29 passed; open: goals; not applicable: antenna, levels, faults, record
    fail nets_rerouted: 596 (at most 300)

==================================  ====================  ====================
figure                              1.0 (signoff-05)      1.1 (eco1-01)
==================================  ====================  ====================
setup WNS, SS                       +27.9 ps              +27.7 ps
hold WNS, FF                        +8.4 ps               +8.0 ps
port registers from the mean, SS    28.4 ps (signoff-04)  28.5 ps
IR drop VDD, VDD_RC, VSS            1.97, 1.62, 1.59%     1.94, 1.61, 1.57%
power in the peak window            141.5 mW              141.5 mW
mutants, all and control            27/30, 19/20          28/30, 19/20
frozen: added, removed, moved       .                     50, 22, 0 (resized 0)
nets routed again                   .                     596 (goal 300)
==================================  ====================  ====================

equiv proved the ECO netlist against the patched synthesis, and rtl against the patched RTL (485 of 74,829
points on random cycles, as for 1.0). frozen passed with the 22 removed gates and the two new flops excepted;
no start cell moved or changed size. The worst hold path at FF is req1_addr[14] to
g_lane[1].u_lane.lr_page[2], an input path of lane 1 that the ECO did not touch; its 0.4 ps loss against 1.0
was not traced. The first whole run (eco1-a, router's incremental pass) had read +27.8 ps, +8.0 ps and 953 nets.

Not run: a clean-clone ``make signoff`` of both levels, and the release runs.
