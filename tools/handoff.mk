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

HANDOFF_PNR = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(HANDOFF_THREADS) taskset -c $(HANDOFF_CPUS) laypnr -exit

.PHONY: handoff-views handoff-tile handoff-top handoff-check handoff-manifest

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
	$(call inline_sdc,constraints/$(1)/func.sdc,$(HANDOFF)/$(1)/$(1)_func.sdc)
	$(call inline_sdc,constraints/$(1)/shift.sdc,$(HANDOFF)/$(1)/$(1)_shift.sdc)
endef

handoff-tile:
	$(call handoff_level,swd_tile,$(TILE_BUILD),BUILD=$(HANDOFF_WORK)/swd_tile ABSTRACT_SOURCE=6_final $(HANDOFF_PNR))

# The top's views link the tile's own views of the same corner.
handoff-top:
	$(call handoff_level,swd_top,$(TOP_BUILD),BUILD=$(HANDOFF_WORK)/swd_top TILE_VIEWS=$(TILE_BUILD) $(HANDOFF_PNR))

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
	    if DESIGN=$$design VIEW_KIND=$$kind VIEW=$$file NETLIST=$(HANDOFF)/$$design/$$design.v \
	        DEF=$(HANDOFF)/$$design/$$design.def OUT=$(HANDOFF_CHECKS) $(HANDOFF_PNR) flow/checks/views.tcl > $$log 2>&1 \
	        && grep -q "^VIEW CHECK PASS" $$log; then result=PASS; \
	    else result=FAIL; failed=$$((failed + 1)); grep "^FAIL:" $$log | head -5; tail -2 $$log; fi; \
	    printf "%-4s %-9s %-8s %s\n" $$result $$design $$corner "$$(grep -h '^worst slack\|^signal pins' $$log | tr '\n' ' ')" \
	        >> $(HANDOFF_CHECKS)/summary.txt; \
	done; \
	cat $(HANDOFF_CHECKS)/summary.txt; \
	test $$failed -eq 0

handoff-manifest:
	python3 flow/common/handoff_manifest.py $(HANDOFF) \
	    --level swd_tile "$(TILE_RUN)" $(TILE_RUN_COMMIT) --level swd_top "$(TOP_RUN)" $(TOP_RUN_COMMIT)
