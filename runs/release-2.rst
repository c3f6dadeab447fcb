Release 1.1 (runs signoff-06 and release-2)
===========================================

Release 1.1 is commit 591c77f. A clean clone of it beside the checkout, with build/ linked to an empty folder,
ran ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` whole (run signoff-06, 134 minutes). It rebuilt 1.0
from the committed files to GDS, its views, its sign-off and own checks, then the ECO, 1.1's views, 1.1's
sign-off and own checks, and exited 0:

    SIGNOFF PASS ptu: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS ptu_eco1: 30 passed; not applicable: antenna, levels, faults, record

Then, in that clone with no pull, each alone (run release-2):

    signoff run signoff/ptu_eco1.toml --release -j 14     57 minutes
    SIGNOFF PASS ptu_eco1: 31 passed; not applicable: antenna, levels, faults

    signoff run signoff/ptu.toml --release -j 14 --out build/signoff/ptu_release     70 minutes
    SIGNOFF PASS ptu: 30 passed; not applicable: frozen, antenna, levels, faults

report.json of both gives release true. The record check of the release runs compared the figures with
runs/signoff.csv as signoff-06's --record had written it in the clone; that file is committed after the runs. Its
ptu rows did not change; ptu_eco1's changed from eco1-01's (setup, hold, power, cell area, wire length).

The release run of ptu_eco1 emptied build/signoff/ptu_eco1, which held signoff-06's report of that level, so the
1.1 figures below are the release run's; signoff-06's verdict lines and its rows in runs/signoff.csv agree with
them (setup 27.731 ps, hold 8.467 ps, power 141.52 mW).

Checksums
---------

====================================  ==========================  =============================================
file                                  sha256 (first 8)            note
====================================  ==========================  =============================================
build/final/ptu.def (1.0)             8cd552f4                    the same as in runs eco1-01 and eco1-02
build/eco1/final/ptu.def (1.1)        325016f2                    the same as in run eco1-02 (working build)
build/eco1/final/ptu.gds (1.1)        02dfdef2
views/ptu.lef, rebuilt 1.1 LEF        cf40e606                    equal byte for byte
====================================  ==========================  =============================================

Figures
-------

==================================  =======================================  =======================================
figure                              1.0 (signoff-06, as signoff-05)          1.1 (release-2)
==================================  =======================================  =======================================
setup WNS, SS, func and func_rcoff  +27.9 ps, dram_rd_id[5] to               +27.7 ps, the same path
                                    u_dram_port.read_head_route_q[2]
hold WNS, FF                        +8.41 ps, req1_addr[14] to               +8.47 ps, the same path
                                    g_lane[1].u_lane.lr_page[2]
hold WNS, TT and SS                 +16.1 ps, +23.7 ps                       +16.1 ps, +23.7 ps
port registers from the mean, SS    28.4 ps (mean 435.8 ps)                  28.4 ps (mean 436.6 ps)
IR drop VDD, VDD_RC, VSS            1.97%, 1.62%, 1.59%                      1.94%, 1.61%, 1.57%
power in the peak window (TT)       141.5 mW                                 141.5 mW
mutants, all and control            28/30, 19/20                             28/30, 19/20
lines, branches                     99.3%, 99.0%                             99.3%, 99.0%
synthesized cells, final cells      78,431, 114,271                          77,895 (patched RTL), 114,292
frozen                              .                                        added 43, removed 22, resized 0,
                                                                             moved 0, nets routed again 265
==================================  =======================================  =======================================

Both input paths are 1.0's and the ECO does not touch them. Sign-off counts the port budgets from the registers'
mean clock arrival, which moved 0.8 ps later at SS, in line with the new flops' load on the clk_core tree (in the
flow's own analysis the tree's buffers arrive later from the root down; runs/eco1-02.rst), and each path's own
register moved by a different amount: setup -0.22 ps, hold +0.06 ps.

Own checks
----------

signoff-06 ran every own check on both final netlists, after each sign-off: scan shift (16 chains; 24,271 flops
in 1.1, the chains with a new flop 1,631 long), the chain check, four-state reset on the RTL, the synthesis and
the final netlist, four-state power-down, SLVT (4.1% of 114,292 cells in 1.1), utilization (58.44%), the power
window and split, the IR maps, clock cells, the floorplan check, the LEF comparison (1.1's LEF equals
views/ptu.lef) and the integration trial on each release's views; and the refusals: on 1.0 every check's
(checks-negative and integration-trial-negative), on 1.1 the LEF comparison's with one pin moved; the other
checks are the same scripts on 1.1. All passed, and ``make signoff`` exited 0.

Not done: a tag. As for 1.0, the documents name the commit.
