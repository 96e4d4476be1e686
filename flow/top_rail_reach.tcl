# Rail reach

# Keep cells off rails that the straps do not reach
# The south and notch edges' ports stand on M5, so the M5 straps stop short
# of them, and the lowest rails run up to 54 um there without a via. A
# buffer placed in such a stretch drew its current along the M1 rail alone
# and dropped 3.5% of VSS, so each stretch beyond the straps' reach gets
# hard placement blockages over the two rows that share its rail.
set rail_layer [lindex $pdn_rails end]
set strap_pitch [lindex [lindex $pdn_straps 0] 3]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Allow a via every two strap pitches inside a rail, and one pitch at its ends
set reach_inner [expr {round(2.2 * $strap_pitch * $dbu)}]
set reach_end [expr {round(1.1 * $strap_pitch * $dbu)}]

# List a net's rails as {y x0 x1} and the x of its vias up from the rail layer
proc rails_and_vias {net rail_layer} {
  set rails {}
  set vias [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        if {[[$via getBottomLayer] getName] eq $rail_layer} {
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
          dict lappend vias $y [expr {([$box xMin] + [$box xMax]) / 2}]
        }
      } elseif {[[$box getTechLayer] getName] eq $rail_layer && [$box getDX] > [$box getDY]} {
        lappend rails [list [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMin] [$box xMax]]
      }
    }
  }
  list $rails $vias
}

set die [$block getDieArea]
set stretches {}
foreach net_name {VDD VSS} {
  lassign [rails_and_vias [$block findNet $net_name] $rail_layer] rails vias
  foreach rail $rails {
    lassign $rail y x0 x1
    set inside {}
    if {[dict exists $vias $y]} {
      foreach x [dict get $vias $y] {
        if {$x >= $x0 && $x <= $x1} {
          lappend inside $x
        }
      }
    }
    set points [concat $x0 [lsort -integer $inside] $x1]
    for {set i 0} {$i < [llength $points] - 1} {incr i} {
      set a [lindex $points $i]
      set b [lindex $points [expr {$i + 1}]]
      set at_end [expr {$i == 0 || $i == [llength $points] - 2}]
      if {$b - $a > ($at_end ? $reach_end : $reach_inner)} {
        lappend stretches [list $net_name $y $a $b]
      }
    }
  }
}

# Leave out the taps and end caps already placed there, since they draw no
# current and check_placement fails a fixed cell under a hard blockage.
proc free_spans {block low high a b} {
  set taken {}
  foreach inst [$block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMin] < $high && [$box yMax] > $low && [$box xMin] < $b && [$box xMax] > $a} {
      lappend taken [list [$box xMin] [$box xMax]]
    }
  }
  set spans {}
  set x $a
  foreach span [lsort -integer -index 0 $taken] {
    lassign $span left right
    if {$left > $x} {
      lappend spans [list $x $left]
    }
    set x [expr {max($x, $right)}]
  }
  if {$x < $b} {
    lappend spans [list $x $b]
  }
  return $spans
}

set blockages 0
foreach stretch $stretches {
  lassign $stretch net_name y a b
  foreach {low high} [list [expr {$y - $row_height}] $y $y [expr {$y + $row_height}]] {
    if {$low < [$die yMin] || $high > [$die yMax]} {
      continue
    }
    foreach span [free_spans $block $low $high $a $b] {
      odb::dbBlockage_create $block [lindex $span 0] $low [lindex $span 1] $high
      incr blockages
    }
  }
  puts [format "floorplan: %s rail at y %.3f runs %.2f um without a via from x %.2f, rows kept free" \
    $net_name [expr {double($y) / $dbu}] [expr {double($b - $a) / $dbu}] [expr {double($a) / $dbu}]]
}
puts [format "floorplan: %d rail stretches beyond the straps' reach of %.2f um, %d blockages" \
  [llength $stretches] [expr {double($reach_end) / $dbu}] $blockages]
