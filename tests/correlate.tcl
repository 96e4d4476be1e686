# Flow against sign-off on the worst endpoints

source flow/common.tcl

set corner $::env(CORRELATE_CORNER)
set side $::env(CORRELATE_SIDE)
set out $::env(CORRELATE_OUT)

# Read one corner's libraries
set tag [dict get {slow SS fast FF} $corner]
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
read_db $build/eco.odb

# Read the side's constraints and wires
# The flow's side reads the level's constraints and the ECO stage's
# extraction, and sign-off's side the constraints as sign-off wrote them
# out and its own extraction of the corner.
set ::clock_tree_built 1
read_sdc $::env(CORRELATE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CORRELATE_SPEF)

# List the worst endpoints, or the slack at given ones
set check [expr {$corner eq "slow" ? "max" : "min"}]
set channel [open $out w]
if {[info exists ::env(CORRELATE_ENDPOINTS)]} {
  foreach line [split [read_file $::env(CORRELATE_ENDPOINTS)] \n] {
    set name [lindex $line 0]
    if {$name eq ""} {
      continue
    }
    set object [sta::find_pin $name]
    if {$object eq "NULL" || $object eq ""} {
      set object [get_ports -quiet $name]
    }
    if {$object eq "NULL" || $object eq ""} {
      error "correlate: no endpoint $name"
    }
    set path [lindex [find_timing_paths -path_delay $check -to $object] 0]
    puts $channel [format "%s %.1f" $name [get_property $path slack]]
  }
} else {
  foreach path [find_timing_paths -path_delay $check -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
    puts $channel [format "%s %.1f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
}
close $channel
puts "correlate: $level $side $corner written to $out"
