# Index bank, functional mode

set period 740.7

# Core clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan_en low, because the shift paths are timed in the shift mode.
set_case_analysis 0 [get_ports scan_en]

source constraints/boundary.sdc
source constraints/derates.sdc

# Derate the SRAM by 10%, because its Liberty has a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Port budgets
# The functional ports take the time that flat timing of the assembled
# engine measured outside each of them, in a generated file. The scan ports
# keep the first even split of the cycle.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {0.5 * $period}]
source constraints/dde_bank_budgets.sdc

# Reset
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Index requests
set index_in [get_ports {idx_req_valid idx_req_op* idx_req_bucket* idx_req_tag* idx_req_block* idx_req_way*}]
set_input_delay {*}$outside -min 0 $index_in

# Index responses
set index_out [get_ports {idx_rsp_valid idx_rsp_hit idx_rsp_way* idx_rsp_block* idx_rsp_ecc* idx_ready}]
set_output_delay {*}$outside -min 0 $index_out

# Buffer accesses
set buffer_in [get_ports {buf_valid buf_write buf_row* buf_write_data*}]
set_input_delay {*}$outside -min 0 $buffer_in

# Buffer read data
set buffer_out [get_ports {buf_read_valid buf_read_data*}]
set_output_delay {*}$outside -min 0 $buffer_out

# Scan ports
set_input_delay {*}$outside -max $budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Cut the chain ends in functional mode, because scan_en is held low here and
# the chains are timed in the shift mode.
set_false_path -from [get_ports scan_in*]
# Cut the chain ends in functional mode, for the same reason.
set_false_path -to [get_ports scan_out*]
