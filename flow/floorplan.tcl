# Floorplan

source flow/common.tcl
source flow/scan.tcl

# Take the top's own floorplan
# The top's L-shaped die and hardened partitions follow their own script.
if {$::env(LEVEL) eq "dde_top"} {
  source flow/top_floorplan.tcl
  exit
}

read_layout_views
read_libraries
read_verilog $build/synth.v
link_design $level
read_constraints
bar_cells

# Size the outline from the cell area
# Flops are counted at their scan twin's size, since they are swapped below.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set macro_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [[ord::get_db] findMaster $twin]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set macro_height [expr {max($macro_height, double([$master getHeight]) / $dbu)}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $utilization}]

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
if {[info exists die_width]} {
  set core_width [expr {$die_width - 2 * $core_margin}]
} else {
  set core_width [expr {sqrt($core_area)}]
}
set core_width [expr {floor($core_width / $site_width) * $site_width}]
set core_height [expr {$core_area / $core_width}]
if {$macro_area > 0} {
  set core_height [expr {max($core_height, $macro_height + [lindex $macro_halo 1] + $logic_band_min)}]
}
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
if {[info exists die_height]} {
  set core_height [expr {floor(($die_height - 2 * $core_margin) / $row_height) * $row_height}]
}
set die_x [expr {[info exists die_width] ? $die_width : $core_width + 2 * $core_margin}]
set die_y [expr {[info exists die_height] ? $die_height : $core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height $die_x $die_y]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_x $die_y] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Swap in the scan flops
insert_scan_flops

# Place the SRAMs
if {$macro_area > 0} {
  source flow/macros.tcl
}

# Cut the rows and insert taps
# A macro halo of half the channel keeps every row out of it, and tapcell
# drops the short pieces beside the SRAMs that would get no tap.
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x [expr {[info exists macro_halo] ? [lindex $macro_halo 0] : 2.0}] \
  -halo_width_y [expr {[info exists macro_halo] ? [lindex $macro_halo 1] : 2.0}]

# Place the ports
source flow/pins.tcl

# Build the power grid
source flow/pdn.tcl

# Place the spare cells
source flow/spares.tcl

save_stage floorplan
report_stage floorplan
