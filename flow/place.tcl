# Placement

source flow/common.tcl
source flow/scan.tcl

load_stage floorplan

# Buffer the ports
buffer_ports
buffer_scan_enable

# Place for timing
global_placement -timing_driven -density $place_density

# Stitch the chains on the first placement
stitch_scan_chains $scan_chains $scan_sync_pattern

# Repair slew, load and fanout, scan_en's tree among them
estimate_parasitics -placement
repair_design

# Repair setup where placement left a miss
if {[sta::worst_slack_cmd max] < 0} {
  repair_timing -setup
}

# Legalize and refine
detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
save_stage place
report_stage place
