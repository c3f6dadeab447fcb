# edger-ptu

The page-translation unit (PTU) of a compressed-memory expansion controller, one unit per DDR5 channel. Four lookup
lanes turn line requests into DRAM addresses and burst lengths. Each 4 KB page is stored at one compressed slot size,
and a line that has outgrown its slot sits in the page's overflow region. Four metadata banks of two 256-set ways
(eight 256x128 SRAMs) cache the page records, and a recompaction engine on the switched VDD_RC rail rewrites a page
at a larger slot when its overflow region is full. Control is AXI4-Lite. The block is flat, in ASAP7, at 1.1 GHz,
and fits an L-shaped slot around the compression engine.

![Final layout of release 1.4: SRAM macros, the RC region, the notch for the compression engine and the clock tree,
with the pin stretches of each interface](doc/images/ptu_overview.png)

The picture is the final database of release 1.4, from run signoff-13 (a clean clone of 5583abc), drawn by
`make final-picture`. doc/images/ptu_supplies.png shows the M9 supply straps and bump sites of the same database,
and doc/images/ir_VDD.png, ir_VDD_RC.png and ir_VSS.png the static drop of each rail in that run (`make handoff-ir`).

## Status

| release | content | commit | runs | state |
|---|---|---|---|---|
| 1.0 | the block | 6200dc6 | signoff-05, release-1, signoff-09 | signed off |
| 1.1 | interrupt for lost refusals (IRQ_STATUS[3], IRQ_ENABLE[3], ID 0x50540002), an ECO on 1.0's database | 591c77f | signoff-06, release-2, signoff-09 | signed off |
| 1.2 | 154 clusters of spare cells for metal-only changes, added to 1.1's database, function and ID of 1.1 | 750045a | eco2-02, signoff-08, release-4, signoff-09 | signed off |
| 1.3 | LOST_BANKS (ID 0x50540003) in metal and vias on 1.2's spares, 1.2's base masks kept | cd61a44 | eco3-01, signoff-09, eco3-fix | not signed off; replaced by 1.4 |
| 1.4 | 1.3's registers with five mends (page locks, lock drain, release wait, reset epoch, RELEASE and LOG_INFO pop; ID 0x50540004), the SRAM check margin and a hand-off UPF of the flat netlist; a new layout of the whole block with 1.0's pins and LEF, its port registers within 30 ps of the mean clock arrival | 5583abc | layout14-01 to 07, signoff-13, release-6 | signed off |

The runs are recorded in runs/ (runs/release-14.rst for 1.4; runs/history.rst keeps what this section said of each
release as it was signed off), with the table of all runs in runs/runs.csv and sign-off's own record in
runs/signoff.csv, whose ptu rows are now 1.4's. Run signoff-13 was `make signoff SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=12` on a clean clone of 5583abc with an empty build folder: 89 minutes, exit 0, "SIGNOFF PASS ptu: 29
passed", every own check, refusal, integration trial and the crossing window passing. Its final DEF (sha256
21e6b200...) equals that of run layout14-07. Run release-6, `signoff run signoff/ptu.toml --release` in the same
clone with its own --out, ended "SIGNOFF PASS ptu: 30 passed" after 67 minutes, the record check comparing
runs/signoff.csv with signoff-13's figures (23 of 23). CI (.ci/run) passed 14 of 14 on a clean clone of 5583abc
(20.3 minutes, beside the release run); the commits after 5583abc change only the documents, the README and runs/.

Release 1.4's layout is that of signoff-13. It shares synthesis, placement, clock tree and routing with the
first layout of 1.4 (run signoff-11, commit 7e6a916), and differs in the ECO stage: a step there takes one buffer
stage out of the late gated clock branches of port registers, and the timing repair after it (runs/release-14.rst,
section Port-register window).

From 97f7e89 on, the sources hold the patches of 1.1 and 1.3, so the ECO and metal-only flows under eco/ and
signoff/ptu_eco*.toml are no longer part of make or CI. They run at commit 666e094.

## Targets and results

The 1.0 column is run signoff-05 (release-1 for the mutants and the release verdict), the 1.1 column is run
release-2, whose figures signoff-06 matched, and the 1.2 column is run signoff-08 (release-4 for the release
verdict). The 1.4 column is run signoff-13 at 5583abc, with the crossing window from its `make crossing-skew` and
the release verdict from run release-6 in the same clone. Release 1.3's partial figures are in runs/eco3-01.rst and
runs/history.rst. SRAM timing rests on the macro's typical-only view with 10% added, and sign-off counts 3 mW for
every SRAM, so those parts of the timing and power figures are estimates.

