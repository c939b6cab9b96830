# Release 1.4: a REVISION register and spare cells for metal-only changes, as a base-layer ECO on release 1.3's
# routed layout, a drop-in for 1.1 to 1.3. rtl/ holds 1.4's RTL. Its layout starts from 1.3's, rebuilt from 1.3's
# release commit and checked against its digest, and 1.4's stages run in build/1_4.

R14 := build/1_4
R14_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design_1_4.json"))["files"]))')
R14_SOURCES := $(R14)/rtl/crx_stf_detect.sv $(R14)/tb/crx_tb.sv

.PHONY: sources-1.4

# M-1's assertion and the bench's abort delay stay patches, applied to copies for simulation, as in 1.3
sources-1.4: $(R14_SOURCES)

$(R14)/rtl/crx_stf_detect.sv: $(call content,rtl/crx_stf_detect.sv eco/detector_assertion.patch)
	rm -rf $(R14)/rtl
	mkdir -p $(R14)/rtl
	cp rtl/crx_stf_detect.sv $(R14)/rtl/
	patch -s -d $(R14) -p1 < eco/detector_assertion.patch

$(R14)/tb/crx_tb.sv: $(call content,tb/crx_tb.sv eco/bench_abort_delay.patch)
	rm -rf $(R14)/tb
	mkdir -p $(R14)/tb
	cp tb/crx_tb.sv $(R14)/tb/
	patch -s -d $(R14) -p1 < eco/bench_abort_delay.patch

# Release 1.3's routed layout, the start of 1.4's. START_1_3 may name 1.3's layout of a development build, whose
# GDS must still give 1.3's digest.
START_1_3 ?= build/releases/1.3/build/1_3/build/flow/recover
RELEASE_1_3_GDS_DIGEST := e37f2713ee04b26f7cf6459f70881e48fd5f79d10de0c2866b3914920fd04118

build/releases/1.3/build/1_3/build/flow/recover/$(TOP).gds:
	$(MAKE) release-1.3

# 1.4's stages run with the ECO scripts of release 1.1 in a folder of their own, whose build/flow/final is 1.3's
# layout and whose build/eco holds 1.4's stages.
E14 := $(R14)/build/eco
R14_COMMON := $(BACKEND_COMMON) $(SDC)

$(R14)/.root: $(START_1_3)/$(TOP).gds $(VIEWS)/.done
	python3 scripts/gds_digest.py $(START_1_3)/$(TOP).gds --expect $(RELEASE_1_3_GDS_DIGEST)
	mkdir -p $(R14)/build/flow $(E14)
	for link in flow flow_1_2 flow_1_3 flow_1_4 constraints scripts; do ln -sfn $(CURDIR)/$$link $(R14)/$$link; done
	ln -sfn $(abspath $(VIEWS)) $(R14)/build/flow/views
	ln -sfn $(abspath $(START_1_3)) $(R14)/build/flow/final
	ln -sfn build/eco $(R14)/eco
	touch $@

.PHONY: synth-1.4 netlist-1.4 place-1.4 spares-1.4 route-1.4 final-1.4

# Synthesis of the 1.4 RTL for the equivalence of the edited netlist, each REVISION bit made its tie cell
synth-1.4: $(E14)/synth/$(TOP).v

$(E14)/synth/$(TOP).v: $(R14)/.root $(R14_SOURCES) $(VIEWS)/.done $(call content,$(filter-out build/%,$(R14_RTL_FILES)) \
		design_1_4.json constraints/$(TOP).func.sdc tools/synth_1_4.tcl flow_1_4/revision_ties.py $(R13_COMMON))
	rm -rf $(E14)/synth
	mkdir -p $(E14)/synth
	$(call synthesize_1_4,$(E14)/synth,$(R14_RTL_FILES),$(ACS_COUNT),$(E14)/synth/synth.log)
	mv $(E14)/synth/$(TOP).v $(E14)/synth/$(TOP).boxes.v
	python3 flow_1_4/revision_ties.py $(E14)/synth/$(TOP).boxes.v --out $@
	@echo "synthesis of 1.4: $$(cat $(E14)/synth/cells.txt) cells and 32 tie cells"

