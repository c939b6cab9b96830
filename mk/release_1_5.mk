# Release 1.5: the detector's windowed sums and sign-change search, the frame-end step of the frame number, and the
# targets of shift-mode scan_en, clk_core insertion with its derates and the core reset's bypass, in a new layout
# with release 1.0's outline, pins, SRAM places and grid. rtl/ holds 1.5's RTL, and 1.5's stages run in build/1_5.

R15 := build/1_5
R15_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design_1_5.json"))["files"]))')
R15_SOURCES := $(R15)/rtl/crx_stf_detect.sv $(R15)/tb/crx_tb.sv

.PHONY: sources-1.5

# M-1's assertion and the bench's abort delay stay patches, applied to copies for simulation
sources-1.5: $(R15_SOURCES)

$(R15)/rtl/crx_stf_detect.sv: $(call content,rtl/crx_stf_detect.sv eco/detector_assertion.patch)
	rm -rf $(R15)/rtl
	mkdir -p $(R15)/rtl
	cp rtl/crx_stf_detect.sv $(R15)/rtl/
	patch -s -d $(R15) -p1 < eco/detector_assertion.patch

$(R15)/tb/crx_tb.sv: $(call content,tb/crx_tb.sv eco/bench_abort_delay.patch)
	rm -rf $(R15)/tb
	mkdir -p $(R15)/tb
	cp tb/crx_tb.sv $(R15)/tb/
	patch -s -d $(R15) -p1 < eco/bench_abort_delay.patch

# Layout. The stages through stitching are the CI flow's (mk/placement.mk), whose folder build/1_5 this is; the
# rest follow release 1.3's flow, with 1.4's spare groups placed after detailed placement.
F15 := $(FP)
R15_COMMON := $(PLACEMENT_COMMON) flow_1_5/cts.tcl
R15_BACKEND := $(BACKEND_COMMON) $(PLACEMENT_COMMON) $(SDC)

.PHONY: synth-1.5 place-1.5 spares-1.5 cts-1.5 route-1.5 recover-1.5

synth-1.5: $(F15)/synth/$(TOP).v

# Detailed placement, then the wide banks of the inferred gates and the unit gates' registers shared out between
# copies of their gate, the unit gates' in compact banks that each gate drives itself
place-1.5: $(F15)/place/$(TOP).odb

$(F15)/place/$(TOP).odb: $(F15)/stitch/$(TOP).odb $(call content,flow/place.tcl flow_1_2/gate_banks.tcl flow_1_3/gate_banks.tcl \
		flow_1_5/unit_gates.tcl $(SDC) $(PLACEMENT_COMMON))
	mkdir -p $(F15)/place
	$(call pnr_in,$(R15),flow/place.tcl,$(F15)/place/place.log)
	@column -t $(F15)/place/summary.txt
	$(call pnr_in,$(R15),flow_1_3/gate_banks.tcl,$(F15)/place/gate_banks.log)
	@tail -1 $(F15)/place/gate_banks.log
	$(call pnr_in,$(R15),flow_1_5/unit_gates.tcl,$(F15)/place/unit_gates.log)
	@grep '^unit gates:' $(F15)/place/unit_gates.log

# Clock plan: 1.3's trunk, taps, gate drivers and groups, planned on the placement, with the groups of inferred gates
# and of unit gates kept compact. The unit gates hang on the centre's gate inverters themselves (flow_1_5/cts.tcl),
# so each inverter takes the gates of R15_UNIT_GROUPS_PER_ROOT groups only.
R15_UNIT_GROUPS_PER_ROOT := 6
$(F15)/cts/sinks.tsv: $(F15)/place/$(TOP).odb $(call content,flow/clock_sinks.tcl flow_1_2/clock_sinks.tcl \
		flow_1_3/clock_sinks.tcl $(PLACEMENT_COMMON))
	mkdir -p $(F15)/cts
	$(call pnr_in,$(R15),flow_1_3/clock_sinks.tcl,$(F15)/cts/sinks.log)

