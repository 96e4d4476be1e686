# Routing and repair steps of the route and ECO stages

# Fill the rows
# A level that sets fill_decaps takes decap cells first in its wide gaps,
# which cuts the count of fill cells that sign-off reads. Their M1 shapes
# can break the spacing to wires already routed, so the caller routes in
# detail after the fill.
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set decap_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L}
proc fill_rows {} {
  if {[info exists ::fill_decaps] && $::fill_decaps} {
    filler_placement [concat $::decap_cells $::fill_cells]
  } else {
    filler_placement $::fill_cells
  }
  global_connect
}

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

# List the pins whose edges are slower than an aim
proc slow_edge_pins {aim} {
  set_scan_enable_hold 0
  set_max_transition $aim [current_design]
  set report [file join $::reports slew_aim.rpt]
  report_check_types -max_slew -violators > $report
  set_max_transition 320 [current_design]
  set_scan_enable_hold 1
  set pins {}
  foreach line [split [read_file $report] "\n"] {
    if {[regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin_name]} {
      lappend pins $pin_name
    }
  }
  lsort -unique $pins
}

# Strengthen the drivers of slow edges
# Sign-off's extraction reads long wires up to 40% slower than the flow's,
# so each net over the level's tighter aim gets the next larger cell of its
# driver's family.
proc strengthen_slow_drivers {aim} {
  set resized 0
  set skipped 0
  foreach pin_name [slow_edge_pins $aim] {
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
