# Engineering change on the routed layout

source flow/common.tcl
source flow/routing.tcl

# Read both modes on the extracted wires
set ::clock_tree_built 1
load_stage final {func shift}
propagate_clocks
keep_port_buffers
read_spef $::build/final.spef

# Count what is left to mend
# Setup at the slow corner, hold at the fast one, and edges over the level's
# slew aim, which sits under the limit since sign-off's extraction reads
# long wires slower than the flow's.
if {![info exists eco_slew_aim]} {
  set eco_slew_aim 280
}
proc eco_misses {} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set slow_edges [llength [slow_edge_pins $::eco_slew_aim]]
  puts [format "eco: setup %.1f ps, hold %.1f ps, %d edges over %d ps" $setup $hold $slow_edges $::eco_slew_aim]
  expr {($setup < 0) + ($hold < 0) + ($slow_edges > 0)}
}

# Split held wires whose edges are slow
# Strengthening passes held drivers by, such as the strong buffers of the
# top's wires across a bank. Such a wire of one load gets a repeater
# halfway, or level with one end where halfway lies over a macro.
proc split_held_wires {aim} {
  set block [ord::get_db_block]
  set split 0
  foreach pin_name [slow_edge_pins $aim] {
    set load [$block findITerm $pin_name]
    if {$load eq "NULL"} {
      continue
    }
    set net [$load getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![[$driver getInst] isDoNotTouch] || [$net getITermCount] != 2} {
      continue
    }
    lassign [$driver getAvgXY] found x0 y0
    lassign [$load getAvgXY] found x1 y1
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
  puts "eco: $split held wires split"
}
set eco_repeater BUFx12f_ASAP7_75t_L

# Note each cell's master and place
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

if {[eco_misses] == 0} {
  puts "eco: nothing to mend"
  file copy -force $::build/final.spef $::build/eco.spef
} else {
  # Mend on the routed wires
  remove_fillers
  global_route -start_incremental
  split_held_wires $eco_slew_aim
  for {set round 0} {$round < 3} {incr round} {
    strengthen_slow_drivers $eco_slew_aim
  }
  repair_timing -setup -setup_margin 0
  unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
  bar_cells
  detailed_placement

  # Take up the wires of every net on a changed or moved cell
  set cleared 0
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
  eco_misses
}

report_stage eco
save_stage eco
