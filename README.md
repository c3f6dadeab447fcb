# edger-ptu

The page-translation unit (PTU) of a compressed-memory expansion controller, one unit per DDR5 channel. Four lookup
lanes take line requests and return DRAM addresses and burst lengths: each 4 KB page is stored at one compressed slot
size, so a regular line sits at its index times the slot, and a line that outgrew its slot sits in the page's overflow
region at the popcount of the exception bitmap below it. Four address-interleaved metadata banks of two 256-set ways
(eight 256x128 SRAMs) cache the page records, with miss tracking per bank. When a write outgrows its slot and the
overflow region is full, the recompaction engine, on the externally switched VDD_RC rail with its own two-SRAM page
buffer, rewrites the page at a larger slot size. Control is AXI4-Lite. The block is flat, in ASAP7, at 1.1 GHz, and is
placed in an L-shaped slot around the compression engine.

![Placed layout: banks 0 and 1 along the north edge, banks 2 and 3 half a bank further east along the south edge,
the VDD_RC region with its page buffers under the notch](doc/images/ptu_placed.png)

The picture is the placed design of run route-I (commit 137e5e5, the same floorplan and placement as now), drawn by
`make place-picture` (flow/picture.tcl) without the supply mesh, and scaled down.

## Targets and results

Figures come from the runs named in the last column (run records in runs/). The layout figures are those of the
final database of run eco-02 (commit ef10409, the flow that is committed now), judged by the whole sign-off run
signoff-02, unless the row names another run.

