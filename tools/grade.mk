# 1,000 MHz grade (release 1.2), included by the Makefile
#
# Release 1.1's function at a core clock of 1,000 ps in release 1.0's outlines
# and pins. Each level is built by the released rules in a folder of its own,
# with the grade's constraints, synthesis script and layout settings.

TILE_1000_BUILD ?= build/swd_tile_1000
TOP_1000_BUILD ?= build/swd_top_1000

GRADE_TILE_VARS = TILE_BUILD=$(TILE_1000_BUILD) TILE_CONSTRAINTS=constraints/swd_tile_1000 \
	TILE_SDC_FILES="$(wildcard constraints/swd_tile_1000/*.sdc) constraints/swd_tile/electrical.sdc" \
	TILE_SYNTH_SCRIPT=tools/synth_tile_1000.tcl TILE_GRADE_SETTINGS=flow/swd_tile/grade_1000.tcl \
	TILE_ROUTED=5_swap TILE_SIGNOFF_CONFIG=signoff/swd_tile_1000.toml TILE_DESIGN_JSON=designs/swd_tile_1000.json

GRADE_TOP_VARS = $(GRADE_TILE_VARS) TOP_BUILD=$(TOP_1000_BUILD) TOP_CONSTRAINTS=constraints/swd_top_1000 \
	TOP_SDC_FILES="$(wildcard constraints/swd_top_1000/*.sdc) $(filter-out %/clocks.sdc %/crossings.sdc %/capture.sdc,$(wildcard constraints/swd_top/*.sdc))" \
	TOP_SYNTH_SCRIPT=tools/synth_top_1000.tcl TOP_GRADE_SETTINGS=flow/swd_top/grade_1000.tcl \
	TOP_ROUTED=5_swap TOP_RTL="$(ECO_RTL)" TOP_GDS_FLAVOURS="L R SL"

.PHONY: layout-tile-1000 layout-top-1000

layout-tile-1000:
	$(MAKE) --no-print-directory $(GRADE_TILE_VARS) layout-tile

layout-top-1000: eco-sources
	$(MAKE) --no-print-directory $(GRADE_TOP_VARS) layout-top

# Setup of release 1.1's routed layouts at the grade's period, by class of
# path, with the released tile's views at the top
GRADE_TIMING_DIR ?= build/checks_1000/release_1_1
GRADE_TIMING = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(CHECKS_THREADS) OUT=$(GRADE_TIMING_DIR) \
	TIMER_SETTINGS="$(FLAT_TIMER_SETTINGS)" taskset -c $(CHECKS_CPUS) laypnr -exit

.PHONY: grade-timing-1.1

grade-timing-1.1:
	@mkdir -p $(GRADE_TIMING_DIR)
	$(call run,DESIGN=swd_tile DATABASE=$(TILE_BUILD) SDC_FILE=constraints/swd_tile_1000/func.sdc $(GRADE_TIMING) \
		flow/checks/grade_timing.tcl,$(GRADE_TIMING_DIR)/swd_tile.log,)
	$(call run,DESIGN=swd_top DATABASE=$(ECO_BUILD) TILE_VIEWS=$(TILE_BUILD) SDC_FILE=constraints/swd_top_1000/func.sdc \
		$(GRADE_TIMING) flow/checks/grade_timing.tcl,$(GRADE_TIMING_DIR)/swd_top.log,)
	@cat $(GRADE_TIMING_DIR)/swd_tile_summary.txt $(GRADE_TIMING_DIR)/swd_top_summary.txt

# Sign-off of both levels, recorded, then with the release bars. The tile's
# whole run comes first, since the top's run reads its result.
.PHONY: signoff-tile-1000 signoff-top-1000 release-tile-1000 release-top-1000 bench-tile-1000 bench-top-1000

signoff-tile-1000:
	$(call run,$(SIGNOFF) run signoff/swd_tile_1000.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS),build/signoff/logs/swd_tile_1000.log,)
	@tail -1 build/signoff/logs/swd_tile_1000.log
	@tail -1 build/signoff/logs/swd_tile_1000.log | grep -q '^SIGNOFF PASS'

signoff-top-1000: eco-sources
	$(call run,$(SIGNOFF) run signoff/swd_top_1000.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS),build/signoff/logs/swd_top_1000.log,)
	@tail -1 build/signoff/logs/swd_top_1000.log
	@tail -1 build/signoff/logs/swd_top_1000.log | grep -q '^SIGNOFF PASS'

