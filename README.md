# edger-ptu

The page-translation unit (PTU) of a compressed-memory expansion controller, one unit per DDR5 channel. Four lookup
lanes turn line requests into DRAM addresses and burst lengths. Each 4 KB page is stored at one compressed slot size,
and a line that has outgrown its slot sits in the page's overflow region. Four metadata banks of two 256-set ways
(eight 256x128 SRAMs) cache the page records, and a recompaction engine on the switched VDD_RC rail rewrites a page
at a larger slot when its overflow region is full. Control is AXI4-Lite. The block is flat, in ASAP7, at 1.1 GHz,
and fits an L-shaped slot around the compression engine.

![Final layout of release 1.4: SRAM macros, the RC region, the notch for the compression engine and the clock tree,
with the pin stretches of each interface](doc/images/ptu_overview.png)

The picture is the final database of release 1.4, from run signoff-14 (a clean clone of 7ea79c5), drawn by
`make final-picture`. doc/images/ptu_supplies.png shows the M9 supply straps and bump sites of the same database,
and doc/images/ir_VDD.png, ir_VDD_RC.png and ir_VSS.png the static drop of each rail in that run (`make handoff-ir`).

## Status

| release | content | commit | runs | state |
|---|---|---|---|---|
| 1.0 | the block | 6200dc6 | signoff-05, release-1, signoff-09 | signed off |
| 1.1 | interrupt for lost refusals (IRQ_STATUS[3], IRQ_ENABLE[3], ID 0x50540002), an ECO on 1.0's database | 591c77f | signoff-06, release-2, signoff-09 | signed off |
| 1.2 | 154 clusters of spare cells for metal-only changes, added to 1.1's database, function and ID of 1.1 | 750045a | eco2-02, signoff-08, release-4, signoff-09 | signed off |
| 1.3 | LOST_BANKS (ID 0x50540003) in metal and vias on 1.2's spares, 1.2's base masks kept | cd61a44 | eco3-01, signoff-09, eco3-fix | not signed off; replaced by 1.4 |
| 1.4 | 1.3's registers with five mends (page locks, lock drain, release wait, reset epoch, RELEASE and LOG_INFO pop; ID 0x50540004), miss chains that lanes which keep asking cannot hold, the SRAM check margin and a hand-off UPF of the flat netlist; a new layout of the whole block with 1.0's pins and LEF, its port registers within 30 ps of the mean clock arrival | 7ea79c5 | layout14-01 to 08, signoff-14, release-7, signoff-15, signoff-16, release-8 | signed off |

The runs are recorded in runs/ (runs/release-14.rst for 1.4; runs/history.rst keeps what this section said of each
release as it was signed off), with the table of all runs in runs/runs.csv and sign-off's own record in
runs/signoff.csv, whose ptu rows are now 1.4's. Run signoff-14 was `make signoff SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=12` on a clean clone of 7ea79c5 with an empty build folder: 84 minutes, exit 0, "SIGNOFF PASS ptu: 29
passed", every own check, refusal, integration trial and the crossing window passing. Its final DEF (sha256
1ed60696...) equals that of run layout14-08. Run release-7, `signoff run signoff/ptu.toml --release` in the same
clone with its own --out, ended "SIGNOFF PASS ptu: 30 passed" after 62 minutes, the record check comparing
runs/signoff.csv with signoff-14's figures (23 of 23). CI (.ci/run) passed 15 of 15 on a clean clone of 7ea79c5
(17.8 minutes, beside the release run).

The bench gained a full free-frame FIFO used up by eight jobs and a check that each job writes the oldest frame
given, and make mutants two faults of that FIFO (f10087d, 3870e93). Run signoff-15, the same command on a clean
clone of 3870e93, ended "SIGNOFF PASS ptu: 29 passed" after 98 minutes with signoff-14's final DEF and every
recorded figure unchanged; the release run begun in that clone ended with its machine. On a new machine with the
same tool versions, run signoff-16, the same command on a clean clone of 261ff71, exited 0 with "SIGNOFF PASS ptu:
29 passed" after 118 minutes, again with that DEF and every recorded figure unchanged, and run release-8 in that
clone ended "SIGNOFF PASS ptu: 30 passed" after 89 minutes, the record check 23 of 23. CI passed 15 of 15 on clean
clones of 261ff71 on both machines (17.6 minutes; 24 minutes beside signoff-16). The commits after 3870e93 change
only the documents, the README and runs/.

Release 1.4's layout is that of signoff-14: the whole block laid out again from the RTL with the MSHR change
(runs/release-14.rst, section MSHR change). It replaces the layout of signoff-13 (commit 5583abc) and keeps its
pins, LEF and port budgets.

