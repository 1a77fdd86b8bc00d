# Power of the routed unit in the bench's load runs, on Poppy and laypnr, included by the Makefile

POWER_THREADS := 4
POWER_CPUS ?= 11-14
POWER_DIR ?= build/checks/power
POWER_TOP_NETLIST ?= $(TOP_BUILD)/final.v
POWER_TOP_SPEF ?= $(TOP_BUILD)/6_final.spef
POWER_TILE_NETLIST ?= $(TILE_BUILD)/final.v
POWER_TILE_SPEF ?= $(TILE_BUILD)/6_final.spef
POWER_RUNS = full_load workload quarter idle
POWER_DESIGN ?= design.json
POWER_SDC ?= constraints/swd_top/func.sdc
# Added to every run, for a grade whose clock is not the bench's own
POWER_PERIOD_ARGS ?=

# Windows in ns, 8192 core cycles each, inside the steady span of the load
# runs and inside the idle run's SRAM-quiet window
POWER_WINDOW_full_load ?= 8000 17633.792
POWER_WINDOW_workload ?= 8000 17633.792
POWER_WINDOW_quarter ?= 16000 25633.792
POWER_WINDOW_idle ?= 5100 14733.792

# POWER_ARGS_<run> on the command line stands in for design.json's bench line
# of that run, for a run that design.json does not list yet.
POWER_ARGS_full_load ?=
POWER_ARGS_workload ?=
# The bench list holds twelve runs at most, so quarter load is run from here,
# at the full-load error rate.
POWER_ARGS_quarter ?= +test=quarter +error_ppm=36875
POWER_ARGS_idle ?=

.PHONY: power-ratios

# Gate-level bench
# Cell internals stay out of the dump, which needs only the nets between cells.
# Names that begin with an underscore are traced too, since most of the
# netlists' nets are numbered that way.
POWER_SIM = $(POWER_DIR)/obj/activity
POWER_SIM_SOURCES = rtl/swd_pkg.sv rtl/swd_tile_pkg.sv tb/swd_ref_pkg.sv $(POWER_DIR)/cells.v tb/fakeram_256x128.sv \
	tests/power/sram_count.sv $(POWER_TILE_NETLIST) $(POWER_TOP_NETLIST) tb/swd_tb.sv

$(POWER_DIR)/cells.v: tests/netlist/cell_models.py
	@mkdir -p $(dir $@)
	@python3 tests/netlist/cell_models.py $@.models
	@{ echo '/*verilator tracing_off*/'; cat $@.models; } > $@
	@rm $@.models

# The netlists are read, never made here, so that this check cannot start the
# layout flow: the stamps follow their contents instead.
$(POWER_DIR)/.sim.inputs: $(POWER_DIR)/cells.v FORCE
	$(call stamp,$@,$(POWER_SIM_SOURCES) tests/power/activity.cpp,)

$(POWER_SIM): $(POWER_DIR)/.sim.inputs
	@rm -rf $(POWER_DIR)/obj
	$(call run,taskset -c $(POWER_CPUS) poppy verilate --cc --exe --build -j $(POWER_THREADS) --timing \
	    --trace --trace-underscore --timescale 1ns/1ps --x-initial unique --x-assign unique \
	    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --top-module swd_tb --prefix Vactivity \
	    --Mdir $(POWER_DIR)/obj -o activity $(POWER_SIM_SOURCES) tests/power/activity.cpp,$(POWER_DIR)/logs/build.log,$@)

# Bench runs, each with the plusargs that design.json gives it, and its dump
POWER_LOGS = $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run)/sim.log)
POWER_PLUSARGS = python3 -c 'import json, sys; print(*[a for a in json.load(open("$(POWER_DESIGN)"))["bench"]["plusargs"] \
	if a.split()[0] == "+test=" + sys.argv[1]])'

power_args = $(or $(POWER_ARGS_$(1)),$(shell $(POWER_PLUSARGS) $(1)))

POWER_RUN_SETTINGS = $(foreach run,$(POWER_RUNS),$(run) $(call power_args,$(run)) $(POWER_PERIOD_ARGS) $(POWER_WINDOW_$(run));)

$(POWER_DIR)/.run.inputs: FORCE
	$(call stamp,$@,tests/power/sram_count.sv,$(POWER_RUN_SETTINGS))

$(POWER_LOGS): $(POWER_DIR)/%/sim.log: $(POWER_SIM) $(POWER_DIR)/.run.inputs
	@mkdir -p $(dir $@)
	@rm -f $@ $(dir $@)activity.vcd
	@echo $@
	@plusargs='$(call power_args,$*)'; \
	test -n "$$plusargs" || { echo "design.json has no bench run +test=$*, nor is POWER_ARGS_$* given" >&2; exit 1; }; \
	echo "PLUSARGS $$plusargs" > $@.run; \
	taskset -c $(POWER_CPUS) $(POWER_SIM) $$plusargs $(POWER_PERIOD_ARGS) +verilator+rand+reset+2 +verilator+seed+1 \
	    +power_from_ns=$(word 1,$(POWER_WINDOW_$*)) +power_to_ns=$(word 2,$(POWER_WINDOW_$*)) \
	    +power_vcd=$(dir $@)activity.vcd >> $@.run 2>&1 || { tail -20 $@.run; exit 1; }; \
	grep -q '^BENCH PASS$$' $@.run || { grep 'BENCH FAIL' $@.run | head -20; exit 1; }; \
	mv $@.run $@

# Power of each window at TT
POWER_RESULTS = $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run)/power.txt)

$(POWER_DIR)/.power.inputs: FORCE
	$(call stamp,$@,flow/checks/power.tcl flow/swd_top/settings.tcl $(POWER_TOP_NETLIST) $(POWER_TOP_SPEF) \
	    $(POWER_TILE_NETLIST) $(POWER_TILE_SPEF) $(wildcard constraints/swd_top/*.sdc) $(POWER_SDC),)

$(POWER_RESULTS): $(POWER_DIR)/%/power.txt: $(POWER_DIR)/%/sim.log $(POWER_DIR)/.power.inputs
	@rm -f $@
	$(call run,PLATFORM_DIR=$(PLATFORM_DIR) THREADS=1 SDC_FILE=$(POWER_SDC) TOP_NETLIST=$(POWER_TOP_NETLIST) TOP_SPEF=$(POWER_TOP_SPEF) \
	    TILE_NETLIST=$(POWER_TILE_NETLIST) TILE_SPEF=$(POWER_TILE_SPEF) ACTIVITY=$(POWER_DIR)/$*/activity.vcd \
	    ACTIVITY_SCOPE=TOP/swd_tb/dut OUT=$(POWER_DIR)/$* $(if $(filter full_load,$*),INSTANCE_POWER=$(POWER_DIR)/$*/instances.tsv) \
	    taskset -c $(POWER_CPUS) laypnr -exit flow/checks/power.tcl,$(POWER_DIR)/$*/power.log,$@)

power-ratios: $(POWER_RESULTS)
	@python3 tests/power/ratios.py $(POWER_DIR) $(POWER_DESIGN) > $(POWER_DIR)/ratios.rpt; status=$$?; \
	cat $(POWER_DIR)/ratios.rpt; exit $$status