# The netlist edit, found by query on 1.3's routed netlist
netlist-1.4: $(E14)/netlist/edit.tcl

$(E14)/netlist/edit.tcl: $(R14)/.root $(call content,flow_1_4/revision_edit.py)
	rm -rf $(E14)/netlist
	mkdir -p $(E14)/netlist
	python3 flow_1_4/revision_edit.py --netlist $(START_1_3)/$(TOP).v --tcl $@ --lists $(E14)/netlist/lists.tcl \
		--json $(E14)/netlist/edit.json

# REVISION's cells in free sites beside their loads, as release 1.1's
place-1.4: $(E14)/place/$(TOP).odb

$(E14)/place/$(TOP).odb: $(E14)/netlist/edit.tcl $(call content,flow/eco_place.tcl flow/eco_free_sites.py $(R14_COMMON))
	rm -rf $(E14)/place
	mkdir -p $(E14)/place
	python3 flow/eco_free_sites.py --def $(START_1_3)/$(TOP).def --tcl $(E14)/place/wired.tcl
	$(call pnr_in,$(R14),flow/eco_place.tcl,$(E14)/place/place.log)
	@tail -1 $(E14)/place/place.log

# Spare groups near a grid over the standard-cell area, in fill sites that no li1 or met1 wire crosses, clear of the
# rx capture flops and the clock trunk; their inputs tied low in each group, outputs open
spares-1.4: $(E14)/spares/$(TOP).odb

$(E14)/spares/$(TOP).odb: $(E14)/place/$(TOP).odb $(call content,flow_1_4/spare_plan.py flow_1_4/spares.tcl $(R14_COMMON))
	rm -rf $(E14)/spares
	mkdir -p $(E14)/spares
	python3 flow_1_4/spare_plan.py --def $(E14)/place/$(TOP).def --lef $(TECH_LEF) --lef $(CELL_LEF) \
		$(foreach lef,$(MACRO_LEFS),--lef $(lef)) --tcl $(E14)/spares/plan.tcl --json $(E14)/spares/plan.json \
		> $(E14)/spares/plan.log
	SPARE_DB=build/eco/place/$(TOP).odb SPARE_PLAN=build/eco/spares/plan.tcl SPARE_OUT=build/eco/spares \
		$(call pnr_in,$(R14),flow_1_4/spares.tcl,$(E14)/spares/spares.log)
	awk '$$1 == "{spare_g" || /^    \{spare_/ { print $$NF }' $(E14)/spares/plan.tcl | tr -d '}' | sort -u > $(E14)/spares/nets.txt
	@echo "spares: $$(grep -c . $(E14)/spares/nets.txt) tie nets; $$(tr '\n' ' ' < $(E14)/spares/summary.txt)"

# Only the touched nets and the spares' tie nets route, every other net held as special wiring, as in release 1.1
route-1.4: $(E14)/route/$(TOP).def

$(E14)/route/$(TOP).def: $(E14)/spares/$(TOP).odb $(call content,flow/eco_route.tcl flow/eco_route_held.tcl flow/eco_hold.py \
		$(R14_COMMON))
	rm -rf $(E14)/route
	mkdir -p $(E14)/route
	ECO_ROUTE_DB=build/eco/spares/$(TOP).odb ECO_ROUTE_EXTRA=build/eco/spares/nets.txt \
		$(call pnr_in,$(R14),flow/eco_route.tcl,$(E14)/route/unrouted.log)
	python3 flow/eco_hold.py hold --def-in $(E14)/route/unrouted.def --touched $(E14)/route/touched.txt \
		--def-out $(E14)/route/held.def
	$(call pnr_in,$(R14),flow/eco_route_held.tcl,$(E14)/route/route.log)
	python3 flow/eco_hold.py splice --def-in $(E14)/route/unrouted.def --routed $(E14)/route/routed_held.def \
		--touched $(E14)/route/touched.txt --def-out $@

