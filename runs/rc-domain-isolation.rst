Isolation of the RC domain
==========================

The rail-off check on the placement of commit 77860aa failed its structural part. Synthesis had
flattened the whole design, so only the engine's registers and its two page buffers kept the path
u_ctrl.u_rc_engine in their names. The floorplan builds the RC group from that path, so the group
held 3,457 cells, and the engine's combinational logic was placed in the always-on domain. Every
net from an engine register into that logic was an unclamped crossing::

    RC domain: 3459 cells, 2564 flops; 3129 nets leave it, 257 clamp bits; 18111 always-on flops, 625 output bits watched
    2872 nets leave the RC group into 4372 always-on cells that are not clamps
      net _001815_ from u_ctrl.u_rc_engine.new_code[0]$_DFFE_PP_ to _088072_, _100776_

The four-state part passed, since the misplaced logic feeds only engine registers and clamps,
but on silicon it would sit on the always-on supply with floating inputs whenever the rail is off.

Six of the 263 clamp bits were missing from the placed netlist (u_clamp_data_valid and five bits
of u_clamp_data), although the synthesized netlist held all of them. Timing repair after global
placement had merged each of these AND cells with the gate that reads it. For bit 38 the clamp
and its reader became one AO31 cell (remap24809), placed at x = 201.6 um, outside the region.

Fix
---

- Synthesis keeps ptu_rc_engine as a module of its own, so no logic crosses the border of the
  switched domain, and writes the netlist flat with the engine's path in front of every cell name
  that it makes up. The clamp AND cells are kept as written.
- Placement marks every clamp, the two AND gates at the end of the RC scan chains included, as
  not to be touched by repair.
- After global placement the write-data clamps are packed into two rows under the region's south
  edge and the other clamps into a column on its west edge, each in the order that placement
  gave it. They are then held, and the rest is placed again from where it stands.
- A cell that repair adds joins the RC group when all its inputs come from the group, so a
  buffer between an engine output and its clamp lies inside the fence.
- The supply check after each layout stage also fails on a net from the group into an always-on
  cell other than a clamp, and on a clamp more than 3 um from the region edge.

Results
-------

Both columns were placed from a full synthesis. The RTL changed between the two runs, so the cost
of the kept module was measured separately, on one version of the RTL: 69,524 cells and
24,959 um2 against 68,879 cells and 24,906 um2 flat, and the synthesis estimate of slack was 4 ps
against 1 ps.

=====================================================  ================  ================
Item                                                   before            after
=====================================================  ================  ================
engine cells named by path in the netlist              2,566             9,497
RC group after placement (logic, SRAMs, taps)          3,457, 2, 1,784   10,669, 2, 1,788
always-on cells after placement                        97,701            85,727
clamp bits in the placed netlist                       257 of 263        263, and 2 scan
nets from the group into always-on cells not clamps    2,872             0
clamps within 3 um of the region edge                  not held          265 of 265
worst slack after placement (ps)                       -33.6             +27.2
=====================================================  ================  ================

The placed design after the fix::

    clamps on the region edge: 256 south, 9 west
    RC supply: rc_cells 10669 rc_macros 2 rc_physical 1788 ao_cells 85727 misplaced 0 VDD_pins 85727 VDD_RC_pins 12459 wrong_supply 0 clamps 265 clamps_off_edge 0 unclamped_nets 0
    RC domain: 10212 cells, 2820 flops; 265 nets leave it, 265 clamp bits; 19986 always-on flops, 625 output bits watched
    0 nets leave the RC group into 0 always-on cells that are not clamps
    rail-off check: PASS

The equivalence check proved the synthesized and the placed scan netlists equal to the RTL, the
scan shift simulation passed on all 16 chains (two of 1,410 flops in the RC domain), and the early
sign-off run gave SIGNOFF PARTIAL with every item that it runs passing, on the synthesized netlist
and on the placed DEF. We also took this placement through the clock tree and a trial route with
the routing stage as it stands. The supply check stayed clean after each stage (12,124 cells in
the group after global routing, every clamp on the edge, no unclamped net). The trial route ended
with 145,549 detailed-route markers, 3 of them inside the region and none at the clamp rows, and
paths through the clamps kept 121 ps of setup slack or more on the globally routed database (with
wires estimated from placement).

Left open
---------

- The floorplan check still asks for the clamp to drive the scan-out pin of an RC chain directly.
  The RC scan clamps stand on the region edge, about 215 um from their pins on the west edge, and
  repair buffers that wire, so the check fails on chains 14 and 15 until it walks back over
  buffers and inverters to the clamp.
- The negative rail-off case names the synchronizer flop stage2$_DFF_P_, which the present RTL
  synthesizes as stage2$_SDFF_PP1_. Its edit of the DEF then finds nothing, the check passes and
  the negative target fails. With the present name the check fails as intended.
- Placing the clamps on the nearer edge instead gave 4.8 mm of wire into the clamps and 2.1 mm out
  of them, against 6.5 mm and 3.3 mm with the write-data clamps on the south edge. We keep the
  south edge, where the DRAM port adapter and the dram_wd pins are.
