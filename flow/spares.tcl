# Spare cells

# Cells of one group, by kind
# A kind may take two masters, as the buffers and hold buffers do.
set spare_cells {
  flop SDFHx1_ASAP7_75t_L 1
  nand NAND2x1_ASAP7_75t_L 3
  nor NOR2x1_ASAP7_75t_L 3
  aoi AOI22x1_ASAP7_75t_L 2
  and AND2x2_ASAP7_75t_L 2
  inverter INVx1_ASAP7_75t_L 3
  buffer BUFx4_ASAP7_75t_L 1
  buffer BUFx12f_ASAP7_75t_L 1
  hold HB1xp67_ASAP7_75t_L 1
  hold HB3xp67_ASAP7_75t_L 1
}
set spare_tie TIELOx1_ASAP7_75t_L

# Group pitch and reach
# Groups first stand on a grid of spare_pitch um over the rows. Groups are
# then added until no row point lies farther than spare_reach um (Manhattan)
# from the centre of a group, 5 um inside the 100 um that the layout check
# allows.
set spare_pitch 90.0
set spare_reach 95.0
set spare_sample 5.0

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# List the rows
set spare_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend spare_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
    [[$row getSite] getWidth] [lindex [$row getOrigin] 0] [$row getOrient]]
}
if {![llength $spare_rows]} {
  error "spares: no rows"
}

# Note the sites that taps and end caps already take
set spare_taken [dict create]
set rows_at [dict create]
set index 0
foreach row $spare_rows {
  dict lappend rows_at [lindex $row 1] $index
  incr index
}
set row_height [expr {[lindex $spare_rows 0 3] - [lindex $spare_rows 0 1]}]
proc take_span {row left right} {
  dict lappend ::spare_taken $row [list $left $right]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    if {![dict exists $rows_at $y]} {
      continue
    }
    foreach index [dict get $rows_at $y] {
      lassign [lindex $spare_rows $index] left - right
      if {[$box xMin] < $right && [$box xMax] > $left} {
        take_span $index [$box xMin] [$box xMax]
      }
    }
  }
}

# Note the rows under hard placement blockages
# The top keeps rows free where a rail has no via within reach.
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  set index 0
  foreach row $spare_rows {
    lassign $row left bottom right top
    if {[$box yMin] < $top && [$box yMax] > $bottom && [$box xMin] < $right && [$box xMax] > $left} {
      take_span $index [$box xMin] [$box xMax]
    }
    incr index
  }
}

# Find the free run of sites nearest a point, Manhattan, that holds a width
proc free_spot {x y width} {
  set best ""
  set best_cost ""
  set order {}
  set index 0
  foreach row $::spare_rows {
    lassign $row - bottom - top
    lappend order [list [expr {abs(($bottom + $top) / 2 - $y)}] $index]
    incr index
  }
  foreach entry [lsort -integer -index 0 $order] {
    lassign $entry dy index
    if {$best_cost ne "" && $dy >= $best_cost} {
      break
    }
    lassign [lindex $::spare_rows $index] left bottom right top site origin
    set taken [expr {[dict exists $::spare_taken $index] ? [dict get $::spare_taken $index] : {}}]
    set edge $left
    set gaps {}
    foreach span [lsort -integer -index 0 $taken] {
      lassign $span start end
      if {$start > $edge} {
        lappend gaps [list $edge $start]
      }
      set edge [expr {max($edge, $end)}]
    }
    if {$edge < $right} {
      lappend gaps [list $edge $right]
    }
    foreach gap $gaps {
      lassign $gap start end
      set low [expr {$origin + (($start - $origin + $site - 1) / $site) * $site}]
      set high [expr {$origin + (($end - $width - $origin) / $site) * $site}]
      if {$high < $low} {
        continue
      }
      set wanted [expr {$origin + round(double($x - $width / 2 - $origin) / $site) * $site}]
      set spot [expr {min(max($wanted, $low), $high)}]
      set cost [expr {$dy + abs($spot + $width / 2 - $x)}]
      if {$best_cost eq "" || $cost < $best_cost} {
        set best_cost $cost
        set best [list $index $spot]
      }
    }
  }
  list $best $best_cost
}

# Width of one group
set spare_width [[$db findMaster $spare_tie] getWidth]
foreach {kind master count} $spare_cells {
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} {
    error "spares: no master $master"
  }
  incr spare_width [expr {$count * [$cell getWidth]}]
}

# The flops take the clock of the port clk
# A flop whose clock is tied shows as an unclocked register in check_setup,
# which sign-off's constrained check holds to be clean. The flop is left
# off dont_touch, so that the tree builder can move its clock pin to a leaf.
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  error "spares: no clk port"
}
set spare_clock [$clock_port getNet]

