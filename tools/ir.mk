# Static drop of the tile's and the top's grids at 1.25 x full load, on laypnr, included by the Makefile

IR_THREADS := 1
IR_CPUS ?= $(POWER_CPUS)
IR_DIR ?= build/checks/ir
IR_SCALE ?= 1.25
IR_TOP_DB ?= $(TOP_BUILD)/6_final.odb
IR_TILE_DB ?= $(TILE_BUILD)/6_final.odb
IR_CONFIG ?= signoff/swd_top.layout.toml
IR_FLOORPLAN_SOURCES ?= $(TOP_BUILD)/power_sources.toml
IR_IMAGES ?= doc/images

# Full-load power from the power check's run
IR_POWER ?= $(POWER_DIR)/full_load

# Each bump lands on the M9 strap as 8 points 2 um apart, each taken as a
# 1.6 um square, the strap's width.
IR_SOURCE_SIZE = 1.6
IR_SRAM_MW ?= 1.5

IR_RUN = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(IR_THREADS) SCALE=$(IR_SCALE) SRAM_MW=$(IR_SRAM_MW) \
	POWER_RESULTS=$(IR_POWER)/power.txt INSTANCE_POWER=$(IR_POWER)/instances.tsv taskset -c $(IR_CPUS) laypnr -exit

.PHONY: ir-margin

# The top runs first, since it finds where its straps feed the worst tile.
# Every step starts from an empty folder, so that no earlier result can stand in.
ir-margin: $(IR_POWER)/power.txt
	@rm -rf $(IR_DIR)
	@mkdir -p $(IR_DIR)
	@echo "$(IR_DIR)/sources.log"
	@python3 tests/power/ir_sources.py $(IR_CONFIG) $(IR_FLOORPLAN_SOURCES) M9 $(IR_SOURCE_SIZE) $(IR_DIR)/sources \
	    > $(IR_DIR)/sources.log 2>&1 || { cat $(IR_DIR)/sources.log; exit 1; }
	$(call run,LEVEL=top DB=$(IR_TOP_DB) SOURCES=$(IR_DIR)/sources OUT=$(IR_DIR)/top $(IR_RUN) flow/checks/ir_grid.tcl,$(IR_DIR)/top.log,)
	$(call run,LEVEL=tile DB=$(IR_TILE_DB) SOURCES=$(IR_DIR)/top/feeds OUT=$(IR_DIR)/tile $(IR_RUN) flow/checks/ir_grid.tcl,$(IR_DIR)/tile.log,)
	@mkdir -p $(IR_IMAGES)
	python3 tests/power/ir_map.py $(IR_DIR)/tile 1.0 400 "Tile, static drop (mV) at $(IR_SCALE) x full load" $(IR_IMAGES)/ir_tile.png
	python3 tests/power/ir_map.py $(IR_DIR)/top 4.0 520 "Top, static drop (mV) at $(IR_SCALE) x full load" $(IR_IMAGES)/ir_top.png
	@python3 tests/power/ir_margin.py $(IR_DIR)
