# Port buffers and wires across the banks

# Put each port buffer at its pin
# The port's net is held from here on, so its wire must stay short. Global
# placement had pulled some read-back buffers 150 um towards verify, and
# their port wires cost 20 ps of setup that repair could not win back.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net getITermCount] != 1} {
    continue
  }
  set buffer [[lindex [$net getITerms] 0] getInst]
  set master [$buffer getMaster]
  if {![string match BUFx* [$master getName]]} {
    continue
  }
  set pin [$bterm getBBox]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr moved
}
puts "links: $moved port buffers put at their pins"

# Find the banks' outlines
set bank_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dde_bank"} {
    set box [$inst getBBox]
    lappend bank_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Tell whether a net's pins lie on both sides of a bank
proc crosses_bank {net bank_boxes} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    return 0
  }
  set x_low [tcl::mathfunc::min {*}$xs]
  set x_high [tcl::mathfunc::max {*}$xs]
  set y_low [tcl::mathfunc::min {*}$ys]
  set y_high [tcl::mathfunc::max {*}$ys]
  # Pins on a bank's own edge count as beyond it
  set reach 1000
  foreach box $bank_boxes {
    lassign $box left bottom right top
    if {$y_low < $bottom + $reach && $y_high > $top - $reach && $x_high > $left && $x_low < $right} {
      return 1
    }
    if {$x_low < $left + $reach && $x_high > $right - $reach && $y_high > $bottom && $y_low < $top} {
      return 1
    }
  }
  return 0
}

# Find the wires across a bank
# The banks cover the rows under these wires, so repair would put its
# repeaters into the channels and the elbow, and a net so buffered runs to
# and fro across the bank. Such a net instead gets one strong buffer beside
# its driver, which stays out of later repair. Routed on M7 over the bank,
# a wire of 150 um adds about 20 ps.
set crossing {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    continue
  }
  if {[crosses_bank $net $bank_boxes]} {
    lappend crossing $net
  }
}
set dbu [$block getDbUnitsPerMicron]

# Repeat a long bent crossing at its corner
# A wire that runs along a channel and then over a bank is too long for one
# driver once extracted (358 ps at the end of 260 um). The second buffer
# stands where the wire turns, in the channel or beside the bank, so each
# leg is straight and under 150 um.
proc repeat_at_corner {buffer} {
  global crossing_buffer corner_reach
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set output [$buffer findITerm Y]
  set wire [$output getNet]
  lassign [$output getAvgXY] found x y
  set xs {}
  set ys {}
  foreach iterm [$wire getITerms] {
    if {$iterm eq $output} {
      continue
    }
    lassign [$iterm getAvgXY] found load_x load_y
    lappend xs $load_x
    lappend ys $load_y
  }
  foreach bterm [$wire getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] != 1} {
    return ""
  }
  set load_x [lindex $xs 0]
  set load_y [lindex $ys 0]
  set reach [expr {$corner_reach * $dbu}]
  if {abs($load_x - $x) < $reach || abs($load_y - $y) < $reach} {
    return ""
  }
  set corner {}
  foreach point [list [list $load_x $y] [list $x $load_y]] {
    if {[free_site {*}$point]} {
      set corner $point
      break
    }
  }
  if {![llength $corner]} {
    return ""
  }
  lassign $corner corner_x corner_y
  set repeater [insert_buffer -buffer_cell $crossing_buffer -net [$wire getName] \
    -location [list [expr {double($corner_x) / $dbu}] [expr {double($corner_y) / $dbu}]] \
    -buffer_name bank_corner -net_name bank_corner]
  return [$block findInst [get_full_name $repeater]]
}

# Tell whether a net feeds a scan input
proc feeds_scan {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return 1
    }
  }
  return 0
}

# Tell whether a net has more than one load
proc fans_out {net} {
  expr {[$net getITermCount] + [$net getBTermCount] > 2}
}

# Drive each crossing of one load
# A chain segment keeps its last leg free, so that hold repair can put its
# delay buffers after the strong driver, beside the scan input. A net of
# several loads is left to repair, which does not buffer behind a held
# driver, and a single strong driver left 670 ps edges on a 550 um tree.
set driven 0
set cornered 0
set spread 0
foreach net $crossing {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  if {[fans_out $net]} {
    incr spread
    continue
  }
  set scan [feeds_scan $net]
  lassign [$driver getAvgXY] found x y
  set buffer [insert_buffer -buffer_cell $crossing_buffer -net [$net getName] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name bank_cross -net_name bank_cross]
  set buffer [$block findInst [get_full_name $buffer]]
  set leg [[$buffer findITerm Y] getNet]
  set repeater [repeat_at_corner $buffer]
  set_dont_touch [get_cells [get_full_name $buffer]]
  set_dont_touch [get_nets [[[$buffer findITerm A] getNet] getName]]
  if {$repeater ne ""} {
    set_dont_touch [get_cells [$repeater getName]]
    set_dont_touch [get_nets [$leg getName]]
    set leg [[$repeater findITerm Y] getNet]
    incr cornered
  }
  if {!$scan} {
    set_dont_touch [get_nets [$leg getName]]
  }
  incr driven
}
puts "links: [llength $crossing] nets cross a bank, $driven driven by $crossing_buffer, $cornered repeated at a corner, $spread of several loads left to repair"
