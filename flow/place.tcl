# Placement

source flow/common.tcl
source flow/scan.tcl

load_stage floorplan

# Buffer the ports
buffer_ports
buffer_scan_enable

# Place for timing
global_placement -timing_driven -density $place_density

# Hand the top's scan outputs back to verify
# The top's chains run on from verify, which only the unbuffered port shows.
if {$::env(LEVEL) eq "dde_top"} {
  source flow/top_scan.tcl
}

# Stitch the chains on the first placement
stitch_scan_chains $scan_chains $scan_sync_pattern

# Read the top's constraints again on the stitched chains
# The top's lock-up latches exist only now, and its functional constraints
# cut their paths, which repair would otherwise chase.
if {$::env(LEVEL) eq "dde_top"} {
  read_constraints
  apply_tool_settings
}

# Keep the port buffers from here on
keep_port_buffers

# Drive the top's wires across the banks
# Legal places come first, since a cell that global placement left over a
# bank would split a crossing into parts that each look short.
if {$::env(LEVEL) eq "dde_top"} {
  detailed_placement
  source flow/top_links.tcl
}

# Repair slew, load and fanout, scan_en's tree among them
estimate_parasitics -placement
repair_electrical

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
