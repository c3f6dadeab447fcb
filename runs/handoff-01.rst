Hand-off views and integration trial
====================================

We wrote the hand-off views from a copy of the final database of run eco-02 (commit ef10409) and the IR maps from
the voltage files of run signoff-02, with the flow of this branch, then ran the integration trial and its refusal
on them. The layout flow itself was not run.

====================================  ========  =============================================================
target                                run time  result
====================================  ========  =============================================================
``make handoff-views``                1 min 47  GDS, LEF, six models, three SPEF, three SDC, two netlists, UPF
``make handoff-ir``                   16 s      three maps and voltage files
``make final-overview``               20 s      two pictures, now in doc/images
``make integration-trial``            34 s      pass
``make integration-trial-negative``   35 s      both faults seen, target passes
====================================  ========  =============================================================

A second ``make handoff`` from an empty build/handoff, with fresh extraction, gave a LEF and six models byte for
byte equal to the first, and ``signoff run --only rebuilt`` passed 7 of 7 items against the committed views.

Abstract
--------

The router's own abstract does not state the L. With ``-bloat_occupied_layers`` it obstructs the whole
334.584 x 223.020 um rectangle on every layer in use, the notch included. We therefore write the LEF from the
database with flow/handoff_lef.tcl: the L as an OVERLAP polygon and as obstruction on M1 to M9, the signal pins
as placed, and the supply pins at the 20 bump sites of bumps.csv.

The first trial on that LEF refused all 87 compressor pins:

::

    FAIL: pin cmp_wsize_bytes[0] on M4 is hidden inside the outline at (166.792, 112.032) um
    FAIL: pin cmp_rsize_line[0] on M5 is hidden inside the outline at (176.064, 111.010) um

The floorplan ends those pins 0.1 um short of the notch, because a pin that touches the notch blockage breaks
spacing, and the full obstruction of the L covered the gap. The LEF now leaves a slot from each such pin to the
notch edge on the pin's layer, as wide as the pin plus the layer's spacing on both sides (36 slots on M4, 51 on
M5), and the trial checks that the channel from each pin to its edge is free. Pins that touch an edge need none.

The ASAP7 technology LEF of the kit has its OVERLAP layer commented out. OpenROAD then warns
``ODB-0176 error: undefined layer (OVERLAP) referenced`` and keeps only the metal obstructions, which still leave
the notch free on every layer, but a placer sees the rectangle. The trial reads a copy with the three lines
uncommented, and the integration notes ask the same of the chip's technology LEF.

Timing models
-------------

Each model is written in a session with its corner alone, from the mode's SDC without ``set_driving_cell``, on
the parasitics of the session's own extraction. The models keep early and late clock-to-output arcs and give no
clock uncertainty (writing the SS model with the uncertainty set to zero changed only its minimum period).

The budgets count from the registers' mean clock arrival, which a model cannot show: its clock tree path at the
clock pin of the SS model runs from 325.9 to 465.2 ps, while the registers' mean arrival is 417.7 ps. Timed
with ideal clocks, OpenSTA takes the shortest path off setup checks and the longest off clock-to-output arcs,
which read 92 ps and 47 ps kinder than the budgets at dram_tr0_ready and the outputs. Taking the midpoint of the
path, 395.5 ps, would still be 22 ps off. Each model's first line therefore states the mean arrival of both
clocks, and the trial clocks the chip's registers at it with propagated clocks.

==========  ====================  ====================  ===================================
corner      clk_core arrival      clk_axi arrival       clk_core clock tree path in model
==========  ====================  ====================  ===================================
SS          417.7 ps              288.0 ps              325.9 to 465.2 ps
TT          308.6 ps              219.5 ps              244.1 to 339.1 ps
FF          246.4 ps              180.2 ps              196.8 to 271.2 ps
==========  ====================  ====================  ===================================

Trial
-----

Outline and pins: the OVERLAP shapes cover 55,964.2 um2, exactly the L, no obstruction reaches into the
stand-in, and every pin reaches its own edge (west 271 on M4 and M6, south 818 on M5 and M7, north 115 on M5 and
M7, notch 87 on M4 and M5, 0.1 um in through slots), with 63 supply shapes on M9.

Ports, worst slack of each interface in mode func (func_rcoff gave the same figures):

=========  ======  ===========  ==========  ===========  ==========
interface  dir     setup SS     hold SS     setup FF     hold FF
=========  ======  ===========  ==========  ===========  ==========
req*       input   +68.4        +77.0       +269.2       +28.3
req*       output  +80.2        +158.3      +268.2       +83.5
dram_*     input   +39.7        +71.0       +222.0       +34.1
dram_*     output  +82.0        +74.2       +234.0       +35.3
cmp_*      input   +104.8       +88.1       +324.9       +36.3
cmp_*      output  +105.8       +68.3       +304.7       +33.2
axi_*      input   +691.0       +90.9       +837.0       +35.0
axi_*      output  +828.9       +85.1       +902.5       +39.1
irq        output  +835.6       +110.0      +903.6       +53.0
=========  ======  ===========  ==========  ===========  ==========

1,223 ports were timed against a budget. The 29 inputs without an arc are exactly the unread inputs that
signoff/ptu.toml allows.

The refusal printed:

::

    == outline and pins
    integration trial: 52 faults
    == func SS
    integration trial: 1 fault
    FAIL: obstruction on M5 reaches into the stand-in: (50.000, 50.000) to (384.584, 273.020) um
    FAIL: func: dram_mr_valid misses its setup budget by 31.2 ps

The other 51 outline faults are the M5 notch pins, whose slots the bad obstruction covers.

Not checked
-----------

- No chip-level route to the pins was tried, so the slots and the obstruction at the outer edges are judged by
  geometry only.
- The slacks rest on the models, which carry no clock reconvergence pessimism removal across the block's edge.
  The block's own sign-off (run signoff-02) read setup +15.5 ps and hold +7.4 ps over all paths.
- The IR maps are those of run signoff-02 and will be drawn again from the closing run.
