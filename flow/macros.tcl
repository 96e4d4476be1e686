# SRAM placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

# Find the SRAMs
set index {}
set buffer {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[string match $buffer_macros [$inst getName]]} {
    lappend buffer [$inst getName]
  } else {
    lappend index [$inst getName]
  }
}
set index [lsort -dictionary $index]
set buffer [lsort -dictionary $buffer]
puts "macros: [llength $index] index, [llength $buffer] buffer"
if {[llength $index] % 2 || [llength $buffer] % 2} {
  error "macros: an odd SRAM count leaves one without a pair"
}

# Place the pairs along the north edge
# Index pairs run from the west edge and buffer pairs end at the east
# edge, and the width left over is shared between the pairs. The left SRAM
# of a pair is mirrored, so that both pin edges face the channel, and both
# are flipped upside down, so that the clock, enable and address pins come
# next to the logic band. The short clock wire moves the SRAM clock early
# enough for the write data's 50 ps of hold.
set master [[$block findInst [lindex $index 0]] getMaster]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]
set pair_width [expr {2 * $macro_width + $macro_channel}]
set pairs [expr {([llength $index] + [llength $buffer]) / 2}]
set core_left [expr {double([$core xMin]) / $dbu}]
set row_width [expr {double([$core dx]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set grid 0.048
set pair_gap [expr {($row_width - $pairs * $pair_width - $grid) / ($pairs - 1)}]
if {$pair_gap < 0} {
  error "macros: $pairs pairs of [format %.2f $pair_width] um need more than the core's [format %.2f $row_width] um"
}

# Snap to the M4 track pitch, so that the pins sit on tracks
proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-6) * $grid}
}
proc snap_down {value grid} {
  expr {floor($value / $grid + 1e-6) * $grid}
}
set row_y [snap_down [expr {$core_top - $macro_height}] $grid]

set position 0
foreach {left right} [concat $index $buffer] {
  set x [expr {$core_left + $position * ($pair_width + $pair_gap)}]
  place_macro -macro_name $left -location [list [snap_up $x $grid] $row_y] -orientation R180
  set x [expr {$x + $macro_width + $macro_channel}]
  place_macro -macro_name $right -location [list [snap_up $x $grid] $row_y] -orientation MX
  incr position
}

# Fix the row
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
puts [format "macros: %d pairs, %.2f um apart, row at y %.3f" $pairs $pair_gap $row_y]
