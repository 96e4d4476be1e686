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

# Partition budget
# Every port meets a flop on both sides, with the top's link flop placed at
# the pin, so the link cycle is split evenly: half for the top's flop and
# wire, half for the pin-to-flop path inside.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {0.5 * $period}]

# Reset and configuration
set control_in [get_ports {rst_n cfg_cache_base*}]
set_input_delay {*}$outside -max $budget $control_in
set_input_delay {*}$outside -min 0 $control_in

# Slot allocation and block hand-off from ingest
set ingest_in [get_ports {alloc_take blk_valid blk_slot* blk_crc* blk_beats* blk_start* blk_ferr*}]
set_input_delay {*}$outside -max $budget $ingest_in
set_input_delay {*}$outside -min 0 $ingest_in
set ingest_out [get_ports {alloc_valid alloc_slot*}]
set_output_delay {*}$outside -max $budget $ingest_out
set_output_delay {*}$outside -min 0 $ingest_out

# Buffer compare reads
set buffer_in [get_ports {buf_cmp_bank* cmp_rd_data*}]
set_input_delay {*}$outside -max $budget $buffer_in
set_input_delay {*}$outside -min 0 $buffer_in
set buffer_out [get_ports {cmp_rd_valid cmp_rd_row*}]
set_output_delay {*}$outside -max $budget $buffer_out
set_output_delay {*}$outside -min 0 $buffer_out

# Index operations
set index_in [get_ports {idx_rsp_valid idx_rsp_hit idx_rsp_way* idx_rsp_block* idx_rsp_ecc*}]
set_input_delay {*}$outside -max $budget $index_in
set_input_delay {*}$outside -min 0 $index_in
set index_out [get_ports {idx_req_valid idx_req_bank* idx_req_op* idx_req_bucket* idx_req_tag* idx_req_block* idx_req_way*}]
set_output_delay {*}$outside -max $budget $index_out
set_output_delay {*}$outside -min 0 $index_out

# Pass-through, placement and results
set result_in [get_ports {pt_done_valid pt_done_slot* plc_valid plc_slot* plc_block* res_taken_valid res_taken_slot*}]
set_input_delay {*}$outside -max $budget $result_in
set_input_delay {*}$outside -min 0 $result_in
set result_out [get_ports {pt_req_valid pt_req_slot* pt_req_flags* res_valid res_slot* res_flags* res_block* idle}]
set_output_delay {*}$outside -max $budget $result_out
set_output_delay {*}$outside -min 0 $result_out

# Read-back port
# The top passes rb_ straight from its ports to this partition, so these
# budgets are the top's own (rb_r 370 ps, rb_ar 300 ps) plus 40 ps for the
# buffer and wire from the notch pins to the inside corner.
set readback_wire 40
set readback_data_in [get_ports {rb_rvalid rb_rdata* rb_rresp* rb_rlast}]
set_input_delay {*}$outside -max [expr {370 + $readback_wire}] $readback_data_in
set_input_delay {*}$outside -min 0 $readback_data_in
set_output_delay {*}$outside -max [expr {370 + $readback_wire}] [get_ports rb_rready]
set_output_delay {*}$outside -min 0 [get_ports rb_rready]
set readback_address_out [get_ports {rb_arvalid rb_araddr* rb_arlen* rb_arsize* rb_arburst*}]
set_output_delay {*}$outside -max [expr {300 + $readback_wire}] $readback_address_out
set_output_delay {*}$outside -min 0 $readback_address_out
set_input_delay {*}$outside -max [expr {300 + $readback_wire}] [get_ports rb_arready]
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
