# RELEASE 1.3 AS A HAND PATCH ON THE SPARE TYPES OF 1.2
# Written by hand on 1.2's final netlist, in the records that flow/eco3_map.tcl reads:
#   cell NAME MASTER SOURCE {PIN old|new NET ...}   a gate, to be taken from a spare of MASTER's type
#   flop REGISTER MASTER SIBLING OUTPUT             a new register on a spare flop, clocked as SIBLING
#   data INSTANCE PIN old|new NET                   an input pin of an existing cell or a new flop
#   weight NAME FACTOR                              for the mapping only: wire of this gate counts more
#   anchor NAME FACTOR                              for the mapping only: its way to the old net it reads counts more
# "old" nets are nets of 1.2's final netlist, "new" nets are made here. The change is 1.3's RTL patch
# (LOST_BANKS at 0x05C, ID 0x50540003): 7 flops, 65 gates, 14 delay cells and 8 buffers, against 140 gates
# from the netlist difference, which rebuilt whole cones. The old nets at the edges were read off 1.2's final netlist;
# the equivalence check of the patched netlist against 1.3's RTL (make eco3-equiv-patch) is the proof.
# Every register's flop gives QN only, so each new register's output net carries its complement.

# NEW REGISTERS
# Each on a spare flop of an ungated clk_core leaf, as the register file's registers are.
flop {u_ctrl.u_regs.write_lost_q$_DFF_P_} DFFHQNx1_ASAP7_75t_L {g_bank[0].u_bank.b2_commit$_SDFF_PP0_} hp_wlq_n
flop {u_ctrl.u_regs.read_lost_q$_DFF_P_} DFFHQNx1_ASAP7_75t_L {g_bank[0].u_bank.b2_commit$_SDFF_PP0_} hp_rlq_n
flop {u_ctrl.u_regs.lost_banks[0]$_SDFF_PP0_} DFFHQNx1_ASAP7_75t_L {g_bank[0].u_bank.b2_commit$_SDFF_PP0_} hp_lb_n_0
flop {u_ctrl.u_regs.lost_banks[1]$_SDFF_PP0_} DFFHQNx1_ASAP7_75t_L {g_bank[0].u_bank.b2_commit$_SDFF_PP0_} hp_lb_n_1
flop {u_ctrl.u_regs.lost_banks[2]$_SDFF_PP0_} DFFHQNx1_ASAP7_75t_L {g_bank[0].u_bank.b2_commit$_SDFF_PP0_} hp_lb_n_2
flop {u_ctrl.u_regs.lost_banks[3]$_SDFF_PP0_} DFFHQNx1_ASAP7_75t_L {g_bank[0].u_bank.b2_commit$_SDFF_PP0_} hp_lb_n_3
flop {u_ctrl.u_regs.lost_banks[4]$_SDFF_PP0_} DFFHQNx1_ASAP7_75t_L {g_bank[0].u_bank.b2_commit$_SDFF_PP0_} hp_lb_n_4