| target (the specification's) | limit | 1.0 | 1.1 | 1.2 | 1.4 |
|---|---|---|---|---|---|
| setup at SS, every mode | WNS >= 0 | +27.9 ps | +27.7 ps | +27.0 ps | +22.5 ps |
| hold at FF (TT, SS), every mode | >= 0 | +8.4 ps (+16.1, +23.7) | +8.5 ps (+16.1, +23.7) | +8.0 ps (+16.1, +23.0) | +3.7 ps (+11.3, +22.0) |
| SRAM setup and hold checks with the 10% margin | 55 ps each | not applied (50 ps) | not applied | not applied | applied, inside the slack above |
| clk_axi pin window against clk_core | 22 ps before, 27 ps after | not measured | 22.9, 27.2 (crossing-1) | 23.0, 27.1 (crossing-2) | 40.4, 54.4 (held by the constraints) |
| port registers from the mean clock arrival, clk_core at SS | within 30 ps (sign-off's bar 45.5 ps) | 28.4 ps (signoff-04, same tree) | 28.4 ps | 29.8 ps | 25.3 ps (20.2 at TT, 17.8 at FF) |
| SRAM clock pins ahead of the bank registers | about 60 ps | 56 to 62 ps (slow corner, tree stage) | tree of 1.0 kept | tree of 1.0 kept | 56.6 to 62.7 ps (slow corner, tree stage) |
| hit translations per cycle, four lanes on four banks | 4 | 4 | 4 | 4 | 4 |
| hit latency, acceptance to valid, largest in the bench's workload run (the other runs assert the limit on every hit and print no figure) | <= 8 cycles | 7 | 7 | 7 | 7 |
| standard cells, synthesized and final | synthesized <= 100,000 | 78,431 (24,269 registers), 114,271 | 77,895, 114,292 | 77,895, 117,064 (2,772 spares and ties) | 78,143 (24,348 registers), 112,200 |
| die area (locked goal) | <= 74,620 um2 | 74,619 um2 | 74,619 um2 | 74,619 um2 | 74,619 um2 |
| utilization of the L-shaped core | 53% at the floorplan | 52.81% (58.43% final) | 58.44% final | 58.99% final | 58.30% final |
| SLVT share of cells | <= 35% | 4.1% | 4.1% | 4.5% (616 SLVT spares) | 3.7% |
| routing on M1 to M7, DRC, LVS | clean | no overflow, DRC and LVS pass | DRC and LVS pass | DRC and LVS pass | no overflow, DRC and LVS pass |
| static IR drop VDD, VDD_RC, VSS | <= 2.4% (3% at 1.25 x peak) | 1.97%, 1.62%, 1.59% | 1.94%, 1.61%, 1.57% | 1.94%, 1.62%, 1.57% | 1.94%, 1.55%, 1.69% |
| power in the peak window, TT | estimate 60 mW VDD, 16 mW VDD_RC | 141.5 mW | 141.5 mW | 142.0 mW (leakage 1.45 mW, 1.44 in 1.1) | 142.0 mW (leakage 1.43 mW) |
| bench runs; mutants, all and control; lines and branches | pass; 85%, 70%; 90% | 8 runs; 28/30, 19/20; 99.3%, 99.0% | 9 runs; 28/30, 19/20; 99.3%, 99.0% | 1.1's bench; 28/30, 19/20; 99.3%, 99.0% | 12 runs; 28/30, 19/20; 99.5%, 99.1%; own mutants 13 of 15, 2 listed survivors |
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
                       # trial, crossing window and the ECO stage's refusal (89 minutes in run signoff-13);
                       # SIGNOFF_FLAGS=--record rewrites runs/signoff.csv
    make mutants       # hand-made faults in the mends and LOST_BANKS, the bench in the four-state simulator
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
  one (u_dram_port.port_beat_q[21], 25.3 ps before the mean at SS, run signoff-13), 4.7 ps inside the limit; a layout
  whose early side passed 30 ps would stop the stage, and no step exists that delays a branch.
- Hold at FF is +3.7 ps on 1.4 (dram_rd_id[3] into the DRAM port's read buffer), against +8.0 to +8.5 ps in 1.0 to
  1.2. It meets the limit; the SRAM hold check now takes 55 ps.
- A livelock found by probing the bench, with no test in the bench because it fails on the RTL: when an AXI reset
  cuts PAGE_LOCK's response, software can write PAGE_UNLOCK at once, the marked MSHR entry of the page outlives the
  lock, and while four lanes ask for the page back to back every request gets RETRY and no new fill is sent
  (doc/verification.rst, section Page locks and reset races). It breaks the interface's rule that the next request
  after an unlock fetches the new record.
- Two hand-made mutants of the mends survive, listed in scripts/mutants.mk with the reasoning in
  doc/verification.rst: a marked entry whose record is invalid answering FAULT after the unlock (invalid_before_mark,
  mark_only_valid). No input was found that reaches that answer, and sign-off's coverage shows the four mended lines
  of the fill buffer (rtl/ptu_bank.sv, lines 1087, 1088, 1095, 1096) never run.
- The reset epoch's flop has no reset by design, so a four-state simulation of the block with DRAM traffic must
  give it a value; our own four-state bench runs start its module from a random value (doc/integration.rst,
  Release 1.4). The four-state reset check passes because its runs have no DRAM traffic.
- The lock's drain counts translations of every page accepted up to the ninth clk_core edge after PAGE_LOCK's AW
  and W, five edges more than the lock itself refuses (the interface, Page locks).
- The defects were run only with the RTL's MSHR_ENTRIES of 4; the bench does not override parameters.
- 1.4 has no spare cells: the flow of 1.2's spare insertion (eco/eco2.mk at 666e094) was not run on it.
- The protocol models still drain by counting departures (doc/protocol_models.rst, Decisions); they were not
  changed or run again.
- Our own clock report (make clock-report, part of make layout-final) counts the port registers without the scan
  and reset ports (1,711 of clk_core) on the flow's extraction, and reads 26.0 ps on 1.4's layout; the ECO stage
  counts them as sign-off does (1,742). On 1.1 and 1.2 the report read the window wider than sign-off (31.4 and
  31.2 ps against 28.4 and 29.8, run signoff-08).
- The peak window draws 120.7 mW on VDD in 1.0 against the specification's estimate of 60 mW, because sign-off adds
  3 mW to each SRAM on top of its Liberty view and the clock network takes 47.6 mW; 1.4 draws 142.0 mW in all. The
  grid budget was derived again from the measured split (the specification, sections Peak power and Resistance
  budget).
- No chip-level route to the block's pins was tried; the integration trial judges pin access by geometry.
