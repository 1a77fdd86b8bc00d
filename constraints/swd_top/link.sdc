# Cluster input and correction output
#
# The cluster-growth and Pauli-frame blocks abut the south edge and register both
# links on core_clk, and each side keeps 470 ps of the cycle.
set outside_core [at_mean_arrival $core_domain]
set link_inputs [get_ports {cl_valid cl_first cl_data* pf_ready}]
set link_outputs [get_ports {cl_ready pf_valid pf_first pf_data*}]

set_input_delay {*}$outside_core -max 470 $link_inputs
set_input_delay {*}$outside_core -min 0 $link_inputs
set_output_delay {*}$outside_core -max 470 $link_outputs
set_output_delay {*}$outside_core -min 0 $link_outputs
