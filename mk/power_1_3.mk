# Power analysis for release 1.3 on release 1.2: SRAM clock pins, gates that do not pay, free-running stages

P13 := build/power_1_3
P13_RUNS := runs/power_1_3_analysis
P13_COUNTS := $(P13)/counts

# Release 1.2 as rebuilt from its release commit with its sign-off run (make release-1.2
# RELEASE_TARGETS=signoff). The sign-off run must be of the layout whose netlist is read: the script checks the
# DEF and the synthesized netlist against the digests the run recorded, so a run of another layout stops it.
POWER13_RELEASE ?= build/releases/1.2
POWER13_SIGNOFF ?= $(POWER13_RELEASE)/build/signoff/$(TOP)_1_2
POWER13_LAYOUT ?= $(POWER13_RELEASE)/build/1_2/build/flow/recover
POWER13_SYNTH ?= $(POWER13_RELEASE)/build/1_2/build/flow/synth

P13_TT_LIB := $(or $(TT_LIB),$(KIT_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib)
P13_MACRO_LIBS := $(or $(MACRO_TT_LIBS),$(foreach macro,$(MACROS),$(KIT_REF)/sky130_sram_macros/lib/$(macro)_TT_1p8V_25C.lib))
P13_SRAM_MODELS := $(foreach macro,$(MACROS),tb/models/$(macro).v)
P13_MODELS := $(or $(NETLIST_MODELS),$(KIT_REF)/sky130_fd_sc_hd/verilog/primitives.v \
	$(KIT_REF)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v $(P13_SRAM_MODELS))
# The counting bench is built with four jobs, so that layout runs keep the rest of the machine
P13_THREADS := 4

P13_BENCH := $(R13_BENCH_FILES)
P13_SIGNOFF_FILES := report.json power/instances.tsv activity/activity.tcl
P13_GATING = python3 scripts/power_analysis.py gating --netlist $(POWER13_LAYOUT)/$(TOP).v \
	--def $(POWER13_LAYOUT)/$(TOP).def --synth-netlist $(POWER13_SYNTH)/$(TOP).v --registers $(POWER13_SYNTH)/registers.tsv \
	--liberty $(P13_TT_LIB) $(foreach lib,$(P13_MACRO_LIBS),--macro-liberty $(lib))

.PHONY: power-analysis-1.3 power-analysis-1.3-bad

# Counting module for the routed netlist. The bench is built again only when what it compiles changes.
$(P13_COUNTS)/files.f: $(POWER13_LAYOUT)/$(TOP).v $(R13)/tb/crx_tb.sv $(call content,scripts/power_analysis.py)
	mkdir -p $(P13_COUNTS)
	python3 scripts/power_analysis.py probe --netlist $(POWER13_LAYOUT)/$(TOP).v --srams --strobes \
		$(foreach model,$(P13_MODELS),--model $(model)) $(foreach file,$(P13_BENCH),--bench $(file)) --out $(P13_COUNTS)

$(P13_COUNTS)/gate_count.sv: $(P13_COUNTS)/files.f

$(P13_COUNTS)/obj/bench: override THREADS := $(P13_THREADS)
$(P13_COUNTS)/obj/bench: $(call content,$(P13_COUNTS)/files.f $(P13_COUNTS)/gate_count.sv $(POWER13_LAYOUT)/$(TOP).v \
		$(P13_BENCH) $(P13_SRAM_MODELS))
	rm -rf $(P13_COUNTS)/obj
	$(call build_netlist_bench,$(P13_COUNTS)/files.f,crx_tb,$(P13_COUNTS)/obj,$(P13_COUNTS)/build.log)

# The whole workload, one thread, about 8 minutes
$(P13_COUNTS)/gate_counts.txt: $(P13_COUNTS)/obj/bench
	rm -f $@ $@.new
	$(call run_netlist_bench,$(P13_COUNTS)/obj,+test=workload +period_ns=13.333 +gate_counts=$@.new,$(P13_COUNTS)/workload.log)
	grep -q 'BENCH PASS' $(P13_COUNTS)/workload.log
	mv $@.new $@

power-analysis-1.3: $(P13_COUNTS)/gate_counts.txt $(call content,$(addprefix $(POWER13_SIGNOFF)/,$(P13_SIGNOFF_FILES)) \
		$(POWER13_SYNTH)/registers.tsv)
	$(P13_GATING) --signoff $(POWER13_SIGNOFF) --counts $(P13_COUNTS) --out $(P13_RUNS) --ungated flow_1_3/ungated.tcl

# Bad inputs: each run must stop with status 1 and its own message, or this target fails.
# $(call p13_fails,MESSAGE,COMMAND,LOG)
p13_fails = if $(2) > $(3) 2>&1; then echo "passed on a bad input: $(3)"; exit 1; fi; \
	grep -q -F "$(1)" $(3) || { echo "failed without the message: $(1)"; cat $(3); exit 1; }; \
	echo "failed as it should: $$(tail -1 $(3))"

P13_BAD := $(P13)/bad

power-analysis-1.3-bad: $(P13_COUNTS)/gate_counts.txt
	rm -rf $(P13_BAD)
	mkdir -p $(P13_BAD)/missing $(P13_BAD)/garbled $(P13_BAD)/run
	for folder in missing garbled; do cp $(P13_COUNTS)/*.tsv $(P13_COUNTS)/workload.log $(P13_BAD)/$$folder/; done
	grep -v '^sram 3 ' $(P13_COUNTS)/gate_counts.txt > $(P13_BAD)/missing/gate_counts.txt
	sed 's/^sram 3 .*/sram 3 seventy/' $(P13_COUNTS)/gate_counts.txt > $(P13_BAD)/garbled/gate_counts.txt
	sed 's/\.clk\([01]\)(/.clock\1(/g' $(POWER13_LAYOUT)/$(TOP).v > $(P13_BAD)/unclocked.v
	sed "s/$$(sha256sum $(POWER13_LAYOUT)/$(TOP).def | cut -d' ' -f1)/$$(printf '%064d' 0)/" \
		$(POWER13_SIGNOFF)/report.json > $(P13_BAD)/run/report.json
	$(call p13_fails,no count for sram u_fft.u_work_ram.u_macro,$(P13_GATING) --signoff $(POWER13_SIGNOFF) \
		--counts $(P13_BAD)/missing --out $(P13_BAD)/tables --ungated $(P13_BAD)/ungated.tcl,$(P13_BAD)/missing.log)
	$(call p13_fails,cannot read 'sram 3 seventy',$(P13_GATING) --signoff $(POWER13_SIGNOFF) \
		--counts $(P13_BAD)/garbled --out $(P13_BAD)/tables --ungated $(P13_BAD)/ungated.tcl,$(P13_BAD)/garbled.log)
	$(call p13_fails,has no clk0 or csb0 connection,python3 scripts/power_analysis.py probe \
		--netlist $(P13_BAD)/unclocked.v --srams --out $(P13_BAD)/probe,$(P13_BAD)/unclocked.log)
	$(call p13_fails,is not the file the sign-off run,$(P13_GATING) --signoff $(P13_BAD)/run \
		--counts $(P13_COUNTS) --out $(P13_BAD)/tables --ungated $(P13_BAD)/ungated.tcl,$(P13_BAD)/run.log)
	test ! -e $(P13_BAD)/ungated.tcl