release-tile-1000:
	$(call run,$(SIGNOFF) run signoff/swd_tile_1000.toml -j $(SIGNOFF_JOBS) --release --out $(RELEASE_DIR)/swd_tile_1000,$(RELEASE_DIR)/logs/swd_tile_1000.log,)
	@tail -1 $(RELEASE_DIR)/logs/swd_tile_1000.log
	@tail -1 $(RELEASE_DIR)/logs/swd_tile_1000.log | grep -q '^SIGNOFF PASS'

release-top-1000: eco-sources
	$(call run,$(SIGNOFF) run signoff/swd_top_1000.toml -j $(SIGNOFF_JOBS) --release --out $(RELEASE_DIR)/swd_top_1000,$(RELEASE_DIR)/logs/swd_top_1000.log,)
	@tail -1 $(RELEASE_DIR)/logs/swd_top_1000.log
	@tail -1 $(RELEASE_DIR)/logs/swd_top_1000.log | grep -q '^SIGNOFF PASS'

# Lock, design and bench checks, as CI runs them
bench-tile-1000:
	$(call run,$(SIGNOFF) run signoff/swd_tile_1000.toml --only lock$(comma)design$(comma)bench -j $(SIGNOFF_JOBS) \
		--out build/ci/bench_tile_1000,build/ci/logs/bench_tile_1000.log,)
	@tail -1 build/ci/logs/bench_tile_1000.log

bench-top-1000: eco-sources
	$(call run,$(SIGNOFF) run signoff/swd_top_1000.toml --only lock$(comma)design$(comma)bench -j $(SIGNOFF_JOBS) \
		--out build/ci/bench_top_1000,build/ci/logs/bench_top_1000.log,)
	@tail -1 build/ci/logs/bench_top_1000.log

# The project's own checks on the grade, each in a folder of its own, with the
# grade's layouts, constraints, clock and release 1.1's RTL and bench
GRADE_CHECKS_DIR = build/checks_1000
GRADE_CHECK_VARS = TILE_BUILD=$(TILE_1000_BUILD) TOP_BUILD=$(TOP_1000_BUILD)

# Power windows of 8,192 cycles at 1.0 ns, at the same cycles of each run as
# the released windows at 1.176 ns. The idle window stays inside the run's
# SRAM-quiet span, which the bench gives in ns.
GRADE_POWER_VARS = POWER_DIR=$(GRADE_CHECKS_DIR)/power POWER_DESIGN=designs/swd_top_1000.json \
	POWER_SDC=constraints/swd_top_1000/func.sdc POWER_PERIOD_ARGS=+period_ns=1.0 \
	POWER_WINDOW_full_load="6803 14995" POWER_WINDOW_workload="6803 14995" \
	POWER_WINDOW_quarter="13606 21798" POWER_WINDOW_idle="5100 13292" \
	POWER_SIM_SOURCES="$(ECO_SRC)/rtl/swd_pkg.sv $(ECO_SRC)/rtl/swd_tile_pkg.sv $(ECO_SRC)/tb/swd_ref_pkg.sv \
	$(GRADE_CHECKS_DIR)/power/cells.v $(ECO_SRC)/tb/fakeram_256x128.sv tests/power/sram_count.sv \
	$(TILE_1000_BUILD)/final.v $(TOP_1000_BUILD)/final.v $(ECO_SRC)/tb/swd_tb.sv"

.PHONY: scan-sim-tile-1000 scan-sim-top-1000 reset-sim-rtl-1000 reset-sim-top-1000 flat-timing-1000 \
	metrics-1000 power-ratios-1000 ir-margin-1000

scan-sim-tile-1000:
	$(MAKE) --no-print-directory scan-sim-tile $(GRADE_CHECK_VARS) SCAN_BUILD=$(GRADE_CHECKS_DIR)/scan

scan-sim-top-1000:
	$(MAKE) --no-print-directory scan-sim-top $(GRADE_CHECK_VARS) SCAN_BUILD=$(GRADE_CHECKS_DIR)/scan

reset-sim-rtl-1000: eco-sources
	$(MAKE) --no-print-directory reset-sim-rtl $(GRADE_CHECK_VARS) RESET_SIM_DIR=$(GRADE_CHECKS_DIR)/reset \
		RESET_SIM_RTL="$(ECO_RTL)"

reset-sim-top-1000:
	$(MAKE) --no-print-directory reset-sim-top $(GRADE_CHECK_VARS) RESET_SIM_DIR=$(GRADE_CHECKS_DIR)/reset

# The grade's tile port budgets, from constraints/swd_tile_1000/control.sdc
GRADE_FLAT_BUDGETS = rst_n 480 seq_cmd 480 seq_en 480 cfg_ 480 round_load 400 round_data 450 \
	seq_settled 650 seq_peeled 650 seq_fault 650 corr_data 650

