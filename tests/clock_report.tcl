# Clock distribution of the top

source flow/common.tcl

set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set inputs $::env(CLOCK_BUILD)
set out $::env(CLOCK_DIR)
set section ${mode}_$corner
file mkdir $out

# Read one corner's libraries
# Each corner gets a session of its own, because with several loaded a
# generated clock's latency mixes the corners.
set tag [dict get {slow SS typical TT fast FF} $corner]
foreach vt {L SL} {
  foreach lib [kit_libs $platform $tag $vt] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
foreach partition $partitions {
  read_liberty $inputs/$partition/views/${partition}_$corner.lib
}
read_db $inputs/dde_top/eco.odb

# Time the built trees in the mode
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# Read the extracted wires
# Without a SPEF beside the database, the first session extracts one into
# the output folder and the later ones read it.
set spef $inputs/dde_top/eco.spef
if {[file exists $spef]} {
  read_spef $spef
} elseif {[file exists $build/eco.spef]} {
  set spef $build/eco.spef
  read_spef $spef
} else {
  read_extracted eco
  set spef $build/eco.spef
}

set report [open $out/$section.txt w]
puts $report "section $mode $corner"
puts $report "database $inputs/dde_top/eco.odb"
puts $report "parasitics $spef"
puts $report "constraints $::env(CLOCK_SDC)"

# Walk the clock network from each port
# Buffers, inverters and clock gates are counted on the way to every sink.
# A clock gate is followed from its CLK pin alone. Any other cell that the
# clock reaches is kept as an unknown sink, which the judge refuses.
proc clock_kind {master pin} {
  set name [$master getName]
  if {[$master isBlock]} {
    return partition
  } elseif {[string match ICG* $name]} {
    return [expr {$pin eq "CLK" ? "gate" : "other"}]
  } elseif {[regexp {^(BUF|HB)} $name]} {
    return buffer
  } elseif {[string match INV* $name]} {
    return inverter
  } elseif {[regexp {^(S?DFF|SDF|DHL|DLL)} $name]} {
    return [expr {$pin eq "CLK" ? "register" : "other"}]
  }
  return other
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

set block [ord::get_db_block]
set tree_cells [dict create]
set sink_levels [dict create]
set unknown {}
foreach port {clk axil_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "clock: no net on port $port"
  }
  set queue [list [list [$bterm getNet] 0 0 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net buffers inverters gates
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set kind [clock_kind [$inst getMaster] $pin]
      set name [$inst getName]
      set counts [list $buffers $inverters $gates]
      switch $kind {
        buffer - inverter - gate {
          dict set tree_cells $name [list $kind $port [$inst getMaster]]
          set next [output_net $inst]
          if {$next eq "NULL"} {
            continue
          }
          switch $kind {
            buffer { lappend queue [list $next [expr {$buffers + 1}] $inverters $gates] }
            inverter { lappend queue [list $next $buffers [expr {$inverters + 1}] $gates] }
            gate {
              dict set sink_levels $name/$pin [list $port gate {*}$counts]
              lappend queue [list $next $buffers $inverters [expr {$gates + 1}]]
            }
          }
        }
        register - partition {
          dict set sink_levels $name/$pin [list $port $kind {*}$counts]
        }
        default {
          lappend unknown "$name/$pin"
        }
      }
    }
  }
}
puts $report "unknown_sinks [llength $unknown] [lrange $unknown 0 4]"
puts "clock: walked [dict size $tree_cells] clock cells to [dict size $sink_levels] clock pins"

# Count the clock cells by kind
set square_micron [expr {1.0 / [$block getDbUnitsPerMicron] ** 2}]
foreach kind {buffer inverter gate} {
  set count 0
  set area 0.0
  set masters [dict create]
  dict for {name cell} $tree_cells {
    lassign $cell cell_kind port master
    if {$cell_kind ne $kind} {
      continue
    }
    incr count
    set area [expr {$area + [$master getWidth] * [$master getHeight] * $square_micron}]
    dict incr masters [$master getName]
  }
  set masters [join [lmap {master number} [lsort -stride 2 -index 0 $masters] { string cat $master:$number }] ,]
  puts $report [format "cells %s count %d area_um2 %.3f masters %s" $kind $count $area [expr {$masters eq "" ? "-" : $masters}]]
}

# Gather the arrival at each clock pin
# The early arrival is the least and the late one the most, both with the
# 5% derates of the constraints, as the partitions' views give theirs. The
# mean takes each pin midway between the two, as the port budgets do.
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq "" || abs($late) > 1e6} {
    return {}
  }
  list $early $late
}

