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
