# Clock tree

source flow/common.tcl

load_stage place

# Clock wires on M5
# The platform's clock estimate is far above what M5 gives, and the tree is
# built on M4 to M6 here.
set_wire_rc -clock -layer M5

# Build the tree from LVT buffers
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable
repair_clock_nets

# Port budgets now count from the tree's mean arrival
# The SDC is read again with the tree built, so that at_mean_arrival names
# its reference register.
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup at the slow corner, then hold at both
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
save_stage cts
report_stage cts
report_clock_skew > $reports/cts_skew.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 1 > $reports/cts_hold.rpt
