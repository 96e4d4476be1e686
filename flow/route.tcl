# Routing

source flow/common.tcl

# Read the constraints with the tree built
set ::clock_tree_built 1
load_stage cts
set_propagated_clock [all_clocks]

# Global route
# Lower layers lose a third of their tracks to pin access around the SRAMs.
set_global_routing_layer_adjustment $::signal_layers 0.3
global_route -congestion_report_file $reports/route_congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# Route the repaired netlist again
global_route -congestion_report_file $reports/route_congestion.rpt

# Detailed route
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 \
  -top_routing_layer [lindex [split $::signal_layers -] 1]

# Fill
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}
global_connect
check_placement

save_stage route
report_stage route
