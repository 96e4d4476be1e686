# Engine top, functional mode

set period 740.7

# Core clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# AXI4-Lite clock
# The divider lies outside the engine, so the clock is declared on its own
# port and counts from the clk port.
create_generated_clock -name axil_clk -source [get_ports clk] -divide_by 2 [get_ports axil_clk]
set_clock_uncertainty -setup 22 [get_clocks axil_clk]
set_clock_uncertainty -hold 8 [get_clocks axil_clk]

# Widen the uncertainty between the clocks by 50 ps both ways, because
# axil_clk may rise up to 50 ps before or after clk at the ports, which are
# otherwise taken as aligned. Each edge shortens the setup of the paths into
# the later clock and the hold of the paths out of it.
set_clock_uncertainty -from [get_clocks axil_clk] -to [get_clocks clk] -setup 72
set_clock_uncertainty -from [get_clocks axil_clk] -to [get_clocks clk] -hold 58
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks axil_clk] -setup 72
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks axil_clk] -hold 58

# Hold scan_en low, because the shift paths are timed in the shift mode.
set_case_analysis 0 [get_ports scan_en]

source constraints/boundary.sdc
source constraints/derates.sdc

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set outside_axil [at_mean_arrival axil_clk]

# Ingest stream
set ingest_in [get_ports {ingest_tvalid ingest_tdata* ingest_tlast ingest_tuser*}]
set_input_delay {*}$outside -max 335 $ingest_in
set_input_delay {*}$outside -min 0 $ingest_in
set_output_delay {*}$outside -max 335 [get_ports ingest_tready]
set_output_delay {*}$outside -min 0 [get_ports ingest_tready]

# Pass-through stream
set pass_out [get_ports {pass_tvalid pass_tdata* pass_tlast pass_tuser*}]
set_output_delay {*}$outside -max 300 $pass_out
set_output_delay {*}$outside -min 0 $pass_out
set_input_delay {*}$outside -max 300 [get_ports pass_tready]
set_input_delay {*}$outside -min 0 [get_ports pass_tready]

# Placement returns
set place_in [get_ports {place_valid place_data*}]
set_input_delay {*}$outside -max 260 $place_in
set_input_delay {*}$outside -min 0 $place_in
set_output_delay {*}$outside -max 260 [get_ports place_ready]
set_output_delay {*}$outside -min 0 [get_ports place_ready]

# Result descriptors
set desc_out [get_ports {desc_valid desc_data*}]
set_output_delay {*}$outside -max 260 $desc_out
set_output_delay {*}$outside -min 0 $desc_out
set_input_delay {*}$outside -max 260 [get_ports desc_ready]
set_input_delay {*}$outside -min 0 [get_ports desc_ready]

# Read-back address
set readback_address_out [get_ports {rb_arvalid rb_araddr* rb_arlen* rb_arsize* rb_arburst*}]
set_output_delay {*}$outside -max 300 $readback_address_out
set_output_delay {*}$outside -min 0 $readback_address_out
set_input_delay {*}$outside -max 300 [get_ports rb_arready]
set_input_delay {*}$outside -min 0 [get_ports rb_arready]

# Read-back data
set readback_data_in [get_ports {rb_rvalid rb_rdata* rb_rresp* rb_rlast}]
set_input_delay {*}$outside -max 370 $readback_data_in
set_input_delay {*}$outside -min 0 $readback_data_in
set_output_delay {*}$outside -max 370 [get_ports rb_rready]
set_output_delay {*}$outside -min 0 [get_ports rb_rready]

# Registers on axil_clk
set csr_in [get_ports {csr_awvalid csr_awaddr* csr_wvalid csr_wdata* csr_wstrb* csr_bready csr_arvalid csr_araddr* csr_rready}]
set_input_delay {*}$outside_axil -max 740 $csr_in
set_input_delay {*}$outside_axil -min 0 $csr_in
set csr_out [get_ports {csr_awready csr_wready csr_bvalid csr_bresp* csr_arready csr_rvalid csr_rdata* csr_rresp*}]
set_output_delay {*}$outside_axil -max 740 $csr_out
set_output_delay {*}$outside_axil -min 0 $csr_out

# Bound the resets by one core period and drop their hold checks, because both
# are asynchronous at the ports and reach only two-stage synchronizers.
set_max_delay -ignore_clock_latency $period -from [get_ports {rst_n axil_rst_n}]
# Drop the hold checks of the asynchronous resets, for the same reason.
set_false_path -hold -from [get_ports {rst_n axil_rst_n}]

# Scan ports
# Each scan input reaches only the first bank's scan input, which has no
# functional timing, so its delay bounds nothing here and needs no exception.
set_input_delay {*}$outside -max 370 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 370 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Cut the chain ends in functional mode, because scan_en is held low here and
# the chains are timed in the shift mode.
set_false_path -to [get_ports scan_out*]

# Cut the paths from the lock-up latches in functional mode, because they
# feed only scan inputs, which scan_en held low leaves unused here. The
# latches join the core clock's chain segment to the register clock's, and
# the shift mode times them. They exist once the chains are stitched.
set lockup_latches [get_cells -quiet scan_lockup_*]
if {[llength $lockup_latches]} {
  set_false_path -from $lockup_latches
}
