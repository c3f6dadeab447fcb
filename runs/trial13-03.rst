Release 1.3 on the spares of 1.2, third trial (run trial13-03)
===============================================================

The third trial of release 1.3's change (LOST_BANKS at 0x05C and ID 0x50540003, ``eco/eco3/rtl.patch``) on the
spares of 1.2's final database (run eco2-02), after run trial13-02 missed setup by 896 ps at SS. It ran at commit
31afdc8 with the mix and the places of 1.2 unchanged:
``make trial13-equiv trial13-map trial13-route trial13-timing build/trial13/final/ptu.def trial13-frozen
trial13-frozen-negative trial13-equiv-layout``, and ``make trial13-equiv-negative``. Both of trial13-02's causes
were taken on: the patch is written by hand, and the mapping keeps each path's gates together.

The result: the change fits in metal and vias alone, and every path through the spares meets setup and hold in
every mode at SS and FF in the flow's own analysis. Sign-off's frozen check passes, and the routed netlist proves
equal to 1.3's RTL.

The patch
---------

``eco/eco3/hand_patch.tcl`` writes the change on the nets of 1.2's final netlist, in the records that the mapping
reads, with the reason for each group: 7 flops, 64 gates, 9 delay cells and 5 buffers (trial13-02's netlist
difference: 140 gates, because it rebuilt read_data's and write_error's whole cones).

================================ ===================================================================================
part                             cells
================================ ===================================================================================
write_lost_q's decode            13 gates and 2 delay cells; the address comes from clk_axi flops, about 200 ps
                                 ahead of clk_core at these flops, and missed hold by 64 ps at SS without them
read_lost_q's decode             the same
lost_banks[4:0]                  21 gates, 5 delay cells and 5 buffers: per bit a NOR2 clear, an AOI22 and an AND2
                                 with ~rst, then a delay cell and a buffer for hold from write_data
read_data[4:0]                   15 gates: an AOI22 or OAI22 mux at the old value of bits 0, 1, 2 and 4 (bit 0 also
                                 takes read_hit_q[0] for the ID's new bit 0); bit 3 changes the inputs A2, B1 and B2
                                 of its old cone's last gate (eco1_cell_27), because any gate after it missed
read_error, write_error          one AND2 and one NAND2 at the pins that read read_mapped_q and write_mapped_q
================================ ===================================================================================

The shape of the lost_banks and read_data logic came out of the runs below: with four NOR2 a bit, the chains
spilled to clusters 50 um away, because NOR2 spares are the scarcest near the register file; taps on the true
strobe's inverter and on write_data & strobe loaded 1.1's path from write_strobe[0] to irq_status[3] to -48 ps.

Proof
-----

``make trial13-equiv`` applies the patch to 1.2's final netlist as logic (``scripts/patch_netlist.py``) and proves
the result equal to 1.3's RTL, with 1.3's own synthesis as the checker's guide: equivalent, with scan_en held at 0,
registers free and clock gates read as enables (the job of ``make equiv``). Without a guide the check was still
searching after 30 minutes, and with 1.1's synthesis as the guide after 11; with 1.3's it took under a minute.
``make trial13-equiv-layout`` proves the routed trial's netlist in the same way, with the seven spare flops under
their registers' names (``scripts/spare_register_names.py``): equivalent. That covers the mapping, the taps on other
nets of a buffer tree and the scan links too.

Each version of the patch below was proved before it was mapped. One form did not prove: bit 3's read value ORed
with lost_banks[3] rather than muxed (equal in every reachable state, since LOST_BANKS leaves every read_hit_q bit
clear) ended with no answer in this job, which frees every register, so the patch keeps the mux's exact form.
``make trial13-equiv-negative`` moves read_error's new AND2 from read_lost_q to write_lost_q: the same job must not
pass it, and with the resets named it must find the difference. The same job (10 minutes of budget) ended with no
answer (exit 2), so the wrong patch does not pass. The run with the resets named (held 16 cycles, an hour of
budget) also ended with no answer: the checker counts reset cycles only where one clock drives every register, and
this block has two. So make trial13-equiv-negative fails on its second step; it stays in as a listed miss. The
refusal that stands is the first: the proof that the patch passes is not given to a wrong patch.

Mapping
-------

``flow/trial13_map.tcl`` on a copy of 1.2's final database:

- A first placement in passes, each element at the weighted middle of its connections, new nets counting five
  times; then the nearest free spare of its type.
- Improvement passes: each element moves to a free spare of its type within 60 um, or swaps with another element of
  its type, wherever the wire estimate falls. The estimate is the half perimeter of each new net (five times, and
  eight times for the strobe NOR2 that the patch weights) plus the distance from each element to the existing net
  that it reads.
- An existing net is read from the nearest net of its tree of buffers and inverter pairs that carries the same
  value in the same power group, with 8 um of credit for each stage below the root, so that taps keep the tree's
  hold buffers. SLVT masters in the patch take SLVT spares.
- Each spare flop joins the nearest unused clk_core chain, through a delay spare or, where the patch took those
  nearby, a buffer spare on its scan input.

.. code-block:: text

   spares: 2618 in the list
   patch: 78 gates, 7 flops, 17 data pins
   mapping: 85 spares taken
   improvement: wire estimate 9609.8 um after nearest spares, 5378.2 um after 3 passes
   taps: 10 inputs read another net of the same buffer tree than the patch names
   connection: 85 new nets, 0 gates of the old cones left without a load
   cells: 838182 as at the start, none created, removed, moved or resized
   spares by type: {and2 LVT 10} {aoi22 LVT 7} {buf LVT 5} {buf SLVT 4} {delay LVT 12} {flop LVT 7} {inv LVT 4}
                   {inv SLVT 6} {nand2 LVT 7} {nand2 SLVT 8} {nor2 LVT 14} {nor2 SLVT 6} {oai22 LVT 2}
   reach: the farthest spare is 30.6 um from the middle of its connections, 2 beyond 25.0 um

85 spares: the patch's 78 and 7 on the new flops' scan inputs (3 delay cells, 4 buffers). The seven new flops joined
seven clk_core chains, 1.6 to 45.5 um from the flop they follow. Two spares lie beyond the 25 um reach of the
middle of their connections (30.6 um at most), against 51 in trial13-02.

Routing and timing
------------------

The trial's nets were routed on the routed database as in trial13-02 (flow/trial13_route.tcl): 174 nets, 0 markers,
0 wiring faults, 3,958.7 um of wire, a median of 9.9 um a net and 210.8 um at most (build/trial13/timing/wires.txt;
trial13-02: 16,568 um, median 31.9 um).

Each mode in a session of its own, both corners, on extracted wires (build/trial13/timing/). "all" is the worst of
the whole block, "spares" that of the paths through the trial's spares, in ps:

=========== ================ ================ ================ ================
mode        setup SS         hold SS          setup FF         hold FF
            all / spares     all / spares     all / spares     all / spares
=========== ================ ================ ================ ================
func        +10.6 / +26.0    +22.7 / +45.1    +204.0 / +463.2  +9.2 / +17.2
func_rcoff  +10.6 / +26.0    +22.7 / +45.1    +204.0 / +463.2  +9.2 / +17.2
shift       +813.3 / +9117.0 +22.7 / +45.1    +859.4 / +9554.2 +9.2 / +17.2
=========== ================ ================ ================ ================

The block's worst setup at SS (+10.6 ps, clockgate$_135/ENA) and hold at FF (+9.2 ps,
u_ctrl.u_rc_ctrl.intake_size[61]/SI) lie off the trial's paths. Of the trial's, the closest are lost_banks[3] at
setup (+26.0 ps at SS, spare_c058_flop_2) and a spare flop's scan input at hold (+17.2 ps at FF).

