# Equivalence of release 1.3's RTL with release 1.1's: the SRAM clock pins alone may differ

RTL_EQ := $(R13)/rtl_eq
RTL_EQ_THREADS := 4
RTL_EQ_1_1_NAMES := $(notdir $(shell python3 -c 'import json; print(" ".join(json.load(open("design_1_1.json"))["files"]))'))
RTL_EQ_CLOCKS := clk_core clk_ctl rx_clk
RTL_EQ_LIBS := --lib $(SLOW_LIB) $(foreach lib,$(MACRO_LIBS),--lib $(lib))

.PHONY: rtl-equivalence-1.3 rtl-equivalence-1.3-bad

# Release 1.1's RTL: every file of its commit with the detector patches given. The bad input leaves out the gain
# patch.
define rtl_eq_sources
	rm -rf $(@D)
	mkdir -p $(@D)
	for file in $$(git ls-tree --name-only $(RELEASE_1_1_COMMIT) rtl/); do \
		git show $(RELEASE_1_1_COMMIT):$$file > $(@D)/$$(basename $$file); \
	done
	for patch in $(1); do patch -s -p2 --no-backup-if-mismatch -d $(@D) < $$patch; done
	touch $@
endef

$(RTL_EQ)/rtl_1_1/.done: $(call content,eco/detector_assertion.patch eco/detector_gain.patch)
	$(call rtl_eq_sources,eco/detector_assertion.patch eco/detector_gain.patch)

$(RTL_EQ)/rtl_1_1_gainless/.done: $(call content,eco/detector_assertion.patch)
	$(call rtl_eq_sources,eco/detector_assertion.patch)

# References, each with its compare points
RTL_EQ_REFERENCES := $(RTL_EQ)/ref_1_1/ref.v $(RTL_EQ)/ref_1_1_gainless/ref.v $(RTL_EQ)/ref_1_3/ref.v

$(RTL_EQ_REFERENCES): override THREADS := $(RTL_EQ_THREADS)

$(RTL_EQ)/ref_%/ref.v: $(RTL_EQ)/rtl_%/.done $(VIEWS)/.done $(call content,tools/rtl_equivalence.py)
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call reference_rtl,$@,$(addprefix $(RTL_EQ)/rtl_$*/,$(RTL_EQ_1_1_NAMES)),$(ACS_COUNT),$(@D)/reference.log)
	python3 tools/rtl_equivalence.py points --reference $@ --out $(@D)/points.tsv

$(RTL_EQ)/ref_1_3/ref.v: $(R13)/rtl/crx_stf_detect.sv $(VIEWS)/.done \
		$(call content,$(filter-out build/%,$(R13_RTL_FILES)) design_1_3.json tools/rtl_equivalence.py)
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call reference_rtl,$@,$(R13_RTL_FILES),$(ACS_COUNT),$(@D)/reference.log)
	python3 tools/rtl_equivalence.py lower --reference $@ --out $(@D) $(RTL_EQ_LIBS)

# $(call rtl_eq_check,RUN,GOLDEN): the full run and the tied run of 1.3 against GOLDEN. An exit other than 0 is the
# judge's to read, so the exit codes are kept beside the reports.
define rtl_eq_check
	rm -rf $(RTL_EQ)/$(1) $(RTL_EQ)/$(1)_*.yaml
	mkdir -p $(RTL_EQ)/$(1)
	for run in full tied; do \
		design=$$([ $$run = full ] && echo lowered || echo tied); \
		python3 tools/rtl_equivalence.py job --folder $(RTL_EQ) --name $(1)/$$run --golden ref_$(2)/ref.v \
			--candidate ref_1_3/$$design.v --boxes ref_1_3/ref.v.boxes $(RTL_EQ_LIBS) \
			$(foreach clock,$(RTL_EQ_CLOCKS),--clock $(clock)) --threads $(RTL_EQ_THREADS); \
		status=0; ( $(call equivalence,$(RTL_EQ),$(1)_$$run.yaml,$(RTL_EQ)/$(1)/$$run.out) ) || status=$$?; \
		echo $$status > $(RTL_EQ)/$(1)/$$run.exit; \
		tail -1 $(RTL_EQ)/$(1)/$$run.out; \
	done
endef

# $(call rtl_eq_judge,RUN,GOLDEN,OPTIONS)
rtl_eq_judge = python3 scripts/rtl_equivalence_judge.py --full $(RTL_EQ)/$(1)/full.json \
	--full-exit $$(cat $(RTL_EQ)/$(1)/full.exit) --tied $(RTL_EQ)/$(1)/tied.json --tied-exit $$(cat $(RTL_EQ)/$(1)/tied.exit) \
	--tied-pins $(RTL_EQ)/ref_1_3/tied.txt --points $(RTL_EQ)/ref_$(2)/points.tsv \
	--rtl $(R13_RTL_FILES) $(3)

rtl-equivalence-1.3: $(RTL_EQ)/ref_1_1/ref.v $(RTL_EQ)/ref_1_3/ref.v $(call content,scripts/rtl_equivalence_judge.py)
	$(call rtl_eq_check,check,1_1)
	mkdir -p $(R13_RUNS)
	$(call rtl_eq_judge,check,1_1,--table $(R13_RUNS)/rtl_equivalence.txt --verdicts $(RTL_EQ)/check/verdicts.txt)

# Release 1.1 without the gain patch: the judge must fail, and only on more points differing, all of them in the
# detectors' hold registers
rtl-equivalence-1.3-bad: $(RTL_EQ)/ref_1_1_gainless/ref.v $(RTL_EQ)/ref_1_3/ref.v $(call content,scripts/rtl_equivalence_judge.py)
	$(call rtl_eq_check,bad,1_1_gainless)
	if $(call rtl_eq_judge,bad,1_1_gainless,--name "make rtl-equivalence-1.3-bad") > $(RTL_EQ)/bad/judge.txt; then \
		cat $(RTL_EQ)/bad/judge.txt; echo "the judge passed release 1.1 without the gain patch"; exit 1; \
	fi
	cat $(RTL_EQ)/bad/judge.txt
	grep -q '^FAIL more points differ' $(RTL_EQ)/bad/judge.txt
	! grep '^FAIL' $(RTL_EQ)/bad/judge.txt | grep -Ev '^FAIL (tied run: )?more points differ|^FAIL tied run: [A-Z-]+ \(exit [12]\), not proved'
	! grep -o 'more points differ.*' $(RTL_EQ)/bad/judge.txt | sed 's/^[^:]*: [0-9]* more[^,]*, //' | tr ',' '\n' \
		| sed 's/^ *//' | grep -v '^u_stf[0-3]\.held_[iq]\[[0-9]*\]:data$$'
