# Compact derivative (release 1.3), included by the Makefile
#
# Release 1.1's function at 850 MHz in a smaller tile and unit. Each level is
# built by the released rules in a folder of its own, with the derivative's
# constraints, synthesis script and layout settings, from the patched sources.

TILE_COMPACT_BUILD ?= build/swd_tile_compact
TOP_COMPACT_BUILD ?= build/swd_top_compact

COMPACT_TILE_VARS = TILE_BUILD=$(TILE_COMPACT_BUILD) TILE_CONSTRAINTS=constraints/swd_tile_compact \
	TILE_SDC_FILES="$(wildcard constraints/swd_tile_compact/*.sdc) $(filter-out %/control.sdc,$(wildcard constraints/swd_tile/*.sdc))" \
	TILE_SYNTH_SCRIPT=tools/synth_tile_compact.tcl TILE_GRADE_SETTINGS=flow/swd_tile/compact.tcl \
	TILE_ROUTED=5_route TILE_SIGNOFF_CONFIG=signoff/swd_tile_compact.toml TILE_DESIGN_JSON=designs/swd_tile_compact.json \
	TILE_RTL="$(call design_files,designs/swd_tile_compact.json)"

COMPACT_TOP_VARS = $(COMPACT_TILE_VARS) TOP_BUILD=$(TOP_COMPACT_BUILD) TOP_CONSTRAINTS=constraints/swd_top_eco \
	TOP_SDC_FILES="$(wildcard constraints/swd_top_eco/*.sdc) $(wildcard constraints/swd_top/*.sdc)" \
	TOP_SYNTH_SCRIPT=tools/synth_top_eco.tcl TOP_GRADE_SETTINGS=flow/swd_top/compact.tcl \
	TOP_ROUTED=5_route TOP_RTL="$(ECO_RTL)"

.PHONY: layout-tile-compact layout-top-compact place-tile-compact place-top-compact

place-tile-compact: eco-sources
	$(MAKE) --no-print-directory $(COMPACT_TILE_VARS) place-tile check-floorplan-tile

layout-tile-compact: eco-sources
	$(MAKE) --no-print-directory $(COMPACT_TILE_VARS) layout-tile

place-top-compact: eco-sources
	$(MAKE) --no-print-directory $(COMPACT_TOP_VARS) place-top

layout-top-compact: eco-sources
	$(MAKE) --no-print-directory $(COMPACT_TOP_VARS) layout-top

