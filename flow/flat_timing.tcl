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

# Read the extracted wires of every level
read_spef $inputs/$top.spef
set partition_instances {}
foreach {module instances} $partitions {
  foreach instance $instances {
    puts "flat: $instance reads $module.spef"
    read_spef -path $instance $inputs/$module.spef
    lappend partition_instances $instance
  }
}

# Count the port delays from the top's own registers
# In the flat netlist the mean clock arrival takes in the partitions'
# registers as well, which moves the reference register by up to 85 ps.
# The top's sign-off reads the partitions as macros, so here the reference
# is again the top register whose clock arrival, midway between early and
# late, lies nearest the mean of the top's own registers.
proc top_mean_arrival {clock} {
  global partition_instances
  set_propagated_clock [all_clocks]
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    set name [get_full_name $cell]
    set skip [get_property $cell is_macro]
    foreach instance $partition_instances {
      if {[string match $instance/* $name]} {
        set skip 1
      }
    }
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set skip 1
      }
    }
    if {$skip} {
      continue
    }
    lappend arrivals [list [get_full_name $pin] \
      [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]]
  }
  if {[llength $arrivals] == 0} {
    error "flat: no register of the top's own on $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap item $arrivals {lindex $item 1}]] / [llength $arrivals]}]
  set ranked [lsort -real -index 0 [lmap item [lsort -index 0 $arrivals] \
    {list [expr {abs([lindex $item 1] - $mean)}] [lindex $item 0]}]]
  set reference [lindex $ranked 0 1]
  puts [format "flat: %s ports count from %s, %d top registers, mean %.1f ps" $clock $reference \
    [llength $arrivals] $mean]
  list -clock $clock -reference_pin [get_pins $reference]
}

# Apply the top's constraints of the mode
# The tree is marked as built before the constraints are read, and the top's
# port delays are rewritten to count from the top's own registers.
set name ${mode}_$corner
set flat_sdc $out/${name}.sdc
set text [read_file $::env(FLAT_SDC)]
set moved [regsub -all {\[at_mean_arrival } $text {[top_mean_arrival } text]
set channel [open $flat_sdc w]
puts -nonewline $channel $text
close $channel
puts "flat: $moved port references of $::env(FLAT_SDC) moved to the top's own registers"
set ::clock_tree_built 1
read_sdc $flat_sdc
set_propagated_clock [all_clocks]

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

# Count the nets with loads that no SPEF reached
# A driver without loads, such as a spare cell's open output, has no wire
# and no parasitics, so only drivers with loads count. A name that matches
# nothing counts as a miss.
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
  if {$object eq ""} {
    lappend unannotated $driver
    continue
  }
  set net [get_nets -quiet -of_objects $object]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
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
puts $summary [format "period_ps %.1f" [get_property [get_clocks clk] period]]

# Report each partition's mean clock arrival at its registers
# The partitions' port budgets count from this mean, as in their own
# constraints, so the times at their edges are measured against it.
proc mean_register_clock {instance} {
  set total 0.0
  set count 0
  foreach pin [get_pins -quiet $instance/*/CLK] {
    set times {}
    foreach side {min max} {
      set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[string match "*clk ^ (clock prop*" [$path tag]]} {
          lappend times [$path arrival]
        }
      }
      $paths finish
    }
    if {[llength $times]} {
      set total [expr {$total + ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    error "flat: no clocked register in $instance"
  }
  sta::time_sta_ui [expr {$total / $count}]
}
foreach {module instances} $partitions {
  foreach instance $instances {
    puts $summary [format "clock %s %.1f" $instance [mean_register_clock $instance]]
  }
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
