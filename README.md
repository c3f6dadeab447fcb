# edger-ptu

The page-translation unit (PTU) of a compressed-memory expansion controller, one unit per DDR5 channel. Four lookup
lanes turn line requests into DRAM addresses and burst lengths. Each 4 KB page is stored at one compressed slot size,
and a line that has outgrown its slot sits in the page's overflow region. Four metadata banks of two 256-set ways
(eight 256x128 SRAMs) cache the page records, and a recompaction engine on the switched VDD_RC rail rewrites a page
at a larger slot when its overflow region is full. Control is AXI4-Lite. The block is flat, in ASAP7, at 1.1 GHz,
and fits an L-shaped slot around the compression engine.

![Final layout: SRAM macros, the RC region, the notch for the compression engine and the clock tree, with the
pin stretches of each interface](doc/images/ptu_overview.png)

The picture is the final database of run signoff-05 (commit acde71c), drawn by `make final-picture`.
doc/images/ptu_supplies.png shows the M9 supply straps and bump sites of the same database, and
doc/images/ir_VDD.png, ir_VDD_RC.png and ir_VSS.png the static drop of each rail in that run (`make handoff-ir`).

## Status

| release | content | commit | runs | state |
|---|---|---|---|---|
| 1.0 | the block | 6200dc6 | signoff-05, release-1 | signed off |
| 1.1 | interrupt for lost refusals (IRQ_STATUS[3], IRQ_ENABLE[3], ID 0x50540002), an ECO on 1.0's database | 591c77f | signoff-06, release-2 | signed off |
| 1.2 | 154 clusters of spare cells for metal-only changes, added to 1.1's database, function and ID of 1.1 | 750045a | eco2-02, signoff-08, release-4 | signed off |

Run signoff-05 was `make signoff` on a clean clone of acde71c with an empty build folder and ended
"SIGNOFF PASS ptu: 29 passed". Commit 6200dc6 adds only the bench's sharper mutant tests, and
`signoff run signoff/ptu.toml --release` on that clone pulled to 6200dc6 (run release-1) ended
"SIGNOFF PASS ptu: 30 passed". Run signoff-06 was `make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12` on a clean
clone of 591c77f with an empty build folder. It rebuilt 1.0 byte for byte and the ECO, and ended "SIGNOFF PASS ptu:
29 passed" and "SIGNOFF PASS ptu_eco1: 30 passed", with every own check, refusal and integration trial passing.
The release runs in that clone (run release-2) ended "SIGNOFF PASS ptu_eco1: 31 passed" and "SIGNOFF PASS ptu: 30
passed". No tag reached the repository, so the documents name the commits.

The refusals of the cell-count and pin-table scripts were skipped in signoff-05 and release-1 and restored in
db27433 (runs/signoff-closure.rst). A whole `make signoff` from a clean clone of dc3e013, which has no record in
runs/, passed with both, and signoff-06 ran every refusal.

Release 1.2's layout is run eco2-02 (runs/eco2-02.rst). Run signoff-08 (runs/signoff-08.rst) was
`make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12` on a clean clone of 750045a with an empty build folder: 187
minutes, exit 0, "SIGNOFF PASS ptu: 29 passed", "SIGNOFF PASS ptu_eco1: 30 passed" and "SIGNOFF PASS ptu_eco2: 30
passed", with every own check, refusal and integration trial of the three releases passing, and 1.0's, 1.1's and
1.2's final DEFs byte-identical to signoff-07's (8cd552f4..., 325016f2..., 93c8a314...); runs/signoff.csv was
unchanged. `signoff run signoff/ptu_eco2.toml --release -j 12 --out build/signoff/ptu_eco2_release` in that clone,
with no pull between (run release-4), ended "SIGNOFF PASS ptu_eco2: 31 passed". Run signoff-07 (runs/signoff-07.rst), on 546aa57, had
passed sign-off but stopped in 1.2's power-down check, since fixed. The metal-only trial of release
1.3 on 1.2's final database is runs/trial13-03.rst (earlier trials: trial13-01, trial13-02).

The records are runs/release-1.rst, runs/release-2.rst, runs/eco1-01.rst, runs/eco1-02.rst, runs/eco2-01.rst,
runs/eco2-02.rst, runs/signoff-07.rst, runs/signoff-08.rst, runs/trial13-01.rst, runs/trial13-02.rst and runs/trial13-03.rst, with the table of all runs in runs/runs.csv and
sign-off's own record in runs/signoff.csv.

## Targets and results

The 1.0 column is run signoff-05 (release-1 for the mutants and the release verdict), the 1.1 column is run
release-2, whose figures signoff-06 matched, and the 1.2 column is run signoff-08 (release-4 for the release verdict; signoff-07 read the same figures). SRAM timing rests on the macro's typical-only view with 10% added, and
sign-off counts 3 mW for every SRAM, so those parts of the timing and power figures are estimates.

