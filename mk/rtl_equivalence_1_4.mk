# Equivalence of release 1.4's RTL with release 1.3's: REVISION's read data and responses alone may differ

RTL_EQ_14 := $(R14)/rtl_eq
RTL_EQ_14_THREADS := 4
RTL_EQ_CLOCKS := clk_core clk_ctl rx_clk
RTL_EQ_1_3_NAMES := $(notdir $(shell python3 -c 'import json; print(" ".join(json.load(open("design_1_3.json"))["files"]))'))
RTL_EQ_14_LIBS := --lib $(SLOW_LIB) $(foreach lib,$(MACRO_LIBS),--lib $(lib))
REVISION_1_4 := 0x00000104
# The outputs that REVISION may change. The cut run compares both releases without them.
RTL_EQ_14_CUT_PORTS := s_axil_rdata s_axil_rresp s_axil_bresp

.PHONY: rtl-equivalence-1.4 rtl-equivalence-1.4-bad

# Release 1.3's RTL from its commit, with M-1's assertion patch as 1.3 used it
$(RTL_EQ_14)/rtl_1_3/.done: $(call content,eco/detector_assertion.patch)
	rm -rf $(@D)
	mkdir -p $(@D)
	for file in $$(git ls-tree --name-only $(RELEASE_1_3_COMMIT) rtl/); do \
		git show $(RELEASE_1_3_COMMIT):$$file > $(@D)/$$(basename $$file); \
	done
	patch -s -p2 --no-backup-if-mismatch -d $(@D) < eco/detector_assertion.patch
	touch $@

# The bad input: a copy of 1.4's RTL in which a write to REVISION also writes STF_THRESHOLD
$(RTL_EQ_14)/rtl_bad/.done: $(R14)/rtl/crx_stf_detect.sv $(call content,$(filter-out build/%,$(R14_RTL_FILES)))
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(R14_RTL_FILES) $(@D)/
	sed -i "s/if (access_word == 10'h001 \&\& access_strobe\[0\]) begin/if ((access_word == 10'h001 || access_word == 10'h03F) \&\& access_strobe[0]) begin/" \
		$(@D)/crx_csr.sv
	grep -q "10'h03F) && access_strobe" $(@D)/crx_csr.sv
	touch $@

$(RTL_EQ_14)/ref_1_3/ref.v $(RTL_EQ_14)/ref_1_4/ref.v $(RTL_EQ_14)/ref_bad/ref.v $(RTL_EQ_14)/cut_1_3/ref.v \
	$(RTL_EQ_14)/cut_1_4/ref.v $(RTL_EQ_14)/cut_bad/ref.v: override THREADS := $(RTL_EQ_14_THREADS)

# References without the outputs that REVISION may change
$(RTL_EQ_14)/cut_1_3/ref.v: $(RTL_EQ_14)/rtl_1_3/.done $(VIEWS)/.done $(call content,tools/rtl_equivalence.py)
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call reference_rtl_cut,$@,$(addprefix $(RTL_EQ_14)/rtl_1_3/,$(RTL_EQ_1_3_NAMES)),$(ACS_COUNT),$(@D)/reference.log,$(RTL_EQ_14_CUT_PORTS))
	python3 tools/rtl_equivalence.py points --reference $@ --out $(@D)/points.tsv

$(RTL_EQ_14)/cut_1_4/ref.v: $(R14)/rtl/crx_stf_detect.sv $(VIEWS)/.done \
		$(call content,$(filter-out build/%,$(R14_RTL_FILES)) design_1_4.json tools/rtl_equivalence.py)
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call reference_rtl_cut,$@,$(R14_RTL_FILES),$(ACS_COUNT),$(@D)/reference.log,$(RTL_EQ_14_CUT_PORTS))
	python3 tools/rtl_equivalence.py lower --reference $@ --out $(@D) $(RTL_EQ_14_LIBS)

$(RTL_EQ_14)/cut_bad/ref.v: $(RTL_EQ_14)/rtl_bad/.done $(VIEWS)/.done $(call content,tools/rtl_equivalence.py)
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call reference_rtl_cut,$@,$(addprefix $(RTL_EQ_14)/rtl_bad/,$(notdir $(R14_RTL_FILES))),$(ACS_COUNT),$(@D)/reference.log,$(RTL_EQ_14_CUT_PORTS))
	python3 tools/rtl_equivalence.py lower --reference $@ --out $(@D) $(RTL_EQ_14_LIBS)

$(RTL_EQ_14)/ref_1_3/ref.v: $(RTL_EQ_14)/rtl_1_3/.done $(VIEWS)/.done $(call content,tools/rtl_equivalence.py)
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call reference_rtl,$@,$(addprefix $(RTL_EQ_14)/rtl_1_3/,$(RTL_EQ_1_3_NAMES)),$(ACS_COUNT),$(@D)/reference.log)
	python3 tools/rtl_equivalence.py points --reference $@ --out $(@D)/points.tsv

