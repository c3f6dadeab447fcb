Run signoff-08: make signoff of releases 1.0, 1.1 and 1.2 from a clean clone, every own check passing
=====================================================================================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` on a clean clone of commit 750045a with an empty build
folder (a link to a new folder under /var/cache) and an empty HOME, as a new user would run it. 750045a is
signoff-07's commit with the power-down check's fix (d4bd56d), make signoff's clock window (bf4299c) and the
power-down check made to fail, not fall back to 1.0's placed netlist, when sign-off's final netlist is missing
(750045a). The run took 187 minutes (the working tree ran the trial of release 1.3 beside it for part of that
time) and exited 0.

Verdicts
--------

.. code-block:: text

   == release 1.0
   SIGNOFF PASS ptu: 29 passed; not applicable: frozen, antenna, levels, faults, record
   == release 1.1
   SIGNOFF PASS ptu_eco1: 30 passed; not applicable: antenna, levels, faults, record
   == release 1.2
   SIGNOFF PASS ptu_eco2: 30 passed; not applicable: antenna, levels, faults, record
   rc=0

Every own check, refusal and integration trial of the three releases passed, and make clock-window ran at the end.
The four-state power-down check now reads each release's sign-off netlist: 1.0's build/signoff/ptu/layout/final.v
(21,308 always-on flops), and 1.2's with 21,584 always-on flops, of which 274 spare flops with open outputs are
watched at their pin; both pass every item (clamps at every net leaving the RC group, 400 translations with the
rail off, no always-on flop and no output port unknown, a recompaction committing after power-up). Its refusal
(an isolation synchronizer put into the RC group) ran on 1.0's netlist and failed as it must; 1.2's refusals are
those of the spare list, the fence and the LEF, listed below, and not this one.

Byte for byte
-------------

.. list-table::
   :header-rows: 1

   * - database
     - sha256 of the final DEF
     - as
   * - 1.0 (build/final/ptu.def)
     - 8cd552f48d7f66f2...
     - signoff-06 and signoff-07
   * - 1.1 (build/eco1/final/ptu.def)
     - 325016f23918e17f...
     - signoff-06 and signoff-07
   * - 1.2 (build/eco2/final/ptu.def)
     - 93c8a3142b888e97...
     - signoff-07 and run eco2-02

runs/signoff.csv was unchanged by --record (the rows of ptu, ptu_eco1 and ptu_eco2 that signoff-07 wrote).

Release 1.2's figures
---------------------

Sign-off's, the same as signoff-07's on the same DEF: setup +27.0 ps at SS, hold +7.95 ps at FF (+16.1 at TT,
+23.0 at SS), IR drop 1.945% on VDD, 142.0 mW, cells added 2,772, removed, moved and resized 0, nets routed again
1,147 (goal 1,212). Own checks: 16 scan chains of 24,271 flops shift 200 bits each; the chain check with the spare
list (2,772 spares in 154 clusters, 308 flops, 2,466 on VDD and 306 on VDD_RC); reset from X; the power window
(peak 3.547 hits a cycle, one write beat a cycle, 7 fills); SLVT 4.5% of 117,064 cells; utilization 58.99%; the LEF
equal to views/ptu.lef; no clock inverter among 117,074 instances; the IR maps; the integration trial; and the refusals (a flop named like a spare off every
chain, an RC spare outside the fence, a moved LEF pin). The clock window (build/clockwin/window.rpt): clk_core's
port-register window 31.4 ps on 1.1's database and 31.2 ps on 1.2's in our own reading, mean arrival 441.4 to
441.5 ps, the touched leaves 0.8 to 10.6 ps later, none driving a port register.

Release run (run release-4)
---------------------------

In the same clone, with no pull between: ``signoff run signoff/ptu_eco2.toml --release -j 12 --out
build/signoff/ptu_eco2_release`` took 52 minutes and ended "SIGNOFF PASS ptu_eco2: 31 passed; not applicable:
antenna, levels, faults" (record 23 of 23 against runs/signoff.csv, goals 7 of 7: cells added 2,772, nets routed
again 1,147). make signoff's own report folder, build/signoff/ptu_eco2, was left as it was.

Release 1.2 is signed off: sign-off passes whole and with --release, every own check passes in the same clone,
its LEF equals 1.0's (views/ptu.lef), and releases 1.0 and 1.1 pass again on DEFs byte-identical to their releases.