$(F15)/cts/trunk.tcl: $(F15)/cts/sinks.tsv $(call content,flow/clock_trunk.py flow_1_2/gate_taps.py flow_1_5/gate_taps.py)
	python3 flow/clock_trunk.py --sinks $< --plan $(F15)/floorplan/plan.json --tcl $(F15)/cts/trunk_1_0.tcl \
		--json $(F15)/cts/trunk.json --unit-groups-per-root $(R15_UNIT_GROUPS_PER_ROOT)
	python3 flow_1_5/gate_taps.py --trunk $(F15)/cts/trunk_1_0.tcl --sinks $< --gates $(F15)/cts/gate_sinks.tsv --tcl $@

# Spare groups in free sites of the placement, clear of the rx capture flops and the planned clk_core trunk, their
# inputs tied low in each group, outputs open. They are placed before the trees so that the tree, the repairs and
# the router work around them.
spares-1.5: $(F15)/spares/$(TOP).odb

$(F15)/spares/$(TOP).odb: $(F15)/cts/trunk.tcl $(call content,flow_1_5/spare_sites.tcl flow_1_5/spare_plan.py \
		flow_1_4/spare_plan.py flow_1_5/spares.tcl $(PLACEMENT_COMMON))
	rm -rf $(F15)/spares
	mkdir -p $(F15)/spares
	$(call pnr_in,$(R15),flow_1_5/spare_sites.tcl,$(F15)/spares/sites.log)
	python3 flow_1_5/spare_plan.py --trunk $(F15)/cts/trunk.json --def $(F15)/spares/sites.def --lef $(TECH_LEF) \
		--lef $(CELL_LEF) $(foreach lef,$(MACRO_LEFS),--lef $(lef)) --tcl $(F15)/spares/plan.tcl \
		--json $(F15)/spares/plan.json > $(F15)/spares/plan.log
	$(call pnr_in,$(R15),flow_1_5/spares.tcl,$(F15)/spares/spares.log)
	@grep -E '^spare plan: [0-9]+ groups' $(F15)/spares/plan.log
	@tail -1 $(F15)/spares/spares.log

cts-1.5: $(F15)/cts/$(TOP).odb

$(F15)/cts/$(TOP).odb: $(F15)/spares/$(TOP).odb $(call content,flow/cts.tcl flow_1_3/cts.tcl flow_1_2/cts.tcl \
		flow/clock_balance.tcl $(R15_COMMON) $(R15_BACKEND))
	$(call pnr_in,$(R15),flow_1_5/cts.tcl,$(F15)/cts/cts.log)
	@cat $(F15)/cts/clocks_tree.rpt

$(F15)/repair/$(TOP).odb: $(F15)/cts/$(TOP).odb $(call content,flow/repair.tcl $(R15_BACKEND))
	mkdir -p $(F15)/repair
	$(call pnr_in,$(R15),flow/repair.tcl,$(F15)/repair/repair.log)
	@column -t $(F15)/repair/summary.txt

route-1.5: $(F15)/route/$(TOP).odb

$(F15)/route/$(TOP).odb: $(F15)/repair/$(TOP).odb $(call content,flow/route.tcl flow/clock_eco.tcl flow/clock_balance.tcl \
		$(R15_BACKEND))
	mkdir -p $(F15)/route
	$(call pnr_in,$(R15),flow/route.tcl,$(F15)/route/route.log)
	@column -t $(F15)/route/global_summary.txt
	@cat $(F15)/route/clock_eco.rpt

$(F15)/final/$(TOP).odb: $(F15)/route/$(TOP).odb $(call content,flow/finish.tcl $(R15_BACKEND))
	mkdir -p $(F15)/final
	$(call pnr_in,$(R15),flow/finish.tcl,$(F15)/final/finish.log)
	@column -t $(F15)/final/summary.txt

# Sizing recovery on the routed layout, and its final database, DEF, netlist and parasitics
recover-1.5: $(F15)/recover/$(TOP).odb

