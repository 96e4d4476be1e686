# Partition views

source flow/common.tcl

set stage $::env(VIEW_STAGE)
set corner $::env(VIEW_CORNER)
set views $build/views
file mkdir $views

# Read one corner's libraries
# Each corner gets a session of its own, because with both loaded the fast
# model takes the slow corner's clock-to-output and hides hold at the top.
set tag [dict get {slow SS fast FF} $corner]
foreach vt {L SL} {
  foreach lib [kit_libs $platform $tag $vt] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $build/$stage.odb

# Write the constraints without port drivers
# The model would count the clock port's driving cell into every arc, which
# makes hold at the top look better than it is.
proc inline_without_drivers {path channel} {
  foreach line [split [read_file $path] \n] {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
      continue
    }
    if {[regexp {^\s*source\s+(constraints/\S+\.sdc)\s*$} $line -> nested]} {
      inline_without_drivers $nested $channel
      continue
    }
    puts $channel $line
  }
}
set view_sdc $views/${level}_views.sdc
set channel [open $view_sdc w]
inline_without_drivers constraints/$level.sdc $channel
close $channel

# Time the stage as built
if {$stage ni {floorplan place}} {
  set ::clock_tree_built 1
}
read_sdc $view_sdc
source $platform/setRC.tcl
if {$stage ni {floorplan place}} {
  set_propagated_clock [all_clocks]
}
if {$stage in {route final}} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views/${level}_$corner.spef
  read_spef $views/${level}_$corner.spef
} else {
  estimate_parasitics -placement
}

# Write the views
write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
puts "views: $level $corner from $stage"
