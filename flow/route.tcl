# Routing

source flow/common.tcl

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
  repair_design
}
repair_timing -setup -setup_margin $setup_margin
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
bar_cells
if {$route_design_repair} {
  repair_design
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
# A further call goes on from the wires of the last one, so a route that
# ends with markers gets up to two more.
set top_layer [lindex [split $signal_layers -] 1]
proc route_in_detail {report} {
  for {set pass 1} {$pass <= 3} {incr pass} {
    file delete -force $report
    detailed_route -output_drc $report \
      -bottom_routing_layer M2 -top_routing_layer $::top_layer \
      -droute_end_iter 64 -verbose 1
    set markers [expr {[file exists $report] ? [regexp -all {violation type} [read_file $report]] : 0}]
    puts "route: pass $pass ends with $markers markers"
    if {$markers == 0} {
      return
    }
  }
}
route_in_detail $reports/route_drc.rpt

# Repair hold on the extracted wires
# The estimates of global routing miss hold by a few ps where the clock runs
# on long wires, so the last repair is made on the routed layout and the
# changed nets are routed again.
read_extracted route
report_stage detailed_route

# Repair setup on the extracted wires where the level asks for it
# At the top, hold buffers put in after global routing have cost up to
# 20 ps of setup on port paths that the routed wires then show.
if {[info exists routed_setup_repair] && $routed_setup_repair} {
  repair_timing -setup -setup_margin $setup_margin
}
# Strengthen the drivers of slow edges where the level asks for it
# Without slew repair after global routing, a few long nets of the top came
# out over the 320 ps limit in sign-off, whose extraction reads their edges
# up to 40% slower than the flow's. Each net over the level's tighter aim
# gets the next larger cell of its driver's family, in up to three rounds.
proc strengthen_slow_drivers {aim} {
  set_max_transition $aim [current_design]
  set report [file join $::reports route_slew.rpt]
  report_check_types -max_slew -violators > $report
  set_max_transition 320 [current_design]
  set resized 0
  set skipped 0
  foreach line [split [read_file $report] "\n"] {
    if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set object [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
    if {$object eq ""} {
      set object [get_ports -quiet $pin_name]
    }
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $object] -filter "direction == output"]
    set inst NULL
    if {[llength $driver] == 1} {
      set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $driver]]]
    }
    if {$inst eq "NULL" || [$inst isDoNotTouch]} {
      incr skipped
      continue
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^([A-Z][A-Za-z0-9]*x)(\d+)(f?)(_ASAP7_75t_\w+)$} $master -> family size - flavour]
        || [string match {ICG*} $master]} {
      incr skipped
      continue
    }
    set larger ""
    set larger_size 0
    foreach cell [get_lib_cells -quiet ${family}*$flavour] {
      set name [get_name $cell]
      if {[regexp {^([A-Z][A-Za-z0-9]*x)(\d+)(f?)(_ASAP7_75t_\w+)$} $name -> other_family other - other_flavour]
          && $other_family eq $family && $other_flavour eq $flavour && $other > $size
          && ($larger eq "" || $other < $larger_size)} {
        set larger $name
        set larger_size $other
      }
    }
    if {$larger eq ""} {
      incr skipped
      continue
    }
    replace_cell [$inst getName] $larger
    incr resized
  }
  puts "route: $resized drivers strengthened for edges over $aim ps, $skipped left"
}
if {[info exists routed_slew_aim]} {
  for {set round 0} {$round < 3} {incr round} {
    strengthen_slow_drivers $routed_slew_aim
  }
}

unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
bar_cells
if {$route_design_repair} {
  repair_design
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_eco.rpt
route_in_detail $reports/route_drc.rpt
check_antennas -report_file $reports/route_antennas.rpt

save_stage route
