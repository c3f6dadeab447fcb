include = ["signoff/ptu.limits.toml", "signoff/ptu.sources.toml"]
design = "build/eco3/src/design.json"

related_clocks = [["clk_core", "clk_axi"]]

# The frozen check's refusal reads a copy of the final DEF with a spare moved
[vars]
eco3_def = "build/eco3/final/ptu.def"

[files]
synth = "build/eco3/synth/ptu.v"
def = "$eco3_def"
gds = "build/eco3/final/ptu.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ptu_func.sdc"]

[[mode]]
name = "func_rcoff"
sdc = ["constraints/ptu_func_rcoff.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ptu_shift.sdc"]

# PORTS OUTSIDE THE SPECIFICATION'S BUDGETS
# The specification budgets the functional interfaces only. In the functional modes the scan ports are
# timed like the west-edge lanes beside them, and the clock, reset and isolate pins get the same driver and
# load as every other port.
[[timing.port]]
name = "scan_*"
modes = ["func", "func_rcoff"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func", "func_rcoff"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# INPUTS THAT THE DESIGN DOES NOT READ
[[allow]]
what = "unread_input"
names = ["req0_addr[0]", "req0_addr[1]", "req0_addr[2]", "req0_addr[3]", "req0_addr[4]", "req0_addr[5]",
         "req1_addr[0]", "req1_addr[1]", "req1_addr[2]", "req1_addr[3]", "req1_addr[4]", "req1_addr[5]",
         "req2_addr[0]", "req2_addr[1]", "req2_addr[2]", "req2_addr[3]", "req2_addr[4]", "req2_addr[5]",
         "req3_addr[0]", "req3_addr[1]", "req3_addr[2]", "req3_addr[3]", "req3_addr[4]", "req3_addr[5]"]
reason = "requests are for whole 64-byte lines, so the byte offset addr[5:0] is ignored, as the interface description states"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "every register is 32 bits wide and word-aligned, so AXI address bits [1:0] are ignored, as the register map states"

[[allow]]
what = "unread_input"
names = ["dram_rd_last"]
reason = "fills are one-beat reads and the recompaction engine counts the beats of each page read from its own request, so the last flag is carried to recompaction control but not read there"

# HAND-OFF VIEWS
# The abstract of 1.3 must equal 1.0's committed one, since neither pins nor outline change. 1.3's
# timing models have other table templates than 1.2's (a first run against views/ptu12_*.lib failed on
# every model), so 1.3's own are committed as views/ptu13_*.lib.
[[rebuilt]]
committed = "views/ptu.lef"
built = "build/eco3/handoff/ptu.lef"

[[rebuilt]]
committed = "views/ptu13_*.lib"
built = "build/eco3/handoff/ptu13_*.lib"

# MEMORIES
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_axi_n"]
reason = "asynchronous reset pins, each taken through its own three-stage synchronizer and then used synchronously"

[[crossing]]
scheme = "synchroniser"
from = ["rc_isolate"]
reason = "the power manager drives rc_isolate with no relation to clk_core; a two-stage synchronizer in the always-on domain takes it"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# POWER WINDOW
[power]
workload = "test=workload"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
macro_mw.fakeram_256x128 = 3.0

# RELEASE 1.3: LOST_BANKS IN METAL ON THE SPARES OF 1.2
# Read from 1.2's final DEF. The change takes spare cells where 1.2 placed them and rewires them in
# M1 to M7 and their vias: every cell, fill included, keeps its place and master (base_layers), no
# start cell moves, the clock tree keeps its cells, places and sinks (the seven spare flops keep the
# ungated clk_core leaves that 1.2 gave them), and the power layers above M7 stay as they are.
[frozen]
start = "build/eco2/final/ptu.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
layers = ["V7", "M8", "V8", "M9"]

# Set from the trial of this change before the release's layout run (run trial13-03): no cell may be
# added, removed, moved or resized, and the routing on the routed database that the trial used
# rerouted 831 nets, so the goal is twice that. Should held routing close, it reroutes fewer.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1662
