# Top clock distribution

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster $clock_trunk_cell]

proc to_um {value} {
  expr {double($value) / $::dbu}
}

proc to_dbu {value} {
  expr {round($value * $::dbu)}
}

proc centre_of {box} {
  list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_point {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "clock: no port $name"
  }
  centre_of [$bterm getBBox]
}

# Find the ports, the partitions and C
lassign [port_point clk] port_x port_y
lassign [port_point axil_clk] axil_port_x axil_port_y
set clock_pins [dict create]
set corner_x ""
set corner_y ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  dict set clock_pins $name [centre_of [[$inst findITerm clk] getBBox]]
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] eq "dde_verify"} {
    set verify_box [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { to_um $value }]
  } elseif {[$inst getOrient] eq "R180"} {
    set corner_x [$box xMin]
  } elseif {$corner_y eq "" || [$box yMin] < $corner_y} {
    set corner_y [$box yMin]
  }
}
foreach name {u_bank0 u_bank1 u_bank2 u_bank3 u_verify} {
  if {![dict exists $clock_pins $name]} {
    error "clock: no partition $name"
  }
}
set corner_x [to_um $corner_x]
set corner_y [to_um $corner_y]
lassign $verify_box verify_left verify_bottom verify_right verify_top
puts [format "clock: port (%.2f, %.2f), C (%.2f, %.2f), verify x %.2f to %.2f, y %.2f to %.2f" \
  $port_x $port_y $corner_x $corner_y $verify_left $verify_right $verify_bottom $verify_top]

# Sort the loads of clk into groups
# Each load goes to the nearest group centre, and each centre moves to the
# mean of its loads, three times over. The seeds lie in the four places that
# the floorplan gives the top's registers.
set csr_points {}
foreach bterm [$block getBTerms] {
  if {[string match csr_* [$bterm getName]]} {
    lappend csr_points [centre_of [$bterm getBBox]]
  }
}
set csr_y [expr {[tcl::mathop::+ {*}[lmap point $csr_points { lindex $point 1 }]] / [llength $csr_points]}]
set centres [dict create \
  north [list [expr {$corner_x - 45}] [expr {$corner_y - 50}]] \
  strip [list [expr {$corner_x + 50}] [expr {$corner_y - 35}]] \
  south [list [expr {($verify_left + $verify_right) / 2}] [expr {$verify_bottom - 50}]] \
  csr [list 30.0 $csr_y]]

