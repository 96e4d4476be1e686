# Flow gate on a final layout

source flow/common.tcl

set out $::env(FLOW_GATE_DIR)
set stage $::env(FLOW_GATE_STAGE)
file mkdir $out
set report_path $out/$level.txt
set unmatched_path $out/${level}_unmatched.txt
file delete -force $report_path $unmatched_path
set report [open $report_path.new w]
puts $report "level $level"
puts $report "database $build/$stage.odb"
puts $report "parasitics $build/$stage.spef"

# Load the last database
read_libraries
read_db $build/$stage.odb

# Read the constraints as the flow does
# The tree is marked as built first, so that the port budgets count from
# the mean clock arrival at the registers, as in the last stages. The reader
# prints a warning for every object or command that matches nothing, and
# those lines are collected from a copy of the output.
set modes func
if {[file exists constraints/${level}_shift.sdc]} {
  set modes {func shift}
}
puts $report "modes $modes"
set ::clock_tree_built 1
set constraints_log $out/${level}_constraints.log
utl::teeFileBegin $constraints_log
read_constraints $modes
utl::teeFileEnd
propagate_clocks

# Keep the warnings of objects that nothing matched
set unmatched {}
foreach line [split [read_file $constraints_log] "\n"] {
  if {[regexp {^\[WARNING STA-\d+\] .*(not found|does nothing|names nothing)} $line]} {
    lappend unmatched $line
  }
}
set channel [open $unmatched_path w]
puts -nonewline $channel [join [concat $unmatched {{}}] "\n"]
close $channel
puts "gate: [llength $unmatched] constraint warnings of unmatched objects, see $unmatched_path"

# Read the extracted wires
read_spef $build/$stage.spef

# Report the worst slack of each mode
# The functional scenes are named by their corner alone, and the shift
# scenes carry a shift_ prefix. Paths are sorted by slack, because the
# first path otherwise comes from the first path group, not the worst one.
proc worst_path {mode check corner} {
  set scene [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
  if {$scene ni [lmap item [sta::scenes] { $item name }]} {
    error "gate: no scene $scene for mode $mode"
  }
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set path [lindex [find_timing_paths -path_delay $delay -corner $scene -sort_by_slack] 0]
  if {$path eq ""} {
    return "none"
  }
  format "%.1f %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]
}
foreach mode $modes {
  set setup [worst_path $mode setup slow]
  set hold [worst_path $mode hold fast]
  puts $report "setup $mode slow $setup"
  puts $report "hold $mode fast $hold"
  puts "gate: $mode setup at slow $setup, hold at fast $hold"
}

# Write a count with the first five names
proc count_line {words names} {
  join [concat $words [llength $names] [lrange $names 0 4]] " "
}

# Find the unconstrained endpoints of each mode
# An endpoint counts as a miss only when no mode times it, because the
# functional mode cuts the chain ends that the shift mode times. An input
# port that drives nothing is listed as an endpoint too, but it ends no
# path, so it is counted apart as an unread input.
set block [ord::get_db_block]
proc unread_input {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} {
    return 0
  }
  set net [$bterm getNet]
  expr {$net eq "NULL" || [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 1}
}
set every {}
set unread {}
foreach mode $modes {
  set_mode $mode
  with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
  set names {}
  set stated 0
  set listed 0
  foreach line [split $text "\n"] {
    if {[regexp {There (?:are|is) (\d+) unconstrained endpoints?} $line -> stated]} {
      continue
    }
    set name [string trim $line]
    if {$name eq "" || [string match {*Warning*} $name]} {
      continue
    }
    incr listed
    if {[unread_input $block $name]} {
      if {$name ni $unread} {
        lappend unread $name
      }
    } else {
      lappend names $name
    }
  }
  if {$stated != $listed} {
    error "gate: check_setup states $stated unconstrained endpoints in $mode and lists $listed"
  }
  if {$mode eq [lindex $modes 0]} {
    set every $names
  } else {
    set kept {}
    foreach name $every {
      if {$name in $names} {
        lappend kept $name
      }
    }
    set every $kept
  }
  puts $report [count_line "unconstrained $mode" $names]
  puts "gate: $mode leaves [llength $names] endpoints unconstrained"
}
set_mode func
puts $report [count_line "unconstrained every" $every]
puts $report [count_line unread $unread]
puts $report "unmatched [llength $unmatched]"

# Find signal nets with pins but no wire
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins >= 2 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
puts $report [count_line unrouted $unrouted]
puts "gate: [llength $unrouted] signal nets with two or more pins have no wire"

# Find instances with a supply pin off its supply net
# Each pin must sit on a net of its own kind, so a power pin on the ground
# net counts as well.
set supply_pins {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set names {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        lappend names [$mterm getName] [$mterm getSigType]
      }
    }
    dict set supply_pins [$master getName] $names
  }
}
set unsupplied {}
foreach inst [$block getInsts] {
  foreach {name type} [dict get $supply_pins [[$inst getMaster] getName]] {
    set net [[$inst findITerm $name] getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend unsupplied [$inst getName]/$name
    }
  }
}
puts $report [count_line supply $unsupplied]
puts "gate: [llength $unsupplied] supply pins are off their supply net"

# Count the router's DRC markers
# The detailed router keeps its markers in the database under DRC, and
# writes them to the route stage's report as well. The ECO stage routes
# again only when it mends something, so its report counts only when it is
# newer than the route stage's. A missing category or route report is
# stated, and the judge fails on it.
proc count_markers {category} {
  set count [llength [$category getMarkers]]
  foreach child [$category getMarkerCategories] {
    incr count [count_markers $child]
  }
  return $count
}
set markers none
foreach category [$block getMarkerCategories] {
  if {[$category getName] eq "DRC"} {
    set markers [count_markers $category]
  }
}
puts $report "drc database $markers"
set route_report $build/reports/route_drc.rpt
set eco_report $build/reports/eco_drc.rpt
set reported none
set reports_read {}
if {[file exists $route_report]} {
  set reported [regexp -all {violation type} [read_file $route_report]]
  lappend reports_read $route_report
  if {[file exists $eco_report] && [file mtime $eco_report] >= [file mtime $route_report]} {
    incr reported [regexp -all {violation type} [read_file $eco_report]]
    lappend reports_read $eco_report
  }
}
puts $report "drc route_report $reported"
puts "gate: router markers $markers in the database, $reported in [join $reports_read { and }]"

# Close the report
# The report takes its name only when it is complete, so a crash leaves
# none.
puts $report "end"
close $report
file rename -force $report_path.new $report_path
puts [read_file $report_path]
