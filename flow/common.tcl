# Flow setup shared by every stage

set level $::env(LEVEL)
set build build/$level
if {[info exists ::env(BUILD_DIR)]} {
  set build $::env(BUILD_DIR)
}
set reports $build/reports
file mkdir $reports
set platform $::env(FLOW_HOME)/platforms/asap7
set partitions {dde_bank dde_verify}

source flow/$level.tcl

# Read the library views by corner
# The SRAM has a typical view only, which serves every corner under the
# constraints' extra derate.
proc kit_libs {platform corner vt} {
  set dir $platform/lib/NLDM
  list \
    $dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib \
    $dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
    $dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
    $dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz \
    $dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
}

proc read_libraries {} {
  global platform level partitions
  define_corners slow fast
  foreach {corner tag} {slow SS fast FF} {
    foreach vt {L SL} {
      foreach lib [kit_libs $platform $tag $vt] {
        read_liberty -corner $corner $lib
      }
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
    if {$level eq "dde_top"} {
      foreach partition $partitions {
        read_liberty -corner $corner build/$partition/views/${partition}_$corner.lib
      }
    }
  }
}

proc read_layout_views {} {
  global platform level partitions
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  read_lef $platform/lef/fakeram_256x128.lef
  if {$level eq "dde_top"} {
    foreach partition $partitions {
      read_lef build/$partition/views/$partition.lef
    }
  }
}

# Set up timing on a loaded design
# With both modes, the scan shift constraints get scenes of their own at both
# corners, so that repair also sees the hold of the chains from scan_in, which
# the functional mode cuts.
proc read_constraints {{modes func}} {
  global platform level
  set ::timing_modes $modes
  if {$modes eq "func"} {
    read_sdc constraints/$level.sdc
  } else {
    read_sdc -mode func constraints/$level.sdc
    read_sdc -mode shift constraints/${level}_shift.sdc
    set scenes [lmap scene [sta::scenes] { $scene name }]
    foreach {corner tag} {slow SS fast FF} {
      if {"shift_$corner" in $scenes} {
        continue
      }
      set libs {}
      foreach vt {L SL} {
        lappend libs {*}[kit_libs $platform $tag $vt]
      }
      lappend libs $platform/lib/NLDM/fakeram_256x128.lib
      if {$level eq "dde_top"} {
        foreach partition $::partitions {
          lappend libs build/$partition/views/${partition}_$corner.lib
        }
      }
      define_scene shift_$corner -mode shift -liberty $libs
    }
    set_mode func
  }
  source $platform/setRC.tcl
}

# Propagate the clocks of every mode
proc propagate_clocks {} {
  if {$::timing_modes eq "func"} {
    set_propagated_clock [all_clocks]
    return
  }
  foreach mode $::timing_modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode func
}

# Take scan_en's hold off for electrical repairs and checks
# Both modes hold scan_en by case analysis, and a held net gets no slew
# from its driver, so repair built the tree for its wires alone. Sign-off
# judges every slew with the port switching and read 329 ps at a
# scan-enable pin that the flow read under 110 ps with the hold on.
# Repairs of slew, load and fanout and the slow-edge counts run with the
# hold off, and timing repairs run with it on.
proc set_scan_enable_hold {hold} {
  set values {func 0 shift 1}
  if {$::timing_modes eq "func"} {
    set modes func
  } else {
    set modes $::timing_modes
  }
  foreach mode $modes {
    if {$::timing_modes ne "func"} {
      set_mode $mode
    }
    if {$hold} {
      set_case_analysis [dict get $values $mode] [get_ports scan_en]
    } else {
      unset_case_analysis [get_ports scan_en]
    }
  }
  if {$::timing_modes ne "func"} {
    set_mode func
  }
}

proc repair_electrical {} {
  set_scan_enable_hold 0
  repair_design
  set_scan_enable_hold 1
}

# Keep the port buffers
# Repair takes out buffers on paths that it does not time, such as the scan
# inputs in the functional mode, and every switching port must keep one. The
# port's own net is held, so the buffer can still be resized but never taken
# out or bypassed.
proc keep_port_buffers {} {
  set kept 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set buffered 0
    foreach iterm [$net getITerms] {
      if {[string match BUFx* [[[$iterm getInst] getMaster] getName]]} {
        set buffered 1
      }
    }
    if {$buffered} {
      set_dont_touch [get_nets [$net getName]]
      incr kept
    }
  }
  puts "ports: $kept port buffers kept"
}

