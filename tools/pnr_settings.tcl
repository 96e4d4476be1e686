# Router settings

# Price speed higher at the top
# The top's core is half empty, and its repairs otherwise pick the smallest
# buffers for the long wires between the partitions.
if {$::env(LEVEL) eq "dde_top"} {
  set_opt_config -area_per_period 20
}
