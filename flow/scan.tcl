# Scan insertion

# Name a plain flop's scan twin
# SDFH has only QN, like DFFHQN, so the chains invert from flop to flop.
proc scan_twin {master} {
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|SL|R)$} $master -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  return ""
}

# Find the scan_en net
proc scan_enable_net {} {
  set bterm [[ord::get_db_block] findBTerm scan_en]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan: no scan_en port"
  }
  $bterm getNet
}

# Rebuild an instance on another master under the same name
# swapMaster refuses masters with more pins, and the register names must stay
# for the equivalence and sign-off checks.
proc replace_master {inst master} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  return $twin
}

# Remove tie cells and buffers left with nothing to drive
# Held cells stay, since the spare cells drive nothing by design.
proc remove_dead_drivers {} {
  set block [ord::get_db_block]
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {![string match TIE* $name] && ![string match BUFx* $name] || [$inst isDoNotTouch]} {
        continue
      }
      set used 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set net [$iterm getNet]
        if {[$net getITermCount] > 1 || [$net getBTermCount] > 0} {
          set used 1
        }
      }
      if {!$used} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          $iterm disconnect
          if {$net ne "NULL" && [$net getITermCount] == 0 && [$net getBTermCount] == 0} {
            odb::dbNet_destroy $net
          }
        }
        odb::dbInst_destroy $inst
        incr removed
        set again 1
      }
    }
  }
  return $removed
}

# Swap the flops and put every clock gate's test enable on scan_en
# The layout tool has no scan commands, so this and the stitching below work
# on the database.
proc insert_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [scan_enable_net]
  set swapped 0
  set gates 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set twin [scan_twin $master]
    if {$twin ne ""} {
      set inst [replace_master $inst [$db findMaster $twin]]
      [$inst findITerm SE] connect $enable
      incr swapped
    } elseif {[string match ICGx* $master]} {
      set test [$inst findITerm SE]
      if {[$test getNet] ne $enable} {
        $test disconnect
        $test connect $enable
        incr gates
      }
    }
  }
  set removed [remove_dead_drivers]
  puts "scan: $swapped flops swapped, $gates clock gates moved to scan_en, $removed dead drivers removed"
  return $swapped
}

# Trace a clock pin back to its port, through gates, buffers and inverters
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Order flops along stripes across the longer side, turning at each stripe
proc serpentine {flops stripe} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set across_x [expr {[$core dx] >= [$core dy]}]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    if {$across_x} {
      set band [expr {int(($x - [$core xMin]) / ($stripe * $dbu))}]
      set along [expr {$band % 2 ? -$y : $y}]
    } else {
      set band [expr {int(($y - [$core yMin]) / ($stripe * $dbu))}]
      set along [expr {$band % 2 ? -$x : $x}]
    }
    lappend keyed [list $band $along $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# Buffer a chain end at its port, inside the core next to the pin
# The ports were buffered before the chains existed, so these two ends get
# theirs here.
proc port_buffer {block bterm name from to} {
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $from
  [$buffer findITerm Y] connect $to
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Buffer scan_en at its port
# buffer_ports passes over a port under case analysis, so its buffer is put
# in here, and repair_design builds the tree behind it.
proc buffer_scan_enable {} {
  set block [ord::get_db_block]
  set port [$block findBTerm scan_en]
  set port_net [$port getNet]
  set enable [odb::dbNet_create $block scan_en_buffered]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $enable
  }
  port_buffer $block $port scan_en_buffer $port_net $enable
}

# Insert a lock-up latch where a chain passes from one clock to the next
# DLL is open while its clock is low, so it holds the last bit of the earlier
# clock's flops for half a cycle.
proc insert_lockup {block flop data_net name} {
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_L] $name]
  [$latch findITerm CLK] connect [[$flop findITerm CLK] getNet]
  [$latch findITerm D] connect $data_net
  set out [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $out
  $latch setLocation {*}[$flop getLocation]
  $latch setPlacementStatus PLACED
  return $out
}

