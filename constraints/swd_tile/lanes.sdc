# Neighbour lanes
#
# A lane leaves a node label flop in one tile, crosses the 10 um channel and ends at
# a lane input register of the next tile. The cycle less uncertainty (1176 - 35 =
# 1141 ps), less 10 ps for the channel, is split evenly, 565 ps inside each tile. So
# each port sees 575 ps outside: the channel and the other tile's half.
#
# The minimum of -10 ps keeps 10 ps of hold margin at every lane port for the unit's
# clock skew between tiles, which the tile alone does not see.
set lane_inputs [get_ports {east_in* west_in*}]
set lane_outputs [get_ports {east_out* west_out*}]

set_input_delay {*}$outside -max 575 $lane_inputs
set_input_delay {*}$outside -min -10 $lane_inputs
set_output_delay {*}$outside -max 575 $lane_outputs
set_output_delay {*}$outside -min -10 $lane_outputs
