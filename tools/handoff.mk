# Hand-off views of both levels on laypnr, built from the signed-off databases and read back, included by the Makefile

HANDOFF ?= build/handoff
HANDOFF_WORK ?= $(HANDOFF)_work
HANDOFF_THREADS := 2
HANDOFF_CPUS ?= 13-14

# Runs whose databases are handed off, as the run table names them
TILE_RUN ?= tile route 2
TILE_RUN_COMMIT ?= $(shell git rev-parse --short HEAD)
TOP_RUN ?= top route 5
TOP_RUN_COMMIT ?= $(shell git rev-parse --short HEAD)

# Constraints by level; the top's after the ECO are those of release 1.1
HANDOFF_CONSTRAINTS_swd_tile ?= constraints/swd_tile
HANDOFF_CONSTRAINTS_swd_top ?= constraints/swd_top

# Core period and the tile's lane, result and sequencer budgets for the read-back
# (ps), then any port group whose budget differs from its class (seq_en,
# round_load, round_data, corr_data), by name
HANDOFF_VIEW_BUDGETS ?= 1176 575 800 400

HANDOFF_PNR = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(HANDOFF_THREADS) taskset -c $(HANDOFF_CPUS) laypnr -exit

.PHONY: handoff-views handoff-tile handoff-top handoff-sdc handoff-check handoff-sdc-check handoff-manifest

handoff-views: handoff-tile handoff-top

# One level: the signed-off GDS, netlist and database as they are, then its DEF
# and extracted wires from the database, and its timing views one corner a
# session. The abstract scripts read 6_final.odb and 6_final.spef from the
# folder they are given, so the work folder links both.
# $(call handoff_level,DESIGN,BUILD)
define handoff_level
	@test -f $(2)/6_final.odb -a -f $(2)/final.gds -a -f $(2)/final.v || \
	    { echo "handoff: $(2) has no final database, GDS or netlist" >&2; exit 1; }
	@rm -rf $(HANDOFF)/$(1) $(HANDOFF_WORK)/$(1)
	@mkdir -p $(HANDOFF)/$(1) $(HANDOFF_WORK)/$(1)
	cp $(2)/final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $(2)/final.v $(HANDOFF)/$(1)/$(1).v
	cp $(2)/6_final.odb $(HANDOFF)/$(1)/$(1).odb
	$(call run,DESIGN=$(1) DATABASE=$(2)/6_final.odb OUT=$(HANDOFF_WORK)/$(1) $(HANDOFF_PNR) flow/common/handoff.tcl,$(HANDOFF_WORK)/logs/$(1)_extract.log,)
	mv $(HANDOFF_WORK)/$(1)/$(1).def $(HANDOFF)/$(1)/$(1).def
	for corner in slow typical fast; do cp $(HANDOFF_WORK)/$(1)/$(1).spef $(HANDOFF)/$(1)/$(1)_$$corner.spef || exit 1; done
	ln -s $(abspath $(2)/6_final.odb) $(HANDOFF_WORK)/$(1)/6_final.odb
	ln -s $(abspath $(HANDOFF_WORK)/$(1)/$(1).spef) $(HANDOFF_WORK)/$(1)/6_final.spef
	$(call run,CORNER=slow $(3) flow/$(1)/abstract.tcl,$(HANDOFF_WORK)/logs/$(1)_slow.log,)
	$(call run,CORNER=typical $(3) flow/$(1)/abstract.tcl,$(HANDOFF_WORK)/logs/$(1)_typical.log,)
	$(call run,CORNER=fast $(3) flow/$(1)/abstract.tcl,$(HANDOFF_WORK)/logs/$(1)_fast.log,)
	cp $(HANDOFF_WORK)/$(1)/$(1).lef $(HANDOFF_WORK)/$(1)/$(1)_slow.lib $(HANDOFF_WORK)/$(1)/$(1)_typical.lib \
	    $(HANDOFF_WORK)/$(1)/$(1)_fast.lib $(HANDOFF)/$(1)/
	$(call handoff_sdc,$(1),$(2),func,$(4))
	$(call handoff_sdc,$(1),$(2),shift,$(4))
endef

