# Bank clock distribution

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set root_master [[ord::get_db] findMaster $clock_root_cell]

proc to_um {value} {
  expr {double($value) / $::dbu}
}

proc to_dbu {value} {
  expr {round($value * $::dbu)}
}

proc centre_of {box} {
  list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Sort points into groups around seeds
# Each point goes to the nearest centre, and each centre moves to the mean of
# its points, five times over. A point is {object x y}.
proc sort_into_groups {points seeds} {
  set centres $seeds
  set count [llength $centres]
  for {set round 0} {$round < 5} {incr round} {
    set members [lrepeat $count {}]
    foreach point $points {
      lassign $point - x y
      set best 0
      set best_gap ""
      for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $centres $index] centre_x centre_y
        set gap [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$best_gap eq "" || $gap < $best_gap} {
          set best $index
          set best_gap $gap
        }
      }
      lset members $best [concat [lindex $members $best] [list $point]]
    }
    for {set index 0} {$index < $count} {incr index} {
      set group [lindex $members $index]
      if {![llength $group]} {
        continue
      }
      set sum_x 0.0
      set sum_y 0.0
      foreach point $group {
        set sum_x [expr {$sum_x + [lindex $point 1]}]
        set sum_y [expr {$sum_y + [lindex $point 2]}]
      }
      lset centres $index [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    }
  }
  list $centres $members
}

# Give each wide clock gate a copy for every cluster of its registers
# A gate feeds registers that follow their data, up to 90 um apart. Each copy
# takes the gate's clock, enable and test enable, and stands amid its cluster,
# so that no gate drives a wire longer than the span.
set copies 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [string match *u_clock_gate* [$inst getName]]} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [list $iterm {*}[centre_of [[$iterm getInst] getBBox]]]
    }
  }
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [expr {min(int(ceil($span / $clock_gate_span)), [llength $sinks])}]
  if {$count < 2} {
    continue
  }
  set sorted [lsort -real -index 1 $sinks]
  set seeds {}
  for {set index 0} {$index < $count} {incr index} {
    lappend seeds [lrange [lindex $sorted [expr {int(($index + 0.5) * [llength $sorted] / $count)}]] 1 2]
  }
  lassign [sort_into_groups $sinks $seeds] centres members
  for {set index 0} {$index < $count} {incr index} {
    set group [lindex $members $index]
    if {![llength $group]} {
      continue
    }
    if {$index == 0} {
      set gate $inst
    } else {
      set gate [odb::dbInst_create $block [$inst getMaster] [$inst getName]_copy$index]
      foreach pin {CLK ENA SE} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
          [$gate findITerm $pin] connect $net
        }
      }
      set net [odb::dbNet_create $block [$gated_net getName]_copy$index]
      [$gate findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr copies
    }
    lassign [lindex $centres $index] x y
    $gate setLocation [to_dbu $x] [to_dbu $y]
    $gate setPlacementStatus PLACED
  }
}

# Take the clock gates to the tree's threshold
# The gated registers are the tree's latest, one gate delay behind the rest.
if {[info exists clock_gate_vt]} {
  foreach inst [$block getInsts] {
    if {[regexp {^(ICGx[0-9]+)_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] -> base]} {
      $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_$clock_gate_vt]
    }
  }
}
detailed_placement
puts "clock: $copies copies of clock gates wider than $clock_gate_span um"

# Find the port and the loads of clk
set port [$block findBTerm clk]
lassign [centre_of [$port getBBox]] port_x port_y
set port_net [$port getNet]
set loads {}
foreach iterm [$port_net getITerms] {
  lappend loads [list $iterm {*}[centre_of [[$iterm getInst] getBBox]]]
}
puts [format "clock: port at (%.2f, %.2f), %d loads" $port_x $port_y [llength $loads]]

# Split the loads into the branches
# The seeds lie evenly along the registers' band, at its mean height.
set branch_count [tcl::mathop::* {*}$clock_branches]
set xs [lmap load $loads { lindex $load 1 }]
set ys [lmap load $loads { lindex $load 2 }]
set left [tcl::mathfunc::min {*}$xs]
set right [tcl::mathfunc::max {*}$xs]
set mean_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
set seeds {}
for {set index 0} {$index < $branch_count} {incr index} {
  lappend seeds [list [expr {$left + ($index + 0.5) * ($right - $left) / $branch_count}] $mean_y]
}
lassign [sort_into_groups $loads $seeds] centres members

