# Top clock balance

# Time the built trees
set ::clock_tree_built 1
read_constraints
propagate_clocks
estimate_parasitics -placement

# Delay the register clock's tree to the core clock's
# The two clocks enter on separate ports and get separate trees. The core
# tree is balanced to the partitions' insertion delay, so it ends far later
# than the small register tree. Buffers at the axil_clk port bring the
# register tree's mean arrival within clock_balance of the core tree's, as
# both trees must end together. The mean is the one that the port budgets
# count from.
set block [ord::get_db_block]
set port_net [[$block findBTerm axil_clk] getNet]
set core_arrival [mean_clock_arrival clk slow]
set register_arrival [mean_clock_arrival axil_clk slow]
puts [format "clock balance: clk %.1f ps, axil_clk %.1f ps at the slow corner" $core_arrival $register_arrival]
set added 0
while {$core_arrival - $register_arrival > $clock_balance && $added < 64} {
  insert_buffer -buffer_cell $clock_delay_cell -net [$port_net getName] \
    -buffer_name axil_clk_delay -net_name axil_clk_delay
  incr added
  estimate_parasitics -placement
  set register_arrival [mean_clock_arrival axil_clk slow]
}
puts [format "clock balance: %d buffers, axil_clk %.1f ps, %.1f ps behind clk" \
  $added $register_arrival [expr {$core_arrival - $register_arrival}]]
