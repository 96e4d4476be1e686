# Engineering change on the routed layout

source flow/common.tcl
source flow/routing.tcl

# Read both modes on the extracted wires
set ::clock_tree_built 1
load_stage final {func shift}
propagate_clocks
keep_port_buffers
read_parasitics $::build/final.spef

# Count what is left to mend
# Setup at the slow corner, hold at the fast one, and edges over the level's
# slew aim, which sits under the limit since sign-off's extraction reads
# long wires slower than the flow's.
if {![info exists eco_slew_aim]} {
  set eco_slew_aim 280
}

# Clock pins over the clock slew aim
# Sign-off limits clock-pin slew to 60 ps at the typical corner. Its
# extraction read 64 ps where the flow read 69 ps at SS, so the aim at SS
# sits under 60 ps.
if {![info exists eco_clock_slew_aim]} {
  set eco_clock_slew_aim 56
}
proc slow_clock_pins {aim} {
  set_max_transition -clock_path $aim [all_clocks]
  set report [file join $::reports clock_slew_aim.rpt]
  report_check_types -max_slew -violators > $report
  set_max_transition -clock_path 320 [all_clocks]
  set pins {}
  foreach line [split [read_file $report] "\n"] {
    if {[regexp {^(\S+)/(CLK)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> inst_name pin]} {
      lappend pins $inst_name/$pin
    }
  }
  lsort -unique $pins
}

# Setup aim
if {![info exists eco_setup_aim]} {
  set eco_setup_aim 0
}

# Hold margin
# Hold under this many ps counts as a miss, to leave room for sign-off's
# extraction.
if {![info exists eco_hold_aim]} {
  set eco_hold_aim 5
}
proc eco_misses {} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set slow_edges [llength [slow_edge_pins $::eco_slew_aim]]
  set slow_clocks [llength [slow_clock_pins $::eco_clock_slew_aim]]
  puts [format "eco: setup %.1f ps, hold %.1f ps, %d edges over %d ps, %d clock pins over %d ps" \
    $setup $hold $slow_edges $::eco_slew_aim $slow_clocks $::eco_clock_slew_aim]
  expr {($setup < $::eco_setup_aim) + ($hold < $::eco_hold_aim) + ($slow_edges > 0) + ($slow_clocks > 0)}
}

# Split a net's far sinks onto a copy of its buffer
# The far half of the sinks, along the net's longer side, goes to a copy
# placed amid them and fed from the same net. The new net's name differs
# from the buffer's, since an extraction that
# names both alike leaves the net without parasitics in sign-off.
proc split_sinks {net prefix} {
  set block [ord::get_db_block]
  set driver [$net getFirstOutput]
  set buffer [$driver getInst]
  set input [[$buffer findITerm A] getNet]
  if {$input eq "NULL" || [$input isDoNotTouch] || [$net isDoNotTouch]} {
    return 0
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $x $y $iterm]
    }
  }
  if {[llength $sinks] < 2} {
    return 0
  }
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  lassign [$driver getAvgXY] found driver_x driver_y
  set driver_at [expr {$axis == 0 ? $driver_x : $driver_y}]
  set sorted [lsort -real -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  set far [lrange $sorted $half end]
  if {abs([lindex $sorted end $axis] - $driver_at) < abs([lindex $sorted 0 $axis] - $driver_at)} {
    set far [lrange $sorted 0 [expr {$half - 1}]]
  }
  dict incr ::splits $prefix
  set number [dict get $::splits $prefix]
  set copy [odb::dbInst_create $block [$buffer getMaster] ${prefix}_$number]
  set copy_net [odb::dbNet_create $block ${prefix}_net_$number]
  $copy_net setSigType [expr {$prefix eq "eco_clock_split" ? "CLOCK" : [$net getSigType]}]
  [$copy findITerm A] connect $input
  [$copy findITerm Y] connect $copy_net
  set sum_x 0
  set sum_y 0
  foreach sink $far {
    [lindex $sink 2] disconnect
    [lindex $sink 2] connect $copy_net
    set sum_x [expr {$sum_x + [lindex $sink 0]}]
    set sum_y [expr {$sum_y + [lindex $sink 1]}]
  }
  $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $copy setPlacementStatus PLACED
  lappend ::touched_nets $net

  # Drive the feeding net as strongly as the split net
  # The copy's input doubles the feeding net's buffer load. A BUFx2 that
  # fed a split scan-enable branch read 332 ps in sign-off, while the flow's
  # extraction of the rerouted net read 146 ps.
  set feeder [$input getFirstOutput]
  if {$prefix ne "eco_clock_split" && $feeder ne "NULL" && ![[$feeder getInst] isDoNotTouch]
      && [string match BUF* [[[$feeder getInst] getMaster] getName]]} {
    replace_cell [[$feeder getInst] getName] [[$buffer getMaster] getName]
  }
  return 1
}
set splits [dict create]

