# Synthesis of one level

set level [lindex $argv 0]
set out [lindex $argv 1]
set sources [lrange $argv 2 end]
set partitions {dde_bank dde_verify}

set threads 4
if {[info exists env(SYNTH_THREADS)]} {
  set threads $env(SYNTH_THREADS)
}
set_thread_count $threads
file mkdir $out/reports

# Slow-corner libraries
# LVT comes first, so that it sets the units and gives the flops and clock
# gates. SLVT follows for the late paths, and the SRAM view comes last.
set platform $env(FLOW_HOME)/platforms/asap7
proc kit_libs {platform vt} {
  set dir $platform/lib/NLDM
  list \
    $dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib \
    $dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
    $dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
    $dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz \
    $dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
}
read_liberty [kit_libs $platform L]
read_liberty [kit_libs $platform SL]
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# Hardened partitions at the top
# Their slow views stand in for them once they exist.
if {$level eq "dde_top"} {
  foreach partition $partitions {
    set view build/$partition/views/${partition}_slow.lib
    if {[file exists $view]} {
      read_liberty $view
    }
  }
}

# Wire estimate from the layout views
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef

# Cells kept out
# Small cells crowd the first metals, so they are left out as the platform
# does. Every flop must have a scan twin of the same function, which leaves
# DFFHQNx1 to x3 in LVT. Clock gates are LVT alone, as the tree will be.
set barred {
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
  DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHLx* DLLx* SDF*
  ICG*DC_*
  DFF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL
}
set_dont_use $barred

# Sources
if {$level eq "dde_top"} {
  foreach partition $partitions {
    read_rtl -blackbox $partition
  }
}
read_rtl -top $level $sources

# Registers as written
# The sign-off RTL check pairs registers by name, so none is merged, dropped
# or inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Clock gates on register enables
set_clock_gating

read_sdc -read_dir /opt/signoff constraints/$level.sdc

synthesize -stages $out/stages
write_hints $out/hints

# Netlist and equivalence reference
write_netlist $out/synth.v
write_reference -findings $out/reference.findings $out/reference.v

# Reports
report_results > $out/reports/synth_results.txt
report_estimate -path_count 4 > $out/reports/synth_estimate.txt
report_checks -path_count 20 > $out/reports/synth_paths.txt
report_cell_usage > $out/reports/synth_cells.txt
write_register_record $out/reports/synth_registers.tsv

# Count cells by threshold
set counts [dict create LVT 0 SLVT 0 macro 0 other 0]
foreach cell [get_cells *] {
  set ref [get_property $cell ref_name]
  if {[string match *_ASAP7_75t_SL $ref]} {
    dict incr counts SLVT
  } elseif {[string match *_ASAP7_75t_L $ref]} {
    dict incr counts LVT
  } elseif {[get_property $cell is_macro]} {
    dict incr counts macro
  } else {
    dict incr counts other
  }
}
set logic [expr {[dict get $counts LVT] + [dict get $counts SLVT] + [dict get $counts other]}]
set report [open $out/reports/synth_vt.txt w]
puts $report "level $level"
dict for {kind count} $counts {
  puts $report [format "%-6s %8d" $kind $count]
}
puts $report [format "slvt_share %.1f%%" [expr {100.0 * [dict get $counts SLVT] / $logic}]]
close $report
puts "synthesis of $level: $logic cells, [dict get $counts macro] macros, SLVT [dict get $counts SLVT]"
