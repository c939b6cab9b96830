# Release 1.3: power recovery in the RTL, a drop-in for 1.1 and 1.2. rtl/ holds 1.3's RTL, whose SRAM wrappers
# clock each macro through a gate on its select. The layout is built as 1.2's, in a folder of its own whose
# build/flow holds 1.3's stages, with 1.0's layout scripts, 1.2's clock and recovery steps and 1.3's own.

R13 := build/1_3
F13 := $(R13)/build/flow
R13_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design_1_3.json"))["files"]))')
R13_BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design_1_3.json"))["bench"]["files"]))')
R13_COMMON := $(FLOW_COMMON) flow_1_2/config.tcl flow_1_3/config.tcl flow_1_3/ungated.tcl
R13_SOURCES := $(R13)/rtl/crx_stf_detect.sv $(R13)/tb/crx_tb.sv
R12_RUNS := runs/release_1_2

.PHONY: sources-1.3 flow-1.3 synth-1.3 place-1.3 checks-1.3 early-1.3 equivalence-1.3 check-floorplan-1.3 \
	gate-check-1.3 ci-flow-1.3

flow-1.3: $(F13)/place/$(TOP).odb

# M-1's assertion and the bench's abort delay stay locked patches, applied to copies for simulation
sources-1.3: $(R13_SOURCES)

$(R13)/rtl/crx_stf_detect.sv: $(call content,rtl/crx_stf_detect.sv eco/detector_assertion.patch)
	rm -rf $(R13)/rtl
	mkdir -p $(R13)/rtl
	cp rtl/crx_stf_detect.sv $(R13)/rtl/
	patch -s -d $(R13) -p1 < eco/detector_assertion.patch

$(R13)/tb/crx_tb.sv: $(call content,tb/crx_tb.sv eco/bench_abort_delay.patch)
	rm -rf $(R13)/tb
	mkdir -p $(R13)/tb
	cp tb/crx_tb.sv $(R13)/tb/
	patch -s -d $(R13) -p1 < eco/bench_abort_delay.patch

$(R13)/.root:
	mkdir -p $(F13)
	for link in flow flow_1_2 flow_1_3 constraints scripts; do ln -sfn $(CURDIR)/$$link $(R13)/$$link; done
	ln -sfn $(abspath $(VIEWS)) $(F13)/views
	touch $@

# Synthesis with inferred clock gates
synth-1.3: $(F13)/synth/$(TOP).v

$(F13)/synth/$(TOP).v: $(R13)/.root $(R13_SOURCES) $(VIEWS)/.done $(call content,$(filter-out build/%,$(R13_RTL_FILES)) \
		design_1_3.json constraints/$(TOP).func.sdc tools/synth_1_3.tcl $(R13_COMMON))
	rm -rf $(F13)/synth
	mkdir -p $(F13)/synth
	$(call synthesize_1_3,$(F13)/synth,$(R13_RTL_FILES),$(ACS_COUNT),$(F13)/synth/synth.log)
	grep 'clock gates for' $(F13)/synth/synth.log | sed 's/^Note: //' > $(F13)/synth/gating.txt
	@echo "synthesis of 1.3: $$(cat $(F13)/synth/cells.txt) cells; $$(cat $(F13)/synth/gating.txt)"

# Floorplan: release 1.0's, from the figures of 1.0's synthesis that sized it, and held equal to it
$(F13)/floorplan/plan.tcl: $(F13)/synth/$(TOP).v $(call content,flow/floorplan.py flow_1_3/floorplan_1_0.json)
	mkdir -p $(F13)/floorplan
	python3 -c 'import json, sys; json.dump(json.load(open(sys.argv[1]))["synthesis"], open(sys.argv[2], "w"))' \
		flow_1_3/floorplan_1_0.json $(F13)/floorplan/area_1_0.json
	python3 flow/floorplan.py --area $(F13)/floorplan/area_1_0.json --netlist $(F13)/synth/$(TOP).v \
		$(foreach lef,$(MACRO_LEFS),--lef $(lef)) --tcl $@ --json $(F13)/floorplan/plan.json
	python3 -c 'import json, sys; plan, ref = (json.load(open(p)) for p in sys.argv[1:]); \
		[ref.pop(k) for k in ("generated_by", "synthesis")]; \
		sys.exit(0 if plan == ref else "the floorplan differs from release 1.0'"'"'s")' \
		$(F13)/floorplan/plan.json flow_1_3/floorplan_1_0.json