# WRITE ADDRESS IS LOST_BANKS (13 gates and 2 delay cells)
# write_lost_q <= write_address[15:8] == 0 and write_address[7:2] == 0x17. The address flops' outputs
# (_020985_ and on, or their hold buffers) carry the complements of write_address[8] to [15]; bits 7
# to 2 come in through net29268 (~[6]), net36551 (~[7]), net29282 (~[4]), _033779_ and _034061_, whose
# product with the rest is bits 5 to 2 of 0x17.
cell hp_w0 NAND2xp5_ASAP7_75t_L hand {A old {_020985_} B old {_020986_} Y new {hp_w0}}
cell hp_w1 NAND2xp5_ASAP7_75t_L hand {A old {net37736} B old {_020988_} Y new {hp_w1}}
cell hp_w2 NAND2xp5_ASAP7_75t_L hand {A old {_020989_} B old {_020990_} Y new {hp_w2}}
cell hp_w3 NAND2xp5_ASAP7_75t_L hand {A old {net41816} B old {_020992_} Y new {hp_w3}}
cell hp_w4 NOR2xp33_ASAP7_75t_L hand {A new {hp_w0} B new {hp_w1} Y new {hp_w4}}
cell hp_w5 NOR2xp33_ASAP7_75t_L hand {A new {hp_w2} B new {hp_w3} Y new {hp_w5}}
cell hp_w6 NAND2xp5_ASAP7_75t_L hand {A new {hp_w4} B new {hp_w5} Y new {hp_w6}}
cell hp_w7 INVx2_ASAP7_75t_L hand {A old {net36551} Y new {hp_w7}}
cell hp_w8 NOR2xp33_ASAP7_75t_L hand {A old {net29268} B new {hp_w7} Y new {hp_w8}}
cell hp_w9 NOR2xp33_ASAP7_75t_L hand {A old {net29282} B old {_033779_} Y new {hp_w9}}
cell hp_w10 AND2x2_ASAP7_75t_L hand {A old {_034061_} B new {hp_w9} Y new {hp_w10}}
cell hp_w11 NAND2xp5_ASAP7_75t_L hand {A new {hp_w8} B new {hp_w10} Y new {hp_w11}}
cell hp_w12 NOR2xp33_ASAP7_75t_L hand {A new {hp_w6} B new {hp_w11} Y new {hp_w12}}
# The address is launched by clk_axi, about 200 ps ahead of clk_core at these flops, and the existing
# decode paths hold through hold buffers: two delay spares (about 50 ps each at SS, 30 at FF) do it here
# (run trial13-03: -64 ps at SS, -45 at FF without them).
cell hp_w13 HB4xp67_ASAP7_75t_L hand {A new {hp_w12} Y new {hp_w13}}
cell hp_w14 HB4xp67_ASAP7_75t_L hand {A new {hp_w13} Y new {hp_wlq_d}}
data {u_ctrl.u_regs.write_lost_q$_DFF_P_} D new {hp_wlq_d}

# READ ADDRESS IS LOST_BANKS (13 gates and 2 delay cells)
# read_lost_q in the same way from read_address: complements of bits 8 to 15 from their flops or hold
# buffers, bits 7 to 2 through net29771, net36773, net29775, _031917_ and _033195_.
cell hp_r0 NAND2xp5_ASAP7_75t_L hand {A old {net36670} B old {_020972_} Y new {hp_r0}}
cell hp_r1 NAND2xp5_ASAP7_75t_L hand {A old {net37044} B old {net41834} Y new {hp_r1}}
cell hp_r2 NAND2xp5_ASAP7_75t_L hand {A old {_020975_} B old {net37134} Y new {hp_r2}}
cell hp_r3 NAND2xp5_ASAP7_75t_L hand {A old {net36358} B old {net38021} Y new {hp_r3}}
cell hp_r4 NOR2xp33_ASAP7_75t_L hand {A new {hp_r0} B new {hp_r1} Y new {hp_r4}}
cell hp_r5 NOR2xp33_ASAP7_75t_L hand {A new {hp_r2} B new {hp_r3} Y new {hp_r5}}
cell hp_r6 NAND2xp5_ASAP7_75t_L hand {A new {hp_r4} B new {hp_r5} Y new {hp_r6}}
cell hp_r7 INVx2_ASAP7_75t_L hand {A old {net36773} Y new {hp_r7}}
cell hp_r8 NOR2xp33_ASAP7_75t_L hand {A old {net29771} B new {hp_r7} Y new {hp_r8}}
cell hp_r9 NOR2xp33_ASAP7_75t_L hand {A old {net29775} B old {_031917_} Y new {hp_r9}}
cell hp_r10 AND2x2_ASAP7_75t_L hand {A old {_033195_} B new {hp_r9} Y new {hp_r10}}
cell hp_r11 NAND2xp5_ASAP7_75t_L hand {A new {hp_r8} B new {hp_r10} Y new {hp_r11}}
cell hp_r12 NOR2xp33_ASAP7_75t_L hand {A new {hp_r6} B new {hp_r11} Y new {hp_r12}}
cell hp_r13 HB4xp67_ASAP7_75t_L hand {A new {hp_r12} Y new {hp_r13}}
cell hp_r14 HB4xp67_ASAP7_75t_L hand {A new {hp_r13} Y new {hp_rlq_d}}
data {u_ctrl.u_regs.read_lost_q$_DFF_P_} D new {hp_rlq_d}