$(F15)/recover/$(TOP).odb: $(F15)/final/$(TOP).odb $(call content,flow_1_2/recover.tcl flow_1_2/clock_groups.tcl \
		flow/eco_finish.tcl $(R15_BACKEND))
	rm -rf $(F15)/recover
	mkdir -p $(F15)/recover
	$(call pnr_in,$(R15),flow_1_2/recover.tcl,$(F15)/recover/recover.log)
	ECO_FINISH_DEF=build/flow/recover/routed.def ECO_FINISH_OUT=build/flow/recover \
		$(call pnr_in,$(R15),flow/eco_finish.tcl,$(F15)/recover/finish.log)
	@column -t $(F15)/recover/recovered.txt $(F15)/recover/summary.txt

$(F15)/recover/$(TOP).gds: $(F15)/recover/$(TOP).odb $(call content,flow/gds.py)
	python3 flow/gds.py --def $(F15)/recover/$(TOP).def --top $(TOP) --platform $(FLOW_HOME)/platforms/sky130hd \
		--lef $(TECH_LEF) --lef $(CELL_LEF) $(foreach lef,$(MACRO_LEFS),--lef $(lef)) \
		--gds $(FLOW_HOME)/platforms/sky130hd/gds/sky130_fd_sc_hd.gds \
		$(foreach macro,$(MACROS),--gds $(KIT_REF)/sky130_sram_macros/gds/$(macro).gds) \
		--work $(F15)/recover/gds --out $@

# Picture and hand-off views of release 1.5. The drop-in contract with 1.1 to 1.4: the abstract equal to 1.1's pin
# by pin and true of the 1.5 GDS, and the written and source constraints equal to 1.1's with the reference
# registers set aside, except for the differences listed in flow_1_5/drop_in_*.txt: scan_en timed in shift mode as
# an input of scan_clk, and the comment on the reset inputs.
DROP_IN_SHIFT := flow_1_5/drop_in_shift_sdc.txt
DROP_IN_SOURCES := flow_1_5/drop_in_sources.txt
R15_HANDOFF := $(R15)/handoff
R15_RUNS := runs/release_1_5
R15_DB := $(F15)/recover/$(TOP).odb

.PHONY: layout-1.5 handoff-1.5

layout-1.5: $(F15)/recover/$(TOP).gds runs/$(TOP)_1_5_routed.png

runs/$(TOP)_1_5_routed.png: $(F15)/recover/$(TOP).odb $(call content,flow_1_5/image.tcl)
	$(call view_in,$(R15),flow_1_5/image.tcl,$(F15)/recover/image.log)
	$(call shrink,$(F15)/recover/$(TOP)_routed.png,$@)

handoff-1.5: $(R15_HANDOFF)/$(TOP).lef
	$(MAKE) model-check CHECKS=$(R15_CHECKS) MODEL_FINAL=$(F15)/recover MODEL_HANDOFF=$(R15_HANDOFF) MODEL_RUNS=$(R15_RUNS)

