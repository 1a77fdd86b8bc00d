# AHB-Lite slave
#
# The fabric's bus logic keeps 1000 ps of the 2000 ps fabric cycle on either side.
set outside_fabric [at_mean_arrival $fabric_domain]
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]

set_input_delay {*}$outside_fabric -max 1000 $ahb_inputs
set_input_delay {*}$outside_fabric -min 0 $ahb_inputs
set_output_delay {*}$outside_fabric -max 1000 $ahb_outputs
set_output_delay {*}$outside_fabric -min 0 $ahb_outputs