proc summary {pins} {
  set least {}
  set most {}
  set total 0.0
  set count 0
  foreach pin $pins {
    set times [arrival $pin]
    if {$times eq ""} {
      continue
    }
    lassign $times early late
    set name [get_full_name $pin]
    if {$least eq "" || $early < [lindex $least 0]} {
      set least [list $early $name]
    }
    if {$most eq "" || $late > [lindex $most 0]} {
      set most [list $late $name]
    }
    set total [expr {$total + ($early + $late) / 2.0}]
    incr count
  }
  if {$count == 0} {
    return [list 0 [llength $pins]]
  }
  list $count [expr {[llength $pins] - $count}] [lindex $least 0] [expr {$total / $count}] [lindex $most 0] \
    [lindex $least 1] [lindex $most 1]
}

proc write_summary {report key summary} {
  if {[lindex $summary 0] == 0} {
    puts $report "$key count 0 untimed [lindex $summary 1]"
    return
  }
  lassign $summary count untimed least mean most least_pin most_pin
  puts $report [format "%s count %d untimed %d least %.1f mean %.1f most %.1f spread %.1f least_pin %s most_pin %s" \
    $key $count $untimed $least $mean $most [expr {$most - $least}] $least_pin $most_pin]
}

# Report the top's own registers and gates by clock
# The pins are keyed by the database's names, which keep the escapes of
# the netlist. The lock-up latch is left out of the registers and reported
# apart.
proc database_name {pin} {
  return [[sta::sta_to_db_inst [$pin instance]] getName]/[get_name [$pin port]]
}

set registers [dict create]
set spares [dict create]
set latches {}
foreach pin [all_registers -clock_pins] {
  set cell [$pin instance]
  if {[get_property $cell is_macro]} {
    continue
  }
  if {[string match spare_g*_flop* [get_full_name $cell]]} {
    dict set spares [database_name $pin] $pin
  }
  if {[regexp {^(DLL|DHL)} [get_property $cell ref_name]]} {
    lappend latches $pin
    continue
  }
  dict set registers [database_name $pin] $pin
}
set gates [dict create]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "lib_pin_name == CLK"] {
  dict set gates [database_name $pin] $pin
}
foreach clock {clk axil_clk} {
  set register_pins {}
  set spare_pins {}
  set gate_pins {}
  dict for {name sink} $sink_levels {
    lassign $sink port kind
    if {$port ne $clock} {
      continue
    }
    if {$kind eq "register" && [dict exists $registers $name]} {
      lappend register_pins [dict get $registers $name]
      if {[dict exists $spares $name]} {
        lappend spare_pins [dict get $spares $name]
      }
    } elseif {$kind eq "gate"} {
      lappend gate_pins [dict get $gates $name]
    }
  }
  write_summary $report "registers $clock" [summary $register_pins]
  write_summary $report "spares $clock" [summary $spare_pins]
  write_summary $report "gates $clock" [summary $gate_pins]
}
foreach pin $latches {
  set times [arrival $pin]
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if {$times eq ""} {
    puts $report "latch [get_full_name $pin] clocks {$clocks} untimed"
  } else {
    puts $report [format "latch %s clocks {%s} early %.1f late %.1f" [get_full_name $pin] $clocks {*}$times]
  }
}

# Count the registers that the walk did not reach
set reached 0
dict for {name pin} $registers {
  if {[dict exists $sink_levels $name]} {
    incr reached
  }
}
puts $report "registers_reached [dict size $registers] $reached"
puts "clock: $reached of [dict size $registers] registers reached from the ports"

# Report the levels to every register and partition pin
foreach clock {clk axil_clk} {
  foreach kind {register partition} {
    set histogram [dict create]
    dict for {name sink} $sink_levels {
      lassign $sink port sink_kind buffers inverters gates
      if {$port eq $clock && $sink_kind eq $kind} {
        dict incr histogram [expr {$buffers + $inverters + $gates}]
      }
    }
    if {![dict size $histogram]} {
      continue
    }
    set levels [lsort -integer [dict keys $histogram]]
    puts $report [format "levels %s %s least %d most %d histogram %s" $clock $kind \
      [lindex $levels 0] [lindex $levels end] [join [lmap level $levels { string cat $level:[dict get $histogram $level] }] ,]]
  }
}

# Read a partition view's clock tree paths at a slew
# The view gives the least and the most insertion of the partition's
# registers past its clock pin, each in a table over the pin's slew.
proc view_table {path type} {
  set text [read_file $path]
  set pattern [format {timing_type\s*:\s*%s;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $type]
  if {![regexp $pattern $text -> template values]} {
    error "clock: no $type in $path"
  }
  set pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]*)"\)} $template]
  if {![regexp $pattern $text -> slews]} {
    error "clock: no template $template in $path"
  }
  list [split $slews ,] [split $values ,]
}

