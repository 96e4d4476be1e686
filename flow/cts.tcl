# Clock tree

source flow/common.tcl

load_stage place
keep_port_buffers

# Price clock wires on M5
# The platform's clock estimate is far above what M5 gives, and the tree is
# routed on M4 to M6 here.
set_wire_rc -clock -layer M5

# Take the spare flops off the clock
# A designed distribution sorts the clock's loads into groups, and a spare
# flop far from the registers would pull a group's centre. In the bank the
# flops join the register net of their nearest branch, and the tree builder
# makes their leaves with the rest. At the top, where groups stand up to
# 260 um from any register, they hang on a free-running leaf once the tree
# stands. The stock tree takes them as they are.
set spare_clock_pins {}
if {$::env(LEVEL) eq "dde_top" || ([info exists clock_design] && $clock_design eq "branches")} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_g*_flop* [$inst getName]]} {
      set iterm [$inst findITerm CLK]
      $iterm disconnect
      lappend spare_clock_pins $iterm
    }
  }
}

# Join each spare flop to the group net of its nearest clock load
proc join_spare_flops {nets} {
  set loads {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads [list $net {*}[[$iterm getInst] getLocation]]
      }
    }
  }
  set longest 0
  foreach iterm $::spare_clock_pins {
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    foreach load $loads {
      lassign $load net load_x load_y
      set gap [expr {abs($x - $load_x) + abs($y - $load_y)}]
      if {$best eq "" || $gap < $best_gap} {
        set best $net
        set best_gap $gap
      }
    }
    $iterm connect $best
    set longest [expr {max($longest, $best_gap)}]
  }
  puts [format "clock: %d spare flops join the group nets of their nearest loads, up to %.1f um away" \
    [llength $::spare_clock_pins] [expr {$longest / 1000.0}]]
}

# Build the tree
# The top and the bank build their distributions from the floorplan, and the
# tree builder makes only their leaves.
if {$::env(LEVEL) eq "dde_top"} {
  source flow/top_clock.tcl
} elseif {[info exists clock_design] && $clock_design eq "branches"} {
  source flow/bank_clock.tcl
  repair_clock_nets
} else {
  clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
    -max_skew $clock_skew
  repair_clock_nets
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

# Hang each spare flop on the leaf of its nearest free-running register
# A leaf counts when no clock gate stands between it and the port, so that a
# spare flop put to use sees the ungated clock, and its stub is as short as
# the nearest such register allows.
proc gated_leaf {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      return 1
    }
    if {![string match BUF* [$master getName]] && ![string match INV* [$master getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
}
set leaf_gated [dict create]
set free_registers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_g* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set name [$net getName]
  if {![dict exists $leaf_gated $name]} {
    dict set leaf_gated $name [gated_leaf $net]
  }
  if {![dict get $leaf_gated $name]} {
    lappend free_registers [list $net {*}[$inst getLocation]]
  }
}
set longest 0
set hung 0
foreach iterm $spare_clock_pins {
  if {[$iterm getNet] ne "NULL"} {
    continue
  }
  incr hung
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  foreach register $free_registers {
    lassign $register net register_x register_y
    set gap [expr {abs($x - $register_x) + abs($y - $register_y)}]
    if {$best eq "" || $gap < $best_gap} {
      set best $net
      set best_gap $gap
    }
  }
  $iterm connect $best
  set longest [expr {max($longest, $best_gap)}]
}
puts [format "cts: %d spare flops on free-running leaves, stubs up to %.1f um" \
  $hung [expr {$longest / 1000.0}]]

# Check that every spare flop has its clock
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_g*_flop* [$inst getName]] && [[$inst findITerm CLK] getNet] eq "NULL"} {
    error "cts: spare flop [$inst getName] has no clock"
  }
}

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
