run,date,commit,stage,wns_ps,tns_ns,hold_ps,overflow,drc,area_um2,note
cts-01,2026-12-22,84bde97,cts,-26.2,-0.123,12.0,,,16563,"one SRAM buffer per bank on a leaf net within 60 um: SRAMs only 13 to 30 ps ahead"
cts-02,2026-12-22,84bde97,cts,-15.3,-0.060,12.0,,,16560,"buffer at the tap: 51 to 69 ps ahead at slow but 2 to 28 at fast, SRAM clock slew up to 215 ps; way 0 of each bank left unclocked"
cts-03,2026-12-23,84bde97,cts,-5.1,-0.007,10.9,,,16571,"feed buffer at the tap and a driver at the SRAMs: 51 to 62 ps ahead (slow), 27 to 35 (fast), SRAM slew 57 ps at TT; WNS slow and hold fast from the clock report"
route-01,2026-12-22,84bde97,global route,,,,42718,,,"adjustments 0.35 M2, 0.30 M3, 0.15 M4-M7: stopped; 0.10 gave 1570 edges, none gave 6 to 10"
route-02,2026-12-22,84bde97,detailed route,,,,6,,,"no access point for 1600 SRAM pins of six macros off the M4 tracks; macros now moved onto the tracks in the tree stage"
route-03,2026-12-23,84bde97,detailed route,-36.1,-1.014,10.1,6,174180,17108,"router stops after 445 s, this layout does not close; violations in the bank channels and the middle band of the west arm"
place-A,2026-12-23,84bde97,placement,-81.5,-4.050,-7.0,22,,,"trial, bank channel 40 um: 23% of the die over what detailed routing can fill (21% before)"
place-B,2026-12-23,84bde97,placement,-28.8,-0.840,-7.1,3,,,"trial, bank channel 40 um and density 0.55: 26% over"
place-C,2026-12-23,84bde97,placement,-1.0,-0.002,-5.1,59,,,"trial, utilization 0.42: 17% over"
place-D,2026-12-23,84bde97,placement,-254.7,-74.065,-7.0,0,,,"trial, utilization 0.42 and density 0.60: nothing over, setup far off after placement repair"
place-E,2026-12-23,84bde97,placement,18.6,0.000,-6.1,0,,,"trial, utilization 0.46 and density 0.62: nothing over, routed below"
route-E,2026-12-23,84bde97,finish,-8.5,-0.040,9.7,0,0,,"trial E floorplan taken to fill and GDS: clean route in 1534 s, ECO met setup by the router's figure (+0.1 ps); slow and fast figures from the clock report; skew 69 ps, port registers within 28.7 ps"
route-F,2026-12-23,e3cb5ea,route,0.1,0.000,12.0,,,,"trial, utilization 0.46 and density 0.62 on a new netlist (23883 registers) with the clamps held on the region edge: tree met setup, but the routability check stopped the route (19% of the die over, crowding at the inner corner)"
place-G,2026-12-23,e3cb5ea,placement,,,,,,,"trial on the new netlist, utilization 0.42 and density 0.60: routability check says not likely to route, 18% of the die over, tightest at the inner corner"
place-H,2026-12-23,e3cb5ea,placement,,,,,,,"trial on the new netlist, utilization 0.44 and density 0.62: not likely to route, 18% over, tightest at the inner corner"
place-I,2026-12-23,e3cb5ea,floorplan,,,,,,,"trial, utilization 0.40: the grid stage stops, a VDD bump finds no strap on the larger die"
place-J,2026-12-23,e3cb5ea,placement,,,,,,,"trial, settings of E and the placement scripts of E on the new netlist: not likely to route, 20% over, tightest in the middle band"
synth-01,2026-12-22,1529cce,synthesis,,,,,,26802,"first full synthesis, MSHR_ENTRIES 8: 82,484 cells (83,815 at medium effort), about 20,700 of them in control and recompaction"
synth-02,2026-12-23,1529cce,synthesis,,,,,,24854,"MSHR_ENTRIES 4: 69,872 cells; 6: 73,306; 8: 78,345; 13: 86,727 (missed by 22 ps); 4 chosen as nearest 50,000"
place-01,2026-12-23,e3cb5ea,placement,15.2,0.000,-7.0,,,,"53% of the L, density 0.72, repair after stitching; ideal clocks, func, SS"
place-02,2026-12-23,372b272,placement,20.8,0.000,-7.0,,,29078,"after the RTL timing fixes, 78,441 cells synthesized; 52.81% of the L at the floorplan; ideal clocks, func, SS"
place-K,2026-12-23,85b74f2,placement,24.0,0.000,-7.1,,,,"trial, floorplan of place-02, routability-driven placement at 0.72: not likely to route, 20% of the die over, tightest 143% at (112.9, 83.2)"
place-L,2026-12-23,85b74f2,placement,28.1,0.000,-7.1,,,,"trial, routability-driven at 0.60: will route but crowded, an estimated 70,253 first-pass violations, tightest 130%"
place-M,2026-12-23,85b74f2,placement,29.5,0.000,-7.0,,,,"trial, south row half a bank east, density 0.72: will not route, 339,977 estimated violations"
place-N,2026-12-23,85b74f2,placement,21.5,0.000,-7.0,,,,"trial, south row half a bank east, routability-driven at 0.60: will route, 48,061 estimated violations, tightest 122%"
place-O,2026-12-23,85b74f2,placement,25.0,0.000,-7.1,,,,"trial, as place-N at 0.55: 42,507 estimated violations, tightest 121%"
place-P,2026-12-23,85b74f2,placement,24.7,0.000,-7.1,,,,"trial, as place-N with 30 um bank channels: 43,506 estimated violations, tightest 121%"
place-Q,2026-12-23,85b74f2,placement,,,,,,,"trial, as place-N with partial blockages (40%) over the channel mouths: detailed placement check failed, dropped"
place-R,2026-12-23,85b74f2,placement,25.1,0.000,-7.1,,,,"trial, 30 um channels at 0.55: 37,993 estimated violations, tightest 120%"
place-S,2026-12-23,85b74f2,placement,26.1,0.000,-7.0,,,,"trial, 30 um channels at 0.50: 8,313 estimated violations, tightest 121% at (196.1, 75.2); taken into the flow"
route-G,2026-12-23,4d5dc9b,detailed route,-28.2,-0.135,10.1,0,6130,,"floorplan of place-L through the tree and routing: global route clean, setup -28.2 ps after repair on global routes; detailed routing stalled near 6,000 violations after 11 rounds and was stopped"
route-H,2026-12-23,85b74f2,detailed route,10.1,0.000,10.9,0,647,,"floorplan of place-N through the tree and routing: setup +10.1 ps after repair on global routes; detailed routing stalled near 650 violations at the mouths of the bank 1 and bank 2 channels and was stopped"
route-I,2026-12-23,137e5e5,detailed route,27.7,0.000,6.5,0,0,18010,"staggered rows, 30 um channels, density 0.50 at 53%: global route without overflow, detailed route clean in 80 s; router's two-corner timing"
eco-01,2026-12-23,137e5e5,eco,1.1,0.000,3.4,0,0,,"trial, one corner a session (slow, then fast): the router read -13.2 ps setup and -8.6 ps output hold at the slow corner, which sign-off did not confirm; taken back"
signoff-01,2026-12-23,137e5e5,signoff,25.6,0.000,7.4,0,,18010,"whole run on route-I: timing met in every mode and corner; open: 29 unread inputs, 82 unbuffered ports, VDD drop 3.75% in the always-on strip under the RC region; the rest stale pending rows"
eco-02,2026-12-23,ef10409,eco,11.5,0.000,6.5,0,0,,"82 port buffers at their pins, 164 nets routed again, one repair round at a 10 ps setup margin; router's two-corner timing"
signoff-02,2026-12-23,ef10409,signoff,15.5,0.000,7.4,0,,18017,"whole run on eco-02: SIGNOFF OPEN, 27 checks pass, open: VDD drop 3.75% in the always-on strip under the RC region"
pdn-01,2026-12-23,19732f1,power grid,,,,,,,"trial, VDD as a second supply of the RC region's grid on every other M8 and M9 power line: the grid tool also laid VDD on M5 to M7 in the region, the straps did not meet the always-on grid's (no bridge found) and the VDD connectivity check stopped the stage; not pursued in this pass"
signoff-03,2026-12-23,9c80dd6,signoff,15.5,0.000,7.4,0,,18017,"make signoff on a clean clone: final DEF and netlist byte-identical to eco-02's; SIGNOFF OPEN, 28 checks pass (record included), open: ir; own checks and refusals pass"
synth-03,2026-12-23,372b272,synthesis,,,,,,27024,"cells and registers by unit of the frozen RTL (78,441 and 24,269, reproduced in a scratch tree); the RTL of 1529cce, b8fb179, 38e4581, 48cf098, e48a438 and 962580b synthesized again with the scripts of 3aec044 at MSHR_ENTRIES 4: the fixes added 6,054 registers, 5,404 of them for timing"
handoff-01,2026-12-23,d1c5158,hand-off,,,,,,,"views from the final database of eco-02 and the IR maps of signoff-02: LEF and six models rebuild byte-identical; integration trial passes (worst port slack +39.7 ps setup at SS, +28.3 ps hold at FF) and refuses a notch obstruction and a 200 ps slow output"
grid-1,2026-12-23,03141ce,power grid,,,,,,,"trial, flow/pdn_rc_vdd.tcl applied to the final database of eco-02 and sign-off's ir check alone: VDD 1.88% (13.2 mV, was 3.75%), VDD_RC 1.46% (was 1.07%), VSS 1.51%; taken into the flow"
route-J,2026-12-23,9f0eb9c,detailed route,11.2,0.000,10.2,0,0,,"whole flow with the grid change and the clock inverters barred from repair; router's two-corner timing; port registers up to 40.3 ps after the mean at SS (our extraction; the commit message of 1972670 calls this run grid-1)"
route-K,2026-12-23,1972670,detailed route,,,,,0,,"as route-J with the clock buffers above port registers estimated over 12 ps late raised a size (26 buffers, two levels): 31.5 ps at SS"
route-L,2026-12-23,1972670,detailed route,12.0,0.000,9.7,0,0,,"margin 8 ps and three levels: the same 26 buffers, 31.5 ps; database of signoff-04"
route-M,2026-12-23,1972670,detailed route,,,,,0,,"trial, as route-L with BUFx16f allowed: 44 buffers raised, 36.4 ps and 80.3 ps spread over all registers; dropped"
signoff-04,2026-12-23,8bd648a,signoff,27.9,0.000,5.9,0,,,"whole run on route-L: SIGNOFF PASS, 29 checks pass; IR VDD 1.96%, VDD_RC 1.62%, VSS 1.59%; port registers 28.4 ps from the mean at SS; hold +5.9 ps at FF (was +7.4)"
eco-03,2026-12-23,f34698d,eco,12.0,0.000,12.0,0,0,,"as route-L with the ECO's hold margin at 12 ps (was 3): router hold +12.0 ps; sign-off's slack check alone (run hold-1): setup +27.9 ps at SS, hold +8.4 ps at FF, +16.1 at TT, +23.7 at SS"
hold-1,2026-12-23,ef7aa55,signoff,27.9,0.000,8.4,0,,,"sign-off's slack check alone on the database of eco-03: hold +8.4 ps at FF, +16.1 at TT, +23.7 at SS; setup +27.9 ps at SS"
signoff-05,2026-12-23,acde71c,signoff,27.9,0.000,8.4,0,,18132,"make signoff SIGNOFF_FLAGS=--record on a clean clone with an empty build folder: final DEF and netlist byte-identical to eco-03's; SIGNOFF PASS, 29 checks; IR VDD 1.97%, VDD_RC 1.62%, VSS 1.59%; 141.5 mW; every own check, refusal and the integration trial pass"
release-1,2026-12-23,6200dc6,signoff,27.9,0.000,8.4,0,,18132,"signoff run --release on the clone of signoff-05 pulled to 6200dc6 (bench only): SIGNOFF PASS, 30 checks with record; mutants 28/30 and 19/20; tagged v1.0"
eco1-a,2026-12-23,85230ba,signoff,27.8,0.000,8.0,0,0,18134,"release 1.1 ECO with the router's incremental pass, whole sign-off of ptu_eco1 in the working build: 28 checks pass; goals fail (nets_rerouted 953 against 300) and record has no rows; cells added 40, removed 22, moved 0"
eco1-01,2026-12-24,0f779fc,signoff,27.7,0.000,8.0,0,0,18135,"release 1.1 ECO with held routing, whole sign-off of ptu_eco1 with --record in the working build: SIGNOFF OPEN, 29 pass, only nets_rerouted open (596 against 300); cells added 50, removed 22, moved 0, resized 0; IR VDD 1.94%, VDD_RC 1.61%, VSS 1.57%; 141.5 mW; mutants 28/30 and 19/20"
eco1-02,2026-12-24,b5d9114,eco,11.6,0.000,11.65,0,0,,"release 1.1 ECO with slew repair before routing and sizing on routed wires, every change routed held; slack in the flow's own analysis; sign-off --only frozen: nets_rerouted 265 (goal 300), cells added 43, removed 22, moved 0, resized 0; whole sign-off not run"
signoff-06,2026-12-24,591c77f,signoff,27.7,0.000,8.5,0,0,18134,"make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12 on a clean clone with an empty build folder: 1.0 rebuilt byte for byte (DEF 8cd552f4), SIGNOFF PASS ptu 29 checks with signoff-05's figures; ECO DEF 325016f2 as in eco1-02, SIGNOFF PASS ptu_eco1 30 checks (figures here are 1.1's); every own check, refusal and both integration trials pass"
release-2,2026-12-24,591c77f,signoff,27.7,0.000,8.5,0,0,18134,"signoff run --release in the clone of signoff-06, no pull: SIGNOFF PASS ptu_eco1 31 checks (nets rerouted 265, cells added 43, removed 22; IR VDD 1.94%, VDD_RC 1.61%, VSS 1.57%; mutants 28/30 and 19/20); then SIGNOFF PASS ptu 30 checks with --release (signoff-05's figures, mutants 28/30 and 19/20)"
eco2-01,2026-12-24,1100a41,route,,,,,9205,,"spare insertion of 1.2: 154 clusters, 2,464 cells placed with no start cell moved, every register within 22.4 um; held routing stopped on shut-in spare pins in rounds 1 and 2 and left 9,205 markers in round 3; run stopped"
crossing-1,2026-12-24,fb961d0,sta,,,,,,,"make crossing-skew on 1.1's final database with the hand-off SPEF, one corner a session: worst crossing slack core to axi setup 177.6/389.1/505.4 ps, hold 154.9/104.3/71.3; axi to core setup 27.2/305.0/459.3, hold 73.2/43.0/22.9 at SS/TT/FF (func and func_rcoff equal); the clk_axi pin may arrive 22.9 ps before to 27.2 ps after clk_core"
trial13-01,2026-12-24,447c84a,map,,,-114.3,,,,"release 1.3 LOST_BANKS mapped onto 1.2's spares on the insertion stage (eco2_3_connected; final database not yet built): 140 gates and 7 flops from 40 clusters, 67 of 147 spares beyond the 25 um reach (worst 87.6 um; NOR2 and OAI22 run out); hold -114.3 ps into the clk_axi address-decode flops on unrouted wires; held routing, extracted timing and frozen check not run"
eco2-02,2026-12-24,92c6cd0,route,,,,,0,,"spare insertion of 1.2 on 1.1's final database: 154 clusters of 18 cells (2,772), 128 side by side in free stretches of one to three rows, every register within 24.0 um; 303 tie and leaf nets routed on the routed database with no marker, 1,147 nets differ from 1.1 (goal 1,212); held routing of eco2-01 dropped"
crossing-2,2026-12-24,c2f386a,sta,,,,,,,"make crossing-skew on 1.2's final database with its hand-off SPEF: axi to core setup 27.1/305.0/459.3, hold 73.3/43.1/23.0 ps; core to axi setup 177.5/389.0/505.3, hold 154.8/104.2/71.3 at SS/TT/FF; the clk_axi pin may arrive 23.0 ps before to 27.1 ps after clk_core"
trial13-02,2026-12-24,c2f386a,sta,-896.0,,6.1,,0,,"release 1.3 mapped onto 1.2's final database (mix with a second NOR2 and an HB4): 147 spares, 51 beyond 25 um; routed on the routed database with no marker; setup -896.0 ps at SS, hold +6.1 ps at FF; sign-off's frozen check passes (only metal and vias), 3,274 nets differ"
eco2-signoff-w1,2026-12-24,195cf85,signoff,27.0,,8.0,,,,"signoff run ptu_eco2 in the working tree before views/ptu12_*.lib: 29 passed, rebuilt failed (one table template more than views/ptu11_*.lib; --only rebuilt passes against 1.2's own models) and record failed (no ptu_eco2 row yet); port window 29.8 ps, IR VDD 1.945%, 142.0 mW, nets rerouted 1,147"
signoff-07,2026-12-24,546aa57,signoff,27.0,0.000,8.0,0,0,18437,"make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12 on a clean clone with an empty build folder, 156 min: SIGNOFF PASS ptu 29, ptu_eco1 30, ptu_eco2 30 (figures here are 1.2's); 1.0 and 1.1 DEFs byte-identical to signoff-06, 1.2's to eco2-02; exit 2 because 1.2's four-state power-down check crashed on the spare flops' open outputs (fixed in d4bd56d, passed on the same netlist)"
release-3,2026-12-24,546aa57,signoff,27.0,0.000,8.0,0,0,18437,"signoff run signoff/ptu_eco2.toml --release --out build/signoff/ptu_eco2_release in the clone of signoff-07, no pull: SIGNOFF PASS ptu_eco2 31 checks (record 23 of 23, goals 7 of 7: cells added 2,772, nets rerouted 1,147)"
trial13-03,2026-12-24,31afdc8,sta,10.6,,9.2,,0,,"release 1.3 as a hand patch (7 flops, 64 gates, 9 delay cells, 5 buffers) proved equal to 1.3's RTL, mapped onto 1.2's final database by wire-aware passes with taps on buffer trees: 85 spares, 2 beyond 25 um (30.6 at most); 174 nets routed on the routed database with no marker, 3,958.7 um; setup +26.0 ps at SS and hold +17.2 ps at FF through the spares in every mode (block +10.6 / +9.2); routed netlist proved equal to 1.3's RTL; sign-off's frozen check passes (only metal and vias), 831 nets differ"
signoff-08,2026-12-24,750045a,signoff,27.0,0.000,8.0,0,0,18437,"make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12 on a clean clone with an empty build folder, 187 min, exit 0: SIGNOFF PASS ptu 29, ptu_eco1 30, ptu_eco2 30 (figures here are 1.2's) with every own check, refusal and integration trial passing; 1.0, 1.1 and 1.2 DEFs byte-identical to signoff-07; runs/signoff.csv unchanged"
release-4,2026-12-25,750045a,signoff,27.0,0.000,8.0,0,0,18437,"signoff run signoff/ptu_eco2.toml --release -j 12 --out build/signoff/ptu_eco2_release in the clone of signoff-08, no pull, 52 min: SIGNOFF PASS ptu_eco2 31 checks (record 23 of 23, goals 7 of 7)"
eco3-01,2026-12-25,130d34c,sta,8.8,,9.1,,0,,"release 1.3 on 1.2's spares: hand patch of 7 flops, 65 gates and 14 delay cells proved equal to 1.3's RTL; 100 spares (86 patch, 14 scan links), 1 beyond 25 um (34.4); new flops in 7 of the shortest clk_core chains (1,630 and 1,631 after); held routing with clock-neighbour blockages closed in 6 rounds, 229 nets, 0 markers, 228 nets differ from 1.2; crossing window 22.8 ps before to 34.4 ps after (hand-off SPEF); flow's worst +8.8 SS / +9.1 FF, +34.4 / +31.6 through the spares; routed netlist equal to 1.3's RTL; frozen passes with 0 cells added, removed, moved or resized"
signoff-09,2026-12-25,130d34c,signoff,27.0,0.000,8.0,0,0,18437,"make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12 on a clean clone with an empty build folder, 246 min, exit 2: SIGNOFF PASS ptu 29, ptu_eco1 30, ptu_eco2 30 with 1.0, 1.1 and 1.2 DEFs byte-identical to signoff-08; SIGNOFF FAIL ptu_eco3 29 passed, electrical failed (26 pins over the 0.32 ns slew limit at SS); every own check of the four releases passed (figures here are 1.2s)"
eco3-fix,2026-12-25,cd61a44,signoff,27.8,,7.0,,,,"signoff run signoff/ptu_eco3.toml --only electrical,slack,clocks,frozen,goals,crossings on the slew fix (event taps through two buffer spares, scan links at the least added wire with a buffer every 60 um): electrical 19/19, slack 54/54, clocks 24/24 (port window 29.7 ps), frozen 11/11, crossings 6/6, goals of the release pass (226 nets rerouted); own crossing window 20.9 ps before (miss, limit 22) to 53.8 ps after"
layout14-01,2026-12-25,5d7abff,route,17.3,0.000,8.9,0,0,,"release 1.4 trial: mended RTL before the epoch module, SRAM check margin not yet in the constraints; router's figures; 78,073 cells synthesized"
layout14-02,2026-12-25,5d7abff,route,20.3,0.000,8.8,0,0,,"epoch module and SRAM checks at 55 ps; the pin placer moved the pins, LEF differs from views/ptu.lef"
layout14-03,2026-12-25,c8a07a7,route,11.5,0.000,7.8,0,6,,"pins from views/ptu.lef as PLACED: the grid kept M5 straps under the notch pins, six M5 violations, and the flow went on to GDS; hand-off extraction refused the layout"
layout14-04,2026-12-25,c8a07a7,eco,22.2,0.000,5.5,0,0,,"pins FIRM, finish fails on any violation; LEF equal to views/ptu.lef; crossing window 13.9 ps before (miss, limit 22) to 40.5 ps after"
layout14-05,2026-12-25,6df1f6a,eco,11.0,0.000,12.1,0,0,,"clean clone; crossing window as inter-clock uncertainty in the constraints: window 40.4 ps before to 54.4 ps after; final DEF 514ca05d; LEF equal to views/ptu.lef"
signoff-11,2026-12-25,7e6a916,signoff,22.5,0.000,3.7,0,0,18053,"make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12 on a clean clone with an empty build folder, 84 min, exit 0: SIGNOFF PASS ptu 29; DEF equal to layout14-05; every own check and refusal passed; port-register window 34.3 ps at SS (specification 30 ps, a miss; sign-off bar 45.5 ps)"
release-5,2026-12-25,7e6a916,signoff,22.5,0.000,3.7,0,0,18053,"signoff run signoff/ptu.toml --release -j 12 in the clone of signoff-11, no pull between, 58 min: SIGNOFF PASS ptu 30 (record 23 of 23 against signoff-11)"
layout14-06,2026-12-25,0d0849c,eco,12.0,0.000,12.1,0,0,,"ECO stage lifts every branch with a port register over 25 ps late to the net above its driving buffer (eight clock gates, one leaf buffer); flow's window -26.0/+35.0 before, -26.1/+24.6 after over 1,711 port registers; final DEF 89f50814"
signoff-12,2026-12-25,6c7309f,signoff,22.5,0.000,4.6,0,0,18055,"make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12 on a clean clone, 73 min: SIGNOFF PASS ptu 29, but port-register window 40.0 ps at SS (a miss): six lifted gates raised clknet_6_34__f from fanout 10 to 16 and 381 registers came 10.2 ps later, scan chain ends among them"
layout14-07,2026-12-26,bc17a27,eco,11.7,0.000,12.1,0,0,,"port registers counted as sign-off does (1,742); late gated branches lose the buffer after the gate (ICGx8DC drives the registers), one ungated branch lifted; flow's window -26.0/+24.7; ICGx4 had given 50.6 ps clock slew at TT on one branch; final DEF 21e6b200"
window-1,2026-12-26,bc17a27,signoff,,,,,,,"signoff run --only parasitics on layout14-07 (16 min), its SPEF read on the final database: port registers -25.3/+21.8 ps at SS, -20.2/+18.1 at TT, -17.8/+15.7 at FF"
signoff-13,2026-12-26,5583abc,signoff,22.5,0.000,3.7,0,0,18056,"make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12 on a clean clone with an empty build folder, 89 min, exit 0: SIGNOFF PASS ptu 29; DEF equal to layout14-07; port-register window 25.3 ps at SS (20.2 TT, 17.8 FF); every own check and refusal passed, make eco-negative refused"
release-6,2026-12-26,5583abc,signoff,22.5,0.000,3.7,0,0,18056,"signoff run signoff/ptu.toml --release -j 12 in the clone of signoff-13, no pull between, 67 min: SIGNOFF PASS ptu 30 (record 23 of 23 against signoff-13); port-register window 25.3 ps at SS"
layout14-08,2026-12-26,057bfd6,eco,10.8,0.000,12.0,0,0,,"MSHR change (a marked entry takes no new lookup, FAULT replay keeps asking lanes out) and the west RC clamps held on legal sites; make layout-final from synthesis, 13.6 min; 78,037 cells synthesized; ECO stage lifted nine leaf buffers, flow's window -27.0/+27.9; final DEF 1ed60696"
window-2,2026-12-26,057bfd6,signoff,,,,,,,"signoff run --only parasitics on layout14-08 (22 min), its SS SPEF read on the final database: port registers -25.4/+25.3 ps at SS over 1,741"
signoff-14,2026-12-26,7ea79c5,signoff,24.7,0.000,8.5,0,0,18122,"make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12 on a clean clone with an empty build folder, 84 min, exit 0: SIGNOFF PASS ptu 29; DEF equal to layout14-08; port-register window 25.3 ps at SS (25.0 TT, 24.7 FF); crossing window 38.0/49.7 ps; every own check and refusal passed"
release-7,2026-12-26,7ea79c5,signoff,24.7,0.000,8.5,0,0,18122,"signoff run signoff/ptu.toml --release -j 12 in the clone of signoff-14, no pull between, 62 min: SIGNOFF PASS ptu 30 (record 23 of 23 against signoff-14); port-register window 25.3 ps at SS"
signoff-15,2026-12-26,3870e93,signoff,24.7,0.000,8.5,0,0,18122,"make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12 on a clean clone, 98 min (CI beside it for 18), exit 0: SIGNOFF PASS ptu 29; DEF equal to layout14-08; every recorded figure as signoff-14, runs/signoff.csv unchanged; the release run begun after it ended with its machine"
signoff-16,2026-12-27,261ff71,signoff,24.7,0.000,8.5,0,0,18122,"make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12 on a clean clone on a new machine, same tool versions, 118 min (CI beside it for 24), exit 0: SIGNOFF PASS ptu 29; DEF equal to layout14-08; every recorded figure as signoff-14, runs/signoff.csv unchanged"
release-8,2026-12-27,261ff71,signoff,24.7,0.000,8.5,0,0,18122,"signoff run signoff/ptu.toml --release -j 12 in the clone of signoff-16, no pull between, 89 min: SIGNOFF PASS ptu 30 (record 23 of 23 against signoff-16)"
