Run signoff-09: make signoff of releases 1.0 to 1.3 from a clean clone
======================================================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` on a clean clone of commit 130d34c with an empty build folder
(a link to a new folder under /var/cache) and an empty HOME. The run took 246 minutes and exited 2, because
release 1.3 failed sign-off's electrical check.

.. code-block:: text

   == release 1.0
   SIGNOFF PASS ptu: 29 passed; not applicable: frozen, antenna, levels, faults, record
   == release 1.1
   SIGNOFF PASS ptu_eco1: 30 passed; not applicable: antenna, levels, faults, record
   == release 1.2
   SIGNOFF PASS ptu_eco2: 30 passed; not applicable: antenna, levels, faults, record
   == release 1.3
   SIGNOFF FAIL ptu_eco3 (not signed off): 29 passed; failed: electrical; not applicable: antenna, levels, faults, record

Every own check, refusal and integration trial of the four releases passed, and so did make clock-window; the only
errors in the log are the expected ones inside the refusals (the crossing window against a late edge of 1,000 ps,
and the frozen check on a moved spare). For 1.3 that includes the patch's and the routed netlist's proofs, the
chain check (clk_core chains of 1,630 and 1,631 flops) and the crossing window (22.8 ps before to 34.4 ps after).

.. list-table::
   :header-rows: 1

   * - database
     - sha256 of the final DEF
     - as
   * - 1.0 (build/final/ptu.def)
     - 8cd552f48d7f66f2...
     - signoff-06 to signoff-08
   * - 1.1 (build/eco1/final/ptu.def)
     - 325016f23918e17f...
     - signoff-06 to signoff-08
   * - 1.2 (build/eco2/final/ptu.def)
     - 93c8a3142b888e97...
     - signoff-07, signoff-08 and run eco2-02
   * - 1.3 (build/eco3/final/ptu.def)
     - bf1fbd9972db7f10...
     - the working build at 130d34c

The electrical check failed the slew limit (0.32 ns) at 26 pins at SS, up to 0.55 ns, on the event nets that the
LOST_BANKS gates tap and on long scan links; run eco3-01, section Slew, gives the cause and the fix of cd61a44. The
layout of cd61a44 passes electrical and slack in sign-off, but has not had a whole sign-off or a clean-clone run.
--record added ptu_eco3's rows to runs/signoff.csv from this failing layout; they are not committed, since the
release's layout changed after it.
