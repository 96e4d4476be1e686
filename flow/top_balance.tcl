# Top tap balance

# List the register clock pins behind a net
# The mean counts the clock pins of registers, gates left out, as the port
# budgets do.
proc register_pins {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match ICG* $master]} {
        set out [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      } elseif {[string match SDF* $master] || [string match DFF* $master]} {
        lappend pins [$inst getName]/CLK
      }
    }
  }
  return $pins
}

proc slow_arrival {pin_name} {
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  set paths [$vertex path_iterator rise max]
  set arrival ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) } [$path tag] -> corner] && [string match *slow* $corner]} {
      set arrival [$path arrival]
    }
  }
  $paths finish
  if {$arrival eq ""} {
    error "clock: no clock arrival at $pin_name"
  }
  expr {$arrival * 1e12}
}

proc tap_mean {tap} {
  set block [ord::get_db_block]
  set pins [register_pins [[[$block findInst $tap] findITerm Y] getNet]]
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [slow_arrival $pin]}]
  }
  expr {$sum / [llength $pins]}
}

# List the delay cells ahead of a clock pin, the nearest first
# The cells carry the name of the tap or partition they delay.
proc clock_load {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {[[$inst getMaster] isBlock]} {
    return [$inst findITerm clk]
  }
  $inst findITerm A
}

proc delay_chain {name} {
  set chain {}
  set iterm [clock_load $name]
  while {1} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ${name}_delay* [[$driver getInst] getName]]} {
      return $chain
    }
    lappend chain [$driver getInst]
    set iterm [[$driver getInst] findITerm A]
  }
}

# Take out the delay cell nearest a tap
# Its load moves to its input net, which loses its wire. The designed nets
# are held against repair, so the hold is lifted for the edit.
proc remove_delay_cell {tap} {
  set cell [lindex [delay_chain $tap] 0]
  set input [[$cell findITerm A] getNet]
  set output [[$cell findITerm Y] getNet]
  set load [clock_load $tap]
  $input setDoNotTouch 0
  $output setDoNotTouch 0
  $load disconnect
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $output
  $load connect $input
  $input setDoNotTouch 1
  if {[$input getWire] ne "NULL"} {
    odb::dbWire_destroy [$input getWire]
  }
}

# Read a partition's least and most insertion from its slow view
# The values at 20 ps of clock slew are taken.
proc view_insertion {partition} {
  set text [read_file build/$partition/views/${partition}_slow.lib]
  set ends {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern [format {%s;\s*cell_rise\([^)]*\)\s*\{\s*values\("([^"]*)"\)} $type]
    if {![regexp $pattern $text -> values]} {
      error "clock: no $type in the slow view of $partition"
    }
    lappend ends [lindex [split $values ,] 3]
  }
  return $ends
}

# Delay each tap to the latest
# A tap's own mean, without its delay cells, is taken as its mean less one
# step for each cell. Each clk tap gets the cells that bring it nearest the
# latest, and the axil_clk tap the cells that bring it nearest the csr
# tap's new mean. Cells go in and come out at the tap's input, so that the
# branch above it and the leaf tree below it stay as built. The partitions
# are then delayed to the same mean at their clock pins.
proc balance_taps {label} {
  global clock_delay_cell clock_delay_step clock_insertion_limit
  set block [ord::get_db_block]
  set taps {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match clock_tap_* $name] && ![string match *_delay* $name]} {
      lappend taps $name
    }
  }
  set own [dict create]
  set cells [dict create]
  foreach tap [concat [lsort $taps] clock_axil_tap_csr] {
    set count [llength [delay_chain $tap]]
    dict set cells $tap $count
    dict set own $tap [expr {[tap_mean $tap] - $count * $clock_delay_step}]
  }
  set latest [tcl::mathfunc::max {*}[lmap tap $taps { dict get $own $tap }]]
  set wanted [dict create]
  foreach tap $taps {
    dict set wanted $tap [expr {int(round(($latest - [dict get $own $tap]) / $clock_delay_step))}]
  }
  set csr_end [expr {[dict get $own clock_tap_csr] + [dict get $wanted clock_tap_csr] * $clock_delay_step}]
  dict set wanted clock_axil_tap_csr \
    [expr {max(0, int(round(($csr_end - [dict get $own clock_axil_tap_csr]) / $clock_delay_step)))}]

  # Delay each partition whose registers' mean comes early
  # A partition's registers see the clock at its pin plus the insertion of
  # its slow view, whose mean is taken midway between its least and most.
  # Port paths into a partition count from the top's mean, so a partition
  # that runs early loses that much of their budget. No partition is
  # delayed beyond the point where its latest register would pass the
  # insertion limit.
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set count [llength [delay_chain $name]]
    set pin [expr {[slow_arrival $name/clk] - $count * $clock_delay_step}]
    lassign [view_insertion [[$inst getMaster] getName]] least most
    set mean [expr {$pin + ($least + $most) / 2.0}]
    set room [expr {int(floor(($clock_insertion_limit - $pin - $most) / $clock_delay_step))}]
    dict set cells $name $count
    dict set own $name $mean
    dict set wanted $name [expr {max(0, min($room, int(round(($latest - $mean) / $clock_delay_step))))}]
  }

  dict for {tap count} $wanted {
    set have [dict get $cells $tap]
    for {} {$have > $count} {incr have -1} {
      remove_delay_cell $tap
    }
    for {} {$have < $count} {incr have} {
      set load [clock_load $tap]
      set net [$load getNet]
      unset_dont_touch [get_nets [$net getName]]
      insert_buffer -buffer_cell $clock_delay_cell -load_pins [list $tap/[[$load getMTerm] getName]] \
        -buffer_name ${tap}_delay -net_name ${tap}_delay_net
      set_dont_touch [get_nets [$net getName]]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts [format "clock balance on %s: %s own mean %.1f ps, %d delay cells, %d before" \
      $label $tap [dict get $own $tap] $count [dict get $cells $tap]]
  }
}

