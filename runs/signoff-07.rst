Run signoff-07: make signoff of releases 1.0, 1.1 and 1.2 from a clean clone
=============================================================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` on a clean clone of commit 546aa57 with an empty build
folder (a link to a new folder under /var/cache) and an empty HOME, as a new user would run it. A first start on
db12bc6 stopped at once, because ``make deps`` called pip, which refuses to install into this machine's Python;
546aa57 takes Debian's matplotlib, as CI does. The run took 156 minutes and exited 2.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS ptu: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS ptu_eco1: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS ptu_eco2: 30 passed; not applicable: antenna, levels, faults, record
   make: *** [scripts/checks.mk:88: xcheck-rcoff] Error 1   (release 1.2's own checks)

Every own check and refusal of 1.0 and 1.1 passed, as did both integration trials. Of 1.2's own checks, all passed
but the four-state power-down (xcheck-rcoff), which stopped with a Python error before simulating: the 274
always-on spare flops drive no net, and the script looked up a net name for each always-on flop. Commit d4bd56d
watches such a flop at its cell's output pin; on 1.2's final netlist (from run eco2-signoff-w1, the same database)
the check then passes: 800 translations with the rail off, no always-on flop (21,584, of which 274 spares) and no
output going unknown, and a recompaction commits after power-up. The working tree's earlier eco-checks run had
passed this check only because, with no sign-off folder of its own, it fell back to 1.0's placed netlist; the make
signoff order avoids that, but the fallback remains in scripts/checks.mk.

Byte for byte
-------------

.. list-table::
   :header-rows: 1

   * - database
     - sha256 of the final DEF
     - as
   * - 1.0 (build/final/ptu.def)
     - 8cd552f48d7f66f2...
     - signoff-06
   * - 1.1 (build/eco1/final/ptu.def)
     - 325016f23918e17f...
     - signoff-06
   * - 1.2 (build/eco2/final/ptu.def)
     - 93c8a3142b888e97...
     - run eco2-02 in the working tree

1.2's GDS differs from the working tree's (2414ad41... against ffb78a1c...); the GDS was not compared further
(the DEF it is merged from is the same). runs/signoff.csv gained the 21 rows of ptu_eco2; the rows of ptu and
ptu_eco1 were unchanged.

Release 1.2's figures
---------------------

As run eco2-signoff-w1 read them: setup +27.0 ps at SS, hold +7.95 ps at FF (+16.1 at TT, +23.0 at SS), port
window 29.8 ps, IR drop 1.945% on VDD (1.62% VDD_RC, 1.57% VSS), 142.0 mW, cells added 2,772, removed, moved and
resized 0, nets routed again 1,147 (goal 1,212), mutants 28 of 30 and 19 of 20, lines 99.3%, branches 99.0%. Own
checks: 16 scan chains of 24,271 flops shift, the chain check with the spare list passes (2,772 spares, 308
flops), reset from X in the RTL, synthesized and final netlists, the power window (VDD 121.0 mW, VDD_RC 20.9 mW in
the window), SLVT 4.5% of 117,064 cells, utilization 58.99%, the LEF equal to views/ptu.lef, the IR maps, and the
refusals (a functional flop named like a spare off its chain, an RC spare outside the fence, a moved LEF pin).

Not in this run
---------------

- The clock window (make clock-window) was not part of make signoff; it is from bf4299c on, and ran in the
  working tree for run eco2-02.
- A whole make signoff with the fixed power-down check: not run in this session (the next release run).

Release run (run release-3)
---------------------------

In the same clone, with no pull between: ``signoff run signoff/ptu_eco2.toml --release --out
build/signoff/ptu_eco2_release`` ended "SIGNOFF PASS ptu_eco2: 31 passed; not applicable: antenna, levels,
faults" (record 23 of 23 against the rows that signoff-07 wrote into the clone's runs/signoff.csv, goals 7 of 7).
