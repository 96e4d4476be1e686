# Case top, shift mode

create_clock -name clk -period 5000 [get_ports clk]
set_input_delay -clock clk 0 [get_ports a]
set_output_delay -clock clk 0 [get_ports z]