# One mode's constraints as one file, with the project's own sourced files
# copied in, then written out as plain SDC on the final layout: the helper's
# reference registers resolved, every value literal and only the branches that
# hold, so that the shipped file loads in any timer.
# $(call handoff_sdc,DESIGN,BUILD,MODE,RUN)
define handoff_sdc
	@mkdir -p $(HANDOFF)/$(1) $(HANDOFF_WORK)/$(1)
	$(call inline_sdc,$(HANDOFF_CONSTRAINTS_$(1))/$(3).sdc,$(HANDOFF_WORK)/$(1)/$(1)_$(3)_helper.sdc)
	$(call run,DESIGN=$(1) MODE=$(3) RUN="$(4)" DATABASE=$(2) TILE_VIEWS=$(TILE_BUILD) SOURCE_SDC=$(HANDOFF_WORK)/$(1)/$(1)_$(3)_helper.sdc OUT_SDC=$(HANDOFF)/$(1)/$(1)_$(3).sdc TIMER_SETTINGS="$(FLAT_TIMER_SETTINGS)" $(HANDOFF_PNR) flow/common/handoff_sdc.tcl,$(HANDOFF_WORK)/logs/$(1)_$(3)_sdc.log,$(HANDOFF)/$(1)/$(1)_$(3).sdc)
endef

handoff-tile:
	$(call handoff_level,swd_tile,$(TILE_BUILD),BUILD=$(HANDOFF_WORK)/swd_tile ABSTRACT_SOURCE=6_final GRADE_SETTINGS=$(TILE_GRADE_SETTINGS) $(HANDOFF_PNR),$(TILE_RUN))

# The top's views link the tile's own views of the same corner.
handoff-top:
	$(call handoff_level,swd_top,$(TOP_BUILD),BUILD=$(HANDOFF_WORK)/swd_top TILE_VIEWS=$(TILE_BUILD) GRADE_SETTINGS=$(TOP_GRADE_SETTINGS) $(HANDOFF_PNR),$(TOP_RUN))

# The shipped constraints alone, from the signed-off databases
handoff-sdc:
	$(call handoff_sdc,swd_tile,$(TILE_BUILD),func,$(TILE_RUN))
	$(call handoff_sdc,swd_tile,$(TILE_BUILD),shift,$(TILE_RUN))
	$(call handoff_sdc,swd_top,$(TOP_BUILD),func,$(TOP_RUN))
	$(call handoff_sdc,swd_top,$(TOP_BUILD),shift,$(TOP_RUN))

# Read-back: each abstract placed in a scratch die, each timing view linked
# into a wrapper and timed under the specification's budgets. A session passes
# only with exit code 0 and its PASS line, and every session runs even when an
# earlier one fails.
HANDOFF_CHECKS = $(HANDOFF_WORK)/checks

