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
45.5 ps but misses the specification's 30 ps; section Port-register window below brings it inside.

CI (.ci/run) on a clean clone of 7e6a916 passed 14 of 14 steps in 15.5 minutes, the hand-made mutants included.

Run release-5 was ``signoff run signoff/ptu.toml --release -j 12 --out build/signoff/ptu_release`` in the clone of
signoff-11, with no pull between. It took 58 minutes and ended "SIGNOFF PASS ptu: 30 passed; not applicable: frozen,
antenna, levels, faults", the record check comparing runs/signoff.csv with signoff-11's figures (23 of 23).

Port-register window
--------------------

Sign-off's reading of signoff-11 put the port registers of clk_core up to 34.3 ps from their mean arrival at SS
(u_dram_port.port_request_q[25], 457.5 ps against 423.2 ps), past the specification's 30 ps. Sign-off's own
parasitics of that run, read on the final database in the flow's session, gave every port register's arrival
within 0.1 ps of its report. The 18 registers over 30 ps sat on three gated branches (port_request_q[24] to [29]
of the DRAM port, cmp_rreq_page[6] to [17] of recompaction control), and five more such branches lay 27.9 to 29.8 ps
late, all below one level-4 buffer of the tree (clkbuf_4_6__f_clk_core): a leaf buffer (BUFx4 or BUFx8), an ICGx1
gate and a BUFx12 after it, about 70 ps below the level-6 net where an ungated leaf takes about 45. The tree stage's sizing of
the buffers above late port registers stops at a clock gate, so it had left them. The flow's extraction of that
database read each port register's offset from the mean within 3.0 ps of sign-off's (-3.0 to +2.7 ps).

.. list-table::
   :header-rows: 1
   :widths: 14 12 40 34

   * - run
     - commit
     - change
     - result
   * - layout14-06
     - 0d0849c (6c7309f with the models)
     - ECO stage: every branch holding a port register more than 25 ps late takes its clock from the net above its
       driving buffer (nine lifts: eight clock gates onto the level-6 nets, one leaf buffer)
     - flow's reading -26.0 to +35.0 ps before, -26.1 to +24.6 ps after over its 1,711 port registers; router
       after the ECO setup +12.0 ps, hold +12.1 ps; no DRC or wiring fault; final DEF sha256 89f50814...
   * - signoff-12
     - 6c7309f, clean clone
     - ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12``, 73 minutes
     - SIGNOFF PASS ptu (29), but the window read 40.0 ps at SS: six gates lifted onto clknet_6_34__f_clk_core had
       raised its fanout from 10 to 16, 381 registers below it came 10.2 ps later, among them the scan chains' last
       registers (g_bank[3].u_bank.wt_data[237] feeds scan_out[12]), which sign-off counts as port registers and
       the stage did not
   * - layout14-07
     - bc17a27
     - port registers counted as sign-off counts them (paths from or to every port but the clocks, scan_en and
       test_mode: 1,742); a late gated branch whose gate drives one buffer loses the buffer and the gate, swapped
       to ICGx8DC, drives its registers; only a branch without a gate is lifted
     - eleven gates and one lift; flow's reading -26.0 to +24.7 ps; router after the ECO setup +11.7 ps, hold
       +12.1 ps; no DRC or wiring fault; final DEF sha256 21e6b200.... An ICGx4 in place of the ICGx8DC had left
       one branch, whose registers lie 60 um apart, with 50.6 ps clock edges at TT (35.1 ps with the x8)
   * - window-1
     - bc17a27, working tree
     - ``signoff run signoff/ptu.toml --only parasitics`` on layout14-07's final layout (16 minutes), its SPEF read
       on the final database over the stage's 1,742 port registers
     - -25.3 to +21.8 ps at SS, -20.2 to +18.1 ps at TT, -17.8 to +15.7 ps at FF

