# The current RTL (release 1.5's) up to the stitched scan chains, with the checks that CI runs on it. These are the
# first stages of release 1.5's layout (mk/release_1_5.mk), which go on from the stitched database in the same folder.

RP := build/1_5
FP := $(RP)/build/flow
PLACEMENT_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design_1_5.json"))["files"]))')
PLACEMENT_COMMON := $(R13_COMMON)

.PHONY: flow-placement checks-placement early-placement equivalence-placement check-floorplan-placement \
	gate-check-placement ci-flow

flow-placement: $(FP)/stitch/$(TOP).odb

$(RP)/.root:
	mkdir -p $(FP)
	for link in flow flow_1_2 flow_1_3 flow_1_4 flow_1_5 constraints scripts; do ln -sfn $(CURDIR)/$$link $(RP)/$$link; done
	ln -sfn $(abspath $(VIEWS)) $(FP)/views
	touch $@

# Synthesis with inferred clock gates, each REVISION bit made its tie cell
$(FP)/synth/$(TOP).v: $(RP)/.root $(filter build/%,$(PLACEMENT_RTL_FILES)) $(VIEWS)/.done \
		$(call content,$(filter-out build/%,$(PLACEMENT_RTL_FILES)) design_1_5.json constraints/$(TOP).func.sdc \
		tools/synth_1_5.tcl flow_1_4/revision_ties.py $(PLACEMENT_COMMON))
	rm -rf $(FP)/synth
	mkdir -p $(FP)/synth
	$(call synthesize_1_5,$(FP)/synth,$(PLACEMENT_RTL_FILES),$(ACS_COUNT),$(FP)/synth/synth.log)
	mv $(FP)/synth/$(TOP).v $(FP)/synth/$(TOP).boxes.v
	python3 flow_1_4/revision_ties.py $(FP)/synth/$(TOP).boxes.v --out $@
	python3 flow_1_4/revision_ties.py --in-place $(FP)/synth/hints/*.v $(FP)/synth/stages/*.v
	grep 'clock gates for' $(FP)/synth/synth.log | sed 's/^Note: //' > $(FP)/synth/gating.txt
	@echo "synthesis: $$(cat $(FP)/synth/cells.txt) cells and 32 tie cells; $$(cat $(FP)/synth/gating.txt)"

# Floorplan: release 1.0's, from the figures of 1.0's synthesis that sized it, and held equal to it
$(FP)/floorplan/plan.tcl: $(FP)/synth/$(TOP).v $(call content,flow/floorplan.py flow_1_3/floorplan_1_0.json)
	mkdir -p $(FP)/floorplan
	python3 -c 'import json, sys; json.dump(json.load(open(sys.argv[1]))["synthesis"], open(sys.argv[2], "w"))' \
		flow_1_3/floorplan_1_0.json $(FP)/floorplan/area_1_0.json
	python3 flow/floorplan.py --area $(FP)/floorplan/area_1_0.json --netlist $(FP)/synth/$(TOP).v \
		$(foreach lef,$(MACRO_LEFS),--lef $(lef)) --tcl $@ --json $(FP)/floorplan/plan.json
	python3 -c 'import json, sys; plan, ref = (json.load(open(p)) for p in sys.argv[1:]); \
		[ref.pop(k) for k in ("generated_by", "synthesis")]; \
		sys.exit(0 if plan == ref else "the floorplan differs from release 1.0'"'"'s")' \
		$(FP)/floorplan/plan.json flow_1_3/floorplan_1_0.json

$(FP)/floorplan/$(TOP).odb: $(FP)/floorplan/plan.tcl $(call content,flow/floorplan.tcl flow/pdn.tcl $(SDC) $(PLACEMENT_COMMON))
	$(call pnr_in,$(RP),flow/floorplan.tcl,$(FP)/floorplan/floorplan.log)

# Scan flops, and every inferred gate's test enable on scan_en
$(FP)/scan/$(TOP).odb: $(FP)/floorplan/$(TOP).odb $(call content,flow/scan_swap.tcl flow_1_2/gate_test_enable.tcl $(PLACEMENT_COMMON))
	mkdir -p $(FP)/scan
	$(call pnr_in,$(RP),flow/scan_swap.tcl,$(FP)/scan/scan.log)
	$(call pnr_in,$(RP),flow_1_2/gate_test_enable.tcl,$(FP)/scan/gate_test_enable.log)
	cat $(FP)/scan/gate_test_enable.txt

$(FP)/gplace/$(TOP).odb: $(FP)/scan/$(TOP).odb $(call content,flow/global_place.tcl flow/clock_trace.tcl $(SDC) $(PLACEMENT_COMMON))
	mkdir -p $(FP)/gplace
	$(call pnr_in,$(RP),flow/global_place.tcl,$(FP)/gplace/gplace.log)

$(FP)/stitch/chains.tcl: $(FP)/gplace/$(TOP).odb $(call content,flow/scan_chains.py)
	mkdir -p $(FP)/stitch
	python3 flow/scan_chains.py --flops $(FP)/gplace/flops.tsv --enable $(FP)/gplace/scan_enable.tsv \
		--plan $(FP)/floorplan/plan.json --chains 8 --cluster 200 --fanout 24 \
		--leaf-cell sky130_fd_sc_hd__buf_4 --trunk-cell sky130_fd_sc_hd__buf_8 --tcl $@ --json $(FP)/stitch/chains.json

$(FP)/stitch/$(TOP).odb: $(FP)/stitch/chains.tcl $(call content,flow/stitch.tcl $(PLACEMENT_COMMON))
	$(call pnr_in,$(RP),flow/stitch.tcl,$(FP)/stitch/stitch.log)

# Checks of the flow through placement: constraints in both modes, the early sign-off, equivalence of the stitched
# netlist with the RTL (the gating's hints guide the proof), the floorplan and the clock gates' pins
checks-placement: $(FP)/stitch/$(TOP).odb $(call content,flow/checks.tcl)
	mkdir -p $(FP)/check
	for mode in func shift; do \
		CHECK_STAGE=stitch CHECK_MODE=$$mode $(call pnr_in,$(RP),flow/checks.tcl,$(FP)/check/$$mode.log) \
			|| { cat $(FP)/check/$$mode.rpt; exit 1; }; \
		cat $(FP)/check/$$mode.rpt; \
	done

early-placement: $(FP)/stitch/$(TOP).odb
	signoff run signoff/$(TOP)_1_5.toml --early $(FP)/stitch/$(TOP).def --out build/signoff/early_placement

equivalence-placement: $(FP)/stitch/$(TOP).odb $(call content,tools/equivalence_inputs.py)
	rm -rf $(FP)/eq
	mkdir -p $(FP)/eq
	$(call reference,$(FP)/eq/ref.v,$(PLACEMENT_RTL_FILES),$(ACS_COUNT),$(FP)/eq/reference.log)
	python3 tools/equivalence_inputs.py --netlist $(FP)/stitch/$(TOP).v --folder $(FP) --inputs eq \
		--stages synth/hints --lib $(SLOW_LIB) $(foreach lib,$(MACRO_LIBS),--lib $$(realpath $(lib))) \
		--clock clk_core --clock clk_ctl --clock rx_clk --threads $(THREADS)
	$(call equivalence,$(FP),eq.yaml,$(FP)/eq/equivalence.log)
	@tail -3 $(FP)/eq/equivalence.log

check-floorplan-placement: $(FP)/stitch/$(TOP).odb $(call content,scripts/check_floorplan.py)
	python3 scripts/check_floorplan.py --def $(FP)/stitch/$(TOP).def --plan $(FP)/floorplan/plan.json \
		--chains $(FP)/stitch/chains.json --flops $(FP)/gplace/flops.tsv --settings flow/config.tcl \
		--lef $(TECH_LEF) --lef $(CELL_LEF) $(foreach lef,$(MACRO_LEFS),--lef $(lef))

# Every clock gate's test enable reaches scan_en, no gate is clocked through another, and each of the ten SRAM
# clock pins in use has a gate of its own
GATE_CHECK_NETLIST_PLACEMENT ?= $(FP)/stitch/$(TOP).v

gate-check-placement: $(if $(filter $(FP)/stitch/$(TOP).v,$(GATE_CHECK_NETLIST_PLACEMENT)),$(FP)/stitch/$(TOP).odb) \
		$(call content,scripts/clock_gate_check.py)
	python3 scripts/clock_gate_check.py $(GATE_CHECK_NETLIST_PLACEMENT) --sram-gates 10

ci-flow: checks-placement early-placement equivalence-placement check-floorplan-placement gate-check-placement