handoff-check:
	@mkdir -p $(HANDOFF_CHECKS)
	@rm -f $(HANDOFF_CHECKS)/*.log $(HANDOFF_CHECKS)/*.rpt $(HANDOFF_CHECKS)/summary.txt
	@failed=0; \
	for view in swd_tile:lef swd_tile:slow swd_tile:typical swd_tile:fast swd_top:lef swd_top:slow swd_top:typical swd_top:fast; do \
	    design=$${view%:*}; corner=$${view#*:}; \
	    if [ $$corner = lef ]; then kind=lef; file=$(HANDOFF)/$$design/$$design.lef; log=$(HANDOFF_CHECKS)/$${design}_lef.log; \
	    else kind=liberty; file=$(HANDOFF)/$$design/$${design}_$$corner.lib; log=$(HANDOFF_CHECKS)/$${design}_$$corner.log; fi; \
	    echo "$$log"; \
	    if DESIGN=$$design VIEW_BUDGETS="$(HANDOFF_VIEW_BUDGETS)" VIEW_KIND=$$kind VIEW=$$file NETLIST=$(HANDOFF)/$$design/$$design.v \
	        DEF=$(HANDOFF)/$$design/$$design.def OUT=$(HANDOFF_CHECKS) $(HANDOFF_PNR) flow/checks/views.tcl > $$log 2>&1 \
	        && grep -q "^VIEW CHECK PASS" $$log; then result=PASS; \
	    else result=FAIL; failed=$$((failed + 1)); grep "^FAIL:" $$log | head -5; tail -2 $$log; fi; \
	    printf "%-4s %-9s %-8s %s\n" $$result $$design $$corner "$$(grep -h '^worst slack\|^signal pins' $$log | tr '\n' ' ')" \
	        >> $(HANDOFF_CHECKS)/summary.txt; \
	done; \
	cat $(HANDOFF_CHECKS)/summary.txt; \
	constraints=0; $(MAKE) --no-print-directory handoff-sdc-check || constraints=1; \
	test $$failed -eq 0 -a $$constraints -eq 0

# Read-back of the shipped constraints: each level and mode timed under the
# project's constraints with the helper and the corners that resolved the
# shipped file, then under the shipped file at the slow corner in a session
# that never loads the helper, and the slack of the ports and of every
# crossing and bound at the slow corner compared. The shipped file must also
# be plain SDC.
handoff-sdc-check:
	@mkdir -p $(HANDOFF_CHECKS)
	@rm -f $(HANDOFF_CHECKS)/*_sdc_* $(HANDOFF_CHECKS)/sdc_summary.txt
	@failed=0; \
	for run in swd_tile:func swd_tile:shift swd_top:func swd_top:shift; do \
	    design=$${run%:*}; mode=$${run#*:}; \
	    if [ $$design = swd_tile ]; then database=$(TILE_BUILD); sdc_dir=$(HANDOFF_CONSTRAINTS_swd_tile); \
	    else database=$(TOP_BUILD); sdc_dir=$(HANDOFF_CONSTRAINTS_swd_top); fi; \
	    for role in original standalone; do \
	        if [ $$role = original ]; then sdc=$$sdc_dir/$$mode.sdc; corners="slow typical fast"; \
	        else sdc=$(HANDOFF)/$$design/$${design}_$$mode.sdc; corners=slow; fi; \
	        stem=$(HANDOFF_CHECKS)/$${design}_sdc_$${mode}; log=$${stem}_$$role.log; \
	        echo "$$log"; \
	        if DESIGN=$$design MODE=$$mode ROLE=$$role SDC_FILE=$$sdc CORNERS="$$corners" DATABASE=$$database TILE_VIEWS=$(TILE_BUILD) \
	            RESULTS=$${stem}_$$role.txt ORIGINAL=$${stem}_original.txt TIMER_SETTINGS="$(FLAT_TIMER_SETTINGS)" \
	            $(HANDOFF_PNR) flow/checks/handoff_sdc.tcl > $$log 2>&1 && grep -q "^SDC CHECK PASS" $$log; then result=PASS; \
	        else result=FAIL; failed=$$((failed + 1)); grep "^FAIL:" $$log | head -5; tail -2 $$log; fi; \
	        plain=-; \
	        if [ $$role = standalone ]; then plain="not plain"; grep -q '^plain SDC: 0 faults' $$log && plain=plain; fi; \
	        printf "%-4s %-9s %-6s %-10s %-9s %-13s %s\n" $$result $$design $$mode $$role "$$plain" \
	            "$$(grep -c '^crossing' $${stem}_$$role.txt 2>/dev/null || true) crossings" \
	            "$$(grep -h '^reference' $${stem}_$$role.txt 2>/dev/null | cut -d' ' -f2- | tr '\n' ' ')" >> $(HANDOFF_CHECKS)/sdc_summary.txt; \
	    done; \
	done; \
	cat $(HANDOFF_CHECKS)/sdc_summary.txt; \
	test $$failed -eq 0

handoff-manifest:
	python3 flow/common/handoff_manifest.py $(HANDOFF) \
	    --level swd_tile "$(TILE_RUN)" $(TILE_RUN_COMMIT) --level swd_top "$(TOP_RUN)" $(TOP_RUN_COMMIT)

# Hand-off of the compact derivative (release 1.3), in a folder of its own. The
# tile's sequencer and result classes take the shares of rst_n, seq_cmd, cfg_
# and the flags, and seq_en, round_load and corr_data their own.
HANDOFF_COMPACT = build/handoff_compact
HANDOFF_COMPACT_VARS = $(COMPACT_TOP_VARS) HANDOFF=$(HANDOFF_COMPACT) \
	HANDOFF_CONSTRAINTS_swd_tile=constraints/swd_tile_compact HANDOFF_CONSTRAINTS_swd_top=constraints/swd_top_eco \
	HANDOFF_VIEW_BUDGETS="1176 575 870 760 seq_en 610 round_load 450 corr_data 560" \
	TILE_RUN="Compact layout 1, tile" TOP_RUN="Compact layout 2, top"

.PHONY: handoff-compact

handoff-compact:
	$(MAKE) --no-print-directory handoff-views handoff-manifest handoff-check $(HANDOFF_COMPACT_VARS)
