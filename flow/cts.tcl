# Clock tree

source flow/common.tcl

load_stage place
keep_port_buffers

# Price clock wires on M5
# The platform's clock estimate is far above what M5 gives, and the tree is
# routed on M4 to M6 here.
set_wire_rc -clock -layer M5

# Build the tree from LVT buffers
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -max_skew $clock_skew
repair_clock_nets

# Balance the top's two clock trees
# The top's register clock enters on a port of its own, so its tree is
# delayed to end with the core clock's.
if {$::env(LEVEL) eq "dde_top"} {
  source flow/top_cts.tcl
}

# Clock the SRAMs early
# The write data into an SRAM needs 50 ps of hold, and its read data and
# inputs have over 250 ps of setup to spare. Each SRAM's clock gate is
# therefore moved up the tree by the level's lift, one buffer stage a step,
# which gives the SRAM its edge before the registers that feed it.
proc lift_clock_pin {iterm levels} {
  for {set level 0} {$level < $levels} {incr level} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $level
    }
    set upper [[[$driver getInst] findITerm A] getNet]
    $iterm disconnect
    $iterm connect $upper
  }
  return $levels
}
set lifted 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set gate [[[$inst findITerm clk] getNet] getFirstOutput]
  while {$gate ne "NULL" && ![string match ICG* [[[$gate getInst] getMaster] getName]]} {
    set gate [[[[$gate getInst] findITerm A] getNet] getFirstOutput]
  }
  if {$gate ne "NULL"} {
    incr lifted [lift_clock_pin [[$gate getInst] findITerm CLK] $sram_clock_lift]
  }
}
puts "cts: SRAM clock gates lifted by $lifted stages in all"

# Time the ports from the tree's mean arrival
# The constraints are read again with the tree built, so that at_mean_arrival
# names its reference register, and the shift mode joins in for its hold.
set ::clock_tree_built 1
read_constraints {func shift}
propagate_clocks
estimate_parasitics -placement

# Repair setup at the slow corner
repair_timing -setup -setup_margin $setup_margin

# Repair hold at both corners in both modes
# The platform's hold buffers are freed for this step alone. They drive
# weakly, so the slew of their nets is repaired after them.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
bar_cells
repair_electrical

# Legalize
detailed_placement
check_placement

estimate_parasitics -placement
save_stage cts
report_stage cts
report_clock_skew > $reports/cts_skew.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 1 > $reports/cts_hold.rpt