$(RTL_EQ_14)/ref_1_4/ref.v: $(R14)/rtl/crx_stf_detect.sv $(VIEWS)/.done \
		$(call content,$(filter-out build/%,$(R14_RTL_FILES)) design_1_4.json tools/rtl_equivalence.py)
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call reference_rtl,$@,$(R14_RTL_FILES),$(ACS_COUNT),$(@D)/reference.log)
	python3 tools/rtl_equivalence.py lower --reference $@ --out $(@D) $(RTL_EQ_14_LIBS)

$(RTL_EQ_14)/ref_bad/ref.v: $(RTL_EQ_14)/rtl_bad/.done $(VIEWS)/.done $(call content,tools/rtl_equivalence.py)
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call reference_rtl,$@,$(addprefix $(RTL_EQ_14)/rtl_bad/,$(notdir $(R14_RTL_FILES))),$(ACS_COUNT),$(@D)/reference.log)
	python3 tools/rtl_equivalence.py lower --reference $@ --out $(@D) $(RTL_EQ_14_LIBS)

# $(call rtl_eq_14_check,RUN,CANDIDATE): 1.3's RTL against a reference, on all outputs (full) and without the outputs
# that REVISION may change (cut). The exit codes are the judge's to read.
define rtl_eq_14_check
	rm -rf $(RTL_EQ_14)/$(1) $(RTL_EQ_14)/$(1)_*.yaml
	mkdir -p $(RTL_EQ_14)/$(1)
	for run in full cut; do \
		golden=$$([ $$run = full ] && echo ref_1_3 || echo cut_1_3); \
		candidate=$$([ $$run = full ] && echo ref_$(2) || echo cut_$(2)); \
		python3 tools/rtl_equivalence.py job --folder $(RTL_EQ_14) --name $(1)/$$run --golden $$golden/ref.v \
			--candidate $$candidate/lowered.v --boxes $$candidate/ref.v.boxes $(RTL_EQ_14_LIBS) \
			$(foreach clock,$(RTL_EQ_CLOCKS),--clock $(clock)) --threads $(RTL_EQ_14_THREADS); \
		status=0; ( $(call equivalence,$(RTL_EQ_14),$(1)_$$run.yaml,$(RTL_EQ_14)/$(1)/$$run.out) ) || status=$$?; \
		echo $$status > $(RTL_EQ_14)/$(1)/$$run.exit; \
		tail -1 $(RTL_EQ_14)/$(1)/$$run.out; \
	done
endef

rtl_eq_14_judge = python3 scripts/rtl_equivalence_1_4.py --full $(RTL_EQ_14)/$(1)/full.json \
	--full-exit $$(cat $(RTL_EQ_14)/$(1)/full.exit) --cut $(RTL_EQ_14)/$(1)/cut.json --cut-exit $$(cat $(RTL_EQ_14)/$(1)/cut.exit) \
	--points $(RTL_EQ_14)/ref_1_3/points.tsv --cut-points $(RTL_EQ_14)/cut_1_3/points.tsv --revision $(REVISION_1_4) $(2)

rtl-equivalence-1.4: $(RTL_EQ_14)/ref_1_3/ref.v $(RTL_EQ_14)/ref_1_4/ref.v $(RTL_EQ_14)/cut_1_3/ref.v $(RTL_EQ_14)/cut_1_4/ref.v $(call content,scripts/rtl_equivalence_1_4.py \
		scripts/rtl_equivalence_judge.py)
	$(call rtl_eq_14_check,check,1_4)
	mkdir -p $(R14_RUNS)
	$(call rtl_eq_14_judge,check,--table $(R14_RUNS)/rtl_equivalence.txt)

# A write to REVISION that also writes STF_THRESHOLD: the cut run must not prove the rest equal
rtl-equivalence-1.4-bad: $(RTL_EQ_14)/ref_1_3/ref.v $(RTL_EQ_14)/ref_bad/ref.v $(RTL_EQ_14)/cut_1_3/ref.v $(RTL_EQ_14)/cut_bad/ref.v $(call content,scripts/rtl_equivalence_1_4.py \
		scripts/rtl_equivalence_judge.py)
	$(call rtl_eq_14_check,bad,bad)
	if $(call rtl_eq_14_judge,bad,--name "make rtl-equivalence-1.4-bad") > $(RTL_EQ_14)/bad/judge.txt; then \
		cat $(RTL_EQ_14)/bad/judge.txt; echo "the judge passed a write to REVISION that changes STF_THRESHOLD"; exit 1; \
	fi
	cat $(RTL_EQ_14)/bad/judge.txt
	grep -q '^FAIL cut run: ' $(RTL_EQ_14)/bad/judge.txt