proc interpolate {table slew} {
  lassign $table slews values
  set last [expr {[llength $slews] - 1}]
  for {set i 0} {$i < $last - 1 && $slew > [lindex $slews $i+1]} {incr i} {}
  set x0 [lindex $slews $i]
  set x1 [lindex $slews $i+1]
  set y0 [lindex $values $i]
  set y1 [lindex $values $i+1]
  expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

# Report each partition's clock pin and its registers through the view
set partition_ranges [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set partition [[$inst getMaster] getName]
  set pin [get_pins $name/clk]
  set times [arrival $pin]
  if {$times eq ""} {
    error "clock: no clock arrival at $name/clk"
  }
  lassign $times early late
  set view $inputs/$partition/views/${partition}_$corner.lib
  set least [interpolate [view_table $view min_clock_tree_path] [get_property $pin slew_min_rise]]
  set most [interpolate [view_table $view max_clock_tree_path] [get_property $pin slew_max_rise]]
  set levels [lrange [dict get $sink_levels $name/clk] 2 end]
  dict set partition_ranges $name [list [expr {$early + $least}] [expr {$late + $most}]]
  set line [format "partition %s view %s pin_early %.1f pin_late %.1f pin_slew %.1f" \
    $name $partition $early $late [get_property $pin slew_max_rise]]
  append line [format " view_least %.1f view_most %.1f registers_least %.1f registers_most %.1f spread %.1f levels %d" \
    $least $most [expr {$early + $least}] [expr {$late + $most}] [expr {$late + $most - $early - $least}] \
    [tcl::mathop::+ {*}$levels]]
  puts $report $line
}
if {![dict size $partition_ranges]} {
  error "clock: no partition in the top"
}

# Find the top's registers on each partition boundary
# A register counts when its data input is driven from the partition's
# outputs, or its output drives the partition's inputs, directly or through
# buffers. Inverters count as buffers here, because the scan flops have QN
# alone, so a register reaches a port through an inverter. Scan and clock
# pins are left out.
proc repeater {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc boundary_registers {inst} {
  global registers
  set found [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set port [[$iterm getMTerm] getName]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [regexp {^(clk|scan_)} $port]} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set nets [list $net]
      while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach load [$net getITerms] {
          set cell [$load getInst]
          if {![$load isInputSignal] || $cell eq $inst} {
            continue
          }
          if {[repeater $cell] && [output_net $cell] ne "NULL"} {
            lappend nets [output_net $cell]
          } elseif {[[$load getMTerm] getName] eq "D" && [dict exists $registers [$cell getName]/CLK]} {
            dict set found [$cell getName]/CLK capture
          }
        }
      }
    } else {
      set driver [net_driver $net]
      while {$driver ne "NULL" && [repeater [$driver getInst]] && [input_net [$driver getInst]] ne "NULL"} {
        set driver [net_driver [input_net [$driver getInst]]]
      }
      if {$driver ne "NULL" && [dict exists $registers [[$driver getInst] getName]/CLK]} {
        dict set found [[$driver getInst] getName]/CLK launch
      }
    }
  }
  return $found
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set found [boundary_registers $inst]
  set launch [llength [lsearch -all [dict values $found] launch]]
  set capture [llength [lsearch -all [dict values $found] capture]]
  set summary [summary [lmap pin [dict keys $found] { dict get $registers $pin }]]
  lassign [dict get $partition_ranges $name] partition_least partition_most
  if {[lindex $summary 0] == 0} {
    puts $report "boundary $name registers 0 launch 0 capture 0"
    continue
  }
  lassign $summary count untimed least mean most
  set skew [expr {max($partition_most - $least, $most - $partition_least)}]
  set line [format "boundary %s registers %d launch %d capture %d" $name $count $launch $capture]
  append line [format " top_least %.1f top_most %.1f partition_least %.1f partition_most %.1f skew %.1f" \
    $least $most $partition_least $partition_most $skew]
  puts $report $line
}

# Report the clock power at the typical corner
# Every input toggles at the one activity below, so that figures from
# different layouts compare. The clocks take their own activity.
if {$corner eq "typical"} {
  set_power_activity -input -activity 0.1 -duty 0.5
  set power_report $out/${section}_power.rpt
  report_power -digits 4 > $power_report
  puts $report "power_activity input 0.1 duty 0.5"
  foreach line [split [read_file $power_report] "\n"] {
    if {[regexp {^(Clock|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
      puts $report [format "power %s internal_w %s switching_w %s leakage_w %s total_w %s" \
        [string tolower $group] $internal $switching $leakage $total]
    }
  }
}

puts $report "end $mode $corner"
close $report
puts [read_file $out/$section.txt]
