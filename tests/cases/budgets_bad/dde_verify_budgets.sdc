# Budgets with one port over and one bank port missing
set_input_delay {*}$outside -max 340 [get_ports {idx_rsp_hit}]
set_input_delay {*}$outside -max 370 [get_ports {idx_rsp_valid}]
