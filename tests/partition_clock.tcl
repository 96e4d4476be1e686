# Clock tree of a partition

source flow/common.tcl

# Read the typical libraries and the last layout
foreach vt {L SL} {
  foreach lib [kit_libs $platform TT $vt] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $build/eco.odb
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
read_spef $build/eco.spef

# Count the cells on the clock network
# Buffers and inverters whose output net carries the clock count, and clock
# gates by their master.
set buffers 0
set buffer_area 0.0
set gates 0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match ICG* $name]} {
    incr gates
    continue
  }
  if {![string match BUF* $name] && ![string match INV* $name]} {
    continue
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
    continue
  }
  incr buffers
  set buffer_area [expr {$buffer_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Report the clock power at the typical corner
# The inputs toggle as in the top's clock check.
set_power_activity -input -activity 0.1 -duty 0.5
set power_report $reports/clock_power.rpt
report_power -digits 4 > $power_report
set clock_w ""
set total_w ""
foreach line [split [read_file $power_report] "\n"] {
  if {[regexp {^Clock\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> value]} {
    set clock_w $value
  } elseif {[regexp {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> value]} {
    set total_w $value
  }
}
if {$clock_w eq "" || $total_w eq ""} {
  error "clock: no clock or total row in $power_report"
}
puts [format "clock: %s, %d clock buffers (%.3f um2), %d clock gates, clock power at TT %.3f mW of %.3f mW" \
  $level $buffers $buffer_area $gates [expr {$clock_w * 1e3}] [expr {$total_w * 1e3}]]
