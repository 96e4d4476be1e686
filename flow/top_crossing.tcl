# East arm crossing count

source flow/common.tcl

load_stage place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Route as the routing stage does
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $reports/crossing_congestion.rpt

# Find C from the banks
# Every net between the elbow and the east arm crosses x = C_x below C_y.
# The east arm's turned banks start at C_x, the north arm's at C_y.
set corner_x ""
set corner_y ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dde_bank"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R180"} {
    set corner_x [$box xMin]
  } elseif {$corner_y eq "" || [$box yMin] < $corner_y} {
    set corner_y [$box yMin]
  }
}
if {$corner_x eq "" || $corner_y eq ""} {
  error "crossing: no bank in one of the arms"
}
puts [format "crossing: x = %.3f um, y 0 to %.3f um" [expr {double($corner_x) / $dbu}] [expr {double($corner_y) / $dbu}]]

# Find where the east arm is open to horizontal wires
# The banks block every layer up to M6, so only the channel and the strip
# take wires across the line.
set open {}
set east_banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dde_bank" && [$inst getOrient] eq "R180"} {
    lappend east_banks [list [[$inst getBBox] yMin] [[$inst getBBox] yMax]]
  }
}
set y 0
foreach span [lsort -integer -index 0 $east_banks] {
  lassign $span low high
  if {$low > $y} {
    lappend open [list $y $low]
  }
  set y $high
}
if {$y < $corner_y} {
  lappend open [list $y $corner_y]
}

# List the nets with terminals on both sides of the line
proc terminal_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set box [$iterm getBBox]
    } else {
      set box [$inst getBBox]
    }
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $points
}
set crossing_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set west 0
  set east 0
  foreach point [terminal_points $net] {
    lassign $point x y
    if {$x < $corner_x} {
      incr west
    } elseif {$y <= $corner_y} {
      incr east
    }
  }
  if {$west && $east} {
    lappend crossing_nets $net
  }
}

# Count the horizontal tracks and the guides that cross the line by layer
set report [open $reports/crossing.txt w]
puts $report [format "%-6s %8s %8s %8s" layer tracks derated guides]
set tech [ord::get_db_tech]
lassign [split $::signal_layers -] lowest highest
set lowest_level [[$tech findLayer $lowest] getRoutingLevel]
set highest_level [[$tech findLayer $highest] getRoutingLevel]
set total_tracks 0
set total_derated 0
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getDirection] ne "HORIZONTAL"} {
    continue
  }
  set level [$layer getRoutingLevel]
  if {$level < $lowest_level || $level > $highest_level} {
    continue
  }
  set tracks 0
  foreach track [[$block findTrackGrid $layer] getGridY] {
    foreach span $open {
      if {$track > [lindex $span 0] && $track < [lindex $span 1]} {
        incr tracks
      }
    }
  }
  set guides 0
  foreach net $crossing_nets {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {[$guide getLayer] eq $layer && [$box xMin] < $corner_x && [$box xMax] > $corner_x} {
        incr guides
        break
      }
    }
  }
  set derated [expr {int((1.0 - [dict get $route_adjustments [$layer getName]]) * $tracks)}]
  incr total_tracks $tracks
  incr total_derated $derated
  puts $report [format "%-6s %8d %8d %8d" [$layer getName] $tracks $derated $guides]
}

# Sum the router's overflow next to the line
# Each congested gcell in the report gives its capacity and use over all
# layers. Those within one gcell of the line count for the crossing.
set gcell [expr {[lindex [[$block getGCellGrid] getGridX] 1] - [lindex [[$block getGCellGrid] getGridX] 0]}]
set crossing_overflow 0
set total_overflow 0
set congested [read_file $reports/crossing_congestion.rpt]
foreach {match overflow x1 y1 x2 y2} [regexp -all -inline \
  {congestion:(\d+)\s+bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $congested] {
  incr total_overflow $overflow
  set low [expr {round($x1 * $dbu)}]
  set high [expr {round($x2 * $dbu)}]
  if {$high >= $corner_x - $gcell && $low <= $corner_x + $gcell && round($y2 * $dbu) <= $corner_y} {
    incr crossing_overflow $overflow
  }
}

set open_um 0.0
foreach span $open {
  set open_um [expr {$open_um + double([lindex $span 1] - [lindex $span 0]) / $dbu}]
}
puts $report [format "open height %.2f um, %d tracks, %d after derating" $open_um $total_tracks $total_derated]
puts $report [format "nets crossing %d" [llength $crossing_nets]]
puts $report [format "overflow at the crossing %d, in the whole die %d" $crossing_overflow $total_overflow]
close $report
puts [read_file $reports/crossing.txt]
