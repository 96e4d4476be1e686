# Budgets of a bank that lack one port
set_output_delay {*}$outside -max 200 [get_ports {idx_rsp_hit}]
