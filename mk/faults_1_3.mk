# Bad RTL for release 1.3's SRAM assertions. Every patch in faults/ breaks a copy of the 1.3 RTL, and the testbench
# on that copy must stop on the assertion named below. The unpatched copy must pass the workload.

FAULTS_13 = $(R13)/faults
FAULT_THREADS := 4
FAULT_BUILD_SECONDS := 900
FAULT_RUN_SECONDS := 120
FAULT_MODELS := $(sort $(wildcard tb/models/*.v))
FAULT_PERIOD := $(shell python3 -c 'import json; print(json.load(open("design_1_3.json"))["clocks"][0]["period_ns"])')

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

.PHONY: assertion-faults-1.3

# Each bench is built at four jobs and run on one thread, one after another, to leave the other cores to layout runs.
# A run passes on its fault only when it stops on the named assertion. A patch that does not apply, a failed build,
# a time-out, a crash, a run that ends by itself or a patch left out of FAULT_CASES fails the target.
assertion-faults-1.3: override THREADS := $(FAULT_THREADS)
assertion-faults-1.3: sources-1.3
	test "$(sort $(basename $(notdir $(wildcard faults/*.patch))))" = "$(sort $(FAULT_NAMES))" \
		|| { echo "faults/ holds other patches than FAULT_CASES names"; exit 1; }
	rm -rf $(FAULTS_13)
	mkdir -p $(FAULTS_13)
	printf 'fault\tassertion\trun\tbuild_s\trun_s\tverdict\n' > $(FAULTS_13)/verdicts.tsv
	for case in clean:none:workload $(FAULT_CASES); do \
		IFS=: read -r name label test <<< "$$case"; \
		folder=$(FAULTS_13)/$$name; \
		mkdir -p $$folder/rtl; \
		cp $(R13_RTL_FILES) $$folder/rtl/; \
		printf '%s\n' $(addprefix $$folder/rtl/,$(notdir $(R13_RTL_FILES))) $(FAULT_MODELS) $(R13_BENCH_FILES) \
			> $$folder/files.f; \
		build_start=$$SECONDS; run_seconds=-; \
		if [ $$name != clean ] && ! patch -s --fuzz=0 -d $$folder -p1 < faults/$$name.patch; then \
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
			if [ $$code -eq 124 ]; then \
				verdict="FAIL: timed out after $(FAULT_RUN_SECONDS) s"; \
			elif [ $$code -ge 128 ]; then \
				verdict="FAIL: crashed (exit $$code)"; \
			elif [ $$name = clean ]; then \
				if [ $$code -eq 0 ] && grep -q '^BENCH PASS' $$folder/run.log && ! grep -q 'BENCH FAIL' $$folder/run.log; \
				then verdict="PASS: BENCH PASS"; else verdict="FAIL: the unpatched RTL does not pass (exit $$code)"; fi; \
			elif grep -q '^BENCH PASS' $$folder/run.log; then \
				verdict="FAIL: the bench passed"; \
			elif line=$$(grep -m1 "[.]$$label\b" $$folder/run.log); then \
				verdict="PASS: $$line"; \
			else \
				verdict="FAIL: stopped without $$label (exit $$code), see $$folder/run.log"; \
			fi; \
		fi; \
		printf '%s\t%s\t%s\t%s\t%s\t%s\n' $$name $$label $$test "$${build_seconds:--}" $$run_seconds "$$verdict" \
			| tee -a $(FAULTS_13)/verdicts.tsv; \
		unset build_seconds; \
	done
	column -t -s $$'\t' $(FAULTS_13)/verdicts.tsv
	! cut -f6 $(FAULTS_13)/verdicts.tsv | grep -q '^FAIL'