The runs that led here, all on the same database, each patch proved before it was mapped, routed and timed (func
mode; worst through the spares unless said otherwise):

======================================================== ==========================================================
change                                                   result
======================================================== ==========================================================
hand patch (73 gates), nearest spare, then passes        setup -423.5 ps SS (NOR2xp33 spares on 70 um wires),
                                                         hold -58.8 ps SS
taps on a net's tree of buffers and inverter pairs       setup -226.9, hold -61.3
new nets count three times; 8 um of credit a stage       setup -190.0; hold -64.1 into the decode flops (clk_axi)
two delay cells on each decode; weighted first placement hold met; setup -39.6 (lost_banks[2])
new nets count five times                                setup -33.2 (read_data[3]); hold -1.2 FF at a scan input
one NOR2 a bit for lost_banks; delay on each scan input  every spare within 25 um; setup -28.3 (read_data[3]);
                                                         hold -17.4 FF (lost_banks, write_data from clk_axi)
a delay before each lost_banks D; the AO32's slow input  +6.2 through the spares, but a bank path at -126.3:
moved to an earlier inverter of its tree                 taken back
an SLVT NOR2 after the AO32, its A2 gated                -31.2 (an LVT spare taken); irq_status[3] -48.5
the strobe taken once; SLVT masters on SLVT spares       -11.5 (read_data[3]), -7.6 (lost_banks[2])
nearest unused chain for each new flop                   -11.9 (read_data[3])
read_data[3] inside the AO32's inputs                    met through the spares; irq_status[3] -6.3 (strobe tap)
strobe NOR2 weighted 8; bit 4 built as bits 0 to 3       setup +10.5 everywhere; hold -2.0 FF (lost_banks[4])
a buffer after each lost_banks delay cell                met everywhere (the table above)
======================================================== ==========================================================

Frozen check
------------

``signoff run signoff/ptu_trial13.toml --only frozen`` against 1.2's final DEF: PASS, 9 of 9 items (base_layers,
ports, pins, pin_order, outline, V7, M8, V8, M9), with cells_added, cells_removed, cells_resized and cells_moved 0,
and nets_rerouted 831 (trial13-02: 3,274). A copy of the trial's DEF with one spare NAND2 moved by a site failed it
on base_layers (make trial13-frozen-negative). The trial's DEF has sha256 0a3148a0422ec9a0...

What this says about 1.2
------------------------

The mix and the pitch stand: 1.3's change took 85 of the 2,618 spares, all from clusters within 30.6 um of their
connections, and NOR2 and delay spares were the first to run short around the register file (the patch was
reshaped to use AOI22 and AND2, and scan links fell back to buffers). The work that made the change fit was the
patch and the mapping, not the base layers.

Not run: 1.3's specification, bench and sign-off (the trial is not a release); sign-off's own timing of the trial's
DEF (the figures above are the flow's analysis, which read 1.2's worst setup some ps below sign-off's).
