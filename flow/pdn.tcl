# Power grid

# Connect the supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Lay rails and straps
# The level's top straps become its supply pins, which the next level up
# joins from the layer above.
define_pdn_grid -name core -voltage_domains Core -pins $pdn_pin_layers
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_connect -grid core -layers {M1 M2}
set below M2
foreach strap $pdn_straps {
  lassign $strap layer width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
  add_pdn_connect -grid core -layers [list $below $layer]
  set below $layer
}

# Join the SRAM supply pins
# Their VDD and VSS run across them on M4, under the core's M5 straps.
set sram_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && $master ni $sram_cells} {
    lappend sram_cells $master
  }
}
if {[llength $sram_cells]} {
  define_pdn_grid -name sram -voltage_domains Core -macro -cells $sram_cells -halo {2.0 2.0 2.0 2.0}
  add_pdn_connect -grid sram -layers {M4 M5}
}

pdngen