# Tell whether a point lies on a row and clear of every macro
# The outlines are read once, at the first call.
proc free_site {x y} {
  if {![info exists ::macro_boxes]} {
    set ::macro_boxes {}
    set ::row_boxes {}
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    foreach row [$block getRows] {
      set box [$row getBBox]
      lappend ::row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach box $::macro_boxes {
    lassign $box left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      return 0
    }
  }
  foreach box $::row_boxes {
    lassign $box left bottom right top
    if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
      return 1
    }
  }
  return 0
}

# Bar cells from repair
# Flops and clock gates stay LVT, and the small and scan-less cells stay out
# as in synthesis.
proc bar_cells {} {
  set_dont_use [get_lib_cells {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* ICG*DC_*}]
  set_dont_use [get_lib_cells {DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL}]
}

proc load_stage {stage {modes func}} {
  read_libraries
  read_db $::build/$stage.odb
  read_constraints $modes
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  bar_cells
  apply_tool_settings
}

# Apply the router's own settings
# The tool include names a file of settings that only this router takes.
proc apply_tool_settings {} {
  if {[info exists ::env(PNR_SETTINGS)] && $::env(PNR_SETTINGS) ne ""} {
    source $::env(PNR_SETTINGS)
  }
}

proc save_stage {stage} {
  write_db $::build/$stage.odb
  write_def $::build/$stage.def
  write_verilog $::build/$stage.v
}

# Time on extracted wires
# The extraction goes through a SPEF file, which every corner reads.
proc read_extracted {stage} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::build/$stage.spef
  read_parasitics $::build/$stage.spef
}

# Read a SPEF, and the constraints again where the level asks
# at_mean_arrival picks the register that the port budgets count from when
# the constraints are read, and every stage reads them before any wire is
# extracted. At the top that pick was clocked 16 ps before the register
# that sign-off picks on its extracted tree, so a level that sets
# extracted_budgets reads its constraints again on the extracted wires.
# The SPEF is then read once more, since a port load that the constraints
# set is timed wrongly until it is.
proc read_parasitics {spef} {
  read_spef $spef
  if {[info exists ::extracted_budgets] && $::extracted_budgets
      && [info exists ::clock_tree_built] && $::clock_tree_built} {
    read_constraints $::timing_modes
    propagate_clocks
    read_spef $spef
  }
}

# Count cells by threshold
proc count_cells {} {
  set counts [dict create LVT 0 SLVT 0 macro 0 physical 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      dict incr counts macro
    } elseif {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
      dict incr counts physical
    } elseif {[string match *_ASAP7_75t_SL $name]} {
      dict incr counts SLVT
    } else {
      dict incr counts LVT
    }
  }
  return $counts
}

proc report_stage {stage} {
  global reports
  set slow_paths $reports/${stage}_setup.rpt
  report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $slow_paths
  report_checks -path_delay max -corner slow -group_path_count 200 -format end -digits 1 > $reports/${stage}_setup_ends.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt

  set counts [count_cells]
  set logic [expr {[dict get $counts LVT] + [dict get $counts SLVT]}]
  set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set summary [open $reports/${stage}_summary.txt w]
  puts $summary "stage $stage"
  puts $summary [format "cells %d (LVT %d, SLVT %d), macros %d, taps and fill %d" \
    $logic [dict get $counts LVT] [dict get $counts SLVT] [dict get $counts macro] [dict get $counts physical]]
  puts $summary [format "slvt_share %.1f%%" [expr {100.0 * [dict get $counts SLVT] / $logic}]]
  puts $summary [format "setup_wns_ps %.1f" $wns]
  puts $summary [format "setup_tns_ps %.1f" $tns]
  puts $summary [format "hold_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
  foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
      set path [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0]
      puts $summary [format "%s_wns_%s_ps %.1f" $check $corner [get_property $path slack]]
    }
  }
  puts $summary [format "utilization %.1f%%" [core_utilization]]
  close $summary
  puts "[string repeat = 8] $stage summary"
  puts [read_file $reports/${stage}_summary.txt]
}

# Measure utilization as sign-off does, with taps and macros but no fill
proc core_utilization {} {
  set block [ord::get_db_block]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$block getCoreArea]
  expr {100.0 * $area / (double([$core dx]) * [$core dy])}
}

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}