$(F13)/floorplan/$(TOP).odb: $(F13)/floorplan/plan.tcl $(call content,flow/floorplan.tcl flow/pdn.tcl $(SDC) $(R13_COMMON))
	$(call pnr_in,$(R13),flow/floorplan.tcl,$(F13)/floorplan/floorplan.log)

# Scan flops, and every inferred gate's test enable on scan_en
$(F13)/scan/$(TOP).odb: $(F13)/floorplan/$(TOP).odb $(call content,flow/scan_swap.tcl flow_1_2/gate_test_enable.tcl $(R13_COMMON))
	mkdir -p $(F13)/scan
	$(call pnr_in,$(R13),flow/scan_swap.tcl,$(F13)/scan/scan.log)
	$(call pnr_in,$(R13),flow_1_2/gate_test_enable.tcl,$(F13)/scan/gate_test_enable.log)
	cat $(F13)/scan/gate_test_enable.txt

$(F13)/gplace/$(TOP).odb: $(F13)/scan/$(TOP).odb $(call content,flow/global_place.tcl flow/clock_trace.tcl $(SDC) $(R13_COMMON))
	mkdir -p $(F13)/gplace
	$(call pnr_in,$(R13),flow/global_place.tcl,$(F13)/gplace/gplace.log)

$(F13)/stitch/chains.tcl: $(F13)/gplace/$(TOP).odb $(call content,flow/scan_chains.py)
	mkdir -p $(F13)/stitch
	python3 flow/scan_chains.py --flops $(F13)/gplace/flops.tsv --enable $(F13)/gplace/scan_enable.tsv \
		--plan $(F13)/floorplan/plan.json --chains 8 --cluster 200 --fanout 24 \
		--leaf-cell sky130_fd_sc_hd__buf_4 --trunk-cell sky130_fd_sc_hd__buf_8 --tcl $@ --json $(F13)/stitch/chains.json

$(F13)/stitch/$(TOP).odb: $(F13)/stitch/chains.tcl $(call content,flow/stitch.tcl $(R13_COMMON))
	$(call pnr_in,$(R13),flow/stitch.tcl,$(F13)/stitch/stitch.log)

place-1.3: $(F13)/place/$(TOP).odb

# Detailed placement, then the wide banks of the inferred gates shared out between copies of their gate
$(F13)/place/$(TOP).odb: $(F13)/stitch/$(TOP).odb $(call content,flow/place.tcl flow_1_2/gate_banks.tcl flow_1_3/gate_banks.tcl \
		$(SDC) $(R13_COMMON))
	mkdir -p $(F13)/place
	$(call pnr_in,$(R13),flow/place.tcl,$(F13)/place/place.log)
	@column -t $(F13)/place/summary.txt
	$(call pnr_in,$(R13),flow_1_3/gate_banks.tcl,$(F13)/place/gate_banks.log)
	@tail -1 $(F13)/place/gate_banks.log

# Clock trees: 1.2's trunk, taps, gate drivers and groups, with each SRAM gate planned at its macro pin on a tap
$(F13)/cts/sinks.tsv: $(F13)/place/$(TOP).odb $(call content,flow/clock_sinks.tcl flow_1_2/clock_sinks.tcl flow_1_3/clock_sinks.tcl \
		$(R13_COMMON))
	mkdir -p $(F13)/cts
	$(call pnr_in,$(R13),flow_1_3/clock_sinks.tcl,$(F13)/cts/sinks.log)

$(F13)/cts/trunk.tcl: $(F13)/cts/sinks.tsv $(call content,flow/clock_trunk.py flow_1_2/gate_taps.py)
	python3 flow/clock_trunk.py --sinks $< --plan $(F13)/floorplan/plan.json --tcl $(F13)/cts/trunk_1_0.tcl \
		--json $(F13)/cts/trunk.json
	python3 flow_1_2/gate_taps.py --trunk $(F13)/cts/trunk_1_0.tcl --sinks $< --gates $(F13)/cts/gate_sinks.tsv --tcl $@

$(F13)/cts/$(TOP).odb: $(F13)/cts/trunk.tcl $(call content,flow/cts.tcl flow_1_3/cts.tcl flow/clock_balance.tcl $(BACKEND_COMMON) \
		$(R13_COMMON) $(SDC))
	$(call pnr_in,$(R13),flow_1_3/cts.tcl,$(F13)/cts/cts.log)
	@cat $(F13)/cts/clocks_tree.rpt

