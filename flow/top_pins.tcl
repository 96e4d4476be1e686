# Top port placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Port edges of the L
# Each entry is {axis fixed from to layer inward inset}. West and south
# are the elbow's outer edges, and the notch edge is the strip's top, from
# C to the east edge, with the die below it. The router takes the
# notch for an obstruction and counts a pin that meets it as a short, so the
# notch pins stop notch_pin_inset short of the edge.
set edges [dict create \
  west [list y 0.0 0.0 $corner_y $pin_layer_horizontal 1 0.0] \
  south [list x 0.0 0.0 $corner_x $pin_layer_vertical 1 0.0] \
  notch [list x $corner_y $corner_x $die_x $pin_layer_vertical -1 $notch_pin_inset]]

# List the ports of a prefix, single bits first, then each bus in bit order
proc ports_of {block prefix taken} {
  set singles {}
  set buses {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string first $prefix $name] != 0 || [dict exists $taken $name]} {
      continue
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
      lappend buses [list $base $bit $name]
    } else {
      lappend singles $name
    }
  }
  set ordered [lsort -dictionary $singles]
  foreach entry [lsort -dictionary -index 0 [lsort -integer -index 1 $buses]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Find a layer's first track at or after a coordinate
proc track_after {layer axis value} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set target [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
  foreach track $tracks {
    if {$track >= $target} {
      return $track
    }
  }
  error "pins: no $layer track beyond $value um"
}

set taken [dict create]
set spans {}
set placed 0
foreach group $pin_groups {
  lassign $group edge fraction prefixes
  lassign [dict get $edges $edge] axis fixed from to layer inward inset
  set names {}
  foreach prefix $prefixes {
    set found [ports_of $block $prefix $taken]
    if {![llength $found]} {
      error "pins: no port starts with $prefix"
    }
    foreach name $found {
      dict set taken $name 1
      lappend names $name
    }
  }

  # Find the group's span along its edge
  set start [expr {$from + $fraction * ($to - $from)}]
  set end [expr {$start + [llength $names] * $pin_pitch}]
  if {$end > $to - 2.0} {
    error "pins: [llength $names] ports on the $edge edge run past its end at $to um"
  }
  dict lappend spans $edge [list $start $end]

  # Place each port on a track of its layer
  # Each pin is a layer-wide bar reaching 0.5 um into the die from the edge.
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set half [expr {[$tech_layer getWidth] / 2}]
  set edge_dbu [expr {round(($fixed + $inward * $inset) * $dbu)}]
  set inner_dbu [expr {$edge_dbu + $inward * round(0.5 * $dbu)}]
  set low [expr {min($edge_dbu, $inner_dbu)}]
  set high [expr {max($edge_dbu, $inner_dbu)}]
  set position [track_after $layer $axis $start]
  foreach name $names {
    set bterm [$block findBTerm $name]
    foreach pin [$bterm getBPins] {
      odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $bterm]
    if {$axis eq "y"} {
      odb::dbBox_create $pin $tech_layer $low [expr {$position - $half}] $high [expr {$position + $half}]
    } else {
      odb::dbBox_create $pin $tech_layer [expr {$position - $half}] $low [expr {$position + $half}] $high
    }
    $pin setPlacementStatus FIRM
    set position [track_after $layer $axis [expr {double($position) / $dbu + $pin_pitch}]]
    incr placed
  }
  puts [format "pins: %d on the %s edge from %.2f to %.2f um" [llength $names] $edge $start $end]
}

# Check that groups on one edge stay apart
dict for {edge ranges} $spans {
  set ranges [lsort -real -index 0 $ranges]
  for {set i 1} {$i < [llength $ranges]} {incr i} {
    if {[lindex $ranges $i 0] < [lindex $ranges [expr {$i - 1}] 1]} {
      error "pins: two groups overlap on the $edge edge"
    }
  }
}

# Check that every port has a place
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $taken [$bterm getName]]} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  error "pins: no group holds [join [lrange $missing 0 9] {, }]"
}
puts "pins: $placed placed"
