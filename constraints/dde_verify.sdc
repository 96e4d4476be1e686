# Verify partition, functional mode

set period 740.7

# Core clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan_en low, because the shift paths are timed in the shift mode.
set_case_analysis 0 [get_ports scan_en]

source constraints/boundary.sdc
source constraints/derates.sdc

# Port budgets
# The functional ports between the partitions take the time that flat timing
# of the assembled engine measured outside each of them, in a generated
# file. The scan ports keep the first even split of the cycle.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {0.5 * $period}]
source constraints/dde_verify_budgets.sdc

# Reset and configuration
set control_in [get_ports {rst_n cfg_cache_base*}]
set_input_delay {*}$outside -min 0 $control_in

# Slot allocation and block hand-off from ingest
set ingest_in [get_ports {alloc_take blk_valid blk_slot* blk_crc* blk_beats* blk_start* blk_ferr*}]
set_input_delay {*}$outside -min 0 $ingest_in
set ingest_out [get_ports {alloc_valid alloc_slot*}]
set_output_delay {*}$outside -min 0 $ingest_out

# Buffer compare reads
set buffer_in [get_ports {buf_cmp_bank* cmp_rd_data*}]
set_input_delay {*}$outside -min 0 $buffer_in
set buffer_out [get_ports {cmp_rd_valid cmp_rd_row*}]
set_output_delay {*}$outside -min 0 $buffer_out

# Index operations
set index_in [get_ports {idx_rsp_valid idx_rsp_hit idx_rsp_way* idx_rsp_block* idx_rsp_ecc*}]
set_input_delay {*}$outside -min 0 $index_in
set index_out [get_ports {idx_req_valid idx_req_bank* idx_req_op* idx_req_bucket* idx_req_tag* idx_req_block* idx_req_way*}]
set_output_delay {*}$outside -min 0 $index_out

# Pass-through, placement and results
set result_in [get_ports {pt_done_valid pt_done_slot* plc_valid plc_slot* plc_block* res_taken_valid res_taken_slot*}]
set_input_delay {*}$outside -min 0 $result_in
set result_out [get_ports {pt_req_valid pt_req_slot* pt_req_flags* res_valid res_slot* res_flags* res_block* idle}]
set_output_delay {*}$outside -min 0 $result_out

# Read-back port
# The top passes rb_ straight from its ports to this partition, so these
# budgets are the top's own (rb_r 370 ps, rb_ar 300 ps) plus 120 ps for the
# top's buffers and wire from the notch pins to this partition's east edge.
# The top's layout took 121 ps from rb_rresp's port to the pin, against the
# 40 ps first allowed. The budget check reads these lines as it reads the
# generated budgets.
set_input_delay {*}$outside -max 490 [get_ports {rb_rvalid rb_rdata* rb_rresp* rb_rlast}]
set_input_delay {*}$outside -min 0 [get_ports {rb_rvalid rb_rdata* rb_rresp* rb_rlast}]
set_output_delay {*}$outside -max 490 [get_ports {rb_rready}]
set_output_delay {*}$outside -min 0 [get_ports rb_rready]
set_output_delay {*}$outside -max 420 [get_ports {rb_arvalid rb_araddr* rb_arlen* rb_arsize* rb_arburst*}]
set_output_delay {*}$outside -min 0 [get_ports {rb_arvalid rb_araddr* rb_arlen* rb_arsize* rb_arburst*}]
set_input_delay {*}$outside -max 420 [get_ports {rb_arready}]
set_input_delay {*}$outside -min 0 [get_ports rb_arready]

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
