# Engine top, scan shift

set period 5000

# Tester clocks
# The tester drives both clock ports at 5 ns.
create_clock -name clk -period $period [get_ports clk]
create_clock -name axil_clk -period $period [get_ports axil_clk]
set_clock_uncertainty -setup 22 [get_clocks {clk axil_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk axil_clk}]

# Widen the uncertainty between the clocks by 50 ps both ways, because
# axil_clk may rise up to 50 ps before or after clk at the ports, which are
# otherwise taken as aligned. Each edge shortens the setup of the paths into
# the later clock and the hold of the paths out of it.
set_clock_uncertainty -from [get_clocks axil_clk] -to [get_clocks clk] -setup 72
set_clock_uncertainty -from [get_clocks axil_clk] -to [get_clocks clk] -hold 58
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks axil_clk] -setup 72
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks axil_clk] -hold 58

# Hold scan_en high, because this mode times the shift through the chains.
set_case_analysis 1 [get_ports scan_en]

source constraints/boundary.sdc
source constraints/derates.sdc

# Tester budget on every port
# The register ports count from axil_clk as in the functional mode.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set outside_axil [at_mean_arrival axil_clk]
set csr_in [get_ports {csr_awvalid csr_awaddr* csr_wvalid csr_wdata* csr_wstrb* csr_bready csr_arvalid csr_araddr* csr_rready}]
set csr_out [get_ports {csr_awready csr_wready csr_bvalid csr_bresp* csr_arready csr_rvalid csr_rdata* csr_rresp*}]
set resets [get_ports {rst_n axil_rst_n}]
set data_in {}
foreach port [all_inputs -no_clocks] {
  if {![string match csr_* [get_name $port]]} {
    lappend data_in $port
  }
}
set data_out {}
foreach port [all_outputs] {
  if {![string match csr_* [get_name $port]]} {
    lappend data_out $port
  }
}
set_input_delay {*}$outside -max 2000 $data_in
set_input_delay {*}$outside -min 0 $data_in
set_output_delay {*}$outside -max 2000 $data_out
set_output_delay {*}$outside -min 0 $data_out
set_input_delay {*}$outside_axil -max 2000 $csr_in
set_input_delay {*}$outside_axil -min 0 $csr_in
set_output_delay {*}$outside_axil -max 2000 $csr_out
set_output_delay {*}$outside_axil -min 0 $csr_out

# Bound the resets by one tester period and drop their hold checks, because
# both are asynchronous at the ports and reach only two-stage synchronizers.
set_max_delay -ignore_clock_latency $period -from $resets
# Drop the hold checks of the asynchronous resets, for the same reason.
set_false_path -hold -from $resets
