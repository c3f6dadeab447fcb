# Budgets count from the mean clock arrival at the port registers once the tree is built
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk_core]
set axi_reference [at_mean_arrival clk_axi]

# REQUEST LANES
set lane_inputs [get_ports -filter "direction == input" req*]
set lane_outputs [get_ports -filter "direction == output" req*]
set_input_delay {*}$core_reference -max $lane_budget $lane_inputs
set_input_delay {*}$core_reference -min 0 $lane_inputs
set_output_delay {*}$core_reference -max $lane_budget $lane_outputs
set_output_delay {*}$core_reference -min 0 $lane_outputs

# DRAM CONTROLLER
set dram_inputs [get_ports -filter "direction == input" dram_*]
set dram_outputs [get_ports -filter "direction == output" dram_*]
set_input_delay {*}$core_reference -max $dram_budget $dram_inputs
set_input_delay {*}$core_reference -min 0 $dram_inputs
set_output_delay {*}$core_reference -max $dram_budget $dram_outputs
set_output_delay {*}$core_reference -min 0 $dram_outputs

# COMPRESSOR SIZE CHANNELS
set compressor_inputs [get_ports -filter "direction == input" cmp_*]
set compressor_outputs [get_ports -filter "direction == output" cmp_*]
set_input_delay {*}$core_reference -max $compressor_budget $compressor_inputs
set_input_delay {*}$core_reference -min 0 $compressor_inputs
set_output_delay {*}$core_reference -max $compressor_budget $compressor_outputs
set_output_delay {*}$core_reference -min 0 $compressor_outputs

# AXI4-LITE CONTROL AND INTERRUPT
set control_inputs [get_ports -filter "direction == input" axi_*]
set control_outputs [get_ports -filter "direction == output" {axi_* irq}]
set_input_delay {*}$axi_reference -max $control_budget $control_inputs
set_input_delay {*}$axi_reference -min 0 $control_inputs
set_output_delay {*}$axi_reference -max $control_budget $control_outputs
set_output_delay {*}$axi_reference -min 0 $control_outputs

# SCAN DATA
set_input_delay {*}$core_reference -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$core_reference -min 0 [get_ports scan_in*]
set_output_delay {*}$core_reference -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_reference -min 0 [get_ports scan_out*]