# Delay the leaves that come early
# A clock buffer whose earliest register, direct or behind a gate, sees the
# clock more than clock_leaf_lead ps before the mean of the top's registers
# gets a delay cell ahead of it for each clock_delay_step ps of the lead
# beyond that, two at most. The pass buffer's registers sat 54 ps before
# the mean on a short leaf of the south tap, so they set the registers'
# spread and missed setup from pass_tready, whose budget counts from the
# mean.
proc leaf_registers {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      lappend pins [$inst getName]/CLK
    } elseif {[string match ICG* $master]} {
      set gated [[$inst findITerm GCLK] getNet]
      if {$gated eq "NULL"} {
        continue
      }
      foreach load [$gated getITerms] {
        if {![$load isOutputSignal] && [string match SDF* [[[$load getInst] getMaster] getName]]} {
          lappend pins [[$load getInst] getName]/CLK
        }
      }
    }
  }
  return $pins
}

proc delay_early_leaves {label} {
  global clock_delay_cell clock_delay_step clock_leaf_lead
  set block [ord::get_db_block]
  set leaves [dict create]
  set sum 0.0
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set earliest ""
    foreach pin [leaf_registers $net] {
      set arrival [slow_arrival $pin]
      set sum [expr {$sum + $arrival}]
      incr count
      if {$earliest eq "" || $arrival < $earliest} {
        set earliest $arrival
      }
    }
    if {$earliest ne ""} {
      dict set leaves $name $earliest
    }
  }
  if {!$count} {
    error "clock: no register on a leaf"
  }
  set mean [expr {$sum / $count}]
  set delayed 0
  dict for {leaf earliest} $leaves {
    set lead [expr {$mean - $earliest - $clock_leaf_lead}]
    if {$lead <= 0} {
      continue
    }
    set input [[[$block findInst $leaf] findITerm A] getNet]
    if {$input eq "NULL" || [$input isDoNotTouch]} {
      continue
    }
    set cells [expr {min(2, int(ceil($lead / $clock_delay_step)))}]
    for {set index 0} {$index < $cells} {incr index} {
      insert_buffer -buffer_cell $clock_delay_cell -load_pins [list $leaf/A] \
        -buffer_name ${leaf}_delay -net_name ${leaf}_delay_net
    }
    incr delayed
    puts [format "clock %s: %s earliest register %.1f ps before the mean of %.1f ps, %d delay cells" \
      $label $leaf [expr {$mean - $earliest}] $mean $cells]
  }
  puts "clock $label: $delayed early leaves delayed"
}