# LOST BANKS (21 gates, 10 delay cells and 8 buffers)
# lost_banks <= rst ? 0 : (lost_banks & ~lost_clear) | lost_event, bit by bit:
#   hp_t      write_apply & write_lost_q, from the complements of write_stage (_005441_) and write_lost_q
#   hp_nts    ~(hp_t & write_strobe[0]), with the strobe's complement from its hold buffers (net29220)
#   clear_i   hp_t & write_strobe[0] & write_data[i], a NOR2 of hp_nts and write_data[i]'s flop output,
#             delayed
#   AOI22     ~(~event_i & (~lost_banks[i] | clear_i)), which is event_i | (lost_banks[i] & ~clear_i)
#   D_i       ~rst & that, an AND2 with ~rst from net7663 of the reset's tree (net13856 carries rst)
# The complements of the events come from refusals_lost[0] to [3]'s flops or their buffers (net43640,
# _001077_, _001078_, _001079_), each through a buffer spare at that net's driver ('anchor') and a
# second one on the way: taken straight, the flops drove 190 to 214 um more and broke the slew limit at
# SS by up to 230 ps (run eco3-01). NOR2 spares are the scarcest near the register file, so
# each bit takes one NOR2, one AOI22 and one AND2 (run trial13-03: with four NOR2 a bit, chains
# spilled to clusters 50 um away). The strobe is taken once and not from the true strobe's inverter
# (_029002_) or write_data & strobe (eco1_net_3): both lie on 1.1's path from write_strobe[0] to
# irq_status[3], which the extra loads took to -48 ps. write_data and write_strobe come from clk_axi
# flops, ahead of clk_core, and the shorter bits then missed hold by up to 17 ps at FF. The crossing
# window of the integration notes asks 22 ps of hold on every clk_axi-to-clk_core path (run trial13-03:
# a delay and a buffer before D left 18.3 ps at FF), so two delay spares go on each write_data input.
# Before D they also delayed the reset and write_stage, both late clk_core paths, which then missed
# setup at SS by up to 37.8 ps (run eco3-01).
cell hp_t NOR2xp33_ASAP7_75t_L hand {A new {hp_wlq_n} B old {_005441_} Y new {hp_t}}
cell hp_nt INVx2_ASAP7_75t_L hand {A new {hp_t} Y new {hp_nt}}
cell hp_ts NOR2xp33_ASAP7_75t_L hand {A new {hp_nt} B old {net29220} Y new {hp_ts}}
# net29220 is itself on that path: a 35 um branch to it took the path from +27 to -6 ps (run
# trial13-03), so the mapping keeps this NOR2 eight times as close to it as other gates to theirs.
weight hp_ts 8
cell hp_nts INVx2_ASAP7_75t_L hand {A new {hp_ts} Y new {hp_nts}}

# IRQ_STATUS[3]'S LAST STAGE (1 gate)
# With the strobe tapped, 1.1's path from write_strobe[0] to irq_status[3] kept 15.5 ps of setup at SS
# (run trial13-03's database), where the crossing window asks 27. An SLVT copy of the path's last
# inverter (eco1_cell_7, INVx1 RVT, 63 ps into 4.8 fF) drives the flop instead, and the old inverter's
# input goes to the tie-low net of the nearest cluster, so that it loads the AO221 no longer.
cell hp_irq3_inv INVx2_ASAP7_75t_SL hand {A old {eco1_net_8} Y new {hp_irq3_d}}
data {u_ctrl.u_regs.irq_status[3]$_SDFF_PP0_} D new {hp_irq3_d}
data eco1_cell_7 A old {spare_c050_tielo}