Run signoff-13 was ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` on a clean clone of 5583abc with an
empty build folder and an empty HOME: 89 minutes, make exit 0. The final DEF equals layout14-07's (sha256
21e6b200...), the LEF equals views/ptu.lef and the six timing models equal views/ptu_*.lib.

.. code-block:: text

   PASS  slack        54 of 54 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       24 of 24 items passed
   PASS  ir           3 of 3 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  rebuilt      7 of 7 items passed
   SIGNOFF PASS ptu: 29 passed; not applicable: frozen, antenna, levels, faults, record

   port_skew/func/SS/clk_core 0.025274 ns (at most 0.04545), u_dram_port.port_beat_q[21]$_DFFE_PP_/CLK at 0.398, mean 0.4232; 0 of 1740 port registers over
   port_skew/func/TT/clk_core 0.020219 ns (at most 0.04545), u_dram_port.port_beat_q[249]$_DFFE_PP_/CLK at 0.2967, mean 0.3169; 0 of 1740 port registers over
   port_skew/func/FF/clk_core 0.017824 ns (at most 0.04545), u_dram_port.port_beat_q[249]$_DFFE_PP_/CLK at 0.2379, mean 0.2557; 0 of 1740 port registers over
   slew/func/TT 34.011 ps (at most 60), g_bank[3].u_bank.commit_tag_b3[19]$_DFF_P_/CLK; 0 of 24348 pins over

The window is 25.3 ps at SS, 20.2 ps at TT and 17.8 ps at FF (34.3, 24.1 and 21.3 ps in signoff-11), in func and
func_rcoff alike; its furthest register is now an early one, port_beat_q[21], on an ungated branch that the stage
does not change. Every mode was timed again at SS, TT and FF:

.. list-table:: Worst slack in mode func (func_rcoff reads the same), from sign-off's report of signoff-13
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
     - +153.9 ps
     - +11.3 ps
     - dram_tr3_ready to a lane's valid copy
   * - FF
     - +216.2 ps
     - +3.7 ps
     - dram_rd_id[3] to the DRAM port's read buffer

Every own check, refusal and integration trial passed as in signoff-11: scan shift of 16 chains and 24,348 flops,
four-state reset and power-down checks, power window, IR maps (1.94%, 1.55%, 1.69%), SLVT 3.7% of 112,200 cells,
utilization 58.30%, the hand-off UPF and its refusals, the integration trial in six views and its refusals, and
``make crossing-skew`` (40.4 ps before to 54.4 ps after) with its refusal. ``make eco-negative``, new in this run,
put four buffers in front of one port register's clock pin on a copy of the routed database; the ECO stage read
+81.5 ps, lifted it once to +64.5 ps and stopped, as it must.

CI (.ci/run) on a clean clone of 5583abc passed 14 of 14 steps in 20.3 minutes, run beside release-6.

Run release-6 was ``signoff run signoff/ptu.toml --release -j 12 --out build/signoff/ptu_release`` in the clone of
signoff-13, with no pull between. It took 67 minutes and ended "SIGNOFF PASS ptu: 30 passed; not applicable: frozen,
antenna, levels, faults", the record check comparing runs/signoff.csv with signoff-13's figures (23 of 23), the
port-register window again 25.3 ps at SS.

MSHR change
-----------

After signoff-13 a defect of the page locks remained: the MSHR let a lookup join a page's tail before any other
check, and the one exception for lanes with no target left covered only an installed fill replayed as OK. A chain
marked by PAGE_UNLOCK's invalidate (RETRY) and a fill of an invalid record (FAULT) never install, so reads accepted
after the unlock's response joined the marked chain and got RETRY, and lanes that kept asking could keep such a
chain, and the bank's single fill buffer, in replay while the misses of other pages waited. Commit ab05172 leaves
marked entries out of the MSHR's tail match, lets a marked head retire without waiting for a lookup, and answers a
lookup of a FAULT replay from a lane with no target left at once. The bench gained the unlock scenarios of
doc/verification.rst (section Page locks and reset races); the input with two lanes asking from the lock's
response passes on the old RTL too in our bench, and the scenarios that fail there pass on the new one:

.. code-block:: text

   old RTL, 4 entries:  BENCH FAIL [3197] unlock_asking_first: hit latency 9 cycles: lane 2 ... page 040f4e4f1 ...
   old RTL, 13 entries: BENCH FAIL [2083] unlock_inside_replay: 10 of 476 reads ...
                        BENCH FAIL [2923] unlock_after_cut_lock: 15 of 467 ...
   new RTL:             BENCH PASS with 4 entries (page_locks) and with 13 (make bench-mshr13)

The RTL change means a new layout. Its first placement stopped in the RC supply check: legalization had moved
scan_clamp_15 3.3 um from the RC region's edge. The west clamps were packed up to the region's top, a row above the
last row that reaches the edge under the notch, and over the rows' end caps. Commit 057bfd6 puts each west clamp
on a free legal site before the end caps of the nearest row and holds it before legalization.

.. list-table::
   :header-rows: 1
   :widths: 14 12 40 34

   * - run
     - commit
     - change
     - result
   * - layout14-08
     - 057bfd6
     - the MSHR change and the west clamps held; ``make layout-final`` from synthesis, 13.6 minutes
     - 78,037 cells synthesized (24,348 registers), routed clean, setup +10.8 ps and hold +12.0 ps after the ECO
       stage (flow's extraction), LEF equal to views/ptu.lef, final DEF sha256 1ed6069617af6e41...
   * - window-2
     - 057bfd6
     - ``signoff run --only parasitics`` on layout14-08 (22 minutes), its SS parasitics read on the final database
     - port registers -25.4 to +25.3 ps from the mean at SS over 1,741 registers, against -27.0 to +27.9 ps on the
       flow's extraction
   * - signoff-14
     - 7ea79c5, clean clone
     - ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` with an empty build folder
     - 84 minutes, exit 0, SIGNOFF PASS ptu 29; final DEF equal to layout14-08's