# Place a buffer with its own net
proc clock_buffer {name x y} {
  set inst [odb::dbInst_create $::block $::root_master clock_$name]
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $::block clock_net_$name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  lappend ::designed $inst
  return $inst
}

# Place two stand-ins at each branch point
# The tree builder puts its own root buffer at the start of each branch net,
# so the stand-ins only mark the branch points and go once the leaves stand.
# The clock gates take a net of their own at each point. On one net with the
# registers, the tree builder held every register back to the gated ones,
# one gate delay later.
set designed {}
set nodes {}
set branch_nets {}
for {set index 0} {$index < $branch_count} {incr index} {
  lassign [lindex $centres $index] x y
  set gates {}
  set registers {}
  foreach load [lindex $members $index] {
    if {[string match ICG* [[[[lindex $load 0] getInst] getMaster] getName]]} {
      lappend gates $load
    } else {
      lappend registers $load
    }
  }
  set stand_in [clock_buffer branch_$index $x $y]
  set net [[$stand_in findITerm Y] getNet]
  foreach load $registers {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $net
  }
  lappend branch_nets $net
  if {[llength $gates]} {
    set gate_stand_in [clock_buffer branch_${index}_gates $x $y]
    set gate_net [[$gate_stand_in findITerm Y] getNet]
    foreach load $gates {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $gate_net
    }
    lappend branch_nets $gate_net
  }
  lappend nodes [list [list $stand_in {*}[expr {[llength $gates] ? [list $gate_stand_in] : {}}]] $x $y]
  puts [format "clock: branch %d, %d registers and %d gates, at (%.1f, %.1f)" $index [llength $registers] [llength $gates] $x $y]
}

# Join the spare flops to the registers' nets
set register_nets {}
foreach net $branch_nets {
  if {![string match *_gates [$net getName]]} {
    lappend register_nets $net
  }
}
join_spare_flops $register_nets

# Join the branch points into a balanced trunk
# Each level's buffer stands at the mean of the points that it feeds, and
# the root stands at the pin.
set trunk_nets {}
set depth 0
foreach size [lrange [lreverse $clock_branches] 0 end-1] {
  incr depth
  set upper {}
  for {set index 0} {$index < [llength $nodes]} {incr index $size} {
    set children [lrange $nodes $index [expr {$index + $size - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap child $children { lindex $child 1 }]] / [llength $children]}]
    set y [expr {[tcl::mathop::+ {*}[lmap child $children { lindex $child 2 }]] / [llength $children]}]
    set inst [clock_buffer trunk_${depth}_[expr {$index / $size}] $x $y]
    foreach child $children {
      foreach driven [lindex $child 0] {
        [$driven findITerm A] connect [[$inst findITerm Y] getNet]
      }
    }
    lappend trunk_nets [[$inst findITerm Y] getNet]
    lappend upper [list [list $inst] $x $y]
  }
  set nodes $upper
}
# Drive each top branch from a root of its own at the pin
# One root for all branches gave a 51 ps edge at SS on its 300 um of wire.
set index 0
foreach node $nodes {
  set root [clock_buffer root_$index $port_x [expr {$port_y + 1.0}]]
  [$root findITerm A] connect $port_net
  foreach driven [lindex $node 0] {
    [$driven findITerm A] connect [[$root findITerm Y] getNet]
  }
  lappend trunk_nets [[$root findITerm Y] getNet]
  incr index
}
detailed_placement
foreach inst $designed {
  $inst setPlacementStatus FIRM
}

# Route the roots' long wires at twice the width and spacing
create_ndr -name clock_trunk -spacing *2 -width *2
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# Build the leaves under the branches
estimate_parasitics -placement
set clock_cells [lmap cell $clock_leaf_cells { format %s_ASAP7_75t_%s $cell $clock_buffer_vt }]
clock_tree_synthesis -clk_nets [lmap net $branch_nets { $net getName }] \
  -root_buf $clock_root_cell -buf_list $clock_cells \
  -max_skew $clock_skew -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -no_insertion_delay

# Drop the stand-ins
# Each branch's own root buffer then hangs on the trunk.
foreach net $branch_nets {
  set stand_in [[$net getFirstOutput] getInst]
  set upper [[$stand_in findITerm A] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  [$stand_in findITerm A] disconnect
  [$stand_in findITerm Y] disconnect
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $upper
  }
  odb::dbInst_destroy $stand_in
  odb::dbNet_destroy $net
}
foreach net $trunk_nets {
  set_dont_touch [get_nets [$net getName]]
}
