read_db $::env(FINAL_RESULTS)/ptu.odb

# Taps and fillers included, with every cell's supply pins, for the chip's physical checks
write_verilog -include_pwr_gnd $::env(HANDOFF_NETLIST)
exit
