include = ["signoff/ptu.limits.toml", "signoff/ptu.sources.toml"]
design = "build/eco1/src/design.json"
related_clocks = [["clk_core", "clk_axi"]]

[files]
synth = "build/eco1/synth/ptu.v"
def = "build/eco2/final/ptu.def"
gds = "build/eco2/final/ptu.gds"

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
# The abstract of 1.2 must equal 1.0's committed one, since neither pins nor outline change. 1.2's
# timing models have one table template more than 1.1's (a first run against views/ptu11_*.lib failed
# on the templates of every model), so 1.2's own are committed as views/ptu12_*.lib.
[[rebuilt]]
committed = "views/ptu.lef"
built = "build/eco2/handoff/ptu.lef"

[[rebuilt]]
committed = "views/ptu12_*.lib"
built = "build/eco2/handoff/ptu12_*.lib"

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

# RELEASE 1.2: SPARE CELLS ON 1.1
# Read from 1.1's final DEF. The spare flops join clock leaves of 1.1's tree, so they are the tree's
# only new sinks; no tree cell changes or moves. Every other spare, and the tie cells, are new cells
# and change no start cell.
[frozen]
start = "build/eco1/final/ptu.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_*_flop_*"]
reason = "the spare flops of release 1.2 join existing clock leaves of their domain and clock, so that a later metal-only fix that uses one finds it clocked"

# Set from the insertion's plan before the routing of the spares' nets: 154 clusters of 17 spares and
# a tie cell (2,772 cells). Nets: 154 tie nets and 149 leaves that take spare flops (303), and as many
# again for neighbours that the router moves (606), goal twice that.
[[goal]]
figure = "cells_added"
max = 2772

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1212
