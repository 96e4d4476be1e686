# Simulator options of the netlist checks

# The kit's cell models run without their specify blocks, which also leaves
# their delayed copies of the pins joined to the pins.
NETLIST_SIM_FLAGS ?= -nospecify --timescale 1ns/1ps
NETLIST_SIM_TOP ?= --top
NETLIST_SIM_DEFINE ?= -D
