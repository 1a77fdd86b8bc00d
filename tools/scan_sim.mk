# Scan shift simulation through every chain of the routed netlists

TILE_BUILD ?= build/swd_tile
TOP_BUILD ?= build/swd_top
SCAN_BUILD ?= build/checks/scan
SCAN_TILE_NETLIST ?= $(TILE_BUILD)/final.v
SCAN_TOP_NETLIST ?= $(TOP_BUILD)/final.v
SCAN_SEED ?= 1
SCAN_TIME_LIMIT ?= 1800

SCAN_THREADS := 2
SCAN_SIM = timeout $(SCAN_TIME_LIMIT) poppy sim -nospecify --threads $(SCAN_THREADS) \
	--build-threads $(SCAN_THREADS) --seed $(SCAN_SEED) --top scan_shift_tb
SCAN_TRACE = python3 tests/scan/trace_chains.py
SCAN_SRAM_MODEL := rtl/swd_pkg.sv tb/swd_ref_pkg.sv tb/fakeram_256x128.sv

.PHONY: scan-sim-tile scan-sim-top

$(SCAN_BUILD)/cells.v: tests/netlist/cell_models.py
	@mkdir -p $(dir $@)
	python3 $< $@

# $(call scan_shift,FOLDER,ARGUMENTS) runs the testbench with the chains.svh in
# FOLDER. It passes only when the simulator exits with 0 and the last line says PASS,
# so a run that stops early or never starts fails.
define scan_shift
	@echo "$(1)/sim.log"
	@$(SCAN_SIM) +incdir+$(1) $(2) tests/scan/scan_shift_tb.sv > $(1)/sim.log 2>&1; \
	status=$$?; \
	grep -E '^chain |SCAN SHIFT' $(1)/sim.log; \
	if [ $$status -ne 0 ] || [ "$$(grep 'SCAN SHIFT' $(1)/sim.log | tail -1 | cut -c1-15)" != "SCAN SHIFT PASS" ]; then \
		grep -q 'SCAN SHIFT' $(1)/sim.log || tail -20 $(1)/sim.log; \
		echo "scan shift FAIL in $(1) (simulator exit code $$status)"; exit 1; \
	fi
endef

scan-sim-tile: $(SCAN_BUILD)/cells.v
	@mkdir -p $(SCAN_BUILD)/tile
	@rm -f $(SCAN_BUILD)/tile/chains.svh $(SCAN_BUILD)/tile/sim.log
	$(SCAN_TRACE) --netlist $(SCAN_TILE_NETLIST) --module swd_tile --report $(TILE_BUILD)/reports/scan_chains.rpt \
		--include $(SCAN_BUILD)/tile/chains.svh --json $(SCAN_BUILD)/tile/chains.json
	$(call scan_shift,$(SCAN_BUILD)/tile,$(SCAN_BUILD)/cells.v $(SCAN_TILE_NETLIST))

scan-sim-top: $(SCAN_BUILD)/cells.v
	@mkdir -p $(SCAN_BUILD)/top
	@rm -f $(SCAN_BUILD)/top/chains.svh $(SCAN_BUILD)/top/swd_tile.json $(SCAN_BUILD)/top/sim.log
	$(SCAN_TRACE) --netlist $(SCAN_TILE_NETLIST) --module swd_tile --report $(TILE_BUILD)/reports/scan_chains.rpt \
		--include $(SCAN_BUILD)/top/swd_tile.svh --json $(SCAN_BUILD)/top/swd_tile.json
	$(SCAN_TRACE) --netlist $(SCAN_TOP_NETLIST) --module swd_top --report $(TOP_BUILD)/reports/scan_chains.rpt \
		--macro swd_tile=$(SCAN_BUILD)/top/swd_tile.json --include $(SCAN_BUILD)/top/chains.svh --json $(SCAN_BUILD)/top/chains.json
	$(call scan_shift,$(SCAN_BUILD)/top,+define+SCAN_TOP $(SCAN_BUILD)/cells.v $(SCAN_TILE_NETLIST) $(SCAN_TOP_NETLIST) $(SCAN_SRAM_MODEL))
