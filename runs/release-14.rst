Release 1.4: the mended RTL laid out again
===========================================

Release 1.3's RTL broke five rules of the interface description: a lock lost to an invalid record, PAGE_LOCK
answered before a miss that hits of other pages had overtaken, PAGE_LOCK held by a committed job's old frame, the
reset epoch kept across a reset of both pins or overlapping resets, and a RELEASE or LOG_INFO entry lost to an AXI
reset. The mends reach the lanes, the banks, recompaction control and the register file, so release 1.4 is a new
run of the whole flow rather than a change on 1.2's spares. The runs below took the RTL of 5d7abff onwards.

Layout runs
-----------

Each layout ran ``make layout-final`` (and ``make handoff-views`` after it) on four threads; the flow took 12 to 15
minutes to the GDS and the hand-off 3.5 minutes. The figures are the router's own, on extracted wires.

.. list-table::
   :header-rows: 1
   :widths: 14 12 40 34

   * - run
     - commit
     - change
     - result
   * - layout14-01
     - 5d7abff, before the epoch module
     - first run of the mended RTL, SRAM check margin not yet in the constraints
     - routed clean, setup +17.3 ps, hold +8.9 ps; 78,073 cells synthesized (24,348 registers)
   * - layout14-02
     - 5d7abff
     - ptu_epoch module, SRAM setup and hold checks at 55 ps
     - routed clean, setup +20.3 ps, hold +8.8 ps; the pin placer had moved the pins, so the LEF differed from
       views/ptu.lef
   * - layout14-03
     - c8a07a7, pins PLACED
     - pins from views/ptu.lef
     - six M5 violations at the notch: the power grid did not cut its straps around pins that were only PLACED, and
       the flow went on to the GDS; the extraction of the hand-off refused the layout (RCX-0577)
   * - layout14-04
     - c8a07a7
     - pins FIRM, and the finish stage fails on any design-rule or wiring fault
     - routed clean, setup +22.2 ps, hold +5.5 ps, LEF equal to views/ptu.lef; crossing window 13.9 ps before to
       40.5 ps after, which misses the 22 ps that the chip was given (write_data[31] to command_page[31], hold at FF)
   * - layout14-05
     - 6df1f6a, clean clone
     - the crossing window as inter-clock uncertainty in the constraints
     - routed clean, setup +11.0 ps and hold +12.1 ps after the ECO stage, LEF equal to views/ptu.lef, final DEF
       sha256 514ca05d4d7896bc...; crossing window 40.4 ps before to 54.4 ps after

Sign-off
--------

Run signoff-11 was ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` on a clean clone of 7e6a916 with an
empty build folder and an empty HOME. It took 84 minutes and exited 0. The final DEF is byte-identical to that of
layout14-05 (sha256 514ca05d4d7896bc...), and the LEF that the hand-off wrote equals views/ptu.lef.

.. code-block:: text

   PASS  slack        54 of 54 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       24 of 24 items passed
   PASS  ir           3 of 3 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS ptu: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table:: Worst slack in mode func (func_rcoff reads the same), from sign-off's report
   :header-rows: 1

   * - corner
     - setup
     - hold
     - worst hold path
   * - SS
     - +22.5 ps (write_address[7] to write_hit_q[4])
     - +22.0 ps
     - dram_rd_id[0] to the DRAM port's read buffer
   * - TT
     - +153.8 ps
     - +11.0 ps
     - dram_tr3_ready to a lane's valid copy
   * - FF
     - +216.3 ps
     - +3.7 ps
     - dram_rd_id[3] to the DRAM port's read buffer

Every own check, refusal and integration trial passed: scan shift of 16 chains and 24,348 flops, chain check,
four-state reset check on the RTL, synthesized and final netlists (1,454 cycles, no unknown control output),
power-down check, power window and split, IR maps, SLVT 3.7%, utilization 58.29%, clock cells, the hand-off UPF
check on both netlists and its refusals, and ``make crossing-skew`` (40.4 ps before to 54.4 ps after, limits 22 and
27 ps) with its refusal. Sign-off's port-register window reads 34.3 ps for clk_core at SS, which passes its bar of
45.5 ps but misses the specification's 30 ps; it is listed as open in the README.

CI (.ci/run) on a clean clone of 7e6a916 passed 14 of 14 steps in 15.5 minutes, the hand-made mutants included.

Run release-5 was ``signoff run signoff/ptu.toml --release -j 12 --out build/signoff/ptu_release`` in the clone of
signoff-11, with no pull between. It took 58 minutes and ended "SIGNOFF PASS ptu: 30 passed; not applicable: frozen,
antenna, levels, faults", the record check comparing runs/signoff.csv with signoff-11's figures (23 of 23).
