# ASYNCHRONOUS INPUTS

# The wire from rst_core_n to its reset synchronizer is bounded to one core cycle, because the pin has no clock
set_max_delay -ignore_clock_latency 909 -from [get_ports rst_core_n]
# rst_core_n has no clock, so a hold check from it means nothing
set_false_path -hold -from [get_ports rst_core_n]

# The wire from rst_axi_n to its reset synchronizer is bounded to one AXI cycle, because the pin has no clock
set_max_delay -ignore_clock_latency 1818 -from [get_ports rst_axi_n]
# rst_axi_n has no clock, so a hold check from it means nothing
set_false_path -hold -from [get_ports rst_axi_n]

# The wire from rc_isolate to its synchronizer in clk_core is bounded to one core cycle, because the power manager drives it with no clock
set_max_delay -ignore_clock_latency 909 -from [get_ports rc_isolate]
# rc_isolate has no clock, so a hold check from it means nothing
set_false_path -hold -from [get_ports rc_isolate]