From 97f7e89 on, the sources hold the patches of 1.1 and 1.3, so the ECO and metal-only flows under eco/ and
signoff/ptu_eco*.toml are no longer part of make or CI. They run at commit 666e094.

## Targets and results

The 1.0 column is run signoff-05 (release-1 for the mutants and the release verdict), the 1.1 column is run
release-2, whose figures signoff-06 matched, and the 1.2 column is run signoff-08 (release-4 for the release
verdict). The 1.4 column is run signoff-14 at 7ea79c5, with the crossing window from its `make crossing-skew` and
the release verdict from run release-7 in the same clone; runs signoff-15 at 3870e93 and signoff-16 at 261ff71 gave
the same figures. The own mutants are those of CI at 261ff71. Release 1.3's partial figures are in runs/eco3-01.rst
and runs/history.rst. SRAM timing rests on the macro's typical-only view with 10% added, and sign-off counts 3 mW
for every SRAM, so those parts of the timing and power figures are estimates.

| target (the specification's) | limit | 1.0 | 1.1 | 1.2 | 1.4 |
|---|---|---|---|---|---|
| setup at SS, every mode | WNS >= 0 | +27.9 ps | +27.7 ps | +27.0 ps | +24.7 ps |
| hold at FF (TT, SS), every mode | >= 0 | +8.4 ps (+16.1, +23.7) | +8.5 ps (+16.1, +23.7) | +8.0 ps (+16.1, +23.0) | +8.5 ps (+17.6, +19.8) |
| SRAM setup and hold checks with the 10% margin | 55 ps each | not applied (50 ps) | not applied | not applied | applied, inside the slack above |
| clk_axi pin window against clk_core | 22 ps before, 27 ps after | not measured | 22.9, 27.2 (crossing-1) | 23.0, 27.1 (crossing-2) | 38.0, 49.7 (held by the constraints) |
| port registers from the mean clock arrival, clk_core at SS | within 30 ps (sign-off's bar 45.5 ps) | 28.4 ps (signoff-04, same tree) | 28.4 ps | 29.8 ps | 25.3 ps (25.0 at TT, 24.7 at FF) |
| SRAM clock pins ahead of the bank registers | about 60 ps | 56 to 62 ps (slow corner, tree stage) | tree of 1.0 kept | tree of 1.0 kept | 55.5 to 60.6 ps (slow corner, tree stage) |
| hit translations per cycle, four lanes on four banks | 4 | 4 | 4 | 4 | 4 |
| hit latency, acceptance to valid, largest in the bench's workload run (the other runs assert the limit on every hit and print no figure) | <= 8 cycles | 7 | 7 | 7 | 7 |
| standard cells, synthesized and final | synthesized <= 100,000 | 78,431 (24,269 registers), 114,271 | 77,895, 114,292 | 77,895, 117,064 (2,772 spares and ties) | 78,037 (24,348 registers), 113,901 |
| die area (locked goal) | <= 74,620 um2 | 74,619 um2 | 74,619 um2 | 74,619 um2 | 74,619 um2 |
| utilization of the L-shaped core | 53% at the floorplan | 52.81% (58.43% final) | 58.44% final | 58.99% final | 58.42% final |
| SLVT share of cells | <= 35% | 4.1% | 4.1% | 4.5% (616 SLVT spares) | 3.1% |
| routing on M1 to M7, DRC, LVS | clean | no overflow, DRC and LVS pass | DRC and LVS pass | DRC and LVS pass | no overflow, DRC and LVS pass |
| static IR drop VDD, VDD_RC, VSS | <= 2.4% (3% at 1.25 x peak) | 1.97%, 1.62%, 1.59% | 1.94%, 1.61%, 1.57% | 1.94%, 1.62%, 1.57% | 1.99%, 1.69%, 1.64% |
| power in the peak window, TT | estimate 60 mW VDD, 16 mW VDD_RC | 141.5 mW | 141.5 mW | 142.0 mW (leakage 1.45 mW, 1.44 in 1.1) | 140.6 mW (leakage 1.43 mW) |
| bench runs; mutants, all and control; lines and branches | pass; 85%, 70%; 90% | 8 runs; 28/30, 19/20; 99.3%, 99.0% | 9 runs; 28/30, 19/20; 99.3%, 99.0% | 1.1's bench; 28/30, 19/20; 99.3%, 99.0% | 12 runs; 28/30, 19/20; 99.6%, 99.3%; own mutants 17 of 20, 3 listed survivors (make mutants in CI at 261ff71); the unlock scenarios also at 13 MSHR entries |
| LEF abstract | equal to 1.0's | views/ptu.lef | equal byte for byte | equal byte for byte (rebuilt) | equal byte for byte (rebuilt) |
| cells added, removed, moved, resized; nets routed again | the release's goals | | 43, 22, 0, 0; 265 (goals 70, 45, 300) | 2,772, 0, 0, 0; 1,147 (goals 2,772, 0, 0; 1,212) | a new layout |
| sign-off | SIGNOFF PASS | 29 checks, 30 with --release | 30 checks, 31 with --release | 30 checks, 31 with --release | 29 checks, 30 with --release |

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
    make signoff       # the layout to GDS, its views, sign-off, own checks and refusals, integration
                       # trial, crossing window and the ECO stage's refusal (84 minutes in run signoff-14);
                       # SIGNOFF_FLAGS=--record rewrites runs/signoff.csv
    make mutants       # hand-made faults in the mends, LOST_BANKS and the free-frame FIFO, the bench in the
                       # four-state simulator
    make bench-mshr13  # the page locks' unlock scenarios with 13 MSHR entries instead of the RTL's 4
    make equiv         # the placed scan netlist against the RTL
    make model         # the protocol models (outside CI; needs the rumur package)

Give every release run its own `--out` folder (for example `signoff run signoff/ptu.toml --release --out
build/signoff/ptu_release`), since a run empties its report folder.

build/ is a link to a folder outside the checkout, and every result is rebuilt from the committed files. The
documents are in doc/: the specification, the interface description, the verification plan, the review table and
the integration notes. The hand-off LEF and timing models are kept in views/, and sign-off compares them with the
rebuilt ones.

## Open

- The ECO stage's port-register step changes late branches only. On 1.4 the window's furthest register is an early
  one (g_lane[2].u_addr_gen.port_q[15], 25.3 ps before the mean at SS, run signoff-14), 4.7 ps inside the limit; a
  layout whose early side passed 30 ps would stop the stage, and no step exists that delays a branch. On this layout
  the step lifted nine leaf buffers, seven of them onto one net (clknet_5_7__f_clk_core), and read the late side at
  +27.9 ps on the flow's extraction; sign-off's own parasitics put it at +25.3 ps (run window-2).
- The input with two lanes asking for a page from PAGE_LOCK's response and 15 reads joining its entry in turn on the
  four lanes (``unlock_with_lanes_asking``) does not hold the page in our bench, on the RTL before the MSHR change
  as well; the scenarios that
  fail on that RTL join the reads in another order or take 13 MSHR entries (doc/verification.rst, section Page locks
  and reset races). Only the unlock scenarios run with 13 entries; the other mends were run with the RTL's 4.
- Three hand-made mutants survive, listed in scripts/mutants.mk with the reasoning in doc/verification.rst: a marked
  entry whose record is invalid answering FAULT after the unlock (invalid_before_mark, mark_only_valid), and a marked
  head that waits to retire while a lookup of its page is in B3 (marked_head_waits). No input was found that shows
  them at the ports. Sign-off's coverage shows the fill buffer's lines for a fill that arrives for a marked entry
  (rtl/ptu_bank.sv, lines 1095 and 1096) and for a commit that replaces the fill data (lines 1106 and 1107) never run.
- The reset epoch's flop has no reset by design, so a four-state simulation of the block with DRAM traffic must
  give it a value; our own four-state bench runs start its module from a random value (doc/integration.rst,
  Release 1.4). The four-state reset check passes because its runs have no DRAM traffic.
- The lock's drain counts translations of every page accepted up to the ninth clk_core edge after PAGE_LOCK's AW
  and W, five edges more than the lock itself refuses (the interface, Page locks).
- 1.4 has no spare cells: the flow of 1.2's spare insertion (eco/eco2.mk at 666e094) was not run on it.
- The protocol models still drain by counting departures (doc/protocol_models.rst, Decisions); they were not
  changed or run again.
- Our own clock report (make clock-report, part of make layout-final) counts the port registers without the scan
  and reset ports (1,711 of clk_core) on the flow's extraction, and reads 27.9 ps on 1.4's layout; the ECO stage
  counts them as sign-off does (1,741). On 1.1 and 1.2 the report read the window wider than sign-off (31.4 and
  31.2 ps against 28.4 and 29.8, run signoff-08).
- The peak window draws 120.7 mW on VDD in 1.0 against the specification's estimate of 60 mW, because sign-off adds
  3 mW to each SRAM on top of its Liberty view and the clock network takes 47.6 mW; 1.4 draws 140.6 mW in all. The
  grid budget was derived again from the measured split (the specification, sections Peak power and Resistance
  budget).
- No chip-level route to the block's pins was tried; the integration trial judges pin access by geometry.
