# Tile layout stages on laypnr, included by the Makefile

PNR_THREADS := 8
PNR_CPUS ?= 0-7

PNR_TILE = BUILD=$(TILE_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(PNR_THREADS) \
	WINDOW_DEPTH=$(WINDOW_DEPTH) GRADE_SETTINGS=$(TILE_GRADE_SETTINGS) ROUTED_STAGE=$(TILE_ROUTED) taskset -c $(PNR_CPUS) laypnr -exit

TILE_LAYOUT_SETUP = flow/swd_tile/setup.tcl flow/swd_tile/settings.tcl $(TILE_GRADE_SETTINGS) $(TILE_SDC_FILES)
TILE_FLOORPLAN_INPUTS = $(TILE_BUILD)/synth.v flow/swd_tile/floorplan.tcl $(TILE_LAYOUT_SETUP)
TILE_SCAN_INPUTS = $(TILE_BUILD)/1_floorplan.odb flow/swd_tile/scan.tcl flow/common/scan.tcl $(TILE_LAYOUT_SETUP)
TILE_PLACE_INPUTS = $(TILE_BUILD)/2_scan.odb flow/swd_tile/place.tcl flow/common/scan.tcl flow/common/spares.tcl $(TILE_LAYOUT_SETUP)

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

# Clock tree, routing and finish, timed at the slow and fast corners.
# laypnr's tree builder spends skew on timing unless -max_skew bounds it, and
# the port registers must stay within 30 ps of the mean clock arrival.
TILE_CTS_ARGS = -max_skew 20

TILE_BACKEND_SETUP = flow/swd_tile/corners.tcl flow/swd_tile/settings.tcl $(TILE_GRADE_SETTINGS) $(TILE_SDC_FILES)
TILE_CTS_INPUTS = $(TILE_BUILD)/3_place.odb flow/swd_tile/cts.tcl $(TILE_BACKEND_SETUP)
TILE_ROUTE_INPUTS = $(TILE_BUILD)/4_cts.odb flow/swd_tile/route.tcl $(TILE_BACKEND_SETUP)
TILE_SWAP_INPUTS = $(TILE_BUILD)/5_route.odb flow/swd_tile/swap.tcl flow/common/vt_swap.tcl $(TILE_BACKEND_SETUP)
TILE_FINAL_INPUTS = $(TILE_BUILD)/$(TILE_ROUTED).odb flow/swd_tile/finish.tcl $(TILE_BACKEND_SETUP)

.PHONY: cts-tile route-tile final-tile gds-tile views-tile

$(TILE_BUILD)/.cts.inputs: $(TILE_BUILD)/3_place.odb FORCE
	$(call stamp,$@,$(TILE_CTS_INPUTS),CTS_ARGS=$(TILE_CTS_ARGS))

$(TILE_BUILD)/4_cts.odb: $(TILE_BUILD)/.cts.inputs
	$(call run,CTS_ARGS="$(TILE_CTS_ARGS)" $(PNR_TILE) flow/swd_tile/cts.tcl,$(TILE_BUILD)/logs/4_cts.log,$@)

cts-tile: $(TILE_BUILD)/4_cts.odb

$(TILE_BUILD)/.route.inputs: $(TILE_BUILD)/4_cts.odb FORCE
	$(call stamp,$@,$(TILE_ROUTE_INPUTS),)

$(TILE_BUILD)/5_route.odb: $(TILE_BUILD)/.route.inputs
	$(call run,$(PNR_TILE) flow/swd_tile/route.tcl,$(TILE_BUILD)/logs/5_route.log,$@)

route-tile: $(TILE_BUILD)/5_route.odb

# SLVT in place on the cells of the paths that still miss, in a grade that
# names this stage as its last routed one
$(TILE_BUILD)/.swap.inputs: $(TILE_BUILD)/5_route.odb FORCE
	$(call stamp,$@,$(TILE_SWAP_INPUTS),)

$(TILE_BUILD)/5_swap.odb: $(TILE_BUILD)/.swap.inputs
	$(call run,$(PNR_TILE) flow/swd_tile/swap.tcl,$(TILE_BUILD)/logs/5_swap.log,$@)

$(TILE_BUILD)/.final.inputs: $(TILE_BUILD)/$(TILE_ROUTED).odb FORCE
	$(call stamp,$@,$(TILE_FINAL_INPUTS),)

# The extracted wires are written last, so they stand for the stage.
$(TILE_BUILD)/6_final.spef: $(TILE_BUILD)/.final.inputs
	$(call run,$(PNR_TILE) flow/swd_tile/finish.tcl,$(TILE_BUILD)/logs/6_final.log,$@)

$(TILE_BUILD)/6_final.odb $(TILE_BUILD)/final.def $(TILE_BUILD)/final.v: $(TILE_BUILD)/6_final.spef

$(TILE_BUILD)/final.png: $(TILE_BUILD)/final.def flow/common/image.tcl
	$(call run,QT_QPA_PLATFORM=offscreen DEF=$(TILE_BUILD)/final.def IMAGE=$@ PLATFORM_DIR=$(PLATFORM_DIR) openroad -exit flow/common/image.tcl,$(TILE_BUILD)/logs/final_image.log,$@)

final-tile: $(TILE_BUILD)/6_final.spef $(TILE_BUILD)/final.png

# GDS: the routed DEF streamed by KLayout with the kit's cell layouts
TILE_GDS_FLAVOURS ?= L R SL
TILE_GDS_INPUTS = $(TILE_BUILD)/final.def flow/common/gds_merge.py

$(TILE_BUILD)/final.gds: $(TILE_GDS_INPUTS)
	$(call run,$(PYTHON_EXE) flow/common/gds_merge.py --def $(TILE_BUILD)/final.def \
		--tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
		$(foreach vt,$(TILE_GDS_FLAVOURS),--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef \
		--gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) --output $@,$(TILE_BUILD)/logs/final_gds.log,$@)

gds-tile: $(TILE_BUILD)/final.gds

# Views of the final layout for the top, one corner a session. They replace the
# placement's views that abstract-tile writes under the same names, and the
# placement's stamp is brought up to date first so that abstract-tile does not
# write them back over.
TILE_FINAL_VIEW_INPUTS = $(TILE_BUILD)/6_final.spef flow/swd_tile/abstract.tcl flow/swd_tile/settings.tcl \
	$(TILE_GRADE_SETTINGS) $(TILE_SDC_FILES)

$(TILE_BUILD)/.views.inputs: $(TILE_BUILD)/6_final.spef FORCE
	$(call stamp,$@,$(TILE_FINAL_VIEW_INPUTS),)

$(TILE_BUILD)/views.done: $(TILE_BUILD)/.views.inputs $(TILE_BUILD)/.abstract.inputs
	@rm -f $@
	$(call run,CORNER=slow ABSTRACT_SOURCE=6_final $(PNR_TILE) flow/swd_tile/abstract.tcl,$(TILE_BUILD)/logs/views_slow.log,)
	$(call run,CORNER=typical ABSTRACT_SOURCE=6_final $(PNR_TILE) flow/swd_tile/abstract.tcl,$(TILE_BUILD)/logs/views_typical.log,)
	$(call run,CORNER=fast ABSTRACT_SOURCE=6_final $(PNR_TILE) flow/swd_tile/abstract.tcl,$(TILE_BUILD)/logs/views_fast.log,)
	@touch $@

views-tile: $(TILE_BUILD)/views.done
