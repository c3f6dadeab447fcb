# FOUR-STATE SIMULATION
# Own checks fill in {files} and {top}; cell models run with their timing blocks off, so a netlist
# simulates as zero-delay logic from an unknown start.
SIM_THREADS := 4
SIM_COMMAND = $(SIM) sim --threads $(SIM_THREADS) --seed 1 -nospecify -f {files} --top {top}

# Sequential primitives (the cells' flops and latches) start from random values instead of unknown.
SIM_RANDOM_START = -initreg random:1

# The reset epoch's flop has no reset, so RTL runs with DRAM traffic start its module from a random value
SIM_EPOCH_START = --two-state=random:1 --two-state-module ptu_epoch

# Threads of the simulator's own build of a design, for runs that share the machine
SIM_BUILD_THREADS ?= 4
SIM_BUILD_LIMIT = --build-threads $(SIM_BUILD_THREADS)

# A parameter of the top module, followed by NAME=VALUE
SIM_TOP_PARAMETER = -G
