# Neighbour lanes
#
# The cycle less uncertainty (1000 - 35 = 965 ps), less 10 ps for the channel, is
# split evenly with the neighbour, 477 ps inside each tile. So each port sees
# 488 ps outside: the channel and the other tile's half.
#
# The minimum of -10 ps keeps 10 ps of hold margin at every lane port for the unit's
# clock skew between tiles, which the tile alone does not see.
set lane_inputs [get_ports {east_in* west_in*}]
set lane_outputs [get_ports {east_out* west_out*}]

set_input_delay {*}$outside -max 488 $lane_inputs
set_input_delay {*}$outside -min -10 $lane_inputs
set_output_delay {*}$outside -max 488 $lane_outputs
set_output_delay {*}$outside -min -10 $lane_outputs