$(F13)/repair/$(TOP).odb: $(F13)/cts/$(TOP).odb $(call content,flow/repair.tcl $(BACKEND_COMMON) $(R13_COMMON) $(SDC))
	mkdir -p $(F13)/repair
	$(call pnr_in,$(R13),flow/repair.tcl,$(F13)/repair/repair.log)
	@column -t $(F13)/repair/summary.txt

$(F13)/route/$(TOP).odb: $(F13)/repair/$(TOP).odb $(call content,flow/route.tcl flow/clock_eco.tcl flow/clock_balance.tcl \
		$(BACKEND_COMMON) $(R13_COMMON) $(SDC))
	mkdir -p $(F13)/route
	$(call pnr_in,$(R13),flow/route.tcl,$(F13)/route/route.log)
	@column -t $(F13)/route/global_summary.txt
	@cat $(F13)/route/clock_eco.rpt

$(F13)/final/$(TOP).odb: $(F13)/route/$(TOP).odb $(call content,flow/finish.tcl $(BACKEND_COMMON) $(R13_COMMON) $(SDC))
	mkdir -p $(F13)/final
	$(call pnr_in,$(R13),flow/finish.tcl,$(F13)/final/finish.log)
	@column -t $(F13)/final/summary.txt

# Sizing recovery on the routed layout, and its final database, DEF, netlist and parasitics
.PHONY: cts-1.3 recover-1.3

cts-1.3: $(F13)/cts/$(TOP).odb

recover-1.3: $(F13)/recover/$(TOP).odb

$(F13)/recover/$(TOP).odb: $(F13)/final/$(TOP).odb $(call content,flow_1_2/recover.tcl flow_1_2/clock_groups.tcl flow/eco_finish.tcl \
		$(BACKEND_COMMON) $(R13_COMMON) $(SDC))
	rm -rf $(F13)/recover
	mkdir -p $(F13)/recover
	$(call pnr_in,$(R13),flow_1_2/recover.tcl,$(F13)/recover/recover.log)
	ECO_FINISH_DEF=build/flow/recover/routed.def ECO_FINISH_OUT=build/flow/recover \
		$(call pnr_in,$(R13),flow/eco_finish.tcl,$(F13)/recover/finish.log)
	@column -t $(F13)/recover/recovered.txt $(F13)/recover/summary.txt

$(F13)/recover/$(TOP).gds: $(F13)/recover/$(TOP).odb $(call content,flow/gds.py)
	python3 flow/gds.py --def $(F13)/recover/$(TOP).def --top $(TOP) --platform $(FLOW_HOME)/platforms/sky130hd \
		--lef $(TECH_LEF) --lef $(CELL_LEF) $(foreach lef,$(MACRO_LEFS),--lef $(lef)) \
		--gds $(FLOW_HOME)/platforms/sky130hd/gds/sky130_fd_sc_hd.gds \
		$(foreach macro,$(MACROS),--gds $(KIT_REF)/sky130_sram_macros/gds/$(macro).gds) \
		--work $(F13)/recover/gds --out $@

# Release 1.1's abstract and written constraints, the reference of the drop-in contract, from a rebuild of 1.1
# (make release-1.1 RELEASE_TARGETS=eco-handoff). The tool's own header line is replaced by the copy's.
REFERENCE_1_1 := reference/release_1_1
REFERENCE_1_1_FROM ?= build/releases/1.1/build/eco/handoff

.PHONY: reference-1.1

reference-1.1:
	mkdir -p $(REFERENCE_1_1)
	for view in $(TOP).lef $(TOP).func.sdc $(TOP).shift.sdc; do \
		test -f $(REFERENCE_1_1_FROM)/$$view || { echo "no $$view in $(REFERENCE_1_1_FROM)"; exit 1; }; \
		{ echo "# generated by make reference-1.1 from the hand-off of release 1.1 (commit $(RELEASE_1_1_COMMIT))"; \
			sed '1{/^# generated-by/d}' $(REFERENCE_1_1_FROM)/$$view; } > $(REFERENCE_1_1)/$$view; \
	done

# Checks of 1.3's flow through placement: constraints in both modes, the early sign-off, equivalence of the
# stitched netlist with the RTL (the gating's hints guide the proof), the floorplan and the clock gates' pins
checks-1.3: $(F13)/stitch/$(TOP).odb $(call content,flow/checks.tcl)
	mkdir -p $(F13)/check
	for mode in func shift; do \
		CHECK_STAGE=stitch CHECK_MODE=$$mode $(call pnr_in,$(R13),flow/checks.tcl,$(F13)/check/$$mode.log) \
			|| { cat $(F13)/check/$$mode.rpt; exit 1; }; \
		cat $(F13)/check/$$mode.rpt; \
	done

