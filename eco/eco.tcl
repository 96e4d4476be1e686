# Functional change on the released top

source flow/common.tcl
source flow/routing.tcl

set start_db $::env(ECO_START_DB)
set start_spef $::env(ECO_START_SPEF)
set block_dbu 1000.0

# Read the released layout
set ::clock_tree_built 1
read_libraries
read_db $start_db
read_constraints {func shift}
set_routing_layers -signal $::signal_layers -clock $::clock_layers
bar_cells
apply_tool_settings
propagate_clocks
read_parasitics $start_spef
set block [ord::get_db_block]
set db [ord::get_db]

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the start layout"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

# Walk back from a net through buffers to the gate that drives it
proc gate_behind {net} {
  while 1 {
    set driver [$net getFirstOutput]
    set master [[$driver getInst] getMaster]
    if {![regexp {^(HB|BUF)} [$master getName]]} {
      return [$driver getInst]
    }
    set net [pin_net [$driver getInst] A]
  }
}

# Registers and gates that the change joins
set enable [find_inst {u_csr.enable$_DFFE_PP_}]
set error_bit [find_inst {u_csr.error\[1\]$_DFF_P_}]
set write_data [find_inst {u_csr.write_data\[1\]$_DFFE_PP_}]
set read_data [find_inst {u_csr.csr_rdata\[1\]$_DFFE_PP_}]
set hit_registers {}
foreach bank {0 1 2 3} {
  lappend hit_registers [find_inst "u_router.corner_response\\\[[expr {39 * $bank + 38}]\\\]\$_DFFE_PP_"]
}

# Report the start's paths that the change reaches
proc sta_pin {inst pin} {
  get_pins "[$inst getName]/$pin"
}
proc report_hit_paths {tag} {
  foreach register $::hit_registers {
    foreach {corner delay} {slow max fast min} {
      set path [lindex [find_timing_paths -to [sta_pin $register D] -path_delay $delay -corner $corner] 0]
      puts [format "eco: %s %s/D %s slack %.1f ps from %s" $tag [$register getName] $corner \
        [get_property $path slack] [get_full_name [get_property $path startpoint]]]
    }
  }
  report_checks -through [get_pins u_verify/idx_rsp_hit] -path_delay max -corner slow -digits 1 \
    > $::reports/eco_budget_${tag}_slow.rpt
  report_checks -through [get_pins u_verify/idx_rsp_hit] -path_delay min -corner fast -digits 1 \
    > $::reports/eco_budget_${tag}_fast.rpt
}
report_hit_paths start

# Note every start cell and net
# Start cells are locked in place. Their nets and cells are kept from the
# repairs below, which then work on the new cells alone.
set start_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    lappend start_nets $net
  }
}

# Clear the rows for the new cells
remove_fillers
global_route -start_incremental
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set start_insts [$block getInsts]

# Add a cell near a point
set added {}
proc add_cell {master name x y} {
  set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "eco: cannot add $name"
  }
  $cell setLocation [expr {round($x)}] [expr {round($y)}]
  $cell setPlacementStatus PLACED
  lappend ::added $cell
  return $cell
}

proc add_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

# Note a start net whose pins change, so that it is routed again
set touched {}
proc touch {net} {
  if {![string match eco_* [$net getName]] && $net ni $::touched} {
    lappend ::touched $net
  }
}

proc join_pin {inst pin net} {
  [$inst findITerm $pin] connect $net
  touch $net
}

# Twin of the enable's next-state gate
# CTRL's two bits share the select of a write to CTRL (reset included), the
# reset and the kept value's select.
set enable_gate [gate_behind [pin_net $enable D]]
if {[[$enable_gate getMaster] getName] ne "AO32x1_ASAP7_75t_L"} {
  error "eco: the enable's next state comes from [[$enable_gate getMaster] getName], not AO32"
}
lassign [$enable getLocation] x y
set register [add_cell SDFHx1_ASAP7_75t_L {u_csr.force_unique$_DFFE_PP_} [expr {$x + 600}] $y]
set register_n [add_net eco_force_unique_n]
set register_q [add_net eco_force_unique]
set next [add_net eco_force_unique_next]
[$register findITerm QN] connect $register_n
[$register findITerm D] connect $next
join_pin $register CLK [pin_net $enable CLK]

