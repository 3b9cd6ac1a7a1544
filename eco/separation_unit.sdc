# Separation unit constraints

# The unit sits between the best-pair registers and the TARGETS register,
# behind their clock-to-output and an inverter and ahead of the AND gate and
# the TARGETS load cell, which leaves it about 250 ps of the 678 ps cycle at
# the slow corner.
create_clock -name unit_clock -period 250
set_input_delay 0 -clock unit_clock [all_inputs]
set_output_delay 0 -clock unit_clock [all_outputs]
set_driving_cell -lib_cell INVx1_ASAP7_75t_L -pin Y [all_inputs]
set_load 2 [all_outputs]