flat-timing-1000:
	$(MAKE) --no-print-directory flat-timing $(GRADE_CHECK_VARS) TIMING_DIR=$(GRADE_CHECKS_DIR)/timing \
		FLAT_TOP_SPEF='$(FLAT_SIGNOFF)/swd_top_1000/parasitics/$$$$kit.spef' \
		FLAT_TILE_SPEF='$(FLAT_SIGNOFF)/swd_tile_1000/parasitics/$$$$kit.spef' \
		FLAT_LAYOUTS="$(TILE_1000_BUILD)/final.def:$(FLAT_SIGNOFF)/swd_tile_1000/report.json $(TOP_1000_BUILD)/final.def:$(FLAT_SIGNOFF)/swd_top_1000/report.json" \
		FLAT_SDC_func=constraints/swd_top_1000/func.sdc FLAT_SDC_shift=constraints/swd_top_1000/shift.sdc \
		FLAT_SDC_capture=constraints/swd_top_1000/capture.sdc FLAT_CROSSINGS=constraints/swd_top_1000/crossings.sdc \
		FLAT_BUDGETS="$(GRADE_FLAT_BUDGETS)"

metrics-1000:
	$(MAKE) --no-print-directory metrics $(GRADE_CHECK_VARS) METRICS_DIR=$(GRADE_CHECKS_DIR)/metrics \
		METRICS_TILE_SDC=constraints/swd_tile_1000/func.sdc METRICS_TOP_SDC=constraints/swd_top_1000/func.sdc

power-ratios-1000: eco-sources
	$(MAKE) --no-print-directory power-ratios $(GRADE_CHECK_VARS) $(GRADE_POWER_VARS)

ir-margin-1000:
	$(MAKE) --no-print-directory ir-margin $(GRADE_CHECK_VARS) $(GRADE_POWER_VARS) IR_DIR=$(GRADE_CHECKS_DIR)/ir \
		IR_CONFIG=signoff/swd_top_1000.layout.toml IR_FLOORPLAN_SOURCES=$(TOP_1000_BUILD)/power_sources.toml \
		IR_IMAGES=$(GRADE_CHECKS_DIR)/images IR_SRAM_MW=1.765

# Hand-off of release 1.2, in a folder of its own, with a check that its
# abstracts keep release 1.0's outline and pins
HANDOFF_1000 = build/handoff_1000
HANDOFF_1000_VARS = $(GRADE_TOP_VARS) HANDOFF=$(HANDOFF_1000) HANDOFF_CONSTRAINTS_swd_tile=constraints/swd_tile_1000 \
	HANDOFF_CONSTRAINTS_swd_top=constraints/swd_top_1000 HANDOFF_VIEW_BUDGETS="1000 488 650 480" \
	TILE_RUN="Grade layout 2, tile" TOP_RUN="Grade layout 2, top"

.PHONY: handoff-1000 handoff-lef-1000

handoff-1000:
	$(MAKE) --no-print-directory handoff-views handoff-manifest handoff-check $(HANDOFF_1000_VARS)
	$(MAKE) --no-print-directory handoff-lef-1000

# The released top's abstract comes from release 1.1's hand-off, whose top keeps
# release 1.0's outline and pins by its own sign-off.
handoff-lef-1000:
	@test -f $(HANDOFF)/swd_top/swd_top.lef || $(MAKE) --no-print-directory handoff
	python3 tests/handoff/lef_compare.py $(TILE_BUILD)/swd_tile.lef $(HANDOFF_1000)/swd_tile/swd_tile.lef
	python3 tests/handoff/lef_compare.py $(HANDOFF)/swd_top/swd_top.lef $(HANDOFF_1000)/swd_top/swd_top.lef

# CI: the grade's lock and design checks at both levels, and its tile flow
# through global placement with the floorplan check, the equivalence proof
# and the early check
.PHONY: design-1000 ci-flow-tile-1000

design-1000: eco-sources
	$(call run,$(SIGNOFF) run signoff/swd_tile_1000.toml --only lock$(comma)design -j $(SIGNOFF_JOBS) \
		--out build/ci/design_tile_1000,build/ci/logs/design_tile_1000.log,)
	@tail -1 build/ci/logs/design_tile_1000.log
	$(call run,$(SIGNOFF) run signoff/swd_top_1000.toml --only lock$(comma)design -j $(SIGNOFF_JOBS) \
		--out build/ci/design_top_1000,build/ci/logs/design_top_1000.log,)
	@tail -1 build/ci/logs/design_top_1000.log

ci-flow-tile-1000:
	$(MAKE) --no-print-directory $(GRADE_TILE_VARS) synth-tile place-tile check-floorplan-tile equiv-tile early-tile
