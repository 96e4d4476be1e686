# Top power grid

# Connect the supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Look up a connection's via cut pitch
proc cut_pitch_args {below above} {
  foreach {lower upper pitch} $::pdn_cut_pitch {
    if {$lower eq $below && $upper eq $above} {
      return [list -cut_pitch $pitch]
    }
  }
  return {}
}

# Lay rails and straps over the whole L
# Straps on layers that a partition blocks stop at its outline, and those
# above run on across it.
define_pdn_grid -name core -voltage_domains Core -pins $pdn_pin_layers
foreach layer $pdn_rails {
  add_pdn_stripe -grid core -layer $layer -width 0.018 -followpins
}
add_pdn_connect -grid core -layers $pdn_rails
set below [lindex $pdn_rails end]
foreach strap $pdn_straps {
  lassign $strap layer width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
  add_pdn_connect -grid core -layers [list $below $layer] {*}[cut_pitch_args $below $layer]
  set below $layer
}

# Join the partitions from the layer above their own top
# The banks' M6 pins meet the M7 straps, verify's M5 pins the M6 straps.
define_pdn_grid -name banks -voltage_domains Core -macro -cells {^dde_bank$} -halo {0 0 0 0}
add_pdn_connect -grid banks -layers {M6 M7} {*}[cut_pitch_args M6 M7]
define_pdn_grid -name verify -voltage_domains Core -macro -cells {^dde_verify$} -halo {0 0 0 0}
add_pdn_connect -grid verify -layers {M5 M6}

pdngen

# Check that every cell and partition reaches the grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}
