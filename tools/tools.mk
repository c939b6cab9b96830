# Tools of the flow, included by the top-level Makefile
#
# Synthesis is gatesyn, place and route laypnr, equivalence eqcheck, simulation poppy. OpenROAD draws
# the layout pictures, which laypnr does not.

THREADS ?= 8

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
EQ_TOOL := eqcheck
SIM_TOOL := poppy
VIEW_TOOL := openroad

# $(call pnr,SCRIPT,LOG)
pnr = $(PNR_TOOL) -threads $(THREADS) -no_splash -exit -log $(2) $(1) > /dev/null

# $(call view,SCRIPT,LOG)
view = QT_QPA_PLATFORM=offscreen $(VIEW_TOOL) -no_splash -exit -log $(2) $(1) > /dev/null

# The viewer leaves out cells under a few pixels, so pictures are drawn large and shrunk afterwards.
# $(call shrink,FROM,TO)
shrink = magick $(1) -resize 900x -colors 32 $(2)

# Equivalence of a placed netlist with the RTL. The checker refuses inputs in its working folder and
# paths through links, so it runs in the real build/flow folder with its inputs one level down.
# $(call reference,OUT,FILES,ACS_COUNT,LOG)
reference = $(SYNTH_TOOL) ref --top crx_top --threads $(THREADS) -G ACS_COUNT=$(3) \
	--lib $(SLOW_LIB) $(foreach lib,$(MACRO_LIBS),--lib $(lib)) \
	--remove-port scan_out --findings $(1).findings -o $(1) $(2) > $(4) 2>&1

# $(call equivalence,FOLDER,JOB,LOG)
equivalence = cd $$(realpath $(1)) && $(EQ_TOOL) --config $(2) > $(abspath $(3)) 2>&1

# Every tool of the flow is on the machine
.PHONY: tools-present
tools-present:
	@for tool in $(SYNTH_TOOL) $(PNR_TOOL) $(EQ_TOOL) $(SIM_TOOL) $(VIEW_TOOL); do \
		command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# Project checks: simulation
#
# Poppy compiles and runs in one call, in four states, and exits 1 on $error or $fatal. Netlists run on the
# kit's functional cell models with specify blocks off. Only the kit's flops and latches take a delay, from
# UNIT_DELAY, and every other cell has none: 0.1 ns there keeps each data change behind the clock edge that
# launched it, however many buffers and gates the clock passes.

SIM_OPTIONS = --threads $(THREADS) --timescale 1ns/1ps
NETLIST_SIM_OPTIONS = $(SIM_OPTIONS) -nospecify -DFUNCTIONAL '-DUNIT_DELAY=\#0.1'

# $(call simulate,FILELIST,TOP,LOG)
simulate = $(SIM_TOOL) sim $(SIM_OPTIONS) -f $(1) --top $(2) > $(3) 2>&1

# $(call simulate_netlist,FILELIST,TOP,LOG)
simulate_netlist = $(SIM_TOOL) sim $(NETLIST_SIM_OPTIONS) -f $(1) --top $(2) > $(3) 2>&1

# Release 1.3 runs the layout scripts in a folder of its own, whose build/flow holds 1.3's stages.
# $(call pnr_in,FOLDER,SCRIPT,LOG)
pnr_in = env -C $(1) $(PNR_TOOL) -threads $(THREADS) -no_splash -exit -log $(abspath $(3)) $(2) > /dev/null

# A bench on a gate-level netlist as a two-state program, for long counting runs such as the power analysis's
# workload. Built in about a second; the workload then runs on one thread.
# $(call build_netlist_bench,FILELIST,TOP,FOLDER,LOG)
build_netlist_bench = $(SIM_TOOL) verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	-Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -DFUNCTIONAL '-DUNIT_DELAY=\#0.1' --x-initial unique \
	--x-assign unique --top-module $(2) --Mdir $(3) -o bench -j $(THREADS) --build-jobs $(THREADS) \
	--output-groups $(THREADS) -f $(1) > $(4) 2>&1

# $(call run_netlist_bench,FOLDER,PLUSARGS,LOG)
run_netlist_bench = $(1)/bench +verilator+seed+1 $(2) > $(3) 2>&1

# $(call view_in,FOLDER,SCRIPT,LOG)
view_in = env -C $(1) QT_QPA_PLATFORM=offscreen $(VIEW_TOOL) -no_splash -exit -log $(abspath $(3)) $(2) > /dev/null

# Release 1.3's synthesis: 1.2's, with the banks that its power analysis leaves ungated
# $(call synthesize_1_3,OUT,FILES,ACS_COUNT,LOG)
synthesize_1_3 = SYNTH_OUT=$(1) SYNTH_FILES="$(2)" ACS_COUNT=$(3) SYNTH_THREADS=$(THREADS) \
	$(SYNTH_TOOL) tools/synth_1_3.tcl > $(4) 2>&1

# A reference of an RTL release for a check against another release's, with its design as JSON for the list of
# compare points. Both releases have scan_out, so no port is removed.
# $(call reference_rtl,OUT,FILES,ACS_COUNT,LOG)
reference_rtl = $(SYNTH_TOOL) ref --top crx_top --threads $(THREADS) -G ACS_COUNT=$(3) \
	--lib $(SLOW_LIB) $(foreach lib,$(MACRO_LIBS),--lib $(lib)) \
	--findings $(1).findings --json $(1).json -o $(1) $(2) > $(4) 2>&1

# Release 1.4's synthesis: 1.3's, with the REVISION bits as black boxes
# $(call synthesize_1_4,OUT,FILES,ACS_COUNT,LOG)
synthesize_1_4 = SYNTH_OUT=$(1) SYNTH_FILES="$(2)" ACS_COUNT=$(3) SYNTH_THREADS=$(THREADS) \
	$(SYNTH_TOOL) tools/synth_1_4.tcl > $(4) 2>&1

# The same, with output ports taken off, for a check that leaves those outputs out
# $(call reference_rtl_cut,OUT,FILES,ACS_COUNT,LOG,PORTS)
reference_rtl_cut = $(SYNTH_TOOL) ref --top crx_top --threads $(THREADS) -G ACS_COUNT=$(3) \
	--lib $(SLOW_LIB) $(foreach lib,$(MACRO_LIBS),--lib $(lib)) $(foreach port,$(5),--remove-port $(port)) \
	--findings $(1).findings --json $(1).json -o $(1) $(2) > $(4) 2>&1

# Release 1.5's synthesis: 1.4's, on the 1.5 RTL
# $(call synthesize_1_5,OUT,FILES,ACS_COUNT,LOG)
synthesize_1_5 = SYNTH_OUT=$(1) SYNTH_FILES="$(2)" ACS_COUNT=$(3) SYNTH_THREADS=$(THREADS) \
	$(SYNTH_TOOL) tools/synth_1_5.tcl > $(4) 2>&1
