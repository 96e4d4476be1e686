# Flat timing across the levels

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set inputs $::env(FLAT_INPUTS)
set out $::env(FLAT_DIR)
set top $::env(FLAT_TOP)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Read the kit at one corner
# The SRAM has a typical view only, as in the flow.
set tag [dict get {slow SS fast FF} $corner]
set nldm $platform/lib/NLDM
foreach vt {L SL} {
  read_liberty $nldm/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
  read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
  read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz
}
read_liberty $nldm/fakeram_256x128.lib

# Read every level's netlist and link the top
# The partitions come first, so that the top's instances find their modules.
set partitions [read_file $inputs/partitions.txt]
foreach {module instances} $partitions {
  read_verilog $inputs/$module.v
}
read_verilog $inputs/$top.v
link_design $top

# Apply the top's constraints of the mode
# The tree is marked as built before the constraints are read, so that the
# port budgets count from the tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Leave the top's ports to the top's own sign-off
# The port budgets count from the mean clock arrival of the registers. In
# the flat netlist that mean takes in the partitions' registers as well,
# which moves the reference register by up to 85 ps, so port paths are
# judged by the top's sign-off, against its own registers, and not here.
set_false_path -from [all_inputs -no_clocks]
set_false_path -to [all_outputs]

# Cut the partitions' scan ports in the functional mode
# Each partition's own functional constraints cut its scan_in and scan_out
# ports, as scan_en is held low there, and the flat netlist keeps the same
# cuts. Without them the chain segments between partitions, which only
# shift, are timed at the core clock.
if {$mode eq "func"} {
  foreach {module instances} $partitions {
    foreach instance $instances {
      set_false_path -through [get_pins $instance/scan_in*]
      set_false_path -through [get_pins $instance/scan_out*]
    }
  }
}

# Read the extracted wires of every level
read_spef $inputs/$top.spef
foreach {module instances} $partitions {
  foreach instance $instances {
    puts "flat: $instance reads $module.spef"
    read_spef -path $instance $inputs/$module.spef
  }
}

# Count the nets with loads that no SPEF reached
# A driver without loads, such as a spare adder output, has no wire and
# no parasitics, so only drivers with loads count.
set name ${mode}_$corner
report_parasitic_annotation -report_unannotated > $out/${name}_annotation.rpt
set unannotated {}
foreach line [lrange [split [read_file $out/${name}_annotation.rpt] "\n"] 1 end] {
  set driver [string trim $line]
  if {$driver eq "" || [string match Found* $driver]} {
    continue
  }
  set object [get_pins -quiet $driver]
  if {$object eq ""} {
    set object [get_ports -quiet $driver]
  }
  set net [get_nets -quiet -of_objects $object]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend unannotated $driver
  }
}
puts "flat: [llength $unannotated] nets with loads have no parasitics"

# Report the worst slack of the whole design
set summary [open $out/$name.txt w]
puts $summary "section $mode $corner"
puts $summary "unannotated_nets [llength $unannotated] [lrange $unannotated 0 4]"
foreach {check delay} {setup max hold min} {
  puts $summary [format "%s_wns_ps %.1f" $check [sta::time_sta_ui [sta::worst_slack_cmd $delay]]]
  puts $summary [format "%s_tns_ps %.1f" $check [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]]
}
report_checks -path_delay max -group_path_count 10 -sort_by_slack -digits 1 > $out/${name}_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $out/${name}_hold.rpt

# Report the worst path through each port of every partition
# Paths run between leaf pins, so the time at the partition's edge is taken
# at the first pin inside it for an input and the last one for an output.
foreach {module instances} $partitions {
  foreach instance $instances {
    set groups {}
    foreach pin [get_pins $instance/*] {
      set port [regsub {\[\d+\]$} [get_property $pin lib_pin_name] {}]
      dict lappend groups $port $pin
    }
    dict for {port pins} $groups {
      set direction [get_property [lindex $pins 0] direction]
      foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths -path_delay $delay -through $pins -group_path_count 1 -sort_by_slack]
        if {[llength $paths] == 0} {
          puts $summary "port $instance $port $direction $check none"
          continue
        }
        set path [lindex $paths 0]
        set edge ""
        foreach point [get_property $path points] {
          set inside [string match $instance/* [get_full_name [get_property $point pin]]]
          if {$inside && $direction eq "input"} {
            set edge [get_property $point arrival]
            break
          }
          if {$inside} {
            set edge [get_property $point arrival]
          }
        }
        set edge [expr {$edge eq "" ? "nan" : [format %.1f $edge]}]
        puts $summary [format "port %s %s %s %s %.1f %s %s %s" $instance $port $direction $check \
          [get_property $path slack] $edge \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      }
    }
  }
}
puts $summary "end $mode $corner"
close $summary
puts [read_file $out/$name.txt]