$(R15_HANDOFF)/$(TOP).lef: $(F15)/recover/$(TOP).gds $(call content,flow/handoff.tcl scripts/check_views.py \
		scripts/gds_digest.py scripts/scan_description.py scripts/lef_gds_check.py scripts/lef_geometry_compare.py \
		scripts/sdc_compare.py $(REFERENCE_1_1)/$(TOP).lef $(REFERENCE_1_1)/$(TOP).func.sdc \
		$(REFERENCE_1_1)/$(TOP).shift.sdc $(DROP_IN_SHIFT) $(DROP_IN_SOURCES) $(BACKEND_COMMON) $(SDC))
	rm -rf $(R15_HANDOFF)
	mkdir -p $(R15_HANDOFF)
	for corner in $(HANDOFF_CORNERS); do \
		HANDOFF_OUT=$(R15_HANDOFF) HANDOFF_FINAL=$(F15)/recover HANDOFF_CORNER=$$corner \
			$(call pnr,flow/handoff.tcl,$(R15_HANDOFF)/$$corner.log); \
	done
	python3 scripts/check_views.py $(foreach corner,$(HANDOFF_CORNERS),--view $(corner)=$(R15_HANDOFF)/$(TOP)_$(corner).lib) \
		| tee $(R15_HANDOFF)/views.txt
	HANDOFF_OUT=$(R15_HANDOFF) HANDOFF_FINAL=$(F15)/recover HANDOFF_CORNER= $(call pnr,flow/handoff.tcl,$(R15_HANDOFF)/abstract.log)
	cp $(F15)/recover/$(TOP).gds $(F15)/recover/$(TOP).v $(R15_HANDOFF)/
	python3 scripts/gds_digest.py $(R15_HANDOFF)/$(TOP).gds | tee $(R15_HANDOFF)/$(TOP).gds.sha256
	python3 scripts/scan_description.py --chains $(F15)/stitch/chains.json --netlist $(F15)/recover/$(TOP).v \
		--out $(R15_HANDOFF)/$(TOP).scan_chains.txt
	$(MAKE) capture-window CHECKS=$(R15_CHECKS) CHECK_DB=$(R15_DB) CHECK_SPEF=$(F15)/recover/$(TOP).CORNER.spef \
		CHECK_RUNS=$(R15_RUNS)
	cp $(R15_RUNS)/capture_window.txt $(R15_HANDOFF)/$(TOP).capture_skew.txt
	status=0; \
	found=$$(python3 scripts/sdc_compare.py $(REFERENCE_1_1)/$(TOP).func.sdc $(R15_HANDOFF)/$(TOP).func.sdc) || status=1; \
	echo "$(TOP).func.sdc against 1.1's: $$(echo "$$found" | tail -1)" > $(R15_HANDOFF)/drop_in.txt; \
	python3 scripts/sdc_compare.py $(REFERENCE_1_1)/$(TOP).shift.sdc $(R15_HANDOFF)/$(TOP).shift.sdc \
		> $(R15_HANDOFF)/shift_sdc.diff || true; \
	if grep '^[<>]' $(R15_HANDOFF)/shift_sdc.diff | cmp -s - <(grep -v '^#' $(DROP_IN_SHIFT)); then \
		echo "$(TOP).shift.sdc against 1.1's: only the listed scan_en differences"; \
	else echo "$(TOP).shift.sdc against 1.1's: differs beyond $(DROP_IN_SHIFT)"; status=1; fi >> $(R15_HANDOFF)/drop_in.txt; \
	found=$$(python3 scripts/lef_geometry_compare.py $(REFERENCE_1_1)/$(TOP).lef $(R15_HANDOFF)/$(TOP).lef) || status=1; \
	echo "$(TOP).lef against 1.1's: $$found" >> $(R15_HANDOFF)/drop_in.txt; \
	found=$$($(PYTHON_EXE) scripts/lef_gds_check.py $(R15_HANDOFF)/$(TOP).lef $(R15_HANDOFF)/$(TOP).gds) || status=1; \
	echo "$(TOP).lef against the 1.5 GDS: $$found" >> $(R15_HANDOFF)/drop_in.txt; \
	if git diff -U0 $(RELEASE_1_1_COMMIT) -- $(SDC) | grep '^[-+][^-+]' | cmp -s - <(grep -v '^#' $(DROP_IN_SOURCES)); then \
		echo "$(SDC): equal to release 1.1's but for the listed differences"; \
	else echo "$(SDC): differ from release 1.1's beyond $(DROP_IN_SOURCES)"; status=1; fi >> $(R15_HANDOFF)/drop_in.txt; \
	cat $(R15_HANDOFF)/drop_in.txt; exit $$status
	ls -l $(R15_HANDOFF)

# Sign-off of release 1.5 from a clean checkout: the layout and hand-off, the whole sign-off run in both modes at
# every corner, the project's checks on the final layout and their comparison with 1.4's tables.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
.PHONY: signoff-1.5 checks-final-1.5 power-1.5 compare-1.5 layout-checks-1.5