# Split the clock leaves that reach pins over the aim
if {![info exists eco_buffer_slow_gates]} {
  set eco_buffer_slow_gates 0
}
set eco_gate_buffer BUFx16f_ASAP7_75t_L
proc split_slow_clock_leaves {aim} {
  set block [ord::get_db_block]
  set block_dbu [expr {double([$block getDbUnitsPerMicron])}]
  set leaves {}
  set gated {}
  foreach pin_name [slow_clock_pins $aim] {
    set sink [$block findITerm $pin_name]
    if {$sink eq "NULL"} {
      continue
    }
    set net [$sink getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $net in $leaves || $net in $gated} {
      continue
    }
    set master [[$driver getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      lappend leaves $net
    } elseif {$::eco_buffer_slow_gates && [string match ICG* [$master getName]]} {
      lappend gated $net
    }
  }
  set split 0
  foreach net $leaves {
    incr split [split_sinks $net eco_clock_split]
  }

  # Drive a slow gate's registers through a buffer at their centre
  # A gate has no copy that the equivalence proof takes, so its net gets
  # a buffer instead, where the level asks for it.
  foreach net $gated {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    set buffer [insert_buffer -buffer_cell $::eco_gate_buffer -net [$net getName] \
      -location [list [expr {$sum_x / $count / $block_dbu}] [expr {$sum_y / $count / $block_dbu}]] \
      -buffer_name eco_gate_buffer -net_name eco_gated]
    lappend ::touched_nets $net
    incr split
  }
  puts "eco: $split clock leaves split"
}

# Split the slow nets of many loads where the level asks for it
# A buffer that drives eight or more sinks with edges over the aim, such as
# a branch of the scan enable tree, gets a copy for half its sinks. A
# branch of 360 um and 65 loads was at 517 ps from the largest buffer.
proc split_slow_fanouts {aim} {
  set block [ord::get_db_block]
  set nets {}
  foreach pin_name [slow_edge_pins $aim] {
    set sink [$block findITerm $pin_name]
    if {$sink eq "NULL"} {
      continue
    }
    set net [$sink getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] isDoNotTouch] || [$net getITermCount] < 9} {
      continue
    }
    if {[string match BUF* [[[$driver getInst] getMaster] getName]] && $net ni $nets} {
      lappend nets $net
    }
  }
  set split 0
  foreach net $nets {
    incr split [split_sinks $net eco_fanout_split]
  }
  puts "eco: $split nets of many loads split"
}

# Split held wires whose edges are slow
# Strengthening passes held drivers by, such as the strong buffers of the
# top's wires across a bank, and hold buffers, whose family has no larger
# cell. Such a wire of one load gets a repeater halfway, or level with one
# end where halfway lies over a macro. Hold buffers are mended only where
# the level asks for it, by moving them beside their load, so that their
# own driver, which can be strengthened, takes the wire. A hold buffer left
# with half of a 140 um wire still gave 350 ps edges, and the crowded rows
# at the inside corner left no room for a repeater beside it.
if {![info exists eco_split_hold_buffers]} {
  set eco_split_hold_buffers 0
}
proc split_held_wires {aim} {
  set block [ord::get_db_block]
  set split 0
  set moved 0
  foreach pin_name [slow_edge_pins $aim] {
    set load [$block findITerm $pin_name]
    if {$load eq "NULL" || [$load isOutputSignal]} {
      continue
    }
    set net [$load getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [$net getITermCount] != 2} {
      continue
    }
    set held [[$driver getInst] isDoNotTouch]
    set weak [expr {$::eco_split_hold_buffers && [string match HB* [[[$driver getInst] getMaster] getName]]}]
    if {!$held && !$weak} {
      continue
    }
    lassign [$driver getAvgXY] found x0 y0
    lassign [$load getAvgXY] found x1 y1
    if {$weak && !$held} {
      set buffer [$driver getInst]
      $buffer setLocation [expr {int($x1)}] [expr {int($y1)}]
      $buffer setPlacementStatus PLACED
      incr moved
      continue
    }
    set middle_x [expr {($x0 + $x1) / 2}]
    set middle_y [expr {($y0 + $y1) / 2}]
    set place {}
    foreach point [list [list $middle_x $middle_y] [list $x0 $middle_y] [list $x1 $middle_y] \
                       [list $middle_x $y0] [list $middle_x $y1]] {
      if {[free_site {*}$point]} {
        set place $point
        break
      }
    }
    if {![llength $place]} {
      continue
    }
    unset_dont_touch [get_nets [$net getName]]
    set repeater [insert_buffer -buffer_cell $::eco_repeater \
      -load_pins [get_pins [string map {[ \\[ ] \\]} $pin_name]] \
      -buffer_name eco_repeater -net_name eco_repeater]
    set repeater [$block findInst [get_full_name $repeater]]
    $repeater setLocation {*}$place
    $repeater setPlacementStatus PLACED
    incr split
  }
  puts "eco: $split held wires split, $moved hold buffers moved to their loads"
}
set eco_repeater BUFx12f_ASAP7_75t_L

