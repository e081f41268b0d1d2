# Port environment

# Drive every input, clocks included, from a mid-size buffer
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Load every port with 5 fF
set_load 5 [all_inputs]
set_load 5 [all_outputs]
