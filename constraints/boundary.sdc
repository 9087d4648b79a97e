# DRIVERS AND LOADS
# Every input, the clocks included, is driven by a mid-size kit buffer.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# A short wire to the neighbouring block and one buffer input
set_load 5.0 [all_outputs]