final-1.4: $(E14)/final/$(TOP).odb

$(E14)/final/$(TOP).odb: $(E14)/route/$(TOP).def $(call content,flow/eco_finish.tcl $(R14_COMMON))
	rm -rf $(E14)/final
	mkdir -p $(E14)/final
	$(call pnr_in,$(R14),flow/eco_finish.tcl,$(E14)/final/finish.log)
	@column -t $(E14)/final/summary.txt

$(E14)/final/$(TOP).gds: $(E14)/final/$(TOP).odb $(call content,flow/gds.py)
	python3 flow/gds.py --def $(E14)/final/$(TOP).def --top $(TOP) --platform $(FLOW_HOME)/platforms/sky130hd \
		--lef $(TECH_LEF) --lef $(CELL_LEF) $(foreach lef,$(MACRO_LEFS),--lef $(lef)) \
		--gds $(FLOW_HOME)/platforms/sky130hd/gds/sky130_fd_sc_hd.gds \
		$(foreach macro,$(MACROS),--gds $(KIT_REF)/sky130_sram_macros/gds/$(macro).gds) \
		--work $(E14)/final/gds --out $@


# Picture and hand-off views of release 1.4. The drop-in contract with 1.1 to 1.3: the abstract equal to 1.1's pin
# by pin and true of the 1.4 GDS, the written constraints equal to 1.1's with the reference registers set aside,
# and the source constraints untouched.
R14_HANDOFF := $(R14)/handoff
R14_RUNS := runs/release_1_4
R14_DB := $(E14)/final/$(TOP).odb

.PHONY: layout-1.4 handoff-1.4

layout-1.4: $(E14)/final/$(TOP).gds runs/$(TOP)_1_4_routed.png runs/$(TOP)_1_4_eco.png

# REVISION's cells and the spare groups in red, with the wires of the nets that the ECO routed
runs/$(TOP)_1_4_eco.png: $(E14)/final/$(TOP).odb $(call content,scripts/eco_picture.py)
	python3 scripts/eco_picture.py --def $(E14)/final/$(TOP).def --prefix u_csr.revision --prefix u_csr.u_revision_ \
		--prefix spare_ --touched $(E14)/route/touched.txt --out $(E14)/final/$(TOP)_eco.ppm
	$(call shrink,$(E14)/final/$(TOP)_eco.ppm,$@)

runs/$(TOP)_1_4_routed.png: $(E14)/final/$(TOP).odb $(call content,flow_1_4/image.tcl)
	$(call view_in,$(R14),flow_1_4/image.tcl,$(E14)/final/image.log)
	$(call shrink,$(E14)/final/$(TOP)_routed.png,$@)

handoff-1.4: $(R14_HANDOFF)/$(TOP).lef
	$(MAKE) model-check MODEL_FINAL=$(E14)/final MODEL_HANDOFF=$(R14_HANDOFF)

