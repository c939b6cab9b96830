# Metal-only ECO stage of release 1.4: a gate-level change wired into the spare cells of a routed layout, with only
# the changed nets routed again. METAL_ECO_START is the start database, with its DEF and GDS beside it,
# METAL_ECO_CHANGE the change and METAL_ECO_OUT the output folder. Its router sessions run at METAL_ECO_THREADS.

ME_BUILD := build/metal_eco
METAL_ECO_BASE ?= build/1_4/eco/final
METAL_ECO_START ?= $(ME_BUILD)/start/$(TOP).odb
METAL_ECO_CHANGE ?= eco/revision_1_5_test.json
METAL_ECO_OUT ?= $(ME_BUILD)/test
METAL_ECO_THREADS ?= 4

ME := $(METAL_ECO_OUT)
ME_START_DEF = $(basename $(METAL_ECO_START)).def
ME_START_GDS = $(basename $(METAL_ECO_START)).gds

.PHONY: metal-eco metal-eco-plan metal-eco-route metal-eco-final metal-eco-baseline metal-eco-sources metal-eco-synth \
	metal-eco-equivalence metal-eco-signoff metal-eco-bad

metal-eco: $(ME)/gds_compare.txt $(ME)/report.txt

metal-eco-plan: $(ME)/plan/edit.tcl
metal-eco-route: $(ME)/route/$(TOP).def
metal-eco-final: $(ME)/final/$(TOP).odb
metal-eco-baseline: $(ME)/baseline/summary.txt

$(ME)/edit/unrouted.def $(ME)/route/$(TOP).def $(ME)/final/$(TOP).odb $(ME)/baseline/summary.txt: THREADS = $(METAL_ECO_THREADS)

# The test runs on a copy of 1.4's routed layout, so that nothing released is written and a rebuild of 1.4 meanwhile
# does not change its start
$(ME_BUILD)/start/$(TOP).odb: $(METAL_ECO_BASE)/$(TOP).odb $(METAL_ECO_BASE)/$(TOP).gds
	rm -rf $(ME_BUILD)/start
	mkdir -p $(ME_BUILD)/start
	cp $(foreach view,odb def gds v,$(METAL_ECO_BASE)/$(TOP).$(view)) $(ME_BUILD)/start/

# Spares for the new cells, and the tie-offs: database edits and the nets to route again
$(ME)/plan/edit.tcl: $(METAL_ECO_START) $(call content,$(METAL_ECO_CHANGE) flow_1_4/metal_eco.py flow/eco_hold.py)
	rm -rf $(ME)/plan
	mkdir -p $(ME)/plan
	python3 flow_1_4/metal_eco.py --def $(ME_START_DEF) --lef $(TECH_LEF) --lef $(CELL_LEF) --change $(METAL_ECO_CHANGE) \
		--tcl $@ --touched $(ME)/plan/touched.txt --record $(ME)/plan/plan.json

$(ME)/edit/unrouted.def: $(ME)/plan/edit.tcl $(call content,flow_1_4/metal_eco.tcl $(FLOW_COMMON) flow/corners.tcl)
	rm -rf $(ME)/edit
	mkdir -p $(ME)/edit
	METAL_ECO_START=$(METAL_ECO_START) METAL_ECO_PLAN=$(ME)/plan METAL_ECO_EDIT=$(ME)/edit \
		$(call pnr,flow_1_4/metal_eco.tcl,$(ME)/edit/edit.log)
	@grep '^metal eco edit' $(ME)/edit/edit.log

# The router moves neighbouring wires and keeps no fixed wire (tools/README.rst), so the changed nets route in a
# copy where every other net is special, and their new wires go back into the layout's DEF
$(ME)/route/$(TOP).def: $(ME)/edit/unrouted.def $(call content,flow_1_4/metal_eco_route.tcl flow/eco_hold.py)
	rm -rf $(ME)/route
	mkdir -p $(ME)/route
	cp $(ME)/plan/touched.txt $(ME)/route/touched.txt
	python3 flow/eco_hold.py hold --def-in $< --touched $(ME)/route/touched.txt --def-out $(ME)/route/held.def
	METAL_ECO_ROUTE=$(ME)/route $(call pnr,flow_1_4/metal_eco_route.tcl,$(ME)/route/route.log)
	python3 flow/eco_hold.py splice --def-in $< --routed $(ME)/route/routed_held.def --touched $(ME)/route/touched.txt \
		--def-out $@

