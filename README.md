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
| 1.0 | the block | 6200dc6 | signoff-05, release-1, signoff-09 | signed off |
| 1.1 | interrupt for lost refusals (IRQ_STATUS[3], IRQ_ENABLE[3], ID 0x50540002), an ECO on 1.0's database | 591c77f | signoff-06, release-2, signoff-09 | signed off |
| 1.2 | 154 clusters of spare cells for metal-only changes, added to 1.1's database, function and ID of 1.1 | 750045a | eco2-02, signoff-08, release-4, signoff-09 | signed off |
| 1.3 | LOST_BANKS (ID 0x50540003) in metal and vias on 1.2's spares, 1.2's base masks kept | cd61a44 | eco3-01, signoff-09, eco3-fix | open: not signed off |

The runs are recorded in runs/ (runs/history.rst keeps what this section said of each release as it was signed
off), with the table of all runs in runs/runs.csv and sign-off's own record in runs/signoff.csv. Run signoff-09,
make signoff from a clean clone of 130d34c, passed 1.0, 1.1 and 1.2 again on byte-identical DEFs with every own
check, and failed 1.3 on sign-off's slew limit; the layout of cd61a44 mends that (run eco3-fix) but has not been
signed off whole.

## Targets and results

The 1.0 column is run signoff-05 (release-1 for the mutants and the release verdict), the 1.1 column is run
release-2, whose figures signoff-06 matched, and the 1.2 column is run signoff-08 (release-4 for the release verdict; signoff-07 read the same figures). The 1.3 column is the layout of cd61a44 (runs eco3-01 and eco3-fix, parts of a sign-off only) with the bench figures of the function checks on 359e19f. SRAM timing rests on the macro's typical-only view with 10% added, and
sign-off counts 3 mW for every SRAM, so those parts of the timing and power figures are estimates.

| target (the specification's) | limit | 1.0 | 1.1 | 1.2 | 1.3 (open) |
|---|---|---|---|---|---|
| setup at SS, every mode | WNS >= 0 | +27.9 ps | +27.7 ps | +27.0 ps | +27.8 ps |
| hold at FF (TT, SS), every mode | >= 0 | +8.4 ps (+16.1, +23.7) | +8.5 ps (+16.1, +23.7) | +8.0 ps (+16.1, +23.0) | +7.0 ps (+14.4, +22.3) |
| port registers from the mean clock arrival, clk_core at SS | within 30 ps (sign-off's bar 45.5 ps) | 28.4 ps (signoff-04, same tree) | 28.4 ps | 29.8 ps | 29.7 ps |
| SRAM clock pins ahead of the bank registers | about 60 ps | 56 to 62 ps (slow corner, tree stage) | tree of 1.0 kept | tree of 1.0 kept | tree of 1.0 kept |
| hit translations per cycle, four lanes on four banks | 4 | 4 | 4 | 4 | 4 |
| hit latency, acceptance to valid | <= 8 cycles | 7 | 7 | 7 | 7 |
| standard cells, synthesized and final | synthesized <= 100,000 | 78,431 (24,269 registers), 114,271 | 77,895, 114,292 | 77,895, 117,064 (2,772 spares and ties) | 1.2's cells, 122 spares rewired |
| die area (locked goal) | <= 74,620 um2 | 74,619 um2 | 74,619 um2 | 74,619 um2 | 74,619 um2 |
| utilization of the L-shaped core | 53% at the floorplan | 52.81% (58.43% final) | 58.44% final | 58.99% final | 1.2's placement |
| SLVT share of cells | <= 35% | 4.1% | 4.1% | 4.5% (616 SLVT spares) | 1.2's cells |
| routing on M1 to M7, DRC, LVS | clean | no overflow, DRC and LVS pass | DRC and LVS pass | DRC and LVS pass | not run on cd61a44 (passed on 130d34c) |
| static IR drop VDD, VDD_RC, VSS | <= 2.4% (3% at 1.25 x peak) | 1.97%, 1.62%, 1.59% | 1.94%, 1.61%, 1.57% | 1.94%, 1.62%, 1.57% | not run on cd61a44 |
| power in the peak window, TT | estimate 60 mW VDD, 16 mW VDD_RC | 141.5 mW | 141.5 mW | 142.0 mW (leakage 1.45 mW, 1.44 in 1.1) | not run on cd61a44 |
| bench runs; mutants, all and control; lines and branches | pass; 85%, 70%; 90% | 8 runs; 28/30, 19/20; 99.3%, 99.0% | 9 runs; 28/30, 19/20; 99.3%, 99.0% | 1.1's bench; 28/30, 19/20; 99.3%, 99.0% | 10 runs; 28/30, 19/20; 99.6%, 99.2%; 12 of 12 own mutants |
| LEF abstract | 1.1 and 1.2 equal to 1.0's | views/ptu.lef | equal byte for byte | equal byte for byte (rebuilt) | equal byte for byte |
| cells added, removed, moved, resized; nets routed again | the release's goals | | 43, 22, 0, 0; 265 (goals 70, 45, 300) | 2,772, 0, 0, 0; 1,147 (goals 2,772, 0, 0; 1,212) | 0, 0, 0, 0; 226 (goals 0, 0, 0, 0; 1,662) |
| sign-off | SIGNOFF PASS | 29 checks, 30 with --release | 30 checks, 31 with --release | 30 checks, 31 with --release | FAIL on 130d34c (electrical); cd61a44 not run whole |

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
    make eco3-gds      # release 1.3: the hand patch mapped onto 1.2's spares, routed held, to GDS
    make signoff       # 1.0 to GDS, its views, sign-off and own checks, then the same for 1.1, 1.2
                       # and 1.3 (246 minutes for the four in run signoff-09); SIGNOFF_RELEASES picks
                       # the releases, SIGNOFF_FLAGS=--record rewrites runs/signoff.csv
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

- Release 1.3 is not signed off. Run signoff-09 (clean clone of 130d34c) failed its slew limit at 26 pins; the
  layout of cd61a44 passes electrical, slack, clocks, frozen, crossings and its own goals in sign-off (run
  eco3-fix), but no whole sign-off, no clean-clone make signoff and no release run were made on it.
- On that layout the crossing window misses its early edge: write_strobe[0] to lost_banks[2] keeps 21.0 ps of
  hold at FF against 22 ps (window 20.9 ps before to 53.8 ps after). A delay spare after the strobe's enable was
  tried and reverted, because the remapping then broke the slew limit elsewhere.
- The port-register window is 30 ps in sign-off's reading (the specification, section Port-register window), which
  read 28.4 ps on 1.1 and 29.8 ps on 1.2. Our own clock report reads it wider and misses 30 ps: 31.4 ps on 1.1 and
  31.2 ps on 1.2 (run signoff-08). Eight control registers of the halved pitch
  lie 12.5 to 13.0 um from a cluster.
- Equivalence refusals: the release's proof fails a wrong patch at an output (make eco3-equiv-patch-negative), but
  two wrong patches of the LOST_BANKS logic end with no answer instead of a difference (make
  eco3-equiv-patch-negative-clear and eco3-equiv-patch-negative-reset), listed misses.
- The peak window draws 120.7 mW on VDD against the specification's estimate of 60 mW, because sign-off adds 3 mW to
  each SRAM on top of its Liberty view and the clock network takes 47.6 mW. The grid budget was derived again from
  the measured split (the specification, sections Peak power and Resistance budget).
- No chip-level route to the block's pins was tried; the integration trial judges pin access by geometry.
