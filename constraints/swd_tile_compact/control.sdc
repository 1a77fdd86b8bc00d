# Sequencer, round data and results, compact derivative
#
# Release 1.1's routed unit used up to 680 ps outside on these inputs at tile 7
# and up to 782 ps outside on the results (flat timing budget report), against
# shares of 400 and 800 ps. The compact unit is about 9% narrower, so no wire
# gets longer. Each share is release 1.1's largest use in its group plus at
# least 80 ps, and the tile closes with what is left. Every minimum is -10 ps to
# keep the 10 ps of hold margin at the tile's ports.

# Sequencer commands, configuration and reset
#
# rst_n used 680 ps and seq_cmd 653 ps at tile 7, cfg_ 423 ps. Each is
# registered at the port inside the tile, which keeps 1141 - 760 = 381 ps.
set sequencer_inputs [get_ports {rst_n seq_cmd* cfg_*}]
set_input_delay {*}$outside -max 760 $sequencer_inputs
set_input_delay {*}$outside -min -10 $sequencer_inputs

# Staging load
#
# round_load used up to 365 ps and drives the largest tree inside the tile (128
# staging enables), so it gets 450 ps outside and keeps 691 ps inside.
set_input_delay {*}$outside -max 450 [get_ports round_load]
set_input_delay {*}$outside -min -10 [get_ports round_load]

# Root clock gate enable
#
# seq_en used up to 527 ps. The gate is clocked about one insertion delay (about
# 280 ps) ahead of the registers' mean arrival, from which this delay counts, so
# about 1176 - 280 - 35 = 861 ps lie between the sequencer flop and the gate.
# With 610 ps outside the tile keeps about 250 ps for its port buffer, the wire
# to the gate beside the clock pin and the gate's setup.
set_input_delay {*}$outside -max 610 [get_ports seq_en]
set_input_delay {*}$outside -min -10 [get_ports seq_en]

# Round data
#
# SRAM clock to output with the 10% derate is 240 ps, and the SRAM stands right
# under its tile. The top used up to 251 ps, so the 450 ps share stays.
set_input_delay {*}$outside -max 450 [get_ports round_data*]
set_input_delay {*}$outside -min -10 [get_ports round_data*]

# Flags
#
# seq_fault used 782 ps at tile 7 and seq_settled 678 ps, through the AND of
# eight tiles, the pointer compare and the commit flop at the top. Each flag
# leaves from an output flop, and the tile keeps 1141 - 870 = 271 ps for its
# clock to output and the wire to the south edge.
set flag_outputs [get_ports {seq_settled seq_peeled seq_fault}]
set_output_delay {*}$outside -max 870 $flag_outputs
set_output_delay {*}$outside -min -10 $flag_outputs

# Correction register
#
# corr_data used up to 475 ps on its way to the packer's round buffers. Its 96
# output flops spread along the south edge, so the tile keeps the larger part,
# 1141 - 560 = 581 ps.
set_output_delay {*}$outside -max 560 [get_ports corr_data*]
set_output_delay {*}$outside -min -10 [get_ports corr_data*]
