# Sequencer, round data and results
#
# The top's wires are those of the 850 MHz grade. Its routed layout uses more
# than the 850 MHz grade's 400 ps outside on the sequencer inputs and about
# 620 ps on the results, so these shares grow, and the tile gives up the rest
# of the shorter cycle. Every minimum is -10 ps to keep the 10 ps of hold
# margin at the tile's ports.

# Sequencer commands, configuration and reset
#
# A sequencer flop clocked late on the top's tree (about 140 ps to its output)
# and about 230 um of buffered wire to tile 0 or 7 (about 330 ps), as the grade's
# top reads it. The reset starts at the core reset synchroniser in the south band
# instead, and takes as long. The tile keeps 965 - 480 = 485 ps.
set sequencer_inputs [get_ports {rst_n seq_cmd* cfg_*}]
set_input_delay {*}$outside -max 480 $sequencer_inputs
set_input_delay {*}$outside -min -10 $sequencer_inputs

# Staging load
#
# round_load has the largest load inside the tile (a buffer tree to 128 staging
# enables) and a short path outside, so it keeps the 400 ps of the 850 MHz split
# and 565 ps inside.
set_input_delay {*}$outside -max 400 [get_ports round_load]
set_input_delay {*}$outside -min -10 [get_ports round_load]

# Root clock gate enable
#
# The gate is clocked about one insertion delay (about 280 ps) ahead of the
# registers' mean arrival, which leaves about 1000 - 280 - 35 = 685 ps from the
# sequencer flop to the gate. The outside takes 480 ps like the other sequencer
# signals, and the tile about 205 ps for its port buffer, the wire to the gate and
# the gate's setup.
set_input_delay {*}$outside -max 480 [get_ports seq_en]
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
# The commit path from tile 7 takes about 620 ps outside on the grade's top:
# about 240 ps of wire to the sequencer, 270 ps for the AND of eight, the pointer
# compare and the commit flop's setup, and about 100 ps of clock skew between
# tile 7 and the sequencer. The outside gets 650 ps, which leaves the tile
# 965 - 650 = 315 ps for its flop and output buffer.
set result_outputs [get_ports {seq_settled seq_peeled seq_fault corr_data*}]
set_output_delay {*}$outside -max 650 $result_outputs
set_output_delay {*}$outside -min -10 $result_outputs
