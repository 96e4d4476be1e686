# Top floorplan

read_layout_views
read_libraries
read_verilog $build/synth.v
link_design $level
read_constraints
bar_cells

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the partition outlines
proc outline {master} {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "floorplan: no LEF view of $master"
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$cell getWidth]) / $dbu}] [expr {double([$cell getHeight]) / $dbu}]
}
lassign [outline dde_bank] bank_width bank_height
lassign [outline dde_verify] verify_width verify_height
puts [format "floorplan: bank %.3f x %.3f um, verify %.3f x %.3f um" \
  $bank_width $bank_height $verify_width $verify_height]

# Snap to a grid
proc snap_up {value grid} {
  expr {round(ceil($value / $grid - 1e-6) * $grid * 1000) / 1000.0}
}
proc snap_down {value grid} {
  expr {round(floor($value / $grid + 1e-6) * $grid * 1000) / 1000.0}
}

foreach lib [$db getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set channel [snap_down $channel_max $row_height]
set strip [snap_up $strip_min $row_height]

# Find where the east arm starts
# A bank turned by 180 degrees brings its M5 pins to x + width - pin. The arm
# starts at the first x at or beyond the bank width that puts them on the
# top's M5 tracks, as they are for the banks of the north arm at x = 0.
set tracks [read_file $platform/openRoad/make_tracks.tcl]
if {![regexp {make_tracks M5 -x_offset ([0-9.]+) -x_pitch ([0-9.]+)} $tracks -> m5_offset m5_pitch]} {
  error "floorplan: no M5 tracks in the platform"
}
set pin_x ""
foreach mterm [[$db findMaster dde_bank] getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND} && [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName] eq "M5"} {
    set box [$mterm getBBox]
    set pin_x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    break
  }
}
set east_x ""
for {set step 0} {$step < 48} {incr step} {
  set x [expr {$bank_width + 0.001 * $step}]
  set turned [expr {$x + $bank_width - $pin_x - $m5_offset}]
  if {abs($turned / $m5_pitch - round($turned / $m5_pitch)) < 1e-6} {
    set east_x [expr {round($x * 1000) / 1000.0}]
    break
  }
}
if {$east_x eq ""} {
  error "floorplan: no place for the east arm puts the banks' pins on M5 tracks"
}

# Outline of the L
# Rows are whole sites wide, so the die reaches the next site beyond the
# east arm.
set corner_x $east_x
set corner_y [expr {round((2 * $bank_height + $channel + $strip) * 1000) / 1000.0}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set die_x [snap_up [expr {$east_x + $bank_width}] $site_width]
set die_y [expr {round(($corner_y + 2 * $bank_height + $channel) * 1000) / 1000.0}]
set die_polygon [list 0 0 $die_x 0 $die_x $corner_y $corner_x $corner_y $corner_x $die_y 0 $die_y]

# Stop the strip's rows one row short of the notch edge
# The grid gets no rail on that inner edge, and a full last row there would
# leave its taps without supply.
set strip_top [expr {round(($corner_y - $row_height) * 1000) / 1000.0}]
set core_polygon [list 0 0 $die_x 0 $die_x $strip_top $corner_x $strip_top $corner_x $die_y 0 $die_y]
set box_area [expr {$die_x * $die_y}]
set notch_area [expr {($die_x - $corner_x) * ($die_y - $corner_y)}]
set l_area [expr {$box_area - $notch_area}]
puts [format "floorplan: die %.3f x %.3f um, C at (%.3f, %.3f), channels %.2f um, strip %.2f um" \
  $die_x $die_y $corner_x $corner_y $channel $strip]
puts [format "floorplan: notch %.0f um2, %.1f%% of the bounding box, L %.0f um2" \
  $notch_area [expr {100.0 * $notch_area / $box_area}] $l_area]

initialize_floorplan -site asap7sc7p5t -die_area $die_polygon -core_area $core_polygon
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Swap in the scan flops
insert_scan_flops

# Place the partitions
# The banks go in instance name order. Bank0 and bank1 stand up the north
# arm with their ports south, and bank2 and bank3 stand up the east arm,
# turned so that their ports face north towards C. Verify sits in the
# elbow, verify_gap west of C, with its top verify_below_strip under the
# strip's floor.
proc partitions_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  lsort -dictionary $found
}
set banks [partitions_of dde_bank]
set verifies [partitions_of dde_verify]
if {[llength $banks] != 4 || [llength $verifies] != 1} {
  error "floorplan: expected 4 banks and 1 verify, found [llength $banks] and [llength $verifies]"
}
set bank_places [list \
  [list 0 $corner_y R0] \
  [list 0 [expr {$corner_y + $bank_height + $channel}] R0] \
  [list $east_x 0 R180] \
  [list $east_x [expr {$bank_height + $channel}] R180]]
foreach name $banks place $bank_places {
  lassign $place x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  puts [format "floorplan: %s at (%.3f, %.3f) %s" $name $x $y $orientation]
}
set strip_floor [expr {$bank_height * 2 + $channel}]
set verify_x [snap_down [expr {$corner_x - $verify_gap - $verify_width}] $verify_grid_x]
set verify_y [snap_down [expr {$strip_floor - $verify_below_strip - $verify_height}] $verify_grid_y]
set verify [lindex $verifies 0]
place_macro -macro_name $verify -location [list $verify_x $verify_y] -orientation R0 -exact
puts [format "floorplan: %s at (%.3f, %.3f) R0, north-east corner %.2f um west and %.2f um south of C" \
  $verify $verify_x $verify_y [expr {$corner_x - $verify_x - $verify_width}] \
  [expr {$corner_y - $verify_y - $verify_height}]]
