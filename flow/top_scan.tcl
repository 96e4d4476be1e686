# Top scan outputs

# Take the buffers off the scan outputs
# Until the chains are stitched, verify drives each scan_out port through
# the port buffer and whatever placement added behind it. The stitching
# starts the top's segment at the partition that drives the port, so the
# port goes back onto verify's net and the buffers between are removed.
set block [ord::get_db_block]
set removed 0
foreach bterm [$block getBTerms] {
  if {![string match {scan_out\[*\]} [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set buffers {}
  set nets [list $net]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock] || ![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    if {[$net getITermCount] + [$net getBTermCount] != 2} {
      break
    }
    lappend buffers $inst
    set net [[$inst findITerm A] getNet]
    lappend nets $net
  }
  set driver [$net getFirstOutput]
  if {![llength $buffers] || $driver eq "NULL" || ![[[$driver getInst] getMaster] isBlock]} {
    continue
  }
  $bterm disconnect
  foreach buffer $buffers {
    foreach iterm [$buffer getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $buffer
    incr removed
  }
  foreach old [lrange $nets 0 end-1] {
    odb::dbNet_destroy $old
  }
  $bterm connect $net
}
puts "scan: $removed buffers removed from the scan outputs"