early-1.3: $(F13)/stitch/$(TOP).odb
	signoff run signoff/$(TOP)_1_3.toml --early $(F13)/stitch/$(TOP).def --out build/signoff/early_1_3

equivalence-1.3: $(F13)/stitch/$(TOP).odb $(call content,tools/equivalence_inputs.py)
	rm -rf $(F13)/eq
	mkdir -p $(F13)/eq
	$(call reference,$(F13)/eq/ref.v,$(R13_RTL_FILES),$(ACS_COUNT),$(F13)/eq/reference.log)
	python3 tools/equivalence_inputs.py --netlist $(F13)/stitch/$(TOP).v --folder $(F13) --inputs eq \
		--stages synth/hints --lib $(SLOW_LIB) $(foreach lib,$(MACRO_LIBS),--lib $$(realpath $(lib))) \
		--clock clk_core --clock clk_ctl --clock rx_clk --threads $(THREADS)
	$(call equivalence,$(F13),eq.yaml,$(F13)/eq/equivalence.log)
	@tail -3 $(F13)/eq/equivalence.log

check-floorplan-1.3: $(F13)/stitch/$(TOP).odb $(call content,scripts/check_floorplan.py)
	python3 scripts/check_floorplan.py --def $(F13)/stitch/$(TOP).def --plan $(F13)/floorplan/plan.json \
		--chains $(F13)/stitch/chains.json --flops $(F13)/gplace/flops.tsv --settings flow/config.tcl \
		--lef $(TECH_LEF) --lef $(CELL_LEF) $(foreach lef,$(MACRO_LEFS),--lef $(lef))

# Every clock gate's test enable reaches scan_en, no gate is clocked through another, and each of the ten SRAM
# clock pins in use has a gate of its own
GATE_CHECK_NETLIST_1_3 ?= $(F13)/stitch/$(TOP).v

gate-check-1.3: $(if $(filter $(F13)/stitch/$(TOP).v,$(GATE_CHECK_NETLIST_1_3)),$(F13)/stitch/$(TOP).odb) \
		$(call content,scripts/clock_gate_check.py)
	python3 scripts/clock_gate_check.py $(GATE_CHECK_NETLIST_1_3) --sram-gates 10

ci-flow-1.3: checks-1.3 early-1.3 equivalence-1.3 check-floorplan-1.3 gate-check-1.3

# Layout, picture and hand-off views of release 1.3. The drop-in contract with 1.1 and 1.2: the abstract equal
# to 1.1's pin by pin and true of the 1.3 GDS, the written constraints equal to 1.1's with the reference registers
# set aside, and the source constraints untouched.
R13_HANDOFF := $(R13)/handoff
R13_RUNS := runs/release_1_3
R13_DB := $(F13)/recover/$(TOP).odb

.PHONY: layout-1.3 handoff-1.3

layout-1.3: $(F13)/recover/$(TOP).gds runs/$(TOP)_1_3_routed.png

runs/$(TOP)_1_3_routed.png: $(F13)/recover/$(TOP).odb $(call content,flow_1_2/image.tcl)
	$(call view_in,$(R13),flow_1_2/image.tcl,$(F13)/recover/image.log)
	$(call shrink,$(F13)/recover/$(TOP)_routed.png,$@)

handoff-1.3: $(R13_HANDOFF)/$(TOP).lef
	$(MAKE) model-check MODEL_FINAL=$(F13)/recover MODEL_HANDOFF=$(R13_HANDOFF)

