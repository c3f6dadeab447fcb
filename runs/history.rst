Release history
===============

The README gives one line a release. This note keeps what the README said of each release as it was signed off.

Release 1.0
-----------

Run signoff-05 was ``make signoff`` on a clean clone of acde71c with an empty build folder and ended "SIGNOFF PASS
ptu: 29 passed". Commit 6200dc6 adds only the bench's sharper mutant tests, and ``signoff run signoff/ptu.toml
--release`` on that clone pulled to 6200dc6 (run release-1) ended "SIGNOFF PASS ptu: 30 passed". No tag reached the
repository, so the documents name the commits.

The refusals of the cell-count and pin-table scripts were skipped in signoff-05 and release-1 and restored in
db27433 (runs/signoff-closure.rst). A whole ``make signoff`` from a clean clone of dc3e013, which has no record in
runs/, passed with both, and signoff-06 ran every refusal.

Release 1.1
-----------

Run signoff-06 was ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` on a clean clone of 591c77f with an empty
build folder. It rebuilt 1.0 byte for byte and the ECO, and ended "SIGNOFF PASS ptu: 29 passed" and "SIGNOFF PASS
ptu_eco1: 30 passed", with every own check, refusal and integration trial passing. The release runs in that clone
(run release-2) ended "SIGNOFF PASS ptu_eco1: 31 passed" and "SIGNOFF PASS ptu: 30 passed".

Release 1.2
-----------

Release 1.2's layout is run eco2-02 (runs/eco2-02.rst). Run signoff-08 (runs/signoff-08.rst) was ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` on a clean clone of 750045a with an empty build folder: 187 minutes, exit 0,
"SIGNOFF PASS ptu: 29 passed", "SIGNOFF PASS ptu_eco1: 30 passed" and "SIGNOFF PASS ptu_eco2: 30 passed", with every
own check, refusal and integration trial of the three releases passing, and 1.0's, 1.1's and 1.2's final DEFs
byte-identical to signoff-07's (8cd552f4..., 325016f2..., 93c8a314...). runs/signoff.csv was unchanged.
``signoff run signoff/ptu_eco2.toml --release -j 12 --out build/signoff/ptu_eco2_release`` in that clone, with no
pull between (run release-4), ended "SIGNOFF PASS ptu_eco2: 31 passed". Run signoff-07 (runs/signoff-07.rst), on
546aa57, had passed sign-off but stopped in 1.2's power-down check, since fixed.

The open points of 1.2 as it landed: the port-register window read 29.8 ps in sign-off (28.4 ps in 1.1), 0.2 ps
inside the specification's 30 ps; the mean clock arrival that it counts from moved by 0.6 ps with the 308 spare
flops, and the rest was not traced. Eight control registers of the halved pitch lie 12.5 to 13.0 um from a cluster.

Trials of release 1.3
---------------------

The metal-only trials of release 1.3 on 1.2's final database are runs/trial13-01.rst, trial13-02.rst and
trial13-03.rst (commit 31afdc8): a hand patch proved equal to 1.3's RTL, mapped by wire onto 85 spares, setup
+26.0 ps at SS and hold +17.2 ps at FF through the spares in the flow's own analysis, and sign-off's frozen check
passing.

Release 1.4
-----------

Release 1.4 is a new layout of the whole block from RTL that holds 1.3's registers and five mends (runs
layout14-01 to layout14-05, runs/release-14.rst). Run signoff-11 was ``make signoff SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=12`` on a clean clone of 7e6a916 with an empty build folder: 84 minutes, exit 0, "SIGNOFF PASS ptu: 29
passed", every own check passing, the LEF equal to views/ptu.lef. The release run in that clone (run release-5)
ended "SIGNOFF PASS ptu: 30 passed". Release 1.3 was never signed off; 1.4 replaces it.

Sign-off's reading of that layout put the port registers of clk_core 34.3 ps from their mean at SS, past the
specification's 30 ps. A step in the ECO stage took one buffer stage out of the late gated branches (runs
layout14-06 and layout14-07). Run signoff-13 was ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` on a clean
clone of 5583abc: 89 minutes, exit 0, "SIGNOFF PASS ptu: 29 passed", every own check passing, the port-register
window 25.3 ps at SS. The release run in that clone (run release-6) ended "SIGNOFF PASS ptu: 30 passed".

After signoff-13 the MSHR still let lanes that keep asking hold a marked or FAULT miss chain, so a read after
PAGE_UNLOCK could get RETRY from the marked chain. The RTL change meant another layout of 1.4 (run layout14-08).
Run signoff-14 was ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` on a clean clone of 7ea79c5: 84
minutes, exit 0, "SIGNOFF PASS ptu: 29 passed", every own check passing, the port-register window 25.3 ps at SS.
The release run in that clone (run release-7) ended "SIGNOFF PASS ptu: 30 passed".
