# edger-ptu

The page-translation unit (PTU) of a compressed-memory expansion controller, one unit per DDR5 channel. Four lookup
lanes take line requests and return DRAM addresses and burst lengths: each 4 KB page is stored at one compressed slot
size, so a regular line sits at its index times the slot, and a line that outgrew its slot sits in the page's overflow
region at the popcount of the exception bitmap below it. Four address-interleaved metadata banks of two 256-set ways
(eight 256x128 SRAMs) cache the page records, with miss tracking per bank. When a write outgrows its slot and the
overflow region is full, the recompaction engine, on the externally switched VDD_RC rail with its own two-SRAM page
buffer, rewrites the page at a larger slot size. Control is AXI4-Lite. The block is flat, in ASAP7, at 1.1 GHz, and is
placed in an L-shaped slot around the compression engine.

![Placed layout: banks 0 and 1 along the north edge, banks 2 and 3 along the south edge, the VDD_RC region with its
page buffers under the notch](doc/images/ptu_placed.png)

The picture is the placed design of commit 372b272, drawn by `make place-picture` (flow/picture.tcl) without the
supply mesh, and scaled down.

## Targets and results

Figures come from the runs named in the last column, on commit 372b272 unless the row names another (run
records in runs/).

| target (the specification's) | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C, 5% OCV, 27 ps uncertainty | WNS >= 0 | +20.8 (TNS 0) ps after placement (ideal clocks, func) | `make place-report` |
| hold at FF | >= 0 | +10.9 ps after the clock tree of the first placement, commit 84bde97 (not routed) | run cts-03 |
| hit translations per cycle (four lanes on four banks) | 4 | 4.0 | bench, workload run |
| hit latency, acceptance to valid | <= 8 cycles | 7 cycles at most | bench, every run |
| standard cells | about 50,000 (limit 100,000) | 78,441 synthesized (MSHR_ENTRIES = 4) | `make synth` |
| utilization of the L-shaped core at the floorplan | 53% | 52.8% (54.3% after repair) | `make check-floorplan` |
| SLVT share of cells | <= 35% | 4.7% after placement | `scripts/slvt_share.py` |
| static IR drop at 1.25 x peak, each rail | <= 3% (2.4% at peak) | not yet measured | open |
| bench, mutants, coverage | pass; 85% / 70% mutants; 90% lines and branches | 8 of 8 runs; 90% / 80%; 99.3% / 99.1% | `signoff run --only bench,mutants,coverage`, commit 39688ae |
| sign-off | SIGNOFF PASS | not signed off | open |

## What is closed and what is open

Closed at the placed trial netlist: the full-size RTL, the top-level bench and reference model, constraints for the
modes func, func_rcoff and shift, synthesis with clock gating and three Vt flavours, the L-shaped floorplan with
macro and pin placement, the power grid with the VDD_RC region and its bump sites, scan insertion in 16 chains,
global and detailed placement, the equivalence check of the placed scan netlist against the RTL, and the early
sign-off of the placed DEF (SIGNOFF PARTIAL, every check that it runs passing).

Open: routing at the specification's 53% utilization (the router's routability check finds 19% of the die over
capacity, worst at the inner corner, run route-F; the same stages routed clean on a trial floorplan at 46%, run
route-E), and therefore the clock tree, hold, IR drop, DRC, LVS and the whole sign-off on a final database, the
hand-off views (GDS, LEF, Liberty, SPEF) and RTL freeze. The cell count is 78,441 against the plan's estimate of
50,000 (run synth-02). Mutants: 27 of 30 and 16 of 20 in control logic caught; the seven survivors are listed in
doc/verification.rst. A fill can still wait several forced cycles under a stream of writes to its bank (the
specification's Risks section).

Each open sign-off item stands in signoff/pending with its figure and reason.

## Using it

The project needs the machine's `signoff` command (the sign-off; only SIGNOFF PASS counts), OpenROAD, KLayout,
Verilator, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. The team's synthesis, layout,
simulation and equivalence tools, their versions and which step each one runs are listed in tools/README.rst.

    make ci          # the test command: what CI runs (function checks, flow to placement, equivalence, early sign-off)
    make synth       # synthesis into build/synth
    make layout-place  # floorplan, power grid, scan, placement, placed timing, picture and floorplan check
    make equiv       # the placed scan netlist against the RTL
    make model       # the protocol models (outside CI; needs the rumur package)

build/ is a link to a folder outside the checkout; every result is rebuilt from the committed files. The documents
are in doc/: the specification, the interface description, the verification plan, the review table and the
integration notes.