# Trade hold buffers on setup misses for plain buffers
# Hold repair can stack its buffers on the tail that a hold path shares with
# a setup path, such as a reset and a port's enable into one register, and
# setup repair never shrinks them. Each hold buffer on the worst path to a
# setup miss becomes a BUFx2, and goes back where hold at the fast corner
# then drops under the margin.
proc relieve_hold_buffers {aim margin} {
  set relieved 0
  set kept 0
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100 -slack_max $aim -sort_by_slack] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set inst [get_property $pin instance]
      set name [get_full_name $inst]
      set master [get_property $inst ref_name]
      if {![string match HB*xp67_ASAP7_75t_L $master]} {
        continue
      }
      replace_cell $name BUFx2_ASAP7_75t_L
      if {[get_property $pin slack_min] < $margin} {
        replace_cell $name $master
        incr kept
      } else {
        incr relieved
      }
    }
  }
  puts "eco: $relieved hold buffers on setup misses made plain, $kept kept for hold"
}

# Take in the top's clock balance procedures
if {$::env(LEVEL) eq "dde_top"} {
  source flow/top_balance.tcl
}

# Mend one round on the routed wires
# Every cell's master and place is noted first, so that the wires of each
# changed or moved cell can be taken up and routed again.
proc mend {} {
  global eco_slew_aim eco_clock_slew_aim eco_setup_aim eco_split_fanouts hold_margin reports touched_nets
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set touched_nets {}

  remove_fillers
  global_route -start_incremental
  split_held_wires $eco_slew_aim
  split_slow_clock_leaves $eco_clock_slew_aim
  if {$::env(LEVEL) eq "dde_top"} {
    delay_early_leaves "ECO round"
  }
  if {[info exists eco_split_fanouts] && $eco_split_fanouts} {
    split_slow_fanouts $eco_slew_aim
  }
  for {set round 0} {$round < 3} {incr round} {
    strengthen_slow_drivers $eco_slew_aim
  }
  relieve_hold_buffers $eco_setup_aim $hold_margin
  repair_timing -setup -setup_margin $eco_setup_aim
  unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
  bar_cells
  detailed_placement

  # Take up the wires of every net on a changed or moved cell
  # A split net keeps its driver, so it is named here.
  set cleared 0
  foreach net $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
      }
    }
  }
  puts "eco: wires of $cleared nets taken up"

  # Fill the rows again and route the mended nets
  global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
  fill_rows
  route_in_detail $reports/eco_drc.rpt
  check_placement
  read_extracted eco
}

# Mend in up to three rounds, or as many as the level asks for
# A split clock leaf is timed on estimated wires until it is routed, so the
# second round repairs hold on what the first one routed.
if {![info exists eco_rounds]} {
  set eco_rounds 3
}
set rounds 0
while {[eco_misses] > 0 && $rounds < $eco_rounds} {
  incr rounds
  puts "eco: round $rounds"
  mend
}
if {$rounds == 0} {
  puts "eco: nothing to mend"
  file copy -force $::build/final.spef $::build/eco.spef
}

report_stage eco
save_stage eco