foreach name [concat $banks $verifies] {
  [$block findInst $name] setPlacementStatus FIRM
}

# Cut the rows and insert taps
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x [lindex $partition_halo 0] \
  -halo_width_y [lindex $partition_halo 1]

# Find how far the banks' pins reach from their port end
set pin_reach 0
foreach mterm [[$db findMaster dde_bank] getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    set pin_reach [expr {max($pin_reach, $bank_width - double([[$mterm getBBox] xMin]) / $dbu)}]
  }
}

# Fence the east arm's link registers into the strip
# Bank2's and bank3's link registers, and the east arm's shared write bus,
# stand in the strip next to bank3's ports. Wires to bank2 cross bank3 on M7
# from there, as wires to bank1 cross bank0 from the elbow. Fenced in the
# channels beside the far banks' ports, the registers and the wires that
# drop to them left the detailed router with shorts at the channels' mouths
# after 25 minutes.
proc box_of {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }
}
lassign $partition_halo halo_x halo_y
lassign [box_of [lindex $banks 3]] - - - bank3_top
set fences [dict create \
  east_links [list [expr {$corner_x + $halo_x}] [expr {$bank3_top + $halo_y}] \
    [expr {$corner_x + $pin_reach + $fence_margin}] $strip_top]]
set fence_of_copy [dict create \
  4 {2 east_links 3 east_links} \
  6 {2 east_links 3 east_links} \
  2 {1 east_links}]

# Keep the channels between banks for repeaters
# Placement leaves soft blockages empty, while repair may still buffer there.
foreach {lower upper} $banks {
  lassign [box_of $lower] left - right low_top
  lassign [box_of $upper] - high_bottom - -
  set region [list $left $low_top $right $high_bottom]
  create_blockage -region $region -soft
  puts [format "floorplan: channel %s to %s, %.2f um wide" $lower $upper [expr {$high_bottom - $low_top}]]
}

# Sort the link registers into their fences
# A register's copy follows from its bit index, since each copy holds an
# equal share of the bits. A region binds its members alone, so repeaters
# and other cells may still use it.
set bits [dict create]
set members [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^(.*)\[(\d+)\]\$} $name -> base bit]} {
    continue
  }
  if {[dict exists $link_registers $base]} {
    dict lappend members $base [list $bit $inst]
    dict set bits $base [expr {max($bit + 1, [dict exists $bits $base] ? [dict get $bits $base] : 0)}]
  }
}
set fenced [dict create]
dict for {base copies} $link_registers {
  if {![dict exists $members $base]} {
    error "floorplan: no link register $base"
  }
  set share [expr {[dict get $bits $base] / $copies}]
  foreach entry [dict get $members $base] {
    lassign $entry bit inst
    set copy [expr {$bit / $share}]
    if {[dict exists $fence_of_copy $copies $copy]} {
      dict lappend fenced [dict get $fence_of_copy $copies $copy] $inst
    }
  }
}

# Fence the clock gates whose registers all share one fence
# A gate left outside would put its enable and its gated clock across the
# bank that the fence sits beyond.
set fence_of [dict create]
dict for {fence insts} $fenced {
  foreach inst $insts {
    dict set fence_of [$inst getName] $fence
  }
}
set gates [dict create]
dict for {fence insts} $fenced {
  foreach inst $insts {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    set driver [[$clock_pin getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      dict set gates [[$driver getInst] getName] [$driver getInst]
    }
  }
}
dict for {name gate} $gates {
  set fences_fed {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    set load [[$iterm getInst] getName]
    if {$load eq $name} {
      continue
    }
    lappend fences_fed [expr {[dict exists $fence_of $load] ? [dict get $fence_of $load] : "none"}]
  }
  set fences_fed [lsort -unique $fences_fed]
  if {[llength $fences_fed] == 1 && $fences_fed ne "none"} {
    dict lappend fenced $fences_fed $gate
  }
}

dict for {fence box} $fences {
  set region [odb::dbRegion_create $block $fence]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box { expr {round($value * $dbu)} }]
  set group [odb::dbGroup_create $region $fence]
  set count 0
  if {[dict exists $fenced $fence]} {
    foreach inst [dict get $fenced $fence] {
      $group addInst $inst
      incr count
    }
  }
  puts [format "floorplan: %d link registers and clock gates fenced into %s, x %.2f to %.2f, y %.2f to %.2f um" \
    $count $fence [lindex $box 0] [lindex $box 2] [lindex $box 1] [lindex $box 3]]
}

# Place the ports
source flow/top_pins.tcl

# Build the power grid
source flow/top_pdn.tcl
source flow/top_rail_reach.tcl

# Place the spare cells
source flow/spares.tcl

save_stage floorplan
report_stage floorplan

# Record the outline figures
set partition_area [expr {4 * $bank_width * $bank_height + $verify_width * $verify_height}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set summary [open $reports/floorplan_outline.txt w]
puts $summary [format "die_um %.3f %.3f" $die_x $die_y]
puts $summary [format "corner_um %.3f %.3f" $corner_x $corner_y]
puts $summary [format "channel_um %.3f" $channel]
puts $summary [format "strip_um %.3f" $strip]
puts $summary [format "notch_pct %.1f" [expr {100.0 * $notch_area / $box_area}]]
puts $summary [format "l_area_um2 %.0f" $l_area]
puts $summary [format "partition_area_um2 %.0f" $partition_area]
puts $summary [format "cell_area_um2 %.0f" $cell_area]
puts $summary [format "l_utilization_pct %.1f" [expr {100.0 * ($partition_area + $cell_area) / $l_area}]]
close $summary
puts [read_file $reports/floorplan_outline.txt]