$(R13_HANDOFF)/$(TOP).lef: $(F13)/recover/$(TOP).gds $(call content,flow/handoff.tcl scripts/check_views.py \
		scripts/gds_digest.py scripts/scan_description.py scripts/lef_gds_check.py scripts/lef_geometry_compare.py \
		scripts/sdc_compare.py $(REFERENCE_1_1)/$(TOP).lef $(REFERENCE_1_1)/$(TOP).func.sdc \
		$(REFERENCE_1_1)/$(TOP).shift.sdc $(BACKEND_COMMON) $(SDC))
	rm -rf $(R13_HANDOFF)
	mkdir -p $(R13_HANDOFF)
	for corner in $(HANDOFF_CORNERS); do \
		HANDOFF_OUT=$(R13_HANDOFF) HANDOFF_FINAL=$(F13)/recover HANDOFF_CORNER=$$corner \
			$(call pnr,flow/handoff.tcl,$(R13_HANDOFF)/$$corner.log); \
	done
	python3 scripts/check_views.py $(foreach corner,$(HANDOFF_CORNERS),--view $(corner)=$(R13_HANDOFF)/$(TOP)_$(corner).lib) \
		| tee $(R13_HANDOFF)/views.txt
	HANDOFF_OUT=$(R13_HANDOFF) HANDOFF_FINAL=$(F13)/recover HANDOFF_CORNER= $(call pnr,flow/handoff.tcl,$(R13_HANDOFF)/abstract.log)
	cp $(F13)/recover/$(TOP).gds $(F13)/recover/$(TOP).v $(R13_HANDOFF)/
	python3 scripts/gds_digest.py $(R13_HANDOFF)/$(TOP).gds | tee $(R13_HANDOFF)/$(TOP).gds.sha256
	python3 scripts/scan_description.py --chains $(F13)/stitch/chains.json --netlist $(F13)/recover/$(TOP).v \
		--out $(R13_HANDOFF)/$(TOP).scan_chains.txt
	$(MAKE) capture-window CHECK_DB=$(R13_DB) CHECK_SPEF=$(F13)/recover/$(TOP).CORNER.spef
	cp $(R13_RUNS)/capture_window.txt $(R13_HANDOFF)/$(TOP).capture_skew.txt
	status=0; \
	for view in $(TOP).func.sdc $(TOP).shift.sdc; do \
		found=$$(python3 scripts/sdc_compare.py $(REFERENCE_1_1)/$$view $(R13_HANDOFF)/$$view) || status=1; \
		echo "$$view against 1.1's: $$(echo "$$found" | tail -1)"; \
	done > $(R13_HANDOFF)/drop_in.txt; \
	found=$$(python3 scripts/lef_geometry_compare.py $(REFERENCE_1_1)/$(TOP).lef $(R13_HANDOFF)/$(TOP).lef) || status=1; \
	echo "$(TOP).lef against 1.1's: $$found" >> $(R13_HANDOFF)/drop_in.txt; \
	found=$$($(PYTHON_EXE) scripts/lef_gds_check.py $(R13_HANDOFF)/$(TOP).lef $(R13_HANDOFF)/$(TOP).gds) || status=1; \
	echo "$(TOP).lef against the 1.3 GDS: $$found" >> $(R13_HANDOFF)/drop_in.txt; \
	for file in $(SDC); do \
		if git diff --quiet $(RELEASE_1_1_COMMIT) -- $$file; then echo "$$file: equal to release 1.1's"; \
		else echo "$$file: differs from release 1.1's"; status=1; fi; \
	done >> $(R13_HANDOFF)/drop_in.txt; \
	cat $(R13_HANDOFF)/drop_in.txt; exit $$status
	ls -l $(R13_HANDOFF)

# Sign-off of release 1.3 from a clean checkout: its layout and hand-off, the whole sign-off run in both modes at
# every corner, the project's checks on the recovered layout and their comparison with 1.2's and 1.1's tables.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
.PHONY: signoff-1.3 checks-final-1.3 power-1.3 compare-1.3

R13_CHECK_VARS := CHECK_DB=$(R13_DB) CHECK_SPEF=$(F13)/recover/$(TOP).CORNER.spef SCAN_NETLIST=$(F13)/recover/$(TOP).v \
	SCAN_CHAINS=$(F13)/stitch/chains.json SCAN_TESTBENCH=$(R13)/tb/scan_shift_tb.sv XCHECK_NETLIST=$(F13)/recover/$(TOP).v \
	XCHECK_RTL="$(R13_RTL_FILES)" SIGNOFF_DIR=build/signoff/$(TOP)_1_3 GATE_CHECK_NETLIST_1_3=$(F13)/recover/$(TOP).v

signoff-1.3: sources-1.3 layout-1.3 handoff-1.3
	signoff run signoff/$(TOP)_1_3.toml -j 8 $(SIGNOFF_FLAGS) --out build/signoff/$(TOP)_1_3
	$(MAKE) checks-final-1.3

