# Bad RTL for the SRAM assertions of releases 1.3 and 1.4, and for the REVISION checks of the 1.4 bench. Every
# patch breaks a copy of a release's RTL, and the testbench on that copy must stop on the assertion or fail with
# the check named below. The unpatched copy must pass the same run.

FAULT_THREADS := 4
FAULT_BUILD_SECONDS := 900
FAULT_RUN_SECONDS := 120
FAULT_MODELS := $(sort $(wildcard tb/models/*.v))
FAULT_PERIOD := $(shell python3 -c 'import json; print(json.load(open("design_1_3.json"))["clocks"][0]["period_ns"])')

# Release 1.3's RTL from its release commit with M-1's assertion, since rtl/ now holds release 1.4's
RTL_1_3 := build/units/rtl_1_3
RTL_1_3_FILES := $(addprefix $(RTL_1_3)/,$(notdir $(R13_RTL_FILES)))

$(RTL_1_3)/.done: $(call content,eco/detector_assertion.patch)
	rm -rf $(RTL_1_3)
	mkdir -p $(RTL_1_3)
	for file in $$(git ls-tree --name-only $(RELEASE_1_3_COMMIT) rtl/); do \
		git show $(RELEASE_1_3_COMMIT):$$file > $(RTL_1_3)/$$(basename $$file); \
	done
	patch -s -p2 --no-backup-if-mismatch -d $(RTL_1_3) < eco/detector_assertion.patch
	touch $@

# Patch, the assertion that must fail and the bench run that reaches it
FAULT_CASES := \
	sram_256x32_clock_free:port0_clock:binpower \
	sram_256x32_port1_clock_free:port1_clock:workload \
	sram_512x32_clock_free:port0_clock:workload \
	sram_1024x8_clock_late:port0_clock:workload \
	pfb_tap_select:bank_samples_read:binpower \
	fft_tone_select_late:tone_data_read:workload \
	fft_last_read_dropped:operand_data_read:workload \
	eq_estimate_data_only:chest_data_read:workload \
	symbuf_bank0_select_late:capture0_read:workload \
	symbuf_bank1_select_late:capture1_read:workload \
	vit_context_word_dropped:surv_word0_read:workload \
	vit_metric_word_dropped:surv_word1_read:workload \
	demap_select_late:ram_data_read:workload

FAULT_NAMES := $(foreach case,$(FAULT_CASES),$(firstword $(subst :, ,$(case))))

# Patch of faults/bench_1_4, the register that the failing check names and the bench run that reaches it
REVISION_FAULT_CASES := \
	revision_unmapped:REVISION:registers \
	revision_writable:REVISION:registers \
	revision_cca_alias:REVISION:registers

# $(call fault_runs,FOLDER,RTL,BENCH,CASES,PATCHES,PATTERN) builds the bench on a patched copy of the RTL for each
# case NAME:LABEL:RUN, with the patch PATCHES/NAME.patch, and runs RUN. A case passes when the run does not pass
# and its log has a line that matches PATTERN, in which LABEL stands for the case's label. A first case named clean
# runs the unpatched copy, which must end in BENCH PASS. A patch that does not apply, a failed build, a time-out or
# a crash fails the case. Each bench is built at four jobs and run on one thread, one after another, to leave the
# other cores to layout runs.
define fault_runs
	rm -rf $(1)
	mkdir -p $(1)
	printf 'fault\tlabel\trun\tbuild_s\trun_s\tverdict\n' > $(1)/verdicts.tsv
	for case in $(4); do \
		IFS=: read -r name label test <<< "$$case"; \
		folder=$(1)/$$name; \
		mkdir -p $$folder/rtl; \
		cp $(2) $$folder/rtl/; \
		printf '%s\n' $(addprefix $$folder/rtl/,$(notdir $(2))) $(FAULT_MODELS) $(3) > $$folder/files.f; \
		build_start=$$SECONDS; run_seconds=-; \
		if [ $$name != clean ] && ! patch -s --fuzz=0 -d $$folder -p1 < $(5)/$$name.patch; then \
			verdict="FAIL: the patch does not apply"; \
		elif ! timeout $(FAULT_BUILD_SECONDS) \
				$(call build_netlist_bench,$$folder/files.f,crx_tb,$$folder/obj,$$folder/build.log); then \
			verdict="FAIL: no bench built, see $$folder/build.log"; \
		else \
			build_seconds=$$((SECONDS - build_start)); run_start=$$SECONDS; \
			timeout $(FAULT_RUN_SECONDS) \
				$(call run_netlist_bench,$$folder/obj,+test=$$test +period_ns=$(FAULT_PERIOD),$$folder/run.log) \
				&& code=0 || code=$$?; \
			run_seconds=$$((SECONDS - run_start)); \
			pattern='$(6)'; pattern=$${pattern//LABEL/$$label}; \
			if [ $$code -eq 124 ]; then \
				verdict="FAIL: timed out after $(FAULT_RUN_SECONDS) s"; \
			elif [ $$code -ge 128 ]; then \
				verdict="FAIL: crashed (exit $$code)"; \
			elif [ $$name = clean ]; then \
				if [ $$code -eq 0 ] && grep -q '^BENCH PASS' $$folder/run.log && ! grep -q 'BENCH FAIL' $$folder/run.log; \
				then verdict="PASS: BENCH PASS"; else verdict="FAIL: the unpatched RTL does not pass (exit $$code)"; fi; \
			elif grep -q '^BENCH PASS' $$folder/run.log; then \
				verdict="FAIL: the bench passed"; \
			elif line=$$(grep -m1 -E "$$pattern" $$folder/run.log); then \
				verdict="PASS: $$line"; \
			else \
				verdict="FAIL: stopped without $$label (exit $$code), see $$folder/run.log"; \
			fi; \
		fi; \
		printf '%s\t%s\t%s\t%s\t%s\t%s\n' $$name $$label $$test "$${build_seconds:--}" $$run_seconds "$$verdict" \
			| tee -a $(1)/verdicts.tsv; \
		unset build_seconds; \
	done
	column -t -s $$'\t' $(1)/verdicts.tsv
	! cut -f6 $(1)/verdicts.tsv | grep -q '^FAIL'
endef

.PHONY: assertion-faults-1.3 assertion-faults-1.4 revision-faults-1.4 assertion-faults-1.5 revision-faults-1.5

# The two-state build stops on the first failed assertion, so the assertion faults match the assertion's scope
# in that first message. A patch in faults/ that FAULT_CASES does not name fails the target.
faults-listed:
	test "$(sort $(basename $(notdir $(wildcard faults/*.patch))))" = "$(sort $(FAULT_NAMES))" \
		|| { echo "faults/ holds other patches than FAULT_CASES names"; exit 1; }

.PHONY: faults-listed

assertion-faults-1.3: override THREADS := $(FAULT_THREADS)
assertion-faults-1.3: faults-listed sources-1.3 $(RTL_1_3)/.done
	$(call fault_runs,$(R13)/faults,$(RTL_1_3_FILES),$(R13_BENCH_FILES),clean:none:workload $(FAULT_CASES),faults,[.]LABEL\b)

# The same patches on release 1.4's RTL, whose files other than crx_csr.sv are 1.3's
FAULTS_14 := build/faults_1_4
FAULT_BENCH_1_4 = $(shell python3 -c 'import json; print(" ".join(json.load(open("design_1_4.json"))["bench"]["files"]))')

assertion-faults-1.4: override THREADS := $(FAULT_THREADS)
assertion-faults-1.4: faults-listed sources-1.4
	$(call fault_runs,$(FAULTS_14)/assertions,$(R14_RTL_FILES),$(FAULT_BENCH_1_4),clean:none:workload $(FAULT_CASES),faults,[.]LABEL\b)

# REVISION decoded as unmapped, held in a writable register, or with its writes landing in slot 1's CCA threshold:
# the registers run must fail on a check of a register read after the fault.
revision-faults-1.4: override THREADS := $(FAULT_THREADS)
revision-faults-1.4: sources-1.4
	$(call fault_runs,$(FAULTS_14)/revision,$(R14_RTL_FILES),$(FAULT_BENCH_1_4),clean:none:registers $(REVISION_FAULT_CASES),faults/bench_1_4,^BENCH FAIL.*LABEL)

# Mutants of 1.4 beside 1.3's, whose per-mutant verdicts are the 1.3 column of 1.3's committed comparison with 1.1.
# A survivor that 1.3 did not have fails it, and so do a copy of that table in which one of 1.3's survivors is
# marked caught and a copy with a line that can't be read.
MUTANTS_1_4 ?= build/signoff/quality_1_4/mutants/mutants.csv
MUTANTS_1_3_TABLE := runs/release_1_3/mutants_1_1.txt
MUTANTS_BAD_1_4 := $(FAULTS_14)/mutants_bad

.PHONY: mutants-1.4 mutants-1.4-bad

mutants-1.4: $(call content,scripts/mutant_compare.py)
	mkdir -p runs/release_1_4
	python3 scripts/mutant_compare.py --old-table $(MUTANTS_1_3_TABLE) --new $(MUTANTS_1_4) --old-name 1.3 \
		--new-name 1.4 --table runs/release_1_4/mutants_1_3.txt

mutants-1.4-bad: $(call content,scripts/mutant_compare.py)
	rm -rf $(MUTANTS_BAD_1_4)
	mkdir -p $(MUTANTS_BAD_1_4)
	awk '/ survived +survived  crx_sync2/ { sub(/survived   survived/, "survived     caught") } { print }' \
		$(MUTANTS_1_3_TABLE) > $(MUTANTS_BAD_1_4)/caught.txt
	! cmp -s $(MUTANTS_1_3_TABLE) $(MUTANTS_BAD_1_4)/caught.txt
	if python3 scripts/mutant_compare.py --old-table $(MUTANTS_BAD_1_4)/caught.txt --new $(MUTANTS_1_4) --old-name 1.3 \
		--new-name 1.4 --table $(MUTANTS_BAD_1_4)/caught_table.txt > $(MUTANTS_BAD_1_4)/caught.log; then \
		echo "the comparison passed with a survivor that 1.3 caught"; exit 1; fi
	grep 'new survivor: crx_sync2.sv' $(MUTANTS_BAD_1_4)/caught_table.txt
	awk '/^control / && !done { sub(/ \/ /, " of "); done = 1 } { print }' $(MUTANTS_1_3_TABLE) \
		> $(MUTANTS_BAD_1_4)/garbled.txt
	if python3 scripts/mutant_compare.py --old-table $(MUTANTS_BAD_1_4)/garbled.txt --new $(MUTANTS_1_4) --old-name 1.3 \
		--new-name 1.4 --table $(MUTANTS_BAD_1_4)/garbled_table.txt 2> $(MUTANTS_BAD_1_4)/garbled.log; then \
		echo "the comparison read a garbled table"; exit 1; fi
	cat $(MUTANTS_BAD_1_4)/garbled.log

# The same patches on release 1.5's RTL and bench
FAULTS_15 := build/faults_1_5
FAULT_BENCH_1_5 = $(shell python3 -c 'import json; print(" ".join(json.load(open("design_1_5.json"))["bench"]["files"]))')

assertion-faults-1.5: override THREADS := $(FAULT_THREADS)
assertion-faults-1.5: faults-listed sources-1.5
	$(call fault_runs,$(FAULTS_15)/assertions,$(R15_RTL_FILES),$(FAULT_BENCH_1_5),clean:none:workload $(FAULT_CASES),faults,[.]LABEL\b)

revision-faults-1.5: override THREADS := $(FAULT_THREADS)
revision-faults-1.5: sources-1.5
	$(call fault_runs,$(FAULTS_15)/revision,$(R15_RTL_FILES),$(FAULT_BENCH_1_5),clean:none:registers $(REVISION_FAULT_CASES),faults/bench_1_4,^BENCH FAIL.*LABEL)