$(R14_HANDOFF)/$(TOP).lef: $(E14)/final/$(TOP).gds $(call content,flow/handoff.tcl scripts/check_views.py \
		scripts/gds_digest.py scripts/scan_description.py scripts/lef_gds_check.py scripts/lef_geometry_compare.py \
		scripts/sdc_compare.py $(REFERENCE_1_1)/$(TOP).lef $(REFERENCE_1_1)/$(TOP).func.sdc \
		$(REFERENCE_1_1)/$(TOP).shift.sdc $(BACKEND_COMMON) $(SDC))
	rm -rf $(R14_HANDOFF)
	mkdir -p $(R14_HANDOFF)
	for corner in $(HANDOFF_CORNERS); do \
		HANDOFF_OUT=$(R14_HANDOFF) HANDOFF_FINAL=$(E14)/final HANDOFF_CORNER=$$corner \
			$(call pnr,flow/handoff.tcl,$(R14_HANDOFF)/$$corner.log); \
	done
	python3 scripts/check_views.py $(foreach corner,$(HANDOFF_CORNERS),--view $(corner)=$(R14_HANDOFF)/$(TOP)_$(corner).lib) \
		| tee $(R14_HANDOFF)/views.txt
	HANDOFF_OUT=$(R14_HANDOFF) HANDOFF_FINAL=$(E14)/final HANDOFF_CORNER= $(call pnr,flow/handoff.tcl,$(R14_HANDOFF)/abstract.log)
	cp $(E14)/final/$(TOP).gds $(E14)/final/$(TOP).v $(R14_HANDOFF)/
	python3 scripts/gds_digest.py $(R14_HANDOFF)/$(TOP).gds | tee $(R14_HANDOFF)/$(TOP).gds.sha256
	python3 scripts/scan_description.py --chains $(START_1_3)/../stitch/chains.json --netlist $(E14)/final/$(TOP).v \
		--out $(R14_HANDOFF)/$(TOP).scan_chains.txt
	$(MAKE) capture-window CHECK_DB=$(R14_DB) CHECK_SPEF=$(E14)/final/$(TOP).CORNER.spef
	cp $(R14_RUNS)/capture_window.txt $(R14_HANDOFF)/$(TOP).capture_skew.txt
	status=0; \
	for view in $(TOP).func.sdc $(TOP).shift.sdc; do \
		found=$$(python3 scripts/sdc_compare.py $(REFERENCE_1_1)/$$view $(R14_HANDOFF)/$$view) || status=1; \
		echo "$$view against 1.1's: $$(echo "$$found" | tail -1)"; \
	done > $(R14_HANDOFF)/drop_in.txt; \
	found=$$(python3 scripts/lef_geometry_compare.py $(REFERENCE_1_1)/$(TOP).lef $(R14_HANDOFF)/$(TOP).lef) || status=1; \
	echo "$(TOP).lef against 1.1's: $$found" >> $(R14_HANDOFF)/drop_in.txt; \
	found=$$($(PYTHON_EXE) scripts/lef_gds_check.py $(R14_HANDOFF)/$(TOP).lef $(R14_HANDOFF)/$(TOP).gds) || status=1; \
	echo "$(TOP).lef against the 1.4 GDS: $$found" >> $(R14_HANDOFF)/drop_in.txt; \
	for file in $(SDC); do \
		if git diff --quiet $(RELEASE_1_1_COMMIT) -- $$file; then echo "$$file: equal to release 1.1's"; \
		else echo "$$file: differs from release 1.1's"; status=1; fi; \
	done >> $(R14_HANDOFF)/drop_in.txt; \
	cat $(R14_HANDOFF)/drop_in.txt; exit $$status
	ls -l $(R14_HANDOFF)

# Sign-off of release 1.4 from a clean checkout: 1.3's layout rebuilt from its commit, 1.4's ECO stages and hand-off,
# the whole sign-off run in both modes at every corner, the project's checks on the final layout and their
# comparison with 1.3's tables.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
.PHONY: signoff-1.4 checks-final-1.4 power-1.4 compare-1.4

R14_CHECK_VARS := CHECK_DB=$(R14_DB) CHECK_SPEF=$(E14)/final/$(TOP).CORNER.spef SCAN_NETLIST=$(E14)/final/$(TOP).v \
	SCAN_CHAINS=$(START_1_3)/../stitch/chains.json SCAN_TESTBENCH=$(R14)/tb/scan_shift_tb.sv XCHECK_NETLIST=$(E14)/final/$(TOP).v \
	XCHECK_RTL="$(R14_RTL_FILES)" SIGNOFF_DIR=build/signoff/$(TOP)_1_4 GATE_CHECK_NETLIST_PLACEMENT=$(E14)/final/$(TOP).v

signoff-1.4: sources-1.4 synth-1.4 layout-1.4 handoff-1.4
	signoff run signoff/$(TOP)_1_4.toml -j 8 $(SIGNOFF_FLAGS) --out build/signoff/$(TOP)_1_4
	$(MAKE) checks-final-1.4

