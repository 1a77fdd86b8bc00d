# Flat timing and layout metrics of the routed unit on laypnr, included by the Makefile

CHECKS_THREADS := 4
CHECKS_CPUS ?= 11-14

CHECKS_RUN = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(CHECKS_THREADS) taskset -c $(CHECKS_CPUS) laypnr -exit

.PHONY: flat-timing metrics

# Flat timing, one session for each corner and mode. Setup is read at the slow
# corner, hold at both. Every session runs even when an earlier one fails.
#
# The wires are those that the sign-off runs of both levels extracted at the
# session's corner, and each run's report must name the current DEF. laypnr's
# own extraction read a path inside the tile 9 ps slower than sign-off did. A
# report names its inputs relative to the checkout it ran in, so a DEF given by
# its full path (another build of the same layouts) is matched by its ending.
#
# laypnr times the inputs of a gate that it takes to carry one signal as
# switching together, which the sign-off timer does not. The lane inputs at the
# unit's west and east edges are tied high, which cost lane paths in u_tile_0
# and u_tile_7 about 10 ps, so joint switching is turned off.
TIMING_DIR ?= build/checks/timing
FLAT_SIGNOFF ?= build/signoff
FLAT_TOP_NETLIST ?= $(TOP_BUILD)/final.v
FLAT_TOP_SPEF ?= $(FLAT_SIGNOFF)/swd_top/parasitics/$$kit.spef
FLAT_TILE_NETLIST ?= $(TILE_BUILD)/final.v
FLAT_TILE_SPEF ?= $(FLAT_SIGNOFF)/swd_tile/parasitics/$$kit.spef
FLAT_SDC_func ?= constraints/swd_top/func.sdc
FLAT_SDC_shift ?= constraints/swd_top/shift.sdc
FLAT_SDC_capture ?= constraints/swd_top/capture.sdc
FLAT_CROSSINGS ?= constraints/swd_top/crossings.sdc
FLAT_RUNS = slow_func slow_shift fast_func fast_shift slow_capture fast_capture
FLAT_LAYOUTS = $(TILE_BUILD)/final.def:$(FLAT_SIGNOFF)/swd_tile/report.json \
	$(TOP_BUILD)/final.def:$(FLAT_SIGNOFF)/swd_top/report.json
FLAT_TIMER_SETTINGS = set_joint_inputs 0

# The tile's port budgets outside the tile, in ps, from constraints/swd_tile/control.sdc.
# The slow func session reports how much of each the top uses, in slow_func_budgets.rpt.
FLAT_BUDGETS ?= rst_n 400 seq_cmd 400 seq_en 400 cfg_ 400 round_load 400 round_data 450 \
	seq_settled 800 seq_peeled 800 seq_fault 800 corr_data 800

FLAT_TIMING = TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) TILE_NETLIST=$(FLAT_TILE_NETLIST) \
	TILE_SPEF=$(FLAT_TILE_SPEF) TIMER_SETTINGS="$(FLAT_TIMER_SETTINGS)" CROSSINGS_SDC=$(FLAT_CROSSINGS) OUT=$(TIMING_DIR) \
	PORT_BUDGETS="$(FLAT_BUDGETS)" $(CHECKS_RUN) flow/checks/flat_timing.tcl