set core_net [[$block findBTerm clk] getNet]
set loads {}
foreach iterm [$core_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  lappend loads [list $iterm {*}[centre_of [[$iterm getInst] getBBox]]]
}
for {set round 0} {$round < 3} {incr round} {
  set groups [dict create]
  foreach load $loads {
    lassign $load iterm x y
    set best ""
    dict for {group centre} $centres {
      set gap [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
      if {$best eq "" || $gap < $best_gap} {
        set best $group
        set best_gap $gap
      }
    }
    dict lappend groups $best $load
  }
  dict for {group members} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach load $members {
      set sum_x [expr {$sum_x + [lindex $load 1]}]
      set sum_y [expr {$sum_y + [lindex $load 2]}]
    }
    dict set centres $group [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  }
}
dict for {group members} $groups {
  puts [format "clock: group %s, %d loads, centre (%.1f, %.1f)" $group [llength $members] {*}[dict get $centres $group]]
}

# Place the designed buffers
# Every place follows from the objects found above. The junction stands
# west of verify at the ports' height, and each branch ends beside the
# clock pin it drives or in a channel. The east branch is repeated over
# verify's north edge, since a single run into the strip took a detour of
# 400 um with a 258 ps edge. Wires through the strip's mouth are slow, so
# the strip's tap and bank3's driver stand just inside it, each at the end
# of a branch of its own. Bank3's driver feeds a second buffer in the strip
# over bank3's pin, which stands 140 um east of the mouth since release 2.0
# moved the banks' clock pins. A group's tap stands at the end of its branch,
# and the tree builder takes its net to the registers.
set junction_x [expr {$verify_left - $junction_gap}]
lassign [dict get $clock_pins u_bank0] bank0_x bank0_y
lassign [dict get $clock_pins u_bank1] bank1_x bank1_y
lassign [dict get $clock_pins u_bank2] bank2_x bank2_y
lassign [dict get $clock_pins u_bank3] bank3_x bank3_y
lassign [dict get $centres csr] csr_x csr_y
set places [dict create \
  port [list [expr {$port_x + 3}] $port_y] \
  west_south [list $junction_x [expr {$port_y + 3}]] \
  west [list $junction_x [expr {$port_y + 11}]] \
  west_east [list $junction_x [expr {$port_y + 25}]] \
  west_bank3 [list $junction_x [expr {$port_y + 19}]] \
  west_north [list $junction_x [expr {$port_y + 27}]] \
  north [list $bank0_x [expr {$bank0_y - 4}]] \
  tap_north [list [expr {$bank0_x + 3}] [expr {$bank0_y - 10}]] \
  north_channel [list $bank1_x [expr {$bank1_y - 6}]] \
  east_verify [list [expr {($verify_left + $verify_right) / 2}] [expr {$verify_top + 4}]] \
  east [list [expr {$corner_x + 4}] [expr {$bank3_y + 8}]] \
  east_channel [list $bank3_x [expr {$bank3_y + 6}]] \
  tap_strip [list [expr {$corner_x + $strip_tap_inset}] [lindex [dict get $centres strip] 1]] \
  south [list [expr {$verify_right - 30}] [expr {$verify_bottom - 15}]] \
  tap_south [list [expr {$verify_right - 34}] [expr {$verify_bottom - 11}]] \
  south_channel [list $bank2_x [expr {$bank2_y + 6}]] \
  tap_csr [dict get $centres csr]]

# Twin of the csr path for axil_clk, one row below each of clk's buffers
set row_height 0.27
foreach name {port west tap_csr} {
  lassign [dict get $places $name] x y
  dict set places axil_$name [list $x [expr {$y - $row_height}]]
}

set designed {}
proc clock_buffer {name} {
  lassign [dict get $::places $name] x y
  set inst [odb::dbInst_create $::block $::trunk_master clock_$name]
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus PLACED
  lappend ::designed $inst
  return $inst
}

# Wire the buffers
# A net is named after its driver. Partition clock pins and group loads
# move off clk onto the net that the plan gives them.
proc clock_net {driver loads} {
  set net [odb::dbNet_create $::block clock_net_$driver]
  $net setSigType CLOCK
  [[$::block findInst clock_$driver] findITerm Y] connect $net
  foreach load $loads {
    if {[dict exists $::clock_pins $load]} {
      set iterm [[$::block findInst $load] findITerm clk]
    } else {
      set iterm [[$::block findInst clock_$load] findITerm A]
    }
    $iterm disconnect
    $iterm connect $net
  }
  return $net
}

foreach name [dict keys $places] {
  clock_buffer $name
}
[[$block findInst clock_port] findITerm A] connect $core_net
set axil_net [[$block findBTerm axil_clk] getNet]
set axil_loads [lmap iterm [$axil_net getITerms] { set iterm }]
[[$block findInst clock_axil_port] findITerm A] connect $axil_net

set trunk_nets {}
foreach {driver loads} {
  port {west_south west west_bank3 west_east west_north}
  west_north {north tap_north}
  west_east {east_verify}
  west_bank3 {east}
  east_verify {tap_strip}
  east {east_channel}
  east_channel {u_bank3}
  west_south {south tap_south}
  west {u_verify tap_csr}
  north {u_bank0 north_channel}
  north_channel {u_bank1}
  south {south_channel}
  south_channel {u_bank2}
  axil_port {axil_west}
  axil_west {axil_tap_csr}
} {
  lappend trunk_nets [clock_net $driver $loads]
}

# Hang each group on its tap
set tap_nets {}
dict for {group members} $groups {
  set net [odb::dbNet_create $block clock_net_tap_$group]
  $net setSigType CLOCK
  [[$block findInst clock_tap_$group] findITerm Y] connect $net
  foreach load $members {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $net
  }
  lappend tap_nets $net
}
set net [odb::dbNet_create $block clock_net_axil_tap_csr]
$net setSigType CLOCK
[[$block findInst clock_axil_tap_csr] findITerm Y] connect $net
foreach iterm $axil_loads {
  if {[$iterm getInst] eq [$block findInst clock_axil_port]} {
    continue
  }
  $iterm disconnect
  $iterm connect $net
}
lappend tap_nets $net
global_connect

# Let the buffers that stand in a fence join its group
# The legalizer keeps every cell outside a fence that is not in its group.
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region eq "NULL"} {
    continue
  }
  foreach box [$region getBoundaries] {
    foreach inst $designed {
      lassign [$inst getLocation] x y
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $group addInst $inst
        puts "clock: [$inst getName] joins [$group getName]"
      }
    }
  }
}

