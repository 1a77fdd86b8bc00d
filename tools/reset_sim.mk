# Four-state reset simulation of the unit in Poppy, on the RTL and on the routed netlist

TILE_BUILD ?= build/swd_tile
TOP_BUILD ?= build/swd_top
RESET_SIM_DIR ?= build/checks/reset

RESET_SIM_RTL ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json)
RESET_SIM_TILE_NETLIST ?= $(TILE_BUILD)/final.v
RESET_SIM_TOP_NETLIST ?= $(TOP_BUILD)/final.v
RESET_SIM_BENCH = tb/swd_ref_pkg.sv tb/fakeram_256x128.sv tests/reset/reset_tb.sv

# The SRAM model's package takes the window depth from swd_pkg, which the
# netlist run needs on its own.
RESET_SIM_NETLIST_FILES = $(RESET_SIM_TILE_NETLIST) $(RESET_SIM_TOP_NETLIST) rtl/swd_pkg.sv

# Registers start at X. Cell delays and timing checks are off, so the netlist
# runs at zero delay like the RTL.
RESET_SIM = timeout 900 poppy sim --top reset_tb -nospecify --seed 1 \
	--threads 2 --build-threads 2

.PHONY: reset-sim-rtl reset-sim-top

$(RESET_SIM_DIR)/cells.v: tests/netlist/cell_models.py
	@mkdir -p $(dir $@)
	python3 tests/netlist/cell_models.py $@

# $(call reset_sim_run,FILES,LOG) passes only on exit 0 together with the
# bench's PASS line, so a crash, a time-out or a missing file fails.
define reset_sim_run
	@mkdir -p $(dir $(2))
	@echo "$(2)"
	@status=0; $(RESET_SIM) $(1) > $(2) 2>&1 || status=$$?; \
	pattern='^(resets released|in reset|after reset|  [a-z_]+ = |data outputs|RESET SIM)'; \
	grep -E "$$pattern" $(2); \
	if [ $$status -ne 0 ] || ! grep -qx 'RESET SIM PASS' $(2); then \
	    grep -v -E "$$pattern" $(2) | tail -5; echo "reset simulation failed (exit code $$status), see $(2)"; exit 1; \
	fi
endef

reset-sim-rtl: $(RESET_SIM_DIR)/cells.v $(RESET_SIM_RTL) $(RESET_SIM_BENCH)
	$(call reset_sim_run,$(RESET_SIM_DIR)/cells.v $(RESET_SIM_RTL) $(RESET_SIM_BENCH),$(RESET_SIM_DIR)/rtl.log)

# The routed netlists are read as they stand and are no prerequisites, since
# the layout rules would otherwise rebuild them.
reset-sim-top: $(RESET_SIM_DIR)/cells.v $(RESET_SIM_BENCH)
	@for file in $(RESET_SIM_NETLIST_FILES); do \
	    test -s $$file || { echo "$$file is missing"; exit 1; }; \
	done
	$(call reset_sim_run,$(RESET_SIM_DIR)/cells.v $(RESET_SIM_NETLIST_FILES) $(RESET_SIM_BENCH),$(RESET_SIM_DIR)/top.log)
