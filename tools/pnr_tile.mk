# Tile layout stages on laypnr, included by the Makefile

PNR_THREADS := 8
PNR_CPUS ?= 0-7

PNR_TILE = BUILD=$(TILE_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(PNR_THREADS) \
	WINDOW_DEPTH=$(WINDOW_DEPTH) taskset -c $(PNR_CPUS) laypnr -exit

TILE_LAYOUT_SETUP = flow/swd_tile/setup.tcl flow/swd_tile/settings.tcl $(wildcard constraints/swd_tile/*.sdc)
TILE_FLOORPLAN_INPUTS = $(TILE_BUILD)/synth.v flow/swd_tile/floorplan.tcl $(TILE_LAYOUT_SETUP)
TILE_SCAN_INPUTS = $(TILE_BUILD)/1_floorplan.odb flow/swd_tile/scan.tcl flow/common/scan.tcl $(TILE_LAYOUT_SETUP)
TILE_PLACE_INPUTS = $(TILE_BUILD)/2_scan.odb flow/swd_tile/place.tcl flow/common/scan.tcl $(TILE_LAYOUT_SETUP)

.PHONY: floorplan-tile scan-tile place-tile check-floorplan-tile image-tile

$(TILE_BUILD)/.floorplan.inputs: $(TILE_BUILD)/synth.v FORCE
	$(call stamp,$@,$(TILE_FLOORPLAN_INPUTS),WINDOW_DEPTH=$(WINDOW_DEPTH))

$(TILE_BUILD)/1_floorplan.odb: $(TILE_BUILD)/.floorplan.inputs
	$(call run,$(PNR_TILE) flow/swd_tile/floorplan.tcl,$(TILE_BUILD)/logs/1_floorplan.log,$@)

floorplan-tile: $(TILE_BUILD)/1_floorplan.odb

$(TILE_BUILD)/.scan.inputs: $(TILE_BUILD)/1_floorplan.odb FORCE
	$(call stamp,$@,$(TILE_SCAN_INPUTS),)

$(TILE_BUILD)/2_scan.odb: $(TILE_BUILD)/.scan.inputs
	$(call run,$(PNR_TILE) flow/swd_tile/scan.tcl,$(TILE_BUILD)/logs/2_scan.log,$@)

scan-tile: $(TILE_BUILD)/2_scan.odb

$(TILE_BUILD)/.place.inputs: $(TILE_BUILD)/2_scan.odb FORCE
	$(call stamp,$@,$(TILE_PLACE_INPUTS),)

# The database is written last, so it stands for the netlist and the DEF too.
$(TILE_BUILD)/3_place.odb: $(TILE_BUILD)/.place.inputs
	$(call run,$(PNR_TILE) flow/swd_tile/place.tcl,$(TILE_BUILD)/logs/3_place.log,$@)

$(TILE_BUILD)/3_place.def $(TILE_BUILD)/3_place.v: $(TILE_BUILD)/3_place.odb

place-tile: $(TILE_BUILD)/3_place.odb

check-floorplan-tile: $(TILE_BUILD)/3_place.odb
	$(call run,$(PNR_TILE) flow/check_floorplan.tcl,$(TILE_BUILD)/logs/check_floorplan.log,)
	@tail -1 $(TILE_BUILD)/logs/check_floorplan.log

$(TILE_BUILD)/3_place.png: $(TILE_BUILD)/3_place.odb flow/common/image.tcl
	$(call run,QT_QPA_PLATFORM=offscreen DEF=$(TILE_BUILD)/3_place.def IMAGE=$@ PLATFORM_DIR=$(PLATFORM_DIR) openroad -exit flow/common/image.tcl,$(TILE_BUILD)/logs/3_place_image.log,$@)

image-tile: $(TILE_BUILD)/3_place.png
