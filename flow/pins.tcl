# Port placement

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set outline_width [expr {double([$die dx]) / $dbu}]
set outline_height [expr {double([$die dy]) / $dbu}]
set corner_keepout 2.0

# List a bus's ports in bit order
proc bus_ports {block bus} {
  set found {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq $bus} {
      lappend found [list -1 $name]
    } elseif {[regexp {^(.*)\[(\d+)\]$} $name -> base bit] && $base eq $bus} {
      lappend found [list $bit $name]
    }
  }
  if {![llength $found]} {
    error "pins: no port matches $bus"
  }
  lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }
}

# Find a layer's first track at or after a coordinate
proc track_at {layer axis value} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$axis eq "x"} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set target [expr {round($value * $dbu)}]
  foreach track $tracks {
    if {$track >= $target} {
      return [expr {double($track) / $dbu}]
    }
  }
  error "pins: no $layer track beyond $value"
}

set placed 0
set spans {}
foreach group $pin_groups {
  lassign $group edge anchor buses
  set names {}
  foreach bus $buses {
    lappend names {*}[bus_ports $block $bus]
  }
  if {$edge in {top bottom}} {
    set length $outline_width
    set layer $pin_layer_vertical
    set axis x
  } else {
    set length $outline_height
    set layer $pin_layer_horizontal
    set axis y
  }
  set span [expr {[llength $names] * $pin_pitch}]

  # Find the group's start along its edge
  switch -- $anchor {
    east - north {
      set start [expr {$length - $corner_keepout - $span}]
    }
    west - south {
      set start $corner_keepout
    }
    default {
      set start [expr {$anchor * $length}]
    }
  }
  if {$start < $corner_keepout || $start + $span > $length - $corner_keepout} {
    error "pins: [llength $names] ports on the $edge edge do not fit from $start um"
  }
  dict lappend spans $edge [list $start [expr {$start + $span}]]

  # Place each port on a track of its layer
  set position [track_at $layer $axis $start]
  foreach name $names {
    if {$edge eq "bottom"} {
      set location [list $position 0]
    } elseif {$edge eq "top"} {
      set location [list $position $outline_height]
    } elseif {$edge eq "left"} {
      set location [list 0 $position]
    } else {
      set location [list $outline_width $position]
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [track_at $layer $axis [expr {$position + $pin_pitch}]]
    incr placed
  }
  puts [format "pins: %d on the %s edge from %.2f to %.2f um" [llength $names] $edge $start [expr {$start + $span}]]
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
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  error "pins: no group holds [join [lrange $missing 0 9] {, }]"
}
puts "pins: $placed placed"