set inverter [add_cell INVx1_ASAP7_75t_L eco_force_unique_inv [expr {$x + 600}] [expr {$y - 540}]]
[$inverter findITerm A] connect $register_n
[$inverter findITerm Y] connect $register_q

# Take write data bit 1 from its inverter, or add one
set write_bit NULL
foreach iterm [[pin_net $write_data QN] getITerms] {
  if {[$iterm isInputSignal] && [string match INV* [[[$iterm getInst] getMaster] getName]]} {
    set write_bit [pin_net [$iterm getInst] Y]
  }
}
if {$write_bit eq "NULL"} {
  error "eco: write data bit 1 has no inverter"
}
lassign [$enable_gate getLocation] gate_x gate_y
set gate [add_cell AO32x1_ASAP7_75t_L eco_force_unique_mux [expr {$gate_x + 600}] $gate_y]
join_pin $gate A1 [pin_net $enable_gate A1]
join_pin $gate A2 $write_bit
join_pin $gate A3 [pin_net $enable_gate A3]
join_pin $gate B1 $register_q
join_pin $gate B2 [pin_net $enable_gate B2]
[$gate findITerm Y] connect $next

# Join the scan chain after the enable
# The enable and the new register hang from the same leaf, so the chain
# needs no lock-up latch here.
join_pin $register SE [pin_net $enable SE]
join_pin $register SI [pin_net $enable QN]
[$error_bit findITerm SI] disconnect
[$error_bit findITerm SI] connect $register_n

# Read back CTRL bit 1
# The enable's read term is an OA331 whose B pins hold the two halves of
# the inverted CTRL address decode and the enable's QN.
set read_gate NULL
foreach iterm [[pin_net $enable QN] getITerms] {
  if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq "OA331x1_ASAP7_75t_L"
      && [[$iterm getMTerm] getName] eq "B3"} {
    set read_gate [$iterm getInst]
  }
}
if {$read_gate eq "NULL"} {
  error "eco: no CTRL read term beside the enable"
}
set read_term [add_net eco_ctrl_read_bit1]
lassign [$read_gate getLocation] x y
set select [add_cell NOR3x1_ASAP7_75t_L eco_ctrl_read_select $x [expr {$y + 540}]]
join_pin $select A [pin_net $read_gate B1]
join_pin $select B [pin_net $read_gate B2]
[$select findITerm C] connect $register_n
[$select findITerm Y] connect $read_term

# Put the term ahead of the first buffer before csr_rdata[1]
set net [pin_net $read_data D]
set buffer NULL
while 1 {
  set driver [$net getFirstOutput]
  if {![regexp {^(HB|BUF)} [[[$driver getInst] getMaster] getName]]} {
    break
  }
  set buffer [$driver getInst]
  set net [pin_net $buffer A]
}
if {$buffer eq "NULL"} {
  set buffer $read_data
  set buffer_pin D
} else {
  set buffer_pin A
}
set read_bit [pin_net $buffer $buffer_pin]
set read_next [add_net eco_ctrl_read_next]
lassign [$buffer getLocation] x y
set merge [add_cell OR2x2_ASAP7_75t_L eco_ctrl_read_merge $x [expr {$y + 540}]]
join_pin $merge A $read_bit
[$merge findITerm B] connect $read_term
[$buffer findITerm $buffer_pin] disconnect
touch $read_bit
[$buffer findITerm $buffer_pin] connect $read_next
[$merge findITerm Y] connect $read_next

