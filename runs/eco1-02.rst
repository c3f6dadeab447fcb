ECO of release 1.1, second flow (run eco1-02)
=============================================

Run eco1-01 (runs/eco1-01.rst) left one sign-off item open: 596 nets routed again against the ECO's goal of 300.
Its held routing changed 240 nets; the rest came from the repair stage, which routed its 16 buffers and 3 resized
cells with the router's own incremental pass and so took up the wires of 326 untouched neighbours. This run is the
flow of commit b5d9114 on the same start (1.0's rebuilt final database, DEF sha256 8cd552f4...a1853e7), in the
working build: ``make eco1-gds`` and ``make -f eco/eco1_signoff.mk views lef-equal``, then
``signoff run signoff/ptu_eco1.toml --only frozen``. A second pass of the flow over its own results gave the same
final DEF, netlist and six timing models (sha256 compared).

What changed in the flow
------------------------

Every repair now holds each start cell and each net of 1.0 that the ECO does not route, and every net that a repair
changes is routed in the held rounds (the others' wires stand as fixed shapes), so the router takes up a neighbour
only near one of its own markers.

===================  ========================================================================================
stage                result (build/eco1/layout: prerepair.log, hold/, fix.log, hold_fixed/, repair.log)
===================  ========================================================================================
patch to scan        as in eco1-01: 34 cells, 22 dead gates removed, both new flops in the shortest clk_core
                     chains, 127 touched nets
repair on estimates  slew and load only, with a fifth of the limits in hand: 6 buffers; setup and hold wait,
                     because estimated wires read 1.0's paths far faster than extraction does (read_data[3]
                     +135 ps estimated, -25 ps extracted after routing)
held routing         133 nets: 6 markers; second round with the 113 nets near them: 246 nets, no marker
repair on wires      extracted: setup -109.2 ps (write_strobe[0] to irq_status[3], a clk_axi to clk_core path),
                     11 pins over the slew limit; slew repair 3 buffers; the ECO's cells sized, threshold
                     voltage first: eco1_cell_3, _9, _10 and load_slew46763 to SLVT, eco1_cell_30 to LVT, all
                     at their drive, so their wires stay; hold: every path through the ECO's cells has 12 ps
                     or more, so no hold repair; setup +11.7 ps, hold +11.65 ps
held routing again   6 nets of the 3 buffers, no marker
last repair          with every net that the ECO did not route held as well: nothing it may change (one hold
                     endpoint of 1.0 under its 12 ps margin, below); setup +11.6 ps, hold +11.65 ps
===================  ========================================================================================

The sign-off command's frozen check on the final DEF: cells_added 43 (goal 70), cells_removed 22 (goal 45),
cells_resized 0, cells_moved 0, nets_rerouted 265 (goal 300).

Hold near the margin
--------------------

The worst hold endpoint in the flow's own analysis, event_count[34] from event_count[37] (a scan link of 1.0 that
the ECO does not touch), reads 12.20 ps on 1.0's database and 11.65 ps on the ECO's. Both clock paths arrive later
on the ECO's database, the launch by 0.86 ps and the capture by 0.95 ps, from the root buffer down
(clkbuf_1_0__f_clk_core +0.36 ps), which fits the two new flops' clock pins on the clk_core tree; the launch
flop's clock-to-output is 0.49 ps faster. The resizer, allowed to pad this path in a trial, added 14 buffers and
left its slack unchanged, so the ECO leaves paths of 1.0 alone.

What failed on the way
----------------------

- Setup repair on estimated wires before routing: the resizer works on the worst endpoints first, and with the
  margin these were paths of 1.0 (65 endpoints at -57 ps in its view) that it may not change, so it stopped with
  the ECO's path at -12 ps. Its sizing on estimates, in a trial, moved five cells to SLVT at four times the drive
  for a path that routed wires then read quite differently. Sizing moved after routing.
- A first sizing of the ECO's cells took, cell by cell, the choice with the most slack, which put the path to
  irq_status[3] at +213 ps with SLVT cells of four times the drive. It now takes the cheapest choice that reaches
  the target, threshold voltage before drive.
- With the nets released near the markers held during the repair on wires, the last repair still had one of them
  (free_entry[39] to old_base[29], 412 ps of slew after its detour) to buffer with the router's pass. The nets that
  the held routing has already routed are now free in the repair on wires.

The whole sign-off of this database ran in the clean clone of the release commit 591c77f, whose ECO gave the same
final DEF (sha256 325016f2...): runs signoff-06 and release-2 (runs/release-2.rst), SIGNOFF PASS.
