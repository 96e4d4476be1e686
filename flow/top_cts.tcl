# Top clock balance

# Time the built trees
set ::clock_tree_built 1
read_constraints
propagate_clocks
estimate_parasitics -placement

# Delay the register clock's tree to the core clock's
# The two clocks enter on separate ports and get separate trees. The core
# tree is balanced to the partitions' insertion delay, so it ends far later
# than the small register tree. Buffers at the axil_clk port bring the
# register tree's mean arrival within clock_balance of the core tree's, as
# both trees must end together. The mean is the one that the port budgets
# count from.
set block [ord::get_db_block]
set port_net [[$block findBTerm axil_clk] getNet]
set core_arrival [mean_clock_arrival clk slow]
set register_arrival [mean_clock_arrival axil_clk slow]
puts [format "clock balance: clk %.1f ps, axil_clk %.1f ps at the slow corner" $core_arrival $register_arrival]
set added 0
while {$core_arrival - $register_arrival > $clock_balance && $added < 64} {
  insert_buffer -buffer_cell $clock_delay_cell -net [$port_net getName] \
    -buffer_name axil_clk_delay -net_name axil_clk_delay
  incr added
  estimate_parasitics -placement
  set register_arrival [mean_clock_arrival axil_clk slow]
}
puts [format "clock balance: %d buffers, axil_clk %.1f ps, %.1f ps behind clk" \
  $added $register_arrival [expr {$core_arrival - $register_arrival}]]

# Delay early partitions to the core tree
# A partition's registers see the clock at its clock pin plus the insertion
# delay that its slow view gives. The tree builder left verify about 60 ps
# ahead of the top's registers, which takes that much from the read-back
# ports' budget, so each partition whose registers come more than
# clock_balance early gets delay buffers at its clock pin.
proc view_insertion {partition} {
  set text [read_file build/$partition/views/${partition}_slow.lib]
  set ends {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern [format {%s;\s*cell_rise\([^)]*\)\s*\{\s*values\("([^"]*)"\)} $type]
    if {![regexp $pattern $text -> values]} {
      error "cts: no $type in the slow view of $partition"
    }
    # Take the value at 20 ps of clock slew
    lappend ends [lindex [split $values ,] 3]
  }
  # The registers' mean lies near the middle of the two
  expr {([lindex $ends 0] + [lindex $ends 1]) / 2.0}
}

proc pin_clock_arrival {pin_name} {
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  set paths [$vertex path_iterator rise max]
  set arrival ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ clk \^ \(clock prop} [$path tag] -> corner] && [string match *slow* $corner]} {
      set arrival [$path arrival]
    }
  }
  $paths finish
  if {$arrival eq ""} {
    error "cts: no clock arrival at $pin_name"
  }
  expr {$arrival * 1e12}
}

set core_arrival [mean_clock_arrival clk slow]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set partition [[$inst getMaster] getName]
  set insertion [view_insertion $partition]
  set target [expr {$core_arrival - $insertion}]
  set arrival [pin_clock_arrival $name/clk]
  set added 0
  while {$target - $arrival > $clock_balance && $added < 16} {
    insert_buffer -buffer_cell $clock_delay_cell -load_pins [list $name/clk] \
      -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay
    incr added
    estimate_parasitics -placement
    set arrival [pin_clock_arrival $name/clk]
  }
  puts [format "clock balance: %s pin %.1f ps, insertion %.1f ps, registers %.1f ps behind the core mean, %d buffers" \
    $name $arrival $insertion [expr {$core_arrival - $arrival - $insertion}] $added]
}
