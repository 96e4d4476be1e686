# Routing

source flow/common.tcl
source flow/routing.tcl

# Read both modes with the tree built
set ::clock_tree_built 1
load_stage cts {func shift}
propagate_clocks
keep_port_buffers

# Derate the layers for pin access
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally and judge the wires
global_route -congestion_report_file $reports/route_congestion.rpt
estimate_parasitics -global_routing
report_stage global_route

# Repair on the routed wires
# The top skips the repair of slew and wire length here. On the wires
# around and across the banks it put in over 12,000 buffers for edges
# that no limit asks for, and lost 100 ps by them.
if {![info exists route_design_repair]} {
  set route_design_repair 1
}
if {$route_design_repair} {
  repair_electrical
}
repair_timing -setup -setup_margin $setup_margin
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
bar_cells
if {$route_design_repair} {
  repair_electrical
}
detailed_placement
check_placement

# Route the repaired netlist again
global_route -start_incremental
global_route -end_incremental -congestion_report_file $reports/route_congestion.rpt
estimate_parasitics -global_routing

# Repair antennas
repair_antennas -ratio_margin 30
check_placement

# Route in detail
route_in_detail $reports/route_drc.rpt

# Repair hold on the extracted wires
# The estimates of global routing miss hold by a few ps where the clock runs
# on long wires, so the last repair is made on the routed layout and the
# changed nets are routed again.
read_extracted route

# Balance the top's taps on the extracted wires
# The delay cells that the clock tree stage chose on global routes are
# added to or taken out, and their nets are routed again below.
if {$::env(LEVEL) eq "dde_top"} {
  source flow/top_balance.tcl
  balance_taps "extracted wires"
  delay_early_leaves "extracted wires"
}
report_stage detailed_route

# Repair setup on the extracted wires where the level asks for it
# At the top, hold buffers put in after global routing have cost up to
# 20 ps of setup on port paths that the routed wires then show.
if {[info exists routed_setup_repair] && $routed_setup_repair} {
  repair_timing -setup -setup_margin $setup_margin
}

# Strengthen the drivers of slow edges where the level asks for it
# Without slew repair after global routing, a few long nets of the top came
# out over the 320 ps limit in sign-off. Their drivers grow in up to three
# rounds.
if {[info exists routed_slew_aim]} {
  for {set round 0} {$round < 3} {incr round} {
    strengthen_slow_drivers $routed_slew_aim
  }
}

unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
bar_cells
if {$route_design_repair} {
  repair_electrical
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_eco.rpt
route_in_detail $reports/route_drc.rpt
check_antennas -report_file $reports/route_antennas.rpt

save_stage route
