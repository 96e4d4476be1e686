# Top timing at a stage

source flow/common.tcl

# Load the stage with the constraints read after stitching
# Port budgets count from the tree's mean arrival once the tree is built.
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
if {$stage ni {floorplan place}} {
  set ::clock_tree_built 1
}
load_stage $stage
if {$stage ni {floorplan place}} {
  set_propagated_clock [all_clocks]
}
# Take the routed wires from extraction
# Timing keeps the estimates until the extracted values come back as SPEF.
if {$stage in {route final}} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $reports/${stage}_top.spef
  read_spef $reports/${stage}_top.spef
} else {
  estimate_parasitics -placement
}

# Report setup at the slow corner and hold at the fast one
set summary $reports/${stage}_top_timing.txt
set channel [open $summary w]
puts $channel [format "setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $channel [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $channel [format "hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $channel
report_checks -path_delay max -corner slow -group_path_count 5 -format end > $reports/${stage}_top_setup_ends.rpt
report_checks -path_delay max -corner slow -group_path_count 3 -fields {capacitance fanout} -digits 1 \
  > $reports/${stage}_top_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1 > $reports/${stage}_top_hold.rpt
puts [read_file $summary]