# The scan shift testbench starts from a reset with scan_en low, so that every channel is disabled and every
# gate's functional enable is low when shifting begins: only the test enable then brings the scan clock through.
$(R14)/tb/scan_shift_tb.sv: $(call content,tb/scan_shift_tb.sv eco/scan_shift_reset.patch)
	mkdir -p $(R14)/tb
	cp tb/scan_shift_tb.sv $(R14)/tb/
	patch -s -d $(R14) -p1 < eco/scan_shift_reset.patch

checks-final-1.4: $(R14)/tb/scan_shift_tb.sv
	$(MAKE) -k scan-shift xcheck clock-report capture-window shift-skew worst-paths sram-paths decoder-paths \
		gate-check-placement spare-table layout-checks-1.4 $(R14_CHECK_VARS) \
		SPARE_TABLE_DEF=$(E14)/final/$(TOP).def SPARE_TABLE=$(R14_RUNS)/spare_table.txt
	$(MAKE) power-1.4
	$(MAKE) mutants-1.4 MUTANTS_1_4=build/signoff/$(TOP)_1_4/mutants/mutants.csv
	$(MAKE) compare-1.4

# Power of 1.4 by class and unit from its sign-off run, beside 1.3's, 1.2's and 1.1's
TT_LIB := $(KIT_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
MACRO_TT_LIBS := $(foreach macro,$(MACROS),$(KIT_REF)/sky130_sram_macros/lib/$(macro)_TT_1p8V_25C.lib)

power-1.4: $(call content,scripts/power_analysis.py)
	test -f build/signoff/$(TOP)_1_4/report.json || { echo "no sign-off run of release 1.4"; exit 1; }
	python3 scripts/power_analysis.py table --split-only --run-name release-1.4 --label "release 1.4" \
		--signoff build/signoff/$(TOP)_1_4 --netlist $(E14)/final/$(TOP).v --limits signoff/$(TOP).limits.toml \
		--liberty $(TT_LIB) $(foreach lib,$(MACRO_TT_LIBS),--macro-liberty $(lib)) --out $(R14_RUNS)/power
	python3 scripts/power_analysis.py compare --split runs/power_1_1 --name 1.1 --split $(R12_RUNS)/power --name 1.2 \
		--split runs/release_1_3/power --name 1.3 --split $(R14_RUNS)/power --name 1.4 --out $(R14_RUNS) --table power_compare.txt

# Each table of the project's checks beside 1.3's
R14_TABLES := clock_report.txt capture_window.txt shift_skew.txt worst_paths.txt sram_paths.txt decoder_paths.txt \
	model_check.txt

compare-1.4:
	mkdir -p $(R14_RUNS)
	for release in 1_3; do \
		for table in $(R14_TABLES); do \
			echo "== $$table"; lines=$$(diff runs/release_$$release/$$table $(R14_RUNS)/$$table | grep '^[<>]' | grep -v 'generated by' || true); \
			echo "$${lines:-(equal)}"; \
		done > $(R14_RUNS)/compare_$$release.txt; \
		sed -i "1i # generated by make compare-1.4: lines of each $${release/_/.} table (<) that differ in release 1.4 (>)" \
			$(R14_RUNS)/compare_$$release.txt; \
	done
	cat $(R14_RUNS)/compare_1_3.txt


# The layout checks of the flow (constraints in both modes, macros, supplies, unclocked registers) on 1.4's final
# layout, which exempt the spares by name. The floorplan and scan check reads the stitched layout, whose scan ports
# have no buffers yet, so the chains of the routed netlist are shown by the scan shift simulation instead.
.PHONY: layout-checks-1.4

layout-checks-1.4: $(E14)/final/$(TOP).odb $(call content,flow/checks.tcl)
	mkdir -p $(R14)/build/flow/check
	for mode in func shift; do \
		CHECK_DEF=$(abspath $(E14)/final/$(TOP).def) CHECK_STAGE=final CHECK_MODE=$$mode \
			$(call pnr_in,$(R14),flow/checks.tcl,$(R14)/build/flow/check/$$mode.log) \
			|| { cat $(R14)/build/flow/check/$$mode.rpt; exit 1; }; \
		cat $(R14)/build/flow/check/$$mode.rpt; \
	done