flat-timing:
	@mkdir -p $(TIMING_DIR)
	@rm -f $(TIMING_DIR)/*.log $(TIMING_DIR)/*.rpt $(TIMING_DIR)/*.sum $(TIMING_DIR)/summary.txt
	@for layout in $(FLAT_LAYOUTS); do \
	    python3 -c 'import hashlib, json, sys; \
	        digest = hashlib.sha256(open(sys.argv[1], "rb").read()).hexdigest(); \
	        inputs = json.load(open(sys.argv[2]))["inputs"]; \
	        named = [inputs[key] for key in inputs if sys.argv[1] == key or sys.argv[1].endswith("/" + key)]; \
	        sys.exit(None if digest in named else sys.argv[2] + " was not run on " + sys.argv[1])' \
	        $${layout%%:*} $${layout#*:} || exit 1; \
	done
	@printf "%-6s %-6s %-6s %10s %12s %9s %13s\n" corner mode check WNS TNS violating unconstrained > $(TIMING_DIR)/summary.txt
	@failed=0; \
	for run in $(FLAT_RUNS); do \
	    corner=$${run%_*}; mode=$${run#*_}; \
	    case $$corner in slow) kit=SS;; fast) kit=FF;; esac; \
	    case $$mode in func) sdc=$(FLAT_SDC_func);; shift) sdc=$(FLAT_SDC_shift);; capture) sdc=$(FLAT_SDC_capture);; esac; \
	    echo "$(TIMING_DIR)/$$run.log"; \
	    if ! CORNER=$$corner MODE=$$mode SDC_FILE=$$sdc $(FLAT_TIMING) > $(TIMING_DIR)/$$run.log 2>&1; then \
	        failed=$$((failed + 1)); tail -3 $(TIMING_DIR)/$$run.log; \
	    fi; \
	    if [ -f $(TIMING_DIR)/$$run.sum ]; then cat $(TIMING_DIR)/$$run.sum >> $(TIMING_DIR)/summary.txt; \
	    else printf "%-6s %-6s no result, see %s\n" $$corner $$mode $(TIMING_DIR)/$$run.log >> $(TIMING_DIR)/summary.txt; fi; \
	done; \
	echo "(ps; setup at slow only, derates and uncertainty from the constraints, wires from the sign-off runs)" >> $(TIMING_DIR)/summary.txt; \
	cat $(TIMING_DIR)/summary.txt; \
	test $$failed -eq 0

# Metrics of the tile, then of the top, which adds eight tiles' cells to its own
# for the unit's share of SLVT cells.
METRICS_DIR ?= build/checks/metrics
METRICS_TILE_NETLIST ?= $(TILE_BUILD)/final.v
METRICS_TOP_NETLIST ?= $(TOP_BUILD)/final.v
METRICS_TILE_SDC ?= constraints/swd_tile/func.sdc
METRICS_TOP_SDC ?= constraints/swd_top/func.sdc

METRICS_TILE = LEVEL=tile NETLIST=$(METRICS_TILE_NETLIST) DEF=$(TILE_BUILD)/final.def SPEF=$(TILE_BUILD)/6_final.spef \
	SDC_FILE=$(METRICS_TILE_SDC) OUT=$(METRICS_DIR) $(CHECKS_RUN) flow/checks/metrics.tcl
METRICS_TOP = LEVEL=top NETLIST=$(METRICS_TOP_NETLIST) DEF=$(TOP_BUILD)/final.def SPEF=$(TOP_BUILD)/6_final.spef \
	SDC_FILE=$(METRICS_TOP_SDC) TILE_LEF=$(TILE_BUILD)/swd_tile.lef TILE_VIEW=$(TILE_BUILD)/swd_tile_slow.lib \
	TILE_COUNTS=$(METRICS_DIR)/tile.counts OUT=$(METRICS_DIR) $(CHECKS_RUN) flow/checks/metrics.tcl

metrics:
	@mkdir -p $(METRICS_DIR)
	@rm -f $(METRICS_DIR)/*.log $(METRICS_DIR)/*.rpt $(METRICS_DIR)/*.sum $(METRICS_DIR)/*.counts \
	    $(METRICS_DIR)/*.clocks $(METRICS_DIR)/*.skew $(METRICS_DIR)/summary.txt
	@failed=0; \
	echo "$(METRICS_DIR)/tile.log"; \
	$(METRICS_TILE) > $(METRICS_DIR)/tile.log 2>&1 || { failed=1; tail -3 $(METRICS_DIR)/tile.log; }; \
	echo "$(METRICS_DIR)/top.log"; \
	$(METRICS_TOP) > $(METRICS_DIR)/top.log 2>&1 || { failed=1; tail -3 $(METRICS_DIR)/top.log; }; \
	{ printf "%-5s %7s %7s %7s %7s %10s %13s %13s %8s\n" level cells L R SL SLVT "cell area" "core - macros" util; \
	  cat $(METRICS_DIR)/tile.sum $(METRICS_DIR)/top.sum 2>/dev/null || echo "no cell counts, see the logs"; \
	  echo "(fill, taps and decaps left out; SLVT at most 25 % at each level and over the unit)"; echo; \
	  printf "%-5s %-11s %-10s %6s %10s %10s %10s %10s\n" level clock group pins earliest mean latest spread; \
	  cat $(METRICS_DIR)/tile.clocks $(METRICS_DIR)/top.clocks 2>/dev/null || echo "no clock latencies, see the logs"; \
	  echo "(ps at SS; latency earliest early, latest late, mean midway)"; echo; \
	  printf "%-5s %-11s %10s %10s\n" level clock "setup skew" "hold skew"; \
	  cat $(METRICS_DIR)/tile.skew $(METRICS_DIR)/top.skew 2>/dev/null || echo "no skew, see the logs"; \
	  echo "(ps at SS, report_clock_skew with uncertainty and CRPR, tiles with their view's insertion delay)"; \
	} > $(METRICS_DIR)/summary.txt; \
	cat $(METRICS_DIR)/summary.txt; \
	test $$failed -eq 0