R15_SIGNOFF := build/signoff/$(TOP)_1_5
R15_CHECKS := $(R15)/checks
R15_CHECK_VARS := CHECKS=$(R15_CHECKS) CHECK_DB=$(R15_DB) CHECK_SPEF=$(F15)/recover/$(TOP).CORNER.spef CHECK_RUNS=$(R15_RUNS) \
	TIMING_RUNS=$(R15_RUNS) SCAN_NETLIST=$(F15)/recover/$(TOP).v SCAN_CHAINS=$(F15)/stitch/chains.json \
	SCAN_TESTBENCH=$(R15)/tb/scan_shift_tb.sv XCHECK_NETLIST=$(F15)/recover/$(TOP).v XCHECK_RTL="$(R15_RTL_FILES)" \
	SIGNOFF_DIR=$(R15_SIGNOFF) GATE_CHECK_NETLIST_PLACEMENT=$(F15)/recover/$(TOP).v \
	SPARE_TABLE_DEF=$(F15)/recover/$(TOP).def SPARE_TABLE=$(R15_RUNS)/spare_table.txt

# The project's checks run on the layout whatever the sign-off's verdict, and the target keeps the worse result.
signoff-1.5: sources-1.5 layout-1.5 handoff-1.5
	status=0; \
	signoff run signoff/$(TOP)_1_5.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(R15_SIGNOFF) || status=$$?; \
	$(MAKE) checks-final-1.5 || status=1; \
	exit $$status

# The scan shift testbench starts from a reset with scan_en low, so that every channel is disabled and every
# gate's functional enable is low when shifting begins: only the test enable then brings the scan clock through.
$(R15)/tb/scan_shift_tb.sv: $(call content,tb/scan_shift_tb.sv eco/scan_shift_reset.patch)
	mkdir -p $(R15)/tb
	cp tb/scan_shift_tb.sv $(R15)/tb/
	patch -s -d $(R15) -p1 < eco/scan_shift_reset.patch

# The checks write to a folder of 1.5's own. The worst-path excerpt goes there for any run but 1.4's, and is copied
# from there.
# Every table is written even when a check fails, and the target fails at the end.
checks-final-1.5: $(R15)/tb/scan_shift_tb.sv
	mkdir -p $(R15_RUNS)
	status=0; \
	$(MAKE) -k scan-shift xcheck clock-report capture-window shift-skew worst-paths sram-paths decoder-paths decoder-paths-bad \
		gate-check-placement spare-table layout-checks-1.5 $(R15_CHECK_VARS) || status=1; \
	cp $(R15_CHECKS)/timing_paths/worst_paths.txt $(R15_RUNS)/worst_paths.txt || status=1; \
	$(MAKE) power-1.5 || status=1; \
	$(MAKE) compare-1.5 || status=1; \
	exit $$status

# Power of 1.5 by class and unit from its sign-off run, beside 1.4's, 1.3's, 1.2's and 1.1's
power-1.5: $(call content,scripts/power_analysis.py)
	test -f $(R15_SIGNOFF)/report.json || { echo "no sign-off run of release 1.5"; exit 1; }
	python3 scripts/power_analysis.py table --split-only --run-name release-1.5 --label "release 1.5" \
		--signoff $(R15_SIGNOFF) --netlist $(F15)/recover/$(TOP).v --limits signoff/$(TOP).limits.toml \
		--liberty $(TT_LIB) $(foreach lib,$(MACRO_TT_LIBS),--macro-liberty $(lib)) --out $(R15_RUNS)/power
	python3 scripts/power_analysis.py compare --split runs/power_1_1 --name 1.1 --split $(R12_RUNS)/power --name 1.2 \
		--split runs/release_1_3/power --name 1.3 --split $(R14_RUNS)/power --name 1.4 --split $(R15_RUNS)/power \
		--name 1.5 --out $(R15_RUNS) --table power_compare.txt

# Each table of the project's checks beside 1.4's
R15_TABLES := clock_report.txt capture_window.txt shift_skew.txt worst_paths.txt sram_paths.txt decoder_paths.txt \
	model_check.txt spare_table.txt

compare-1.5:
	mkdir -p $(R15_RUNS)
	for table in $(R15_TABLES); do \
		echo "== $$table"; lines=$$(diff $(R14_RUNS)/$$table $(R15_RUNS)/$$table | grep '^[<>]' | grep -v 'generated by' || true); \
		echo "$${lines:-(equal)}"; \
	done > $(R15_RUNS)/compare_1_4.txt
	sed -i "1i # generated by make compare-1.5: lines of each 1.4 table (<) that differ in release 1.5 (>)" \
		$(R15_RUNS)/compare_1_4.txt
	cat $(R15_RUNS)/compare_1_4.txt