# The scan shift testbench starts from a reset with scan_en low, so that every channel is disabled and every
# gate's functional enable is low when shifting begins: only the test enable then brings the scan clock through.
$(R13)/tb/scan_shift_tb.sv: $(call content,tb/scan_shift_tb.sv eco/scan_shift_reset.patch)
	mkdir -p $(R13)/tb
	cp tb/scan_shift_tb.sv $(R13)/tb/
	patch -s -d $(R13) -p1 < eco/scan_shift_reset.patch

checks-final-1.3: $(R13)/tb/scan_shift_tb.sv
	$(MAKE) -k scan-shift xcheck clock-report capture-window shift-skew worst-paths sram-paths decoder-paths \
		gate-check-1.3 $(R13_CHECK_VARS)
	$(MAKE) power-1.3
	$(MAKE) compare-1.3

# Power of 1.3 by class and unit from its sign-off run, beside 1.2's and 1.1's
TT_LIB := $(KIT_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
MACRO_TT_LIBS := $(foreach macro,$(MACROS),$(KIT_REF)/sky130_sram_macros/lib/$(macro)_TT_1p8V_25C.lib)

power-1.3: $(call content,scripts/power_analysis.py)
	test -f build/signoff/$(TOP)_1_3/report.json || { echo "no sign-off run of release 1.3"; exit 1; }
	python3 scripts/power_analysis.py table --split-only --run-name release-1.3 --label "release 1.3" \
		--signoff build/signoff/$(TOP)_1_3 --netlist $(F13)/recover/$(TOP).v --limits signoff/$(TOP).limits.toml \
		--liberty $(TT_LIB) $(foreach lib,$(MACRO_TT_LIBS),--macro-liberty $(lib)) --out $(R13_RUNS)/power
	python3 scripts/power_analysis.py compare --split runs/power_1_1 --name 1.1 --split $(R12_RUNS)/power --name 1.2 \
		--split $(R13_RUNS)/power --name 1.3 --out $(R13_RUNS) --table power_compare.txt

# Each table of the project's checks beside 1.2's and 1.1's
R13_TABLES := clock_report.txt capture_window.txt shift_skew.txt worst_paths.txt sram_paths.txt decoder_paths.txt \
	model_check.txt

compare-1.3:
	mkdir -p $(R13_RUNS)
	for release in 1_1 1_2; do \
		for table in $(R13_TABLES); do \
			echo "== $$table"; lines=$$(diff runs/release_$$release/$$table $(R13_RUNS)/$$table | grep '^[<>]' | grep -v 'generated by' || true); \
			echo "$${lines:-(equal)}"; \
		done > $(R13_RUNS)/compare_$$release.txt; \
		sed -i "1i # generated by make compare-1.3: lines of each $${release/_/.} table (<) that differ in release 1.3 (>)" \
			$(R13_RUNS)/compare_$$release.txt; \
	done
	cat $(R13_RUNS)/compare_1_2.txt

# The mutant check of 1.3 beside 1.1's, from the sign-off runs' tables (1.1's from make release-1.1
# RELEASE_TARGETS=signoff). A survivor that 1.1 caught fails it, and so does a copy of 1.1's table in which one of
# its survivors is marked caught.
MUTANTS_1_1 ?= build/releases/1.1/build/signoff/$(TOP)_1_1/mutants/mutants.csv
MUTANTS_1_3 ?= build/signoff/$(TOP)_1_3/mutants/mutants.csv

.PHONY: mutants-1.3 mutants-1.3-bad

mutants-1.3: $(call content,scripts/mutant_compare.py)
	mkdir -p $(R13_RUNS)
	python3 scripts/mutant_compare.py --old $(MUTANTS_1_1) --new $(MUTANTS_1_3) --old-name 1.1 --new-name 1.3 \
		--table $(R13_RUNS)/mutants_1_1.txt

mutants-1.3-bad: $(call content,scripts/mutant_compare.py)
	mkdir -p $(R13)/mutants_bad
	awk -F, 'BEGIN { OFS = "," } /,survived,/ && !done { sub(/,survived,/, ",caught,"); done = 1 } { print }' \
		$(MUTANTS_1_1) > $(R13)/mutants_bad/caught.csv
	if python3 scripts/mutant_compare.py --old $(R13)/mutants_bad/caught.csv --new $(MUTANTS_1_3) --old-name 1.1 \
		--new-name 1.3 --table $(R13)/mutants_bad/table.txt > $(R13)/mutants_bad/log.txt; then \
		echo "the comparison passed with a survivor that 1.1 caught"; exit 1; fi
	grep -q '1 new survivors' $(R13)/mutants_bad/table.txt
