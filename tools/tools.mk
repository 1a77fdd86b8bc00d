# Synthesis, equivalence and sign-off commands, included by the Makefile

SYNTH_THREADS := 4

SYNTH_TILE = BUILD=$(TILE_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(SYNTH_THREADS) \
	WINDOW_DEPTH=$(WINDOW_DEPTH) gatesyn $(TILE_SYNTH_SCRIPT)

SYNTH_TOP = BUILD=$(TOP_BUILD) TILE_BUILD=$(TILE_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) \
	THREADS=$(SYNTH_THREADS) gatesyn $(TOP_SYNTH_SCRIPT)

# The equivalence job pins its own four threads
PROVE_TILE = PLATFORM_DIR=$(PLATFORM_DIR) WINDOW_DEPTH=$(WINDOW_DEPTH) tools/eqcheck/prove_tile.sh

PROVE_TILE_INPUTS := tools/eqcheck/prove_tile.sh tools/eqcheck/drop_ports.tcl \
	tools/eqcheck/swd_tile_synth.yaml tools/eqcheck/swd_tile_scan.yaml

SIGNOFF := signoff