# Final database, DEF, netlist, parasitics and timing, with release 1.1's final stage
$(ME)/final/$(TOP).odb: $(ME)/route/$(TOP).def $(call content,flow/eco_finish.tcl $(BACKEND_COMMON) $(SDC))
	rm -rf $(ME)/final
	mkdir -p $(ME)/final
	ECO_FINISH_DEF=$< ECO_FINISH_OUT=$(ME)/final $(call pnr,flow/eco_finish.tcl,$(ME)/final/finish.log)
	@column -t $(ME)/final/summary.txt

$(ME)/final/$(TOP).gds: $(ME)/final/$(TOP).odb $(call content,flow/gds.py)
	python3 flow/gds.py --def $(ME)/final/$(TOP).def --top $(TOP) --platform $(FLOW_HOME)/platforms/sky130hd \
		--lef $(TECH_LEF) --lef $(CELL_LEF) $(foreach lef,$(MACRO_LEFS),--lef $(lef)) \
		--gds $(FLOW_HOME)/platforms/sky130hd/gds/sky130_fd_sc_hd.gds \
		$(foreach macro,$(MACROS),--gds $(KIT_REF)/sky130_sram_macros/gds/$(macro).gds) \
		--work $(ME)/final/gds --out $@

# The start timed as the final stage times the ECO, from its DEF, for the figures before the change
$(ME)/baseline/summary.txt: $(METAL_ECO_START) $(call content,flow/eco_finish.tcl $(BACKEND_COMMON) $(SDC))
	rm -rf $(ME)/baseline
	mkdir -p $(ME)/baseline
	ECO_FINISH_DEF=$(ME_START_DEF) ECO_FINISH_OUT=$(ME)/baseline $(call pnr,flow/eco_finish.tcl,$(ME)/baseline/finish.log)

# What changed from mcon up, by net, and the proof that nothing below it did
$(ME)/gds_compare.txt: $(ME)/final/$(TOP).gds $(call content,scripts/gds_compare.py)
	python3 scripts/gds_compare.py --metal-only $(ME_START_GDS) $< --top $(TOP) --def-before $(ME_START_DEF) \
		--def-after $(ME)/final/$(TOP).def --table $@.new > $(ME)/gds_compare.log || { head -20 $@.new; exit 1; }
	mv $@.new $@
	@head -3 $@

$(ME)/report.txt: $(ME)/final/$(TOP).odb $(ME)/baseline/summary.txt $(call content,flow_1_4/metal_eco_report.py)
	python3 flow_1_4/metal_eco_report.py --plan $(ME)/plan/plan.json --before $(ME)/baseline/summary.txt \
		--after $(ME)/final/summary.txt --table $@

# The test's changed RTL: 1.4's with REVISION at 0x00000105 and control mutant 93 of 1.4's draw, as a patch on
# copies, with the bench's REVISION value to match
ME_SRC := $(ME_BUILD)/src
ME_PATCH := eco/revision_1_5_test.patch
ME_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design_1_4_eco.json"))["files"]))')

metal-eco-sources: $(ME_SRC)/.patched

$(ME_SRC)/.patched: build/1_4/rtl/crx_stf_detect.sv $(call content,rtl/crx_csr.sv rtl/crx_top.sv tb/crx_tb_pkg.sv $(ME_PATCH))
	rm -rf $(ME_SRC)
	mkdir -p $(ME_SRC)/rtl $(ME_SRC)/tb
	cp rtl/crx_csr.sv rtl/crx_top.sv build/1_4/rtl/crx_stf_detect.sv $(ME_SRC)/rtl/
	cp tb/crx_tb_pkg.sv $(ME_SRC)/tb/
	patch -s -d $(ME_SRC) -p1 < $(ME_PATCH)
	touch $@

# Its synthesis, each REVISION bit made its tie cell, for the sign-off's equivalence with the ECO's netlist
ME_SYNTH := $(ME_BUILD)/synth

metal-eco-synth: $(ME_SYNTH)/$(TOP).v

$(ME_SYNTH)/$(TOP).v: $(ME_SRC)/.patched $(VIEWS)/.done $(call content,$(filter-out build/%,$(ME_RTL_FILES)) design_1_4_eco.json \
		constraints/$(TOP).func.sdc tools/synth_1_4.tcl flow_1_4/revision_ties.py $(R13_COMMON))
	rm -rf $(ME_SYNTH)
	mkdir -p $(ME_SYNTH)
	$(call synthesize_1_4,$(ME_SYNTH),$(ME_RTL_FILES),$(ACS_COUNT),$(ME_SYNTH)/synth.log)
	mv $(ME_SYNTH)/$(TOP).v $(ME_SYNTH)/$(TOP).boxes.v
	python3 flow_1_4/revision_ties.py $(ME_SYNTH)/$(TOP).boxes.v --out $@

