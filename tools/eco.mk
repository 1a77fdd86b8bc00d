# Release 1.1: the functional ECO on release 1.0's routed top, included by the Makefile
#
# rtl/ and tb/ stay as released. The patches in eco/ are applied to copies under
# the ECO's build folder, the patched RTL is synthesised with the released
# script's settings, and the cones that differ are brought into the routed top.

ECO_BUILD ?= build/swd_top_eco
ECO_SRC = $(ECO_BUILD)/src
ECO_PATCHES = eco/rtl.patch eco/bench.patch
ECO_RTL = $(call design_files,eco/design.json)
ECO_SCOPE = u_regs.
ECO_THREADS := 8
ECO_CPUS ?= 0-7

SYNTH_TOP_ECO = BUILD=$(ECO_BUILD) TILE_BUILD=$(TILE_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) \
	THREADS=$(SYNTH_THREADS) gatesyn tools/synth_top_eco.tcl
PNR_ECO = BUILD=$(ECO_BUILD) TILE_VIEWS=$(TILE_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(ECO_THREADS) \
	WINDOW_DEPTH=$(WINDOW_DEPTH) taskset -c $(ECO_CPUS) laypnr -exit

.PHONY: eco-sources eco-synth eco-cones eco-layout eco-gds eco-picture layout-eco

# The own checks below run the released rules on the ECO's folder, and there
# the ECO's own build rules would name the same files.
ifneq ($(abspath $(ECO_BUILD)),$(abspath $(TOP_BUILD)))

# Patched sources
ECO_SOURCE_INPUTS = $(wildcard rtl/*.sv tb/*.sv tb/*.f) $(ECO_PATCHES)

$(ECO_SRC)/.inputs: FORCE
	$(call stamp,$@,$(ECO_SOURCE_INPUTS),)

$(ECO_SRC)/.applied: $(ECO_SRC)/.inputs
	@rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	@mkdir -p $(ECO_SRC)
	@cp -r rtl tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	    echo "patch $$patch"; patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; \
	done
	@touch $@

$(ECO_RTL): $(ECO_SRC)/.applied

eco-sources: $(ECO_SRC)/.applied

# Synthesis of the patched RTL
ECO_SYNTH_INPUTS = $(ECO_RTL) tools/synth_top_eco.tcl tools/synth_common.tcl $(wildcard constraints/swd_top/*.sdc) \
	$(wildcard constraints/swd_top_eco/*.sdc) $(TILE_VIEW)

$(ECO_BUILD)/.synth.inputs: $(ECO_SRC)/.applied FORCE
	$(call stamp,$@,$(ECO_SYNTH_INPUTS),WINDOW_DEPTH=$(WINDOW_DEPTH))

$(ECO_BUILD)/synth.v: $(ECO_BUILD)/.synth.inputs
	$(call run,$(SYNTH_TOP_ECO) $(ECO_RTL),$(ECO_BUILD)/logs/synth.log,$@)

eco-synth: $(ECO_BUILD)/synth.v

# Cones that differ between the released and the patched netlist
ECO_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(TILE_BUILD)/swd_tile.lef
ECO_LIBERTY = $(foreach vt,LVT RVT,$(foreach family,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(family)))

$(ECO_BUILD)/cones.tcl: $(TOP_BUILD)/synth.v $(ECO_BUILD)/synth.v flow/eco/netlist_cones.py
	@mkdir -p $(ECO_BUILD)/reports
	$(call run,python3 flow/eco/netlist_cones.py --released $(TOP_BUILD)/synth.v --patched $(ECO_BUILD)/synth.v \
		$(addprefix --lef ,$(ECO_LEFS)) $(addprefix --liberty ,$(ECO_LIBERTY)) --scope $(ECO_SCOPE) \
		--output $@ --report $(ECO_BUILD)/reports/cones.rpt,$(ECO_BUILD)/logs/cones.log,$@)
	@cat $(ECO_BUILD)/reports/cones.rpt

eco-cones: $(ECO_BUILD)/cones.tcl

# The ECO on the routed top. It starts from release 1.0's final database and
# reruns when the content of that layout's DEF or of its own inputs changes.
ECO_LAYOUT_INPUTS = $(TOP_BUILD)/final.def $(ECO_BUILD)/cones.tcl flow/swd_top/eco.tcl flow/common/scan.tcl \
	$(TOP_BACKEND_SETUP) $(wildcard constraints/swd_top_eco/*.sdc)

$(ECO_BUILD)/.layout.inputs: $(ECO_BUILD)/cones.tcl FORCE
	$(call stamp,$@,$(ECO_LAYOUT_INPUTS),)

$(ECO_BUILD)/6_final.spef: $(ECO_BUILD)/.layout.inputs
	$(call run,ECO_START=$(TOP_BUILD)/6_final.odb ECO_CONES=$(ECO_BUILD)/cones.tcl \
		SDC_FILE=constraints/swd_top_eco/flow.sdc $(PNR_ECO) flow/swd_top/eco.tcl,$(ECO_BUILD)/logs/eco.log,$@)

$(ECO_BUILD)/6_final.odb $(ECO_BUILD)/final.def $(ECO_BUILD)/final.v: $(ECO_BUILD)/6_final.spef

$(ECO_BUILD)/final.png: $(ECO_BUILD)/final.def flow/swd_top/picture.tcl
	$(call run,QT_QPA_PLATFORM=offscreen DEF=$(ECO_BUILD)/final.def PICTURE=$@ BUILD=$(ECO_BUILD) TILE_VIEWS=$(TILE_BUILD) \
		PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_splash -exit flow/swd_top/picture.tcl,$(ECO_BUILD)/logs/final_picture.log,$@)

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.def flow/common/gds_merge.py $(TILE_BUILD)/final.gds $(TILE_BUILD)/swd_tile.lef
	$(call run,$(PYTHON_EXE) flow/common/gds_merge.py --def $(ECO_BUILD)/final.def \
		--tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
		$(foreach vt,$(TOP_GDS_FLAVOURS),--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef \
		--gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
		--lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(if $(TOP_SRAM_GDS),--gds $(TOP_SRAM_GDS),--allow-empty fakeram_256x128) \
		--lef $(TILE_BUILD)/swd_tile.lef --gds $(TILE_BUILD)/final.gds --output $@,$(ECO_BUILD)/logs/final_gds.log,$@)

eco-layout: $(ECO_BUILD)/6_final.spef
eco-gds: $(ECO_BUILD)/final.gds
eco-picture: $(ECO_BUILD)/final.png

layout-eco: eco-layout eco-gds eco-picture

endif

# Sign-off of the top after the ECO, recorded, then with the release bars
.PHONY: bench-eco signoff-eco release-eco

bench-eco: eco-sources
	$(call run,$(SIGNOFF) run signoff/swd_top_eco.toml --only lock$(comma)design$(comma)bench -j $(SIGNOFF_JOBS) \
		--out build/ci/bench_eco,build/ci/logs/bench_eco.log,)
	@tail -1 build/ci/logs/bench_eco.log

signoff-eco: eco-sources
	$(call run,$(SIGNOFF) run signoff/swd_top_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS),build/signoff/logs/swd_top_eco.log,)
	@tail -1 build/signoff/logs/swd_top_eco.log
	@tail -1 build/signoff/logs/swd_top_eco.log | grep -q '^SIGNOFF PASS'

release-eco: eco-sources
	$(call run,$(SIGNOFF) run signoff/swd_top_eco.toml -j $(SIGNOFF_JOBS) --release --out $(RELEASE_DIR)/swd_top_eco,$(RELEASE_DIR)/logs/swd_top_eco.log,)
	@tail -1 $(RELEASE_DIR)/logs/swd_top_eco.log
	@tail -1 $(RELEASE_DIR)/logs/swd_top_eco.log | grep -q '^SIGNOFF PASS'

# Block bench of the core register half, carry run, in Poppy on the patched
# sources as they stand in the ECO's folder. It has no rule that remakes them,
# so that a fault written into that copy is simulated as written.
REGS_CORE_DIR = build/checks_eco/regs_core
REGS_CORE_FILES = $(ECO_SRC)/rtl/clock_gate.sv $(ECO_SRC)/rtl/sync_2ff.sv $(ECO_SRC)/rtl/swd_regs_core.sv \
	$(ECO_SRC)/tb/swd_regs_core_tb.sv
REGS_CORE_SIM = timeout 900 poppy sim --top swd_regs_core_tb --seed 1

.PHONY: bench-regs-core

$(REGS_CORE_DIR)/cells.v: tests/netlist/cell_models.py
	@mkdir -p $(dir $@)
	python3 tests/netlist/cell_models.py $@

# Passes only on exit 0 together with the bench's PASS line
bench-regs-core: $(REGS_CORE_DIR)/cells.v
	@for file in $(REGS_CORE_FILES); do test -f $$file || { echo "missing $$file (make eco-sources)"; exit 1; }; done
	@echo "$(REGS_CORE_DIR)/carry.log"
	@status=0; $(REGS_CORE_SIM) $< $(REGS_CORE_FILES) +test=carry > $(REGS_CORE_DIR)/carry.log 2>&1 || status=$$?; \
	grep -E '^(BENCH|regs core bench|stall cycles)' $(REGS_CORE_DIR)/carry.log; \
	if [ $$status -ne 0 ] || ! grep -qx 'BENCH PASS' $(REGS_CORE_DIR)/carry.log; then \
	    tail -3 $(REGS_CORE_DIR)/carry.log; echo "block bench failed (exit code $$status)"; exit 1; \
	fi

# Hand-off of release 1.1: the tile as released and the top after the ECO
HANDOFF_ECO_VARS = TOP_BUILD=$(ECO_BUILD) HANDOFF_CONSTRAINTS_swd_top=constraints/swd_top_eco TOP_RUN="top ECO 1"

# The project's own checks on the top after the ECO, each in a folder of its
# own, with the patched RTL and bench where they read them
ECO_CHECKS_DIR = build/checks_eco
ECO_CHECK_VARS = TOP_BUILD=$(ECO_BUILD)
ECO_BENCH = $(ECO_SRC)/tb/swd_tb.sv

.PHONY: scan-sim-eco reset-sim-rtl-eco reset-sim-eco flat-timing-eco metrics-eco power-ratios-eco ir-margin-eco

scan-sim-eco:
	$(MAKE) --no-print-directory scan-sim-top $(ECO_CHECK_VARS) SCAN_BUILD=$(ECO_CHECKS_DIR)/scan

reset-sim-rtl-eco: eco-sources
	$(MAKE) --no-print-directory reset-sim-rtl $(ECO_CHECK_VARS) RESET_SIM_DIR=$(ECO_CHECKS_DIR)/reset \
		RESET_SIM_RTL="$(ECO_RTL)"

reset-sim-eco:
	$(MAKE) --no-print-directory reset-sim-top $(ECO_CHECK_VARS) RESET_SIM_DIR=$(ECO_CHECKS_DIR)/reset

# The capture sessions mask hold at the endpoints of every crossing, the
# released ones and those of the ECO.
$(ECO_BUILD)/crossings.sdc: constraints/swd_top/crossings.sdc constraints/swd_top_eco/crossings.sdc
	@mkdir -p $(dir $@)
	@{ echo "# Generated by tools/eco.mk from the released and the ECO's crossings"; cat $^; } > $@

flat-timing-eco: $(ECO_BUILD)/crossings.sdc
	$(MAKE) --no-print-directory flat-timing $(ECO_CHECK_VARS) TIMING_DIR=$(ECO_CHECKS_DIR)/timing \
		FLAT_TOP_SPEF='$(FLAT_SIGNOFF)/swd_top_eco/parasitics/$$$$kit.spef' \
		FLAT_LAYOUTS="$(TILE_BUILD)/final.def:$(FLAT_SIGNOFF)/swd_tile/report.json $(ECO_BUILD)/final.def:$(FLAT_SIGNOFF)/swd_top_eco/report.json" \
		FLAT_SDC_func=constraints/swd_top_eco/func.sdc FLAT_CROSSINGS=$(ECO_BUILD)/crossings.sdc

metrics-eco:
	$(MAKE) --no-print-directory metrics $(ECO_CHECK_VARS) METRICS_DIR=$(ECO_CHECKS_DIR)/metrics

power-ratios-eco: eco-sources
	$(MAKE) --no-print-directory power-ratios $(ECO_CHECK_VARS) POWER_DIR=$(ECO_CHECKS_DIR)/power \
		POWER_SIM_SOURCES="$(ECO_SRC)/rtl/swd_pkg.sv $(ECO_SRC)/rtl/swd_tile_pkg.sv $(ECO_SRC)/tb/swd_ref_pkg.sv \
		$(ECO_CHECKS_DIR)/power/cells.v $(ECO_SRC)/tb/fakeram_256x128.sv tests/power/sram_count.sv $(TILE_BUILD)/final.v \
		$(ECO_BUILD)/final.v $(ECO_BENCH)"

ir-margin-eco:
	$(MAKE) --no-print-directory ir-margin $(ECO_CHECK_VARS) POWER_DIR=$(ECO_CHECKS_DIR)/power IR_DIR=$(ECO_CHECKS_DIR)/ir \
		IR_FLOORPLAN_SOURCES=$(TOP_BUILD)/power_sources.toml IR_IMAGES=$(ECO_CHECKS_DIR)/images