# Build a group in one row, tie cell first
# The tie net's name differs from the tie cell's, since sign-off's
# extraction leaves a net without parasitics when a cell has its name.
set spare_groups {}
proc add_group {x y} {
  global spare_cells spare_tie spare_width spare_groups spare_rows spare_clock
  set block [ord::get_db_block]
  set db [ord::get_db]
  lassign [free_spot $x $y $spare_width] spot cost
  if {$spot eq ""} {
    error "spares: no free run of sites near ($x, $y)"
  }
  lassign $spot index left
  lassign [lindex $spare_rows $index] - bottom - - - - orient
  set prefix [format spare_g%02d [expr {[llength $spare_groups] + 1}]]
  set tie_net [odb::dbNet_create $block ${prefix}_low]
  $tie_net setSigType SIGNAL
  set cells [list [list $spare_tie ${prefix}_tie]]
  set numbers [dict create]
  foreach {kind master count} $spare_cells {
    for {set copy 0} {$copy < $count} {incr copy} {
      set number [expr {[dict exists $numbers $kind] ? [dict get $numbers $kind] : 0}]
      dict set numbers $kind [expr {$number + 1}]
      lappend cells [list $master ${prefix}_${kind}_$number]
    }
  }
  set at $left
  foreach entry $cells {
    lassign $entry master name
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $at $bottom
    $inst setPlacementStatus FIRM
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$mterm getIoType] eq "OUTPUT" && [string match TIE* $master]} {
        $iterm connect $tie_net
      } elseif {[$mterm getIoType] eq "INPUT"} {
        if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"} {
          $iterm connect $spare_clock
        } else {
          $iterm connect $tie_net
        }
      }
    }
    if {![string match SDF* $master]} {
      $inst setDoNotTouch 1
    }
    incr at [[$inst getMaster] getWidth]
  }
  $tie_net setDoNotTouch 1
  take_span $index $left $at
  lappend spare_groups [list $prefix [expr {($left + $at) / 2}] [expr {$bottom + ([lindex $spare_rows $index 3] - $bottom) / 2}]]
}

# Sample the rows every spare_sample um
# One row of each band of that height is sampled.
set spare_points {}
set step [expr {round($spare_sample * $dbu)}]
set bands [dict create]
foreach row $spare_rows {
  lassign $row left bottom right top
  set y [expr {($bottom + $top) / 2}]
  set key [list [expr {$y / $step}] $left $right]
  if {[dict exists $bands $key]} {
    continue
  }
  dict set bands $key 1
  for {set x $left} {$x <= $right} {incr x $step} {
    lappend spare_points [list $x $y]
  }
}

# Find the row point farthest from every group
# Each point keeps its distance to the nearest group, which a new group can
# only shorten.
set spare_nearest [lrepeat [llength $spare_points] ""]
set spare_counted 0
proc farthest_point {} {
  set groups [lrange $::spare_groups $::spare_counted end]
  set ::spare_counted [llength $::spare_groups]
  set worst -1
  set worst_point ""
  set index 0
  foreach point $::spare_points near $::spare_nearest {
    lassign $point x y
    foreach group $groups {
      lassign $group - gx gy
      set distance [expr {abs($x - $gx) + abs($y - $gy)}]
      if {$near eq "" || $distance < $near} {
        set near $distance
      }
    }
    lset ::spare_nearest $index $near
    set far [expr {$near eq "" ? 1e12 : $near}]
    if {$far > $worst} {
      set worst $far
      set worst_point $point
    }
    incr index
  }
  list $worst $worst_point
}

# Place the groups of the grid
# A grid point with no row within half a pitch, over a macro or in the
# notch, gets no group.
set xs [lmap row $spare_rows {lindex $row 0}]
set ys [lmap row $spare_rows {lindex $row 1}]
set row_left [tcl::mathfunc::min {*}$xs]
set row_bottom [tcl::mathfunc::min {*}$ys]
set row_right [tcl::mathfunc::max {*}[lmap row $spare_rows {lindex $row 2}]]
set row_top [tcl::mathfunc::max {*}[lmap row $spare_rows {lindex $row 3}]]
set columns [expr {int(ceil(($row_right - $row_left) / ($spare_pitch * $dbu)))}]
set lines [expr {int(ceil(($row_top - $row_bottom) / ($spare_pitch * $dbu)))}]
set pitch_x [expr {double($row_right - $row_left) / $columns}]
set pitch_y [expr {double($row_top - $row_bottom) / $lines}]
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {round($row_left + ($column + 0.5) * $pitch_x)}]
    set y [expr {round($row_bottom + ($line + 0.5) * $pitch_y)}]
    lassign [free_spot $x $y $spare_width] spot cost
    if {$spot ne "" && $cost <= $spare_pitch * $dbu / 2} {
      add_group $x $y
    }
  }
}
set grid_groups [llength $spare_groups]

# Add groups at the farthest row points
set reach [expr {$spare_reach * $dbu}]
while {1} {
  lassign [farthest_point] worst point
  if {$worst <= $reach} {
    break
  }
  if {[llength $spare_groups] >= 500} {
    error "spares: 500 groups leave a row point [expr {$worst / $dbu}] um from the nearest"
  }
  add_group {*}$point
}

set cell_count [expr {1 + [tcl::mathop::+ 0 {*}[lmap {kind master count} $spare_cells {set count}]]}]
puts [format "spares: %d groups (%d on the %d x %d grid of %.1f x %.1f um), %d cells each, %d in all" \
  [llength $spare_groups] $grid_groups $columns $lines [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}] \
  $cell_count [expr {$cell_count * [llength $spare_groups]}]]
puts [format "spares: %d row points, the farthest %.1f um from a group at (%.1f, %.1f)" \
  [llength $spare_points] [expr {$worst / $dbu}] [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}]]

# Record where the groups stand
set spare_report [open $reports/spares.txt w]
foreach group $spare_groups {
  lassign $group prefix x y
  puts $spare_report [format "%s %.3f %.3f" $prefix [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $spare_report
