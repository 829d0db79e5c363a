# Simulator commands for the netlist checks

SIM_TOOL := poppy
SIM_THREADS ?= 4

# Compile and run a harness in four states in one call, ending with exit 1 on $error
SIM4_RUN = $(SIM_TOOL) sim --threads $(SIM_THREADS)

# Gate-level runs take the kit's cell models without their specify blocks
SIM4_GATES = -nospecify

# Option that names the harness's top module
SIM_TOP_OPTION = --top

export SIM4_RUN SIM4_GATES SIM_TOP_OPTION

# Leave out the design's own assertions, which the testbench judges
SIM4_NO_ASSERT = --no-assert

export SIM4_NO_ASSERT