# Legalize and fix the designed buffers
detailed_placement
foreach inst $designed {
  $inst setPlacementStatus FIRM
  set point [$inst getLocation]
  puts [format "clock: %-24s at (%.2f, %.2f)" [$inst getName] [to_um [lindex $point 0]] [to_um [lindex $point 1]]]
}

# Route the trunk at twice the width and spacing
create_ndr -name clock_trunk \
  -spacing [join [lmap layer $clock_rule_layers { format "%s:%s" $layer [expr {2 * [[[ord::get_db_tech] findLayer $layer] getSpacing] / double($dbu)}] }]] \
  -width [join [lmap layer $clock_rule_layers { format "%s:%s" $layer [expr {2 * [[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu)}] }]]
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
foreach net $tap_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# Drive the widest gates' registers through one buffer
# A gate's registers follow their data. An ICGx4 alone left edges of 195 ps
# at SS where they spread over 100 um, and the tree builder put three levels
# under such a gate. One buffer at the registers' centre serves, and the
# tree builder balances the rest of the tree against it.
set gated_buffers 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set box [$net getTermBBox]
  if {[to_um [expr {[$box dx] + [$box dy]}]] <= $gated_tree_span} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  insert_buffer -buffer_cell $clock_trunk_cell -net [$net getName] \
    -location [list [to_um [expr {$sum_x / $count}]] [to_um [expr {$sum_y / $count}]]] \
    -buffer_name clock_gate_buffer -net_name clock_gated
  incr gated_buffers
}
detailed_placement
puts "clock: $gated_buffers gates spread over $gated_tree_span um drive their registers through a buffer"

# Build the leaf trees under the taps
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [lmap net $tap_nets { $net getName }] \
  -root_buf $clock_trunk_cell \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -max_skew $clock_skew -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter

# Pull the leaf buffers of fenced registers into their fence
# The tree builder legalizes its buffers outside every fence, which put the
# strip's leaf buffers up to 50 um from their registers.
set pulled 0
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region eq "NULL"} {
    continue
  }
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]] || [$inst getGroup] ne "NULL"} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {!$count} {
      continue
    }
    set x [expr {round($sum_x / $count)}]
    set y [expr {round($sum_y / $count)}]
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $group addInst $inst
        $inst setLocation $x $y
        incr pulled
        break
      }
    }
  }
}
detailed_placement
puts "clock: $pulled leaf buffers pulled into their fences"

# Time the built trees
set ::clock_tree_built 1
read_constraints
propagate_clocks
estimate_parasitics -placement

# Delay the early taps to the latest on global routes
# Placement prices every clock wire alike, while the trunk's long runs take
# whatever layers the router finds, so the taps are compared on routes. The
# route stage balances them again on the extracted wires.
source flow/top_balance.tcl
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion
estimate_parasitics -global_routing
balance_taps "global routes"
delay_early_leaves "global routes"

# Keep repair off the designed nets
foreach net $trunk_nets {
  set_dont_touch [get_nets [$net getName]]
}

# Report the partition pins
foreach name [lsort [dict keys $clock_pins]] {
  puts [format "clock: %s/clk at %.1f ps at SS" $name [slow_arrival $name/clk]]
}
