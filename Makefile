# Ibadan-CRX build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

# Content stamps. A stage depends on the stamps of its source files, and a stamp is rewritten only when its file's
# content changes, so a stage is redone when the content of an input changes, not its date.
STAMPS := build/stamps
content = $(patsubst %,$(STAMPS)/%.sha256,$(1))

$(STAMPS)/%.sha256: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE

TOP := crx_top
# ACS_COUNT 8 comes nearest the requirements' estimate of 37,000 cells (8: 67,480, 16: 68,259, 32: 69,356 at the
# first synthesis)
ACS_COUNT ?= 8
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

KIT_REF := $(PDK_ROOT)/sky130A/libs.ref
SLOW_LIB := $(KIT_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
TECH_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
CELL_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
MACROS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8
VIEWS := build/flow/views
MACRO_LIBS := $(foreach macro,$(MACROS),$(VIEWS)/$(macro).lib)
MACRO_LEFS := $(foreach macro,$(MACROS),$(VIEWS)/$(macro).lef)

FLOW_COMMON := flow/config.tcl flow/libraries.tcl
SDC := constraints/$(TOP).func.sdc constraints/$(TOP).shift.sdc

SYNTH := build/flow/synth
FLOORPLAN := build/flow/floorplan
SCAN := build/flow/scan
GPLACE := build/flow/gplace
STITCH := build/flow/stitch
PLACE := build/flow/place
CHECK := build/flow/check
EQ := build/flow/eq

.PHONY: all flow synth acs-trials unit-sizes floorplan scan gplace stitch place image checks early equivalence check-floorplan ci-flow clean-flow

all: flow

flow: place image

# SRAM views
$(VIEWS)/.done: $(call content,flow/macro_views.py)
	python3 flow/macro_views.py --kit $(KIT_REF)/sky130_sram_macros --out $(VIEWS) $(MACROS)
	touch $@

# Synthesis
synth: $(SYNTH)/$(TOP).v

$(SYNTH)/$(TOP).v: $(VIEWS)/.done $(call content,$(RTL_FILES) design.json constraints/$(TOP).func.sdc tools/synth.tcl $(FLOW_COMMON))
	rm -rf $(SYNTH)
	mkdir -p $(SYNTH)
	$(call synthesize,$(SYNTH),$(RTL_FILES),$(ACS_COUNT),$(SYNTH)/synth.log)
	@echo "synthesis: $$(cat $(SYNTH)/cells.txt) cells, ACS_COUNT $(ACS_COUNT)"

# Cell counts for every legal ACS_COUNT, to set it nearest the planned size
ACS_TRIALS := 8 16 32

acs-trials: $(VIEWS)/.done
	mkdir -p build/flow/acs
	printf 'acs_count\tcells\tcell_area_um2\n' > build/flow/acs/cells.tsv
	for count in $(ACS_TRIALS); do \
		rm -rf build/flow/acs/$$count; mkdir -p build/flow/acs/$$count; \
		$(call synthesize,build/flow/acs/$$count,$(RTL_FILES),$$count,build/flow/acs/$$count/synth.log); \
		python3 -c 'import json, sys; a = json.load(open(sys.argv[1])); print(a["acs_count"], a["cells"], a["cell_area_um2"], sep="\t")' \
			build/flow/acs/$$count/area.json >> build/flow/acs/cells.tsv; \
	done
	column -t build/flow/acs/cells.tsv

# Cells of each unit, from a synthesis that keeps the module borders
UNITS := build/flow/units

unit-sizes: $(SYNTH)/$(TOP).v $(call content,tools/synth_units.tcl scripts/unit_sizes.py)
	rm -rf $(UNITS)
	mkdir -p $(UNITS)
	$(call synthesize_units,$(UNITS),$(RTL_FILES),$(ACS_COUNT),$(UNITS)/synth.log)
	python3 scripts/unit_sizes.py --netlist $(UNITS)/$(TOP).v --flat $(SYNTH)/area.json --table runs/unit_sizes.txt

# Floorplan
floorplan: $(FLOORPLAN)/$(TOP).odb

$(FLOORPLAN)/plan.tcl: $(SYNTH)/$(TOP).v $(call content,flow/floorplan.py)
	mkdir -p $(FLOORPLAN)
	python3 flow/floorplan.py --area $(SYNTH)/area.json --netlist $(SYNTH)/$(TOP).v \
		$(foreach lef,$(MACRO_LEFS),--lef $(lef)) --tcl $@ --json $(FLOORPLAN)/plan.json

$(FLOORPLAN)/$(TOP).odb: $(FLOORPLAN)/plan.tcl $(call content,flow/floorplan.tcl flow/pdn.tcl $(SDC) $(FLOW_COMMON))
	$(call pnr,flow/floorplan.tcl,$(FLOORPLAN)/floorplan.log)

# Scan flops
scan: $(SCAN)/$(TOP).odb

$(SCAN)/$(TOP).odb: $(FLOORPLAN)/$(TOP).odb $(call content,flow/scan_swap.tcl $(FLOW_COMMON))
	mkdir -p $(SCAN)
	$(call pnr,flow/scan_swap.tcl,$(SCAN)/scan.log)

# Global placement
gplace: $(GPLACE)/$(TOP).odb

$(GPLACE)/$(TOP).odb: $(SCAN)/$(TOP).odb $(call content,flow/global_place.tcl flow/clock_trace.tcl $(SDC) $(FLOW_COMMON))
	mkdir -p $(GPLACE)
	$(call pnr,flow/global_place.tcl,$(GPLACE)/gplace.log)

# Scan chains
stitch: $(STITCH)/$(TOP).odb

$(STITCH)/chains.tcl: $(GPLACE)/$(TOP).odb $(call content,flow/scan_chains.py)
	mkdir -p $(STITCH)
	python3 flow/scan_chains.py --flops $(GPLACE)/flops.tsv --enable $(GPLACE)/scan_enable.tsv \
		--plan $(FLOORPLAN)/plan.json --chains 8 --cluster 200 --fanout 24 \
		--leaf-cell sky130_fd_sc_hd__buf_4 --trunk-cell sky130_fd_sc_hd__buf_8 --tcl $@ --json $(STITCH)/chains.json

$(STITCH)/$(TOP).odb: $(STITCH)/chains.tcl $(call content,flow/stitch.tcl $(FLOW_COMMON))
	$(call pnr,flow/stitch.tcl,$(STITCH)/stitch.log)

# Detailed placement and placed timing
place: $(PLACE)/$(TOP).odb

$(PLACE)/$(TOP).odb: $(STITCH)/$(TOP).odb $(call content,flow/place.tcl $(SDC) $(FLOW_COMMON))
	mkdir -p $(PLACE)
	$(call pnr,flow/place.tcl,$(PLACE)/place.log)
	@column -t $(PLACE)/summary.txt

image: runs/$(TOP)_placed.png

runs/$(TOP)_placed.png: $(PLACE)/$(TOP).odb $(call content,flow/image.tcl)
	mkdir -p runs
	$(call view,flow/image.tcl,$(PLACE)/image.log)
	$(call shrink,$(PLACE)/$(TOP)_placed.png,$@)

# Checks on the stitched placement: constraints in both modes, macros, supplies
checks: $(STITCH)/$(TOP).odb $(call content,flow/checks.tcl)
	mkdir -p $(CHECK)
	for mode in func shift; do \
		CHECK_STAGE=stitch CHECK_MODE=$$mode $(call pnr,flow/checks.tcl,$(CHECK)/$$mode.log) \
			|| { cat $(CHECK)/$$mode.rpt; exit 1; }; \
		cat $(CHECK)/$$mode.rpt; \
	done

early: $(STITCH)/$(TOP).odb
	signoff run signoff/$(TOP).toml --early $(STITCH)/$(TOP).def

equivalence: $(STITCH)/$(TOP).odb $(call content,tools/equivalence_inputs.py)
	rm -rf $(EQ)
	mkdir -p $(EQ)
	$(call reference,$(EQ)/ref.v,$(RTL_FILES),$(ACS_COUNT),$(EQ)/reference.log)
	python3 tools/equivalence_inputs.py --netlist $(STITCH)/$(TOP).v --folder build/flow --inputs eq \
		--stages synth/stages --lib $(SLOW_LIB) $(foreach lib,$(MACRO_LIBS),--lib $$(realpath $(lib))) \
		--clock clk_core --clock clk_ctl --clock rx_clk --threads $(THREADS)
	$(call equivalence,build/flow,eq.yaml,$(EQ)/equivalence.log)
	@tail -3 $(EQ)/equivalence.log

check-floorplan: $(STITCH)/$(TOP).odb $(call content,scripts/check_floorplan.py)
	python3 scripts/check_floorplan.py --def $(STITCH)/$(TOP).def --plan $(FLOORPLAN)/plan.json \
		--chains $(STITCH)/chains.json --flops $(GPLACE)/flops.tsv --settings flow/config.tcl \
		--lef $(TECH_LEF) --lef $(CELL_LEF) $(foreach lef,$(MACRO_LEFS),--lef $(lef))

# Continuous integration: the flow through global placement and stitching, then its checks
ci-flow: checks early equivalence check-floorplan

clean-flow:
	rm -rf build/flow

# Clock trees, repair, routing and the final layout

CTS := build/flow/cts
REPAIR := build/flow/repair
ROUTE := build/flow/route
FINAL := build/flow/final
HANDOFF := build/handoff
BACKEND_COMMON := $(FLOW_COMMON) flow/corners.tcl flow/timing_report.tcl flow/clock_report.tcl

.PHONY: cts repair route final gds handoff layout

layout: gds runs/$(TOP)_routed.png

# Clock trees
cts: $(CTS)/$(TOP).odb

$(CTS)/sinks.tsv: $(PLACE)/$(TOP).odb $(call content,flow/clock_sinks.tcl $(FLOW_COMMON))
	mkdir -p $(CTS)
	$(call pnr,flow/clock_sinks.tcl,$(CTS)/sinks.log)

$(CTS)/trunk.tcl: $(CTS)/sinks.tsv $(call content,flow/clock_trunk.py)
	python3 flow/clock_trunk.py --sinks $< --plan $(FLOORPLAN)/plan.json --tcl $@ --json $(CTS)/trunk.json

$(CTS)/$(TOP).odb: $(CTS)/trunk.tcl $(call content,flow/cts.tcl flow/clock_balance.tcl $(BACKEND_COMMON) $(SDC))
	$(call pnr,flow/cts.tcl,$(CTS)/cts.log)
	@cat $(CTS)/clocks_tree.rpt

# Timing repair on the built trees, both modes at both corners
repair: $(REPAIR)/$(TOP).odb

$(REPAIR)/$(TOP).odb: $(CTS)/$(TOP).odb $(call content,flow/repair.tcl $(BACKEND_COMMON) $(SDC))
	mkdir -p $(REPAIR)
	$(call pnr,flow/repair.tcl,$(REPAIR)/repair.log)
	@column -t $(REPAIR)/summary.txt

# Global route, antenna repair and detailed route
route: $(ROUTE)/$(TOP).odb

$(ROUTE)/$(TOP).odb: $(REPAIR)/$(TOP).odb $(call content,flow/route.tcl flow/clock_eco.tcl flow/clock_balance.tcl $(BACKEND_COMMON) $(SDC))
	mkdir -p $(ROUTE)
	$(call pnr,flow/route.tcl,$(ROUTE)/route.log)
	@column -t $(ROUTE)/global_summary.txt
	@cat $(ROUTE)/clock_eco.rpt

# Fill, supplies, the final database, DEF and netlist, and the routed timing
final: $(FINAL)/$(TOP).odb

$(FINAL)/$(TOP).odb: $(ROUTE)/$(TOP).odb $(call content,flow/finish.tcl $(BACKEND_COMMON) $(SDC))
	mkdir -p $(FINAL)
	$(call pnr,flow/finish.tcl,$(FINAL)/finish.log)
	@column -t $(FINAL)/summary.txt

# GDS: the final DEF streamed with the SRAMs' layouts
gds: $(FINAL)/$(TOP).gds

$(FINAL)/$(TOP).gds: $(FINAL)/$(TOP).odb $(call content,flow/gds.py)
	python3 flow/gds.py --def $(FINAL)/$(TOP).def --top $(TOP) --platform $(FLOW_HOME)/platforms/sky130hd \
		--lef $(TECH_LEF) --lef $(CELL_LEF) $(foreach lef,$(MACRO_LEFS),--lef $(lef)) \
		--gds $(FLOW_HOME)/platforms/sky130hd/gds/sky130_fd_sc_hd.gds \
		$(foreach macro,$(MACROS),--gds $(KIT_REF)/sky130_sram_macros/gds/$(macro).gds) \
		--work $(FINAL)/gds --out $@

runs/$(TOP)_routed.png: $(FINAL)/$(TOP).odb $(call content,flow/image_routed.tcl flow/congestion_map.py)
	$(call view,flow/image_routed.tcl,$(FINAL)/image.log)
	$(call shrink,$(FINAL)/$(TOP)_routed.png,$@)
	python3 flow/congestion_map.py --report $(ROUTE)/global.congestion.rpt --plan $(FLOORPLAN)/plan.json \
		--out $(ROUTE)/congestion.ppm
	$(call shrink,$(ROUTE)/congestion.ppm,runs/$(TOP)_congestion.png)

# Hand-off views: abstract, timing models, netlist, parasitics, constraints, GDS, the capture skew report and the
# scan chain description
handoff: $(HANDOFF)/$(TOP).lef model-check

HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

# The released GDS digests (dates zeroed) that a rebuild must give again; empty to skip the comparison
GDS_DIGEST_1_0 ?= b20dbd74b34e4c9dff1afb55e6bb74e21eb16b3dd6de6b4e0aa9f3aed89876cf
GDS_DIGEST_1_1 ?= 71c6ffe2030a0b8ef961958ba420238b50395a8ed977b69c4147ce4b6cffd05b

# The timing views are held to the order of their corners (slowest first), since a view that took another
# corner's delays would hide hold misses at the top.
$(HANDOFF)/$(TOP).lef: $(FINAL)/$(TOP).gds $(call content,flow/handoff.tcl scripts/check_views.py scripts/gds_digest.py \
		scripts/scan_description.py scripts/scan_shift.py scripts/capture_window.tcl scripts/capture_window.py \
		$(BACKEND_COMMON) $(SDC))
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	for corner in $(HANDOFF_CORNERS); do \
		HANDOFF_CORNER=$$corner $(call pnr,flow/handoff.tcl,$(HANDOFF)/$$corner.log); \
	done
	python3 scripts/check_views.py $(foreach corner,$(HANDOFF_CORNERS),--view $(corner)=$(HANDOFF)/$(TOP)_$(corner).lib) \
		| tee $(HANDOFF)/views.txt
	HANDOFF_CORNER= $(call pnr,flow/handoff.tcl,$(HANDOFF)/abstract.log)
	cp $(FINAL)/$(TOP).gds $(FINAL)/$(TOP).v $(HANDOFF)/
	python3 scripts/gds_digest.py $(HANDOFF)/$(TOP).gds $(if $(GDS_DIGEST_1_0),--expect $(GDS_DIGEST_1_0)) \
		| tee $(HANDOFF)/$(TOP).gds.sha256
	python3 scripts/scan_description.py --chains $(STITCH)/chains.json --netlist $(FINAL)/$(TOP).v \
		--out $(HANDOFF)/$(TOP).scan_chains.txt
	$(MAKE) capture-window CHECK_SPEF=$(FINAL)/$(TOP).CORNER.spef
	cp runs/capture_window.txt $(HANDOFF)/$(TOP).capture_skew.txt
	ls -l $(HANDOFF)

# Project checks

CHECKS := build/checks
CELL_MODELS := $(KIT_REF)/sky130_fd_sc_hd/verilog
SRAM_MODELS := $(foreach macro,$(MACROS),tb/models/$(macro).v)
NETLIST_MODELS := $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v $(SRAM_MODELS)
CHECK_CORNERS := ss_100C_1v60 ff_n40C_1v95
FINAL_DB := build/flow/final/$(TOP).odb
ECO_DB := build/eco/final/$(TOP).odb
ECO_RUNS := runs/release_1_1

.PHONY: scan-shift clock-report capture-window shift-skew xcheck

# Scan shift through every chain of a stitched netlist. Each case gives the delays of clk_core, clk_ctl and
# rx_clk at their pins in ns: in step, the SoC's skew, and a sweep for the largest skew that still shifts.
SCAN_NETLIST ?= $(STITCH)/$(TOP).v
SCAN_CHAINS ?= $(STITCH)/chains.json
SCAN_SKEWS := 1 3 5 10 15 19 19.8 20.2
SCAN_CASES := aligned=0,0,0 soc_skew=0,1,3 \
	$(foreach skew,$(SCAN_SKEWS),late_$(skew)=0,$(skew),$(skew) early_$(skew)=$(skew),0,0)
SCAN_REQUIRED := aligned soc_skew

scan-shift: $(call content,scripts/scan_shift.py tb/scan_shift_tb.sv)
	python3 scripts/scan_shift.py prepare --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
		$(if $(SCAN_TESTBENCH),--testbench $(SCAN_TESTBENCH)) \
		$(foreach model,$(NETLIST_MODELS),--model $(model)) $(foreach case,$(SCAN_CASES),--case $(case)) \
		--out $(CHECKS)/scan
	for case in $(foreach case,$(SCAN_CASES),$(firstword $(subst =, ,$(case)))); do \
		$(call simulate_netlist,$(CHECKS)/scan/$$case/files.f,scan_shift_tb,$(CHECKS)/scan/$$case/sim.log) \
			&& echo 0 > $(CHECKS)/scan/$$case/exit || echo $$? > $(CHECKS)/scan/$$case/exit; \
	done
	python3 scripts/scan_shift.py judge --out $(CHECKS)/scan $(foreach case,$(SCAN_REQUIRED),--require $(case))

# Four-state reset check on the RTL and on a netlist
XCHECK_NETLIST ?= $(SYNTH)/$(TOP).v
XCHECK_RTL ?= $(RTL_FILES)

xcheck: $(call content,tb/xcheck_tb.sv)
	test -f $(XCHECK_NETLIST) || { echo "no netlist $(XCHECK_NETLIST)"; exit 1; }
	mkdir -p $(CHECKS)/xcheck/rtl $(CHECKS)/xcheck/netlist
	printf '%s\n' $(XCHECK_RTL) $(wildcard tb/models/*.v) tb/xcheck_tb.sv > $(CHECKS)/xcheck/rtl/files.f
	printf '%s\n' $(NETLIST_MODELS) $(XCHECK_NETLIST) tb/xcheck_tb.sv > $(CHECKS)/xcheck/netlist/files.f
	$(call simulate,$(CHECKS)/xcheck/rtl/files.f,xcheck_tb,$(CHECKS)/xcheck/rtl/sim.log) \
		|| { tail -5 $(CHECKS)/xcheck/rtl/sim.log; exit 1; }
	grep '^XCHECK PASS' $(CHECKS)/xcheck/rtl/sim.log
	$(call simulate_netlist,$(CHECKS)/xcheck/netlist/files.f,xcheck_tb,$(CHECKS)/xcheck/netlist/sim.log) \
		|| { tail -5 $(CHECKS)/xcheck/netlist/sim.log; exit 1; }
	grep '^XCHECK PASS' $(CHECKS)/xcheck/netlist/sim.log

# Clock insertion and skew, and the rx capture window, on a database with its clock trees, one session a corner.
# CHECK_SPEF names parasitics in place of estimates from placement, with CORNER standing for the corner's name.
# Run on the final database, the tables go to runs/.
CHECK_DB ?= $(FINAL_DB)
CHECK_SPEF ?=
CHECK_RUNS = $(if $(filter $(FINAL_DB),$(CHECK_DB)),runs,$(if $(filter $(ECO_DB),$(CHECK_DB)),$(ECO_RUNS),$(if \
	$(filter $(R12_DB),$(CHECK_DB)),$(R12_RUNS),$(CHECKS))))
# The table of the allowed skew on the final database goes to runs/, any other to the checks' folder.
SHIFT_SKEW_TABLE = $(if $(filter 10,$(SHIFT_SKEW)),$(CHECK_RUNS),$(CHECKS))/shift_skew.txt

clock-report: $(call content,scripts/clock_report.tcl scripts/clock_report.py)
	mkdir -p $(CHECKS)/clock $(CHECK_RUNS)
	for corner in $(CHECK_CORNERS); do \
		CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(CHECK_SPEF) CHECK_CORNER=$$corner CHECK_OUT=$(CHECKS)/clock/$$corner.tsv \
			$(call pnr,scripts/clock_report.tcl,$(CHECKS)/clock/$$corner.log) || { tail -5 $(CHECKS)/clock/$$corner.log; exit 1; }; \
	done
	python3 scripts/clock_report.py --database $(CHECK_DB) --table $(CHECK_RUNS)/clock_report.txt \
		$(foreach corner,$(CHECK_CORNERS),--sinks $(corner)=$(CHECKS)/clock/$(corner).tsv)

capture-window: $(call content,scripts/capture_window.tcl scripts/capture_window.py)
	mkdir -p $(CHECKS)/capture $(CHECK_RUNS)
	for corner in $(CHECK_CORNERS); do \
		CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(CHECK_SPEF) CHECK_CORNER=$$corner CHECK_OUT=$(CHECKS)/capture/$$corner.tsv \
			$(call pnr,scripts/capture_window.tcl,$(CHECKS)/capture/$$corner.log) || { tail -5 $(CHECKS)/capture/$$corner.log; exit 1; }; \
	done
	python3 scripts/capture_window.py --database $(CHECK_DB) --table $(CHECK_RUNS)/capture_window.txt \
		$(foreach corner,$(CHECK_CORNERS),--flops $(corner)=$(CHECKS)/capture/$(corner).tsv)

# Bench and sign-off

# Shift-mode timing of the chains with the scan clock skewed between the clock pins by the integration notes'
# allowance, one session a corner.
SHIFT_SKEW ?= 10

shift-skew: $(call content,scripts/shift_skew.tcl scripts/shift_skew.py $(SDC))
	mkdir -p $(CHECKS)/shift_skew $(CHECK_RUNS)
	for corner in $(CHECK_CORNERS); do \
		CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(CHECK_SPEF) CHECK_CORNER=$$corner CHECK_SKEW=$(SHIFT_SKEW) \
			CHECK_OUT=$(CHECKS)/shift_skew/$$corner.tsv \
			$(call pnr,scripts/shift_skew.tcl,$(CHECKS)/shift_skew/$$corner.log) || { tail -5 $(CHECKS)/shift_skew/$$corner.log; exit 1; }; \
	done
	python3 scripts/shift_skew.py --skew $(SHIFT_SKEW) --table $(SHIFT_SKEW_TABLE) \
		$(foreach corner,$(CHECK_CORNERS),--corner $(corner)=$(CHECKS)/shift_skew/$(corner).tsv)

# Timing models of the hand-off against the routed block at the ports, one session a side and corner. Each
# session also times its side as a model can show it (see scripts/model_check.tcl), and the judge compares those.
# MODEL_VIEW_<corner> gives another model for a corner, and the table then goes to the checks' folder. The fast
# model given as the slow one must fail: make model-check MODEL_VIEW_ss_100C_1v60=$(HANDOFF)/$(TOP)_ff_n40C_1v95.lib
MODEL_CHECK := $(CHECKS)/model_check
# MODEL_FINAL and MODEL_HANDOFF name another layout and its views (release 1.1's, say).
MODEL_FINAL ?= $(FINAL)
MODEL_HANDOFF ?= $(HANDOFF)
MODEL_RUNS = $(if $(filter $(FINAL),$(MODEL_FINAL)),runs,$(if $(filter $(F12)/recover,$(MODEL_FINAL)),$(R12_RUNS),$(ECO_RUNS)))
MODEL_VIEWS := $(foreach corner,$(CHECK_CORNERS),$(corner)=$(or $(MODEL_VIEW_$(corner)),$(MODEL_HANDOFF)/$(TOP)_$(corner).lib))
MODEL_CHECK_RUNS = $(if $(strip $(foreach corner,$(CHECK_CORNERS),$(MODEL_VIEW_$(corner)))),$(MODEL_CHECK),$(MODEL_RUNS))

.PHONY: model-check

model-check: $(MODEL_HANDOFF)/$(TOP).lef $(call content,scripts/model_check.tcl scripts/model_check.py $(SDC))
	for view in $(MODEL_VIEWS); do \
		corner=$${view%%=*}; model=$${view#*=}; out=$(MODEL_CHECK)/$$corner; \
		mkdir -p $$out; \
		python3 scripts/model_check.py wrapper --model $$model --netlist $(MODEL_FINAL)/$(TOP).v --out $$out/wrapper.v; \
		CHECK_SIDE=block CHECK_CORNER=$$corner CHECK_DB=$(MODEL_FINAL)/$(TOP).odb CHECK_SPEF=$(MODEL_FINAL)/$(TOP).CORNER.spef \
			CHECK_REFERENCE=$$out/reference.tsv CHECK_OUT=$$out/block.tsv CHECK_LIKE=$$out/block_like.tsv \
			$(call pnr,scripts/model_check.tcl,$$out/block.log) || { tail -5 $$out/block.log; exit 1; }; \
		CHECK_SIDE=wrapper CHECK_CORNER=$$corner CHECK_MODEL=$$model CHECK_WRAPPER=$$out/wrapper.v \
			CHECK_REFERENCE=$$out/reference.tsv CHECK_OUT=$$out/model.tsv CHECK_LIKE=$$out/model_like.tsv \
			$(call pnr,scripts/model_check.tcl,$$out/model.log) || { tail -5 $$out/model.log; exit 1; }; \
	done
	mkdir -p $(MODEL_CHECK_RUNS)
	python3 scripts/model_check.py judge --table $(MODEL_CHECK_RUNS)/model_check.txt \
		$(foreach corner,$(CHECK_CORNERS),--block $(corner)=$(MODEL_CHECK)/$(corner)/block.tsv \
		--block-like $(corner)=$(MODEL_CHECK)/$(corner)/block_like.tsv \
		--model $(corner)=$(MODEL_CHECK)/$(corner)/model.tsv --model-like $(corner)=$(MODEL_CHECK)/$(corner)/model_like.tsv \
		--reference $(corner)=$(MODEL_CHECK)/$(corner)/reference.tsv)

# Timing excerpts for the block's records: the sign-off run's worst paths, the SRAMs' read and write slack in
# both modes at every corner, and the paths from the decoder to the frame output. Run on the final build, the
# tables go to runs/.
SIGNOFF_DIR ?= build/signoff/$(TOP)
TIMING_PATHS := $(CHECKS)/timing_paths
TIMING_RUNS = $(if $(filter $(FINAL_DB),$(CHECK_DB)),runs,$(if $(filter $(ECO_DB),$(CHECK_DB)),$(ECO_RUNS),$(if \
	$(filter $(R12_DB),$(CHECK_DB)),$(R12_RUNS),$(TIMING_PATHS))))
TIMING_SPEF = $(or $(CHECK_SPEF),$(if $(filter $(FINAL_DB) $(ECO_DB) $(R12_DB),$(CHECK_DB)),$(dir $(CHECK_DB))$(TOP).CORNER.spef))
SRAM_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
SRAM_MODES := func shift

.PHONY: worst-paths sram-paths decoder-paths

worst-paths: $(call content,scripts/worst_paths.py)
	mkdir -p $(TIMING_PATHS) $(ECO_RUNS) $(R12_RUNS)
	python3 scripts/worst_paths.py $(SIGNOFF_DIR) \
		--table $(if $(filter build/signoff/$(TOP),$(SIGNOFF_DIR)),runs,$(if $(filter build/signoff/$(TOP)_1_1,$(SIGNOFF_DIR)),$(ECO_RUNS),$(if \
		$(filter build/signoff/$(TOP)_1_2,$(SIGNOFF_DIR)),$(R12_RUNS),$(TIMING_PATHS))))/worst_paths.txt

sram-paths: $(call content,scripts/sram_paths.tcl scripts/sram_paths.py $(SDC))
	mkdir -p $(TIMING_PATHS) $(TIMING_RUNS)
	for mode in $(SRAM_MODES); do \
		for corner in $(SRAM_CORNERS); do \
			CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(TIMING_SPEF) CHECK_CORNER=$$corner CHECK_MODE=$$mode \
				CHECK_OUT=$(TIMING_PATHS)/sram_$${corner}_$$mode.tsv \
				$(call pnr,scripts/sram_paths.tcl,$(TIMING_PATHS)/sram_$${corner}_$$mode.log) \
				|| { tail -5 $(TIMING_PATHS)/sram_$${corner}_$$mode.log; exit 1; }; \
		done; \
	done
	python3 scripts/sram_paths.py --table $(TIMING_RUNS)/sram_paths.txt \
		$(foreach mode,$(SRAM_MODES),$(foreach corner,$(SRAM_CORNERS),--paths $(mode)/$(corner)=$(TIMING_PATHS)/sram_$(corner)_$(mode).tsv))

decoder-paths: $(call content,scripts/decoder_paths.tcl scripts/decoder_paths.py constraints/$(TOP).func.sdc)
	mkdir -p $(TIMING_PATHS) $(TIMING_RUNS)
	for corner in $(CHECK_CORNERS); do \
		CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(TIMING_SPEF) CHECK_CORNER=$$corner CHECK_OUT=$(TIMING_PATHS)/decoder_$$corner.tsv \
			$(call pnr,scripts/decoder_paths.tcl,$(TIMING_PATHS)/decoder_$$corner.log) \
			|| { tail -5 $(TIMING_PATHS)/decoder_$$corner.log; exit 1; }; \
	done
	python3 scripts/decoder_paths.py --setup $(TIMING_PATHS)/decoder_ss_100C_1v60.tsv \
		--hold $(TIMING_PATHS)/decoder_ff_n40C_1v95.tsv --table $(TIMING_RUNS)/decoder_paths.txt

# Stimulus and expected results of the bench, and the model's self-test
cases:
	python3 model/gen_cases.py

model-test:
	python3 model/test_model.py

# The bench through the sign-off command: design rules, every run, coverage and mutants
bench:
	signoff run signoff/$(TOP).toml --only lock,design,bench -j 8 --out build/signoff/bench

bench-quality:
	signoff run signoff/$(TOP).toml --only coverage,mutants -j 8 --out build/signoff/quality

# Continuous integration: the test command of the README. The bench's checks of the current release and 1.2's
# flow through stitching with its checks run side by side, 7 and 8 threads.
ci: model-test
	$(MAKE) -j 2 ci-bench ci-flow-1.2

ci-bench: eco-sources
	signoff run signoff/$(TOP)_1_2.toml --only lock,design,bench,coverage,mutants -j 7 --out build/signoff/ci

# Sign-off of release 1.0's layout under its own configuration, with the project's checks and the timing excerpts
SIGNOFF_FLAGS ?=

signoff-1.0: layout handoff
	signoff run signoff/$(TOP).toml -j 8 $(SIGNOFF_FLAGS) --out build/signoff/$(TOP)
	$(MAKE) -k scan-shift xcheck clock-report capture-window shift-skew worst-paths sram-paths decoder-paths \
		unit-sizes SCAN_NETLIST=$(FINAL)/$(TOP).v XCHECK_NETLIST=$(FINAL)/$(TOP).v CHECK_SPEF=$(FINAL)/$(TOP).CORNER.spef

.PHONY: cases model-test bench bench-quality ci ci-bench signoff signoff-1.0

# Release 1.1: the detectors' arming-cycle gain (design review M-1) as a functional ECO on the routed 1.0 layout.
# The RTL and bench changes are patches in eco/ applied to copies, so that nothing here rebuilds a 1.0 stage.

ECO := build/eco
ECO_RTL_PATCHES := eco/detector_assertion.patch eco/detector_gain.patch
ECO_BENCH_PATCHES := eco/bench_abort_delay.patch
ECO_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design_1_1.json"))["files"]))')
ECO_COMMON := $(BACKEND_COMMON) $(SDC)
PYTHON_EXE ?= python3

.PHONY: eco-sources eco-synth eco-netlist eco-equivalence eco-place eco-route eco-final eco-gds eco-layout

eco-sources: $(ECO)/rtl/crx_stf_detect.sv $(ECO)/tb/crx_tb.sv

$(ECO)/rtl/crx_stf_detect.sv: $(call content,rtl/crx_stf_detect.sv $(ECO_RTL_PATCHES))
	rm -rf $(ECO)/rtl
	mkdir -p $(ECO)/rtl
	cp rtl/crx_stf_detect.sv $(ECO)/rtl/
	for patch in $(ECO_RTL_PATCHES); do patch -s -d $(ECO) -p1 < $$patch; done

$(ECO)/tb/crx_tb.sv: $(call content,tb/crx_tb.sv $(ECO_BENCH_PATCHES))
	rm -rf $(ECO)/tb
	mkdir -p $(ECO)/tb
	cp tb/crx_tb.sv $(ECO)/tb/
	for patch in $(ECO_BENCH_PATCHES); do patch -s -d $(ECO) -p1 < $$patch; done

# Synthesis of the 1.1 RTL, for the equivalence of the edited netlist
eco-synth: $(ECO)/synth/$(TOP).v

$(ECO)/synth/$(TOP).v: $(ECO)/rtl/crx_stf_detect.sv $(VIEWS)/.done \
		$(call content,$(filter-out $(ECO)/%,$(ECO_RTL_FILES)) design_1_1.json constraints/$(TOP).func.sdc tools/synth.tcl $(FLOW_COMMON))
	rm -rf $(ECO)/synth
	mkdir -p $(ECO)/synth
	$(call synthesize,$(ECO)/synth,$(ECO_RTL_FILES),$(ACS_COUNT),$(ECO)/synth/synth.log)
	@echo "synthesis of 1.1: $$(cat $(ECO)/synth/cells.txt) cells"

# The netlist edit, found by query on the routed 1.0 netlist
eco-netlist: $(ECO)/netlist/edit.tcl

$(ECO)/netlist/edit.tcl: $(FINAL)/$(TOP).odb $(call content,flow/eco_netlist.py)
	rm -rf $(ECO)/netlist
	mkdir -p $(ECO)/netlist
	python3 flow/eco_netlist.py --netlist $(FINAL)/$(TOP).v --lib $(SLOW_LIB) $(foreach lib,$(MACRO_LIBS),--lib $(lib)) \
		--tcl $@ --lists $(ECO)/netlist/lists.tcl --verilog $(ECO)/netlist/$(TOP).v --json $(ECO)/netlist/edit.json

# Equivalence of the ECO's layout with the resynthesized 1.1 RTL, ahead of the whole sign-off run, since an
# undecided point fails it; and the 1.0 layout against the same RTL, which must fail at the detectors' hold
# registers alone.
eco-equivalence: $(ECO)/final/$(TOP).odb $(ECO)/synth/$(TOP).v
	signoff run signoff/$(TOP)_1_1.toml --only equiv -j $(THREADS) --out build/signoff/eco_equiv
	! signoff run signoff/$(TOP)_1_1.toml --only equiv -j $(THREADS) -D layout=$(FINAL) --out build/signoff/eco_equiv_1_0
	grep -v '^#' build/signoff/eco_equiv_1_0/equiv/points.txt | tee $(ECO)/equiv_1_0_points.txt
	! grep -v '^#' build/signoff/eco_equiv_1_0/equiv/points.txt | grep -v 'u_stf[0-3]\.held_[iq]'

# Placement of the new cells, routing of the touched nets, and the final database with its parasitics
eco-place: $(ECO)/place/$(TOP).odb

$(ECO)/place/$(TOP).odb: $(ECO)/netlist/edit.tcl $(call content,flow/eco_place.tcl flow/eco_free_sites.py $(ECO_COMMON))
	mkdir -p $(ECO)/place
	python3 flow/eco_free_sites.py --def $(FINAL)/$(TOP).def --tcl $(ECO)/place/wired.tcl
	$(call pnr,flow/eco_place.tcl,$(ECO)/place/place.log)
	@tail -1 $(ECO)/place/place.log

# The router moves neighbours, clock trunks too, to make way, and keeps no wire that is marked fixed or dont_touch.
# So it runs on a copy of the design in which every net but the touched ones is special, and the touched nets'
# new wires go back into the layout's DEF.
eco-route: $(ECO)/route/$(TOP).def

$(ECO)/route/$(TOP).def: $(ECO)/place/$(TOP).odb $(call content,flow/eco_route.tcl flow/eco_route_held.tcl flow/eco_hold.py $(ECO_COMMON))
	rm -rf $(ECO)/route
	mkdir -p $(ECO)/route
	$(call pnr,flow/eco_route.tcl,$(ECO)/route/unrouted.log)
	python3 flow/eco_hold.py hold --def-in $(ECO)/route/unrouted.def --touched $(ECO)/route/touched.txt \
		--def-out $(ECO)/route/held.def
	$(call pnr,flow/eco_route_held.tcl,$(ECO)/route/route.log)
	python3 flow/eco_hold.py splice --def-in $(ECO)/route/unrouted.def --routed $(ECO)/route/routed_held.def \
		--touched $(ECO)/route/touched.txt --def-out $@

eco-final: $(ECO)/final/$(TOP).odb

$(ECO)/final/$(TOP).odb: $(ECO)/route/$(TOP).def $(call content,flow/eco_finish.tcl $(ECO_COMMON))
	mkdir -p $(ECO)/final
	$(call pnr,flow/eco_finish.tcl,$(ECO)/final/finish.log)
	@column -t $(ECO)/final/summary.txt

# GDS of the ECO: its DEF streamed with the SRAMs' layouts, as for 1.0
eco-gds: $(ECO)/final/$(TOP).gds

$(ECO)/final/$(TOP).gds: $(ECO)/final/$(TOP).odb $(call content,flow/gds.py)
	python3 flow/gds.py --def $(ECO)/final/$(TOP).def --top $(TOP) --platform $(FLOW_HOME)/platforms/sky130hd \
		--lef $(TECH_LEF) --lef $(CELL_LEF) $(foreach lef,$(MACRO_LEFS),--lef $(lef)) \
		--gds $(FLOW_HOME)/platforms/sky130hd/gds/sky130_fd_sc_hd.gds \
		$(foreach macro,$(MACROS),--gds $(KIT_REF)/sky130_sram_macros/gds/$(macro).gds) \
		--work $(ECO)/final/gds --out $@

# Hand-off views of release 1.1, made as for 1.0 from the ECO's layout. The abstract and the constraints must
# equal 1.0's, since the ECO changes neither the outline, the pins nor the modes. The abstract's pins come in
# another order from a database read from DEF, so it is compared pin by pin.
ECO_HANDOFF := $(ECO)/handoff

.PHONY: eco-handoff

eco-handoff: $(ECO_HANDOFF)/$(TOP).lef
	$(MAKE) model-check MODEL_FINAL=$(ECO)/final MODEL_HANDOFF=$(ECO_HANDOFF)

$(ECO_HANDOFF)/$(TOP).lef: $(ECO)/final/$(TOP).gds $(HANDOFF)/$(TOP).lef $(call content,flow/handoff.tcl \
		scripts/check_views.py scripts/gds_digest.py scripts/scan_description.py scripts/lef_compare.py \
		$(BACKEND_COMMON) $(SDC))
	rm -rf $(ECO_HANDOFF)
	mkdir -p $(ECO_HANDOFF)
	for corner in $(HANDOFF_CORNERS); do \
		HANDOFF_OUT=$(ECO_HANDOFF) HANDOFF_FINAL=$(ECO)/final HANDOFF_CORNER=$$corner \
			$(call pnr,flow/handoff.tcl,$(ECO_HANDOFF)/$$corner.log); \
	done
	python3 scripts/check_views.py $(foreach corner,$(HANDOFF_CORNERS),--view $(corner)=$(ECO_HANDOFF)/$(TOP)_$(corner).lib) \
		| tee $(ECO_HANDOFF)/views.txt
	HANDOFF_OUT=$(ECO_HANDOFF) HANDOFF_FINAL=$(ECO)/final HANDOFF_CORNER= $(call pnr,flow/handoff.tcl,$(ECO_HANDOFF)/abstract.log)
	cp $(ECO)/final/$(TOP).gds $(ECO)/final/$(TOP).v $(ECO_HANDOFF)/
	python3 scripts/gds_digest.py $(ECO_HANDOFF)/$(TOP).gds $(if $(GDS_DIGEST_1_1),--expect $(GDS_DIGEST_1_1)) \
		| tee $(ECO_HANDOFF)/$(TOP).gds.sha256
	python3 scripts/scan_description.py --chains $(STITCH)/chains.json --netlist $(ECO)/final/$(TOP).v \
		--out $(ECO_HANDOFF)/$(TOP).scan_chains.txt
	status=0; for view in $(TOP).func.sdc $(TOP).shift.sdc $(TOP).scan_chains.txt; do \
		if cmp -s $(HANDOFF)/$$view $(ECO_HANDOFF)/$$view; then echo "$$view: equal to 1.0's"; \
		else echo "$$view: differs from 1.0's"; status=1; fi; \
	done > $(ECO_HANDOFF)/equal_to_1_0.txt; \
	echo "$(TOP).lef: $$(python3 scripts/lef_compare.py $(HANDOFF)/$(TOP).lef $(ECO_HANDOFF)/$(TOP).lef)" \
		>> $(ECO_HANDOFF)/equal_to_1_0.txt || status=1; \
	cat $(ECO_HANDOFF)/equal_to_1_0.txt; exit $$status
	ls -l $(ECO_HANDOFF)

# Sign-off of the current release, 1.1, from a clean checkout: the 1.0 layout that is its start, the ECO, both
# hand-offs, the whole sign-off run in both modes at every corner, the project's checks on the ECO's layout and
# their comparison with 1.0's tables. SIGNOFF_FLAGS=--record renews runs/signoff.csv.
.PHONY: eco-layout eco-checks eco-compare eco-signoff-compare

eco-layout: eco-gds runs/$(TOP)_1_1_eco.png
	mkdir -p $(ECO_RUNS)
	python3 scripts/def_compare.py $(FINAL)/$(TOP).def $(ECO)/final/$(TOP).def --table $(ECO_RUNS)/def_compare.txt
	$(PYTHON_EXE) scripts/gds_compare.py $(FINAL)/$(TOP).gds $(ECO)/final/$(TOP).gds --top $(TOP) \
		--table $(ECO_RUNS)/gds_compare.txt | grep -v '^  '

signoff-1.1: layout handoff eco-sources eco-synth eco-layout eco-handoff
	signoff run signoff/$(TOP)_1_1.toml -j 8 $(SIGNOFF_FLAGS) --out build/signoff/$(TOP)_1_1
	$(MAKE) eco-checks

ECO_CHECK_VARS := CHECK_DB=$(ECO_DB) CHECK_SPEF=$(ECO)/final/$(TOP).CORNER.spef SCAN_NETLIST=$(ECO)/final/$(TOP).v \
	XCHECK_NETLIST=$(ECO)/final/$(TOP).v XCHECK_RTL="$(ECO_RTL_FILES)" SIGNOFF_DIR=build/signoff/$(TOP)_1_1

eco-checks:
	$(MAKE) -k scan-shift xcheck clock-report capture-window shift-skew worst-paths sram-paths decoder-paths \
		$(ECO_CHECK_VARS)
	$(MAKE) eco-baseline
	$(MAKE) eco-compare

ECO_TABLES := clock_report.txt capture_window.txt shift_skew.txt worst_paths.txt sram_paths.txt decoder_paths.txt \
	model_check.txt

eco-signoff-compare:
	mkdir -p $(ECO_RUNS)
	python3 scripts/signoff_compare.py build/signoff/$(TOP)/report.json build/signoff/$(TOP)_1_1/report.json \
		--table $(ECO_RUNS)/signoff_compare.txt

# Each table of the project's checks beside 1.0's, and beside those of the 1.0 layout read from its DEF
ECO_BASELINE_TABLES := clock_report.txt capture_window.txt shift_skew.txt sram_paths.txt

eco-compare:
	mkdir -p $(ECO_RUNS)
	for table in $(ECO_TABLES); do \
		echo "== $$table"; lines=$$(diff runs/$$table $(ECO_RUNS)/$$table | grep '^[<>]' | grep -v 'generated by' || true); \
		echo "$${lines:-(equal)}"; \
	done > $(ECO_RUNS)/compare_1_0.txt
	sed -i '1i # generated by make eco-compare: lines of each 1.0 table (<) that differ in release 1.1 (>)' \
		$(ECO_RUNS)/compare_1_0.txt
	for table in $(ECO_BASELINE_TABLES); do \
		echo "== $$table"; lines=$$(diff $(ECO_RUNS)/baseline/$$table $(ECO_RUNS)/$$table | grep '^[<>]' \
			| grep -v 'generated by\|^[<>] [A-Za-z].* of build/' || true); \
		echo "$${lines:-(equal)}"; \
	done > $(ECO_RUNS)/compare_baseline.txt
	sed -i '1i # generated by make eco-compare: lines of each table of the 1.0 layout read from DEF (<) that differ in release 1.1 (>)' \
		$(ECO_RUNS)/compare_baseline.txt
	cat $(ECO_RUNS)/compare_1_0.txt

runs/$(TOP)_1_1_eco.png: $(ECO)/final/$(TOP).odb $(call content,scripts/eco_picture.py)
	python3 scripts/eco_picture.py --def $(ECO)/final/$(TOP).def --touched $(ECO)/route/touched.txt \
		--out $(ECO)/final/$(TOP)_eco.ppm
	$(call shrink,$(ECO)/final/$(TOP)_eco.ppm,$@)

# The 1.0 layout read from its DEF and extracted as the ECO's final stage reads its own, so that a figure of 1.1
# that moved can be split into what the DEF round trip moves and what the ECO moves
ECO_BASELINE := $(ECO)/baseline

.PHONY: eco-baseline

eco-baseline: $(FINAL)/$(TOP).odb $(call content,flow/eco_finish.tcl $(ECO_COMMON))
	rm -rf $(ECO_BASELINE)
	mkdir -p $(ECO_BASELINE)
	ECO_FINISH_DEF=$(FINAL)/$(TOP).def ECO_FINISH_OUT=$(ECO_BASELINE) $(call pnr,flow/eco_finish.tcl,$(ECO_BASELINE)/finish.log)
	$(MAKE) -k clock-report capture-window shift-skew sram-paths CHECK_DB=$(ECO_BASELINE)/$(TOP).odb \
		CHECK_SPEF=$(ECO_BASELINE)/$(TOP).CORNER.spef
	mkdir -p $(ECO_RUNS)/baseline
	for table in clock_report.txt capture_window.txt shift_skew.txt; do cp $(CHECKS)/$$table $(ECO_RUNS)/baseline/; done
	cp $(TIMING_PATHS)/sram_paths.txt $(ECO_RUNS)/baseline/
	{ echo "# generated by make eco-baseline: the flow's timing summary of the 1.0 layout read from its DEF"; \
		cat $(ECO_BASELINE)/summary.txt; } > $(ECO_RUNS)/baseline/summary.txt

# Release 1.2: power recovery on the 1.1 RTL, a drop-in for 1.1. Synthesis infers clock gates, and the layout is
# built again around them with 1.0's outline, pins, macros and grid. 1.2's stages run in a folder of their own,
# whose build/flow holds them, and read 1.0's layout scripts and settings unchanged, so that nothing of 1.2 is an
# input of a 1.0 or 1.1 stage.

R12 := build/1_2
F12 := $(R12)/build/flow
R12_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design_1_2.json"))["files"]))')
R12_COMMON := $(FLOW_COMMON) flow_1_2/config.tcl

.PHONY: flow-1.2 synth-1.2 place-1.2 checks-1.2 early-1.2 equivalence-1.2 check-floorplan-1.2 gate-enable-check-1.2 \
	ci-flow-1.2

flow-1.2: $(F12)/place/$(TOP).odb

$(R12)/.root:
	mkdir -p $(F12)
	for link in flow flow_1_2 constraints scripts; do ln -sfn $(CURDIR)/$$link $(R12)/$$link; done
	ln -sfn $(abspath $(VIEWS)) $(F12)/views
	touch $@

# Synthesis with inferred clock gates
synth-1.2: $(F12)/synth/$(TOP).v

$(F12)/synth/$(TOP).v: $(R12)/.root $(ECO)/rtl/crx_stf_detect.sv $(VIEWS)/.done $(call content,$(filter-out $(ECO)/%,$(R12_RTL_FILES)) \
		design_1_2.json constraints/$(TOP).func.sdc tools/synth_1_2.tcl $(R12_COMMON))
	rm -rf $(F12)/synth
	mkdir -p $(F12)/synth
	$(call synthesize_gated,$(F12)/synth,$(R12_RTL_FILES),$(ACS_COUNT),$(F12)/synth/synth.log,release)
	grep 'clock gates for' $(F12)/synth/synth.log | sed 's/^Note: //' > $(F12)/synth/gating.txt
	@echo "synthesis of 1.2: $$(cat $(F12)/synth/cells.txt) cells; $$(cat $(F12)/synth/gating.txt)"

# Floorplan: 1.0's plan, sized from 1.0's synthesis, so that the outline, SRAMs, grid and pins are 1.1's
$(F12)/floorplan/plan.tcl: $(F12)/synth/$(TOP).v $(FLOORPLAN)/plan.tcl $(call content,flow/floorplan.py)
	mkdir -p $(F12)/floorplan
	python3 flow/floorplan.py --area $(SYNTH)/area.json --netlist $(F12)/synth/$(TOP).v \
		$(foreach lef,$(MACRO_LEFS),--lef $(lef)) --tcl $@ --json $(F12)/floorplan/plan.json
	cmp $(F12)/floorplan/plan.json $(FLOORPLAN)/plan.json

$(F12)/floorplan/$(TOP).odb: $(F12)/floorplan/plan.tcl $(call content,flow/floorplan.tcl flow/pdn.tcl $(SDC) $(R12_COMMON))
	$(call pnr_in,$(R12),flow/floorplan.tcl,$(F12)/floorplan/floorplan.log)

# Scan flops, and every clock gate's test enable on scan_en
$(F12)/scan/$(TOP).odb: $(F12)/floorplan/$(TOP).odb $(call content,flow/scan_swap.tcl flow_1_2/gate_test_enable.tcl $(R12_COMMON))
	mkdir -p $(F12)/scan
	$(call pnr_in,$(R12),flow/scan_swap.tcl,$(F12)/scan/scan.log)
	$(call pnr_in,$(R12),flow_1_2/gate_test_enable.tcl,$(F12)/scan/gate_test_enable.log)
	cat $(F12)/scan/gate_test_enable.txt

$(F12)/gplace/$(TOP).odb: $(F12)/scan/$(TOP).odb $(call content,flow/global_place.tcl flow/clock_trace.tcl $(SDC) $(R12_COMMON))
	mkdir -p $(F12)/gplace
	$(call pnr_in,$(R12),flow/global_place.tcl,$(F12)/gplace/gplace.log)

$(F12)/stitch/chains.tcl: $(F12)/gplace/$(TOP).odb $(call content,flow/scan_chains.py)
	mkdir -p $(F12)/stitch
	python3 flow/scan_chains.py --flops $(F12)/gplace/flops.tsv --enable $(F12)/gplace/scan_enable.tsv \
		--plan $(F12)/floorplan/plan.json --chains 8 --cluster 200 --fanout 24 \
		--leaf-cell sky130_fd_sc_hd__buf_4 --trunk-cell sky130_fd_sc_hd__buf_8 --tcl $@ --json $(F12)/stitch/chains.json

$(F12)/stitch/$(TOP).odb: $(F12)/stitch/chains.tcl $(call content,flow/stitch.tcl $(R12_COMMON))
	$(call pnr_in,$(R12),flow/stitch.tcl,$(F12)/stitch/stitch.log)

place-1.2: $(F12)/place/$(TOP).odb

# Detailed placement, then the wide banks of the inferred gates shared out between copies of their gate
$(F12)/place/$(TOP).odb: $(F12)/stitch/$(TOP).odb $(call content,flow/place.tcl flow_1_2/gate_banks.tcl $(SDC) $(R12_COMMON))
	mkdir -p $(F12)/place
	$(call pnr_in,$(R12),flow/place.tcl,$(F12)/place/place.log)
	@column -t $(F12)/place/summary.txt
	$(call pnr_in,$(R12),flow_1_2/gate_banks.tcl,$(F12)/place/gate_banks.log)
	@tail -1 $(F12)/place/gate_banks.log

# Checks of 1.2's flow through placement: constraints in both modes, the early sign-off, equivalence of the
# stitched netlist with the RTL (the gating's hints guide the proof), the floorplan and the clock gates' pins
checks-1.2: $(F12)/stitch/$(TOP).odb $(call content,flow/checks.tcl)
	mkdir -p $(F12)/check
	for mode in func shift; do \
		CHECK_STAGE=stitch CHECK_MODE=$$mode $(call pnr_in,$(R12),flow/checks.tcl,$(F12)/check/$$mode.log) \
			|| { cat $(F12)/check/$$mode.rpt; exit 1; }; \
		cat $(F12)/check/$$mode.rpt; \
	done

early-1.2: $(F12)/stitch/$(TOP).odb
	signoff run signoff/$(TOP)_1_2.toml --early $(F12)/stitch/$(TOP).def --out build/signoff/early_1_2

equivalence-1.2: $(F12)/stitch/$(TOP).odb $(call content,tools/equivalence_inputs.py)
	rm -rf $(F12)/eq
	mkdir -p $(F12)/eq
	$(call reference,$(F12)/eq/ref.v,$(R12_RTL_FILES),$(ACS_COUNT),$(F12)/eq/reference.log)
	python3 tools/equivalence_inputs.py --netlist $(F12)/stitch/$(TOP).v --folder $(F12) --inputs eq \
		--stages synth/hints --lib $(SLOW_LIB) $(foreach lib,$(MACRO_LIBS),--lib $$(realpath $(lib))) \
		--clock clk_core --clock clk_ctl --clock rx_clk --threads $(THREADS)
	$(call equivalence,$(F12),eq.yaml,$(F12)/eq/equivalence.log)
	@tail -3 $(F12)/eq/equivalence.log

check-floorplan-1.2: $(F12)/stitch/$(TOP).odb $(call content,scripts/check_floorplan.py)
	python3 scripts/check_floorplan.py --def $(F12)/stitch/$(TOP).def --plan $(F12)/floorplan/plan.json \
		--chains $(F12)/stitch/chains.json --flops $(F12)/gplace/flops.tsv --settings flow/config.tcl \
		--lef $(TECH_LEF) --lef $(CELL_LEF) $(foreach lef,$(MACRO_LEFS),--lef $(lef))

# Every clock gate's test enable reaches scan_en, and no gate is clocked through another
GATE_CHECK_NETLIST ?= $(F12)/stitch/$(TOP).v

gate-check-1.2: $(if $(filter $(F12)/stitch/$(TOP).v,$(GATE_CHECK_NETLIST)),$(F12)/stitch/$(TOP).odb) \
		$(call content,scripts/clock_gate_check.py)
	python3 scripts/clock_gate_check.py $(GATE_CHECK_NETLIST)

ci-flow-1.2: checks-1.2 early-1.2 equivalence-1.2 check-floorplan-1.2 gate-check-1.2

# Clock trees: 1.0's trunk, H-tree and unit-gate drivers, with each inferred gate planned as a leaf below its tap
$(F12)/cts/sinks.tsv: $(F12)/place/$(TOP).odb $(call content,flow/clock_sinks.tcl flow_1_2/clock_sinks.tcl $(R12_COMMON))
	mkdir -p $(F12)/cts
	$(call pnr_in,$(R12),flow_1_2/clock_sinks.tcl,$(F12)/cts/sinks.log)

$(F12)/cts/trunk.tcl: $(F12)/cts/sinks.tsv $(call content,flow/clock_trunk.py flow_1_2/gate_taps.py)
	python3 flow/clock_trunk.py --sinks $< --plan $(F12)/floorplan/plan.json --tcl $(F12)/cts/trunk_1_0.tcl \
		--json $(F12)/cts/trunk.json
	python3 flow_1_2/gate_taps.py --trunk $(F12)/cts/trunk_1_0.tcl --sinks $< --gates $(F12)/cts/gate_sinks.tsv --tcl $@

$(F12)/cts/$(TOP).odb: $(F12)/cts/trunk.tcl $(call content,flow/cts.tcl flow_1_2/cts.tcl flow/clock_balance.tcl $(BACKEND_COMMON) \
		$(R12_COMMON) $(SDC))
	$(call pnr_in,$(R12),flow_1_2/cts.tcl,$(F12)/cts/cts.log)
	@cat $(F12)/cts/clocks_tree.rpt

$(F12)/repair/$(TOP).odb: $(F12)/cts/$(TOP).odb $(call content,flow/repair.tcl $(BACKEND_COMMON) $(R12_COMMON) $(SDC))
	mkdir -p $(F12)/repair
	$(call pnr_in,$(R12),flow/repair.tcl,$(F12)/repair/repair.log)
	@column -t $(F12)/repair/summary.txt

$(F12)/route/$(TOP).odb: $(F12)/repair/$(TOP).odb $(call content,flow/route.tcl flow/clock_eco.tcl flow/clock_balance.tcl \
		$(BACKEND_COMMON) $(R12_COMMON) $(SDC))
	mkdir -p $(F12)/route
	$(call pnr_in,$(R12),flow/route.tcl,$(F12)/route/route.log)
	@column -t $(F12)/route/global_summary.txt
	@cat $(F12)/route/clock_eco.rpt

$(F12)/final/$(TOP).odb: $(F12)/route/$(TOP).odb $(call content,flow/finish.tcl $(BACKEND_COMMON) $(R12_COMMON) $(SDC))
	mkdir -p $(F12)/final
	$(call pnr_in,$(R12),flow/finish.tcl,$(F12)/final/finish.log)
	@column -t $(F12)/final/summary.txt

# Power analysis before the change: release 1.1's power by class, unit and register bank from its sign-off run,
# with the enable of every bank counted in the workload on a synthesis that gates every enable it finds
POWER := build/power
POWER_SIGNOFF ?= build/signoff/$(TOP)_1_1
MACRO_TT_LIBS := $(foreach macro,$(MACROS),$(KIT_REF)/sky130_sram_macros/lib/$(macro)_TT_1p8V_25C.lib)
TT_LIB := $(KIT_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib

.PHONY: power-analysis

$(F12)/analysis/$(TOP).v: $(R12)/.root $(ECO)/rtl/crx_stf_detect.sv $(VIEWS)/.done $(call content,$(filter-out $(ECO)/%,$(R12_RTL_FILES)) \
		design_1_2.json constraints/$(TOP).func.sdc tools/synth_1_2.tcl $(R12_COMMON))
	rm -rf $(F12)/analysis
	mkdir -p $(F12)/analysis
	$(call synthesize_gated,$(F12)/analysis,$(R12_RTL_FILES),$(ACS_COUNT),$(F12)/analysis/synth.log,analysis)

power-analysis: $(F12)/analysis/$(TOP).v $(F12)/synth/$(TOP).v eco-sources $(call content,scripts/power_analysis.py)
	test -f $(POWER_SIGNOFF)/report.json || { echo "no sign-off run of release 1.1 in $(POWER_SIGNOFF)"; exit 1; }
	rm -rf $(POWER)
	python3 scripts/power_analysis.py probe --netlist $(F12)/analysis/$(TOP).v \
		$(foreach model,$(NETLIST_MODELS),--model $(model)) \
		$(foreach file,$(filter-out $(ECO)/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("design_1_2.json"))["bench"]["files"]))')) $(ECO)/tb/crx_tb.sv,--bench $(file)) \
		--out $(POWER)
	$(call build_netlist_bench,$(POWER)/files.f,crx_tb,$(POWER)/obj,$(POWER)/build.log)
	$(call run_netlist_bench,$(POWER)/obj,+test=workload +period_ns=13.333 +gate_counts=$(POWER)/gate_counts.txt,$(POWER)/workload.log)
	python3 scripts/power_analysis.py table --signoff $(POWER_SIGNOFF) --netlist $(ECO)/final/$(TOP).v \
		--limits signoff/$(TOP).limits.toml --liberty $(TT_LIB) $(foreach lib,$(MACRO_TT_LIBS),--macro-liberty $(lib)) \
		--registers $(F12)/analysis/registers.tsv --release-registers $(F12)/synth/registers.tsv \
		--gates $(POWER)/gates.tsv --counts $(POWER)/gate_counts.txt --run-log $(POWER)/workload.log --out runs/power_1_1

# Sizing recovery on the routed layout, and its final database, DEF, netlist and parasitics
recover-1.2: $(F12)/recover/$(TOP).odb

$(F12)/recover/$(TOP).odb: $(F12)/final/$(TOP).odb $(call content,flow_1_2/recover.tcl flow_1_2/clock_groups.tcl flow/eco_finish.tcl \
		$(BACKEND_COMMON) $(R12_COMMON) $(SDC))
	rm -rf $(F12)/recover
	mkdir -p $(F12)/recover
	$(call pnr_in,$(R12),flow_1_2/recover.tcl,$(F12)/recover/recover.log)
	ECO_FINISH_DEF=build/flow/recover/routed.def ECO_FINISH_OUT=build/flow/recover \
		$(call pnr_in,$(R12),flow/eco_finish.tcl,$(F12)/recover/finish.log)
	@column -t $(F12)/recover/recovered.txt $(F12)/recover/summary.txt

$(F12)/recover/$(TOP).gds: $(F12)/recover/$(TOP).odb $(call content,flow/gds.py)
	python3 flow/gds.py --def $(F12)/recover/$(TOP).def --top $(TOP) --platform $(FLOW_HOME)/platforms/sky130hd \
		--lef $(TECH_LEF) --lef $(CELL_LEF) $(foreach lef,$(MACRO_LEFS),--lef $(lef)) \
		--gds $(FLOW_HOME)/platforms/sky130hd/gds/sky130_fd_sc_hd.gds \
		$(foreach macro,$(MACROS),--gds $(KIT_REF)/sky130_sram_macros/gds/$(macro).gds) \
		--work $(F12)/recover/gds --out $@

runs/$(TOP)_1_2_routed.png: $(F12)/recover/$(TOP).odb $(call content,flow_1_2/image.tcl)
	$(call view_in,$(R12),flow_1_2/image.tcl,$(F12)/recover/image.log)
	$(call shrink,$(F12)/recover/$(TOP)_routed.png,$@)

# Hand-off views of release 1.2, made as for 1.0 from the recovered layout. The drop-in contract with 1.1: the
# abstract equal to 1.1's pin by pin and true of the 1.2 GDS, the written constraints equal to 1.1's with the
# reference registers set aside (a new tree moves them), and the source constraints untouched.
R12_HANDOFF := $(R12)/handoff
R12_RUNS := runs/release_1_2
R12_DB := $(F12)/recover/$(TOP).odb
RELEASE_1_1 := c154a42

.PHONY: handoff-1.2 layout-1.2

layout-1.2: $(F12)/recover/$(TOP).gds runs/$(TOP)_1_2_routed.png

handoff-1.2: $(R12_HANDOFF)/$(TOP).lef
	$(MAKE) model-check MODEL_FINAL=$(F12)/recover MODEL_HANDOFF=$(R12_HANDOFF)

$(R12_HANDOFF)/$(TOP).lef: $(F12)/recover/$(TOP).gds $(ECO_HANDOFF)/$(TOP).lef $(call content,flow/handoff.tcl \
		scripts/check_views.py scripts/gds_digest.py scripts/scan_description.py scripts/lef_compare.py \
		scripts/lef_gds_check.py scripts/lef_geometry_compare.py scripts/sdc_compare.py $(BACKEND_COMMON) $(SDC))
	rm -rf $(R12_HANDOFF)
	mkdir -p $(R12_HANDOFF)
	for corner in $(HANDOFF_CORNERS); do \
		HANDOFF_OUT=$(R12_HANDOFF) HANDOFF_FINAL=$(F12)/recover HANDOFF_CORNER=$$corner \
			$(call pnr,flow/handoff.tcl,$(R12_HANDOFF)/$$corner.log); \
	done
	python3 scripts/check_views.py $(foreach corner,$(HANDOFF_CORNERS),--view $(corner)=$(R12_HANDOFF)/$(TOP)_$(corner).lib) \
		| tee $(R12_HANDOFF)/views.txt
	HANDOFF_OUT=$(R12_HANDOFF) HANDOFF_FINAL=$(F12)/recover HANDOFF_CORNER= $(call pnr,flow/handoff.tcl,$(R12_HANDOFF)/abstract.log)
	cp $(F12)/recover/$(TOP).gds $(F12)/recover/$(TOP).v $(R12_HANDOFF)/
	python3 scripts/gds_digest.py $(R12_HANDOFF)/$(TOP).gds | tee $(R12_HANDOFF)/$(TOP).gds.sha256
	python3 scripts/scan_description.py --chains $(F12)/stitch/chains.json --netlist $(F12)/recover/$(TOP).v \
		--out $(R12_HANDOFF)/$(TOP).scan_chains.txt
	status=0; \
	for view in $(TOP).func.sdc $(TOP).shift.sdc; do \
		found=$$(python3 scripts/sdc_compare.py $(ECO_HANDOFF)/$$view $(R12_HANDOFF)/$$view) || status=1; \
		echo "$$view against 1.1's: $$(echo "$$found" | tail -1)"; \
	done > $(R12_HANDOFF)/drop_in.txt; \
	found=$$(python3 scripts/lef_geometry_compare.py $(ECO_HANDOFF)/$(TOP).lef $(R12_HANDOFF)/$(TOP).lef) || status=1; \
	echo "$(TOP).lef against 1.1's: $$found" >> $(R12_HANDOFF)/drop_in.txt; \
	found=$$($(PYTHON_EXE) scripts/lef_gds_check.py $(R12_HANDOFF)/$(TOP).lef $(R12_HANDOFF)/$(TOP).gds) || status=1; \
	echo "$(TOP).lef against the 1.2 GDS: $$found" >> $(R12_HANDOFF)/drop_in.txt; \
	for file in $(SDC); do \
		if git diff --quiet $(RELEASE_1_1) -- $$file; then echo "$$file: equal to release 1.1's"; \
		else echo "$$file: differs from release 1.1's"; status=1; fi; \
	done >> $(R12_HANDOFF)/drop_in.txt; \
	cat $(R12_HANDOFF)/drop_in.txt; exit $$status
	ls -l $(R12_HANDOFF)

# Sign-off of release 1.2 from a clean checkout: the 1.0 layout and 1.1's ECO with their digests, 1.2's layout and
# hand-off, the whole sign-off run in both modes at every corner, the project's checks on the recovered layout and
# their comparison with 1.1's tables. SIGNOFF_FLAGS=--record renews runs/signoff.csv.
.PHONY: signoff-1.1 checks-final-1.2 compare-1.2 power-1.2 signoff-compare-1.2

R12_CHECK_VARS := CHECK_DB=$(R12_DB) CHECK_SPEF=$(F12)/recover/$(TOP).CORNER.spef SCAN_NETLIST=$(F12)/recover/$(TOP).v \
	SCAN_CHAINS=$(F12)/stitch/chains.json SCAN_TESTBENCH=$(R12)/tb/scan_shift_tb.sv XCHECK_NETLIST=$(F12)/recover/$(TOP).v \
	XCHECK_RTL="$(R12_RTL_FILES)" SIGNOFF_DIR=build/signoff/$(TOP)_1_2 GATE_CHECK_NETLIST=$(F12)/recover/$(TOP).v

signoff: layout handoff eco-sources eco-synth eco-layout eco-handoff layout-1.2 handoff-1.2
	signoff run signoff/$(TOP)_1_2.toml -j 8 $(SIGNOFF_FLAGS) --out build/signoff/$(TOP)_1_2
	$(MAKE) checks-final-1.2

# The scan shift testbench starts from a reset with scan_en low, so that every channel is disabled and every
# gate's functional enable is low when shifting begins: only the test enable then brings the scan clock through.
$(R12)/tb/scan_shift_tb.sv: $(call content,tb/scan_shift_tb.sv eco/scan_shift_reset.patch)
	rm -rf $(R12)/tb
	mkdir -p $(R12)/tb
	cp tb/scan_shift_tb.sv $(R12)/tb/
	patch -s -d $(R12) -p1 < eco/scan_shift_reset.patch

checks-final-1.2: $(R12)/tb/scan_shift_tb.sv
	$(MAKE) -k scan-shift xcheck clock-report capture-window shift-skew worst-paths sram-paths decoder-paths \
		gate-check-1.2 $(R12_CHECK_VARS)
	$(MAKE) power-1.2
	$(MAKE) compare-1.2

# Power of 1.2 by class and unit from its sign-off run, beside 1.1's
power-1.2: $(call content,scripts/power_analysis.py)
	test -f build/signoff/$(TOP)_1_2/report.json || { echo "no sign-off run of release 1.2"; exit 1; }
	python3 scripts/power_analysis.py table --split-only --run-name release-1.2 --label "release 1.2" \
		--signoff build/signoff/$(TOP)_1_2 --netlist $(F12)/recover/$(TOP).v --limits signoff/$(TOP).limits.toml \
		--liberty $(TT_LIB) $(foreach lib,$(MACRO_TT_LIBS),--macro-liberty $(lib)) --out $(R12_RUNS)/power
	python3 scripts/power_analysis.py compare --split runs/power_1_1 --name 1.1 --split $(R12_RUNS)/power --name 1.2 \
		--out $(R12_RUNS) --table power_compare.txt

# Each table of the project's checks beside 1.1's
R12_TABLES := clock_report.txt capture_window.txt shift_skew.txt worst_paths.txt sram_paths.txt decoder_paths.txt \
	model_check.txt

compare-1.2:
	mkdir -p $(R12_RUNS)
	for table in $(R12_TABLES); do \
		echo "== $$table"; lines=$$(diff $(ECO_RUNS)/$$table $(R12_RUNS)/$$table | grep '^[<>]' | grep -v 'generated by' || true); \
		echo "$${lines:-(equal)}"; \
	done > $(R12_RUNS)/compare_1_1.txt
	sed -i '1i # generated by make compare-1.2: lines of each 1.1 table (<) that differ in release 1.2 (>)' \
		$(R12_RUNS)/compare_1_1.txt
	cat $(R12_RUNS)/compare_1_1.txt

# The sign-off figures of 1.2 beside 1.1's, once both have run in this build
signoff-compare-1.2:
	mkdir -p $(R12_RUNS)
	python3 scripts/signoff_compare.py build/signoff/$(TOP)_1_1/report.json build/signoff/$(TOP)_1_2/report.json \
		--table $(R12_RUNS)/signoff_compare.txt
