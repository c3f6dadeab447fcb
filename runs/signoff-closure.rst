Closing run
===========

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit acde71c with an empty build folder (run
signoff-05). It rebuilt synthesis, the layout, the hand-off views and the pictures, then ran the sign-off
command whole and our own checks. The final DEF and netlist were byte for byte those of run eco-03 in the
working build. The flow took about 10 minutes to the GDS, the sign-off about 65.

    SIGNOFF PASS ptu: 29 passed; not applicable: frozen, antenna, levels, faults, record

runs/signoff.csv is the record that the run wrote. Figures from its last line: setup_slack_ns=0.027949,
hold_slack_ns=0.00841, power_mw=141.52, die_area_um2=74619, synth_cells=78431, cell_area_um2=18132.

=====================================  ==================  ==================
figure                                 signoff-02          signoff-05
=====================================  ==================  ==================
verdict                                OPEN (ir)           PASS
setup WNS, SS                          +15.5 ps            +27.9 ps
hold WNS, FF                           +7.4 ps             +8.4 ps
VDD drop                               3.75% (26.3 mV)     1.97% (13.8 mV)
VDD_RC drop                            1.07% (7.5 mV)      1.62% (11.3 mV)
VSS drop                               1.51% (10.5 mV)     1.59% (11.1 mV)
port registers from the mean, SS       33.5 ps             28.4 ps (signoff-04, same tree)
clock inverters in data paths          6                   0
mutants, all and control               27/30, 16/20        27/30, 19/20
power in the peak window               141.3 mW            141.5 mW
=====================================  ==================  ==================

Our own checks after the sign-off command: scan shift through all 16 chains (24,269 flops), four-state reset
and power-down, power window, power split, IR maps, SLVT 4.1% of 114,271 cells, utilization 58.43% of the L, no
clock inverter of the kit, and the integration trial on the rebuilt views. Every refusal target saw its bad
input fail. The IR figures per rail are from the power split report, which reads sign-off's voltage files.

The release run then emptied this run's report folder, so the excerpts here are from the command's log and
our checks' reports (build/checks). The bench commits that followed (sharper tests for the surviving mutants)
were not judged by this run.

Not run: the refusals of the cell-count and pin-table scripts. An edit of scripts/checks.mk in ef7aa55 had cut
their rules, and make took the declared phony targets as done. They were restored in db27433, where both saw
their bad inputs fail.
