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

.PHONY: all
.DEFAULT_GOAL := all

# Release 1.5's layout and hand-off views; make signoff adds the sign-off run and the project's checks
all: layout-1.5 handoff-1.5

# SRAM views
$(VIEWS)/.done: $(call content,flow/macro_views.py)
	python3 flow/macro_views.py --kit $(KIT_REF)/sky130_sram_macros --out $(VIEWS) $(MACROS)
	touch $@

BACKEND_COMMON := $(FLOW_COMMON) flow/corners.tcl flow/timing_report.tcl flow/clock_report.tcl
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

# Project checks

CHECKS := build/checks
CELL_MODELS := $(KIT_REF)/sky130_fd_sc_hd/verilog
SRAM_MODELS := $(foreach macro,$(MACROS),tb/models/$(macro).v)
NETLIST_MODELS := $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v $(SRAM_MODELS)
CHECK_CORNERS := ss_100C_1v60 ff_n40C_1v95

.PHONY: scan-shift clock-report capture-window shift-skew xcheck

# Scan shift through every chain of a stitched netlist. Each case gives the delays of clk_core, clk_ctl and
# rx_clk at their pins in ns: in step, the SoC's skew, and a sweep for the largest skew that still shifts.
SCAN_NETLIST ?= $(FP)/stitch/$(TOP).v
SCAN_CHAINS ?= $(FP)/stitch/chains.json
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
XCHECK_NETLIST ?= $(FP)/synth/$(TOP).v
XCHECK_RTL ?= $(R14_RTL_FILES)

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
CHECK_DB ?= $(R14_DB)
CHECK_SPEF ?=
CHECK_RUNS = $(if $(filter $(R14_DB),$(CHECK_DB)),$(R14_RUNS),$(CHECKS))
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
# MODEL_FINAL and MODEL_HANDOFF name another layout and its views (release 1.3's, say).
MODEL_FINAL ?= $(E14)/final
MODEL_HANDOFF ?= $(R14_HANDOFF)
MODEL_RUNS = $(if $(filter $(E14)/final,$(MODEL_FINAL)),$(R14_RUNS),$(MODEL_CHECK))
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
SIGNOFF_DIR ?= build/signoff/$(TOP)_1_4
TIMING_PATHS := $(CHECKS)/timing_paths
TIMING_RUNS = $(if $(filter $(R14_DB),$(CHECK_DB)),$(R14_RUNS),$(TIMING_PATHS))
TIMING_SPEF = $(or $(CHECK_SPEF),$(if $(filter $(R14_DB),$(CHECK_DB)),$(dir $(CHECK_DB))$(TOP).CORNER.spef))
SRAM_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
SRAM_MODES := func shift

.PHONY: worst-paths sram-paths decoder-paths decoder-paths-bad

worst-paths: $(call content,scripts/worst_paths.py)
	mkdir -p $(TIMING_PATHS) $(R14_RUNS)
	python3 scripts/worst_paths.py $(SIGNOFF_DIR) \
		--table $(if $(filter build/signoff/$(TOP)_1_4,$(SIGNOFF_DIR)),$(R14_RUNS),$(TIMING_PATHS))/worst_paths.txt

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

# The same rows with one net's route cut to 1 um across a gap of 20 um or more: the wire check must fail
decoder-paths-bad:
	mkdir -p $(TIMING_PATHS)/bad
	net=$$(awk -F'\t' '$$1 == "net" && $$8 >= 20 { print $$6; exit }' $(TIMING_PATHS)/decoder_ss_100C_1v60.tsv); \
	for corner in ss_100C_1v60 ff_n40C_1v95; do \
		awk -F'\t' -v OFS='\t' -v net=$$net '$$1 == "net" && $$6 == net { $$9 = "1.00" } { print }' \
			$(TIMING_PATHS)/decoder_$$corner.tsv > $(TIMING_PATHS)/bad/decoder_$$corner.tsv; \
	done
	if python3 scripts/decoder_paths.py --setup $(TIMING_PATHS)/bad/decoder_ss_100C_1v60.tsv \
		--hold $(TIMING_PATHS)/bad/decoder_ff_n40C_1v95.tsv --table $(TIMING_PATHS)/bad/decoder_paths.txt; then \
		echo "decoder-paths-bad: a net shorter than its gap passed"; exit 1; fi
	grep 'shorter than the gap' $(TIMING_PATHS)/bad/decoder_paths.txt

# Stimulus and expected results of the bench, and the model's self-test
cases:
	python3 model/gen_cases.py

model-test:
	python3 model/test_model.py

# The bench through the sign-off command on release 1.5's RTL: design rules, every run, coverage and mutants
bench: sources-1.5
	signoff run signoff/$(TOP)_1_5.toml --only lock,design,bench -j 8 --out build/signoff/bench

bench-quality: sources-1.5
	signoff run signoff/$(TOP)_1_5.toml --only coverage,mutants -j 8 --out build/signoff/quality

# Continuous integration: the test command of the README. The bench's checks, then the unit benches with their
# bad copies and the SRAM assertions' faults, beside the flow through stitching with its checks, at 7 and 8
# threads.
ci: model-test
	$(MAKE) -j 2 ci-bench ci-flow

ci-bench: sources-1.5
	signoff run signoff/$(TOP)_1_5.toml --only lock,design,bench,coverage,mutants -j 7 --out build/signoff/ci
	$(MAKE) units-1.5 unit-faults-1.5 assertion-faults-1.5 THREADS=4

# Sign-off of the current release, 1.5. SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=

signoff: signoff-1.5

.PHONY: cases model-test bench bench-quality ci ci-bench signoff

# Rules of release 1.4, of the flow through placement that CI runs, and of the earlier releases' rebuilds, one file
# each
include mk/release_1_3.mk mk/release_1_4.mk $(filter-out mk/release_1_3.mk mk/release_1_4.mk,$(sort $(wildcard mk/*.mk)))
