# Sequencer, round data and results
#
# The wires at the top are those of the 850 MHz grade, so the outside parts of the
# sequencer and round data budgets stay, and the tile gives up the 176 ps of the
# shorter cycle. Every minimum is -10 ps to keep the 10 ps of hold margin at the
# tile's ports.

# Sequencer commands, staging load, configuration and reset
#
# 270 ps of flop and wire from the channel under the tile row and 130 ps for the
# top's buffer tree and skew between tiles. The tile keeps 965 - 400 = 565 ps.
set sequencer_inputs [get_ports {rst_n seq_cmd* round_load cfg_*}]
set_input_delay {*}$outside -max 400 $sequencer_inputs
set_input_delay {*}$outside -min -10 $sequencer_inputs

# Root clock gate enable
#
# The gate is clocked about one insertion delay (about 280 ps) ahead of the
# registers' mean arrival, which leaves about 1000 - 280 - 35 = 685 ps from the
# sequencer flop to the gate. The outside keeps 400 ps, and the tile about 285 ps
# for its port buffer, the wire to the gate and the gate's setup.
set_input_delay {*}$outside -max 400 [get_ports seq_en]
set_input_delay {*}$outside -min -10 [get_ports seq_en]

# Round data
#
# SRAM clock to output with the 10% derate (240 ps), about 90 um up to the tile
# (70 ps) and 140 ps for the top's repair and the SRAM clock placement: 450 ps
# outside and 515 ps inside.
set_input_delay {*}$outside -max 450 [get_ports round_data*]
set_input_delay {*}$outside -min -10 [get_ports round_data*]

# Flags and correction register
#
# The top needs about 320 ps of them: 190 ps of wire to the sequencer or the
# packer, and for the commit path the AND of eight tiles, the pointer compare and
# the commit flop's setup (130 ps). The outside gets 620 ps, which leaves the tile
# 965 - 620 = 345 ps for its flop and output buffer, as at 850 MHz.
set result_outputs [get_ports {seq_settled seq_peeled seq_fault corr_data*}]
set_output_delay {*}$outside -max 620 $result_outputs
set_output_delay {*}$outside -min -10 $result_outputs