cell hp_b0_wd1 HB4xp67_ASAP7_75t_L hand {A old {_008194_} Y new {hp_b0_wd1}}
cell hp_b0_wd2 HB4xp67_ASAP7_75t_L hand {A new {hp_b0_wd1} Y new {hp_b0_wd2}}
cell hp_b0_clr NOR2xp33_ASAP7_75t_L hand {A new {hp_nts} B new {hp_b0_wd2} Y new {hp_b0_clr}}
cell hp_b0_evb BUFx4f_ASAP7_75t_L hand {A old {net43640} Y new {hp_b0_ev}}
anchor hp_b0_evb 10
cell hp_b0_evr BUFx4f_ASAP7_75t_L hand {A new {hp_b0_ev} Y new {hp_b0_evr}}
cell hp_b0_nx AOI22xp5_ASAP7_75t_L hand {A1 new {hp_b0_evr} A2 new {hp_lb_n_0} B1 new {hp_b0_evr} B2 new {hp_b0_clr} Y new {hp_b0_nx}}
cell hp_b0_d AND2x2_ASAP7_75t_L hand {A old {net7663} B new {hp_b0_nx} Y new {hp_lb_d_0}}
data {u_ctrl.u_regs.lost_banks[0]$_SDFF_PP0_} D new {hp_lb_d_0}

cell hp_b1_wd1 HB4xp67_ASAP7_75t_L hand {A old {_008195_} Y new {hp_b1_wd1}}
cell hp_b1_wd2 HB4xp67_ASAP7_75t_L hand {A new {hp_b1_wd1} Y new {hp_b1_wd2}}
cell hp_b1_clr NOR2xp33_ASAP7_75t_L hand {A new {hp_nts} B new {hp_b1_wd2} Y new {hp_b1_clr}}
cell hp_b1_evb BUFx4f_ASAP7_75t_L hand {A old {_001077_} Y new {hp_b1_ev}}
anchor hp_b1_evb 10
cell hp_b1_evr BUFx4f_ASAP7_75t_L hand {A new {hp_b1_ev} Y new {hp_b1_evr}}
cell hp_b1_nx AOI22xp5_ASAP7_75t_L hand {A1 new {hp_b1_evr} A2 new {hp_lb_n_1} B1 new {hp_b1_evr} B2 new {hp_b1_clr} Y new {hp_b1_nx}}
cell hp_b1_d AND2x2_ASAP7_75t_L hand {A old {net7663} B new {hp_b1_nx} Y new {hp_lb_d_1}}
data {u_ctrl.u_regs.lost_banks[1]$_SDFF_PP0_} D new {hp_lb_d_1}

cell hp_b2_wd1 HB4xp67_ASAP7_75t_L hand {A old {_008196_} Y new {hp_b2_wd1}}
cell hp_b2_wd2 HB4xp67_ASAP7_75t_L hand {A new {hp_b2_wd1} Y new {hp_b2_wd2}}
cell hp_b2_clr NOR2xp33_ASAP7_75t_L hand {A new {hp_nts} B new {hp_b2_wd2} Y new {hp_b2_clr}}
cell hp_b2_evb BUFx4f_ASAP7_75t_L hand {A old {_001078_} Y new {hp_b2_ev}}
anchor hp_b2_evb 10
cell hp_b2_evr BUFx4f_ASAP7_75t_L hand {A new {hp_b2_ev} Y new {hp_b2_evr}}
cell hp_b2_nx AOI22xp5_ASAP7_75t_L hand {A1 new {hp_b2_evr} A2 new {hp_lb_n_2} B1 new {hp_b2_evr} B2 new {hp_b2_clr} Y new {hp_b2_nx}}
cell hp_b2_d AND2x2_ASAP7_75t_L hand {A old {net7663} B new {hp_b2_nx} Y new {hp_lb_d_2}}
data {u_ctrl.u_regs.lost_banks[2]$_SDFF_PP0_} D new {hp_lb_d_2}