| target (the specification's) | limit | measured | run |
|---|---|---|---|
| core clock 1.1 GHz, setup at SS with the specification's derate and uncertainty | WNS >= 0 | +15.5 ps in func and func_rcoff, +822 ps in shift | signoff-02 |
| hold, every mode, at SS, TT and FF | >= 0 | +7.4 ps (FF), +13.0 ps (TT), +23.3 ps (SS) | signoff-02 |
| port registers near the mean clock arrival | within 30 ps | met (sign-off's clocks check) | signoff-02 |
| SRAM clock pins ahead of the bank registers | about 60 ps | 58 to 63 ps (slow corner, tree stage) | route-I |
| hit translations per cycle (four lanes on four banks) | 4 | 4.0 | bench, workload run |
| hit latency, acceptance to valid | <= 8 cycles | 7 cycles at most | bench, every run |
| standard cells | about 50,000 (limit 100,000 synthesized) | 78,441 synthesized (MSHR_ENTRIES = 4), 112,347 in the final netlist | synth-02, eco-02 |
| utilization of the L-shaped core at the floorplan | 53% | 52.81% (58.23% with every cell of the final netlist) | `make check-floorplan`, eco-02 |
| SLVT share of cells | <= 35% | 4.8% in the final netlist | `make slvt-final` |
| routing on M1 to M7, no overflow, no DRC | clean | global route without overflow, detailed route clean, DRC and LVS pass | route-I, signoff-02 |
| static IR drop at the peak window, each rail | <= 2.4% (3% at 1.25 x peak) | VDD 3.75% (open), VDD_RC 1.07%, VSS 1.51% | signoff-02 |
| bench, mutants, coverage | pass; 26/30 and 14/20 mutants; 90% lines and branches | 8 of 8 runs; 27/30 and 16/20; 99.3% / 99.0% | signoff-02 |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN: 27 checks pass, the VDD drop is open | signoff-02 |

## RTL freeze

The RTL is frozen at commit 372b272. Every run since then (placement, routing, ECO and sign-off) uses that RTL,
and a later RTL change needs a reason from a report, a review or a failing test.

| outline | value |
|---|---|
| die | 334.584 x 223.020 um, the 1.5:1 rectangle |
| core | (1.080, 1.080) to (333.504, 221.940) um |
| notch | from (167.292, 111.510) um to the die's northeast corner, 167.292 x 111.510 um, blocked on M1 to M9 |
| L-shaped core area | 55,064.4 um2 |
| utilization of the L at the floorplan | 52.81% (15,033.4 um2 of cells, 14,044.8 um2 of SRAM), the specification's 53% |
| utilization of the L in the final database | 58.23% |

## What is closed and what is open

Closed: the full-size RTL (frozen), the top-level bench and reference model with coverage and mutants in CI,
constraints for the modes func, func_rcoff and shift, synthesis, the L-shaped floorplan with staggered bank rows,
the power grid with the VDD_RC region and its bump sites, scan in 16 chains, placement, the clock tree with the
early SRAM clocks, routing at the specification's 53%, the ECO stage (port buffers and timing repair on the routed
database), fill and the GDS with the SRAMs as black boxes, and the whole sign-off in every mode at every corner,
in which timing, DRC, LVS, equivalence, gate-level simulation, crossings, the grid and the electrical rules pass.
Our own checks run in `make signoff` on the final netlist and on sign-off's files.

Open, with its figure in signoff/pending:

- Static IR drop on VDD in the 10 um always-on strip under the RC region (3.75% against 2.4%). That strip takes
  its VDD sideways along M8 from the nearest VDD bump, 30 to 110 um away, and the peak window draws 120.7 mW on
  VDD against the plan's estimate of 60 mW. The rest of the die stays under 11 mV on VDD, and VDD_RC and VSS meet
  the limit. The next grid change and its candidates are in runs/signoff-first-pass.rst.
- The cell count is 78,441 at synthesis against the plan's estimate of 50,000 (run synth-02), within the limit.
- Mutants: 28 of 30 and 19 of 20 in control logic caught on commit 5f45b9f (27 and 16 in run signoff-02). The
  three survivors change nothing at the ports, as doc/verification.rst shows for each. A fill can still wait
  several forced cycles under a stream of writes to its bank (the specification's Risks section).
- Our own clock report (scripts/clock_report.tcl, `make clock-report`) reads the port registers up to 31.0 ps from
  their mean arrival at the slow corner, where sign-off's clocks check passes the 30 ps limit. The two measure the
  spread differently, and we have not yet found which port register the report counts that sign-off does not.
- No hand-off views (LEF, Liberty per corner, SPEF) are written yet.
Reproducibility: `make signoff` on a clean clone of commit 9c80dd6, with an empty build folder (run signoff-03),
rebuilt a final DEF and netlist byte for byte equal to those of run eco-02, ended with "SIGNOFF OPEN ptu (not
signed off): 28 passed; open: ir" (the record check now also passes against runs/signoff.csv), and passed every
own check and every refusal, in 70 minutes.

![VDD drop of run signoff-02, worst in the always-on strip under the RC region](doc/images/ir_vdd.png)

The map is drawn by `make ir-maps` from the voltage files of run signoff-02.

The routed layout of the final database (run eco-02, drawn by `make final-picture`) is in doc/images/ptu_routed.png.

## Using it

The project needs the machine's `signoff` command (the sign-off; only SIGNOFF PASS counts), OpenROAD, KLayout,
Verilator, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. The team's synthesis, layout,
simulation and equivalence tools, their versions and which step each one runs are listed in tools/README.rst.

    make ci            # the test command: what CI runs (function checks with coverage and mutants, flow to
                       # placement, equivalence, early sign-off, own checks and their refusals)
    make synth         # synthesis into build/synth
    make layout-place  # floorplan, power grid, scan, placement, placed timing, picture and floorplan check
    make layout-final  # clock tree, routing, ECO, fill, GDS, clock reports and the final picture
    make signoff       # everything to GDS, then the sign-off command and the own checks (about 1.5 hours)
    make equiv         # the placed scan netlist against the RTL
    make model         # the protocol models (outside CI; needs the rumur package)

build/ is a link to a folder outside the checkout; every result is rebuilt from the committed files. The documents
are in doc/: the specification, the interface description, the verification plan, the review table and the
integration notes. Run records are in runs/.