The ECO stage found nine late branches, none behind a clock gate that drives one buffer, and lifted nine leaf
buffers, seven of them onto clknet_5_7__f_clk_core:

.. code-block:: text

   port register window on the routed database: mean 406.8 ps, 1741 port registers from -26.9 to +31.0 ps, 2 over 30 ps
   port register clocks: 9 late branches, 0 gates drive their branch, 9 lifted, 0 buffers removed, 13 nets routed again
   port register window after the change: mean 406.8 ps, 1741 port registers from -27.0 to +27.9 ps, 0 over 30 ps

Since the lifts load one trunk net, sign-off's own parasitics were read before the whole sign-off (run window-2),
which put every port register within 25.4 ps. Run signoff-14 then passed with every own check, refusal, integration
trial and the crossing window:

.. code-block:: text

   PASS  slack        54 of 54 items passed
   PASS  clocks       24 of 24 items passed
   PASS  ir           3 of 3 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  rebuilt      7 of 7 items passed
   SIGNOFF PASS ptu: 29 passed; not applicable: frozen, antenna, levels, faults, record

   port_skew/func/SS/clk_core 0.025311 ns (at most 0.04545), g_lane[2].u_addr_gen.port_q[15]$_DFFE_PP_/CLK at 0.376, mean 0.4013; 0 of 1739 port registers over
   port_skew/func/TT/clk_core 0.024953 ns (at most 0.04545), g_lane[2].u_addr_gen.port_q[15]$_DFFE_PP_/CLK at 0.2722, mean 0.2972; 0 of 1739 port registers over
   port_skew/func/FF/clk_core 0.024683 ns (at most 0.04545), g_lane[2].u_addr_gen.port_q[15]$_DFFE_PP_/CLK at 0.213, mean 0.2377; 0 of 1739 port registers over
   slew/func/TT 34.472 ps (at most 60), g_bank[1].u_bank.word_replay[6]$_SDFF_PP0_/CLK; 0 of 24348 pins over

.. list-table:: Worst slack in mode func (func_rcoff reads the same), from sign-off's report of signoff-14
   :header-rows: 1

   * - corner
     - setup
     - hold
     - worst hold path
   * - SS
     - +24.7 ps (the AXI read address to read_mapped_q)
     - +19.8 ps
     - dram_rd_data[235] to the DRAM port's read buffer
   * - TT
     - +149.6 ps
     - +17.6 ps
     - a bank's wq_open to a scan input of another bank's MSHR
   * - FF
     - +206.9 ps
     - +8.5 ps
     - req2_addr[30] to lane 2's page register

.. list-table:: Release 1.4 before and after the MSHR change, in sign-off's reading
   :header-rows: 1

   * - figure
     - signoff-13 (5583abc)
     - signoff-14 (7ea79c5)
   * - port registers from the mean at SS (TT, FF)
     - 25.3 ps (20.2, 17.8)
     - 25.3 ps (25.0, 24.7)
   * - setup at SS; hold at FF
     - +22.5 ps; +3.7 ps
     - +24.7 ps; +8.5 ps
   * - cells synthesized; final
     - 78,143; 112,200
     - 78,037; 113,901
   * - static IR drop VDD, VDD_RC, VSS
     - 1.94%, 1.55%, 1.69%
     - 1.99%, 1.69%, 1.64%
   * - power in the peak window
     - 142.0 mW
     - 140.6 mW
   * - crossing window (make crossing-skew)
     - 40.4 ps before, 54.4 ps after
     - 38.0 ps before, 49.7 ps after
   * - lines and branches covered
     - 99.5%, 99.1%
     - 99.6%, 99.3%