# Mask the hit ahead of each corner register
set far [add_net eco_force_unique_far]
lassign [$register getLocation] x y
set driver [add_cell BUFx4_ASAP7_75t_L eco_force_unique_drive [expr {$x + 1300}] $y]
[$driver findITerm A] connect $register_n
[$driver findITerm Y] connect $far
foreach register $hit_registers bank {0 1 2 3} {
  set hit [pin_net $register D]
  set masked [add_net eco_hit_masked_$bank]
  lassign [$register getLocation] x y
  set mask [add_cell AND2x2_ASAP7_75t_L eco_hit_mask_$bank $x [expr {$y + 540}]]
  join_pin $mask A $hit
  [$mask findITerm B] connect $far
  [$register findITerm D] disconnect
  touch $hit
  [$register findITerm D] connect $masked
  [$mask findITerm Y] connect $masked
}
puts "eco: [llength $added] cells added by hand, [llength $touched] start nets get new pins"

# Keep the start cells and nets from the repairs
set kept_insts {}
foreach inst $start_insts {
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend kept_insts $inst
  }
}
set kept_nets {}
foreach net $start_nets {
  if {![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend kept_nets $net
  }
}

# Repair the new nets and legalize the new cells
detailed_placement
repair_electrical
repair_timing -setup -setup_margin $eco_setup_aim
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
bar_cells
detailed_placement
foreach inst $kept_insts {
  $inst setDoNotTouch 0
}
foreach net $kept_nets {
  $net setDoNotTouch 0
}

# List what the repairs added
set start_names [dict create]
foreach inst $start_insts {
  dict set start_names [$inst getName] 1
}
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start_names [$inst getName]]} {
    lappend new_cells $inst
    lassign [$inst getLocation] x y
    puts [format "eco: new cell %s %s at (%.2f, %.2f)" [$inst getName] [[$inst getMaster] getName] \
      [expr {$x / $block_dbu}] [expr {$y / $block_dbu}]]
  }
}
puts "eco: [llength $new_cells] cells added"
set listing [open $reports/eco_cells.txt w]
foreach inst $new_cells {
  puts $listing [$inst getName]
}
close $listing

# Take up the wires of the start nets that got new pins
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: wires of [llength $touched] start nets taken up"

# Route the new and changed nets, and fill the rows again
global_route -end_incremental -congestion_report_file $reports/eco_change_congestion.rpt
fill_rows
route_in_detail $reports/route_drc.rpt
check_placement
read_extracted final

# Report the new paths
report_checks -from [get_pins {u_csr.force_unique$_DFFE_PP_/CLK}] -path_delay max -corner slow \
  -group_path_count 8 -endpoint_path_count 1 -digits 1 > $reports/eco_new_paths_slow.rpt
report_checks -from [get_pins {u_csr.force_unique$_DFFE_PP_/CLK}] -path_delay min -corner fast \
  -group_path_count 8 -endpoint_path_count 1 -digits 1 > $reports/eco_new_paths_fast.rpt
report_checks -to [get_pins {u_csr.force_unique$_DFFE_PP_/D}] -path_delay max -corner slow -digits 1 \
  > $reports/eco_register_slow.rpt
report_checks -to [get_pins {u_csr.force_unique$_DFFE_PP_/D}] -path_delay min -corner fast -digits 1 \
  > $reports/eco_register_fast.rpt
report_hit_paths change

# Report the new register's scan hops in the shift mode
foreach {scene delay} {shift_slow max shift_fast min} {
  report_checks -to [get_pins {u_csr.force_unique$_DFFE_PP_/SI}] -path_delay $delay -corner $scene -digits 1 \
    > $reports/eco_scan_in_$scene.rpt
  report_checks -from [get_pins {u_csr.force_unique$_DFFE_PP_/CLK}] -to [get_pins {u_csr.error\[1\]$_DFF_P_/SI}] \
    -path_delay $delay -corner $scene -digits 1 > $reports/eco_scan_out_$scene.rpt
}

report_stage final
save_stage final
