# Unit testbenches of tests/units on release 1.5's RTL, on release 1.4's, and on releases 1.3 and 1.1 as baselines

.PHONY: units-1.5 units-1.4 units-1.3 units-1.1 unit-vectors unit-faults-1.5

UNIT_BUILD := build/units
UNIT_SOURCES := $(sort $(wildcard tests/units/crx_*_tb.sv))
UNIT_BENCHES := $(basename $(notdir $(UNIT_SOURCES)))
UNIT_MODELS := $(sort $(wildcard tb/models/*.v))
UNIT_GENERATORS := $(wildcard tests/units/gen_*.py) model/crx_model.py model/pfb_coeffs.py model/gen_cases.py

# The equalizer bench runs a second time on the FFT engine's output instead of its own stand-in
UNIT_RUNS := $(UNIT_BENCHES) crx_equalizer_tb_real_fft
UNIT_TOP_crx_equalizer_tb_real_fft := crx_equalizer_tb

unit_top = $(or $(UNIT_TOP_$(1)),$(1))

# Each bench takes four threads, and the benches run one at a time unless make is given -j2, to leave the other
# cores to layout runs.
UNIT_THREADS := 4

# Wall-clock limit of one bench in seconds
UNIT_TIME_LIMIT ?= 300

# Every run has a folder of its own that holds its vectors and is its working folder. Benches that read their
# vectors by relative path find them there, and the others are given the folder with +vectors.
unit_folder = $(abspath $(UNIT_BUILD)/$(1))

UNIT_GENERATE_crx_chan_fft_tb = python3 tests/units/gen_crx_pfb.py $(call unit_folder,crx_chan_fft_tb)
UNIT_GENERATE_crx_ddc_tb = python3 tests/units/gen_crx_ddc.py $(call unit_folder,crx_ddc_tb)
UNIT_GENERATE_crx_demapper_tb = python3 tests/units/gen_crx_demapper.py $(call unit_folder,crx_demapper_tb)
UNIT_GENERATE_crx_equalizer_tb = python3 tests/units/gen_crx_equalizer.py \
	$(call unit_folder,crx_equalizer_tb)/vectors.txt
UNIT_GENERATE_crx_equalizer_tb_real_fft = python3 tests/units/gen_crx_equalizer.py \
	$(call unit_folder,crx_equalizer_tb_real_fft)/vectors.txt
UNIT_GENERATE_crx_frame_out_tb = python3 tests/units/gen_crx_frame_out.py $(call unit_folder,crx_frame_out_tb)
UNIT_GENERATE_crx_pfb_tb = python3 tests/units/gen_crx_pfb.py $(call unit_folder,crx_pfb_tb)
UNIT_GENERATE_crx_stf_detect_tb = python3 tests/units/gen_crx_stf_detect.py $(call unit_folder,crx_stf_detect_tb)
UNIT_GENERATE_crx_symbol_buffer_tb = python3 tests/units/gen_crx_symbol_buffer.py \
	$(call unit_folder,crx_symbol_buffer_tb)
UNIT_GENERATE_crx_viterbi_tb = python3 tests/units/gen_crx_viterbi.py $(call unit_folder,crx_viterbi_tb)

UNIT_ARGS_crx_ddc_tb = +vectors=$(call unit_folder,crx_ddc_tb)
UNIT_ARGS_crx_equalizer_tb = +vectors=$(call unit_folder,crx_equalizer_tb)/vectors.txt
UNIT_ARGS_crx_equalizer_tb_real_fft = +vectors=$(call unit_folder,crx_equalizer_tb_real_fft)/vectors.txt -G REAL_FFT=1
UNIT_ARGS_crx_frame_out_tb = +vectors=$(call unit_folder,crx_frame_out_tb)
UNIT_ARGS_crx_stf_detect_tb = +vectors=$(call unit_folder,crx_stf_detect_tb)
UNIT_ARGS_crx_symbol_buffer_tb = +vectors=$(call unit_folder,crx_symbol_buffer_tb)

# Arguments of a run on one release: REVISION is unmapped before 1.4
UNIT_ARGS_crx_csr_tb_1_3 = +no_revision
UNIT_ARGS_crx_csr_tb_1_1 = +no_revision

unit-vectors: $(UNIT_RUNS:%=$(UNIT_BUILD)/%/vectors.done)

# Any change to a generator or to the model makes every run's vectors again, in a few seconds
$(UNIT_BUILD)/%/vectors.done: $(call content,$(UNIT_GENERATORS))
	rm -rf $(@D)
	mkdir -p $(@D)
	$(if $(UNIT_GENERATE_$*),$(UNIT_GENERATE_$*) > $(@D)/vectors.log)
	touch $@

# Release 1.1's RTL: every file of its commit, and both detector patches
UNIT_RTL_1_1 := $(UNIT_BUILD)/rtl_1_1
UNIT_PATCHES_1_1 := eco/detector_assertion.patch eco/detector_gain.patch
UNIT_FILES_1_1 := $(addprefix $(UNIT_RTL_1_1)/,$(notdir $(shell python3 -c 'import json; \
	print(" ".join(json.load(open("design_1_1.json"))["files"]))')))

$(UNIT_RTL_1_1)/.done: $(call content,$(UNIT_PATCHES_1_1))
	rm -rf $(UNIT_RTL_1_1)
	mkdir -p $(UNIT_RTL_1_1)
	for file in $$(git ls-tree --name-only $(RELEASE_1_1_COMMIT) rtl/); do \
		git show $(RELEASE_1_1_COMMIT):$$file > $(UNIT_RTL_1_1)/$$(basename $$file); \
	done
	for patch in $(UNIT_PATCHES_1_1); do patch -s -p2 --no-backup-if-mismatch -d $(UNIT_RTL_1_1) < $$patch; done
	touch $@

# $(call unit_run,RUN,RELEASE,FILES) writes the line: run, result, seconds. A run passes on exit 0 with UNIT PASS,
# and the simulator exits non-zero on an error, a fatal or a failed assertion. A file that a bench can't read only
# warns, and the filter bank's bench then compares with unknowns and passes, so a run whose vectors are missing is
# not started.
define unit_run
	printf '%s\n' $(abspath $(3) $(UNIT_MODELS) tests/units/$(call unit_top,$(1)).sv) $(UNIT_ARGS_$(1)) \
		$(UNIT_ARGS_$(1)_$(2)) > $(@D)/files_$(2).f
	cd $(@D); start=$$(date +%s%N); missing=; \
	for name in $$(grep -o '[A-Za-z0-9_]*\.\(hex\|txt\)' $(abspath tests/units/$(call unit_top,$(1)).sv) | sort -u); do \
		test -s $$name || missing="$$missing $$name"; \
	done; \
	if [ -n "$$missing" ]; then \
		echo "vectors missing:$$missing" > sim_$(2).log; status=1; \
	else \
		timeout -k 10 $(UNIT_TIME_LIMIT) $(call simulate,files_$(2).f,$(call unit_top,$(1)),sim_$(2).log) \
			&& status=0 || status=$$?; \
	fi; \
	seconds=$$(awk -v start=$$start -v end=$$(date +%s%N) 'BEGIN { printf "%.1f", (end - start) / 1e9 }'); \
	if [ -n "$$missing" ]; then result=NO-VECTORS; \
	elif [ $$status -eq 124 ] || [ $$status -eq 137 ]; then result=TIMEOUT; \
	elif ! grep -q '^UNIT \(PASS\|FAIL\)' sim_$(2).log; then result=NO-VERDICT; \
	elif [ $$status -ne 0 ] || ! grep -qx 'UNIT PASS' sim_$(2).log || grep -q '^UNIT FAIL' sim_$(2).log; then \
		result=FAIL; \
	else result=PASS; fi; \
	echo "$(1) $$result $$seconds" > $(notdir $@)
endef

# A result other than a pass is removed once the table is printed, so that the next call runs that bench again
define unit_table
	@test -n "$(UNIT_BENCHES)" || { echo "no unit benches in tests/units"; exit 1; }
	@{ echo "bench result seconds"; cat $(1); } | column -t | tee $(UNIT_BUILD)/table_$(2).txt
	@status=0; \
	for file in $(1); do grep -q ' PASS ' $$file || { rm -f $$file; status=1; }; done; \
	exit $$status
endef

UNIT_RESULTS_1_5 := $(UNIT_RUNS:%=$(UNIT_BUILD)/%/result_1_5.txt)
UNIT_RESULTS_1_4 := $(UNIT_RUNS:%=$(UNIT_BUILD)/%/result_1_4.txt)
UNIT_RESULTS_1_3 := $(UNIT_RUNS:%=$(UNIT_BUILD)/%/result_1_3.txt)
UNIT_RESULTS_1_1 := $(UNIT_RUNS:%=$(UNIT_BUILD)/%/result_1_1.txt)

$(UNIT_RESULTS_1_5) $(UNIT_RESULTS_1_4) $(UNIT_RESULTS_1_3) $(UNIT_RESULTS_1_1): override THREADS := $(UNIT_THREADS)

# Release 1.5
$(UNIT_RESULTS_1_5): $(UNIT_BUILD)/%/result_1_5.txt: $(UNIT_BUILD)/%/vectors.done $(R15)/rtl/crx_stf_detect.sv \
		$(call content,$(UNIT_SOURCES) $(filter-out build/%,$(R15_RTL_FILES)) $(UNIT_MODELS))
	$(call unit_run,$*,1_5,$(R15_RTL_FILES))

units-1.5: $(UNIT_RESULTS_1_5)
	$(call unit_table,$(UNIT_RESULTS_1_5),1_5)

# Release 1.4 as rtl/ holds it, with the 1.4 simulation copies; its own RTL is that of its release commit
$(UNIT_RESULTS_1_4): $(UNIT_BUILD)/%/result_1_4.txt: $(UNIT_BUILD)/%/vectors.done $(R14)/rtl/crx_stf_detect.sv \
		$(call content,$(UNIT_SOURCES) $(filter-out build/%,$(R14_RTL_FILES)) $(UNIT_MODELS))
	$(call unit_run,$*,1_4,$(R14_RTL_FILES))

units-1.4: $(UNIT_RESULTS_1_4)
	$(call unit_table,$(UNIT_RESULTS_1_4),1_4)

# Release 1.3, from its release commit
$(UNIT_RESULTS_1_3): $(UNIT_BUILD)/%/result_1_3.txt: $(UNIT_BUILD)/%/vectors.done $(RTL_1_3)/.done \
		$(call content,$(UNIT_SOURCES) $(UNIT_MODELS))
	$(call unit_run,$*,1_3,$(RTL_1_3_FILES))

units-1.3: $(UNIT_RESULTS_1_3)
	$(call unit_table,$(UNIT_RESULTS_1_3),1_3)

# Release 1.1
$(UNIT_RESULTS_1_1): $(UNIT_BUILD)/%/result_1_1.txt: $(UNIT_BUILD)/%/vectors.done $(UNIT_RTL_1_1)/.done \
		$(call content,$(UNIT_SOURCES) $(UNIT_MODELS))
	$(call unit_run,$*,1_1,$(UNIT_FILES_1_1))

units-1.1: $(UNIT_RESULTS_1_1)
	$(call unit_table,$(UNIT_RESULTS_1_1),1_1)

# Unit benches on bad copies of release 1.5's RTL: bench, patch of faults/bench_1_4, and the start of the bench's
# message that must appear. The bench must pass on the unpatched RTL (units-1.5) and fail on each copy with that
# message. A patch that does not apply, a time-out or a run that passes fails the target.
UNIT_FAULTS := $(UNIT_BUILD)/faults_1_5
UNIT_FAULT_CASES := crx_demapper_tb:demapper_write_priority crx_csr_tb:revision_unmapped \
	crx_csr_tb:revision_writable crx_csr_tb:revision_cca_alias
UNIT_FAULT_MESSAGE_demapper_write_priority := write priority: read issued in a cycle with a tone write
UNIT_FAULT_MESSAGE_revision_unmapped := read 0fc: response 2, want 0
UNIT_FAULT_MESSAGE_revision_writable := read 0fc: got 5a5a5a5a, want 00000105
UNIT_FAULT_MESSAGE_revision_cca_alias := register 034 after writes to REVISION
UNIT_FAULT_BENCHES := $(sort $(foreach case,$(UNIT_FAULT_CASES),$(firstword $(subst :, ,$(case)))))

unit-faults-1.5: override THREADS := $(UNIT_THREADS)
unit-faults-1.5: $(UNIT_FAULT_BENCHES:%=$(UNIT_BUILD)/%/result_1_5.txt)
	for file in $^; do grep -q ' PASS ' $$file || { echo "not passed on the 1.5 RTL: $$(cat $$file)"; exit 1; }; done
	rm -rf $(UNIT_FAULTS)
	mkdir -p $(UNIT_FAULTS)
	printf 'bench\tfault\tseconds\tverdict\n' > $(UNIT_FAULTS)/verdicts.tsv
	$(foreach case,$(UNIT_FAULT_CASES),$(call unit_fault_run,$(firstword $(subst :, ,$(case))),$(lastword $(subst :, ,$(case))))$(newline))
	column -t -s $$'\t' $(UNIT_FAULTS)/verdicts.tsv
	! cut -f4 $(UNIT_FAULTS)/verdicts.tsv | grep -q '^FAIL'

define newline


endef

# $(call unit_fault_run,BENCH,FAULT) runs the bench in its vectors' folder on a patched copy
define unit_fault_run
	folder=$(abspath $(UNIT_FAULTS)/$(2)); mkdir -p $$folder/rtl; cp $(R15_RTL_FILES) $$folder/rtl/; \
	printf '%s\n' $(addprefix $$folder/rtl/,$(notdir $(R15_RTL_FILES))) $(abspath $(UNIT_MODELS) \
		tests/units/$(1).sv) $(UNIT_ARGS_$(1)) $(UNIT_ARGS_$(1)_1_5) > $$folder/files.f; \
	start=$$(date +%s%N); \
	if ! patch -s --fuzz=0 -d $$folder -p1 < faults/bench_1_4/$(2).patch; then \
		verdict="FAIL: the patch does not apply"; \
	else \
		(cd $(UNIT_BUILD)/$(1) && timeout -k 10 $(UNIT_TIME_LIMIT) \
			$(call simulate,$$folder/files.f,$(1),$$folder/sim.log)) && status=0 || status=$$?; \
		if [ $$status -eq 124 ] || [ $$status -eq 137 ]; then verdict="FAIL: timed out"; \
		elif [ $$status -eq 0 ] && grep -qx 'UNIT PASS' $$folder/sim.log; then verdict="FAIL: the bench passed"; \
		elif line=$$(grep -m1 -F '$(UNIT_FAULT_MESSAGE_$(2))' $$folder/sim.log); then verdict="PASS: $$line"; \
		else verdict="FAIL: failed without the expected message (exit $$status), see $$folder/sim.log"; fi; \
	fi; \
	seconds=$$(awk -v start=$$start -v end=$$(date +%s%N) 'BEGIN { printf "%.1f", (end - start) / 1e9 }'); \
	printf '%s\t%s\t%s\t%s\n' $(1) $(2) $$seconds "$$verdict" | tee -a $(UNIT_FAULTS)/verdicts.tsv
endef