| target (the specification's) | limit | 1.0 | 1.1 | 1.2 |
|---|---|---|---|---|
| setup at SS, every mode | WNS >= 0 | +27.9 ps | +27.7 ps | +27.0 ps |
| hold at FF (TT, SS), every mode | >= 0 | +8.4 ps (+16.1, +23.7) | +8.5 ps (+16.1, +23.7) | +8.0 ps (+16.1, +23.0) |
| port registers from the mean clock arrival, clk_core at SS | within 30 ps (sign-off's bar 45.5 ps) | 28.4 ps (signoff-04, same tree) | 28.4 ps | 29.8 ps |
| SRAM clock pins ahead of the bank registers | about 60 ps | 56 to 62 ps (slow corner, tree stage) | tree of 1.0 kept | tree of 1.0 kept |
| hit translations per cycle, four lanes on four banks | 4 | 4 | 4 | 4 |
| hit latency, acceptance to valid | <= 8 cycles | 7 | 7 | 7 |
| standard cells, synthesized and final | synthesized <= 100,000 | 78,431 (24,269 registers), 114,271 | 77,895, 114,292 | 77,895, 117,064 (2,772 spares and ties) |
| die area (locked goal) | <= 74,620 um2 | 74,619 um2 | 74,619 um2 | 74,619 um2 |
| utilization of the L-shaped core | 53% at the floorplan | 52.81% (58.43% final) | 58.44% final | 58.99% final |
| SLVT share of cells | <= 35% | 4.1% | 4.1% | 4.5% (616 SLVT spares) |
| routing on M1 to M7, DRC, LVS | clean | no overflow, DRC and LVS pass | DRC and LVS pass | DRC and LVS pass |
| static IR drop VDD, VDD_RC, VSS | <= 2.4% (3% at 1.25 x peak) | 1.97%, 1.62%, 1.59% | 1.94%, 1.61%, 1.57% | 1.94%, 1.62%, 1.57% |
| power in the peak window, TT | estimate 60 mW VDD, 16 mW VDD_RC | 141.5 mW | 141.5 mW | 142.0 mW (leakage 1.45 mW, 1.44 in 1.1) |
| bench runs; mutants, all and control; lines and branches | pass; 85%, 70%; 90% | 8 runs; 28/30, 19/20; 99.3%, 99.0% | 9 runs; 28/30, 19/20; 99.3%, 99.0% | 1.1's bench; 28/30, 19/20; 99.3%, 99.0% |
| LEF abstract | 1.1 and 1.2 equal to 1.0's | views/ptu.lef | equal byte for byte | equal byte for byte (rebuilt) |
| cells added, removed, moved, resized; nets routed again | the release's goals | | 43, 22, 0, 0; 265 (goals 70, 45, 300) | 2,772, 0, 0, 0; 1,147 (goals 2,772, 0, 0; 1,212) |
| sign-off | SIGNOFF PASS | 29 checks, 30 with --release | 30 checks, 31 with --release | 30 checks, 31 with --release |

## Using it

The project needs the machine's `signoff` command (only SIGNOFF PASS counts), OpenROAD, KLayout, Verilator,
Python 3 and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. The team's synthesis, layout, simulation
and equivalence tools, their versions and the step that each one runs are listed in tools/README.rst.

    make ci            # the test command, which CI runs through .ci/run: function checks with coverage and
                       # mutants, flow to placement, equivalence, early sign-off, own checks and their refusals
    make synth         # synthesis into build/synth
    make layout-place  # floorplan, power grid, scan, placement, placed timing, picture and floorplan check
    make layout-final  # clock tree, routing, ECO, fill, GDS, clock reports and the final pictures
    make handoff       # hand-off views into build/handoff (LEF, Liberty, SPEF, netlists, SDC, UPF, IR maps)
    make eco1-gds      # release 1.1: the patched copy, its synthesis and the ECO on 1.0's database to GDS
    make eco2-gds      # release 1.2: the spare cells on 1.1's database to GDS
    make signoff       # 1.0 to GDS, its views, sign-off and own checks, then the same for 1.1 and 1.2
                       # (156 minutes for the three in run signoff-07); SIGNOFF_RELEASES picks the
                       # releases, SIGNOFF_FLAGS=--record rewrites runs/signoff.csv
    make equiv         # the placed scan netlist against the RTL
    make model         # the protocol models (outside CI; needs the rumur package)

Give every release run its own `--out` folder (for example `signoff run signoff/ptu.toml --release --out
build/signoff/ptu_release`). A release run empties its configuration's report folder, and run release-2 emptied
that of make signoff's ptu_eco1 run in this way.

build/ is a link to a folder outside the checkout, and every result is rebuilt from the committed files. The
documents are in doc/: the specification, the interface description, the verification plan, the review table and
the integration notes. The hand-off LEF and timing models are kept in views/, and sign-off compares them with the
rebuilt ones.

## Open

- Release 1.2: the port-register window reads 29.8 ps in sign-off (28.4 ps in 1.1), 0.2 ps inside the
  specification's 30 ps; the mean clock arrival that it counts from moved by 0.6 ps with the 308 spare flops, and
  the rest is not traced (our own reading of the worst port register did not move). Eight control registers of the
  halved pitch lie 12.5 to 13.0 um from a cluster.
- The metal-only trial of release 1.3 (run trial13-03, commit 31afdc8) meets timing in the flow's own analysis
  only: a hand patch proved equal to 1.3's RTL, mapped by wire onto 85 spares (2 beyond the 25 um reach, 30.6 um
  at most), setup +26.0 ps at SS and hold +17.2 ps at FF through the spares, the routed netlist equal to 1.3's RTL
  and sign-off's frozen check passing. Sign-off's timing was not run on the trial, and 1.3 itself (specification,
  bench, sign-off) is not begun. The trial's equivalence refusal finds no answer for a wrong patch rather than a
  difference when the resets are named (two clocks), a listed miss of make trial13-equiv-negative.
- The peak window draws 120.7 mW on VDD against the specification's estimate of 60 mW, because sign-off adds 3 mW to
  each SRAM on top of its Liberty view and the clock network takes 47.6 mW. The grid budget was derived again from
  the measured split (the specification, sections Peak power and Resistance budget).
- The port-register window holds with 1.6 ps to spare in sign-off's reading, and our own extraction reads 31.5 ps.
- No chip-level route to the block's pins was tried; the integration trial judges pin access by geometry.
