# Sequencer, round data and results
#
# Estimates at the slow corner with the 5% derate: flop clock to output 80 ps,
# buffered wire about 0.8 ps/um on M4 and M5, setup 30 ps. Every minimum is -10 ps
# to keep the 10 ps of hold margin at the tile's ports.

# Sequencer commands, staging load, configuration and reset
#
# Each starts at a sequencer flop in the channel under the tile row and crosses
# about 230 um: 80 + 190 = 270 ps, with 130 ps more for the top's buffer tree and
# skew between tiles. That leaves 1141 - 400 = 741 ps inside the tile, where
# round_load alone has real work (a buffer tree to 128 staging enables).
set sequencer_inputs [get_ports {rst_n seq_cmd* round_load cfg_*}]
set_input_delay {*}$outside -max 400 $sequencer_inputs
set_input_delay {*}$outside -min -10 $sequencer_inputs

# Root clock gate enable
#
# seq_en has no logic between port and gate, but the gate is clocked about one
# insertion delay (about 280 ps) ahead of the registers' mean arrival, from which
# this delay counts. That leaves about 900 ps from the sequencer flop to the gate.
# The outside keeps the same 400 ps as the other sequencer signals, and the tile
# about 900 - 35 - 400 = 465 ps for the wire to the gate and its setup.
set_input_delay {*}$outside -max 400 [get_ports seq_en]
set_input_delay {*}$outside -min -10 [get_ports seq_en]

# Round data
#
# SRAM clock to output is 218 ps typical, 240 ps with the 10% derate on the macro,
# then about 90 um up to the tile (70 ps). With 140 ps for the top's repair and the
# SRAM clock placement, 450 ps lie outside and 691 ps inside.
set_input_delay {*}$outside -max 450 [get_ports round_data*]
set_input_delay {*}$outside -min -10 [get_ports round_data*]

# Flags and correction register
#
# All leave from output flops (80 ps) and cross about 230 um to the sequencer or the
# packer (190 ps). The commit path at the top then adds the AND of eight tiles, the
# pointer compare and the commit flop's setup, about 130 ps. The tile keeps
# 1141 - 800 = 341 ps for its flop and output buffer, and the top gets 800 ps for
# at most 320 ps of work.
set result_outputs [get_ports {seq_settled seq_peeled seq_fault corr_data*}]
set_output_delay {*}$outside -max 800 $result_outputs
set_output_delay {*}$outside -min -10 $result_outputs
