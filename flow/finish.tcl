# Fill and final views

source flow/common.tcl
source flow/routing.tcl

set ::clock_tree_built 1
load_stage route {func shift}
propagate_clocks

# Fill the rows
fill_rows
if {[info exists fill_decaps] && $fill_decaps} {
  route_in_detail $reports/final_drc.rpt
}
check_placement

save_stage final

# Report on extracted wires
read_extracted final
report_stage final
report_checks -path_delay min -corner fast -group_path_count 20 -digits 1 > $reports/final_hold.rpt
report_checks -path_delay min -corner slow -group_path_count 20 -digits 1 > $reports/final_hold_slow.rpt
report_clock_skew > $reports/final_skew.rpt