# Early sign-off of the unit on its synthesised netlist, with the compact
# tile's views
TOP_COMPACT_EARLY_INPUTS = $(TOP_COMPACT_BUILD)/synth.v $(wildcard constraints/swd_top_eco/*.sdc constraints/swd_top/*.sdc) \
	signoff/swd_top_compact.toml signoff/swd_top_compact.layout.toml eco/design.json \
	$(wildcard $(TILE_COMPACT_BUILD)/swd_tile.lef $(TILE_COMPACT_BUILD)/swd_tile_*.lib)

$(TOP_COMPACT_BUILD)/.early_unit.inputs: $(TOP_COMPACT_BUILD)/synth.v FORCE
	$(call stamp,$@,$(TOP_COMPACT_EARLY_INPUTS),)

$(TOP_COMPACT_BUILD)/early_unit.pass: $(TOP_COMPACT_BUILD)/.early_unit.inputs
	@rm -f $@
	$(call run,$(SIGNOFF) run signoff/swd_top_compact.toml --early $(TOP_COMPACT_BUILD)/synth.v --out $(TOP_COMPACT_BUILD)/early,$(TOP_COMPACT_BUILD)/logs/early.log,$@)
	@tail -1 $(TOP_COMPACT_BUILD)/logs/early.log
	@touch $@

.PHONY: early-top-compact ci-flow-compact

early-top-compact: eco-sources
	$(MAKE) --no-print-directory $(COMPACT_TOP_VARS) abstract-tile synth-top
	$(MAKE) --no-print-directory $(TOP_COMPACT_BUILD)/early_unit.pass

# CI: the derivative's tile flow through global placement with the floorplan
# check, the equivalence proof and the early check, and the unit's early check
ci-flow-compact: eco-sources
	$(MAKE) --no-print-directory $(COMPACT_TILE_VARS) synth-tile place-tile check-floorplan-tile equiv-tile early-tile
	$(MAKE) --no-print-directory early-top-compact

# Sign-off of both levels, recorded, then with the release bars
.PHONY: signoff-tile-compact signoff-top-compact release-tile-compact release-top-compact

signoff-tile-compact: eco-sources
	$(call run,$(SIGNOFF) run signoff/swd_tile_compact.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS),build/signoff/logs/swd_tile_compact.log,)
	@tail -1 build/signoff/logs/swd_tile_compact.log
	@tail -1 build/signoff/logs/swd_tile_compact.log | grep -q '^SIGNOFF PASS'

signoff-top-compact: eco-sources
	$(call run,$(SIGNOFF) run signoff/swd_top_compact.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS),build/signoff/logs/swd_top_compact.log,)
	@tail -1 build/signoff/logs/swd_top_compact.log
	@tail -1 build/signoff/logs/swd_top_compact.log | grep -q '^SIGNOFF PASS'

release-tile-compact: eco-sources
	$(call run,$(SIGNOFF) run signoff/swd_tile_compact.toml -j $(SIGNOFF_JOBS) --release --out $(RELEASE_DIR)/swd_tile_compact,$(RELEASE_DIR)/logs/swd_tile_compact.log,)
	@tail -1 $(RELEASE_DIR)/logs/swd_tile_compact.log
	@tail -1 $(RELEASE_DIR)/logs/swd_tile_compact.log | grep -q '^SIGNOFF PASS'

release-top-compact: eco-sources
	$(call run,$(SIGNOFF) run signoff/swd_top_compact.toml -j $(SIGNOFF_JOBS) --release --out $(RELEASE_DIR)/swd_top_compact,$(RELEASE_DIR)/logs/swd_top_compact.log,)
	@tail -1 $(RELEASE_DIR)/logs/swd_top_compact.log
	@tail -1 $(RELEASE_DIR)/logs/swd_top_compact.log | grep -q '^SIGNOFF PASS'

# The project's own checks on the derivative, each in a folder of its own,
# with its layouts and the patched RTL and bench
COMPACT_CHECKS_DIR = build/checks_compact
COMPACT_CHECK_VARS = TILE_BUILD=$(TILE_COMPACT_BUILD) TOP_BUILD=$(TOP_COMPACT_BUILD)

.PHONY: check-floorplan-compact scan-sim-tile-compact scan-sim-top-compact reset-sim-rtl-compact reset-sim-top-compact \
	flat-timing-compact metrics-compact power-ratios-compact ir-margin-compact

check-floorplan-compact:
	$(MAKE) --no-print-directory $(COMPACT_TILE_VARS) check-floorplan-tile

scan-sim-tile-compact:
	$(MAKE) --no-print-directory scan-sim-tile $(COMPACT_CHECK_VARS) SCAN_BUILD=$(COMPACT_CHECKS_DIR)/scan

scan-sim-top-compact:
	$(MAKE) --no-print-directory scan-sim-top $(COMPACT_CHECK_VARS) SCAN_BUILD=$(COMPACT_CHECKS_DIR)/scan

reset-sim-rtl-compact: eco-sources
	$(MAKE) --no-print-directory reset-sim-rtl $(COMPACT_CHECK_VARS) RESET_SIM_DIR=$(COMPACT_CHECKS_DIR)/reset \
		RESET_SIM_RTL="$(ECO_RTL)"

reset-sim-top-compact:
	$(MAKE) --no-print-directory reset-sim-top $(COMPACT_CHECK_VARS) RESET_SIM_DIR=$(COMPACT_CHECKS_DIR)/reset

# The derivative's tile port budgets, from constraints/swd_tile_compact/control.sdc.
# A group over its share is a miss, so the check fails on one.
COMPACT_FLAT_BUDGETS = rst_n 760 seq_cmd 760 seq_en 610 cfg_ 760 round_load 450 round_data 450 \
	seq_settled 870 seq_peeled 870 seq_fault 870 corr_data 560

flat-timing-compact: $(ECO_BUILD)/crossings.sdc
	$(MAKE) --no-print-directory flat-timing $(COMPACT_CHECK_VARS) TIMING_DIR=$(COMPACT_CHECKS_DIR)/timing \
		FLAT_TOP_SPEF='$(FLAT_SIGNOFF)/swd_top_compact/parasitics/$$$$kit.spef' \
		FLAT_TILE_SPEF='$(FLAT_SIGNOFF)/swd_tile_compact/parasitics/$$$$kit.spef' \
		FLAT_LAYOUTS="$(TILE_COMPACT_BUILD)/final.def:$(FLAT_SIGNOFF)/swd_tile_compact/report.json $(TOP_COMPACT_BUILD)/final.def:$(FLAT_SIGNOFF)/swd_top_compact/report.json" \
		FLAT_SDC_func=constraints/swd_top_eco/func.sdc FLAT_SDC_shift=constraints/swd_top_eco/shift.sdc \
		FLAT_CROSSINGS=$(ECO_BUILD)/crossings.sdc FLAT_BUDGETS="$(COMPACT_FLAT_BUDGETS)"
	@tail -1 $(COMPACT_CHECKS_DIR)/timing/slow_func_budgets.rpt
	@tail -1 $(COMPACT_CHECKS_DIR)/timing/slow_func_budgets.rpt | grep -q ' 0 over budget,'

metrics-compact:
	$(MAKE) --no-print-directory metrics $(COMPACT_CHECK_VARS) METRICS_DIR=$(COMPACT_CHECKS_DIR)/metrics \
		METRICS_TILE_SDC=constraints/swd_tile_compact/func.sdc METRICS_TOP_SDC=constraints/swd_top_eco/func.sdc

# The IR margin reads the power check's full-load result, so both pass the
# same power settings; otherwise the margin's rule would redo the bench runs
# with release 1.0's bench and design file.
COMPACT_POWER_VARS = POWER_DIR=$(COMPACT_CHECKS_DIR)/power \
	POWER_SDC=constraints/swd_top_eco/func.sdc POWER_DESIGN=eco/design.json \
	POWER_SIM_SOURCES="$(ECO_SRC)/rtl/swd_pkg.sv $(ECO_SRC)/rtl/swd_tile_pkg.sv $(ECO_SRC)/tb/swd_ref_pkg.sv \
	$(COMPACT_CHECKS_DIR)/power/cells.v $(ECO_SRC)/tb/fakeram_256x128.sv tests/power/sram_count.sv \
	$(TILE_COMPACT_BUILD)/final.v $(TOP_COMPACT_BUILD)/final.v $(ECO_SRC)/tb/swd_tb.sv"

power-ratios-compact: eco-sources
	$(MAKE) --no-print-directory power-ratios $(COMPACT_CHECK_VARS) $(COMPACT_POWER_VARS)

ir-margin-compact: eco-sources
	$(MAKE) --no-print-directory ir-margin $(COMPACT_CHECK_VARS) $(COMPACT_POWER_VARS) \
		IR_DIR=$(COMPACT_CHECKS_DIR)/ir IR_CONFIG=signoff/swd_top_compact.layout.toml \
		IR_FLOORPLAN_SOURCES=$(TOP_COMPACT_BUILD)/power_sources.toml IR_IMAGES=$(COMPACT_CHECKS_DIR)/images

OWN_CHECKS_COMPACT = check-floorplan-compact scan-sim-tile-compact scan-sim-top-compact reset-sim-rtl-compact \
	reset-sim-top-compact flat-timing-compact metrics-compact power-ratios-compact ir-margin-compact

# Estimated congestion of the placed compact tile, read by column before
# routing, since the lane pins crowd the east and west edges
.PHONY: congestion-tile-compact

$(TILE_COMPACT_BUILD)/3_place_congestion.png: $(TILE_COMPACT_BUILD)/3_place.odb flow/common/congestion.tcl tests/congestion/bands.py
	$(call run,QT_QPA_PLATFORM=offscreen DEF=$(TILE_COMPACT_BUILD)/3_place.def IMAGE=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
		openroad -no_splash -exit flow/common/congestion.tcl,$(TILE_COMPACT_BUILD)/logs/3_place_congestion.log,$@)
	python3 tests/congestion/bands.py $@.csv > $(TILE_COMPACT_BUILD)/reports/place_congestion_columns.rpt
	@cat $(TILE_COMPACT_BUILD)/reports/place_congestion_columns.rpt

congestion-tile-compact: $(TILE_COMPACT_BUILD)/3_place_congestion.png

# Pictures for the documents, scaled down from the layouts' own pictures
.PHONY: doc-pictures-compact

doc-pictures-compact: $(TILE_COMPACT_BUILD)/3_place_congestion.png
	$(MAKE) --no-print-directory $(COMPACT_TILE_VARS) image-tile
	convert $(TOP_COMPACT_BUILD)/final.png -resize 900x -colors 64 doc/images/swd_top_compact_routed.png
	convert $(TOP_COMPACT_BUILD)/3_place.png -resize 900x -colors 64 doc/images/swd_top_compact_placed.png
	convert $(TILE_COMPACT_BUILD)/final.png -resize 240x -colors 64 doc/images/swd_tile_compact_routed.png
	convert $(TILE_COMPACT_BUILD)/3_place.png -resize 240x -colors 64 doc/images/swd_tile_compact_placed.png
	convert $(TILE_COMPACT_BUILD)/3_place_congestion.png -resize 240x -colors 64 doc/images/swd_tile_compact_congestion.png
