# Top layout stages and the tile's views on laypnr, included by the Makefile

TOP_PNR_THREADS := 4
TOP_PNR_CPUS ?= 8-11

PNR_TOP = BUILD=$(TOP_BUILD) TILE_VIEWS=$(TILE_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) \
	THREADS=$(TOP_PNR_THREADS) WINDOW_DEPTH=$(WINDOW_DEPTH) GRADE_SETTINGS=$(TOP_GRADE_SETTINGS) ROUTED_STAGE=$(TOP_ROUTED) taskset -c $(TOP_PNR_CPUS) laypnr -exit
PNR_TILE_VIEWS = BUILD=$(TILE_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(TOP_PNR_THREADS) \
	WINDOW_DEPTH=$(WINDOW_DEPTH) GRADE_SETTINGS=$(TILE_GRADE_SETTINGS) taskset -c $(TOP_PNR_CPUS) laypnr -exit

TILE_VIEW_INPUTS = $(TILE_BUILD)/3_place.odb flow/swd_tile/abstract.tcl flow/swd_tile/settings.tcl \
	$(TILE_GRADE_SETTINGS) $(TILE_SDC_FILES)
TOP_LAYOUT_SETUP = flow/swd_top/setup.tcl flow/swd_top/settings.tcl $(TOP_GRADE_SETTINGS) $(TOP_SDC_FILES) \
	$(TILE_BUILD)/swd_tile_slow.lib
TOP_FLOORPLAN_INPUTS = $(TOP_BUILD)/synth.v $(TILE_BUILD)/swd_tile.lef flow/swd_top/floorplan.tcl \
	flow/swd_top/pdn.tcl flow/swd_top/bumps.tcl $(TOP_LAYOUT_SETUP)
TOP_SCAN_INPUTS = $(TOP_BUILD)/1_floorplan.odb flow/swd_top/scan.tcl flow/common/scan.tcl $(TOP_LAYOUT_SETUP)
TOP_PLACE_INPUTS = $(TOP_BUILD)/2_scan.odb flow/swd_top/place.tcl flow/common/scan.tcl flow/common/spares.tcl $(TOP_LAYOUT_SETUP)

.PHONY: abstract-tile floorplan-top scan-top place-top image-top

# Tile abstract and timing views, from the placed tile, one corner a session
$(TILE_BUILD)/.abstract.inputs: $(TILE_BUILD)/3_place.odb FORCE
	$(call stamp,$@,$(TILE_VIEW_INPUTS),)

$(TILE_BUILD)/swd_tile.lef: $(TILE_BUILD)/.abstract.inputs
	$(call run,CORNER=slow $(PNR_TILE_VIEWS) flow/swd_tile/abstract.tcl,$(TILE_BUILD)/logs/abstract_slow.log,$@)

$(TILE_BUILD)/swd_tile_slow.lib: $(TILE_BUILD)/swd_tile.lef

$(TILE_BUILD)/swd_tile_typical.lib $(TILE_BUILD)/swd_tile_fast.lib: $(TILE_BUILD)/swd_tile_%.lib: $(TILE_BUILD)/swd_tile.lef
	$(call run,CORNER=$* $(PNR_TILE_VIEWS) flow/swd_tile/abstract.tcl,$(TILE_BUILD)/logs/abstract_$*.log,$@)

abstract-tile: $(TILE_BUILD)/swd_tile.lef $(TILE_BUILD)/swd_tile_typical.lib $(TILE_BUILD)/swd_tile_fast.lib

# Top floorplan, with the power grid and the bump feed points for sign-off
$(TOP_BUILD)/.floorplan.inputs: $(TOP_BUILD)/synth.v $(TILE_BUILD)/swd_tile.lef FORCE
	$(call stamp,$@,$(TOP_FLOORPLAN_INPUTS),WINDOW_DEPTH=$(WINDOW_DEPTH))

$(TOP_BUILD)/1_floorplan.odb: $(TOP_BUILD)/.floorplan.inputs
	$(call run,$(PNR_TOP) flow/swd_top/floorplan.tcl,$(TOP_BUILD)/logs/1_floorplan.log,$@)

$(TOP_BUILD)/power_sources.toml: $(TOP_BUILD)/1_floorplan.odb

floorplan-top: $(TOP_BUILD)/1_floorplan.odb

$(TOP_BUILD)/.scan.inputs: $(TOP_BUILD)/1_floorplan.odb FORCE
	$(call stamp,$@,$(TOP_SCAN_INPUTS),)

$(TOP_BUILD)/2_scan.odb: $(TOP_BUILD)/.scan.inputs
	$(call run,$(PNR_TOP) flow/swd_top/scan.tcl,$(TOP_BUILD)/logs/2_scan.log,$@)

scan-top: $(TOP_BUILD)/2_scan.odb

$(TOP_BUILD)/.place.inputs: $(TOP_BUILD)/2_scan.odb FORCE
	$(call stamp,$@,$(TOP_PLACE_INPUTS),)

$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/.place.inputs
	$(call run,$(PNR_TOP) flow/swd_top/place.tcl,$(TOP_BUILD)/logs/3_place.log,$@)

$(TOP_BUILD)/3_place.def $(TOP_BUILD)/3_place.v: $(TOP_BUILD)/3_place.odb

$(TOP_BUILD)/3_place.png: $(TOP_BUILD)/3_place.odb flow/swd_top/picture.tcl
	$(call run,QT_QPA_PLATFORM=offscreen DEF=$(TOP_BUILD)/3_place.def PICTURE=$@ BUILD=$(TOP_BUILD) TILE_VIEWS=$(TILE_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_splash -exit flow/swd_top/picture.tcl,$(TOP_BUILD)/logs/3_place_picture.log,$@)

place-top: $(TOP_BUILD)/3_place.odb $(TOP_BUILD)/3_place.png

image-top: $(TOP_BUILD)/3_place.png

# Clock tree, routing and finish, timed at the slow, typical and fast corners
# with the tile's view of each. laypnr's tree builder spends skew on timing
# unless -max_skew bounds it, and the port registers must stay within 5% of
# the period of the mean clock arrival.
TOP_CTS_ARGS = -max_skew 30

TOP_TILE_VIEWS = $(TILE_BUILD)/swd_tile.lef $(TILE_BUILD)/swd_tile_slow.lib $(TILE_BUILD)/swd_tile_typical.lib \
	$(TILE_BUILD)/swd_tile_fast.lib
TOP_BACKEND_SETUP = flow/swd_top/corners.tcl flow/swd_top/settings.tcl $(TOP_GRADE_SETTINGS) $(TOP_SDC_FILES) $(TOP_TILE_VIEWS)
TOP_CTS_INPUTS = $(TOP_BUILD)/3_place.odb flow/swd_top/cts.tcl $(TOP_BACKEND_SETUP)
TOP_ROUTE_INPUTS = $(TOP_BUILD)/4_cts.odb flow/swd_top/route.tcl $(TOP_BACKEND_SETUP)
TOP_SWAP_INPUTS = $(TOP_BUILD)/5_route.odb flow/swd_top/swap.tcl flow/common/vt_swap.tcl $(TOP_BACKEND_SETUP)
TOP_FINAL_INPUTS = $(TOP_BUILD)/$(TOP_ROUTED).odb flow/swd_top/finish.tcl $(TOP_BACKEND_SETUP)

.PHONY: cts-top route-top final-top gds-top

$(TOP_BUILD)/.cts.inputs: $(TOP_BUILD)/3_place.odb FORCE
	$(call stamp,$@,$(TOP_CTS_INPUTS),CTS_ARGS=$(TOP_CTS_ARGS))

$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/.cts.inputs
	$(call run,CTS_ARGS="$(TOP_CTS_ARGS)" $(PNR_TOP) flow/swd_top/cts.tcl,$(TOP_BUILD)/logs/4_cts.log,$@)

cts-top: $(TOP_BUILD)/4_cts.odb

$(TOP_BUILD)/.route.inputs: $(TOP_BUILD)/4_cts.odb FORCE
	$(call stamp,$@,$(TOP_ROUTE_INPUTS),)

$(TOP_BUILD)/5_route.odb: $(TOP_BUILD)/.route.inputs
	$(call run,$(PNR_TOP) flow/swd_top/route.tcl,$(TOP_BUILD)/logs/5_route.log,$@)

route-top: $(TOP_BUILD)/5_route.odb

# SLVT in place on the cells of the paths that still miss, in a grade that
# names this stage as its last routed one
$(TOP_BUILD)/.swap.inputs: $(TOP_BUILD)/5_route.odb FORCE
	$(call stamp,$@,$(TOP_SWAP_INPUTS),)

$(TOP_BUILD)/5_swap.odb: $(TOP_BUILD)/.swap.inputs
	$(call run,$(PNR_TOP) flow/swd_top/swap.tcl,$(TOP_BUILD)/logs/5_swap.log,$@)

$(TOP_BUILD)/.final.inputs: $(TOP_BUILD)/$(TOP_ROUTED).odb FORCE
	$(call stamp,$@,$(TOP_FINAL_INPUTS),)

# The extracted wires are written last, so they stand for the stage.
$(TOP_BUILD)/6_final.spef: $(TOP_BUILD)/.final.inputs
	$(call run,$(PNR_TOP) flow/swd_top/finish.tcl,$(TOP_BUILD)/logs/6_final.log,$@)

$(TOP_BUILD)/6_final.odb $(TOP_BUILD)/final.def $(TOP_BUILD)/final.v: $(TOP_BUILD)/6_final.spef

$(TOP_BUILD)/final.png: $(TOP_BUILD)/final.def flow/swd_top/picture.tcl
	$(call run,QT_QPA_PLATFORM=offscreen DEF=$(TOP_BUILD)/final.def PICTURE=$@ BUILD=$(TOP_BUILD) TILE_VIEWS=$(TILE_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_splash -exit flow/swd_top/picture.tcl,$(TOP_BUILD)/logs/final_picture.log,$@)

final-top: $(TOP_BUILD)/6_final.spef $(TOP_BUILD)/final.png

# GDS: the routed DEF streamed by KLayout with the kit's cell layouts and the
# tile's own GDS. The platform ships no layout of the SRAM, so its cell stays
# empty unless one appears there.
TOP_GDS_FLAVOURS ?= L R
TOP_SRAM_GDS = $(wildcard $(PLATFORM_DIR)/gds/fakeram_256x128.gds)
TOP_GDS_INPUTS = $(TOP_BUILD)/final.def flow/common/gds_merge.py $(TILE_BUILD)/final.gds $(TILE_BUILD)/swd_tile.lef

$(TOP_BUILD)/final.gds: $(TOP_GDS_INPUTS)
	$(call run,$(PYTHON_EXE) flow/common/gds_merge.py --def $(TOP_BUILD)/final.def \
		--tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
		$(foreach vt,$(TOP_GDS_FLAVOURS),--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef \
		--gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
		--lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(if $(TOP_SRAM_GDS),--gds $(TOP_SRAM_GDS),--allow-empty fakeram_256x128) \
		--lef $(TILE_BUILD)/swd_tile.lef --gds $(TILE_BUILD)/final.gds --output $@,$(TOP_BUILD)/logs/final_gds.log,$@)

gds-top: $(TOP_BUILD)/final.gds