The own checks passed as before: scan shift of 16 chains and 24,348 flops, four-state reset and power-down checks,
power window, IR maps, SLVT 3.1% of 113,901 cells, utilization 58.42%, the hand-off UPF, the integration trial in
six views, ``make crossing-skew`` and ``make eco-negative`` (the stage read +102.7 ps on the copy, lifted once to
+88.6 ps and stopped), each with its refusal. The six timing models were written by ``make handoff-views`` on
layout14-08 and equal the rebuilt ones; the mean clock arrival at TT, which the port budgets count from, is now
297.2 ps on clk_core and 210.6 ps on clk_axi (clk_core 316.9 ps in signoff-13).

CI (.ci/run) on a clean clone of 7ea79c5 passed 15 of 15 steps, make bench-mshr13 among them, in 17.8 minutes,
run beside release-7.

Run release-7 was ``signoff run signoff/ptu.toml --release -j 12 --out build/signoff/ptu_release`` in the clone of
signoff-14, with no pull between. It took 62 minutes and ended "SIGNOFF PASS ptu: 30 passed; not applicable: frozen,
antenna, levels, faults", the record check comparing runs/signoff.csv with signoff-14's figures (23 of 23), the
port-register window again 25.3 ps at SS.

Free-frame FIFO tests
---------------------

A fault that writes the free-frame FIFO's tail entry in every cycle without a push passed every run of the bench,
since it shows only when the FIFO is full and a job then takes its oldest frame. Commit f10087d adds the scenario
``free_fifo_full`` and a check in the DRAM model that a page write lies in the oldest frame given and not yet
committed; commit 3870e93 adds the fault and a job taking the entry after the oldest to ``make mutants``
(doc/verification.rst, section Free-frame FIFO). The RTL and the layout are those of signoff-14.

.. code-block:: text

   free_entry_without_push caught 1/12 test=recompaction fail BENCH FAIL [8660] free_fifo_full: page write to 0000000000, in no frame given to the block
   frame_after_oldest caught 11/12 test=workload fail BENCH FAIL [2486] random_traffic: page write to e3779b1000 in frame 71bbcd88, but the oldest frame given is 40000000
   17 mutants caught, 3 listed survivors (invalid_before_mark mark_only_valid marked_head_waits), the bench passes without one

Run signoff-15 was ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` on a clean clone of 3870e93 with an
empty build folder and an empty HOME. It took 98 minutes, CI running beside it for the first 18, and exited 0 with
"SIGNOFF PASS ptu: 29 passed". The final DEF (sha256 1ed6069617af6e41...) is that of layout14-08 and signoff-14,
and every figure that sign-off records came out as in signoff-14, so runs/signoff.csv did not change. Coverage
stayed at 99.6% of lines and 99.3% of branches (2,531 of 2,540 and 912 of 918) and sign-off's mutants at 28 of 30
and 19 of 20. The own checks, refusals, integration trial, crossing window (38.0 ps before, 49.7 ps after) and the
ECO stage's refusal passed as in signoff-14.

CI (.ci/run) on a clean clone of 261ff71, the verification notes added to 3870e93, passed 15 of 15 steps in 17.6
minutes.

The release run begun in signoff-15's clone ended with its machine, before it reported. On a new machine with the
same versions of the four flow tools, run signoff-16 was the same command on a clean clone of 261ff71 (the commits
after 3870e93 change only the documents). It took 118 minutes, CI running beside it for the first 24, and exited 0
with "SIGNOFF PASS ptu: 29 passed". The final DEF (sha256 1ed6069617af6e41...) is again that of layout14-08, and
runs/signoff.csv did not change: setup +24.7 ps and hold +8.5 ps, the port-register window 25.3 ps at SS, 140.6 mW,
IR drop 1.99%, coverage 99.6% and 99.3%, mutants 28 of 30 and 19 of 20. The crossing window (38.0 ps before, 49.7 ps
after) and the ECO stage's refusal came out as in signoff-14.
Run release-8 was ``signoff run signoff/ptu.toml --release -j 12 --out build/signoff/ptu_release`` in the clone of
signoff-16, with no pull between. It took 89 minutes and ended "SIGNOFF PASS ptu: 30 passed; not applicable: frozen,
antenna, levels, faults", the record check comparing runs/signoff.csv with signoff-16's figures (23 of 23).