cell hp_b3_wd1 HB4xp67_ASAP7_75t_L hand {A old {_008197_} Y new {hp_b3_wd1}}
cell hp_b3_wd2 HB4xp67_ASAP7_75t_L hand {A new {hp_b3_wd1} Y new {hp_b3_wd2}}
cell hp_b3_clr NOR2xp33_ASAP7_75t_L hand {A new {hp_nts} B new {hp_b3_wd2} Y new {hp_b3_clr}}
cell hp_b3_evb BUFx4f_ASAP7_75t_L hand {A old {_001079_} Y new {hp_b3_ev}}
anchor hp_b3_evb 10
cell hp_b3_evr BUFx4f_ASAP7_75t_L hand {A new {hp_b3_ev} Y new {hp_b3_evr}}
cell hp_b3_nx AOI22xp5_ASAP7_75t_L hand {A1 new {hp_b3_evr} A2 new {hp_lb_n_3} B1 new {hp_b3_evr} B2 new {hp_b3_clr} Y new {hp_b3_nx}}
cell hp_b3_d AND2x2_ASAP7_75t_L hand {A old {net7663} B new {hp_b3_nx} Y new {hp_lb_d_3}}
data {u_ctrl.u_regs.lost_banks[3]$_SDFF_PP0_} D new {hp_lb_d_3}

# Bit 4's event, the log's lost push, is ~(eco1_net_11 | net19163) (release 1.1's logic for
# IRQ_STATUS bit 3), so its complement takes a NOR2 and an inverter; the rest is as for bits 0 to 3.
cell hp_b4_ev NOR2xp33_ASAP7_75t_L hand {A old {eco1_net_11} B old {net19163} Y new {hp_b4_ev}}
cell hp_b4_nev INVx2_ASAP7_75t_L hand {A new {hp_b4_ev} Y new {hp_b4_nev}}
cell hp_b4_wd1 HB4xp67_ASAP7_75t_L hand {A old {_008198_} Y new {hp_b4_wd1}}
cell hp_b4_wd2 HB4xp67_ASAP7_75t_L hand {A new {hp_b4_wd1} Y new {hp_b4_wd2}}
cell hp_b4_clr NOR2xp33_ASAP7_75t_L hand {A new {hp_nts} B new {hp_b4_wd2} Y new {hp_b4_clr}}
cell hp_b4_nx AOI22xp5_ASAP7_75t_L hand {A1 new {hp_b4_nev} A2 new {hp_lb_n_4} B1 new {hp_b4_nev} B2 new {hp_b4_clr} Y new {hp_b4_nx}}
cell hp_b4_d AND2x2_ASAP7_75t_L hand {A old {net7663} B new {hp_b4_nx} Y new {hp_lb_d_4}}
data {u_ctrl.u_regs.lost_banks[4]$_SDFF_PP0_} D new {hp_lb_d_4}

# READ DATA (15 gates)
# read_value[4:0] takes lost_banks when read_lost_q is set, and the ID's bit 0 is now 1. read_data
# loads through a gated clock, so its D is rst_axi_q[2] ? 0 : read_value.
#   bits 0 and 1: the existing reset NOR2 (eco1_cell_13, eco1_cell_19) reads ~read_value on B, which
#                 an AOI22 mux and an inverter now give; bit 0's old value also takes read_hit_q[0]
#                 (_000736_ is its complement).
#   bits 2 and 4: the mux sits at the flop's D between its old D and ~rst_axi_q[2] & lost_banks[i]
#                 (_033409_ is rst_axi_q[2]); bit 3 changes the inputs of its old cone's last gate.
cell hp_lost INVx2_ASAP7_75t_L hand {A new {hp_rlq_n} Y new {hp_lost}}

cell hp_d0_id AND2x2_ASAP7_75t_L hand {A old {eco1_net_14} B old {_000736_} Y new {hp_d0_id}}
cell hp_d0_mux AOI22xp5_ASAP7_75t_L hand {A1 new {hp_lost} A2 new {hp_lb_n_0} B1 new {hp_rlq_n} B2 new {hp_d0_id} Y new {hp_d0_mux}}
cell hp_d0_x INVx2_ASAP7_75t_L hand {A new {hp_d0_mux} Y new {hp_d0_x}}
data eco1_cell_13 B new {hp_d0_x}