# Find the flop that a synchronizer's first stage feeds
proc next_stage {inst} {
  set net [[$inst findITerm QN] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set found {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [$iterm getInst] eq $inst} {
        continue
      }
      lappend found $iterm
    }
    if {[llength $found] != 1} {
      return ""
    }
    set load [lindex $found 0]
    set master [[[$load getInst] getMaster] getName]
    if {[string match SDFH* $master] && [[$load getMTerm] getName] eq "D"} {
      return [$load getInst]
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return ""
    }
    set net [[[$load getInst] findITerm Y] getNet]
  }
  return ""
}

# Stitch the chains by location
# Chain i runs from scan_in[i], or from the partition segment that drives
# scan_out[i] at a level with hardened partitions, to scan_out[i]. The
# flops of the largest clock come first. A reset synchronizer's first stage
# is followed by its second, so that it feeds nothing else and never ends a
# chain. Spare flops keep their tied scan input and stay out.
proc stitch_scan_chains {count sync_pattern {stripe 10.0}} {
  set block [ord::get_db_block]

  set domains {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_g* [$inst getName]]} {
      continue
    }
    dict lappend domains [clock_root [$inst findITerm CLK]] $inst
  }
  if {[dict exists $domains ""]} {
    error "scan: [llength [dict get $domains {}]] flops have no clock port behind them"
  }

  # Group the flops into units of one, or of a synchronizer's two stages
  set units {}
  set paired {}
  foreach {clock flops} [lsort -stride 2 -index 1 -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $domains] {
    foreach inst [serpentine $flops $stripe] {
      if {[dict exists $paired $inst]} {
        continue
      }
      set unit [list [list $clock $inst]]
      if {[string match $sync_pattern [$inst getName]]} {
        set second [next_stage $inst]
        if {$second eq ""} {
          error "scan: [$inst getName] feeds no single second stage"
        }
        lappend unit [list $clock $second]
        dict set paired $second 1
      }
      lappend units $unit
    }
  }
  set order {}
  foreach unit $units {
    if {[dict exists $paired [lindex $unit 0 1]]} {
      continue
    }
    lappend order $unit
  }

  set total 0
  foreach unit $order {
    incr total [llength $unit]
  }
  set taken 0
  set next_unit 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set share [expr {($chain + 1) * $total / $count}]
    set links {}
    while {$next_unit < [llength $order] && ($taken < $share || ![llength $links])} {
      set unit [lindex $order $next_unit]
      lappend links {*}$unit
      incr taken [llength $unit]
      incr next_unit
    }

    # Start the chain at its head
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set head_net [$out_port getNet]
    set driver [expr {$head_net eq "NULL" ? "NULL" : [$head_net getFirstOutput]}]
    if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isBlock]} {
      set port_net [$in_port getNet]
      if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $in_port connect $port_net
      }
      set head_net [odb::dbNet_create $block scan_head_$chain]
      port_buffer $block $in_port scan_in_buffer_$chain $port_net $head_net
    }

    # Link the flops
    set net $head_net
    set clock [lindex $links 0 0]
    set position 0
    foreach link $links {
      lassign $link domain inst
      if {$domain ne $clock} {
        set previous [lindex $links [expr {$position - 1}] 1]
        set net [insert_lockup $block $previous $net scan_lockup_${chain}_$position]
        set clock $domain
      }
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $net
      }
      incr position
    }

    # End the chain at the scan output
    set old [$out_port getNet]
    $out_port disconnect
    if {$old ne "NULL" && [$old getITermCount] == 0 && [$old getBTermCount] == 0} {
      odb::dbNet_destroy $old
    }
    set port_net [odb::dbNet_create $block scan_tail_$chain]
    $out_port connect $port_net
    port_buffer $block $out_port scan_out_buffer_$chain $net $port_net
    puts "scan: chain $chain has [llength $links] flops"
  }
  set removed [remove_dead_drivers]
  puts "scan: $total flops in $count chains, $removed dead drivers removed"
}
