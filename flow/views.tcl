# Partition views

source flow/common.tcl

set stage $::env(VIEW_STAGE)
set corner $::env(VIEW_CORNER)
set views $build/views
file mkdir $views

# Write the abstract in a session of its own
if {$corner eq "abstract"} {
  read_db $build/$stage.odb
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  puts "views: $level abstract from $stage"
  exit
}

# Read one corner's libraries
# Each corner gets a session of its own, because with several loaded the fast
# model takes the slow corner's clock-to-output and hides hold at the top.
set tag [dict get {slow SS typical TT fast FF} $corner]
foreach vt {L SL} {
  foreach lib [kit_libs $platform $tag $vt] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
if {$level eq "dde_top"} {
  foreach partition $partitions {
    read_liberty build/$partition/views/${partition}_$corner.lib
  }
}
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

# Extract the wires before the constraints
# The port budgets count from the register nearest the mean clock arrival,
# which is then chosen on the extracted tree, as sign-off chooses it.
if {$stage in {route final eco}} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views/${level}_$corner.spef
  read_spef $views/${level}_$corner.spef
}

# Time the stage as built
if {$stage ni {floorplan place}} {
  set ::clock_tree_built 1
}
read_sdc $view_sdc
source $platform/setRC.tcl
if {$stage ni {floorplan place}} {
  set_propagated_clock [all_clocks]
}
if {$stage ni {route final eco}} {
  estimate_parasitics -placement
}

# Record the clock insertion delay at the registers
# The range carries the 5% derates, early and late, and the mean is the one
# that the port budgets count from.
set early {}
set late {}
foreach pin [all_registers -clock_pins -rise_clock clk -edge_triggered] {
  if {[get_property [$pin instance] is_macro]} {
    continue
  }
  lappend early [get_property $pin arrival_min_rise]
  lappend late [get_property $pin arrival_max_rise]
}
set line [format "clock clk %s %s: registers %d, insertion min %.1f mean %.1f max %.1f ps" \
  $level $corner [llength $early] [tcl::mathfunc::min {*}$early] \
  [mean_clock_arrival clk] [tcl::mathfunc::max {*}$late]]
set report [open $views/${level}_${corner}_clock.txt w]
puts $report $line
close $report
puts "views: $line"

# Write the views
write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib
puts "views: $level $corner from $stage"