# The layout checks of the flow (constraints in both modes, macros, supplies, unclocked registers) on 1.5's final
# layout, which exempt the spares by name. The floorplan and scan check reads the stitched layout, whose scan ports
# have no buffers yet, so the chains of the routed netlist are shown by the scan shift simulation instead.
layout-checks-1.5: $(F15)/recover/$(TOP).odb $(call content,flow/checks.tcl)
	mkdir -p $(F15)/check
	for mode in func shift; do \
		CHECK_DEF=$(abspath $(F15)/recover/$(TOP).def) CHECK_STAGE=recover CHECK_MODE=$$mode \
			$(call pnr_in,$(R15),flow/checks.tcl,$(F15)/check/final_$$mode.log) \
			|| { cat $(F15)/check/$$mode.rpt; exit 1; }; \
		cat $(F15)/check/$$mode.rpt; \
	done

# The clock report must fail on bad copies of a corner's sink file, each with its own message: the derate lines
# taken out, the derates taken off the arrivals, and every clk_core arrival scaled so that the latest one without
# derates is 1.4's 3.393 ns, which passed the cap when insertion was measured without them.
CLOCK_BAD := $(R15_CHECKS)/clock_bad
CLOCK_SINKS := $(R15_CHECKS)/clock
CLOCK_BAD_CORNER := ss_100C_1v60
CLOCK_BAD_RAW := 3.393

# $(call clock_report_fails,CASE,MESSAGE)
clock_report_fails = python3 scripts/clock_report.py --database $(CLOCK_BAD)/$(1).tsv --table $(CLOCK_BAD)/$(1).txt \
	--sinks $(CLOCK_BAD_CORNER)=$(CLOCK_BAD)/$(1).tsv > $(CLOCK_BAD)/$(1).log 2>&1 && status=0 || status=$$?; \
	if [ $$status -eq 1 ] && grep -q -F -- '$(2)' $(CLOCK_BAD)/$(1).log; then \
		echo "$(1): fails as it should: $$(grep -m1 -F -- '$(2)' $(CLOCK_BAD)/$(1).log)"; \
	else echo "$(1): exit $$status without '$(2)'"; exit 1; fi

.PHONY: clock-report-bad

clock-report-bad: $(call content,scripts/clock_report.py)
	test -f $(CLOCK_SINKS)/$(CLOCK_BAD_CORNER).tsv || { echo "no sink file: run make checks-final-1.5 first"; exit 1; }
	rm -rf $(CLOCK_BAD)
	mkdir -p $(CLOCK_BAD)
	grep -v '^# derate: ' $(CLOCK_SINKS)/$(CLOCK_BAD_CORNER).tsv > $(CLOCK_BAD)/no_derate.tsv
	$(call clock_report_fails,no_derate,no late and early derate)
	awk -F'\t' 'BEGIN { OFS = FS } /^#/ || $$1 == "clock" { print; next } { $$7 = $$9; $$8 = $$10; print }' \
		$(CLOCK_SINKS)/$(CLOCK_BAD_CORNER).tsv > $(CLOCK_BAD)/not_derated.tsv
	$(call clock_report_fails,not_derated,arrivals carry no derate)
	awk -F'\t' 'BEGIN { OFS = FS } NR == FNR { if ($$1 == "clk_core" && $$9 > latest) latest = $$9; next } \
		/^#/ || $$1 != "clk_core" { print; next } \
		{ for (column = 7; column <= 10; column++) $$column = sprintf("%.4f", $$column * $(CLOCK_BAD_RAW) / latest); print }' \
		$(CLOCK_SINKS)/$(CLOCK_BAD_CORNER).tsv $(CLOCK_SINKS)/$(CLOCK_BAD_CORNER).tsv > $(CLOCK_BAD)/raw_1_4.tsv
	$(call clock_report_fails,raw_1_4,clk_core insertion)
	grep -E '^$(CLOCK_BAD_CORNER) +clk_core ' $(CLOCK_BAD)/raw_1_4.txt
