# Port drivers and loads

# Every input is taken as driven by the port buffer of a neighbouring block, and every
# output sees a short wire and one input pin.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
