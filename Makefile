# Sicily-SWD: synthesis, layout stages, equivalence and sign-off runs for the tile and the unit

TILE_BUILD ?= build/swd_tile
TOP_BUILD ?= build/swd_top
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
WINDOW_DEPTH ?= $(shell sed -n 's/.*int WINDOW_DEPTH = \([0-9]*\).*/\1/p' rtl/swd_pkg.sv)

# RTL lists as the sign-off configurations give them
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
TILE_RTL ?= $(call design_files,designs/swd_tile.json)
TOP_RTL ?= $(call design_files,design.json)

# Settings of a grade: its constraints, synthesis script, layout settings and
# the last routed stage. The released ones are the defaults.
TILE_CONSTRAINTS ?= constraints/swd_tile
TILE_SDC_FILES ?= $(wildcard constraints/swd_tile/*.sdc)
TILE_SYNTH_SCRIPT ?= tools/synth_tile.tcl
TILE_GRADE_SETTINGS ?=
TILE_ROUTED ?= 5_route
TILE_SIGNOFF_CONFIG ?= signoff/swd_tile.toml
TILE_DESIGN_JSON ?= designs/swd_tile.json
TOP_CONSTRAINTS ?= constraints/swd_top
TOP_SDC_FILES ?= $(wildcard constraints/swd_top/*.sdc)
TOP_SYNTH_SCRIPT ?= tools/synth_top.tcl
TOP_GRADE_SETTINGS ?=
TOP_ROUTED ?= 5_route

.DEFAULT_GOAL := ci
comma := ,

include tools/tools.mk
-include tools/pnr_tile.mk
-include tools/pnr_top.mk
-include tools/scan_sim.mk
-include tools/reset_sim.mk
-include tools/checks.mk
-include tools/power.mk
-include tools/handoff.mk
-include tools/ir.mk
-include tools/eco.mk
-include tools/grade.mk
-include tools/compact.mk

.PHONY: ci ci-flow bench mutants coverage bench-compact mutants-compact coverage-compact signoff handoff-1.0 signoff-tile signoff-top release-tile release-top doc-pictures layout-tile layout-top handoff synth-tile synth-top equiv-tile prove-synth-tile early-tile early-top FORCE
FORCE:

# $(call stamp,FILE,INPUTS,SETTINGS) rewrites FILE only when the inputs' contents or
# the settings change, so that a stage reruns on new content and not on new dates.
# Each call writes its own scratch file, since parallel steps stamp the same
# patched sources.
define stamp
	@mkdir -p $(dir $(1))
	@new=$(1).new.$$$$; { echo '$(3)'; md5sum $(2); } > $$new; \
	if cmp -s $$new $(1); then rm $$new; else mv $$new $(1); fi
endef

# $(call run,COMMAND,LOG,OUTPUT) runs a step with its log, and on failure shows the
# log's end and removes the output so that the step runs again.
define run
	@mkdir -p $(dir $(2))
	@echo "$(2)"
	@$(1) > $(2) 2>&1 || { tail -20 $(2); rm -f $(3); exit 1; }
endef

# $(call inline_sdc,MODE_FILE,OUTPUT) writes a mode's constraints as one file, with the
# project's own sourced files copied in.
define inline_sdc
	@awk '/^source constraints\// { while ((getline line < $$2) > 0) print line; close($$2); next } { print }' $(1) > $(2)
endef

# Tile synthesis
TILE_SYNTH_INPUTS = $(TILE_RTL) $(TILE_SYNTH_SCRIPT) tools/synth_common.tcl $(TILE_SDC_FILES)

$(TILE_BUILD)/.synth.inputs: FORCE
	$(call stamp,$@,$(TILE_SYNTH_INPUTS),WINDOW_DEPTH=$(WINDOW_DEPTH))

$(TILE_BUILD)/synth.v: $(TILE_BUILD)/.synth.inputs
	$(call run,$(SYNTH_TILE) $(TILE_RTL),$(TILE_BUILD)/logs/synth.log,$@)
	$(call inline_sdc,$(TILE_CONSTRAINTS)/func.sdc,$(TILE_BUILD)/synth.sdc)

synth-tile: $(TILE_BUILD)/synth.v

# Top synthesis, with the tile's slow view once its layout has written one
TILE_VIEW = $(wildcard $(TILE_BUILD)/swd_tile_slow.lib)
TOP_SYNTH_INPUTS = $(TOP_RTL) $(TOP_SYNTH_SCRIPT) tools/synth_common.tcl $(TOP_SDC_FILES) $(TILE_VIEW)

$(TOP_BUILD)/.synth.inputs: FORCE
	$(call stamp,$@,$(TOP_SYNTH_INPUTS),WINDOW_DEPTH=$(WINDOW_DEPTH))

$(TOP_BUILD)/synth.v: $(TOP_BUILD)/.synth.inputs
	$(call run,$(SYNTH_TOP) $(TOP_RTL),$(TOP_BUILD)/logs/synth.log,$@)
	$(call inline_sdc,$(TOP_CONSTRAINTS)/func.sdc,$(TOP_BUILD)/synth.sdc)

synth-top: $(TOP_BUILD)/synth.v

# Equivalence of the tile: the placed netlist with its scan chains, and the
# synthesised one on its own
TILE_PROOF_INPUTS = $(TILE_BUILD)/3_place.v $(TILE_BUILD)/synth.v $(TILE_RTL) $(PROVE_TILE_INPUTS)

$(TILE_BUILD)/.proof.inputs: $(TILE_BUILD)/3_place.v FORCE
	$(call stamp,$@,$(TILE_PROOF_INPUTS),WINDOW_DEPTH=$(WINDOW_DEPTH))

$(TILE_BUILD)/proof.pass: $(TILE_BUILD)/.proof.inputs
	@rm -f $@
	$(call run,$(PROVE_TILE) --scan $(TILE_BUILD)/3_place.v $(TILE_BUILD)/proof $(TILE_BUILD)/synth_stages $(TILE_RTL),$(TILE_BUILD)/logs/proof.log,$@)
	@touch $@

equiv-tile: $(TILE_BUILD)/proof.pass

TILE_SYNTH_PROOF_INPUTS = $(TILE_BUILD)/synth.v $(TILE_RTL) $(PROVE_TILE_INPUTS)

$(TILE_BUILD)/.synth_proof.inputs: $(TILE_BUILD)/synth.v FORCE
	$(call stamp,$@,$(TILE_SYNTH_PROOF_INPUTS),WINDOW_DEPTH=$(WINDOW_DEPTH))

$(TILE_BUILD)/synth_proof.pass: $(TILE_BUILD)/.synth_proof.inputs
	@rm -f $@
	$(call run,$(PROVE_TILE) $(TILE_BUILD)/synth.v $(TILE_BUILD)/synth_proof $(TILE_BUILD)/synth_stages $(TILE_RTL),$(TILE_BUILD)/logs/synth_proof.log,$@)
	@touch $@

prove-synth-tile: $(TILE_BUILD)/synth_proof.pass

# Early sign-off: the tile on its placed layout, the top on its synthesised netlist
TILE_EARLY_INPUTS = $(TILE_BUILD)/3_place.def $(TILE_SDC_FILES) $(wildcard signoff/swd_tile*.toml) $(TILE_DESIGN_JSON)

$(TILE_BUILD)/.early.inputs: $(TILE_BUILD)/3_place.def FORCE
	$(call stamp,$@,$(TILE_EARLY_INPUTS),)

$(TILE_BUILD)/early.pass: $(TILE_BUILD)/.early.inputs
	@rm -f $@
	$(call run,$(SIGNOFF) run $(TILE_SIGNOFF_CONFIG) --early $(TILE_BUILD)/3_place.def --out $(TILE_BUILD)/early,$(TILE_BUILD)/logs/early.log,$@)
	@tail -1 $(TILE_BUILD)/logs/early.log
	@touch $@

early-tile: $(TILE_BUILD)/early.pass

TOP_EARLY_INPUTS = $(TOP_BUILD)/synth.v $(wildcard constraints/swd_top/*.sdc) $(wildcard signoff/swd_top*.toml) design.json \
	$(wildcard $(TILE_BUILD)/swd_tile.lef $(TILE_BUILD)/swd_tile_*.lib)

$(TOP_BUILD)/.early.inputs: $(TOP_BUILD)/synth.v FORCE
	$(call stamp,$@,$(TOP_EARLY_INPUTS),)

$(TOP_BUILD)/early.pass: $(TOP_BUILD)/.early.inputs
	@rm -f $@
	$(call run,$(SIGNOFF) run signoff/swd_top.toml --early $(TOP_BUILD)/synth.v --out $(TOP_BUILD)/early,$(TOP_BUILD)/logs/early.log,$@)
	@tail -1 $(TOP_BUILD)/logs/early.log
	@touch $@

early-top: $(TOP_BUILD)/early.pass

# Layout stages come from the layout's own make includes
ifeq ($(wildcard tools/pnr_tile.mk),)
floorplan-tile scan-tile place-tile check-floorplan-tile:
	@echo "tools/pnr_tile.mk is missing, so the tile has no layout stages" >&2; exit 1
endif

ifeq ($(wildcard tools/pnr_top.mk),)
floorplan-top place-top:
	@echo "tools/pnr_top.mk is missing, so the top has no layout stages" >&2; exit 1
endif

# Testbench, RTL checks and the locked limits at both levels. Each sign-off run
# gets its own output folder, since a run empties its folder first.
SIGNOFF_JOBS ?= 8

bench:
	$(call run,$(SIGNOFF) run signoff/swd_tile.toml --only lock$(comma)design$(comma)bench -j $(SIGNOFF_JOBS) --out build/ci/bench_tile,build/ci/logs/bench_tile.log,)
	@tail -1 build/ci/logs/bench_tile.log
	$(call run,$(SIGNOFF) run signoff/swd_top.toml --only lock$(comma)design$(comma)bench -j $(SIGNOFF_JOBS) --out build/ci/bench_top,build/ci/logs/bench_top.log,)
	@tail -1 build/ci/logs/bench_top.log

# Mutants: the unit's draw covers every module, the tile's its own units
mutants:
	$(call run,$(SIGNOFF) run signoff/swd_top.toml --only mutants -j $(SIGNOFF_JOBS) --out build/ci/mutants_top,build/ci/logs/mutants_top.log,)
	@tail -1 build/ci/logs/mutants_top.log
	$(call run,$(SIGNOFF) run signoff/swd_tile.toml --only mutants -j $(SIGNOFF_JOBS) --out build/ci/mutants_tile,build/ci/logs/mutants_tile.log,)
	@tail -1 build/ci/logs/mutants_tile.log

coverage:
	$(call run,$(SIGNOFF) run signoff/swd_top.toml --only coverage -j $(SIGNOFF_JOBS) --out build/ci/coverage_top,build/ci/logs/coverage_top.log,)
	@tail -1 build/ci/logs/coverage_top.log
	$(call run,$(SIGNOFF) run signoff/swd_tile.toml --only coverage -j $(SIGNOFF_JOBS) --out build/ci/coverage_tile,build/ci/logs/coverage_tile.log,)
	@tail -1 build/ci/logs/coverage_tile.log

ci-flow: synth-tile place-tile check-floorplan-tile equiv-tile early-tile synth-top early-top

# The signed-off release (1.3, compact): locked limits, design checks and the
# bench of both levels on the patched sources, then mutants and coverage
bench-compact: eco-sources
	$(call run,$(SIGNOFF) run signoff/swd_tile_compact.toml --only lock$(comma)design$(comma)bench -j $(SIGNOFF_JOBS) --out build/ci/bench_tile_compact,build/ci/logs/bench_tile_compact.log,)
	@tail -1 build/ci/logs/bench_tile_compact.log
	$(call run,$(SIGNOFF) run signoff/swd_top_compact.toml --only lock$(comma)design$(comma)bench -j $(SIGNOFF_JOBS) --out build/ci/bench_top_compact,build/ci/logs/bench_top_compact.log,)
	@tail -1 build/ci/logs/bench_top_compact.log

mutants-compact: eco-sources
	$(call run,$(SIGNOFF) run signoff/swd_top_compact.toml --only mutants -j $(SIGNOFF_JOBS) --out build/ci/mutants_top_compact,build/ci/logs/mutants_top_compact.log,)
	@tail -1 build/ci/logs/mutants_top_compact.log
	$(call run,$(SIGNOFF) run signoff/swd_tile_compact.toml --only mutants -j $(SIGNOFF_JOBS) --out build/ci/mutants_tile_compact,build/ci/logs/mutants_tile_compact.log,)
	@tail -1 build/ci/logs/mutants_tile_compact.log

coverage-compact: eco-sources
	$(call run,$(SIGNOFF) run signoff/swd_top_compact.toml --only coverage -j $(SIGNOFF_JOBS) --out build/ci/coverage_top_compact,build/ci/logs/coverage_top_compact.log,)
	@tail -1 build/ci/logs/coverage_top_compact.log
	$(call run,$(SIGNOFF) run signoff/swd_tile_compact.toml --only coverage -j $(SIGNOFF_JOBS) --out build/ci/coverage_tile_compact,build/ci/logs/coverage_tile_compact.log,)
	@tail -1 build/ci/logs/coverage_tile_compact.log

# Every step runs even when an earlier one fails; the last line counts them.
# ci-flow-compact runs the compact tile's flow through global placement with
# its floorplan check and equivalence proof, and the early checks of both
# compact levels. Releases 1.0, 1.1 and 1.2 are not in CI (README, Status).
CI_STEPS = bench-compact mutants-compact coverage-compact ci-flow-compact

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Full build and sign-off of every level, outside CI. The tile is finished first
# and its final views written, so that the top's synthesis and layout read
# them; each level then gets its whole sign-off run, and the project's own
# checks follow.
layout-tile:
	$(MAKE) --no-print-directory views-tile gds-tile final-tile

layout-top:
	$(MAKE) --no-print-directory final-top gds-top

# Every whole run is recorded in runs/signoff.csv. A release run compares its
# figures with that record and allows nothing open, so it follows a recorded
# run, each level in a folder of its own.
SIGNOFF_FLAGS ?= --record
RELEASE_DIR = build/signoff/release

release-tile:
	$(call run,$(SIGNOFF) run signoff/swd_tile.toml -j $(SIGNOFF_JOBS) --release --out $(RELEASE_DIR)/swd_tile,$(RELEASE_DIR)/logs/swd_tile.log,)
	@tail -1 $(RELEASE_DIR)/logs/swd_tile.log
	@tail -1 $(RELEASE_DIR)/logs/swd_tile.log | grep -q '^SIGNOFF PASS'

release-top:
	$(call run,$(SIGNOFF) run signoff/swd_top.toml -j $(SIGNOFF_JOBS) --release --out $(RELEASE_DIR)/swd_top,$(RELEASE_DIR)/logs/swd_top.log,)
	@tail -1 $(RELEASE_DIR)/logs/swd_top.log
	@tail -1 $(RELEASE_DIR)/logs/swd_top.log | grep -q '^SIGNOFF PASS'

signoff-tile:
	$(call run,$(SIGNOFF) run signoff/swd_tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS),build/signoff/logs/swd_tile.log,)
	@tail -1 build/signoff/logs/swd_tile.log
	@tail -1 build/signoff/logs/swd_tile.log | grep -q '^SIGNOFF PASS'

signoff-top:
	$(call run,$(SIGNOFF) run signoff/swd_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS),build/signoff/logs/swd_top.log,)
	@tail -1 build/signoff/logs/swd_top.log
	@tail -1 build/signoff/logs/swd_top.log | grep -q '^SIGNOFF PASS'

# Release 1.1 is release 1.0 with the ECO on its top, so the tile's run and
# the top's after the ECO are the sign-off. Release 1.0's own top run and
# checks stay runnable by name (signoff-top, scan-sim-top and so on).
OWN_CHECKS_1_0 = scan-sim-tile scan-sim-top reset-sim-rtl reset-sim-top flat-timing metrics power-ratios ir-margin
OWN_CHECKS = scan-sim-tile scan-sim-eco reset-sim-rtl-eco reset-sim-eco flat-timing-eco metrics-eco power-ratios-eco ir-margin-eco
OWN_CHECKS_1000 = scan-sim-tile-1000 scan-sim-top-1000 reset-sim-rtl-1000 reset-sim-top-1000 flat-timing-1000 metrics-1000 \
	power-ratios-1000 ir-margin-1000

# Each step leaves passed or failed in its own file, with its log beside it.
# The tile's whole run comes first, since the top's run reads its result. The
# project's own checks then run one after another beside the top's run, which
# takes longest.
STEP_DIR = build/signoff/steps

$(STEP_DIR)/%: FORCE
	@mkdir -p $(STEP_DIR)
	@echo "== $*"
	@if $(MAKE) --no-print-directory $* > $@.log 2>&1; then echo passed > $@; echo "passed: $*"; \
	else echo failed > $@; echo "FAILED: $* ($@.log)"; tail -5 $@.log; fi

# Flat timing reads the wires that both sign-off runs extracted, and the IR
# margin the power check's full-load result.
$(STEP_DIR)/flat-timing: $(STEP_DIR)/signoff-top
$(STEP_DIR)/ir-margin: $(STEP_DIR)/power-ratios
$(STEP_DIR)/flat-timing-eco: $(STEP_DIR)/signoff-eco
$(STEP_DIR)/ir-margin-eco: $(STEP_DIR)/power-ratios-eco
$(STEP_DIR)/flat-timing-1000: $(STEP_DIR)/signoff-top-1000
$(STEP_DIR)/ir-margin-1000: $(STEP_DIR)/power-ratios-1000
$(STEP_DIR)/flat-timing-compact: $(STEP_DIR)/signoff-top-compact
$(STEP_DIR)/ir-margin-compact: $(STEP_DIR)/power-ratios-compact

# The signed-off release (1.3, compact). Release 1.0's tile and top are laid
# out first, because each compact level's frozen table starts from them. The
# compact tile's whole run comes first, since the top's run reads its result,
# and the own checks then run one after another beside the top's run.
SIGNOFF_STEPS_COMPACT = signoff-tile-compact signoff-top-compact $(OWN_CHECKS_COMPACT)

signoff:
	$(MAKE) --no-print-directory layout-tile
	$(MAKE) --no-print-directory layout-top
	$(MAKE) --no-print-directory layout-tile-compact
	$(MAKE) --no-print-directory layout-top-compact
	@rm -rf $(STEP_DIR)
	@$(MAKE) --no-print-directory SIGNOFF_JOBS=8 $(STEP_DIR)/signoff-tile-compact
	@$(MAKE) --no-print-directory -j 2 SIGNOFF_JOBS=8 $(STEP_DIR)/signoff-top-compact \
	    $(addprefix $(STEP_DIR)/,$(OWN_CHECKS_COMPACT))
	@passed=$$(grep -l '^passed$$' $(addprefix $(STEP_DIR)/,$(SIGNOFF_STEPS_COMPACT)) 2>/dev/null | wc -l); \
	total=$(words $(SIGNOFF_STEPS_COMPACT)); \
	echo "$$passed of $$total passed"; \
	test $$passed -eq $$total

# Hand-off views of both levels: GDS, abstract, Liberty by corner, netlists,
# extracted wires and the constraints by mode. The top is the one after the
# ECO (release 1.1); handoff-1.0 builds release 1.0's.
handoff:
	$(MAKE) --no-print-directory handoff-views handoff-manifest handoff-check $(HANDOFF_ECO_VARS)

handoff-1.0:
	$(MAKE) --no-print-directory handoff-views handoff-manifest handoff-check

# Pictures for the documents, scaled down from the final layouts' own pictures
doc-pictures:
	convert $(TOP_BUILD)/final.png -resize 900x -colors 64 doc/images/swd_top_routed.png
	convert $(TILE_BUILD)/final.png -resize 240x -colors 64 doc/images/swd_tile_routed.png
