Release 1.0
===========

After the closing run signoff-05 (``make signoff`` on a clean clone of acde71c, empty build folder, SIGNOFF
PASS), the same clone was pulled to commit 6200dc6, which adds the bench's sharper tests for the surviving
mutants and changes no layout input. ``signoff run signoff/ptu.toml --release -j 10`` then ran whole on the
build folder of signoff-05 (run release-1):

    SIGNOFF PASS ptu: 30 passed; not applicable: frozen, antenna, levels, faults

report.json gives release true. Figures of that run:

==================================  =========================================================
figure                              release-1
==================================  =========================================================
setup WNS, SS                       +27.9 ps
hold WNS, FF                        +8.4 ps
port registers from the mean, SS    28.4 ps (u_req_xbar.ahead[1], mean 435.8 ps)
VDD, VDD_RC, VSS drop               1.97% (13.8 mV), 1.62% (11.3 mV), 1.59% (11.1 mV)
mutants, all and control            28 of 30 (93.3%), 19 of 20 (95%)
power in the peak window            141.5 mW
record                              23 figures within 2% of runs/signoff.csv
rebuilt views                       LEF and six timing models equal to the committed ones
==================================  =========================================================

Our own checks and the integration trial ran in signoff-05; after the pull, the four-state power-down check
and its refusal, the only own check that reads the bench's files, ran again and passed. Release 1.0 is commit 6200dc6. A tag v1.0
was made on it then, but it did not reach the landed repository, so the documents name the commit alone.
