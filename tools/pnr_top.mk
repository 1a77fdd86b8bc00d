# Top layout stages and the tile's views on laypnr, included by the Makefile

TOP_PNR_THREADS := 4
TOP_PNR_CPUS ?= 8-11

PNR_TOP = BUILD=$(TOP_BUILD) TILE_VIEWS=$(TILE_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) \
	THREADS=$(TOP_PNR_THREADS) WINDOW_DEPTH=$(WINDOW_DEPTH) taskset -c $(TOP_PNR_CPUS) laypnr -exit
PNR_TILE_VIEWS = BUILD=$(TILE_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(TOP_PNR_THREADS) \
	WINDOW_DEPTH=$(WINDOW_DEPTH) taskset -c $(TOP_PNR_CPUS) laypnr -exit

TILE_VIEW_INPUTS = $(TILE_BUILD)/3_place.odb flow/swd_tile/abstract.tcl flow/swd_tile/settings.tcl \
	$(wildcard constraints/swd_tile/*.sdc)
TOP_LAYOUT_SETUP = flow/swd_top/setup.tcl flow/swd_top/settings.tcl $(wildcard constraints/swd_top/*.sdc) \
	$(TILE_BUILD)/swd_tile_slow.lib
TOP_FLOORPLAN_INPUTS = $(TOP_BUILD)/synth.v $(TILE_BUILD)/swd_tile.lef flow/swd_top/floorplan.tcl \
	flow/swd_top/pdn.tcl flow/swd_top/bumps.tcl $(TOP_LAYOUT_SETUP)
TOP_SCAN_INPUTS = $(TOP_BUILD)/1_floorplan.odb flow/swd_top/scan.tcl flow/common/scan.tcl $(TOP_LAYOUT_SETUP)
TOP_PLACE_INPUTS = $(TOP_BUILD)/2_scan.odb flow/swd_top/place.tcl $(TOP_LAYOUT_SETUP)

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
