# Port drivers and loads

# Drive every input, clocks included, from the specification's buffer
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# Load every output
set_load 10 [all_outputs]
