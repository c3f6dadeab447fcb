# CORE AND AXI CLOCKS
create_clock -name clk_core -period $core_period [get_ports clk_core]

# clk_axi is clk_core divided by two at the source, so both rise together and every crossing between them is timed
create_clock -name clk_axi -period $axi_period [get_ports clk_axi]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The top may deliver the clk_axi pin up to 22 ps before and 27 ps after the clk_core pin (integration
# notes, Clocks at the ports). Each crossing path takes the side of that skew which hurts it on top of
# the uncertainty, so that the flow repairs for it and sign-off holds the block to it.
set axi_early 22
set axi_late 27
set_clock_uncertainty -from clk_axi -to clk_core -setup [expr {27 + $axi_late}]
set_clock_uncertainty -from clk_axi -to clk_core -hold [expr {8 + $axi_early}]
set_clock_uncertainty -from clk_core -to clk_axi -setup [expr {27 + $axi_early}]
set_clock_uncertainty -from clk_core -to clk_axi -hold [expr {8 + $axi_late}]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so it takes 10% in place of 5%, on its setup and hold as well.
# A check takes the late factor for setup and the early one for hold, so both are above 1.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x128]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x128]