cell hp_d1_mux AOI22xp5_ASAP7_75t_L hand {A1 new {hp_lost} A2 new {hp_lb_n_1} B1 new {hp_rlq_n} B2 old {eco1_net_20} Y new {hp_d1_mux}}
cell hp_d1_x INVx2_ASAP7_75t_L hand {A new {hp_d1_mux} Y new {hp_d1_x}}
data eco1_cell_19 B new {hp_d1_x}

cell hp_d2_lb NOR2xp33_ASAP7_75t_L hand {A old {_033409_} B new {hp_lb_n_2} Y new {hp_d2_lb}}
cell hp_d2_mux OAI22xp5_ASAP7_75t_L hand {A1 new {hp_rlq_n} A2 new {hp_d2_lb} B1 new {hp_lost} B2 old {_055965_} Y new {hp_d2_mux}}
cell hp_d2_d INVx2_ASAP7_75t_L hand {A new {hp_d2_mux} Y new {hp_rd_d_2}}
data {u_ctrl.u_regs.read_data[2]$_DFFE_PP_} D new {hp_rd_d_2}

# Bit 3's old D comes from an inverter (eco1_cell_26) after an AO32 (eco1_cell_27), and that path
# has the least slack of the five: any gate after the AO32 missed (run trial13-03: -33 ps at SS with
# an OAI22 and an inverter, -28 ps with an AOI22, -12 ps with an SLVT NOR2; moving the AO32's slow
# input to an earlier inverter of its tree cost a bank path 126 ps). So the change goes into the AO32's
# other inputs and its output path stays 1.2's. The AO32 gives ~D = (A1 & A2 & A3) | (B1 & B2), with
# the product term ~read_value[3] and B1 = B2 = rst_axi_q[2]. A2 is gated by ~read_lost_q, and B1 and
# B2 take rst_axi_q[2] | (read_lost_q & ~lost_banks[3]), a NAND2 of ~rst_axi_q[2] (_000732_) and
# NAND2(read_lost_q, ~lost_banks[3]). With read_lost_q set, D is then ~rst_axi_q[2] & lost_banks[3].
cell hp_d3_a2 AND2x2_ASAP7_75t_L hand {A old {_048033_} B new {hp_rlq_n} Y new {hp_d3_a2}}
data eco1_cell_27 A2 new {hp_d3_a2}
cell hp_d3_n NAND2xp5_ASAP7_75t_L hand {A new {hp_lost} B new {hp_lb_n_3} Y new {hp_d3_n}}
cell hp_d3_b NAND2xp5_ASAP7_75t_L hand {A old {_000732_} B new {hp_d3_n} Y new {hp_d3_b}}
data eco1_cell_27 B1 new {hp_d3_b}
data eco1_cell_27 B2 new {hp_d3_b}

cell hp_d4_lb NOR2xp33_ASAP7_75t_L hand {A old {_033409_} B new {hp_lb_n_4} Y new {hp_d4_lb}}
cell hp_d4_mux OAI22xp5_ASAP7_75t_L hand {A1 new {hp_rlq_n} A2 new {hp_d4_lb} B1 new {hp_lost} B2 old {_057055_} Y new {hp_d4_mux}}
cell hp_d4_d INVx2_ASAP7_75t_L hand {A new {hp_d4_mux} Y new {hp_rd_d_4}}
data {u_ctrl.u_regs.read_data[4]$_DFFE_PP_} D new {hp_rd_d_4}

# ERRORS (2 gates)
# read_error and write_error take ~(mapped_q | lost_q) where they took ~mapped_q. read_error's AO33
# reads ~read_mapped_q (_005770_) on B3; write_error's OA332 reads write_mapped_q on A2 and A3, and
# neither register reaches the error flop another way.
cell hp_rerr AND2x2_ASAP7_75t_L hand {A old {_005770_} B new {hp_rlq_n} Y new {hp_rerr}}
data _092060_ B3 new {hp_rerr}
cell hp_werr NAND2xp5_ASAP7_75t_L hand {A old {_005773_} B new {hp_wlq_n} Y new {hp_werr}}
data _094778_ A2 new {hp_werr}
data _094778_ A3 new {hp_werr}
