# Wires across the banks

# Find the banks' outlines
set block [ord::get_db_block]
set bank_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dde_bank"} {
    set box [$inst getBBox]
    lappend bank_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Tell whether a net's pins lie on both sides of a bank
# Scan inputs do not count, because the chains need hold buffers, and their
# shift timing has room for any repeaters.
proc crosses_bank {net bank_boxes} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      continue
    }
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

# Drive each wire across a bank from one strong buffer
# The banks cover the rows under these wires, so repair would put its
# repeaters into the channels and the elbow, and a net so buffered runs to
# and fro across the bank. Such a net instead gets one strong buffer beside
# its driver, and both stay out of later repair. Routed on M7 over the bank,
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
set driven 0
foreach net $crossing {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [$driver getAvgXY] found x y
  set buffer [insert_buffer -buffer_cell $crossing_buffer -net [$net getName] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name bank_cross -net_name bank_cross]
  set buffer [$block findInst [get_full_name $buffer]]
  set_dont_touch [get_cells [get_full_name $buffer]]
  foreach pin {A Y} {
    set_dont_touch [get_nets [[[$buffer findITerm $pin] getNet] getName]]
  }
  incr driven
}
puts "links: [llength $crossing] nets cross a bank, $driven driven by $crossing_buffer"
