# Scan and test inputs

# Chains pass from tile to tile along the row, so the scan ports take the lanes'
# even split and hold margin.
set_input_delay {*}$outside -max 488 [get_ports scan_in*]
set_input_delay {*}$outside -min -10 [get_ports scan_in*]
set_output_delay {*}$outside -max 488 [get_ports scan_out*]
set_output_delay {*}$outside -min -10 [get_ports scan_out*]

# scan_en and test_mode are static in both modes. These delays serve placement and
# repair, where the two are left free.
set_input_delay {*}$outside -max 400 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min -10 [get_ports {scan_en test_mode}]