# Equivalence of the ECO's netlist with the changed RTL ahead of the whole run, and the start's, which must fail
metal-eco-equivalence: $(ME)/final/$(TOP).gds $(ME_SYNTH)/$(TOP).v
	signoff run signoff/$(TOP)_1_4_eco.toml --only equiv,frozen -j 8 --out build/signoff/metal_eco_equiv
	! signoff run signoff/$(TOP)_1_4_eco.toml --only equiv -j 8 -D layout=$(dir $(METAL_ECO_START)) \
		--out build/signoff/metal_eco_equiv_start
	grep -v '^#' build/signoff/metal_eco_equiv_start/equiv/points.txt | head -20

# The whole sign-off of the test, on its own output folder, with the start checked to be 1.4's routed layout
metal-eco-signoff: metal-eco $(ME_SYNTH)/$(TOP).v
	cmp $(ME_START_DEF) $(METAL_ECO_BASE)/$(TOP).def
	signoff run signoff/$(TOP)_1_4_eco.toml -j 8 --out build/signoff/$(TOP)_1_4_eco

# The stage's own checks on bad inputs, each of which must fail: a change for which no spare is left, an edit that
# moves a cell, and the base-layer comparison of two layouts whose cells differ (1.3's against the start) and of the
# start against a copy with one li1-to-met1 via moved off its pin
ME_BAD := $(ME_BUILD)/bad
METAL_ECO_BAD_GDS ?= build/1_3/build/flow/recover/$(TOP).gds

metal-eco-bad: $(METAL_ECO_START)
	rm -rf $(ME_BAD)
	mkdir -p $(ME_BAD)/plan $(ME_BAD)/edit
	echo '{"cells": [{"name": "bad", "kind": "xnor3", "pins": {"A": 0, "B": 0, "C": 0, "X": "bad"}}], "nets": ["bad"]}' \
		> $(ME_BAD)/no_spare.json
	! python3 flow_1_4/metal_eco.py --def $(ME_START_DEF) --lef $(TECH_LEF) --lef $(CELL_LEF) --change $(ME_BAD)/no_spare.json \
		--tcl $(ME_BAD)/plan/edit.tcl --touched $(ME_BAD)/plan/touched.txt --record $(ME_BAD)/plan/plan.json \
		> $(ME_BAD)/no_spare.log 2>&1
	grep 'bad: no unused xnor3 spare' $(ME_BAD)/no_spare.log
	printf '%s\n' 'set block [ord::get_db_block]' \
		'set inst [lindex [$$block getInsts] 0]' 'lassign [$$inst getLocation] x y' '$$inst setLocation [expr {$$x + 460}] $$y' \
		> $(ME_BAD)/plan/edit.tcl
	touch $(ME_BAD)/plan/touched.txt
	! METAL_ECO_START=$(METAL_ECO_START) METAL_ECO_PLAN=$(ME_BAD)/plan METAL_ECO_EDIT=$(ME_BAD)/edit \
		$(call pnr,flow_1_4/metal_eco.tcl,$(ME_BAD)/edit/edit.log)
	grep 'the edit changed cells or their places' $(ME_BAD)/edit/edit.log
	! python3 scripts/gds_compare.py --metal-only $(METAL_ECO_BAD_GDS) $(ME_START_GDS) --top $(TOP) \
		--table $(ME_BAD)/gds_compare.txt > $(ME_BAD)/gds_compare.log
	head -3 $(ME_BAD)/gds_compare.txt
	python3 -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
		via = next(inst for inst in layout.cell("$(TOP)").each_inst() if inst.cell.name == "VIA_L1M1_PR"); \
		via.trans = db.Trans(500, 500); layout.write(sys.argv[2])' $(ME_START_GDS) $(ME_BAD)/via_moved.gds
	! python3 scripts/gds_compare.py --metal-only $(ME_START_GDS) $(ME_BAD)/via_moved.gds --top $(TOP) \
		--table $(ME_BAD)/via_moved.txt > $(ME_BAD)/via_moved.log
	grep 'layer 67/20 differs' $(ME_BAD)/via_moved.txt
