# Rebuilds of the earlier releases, each from a clone of its own commit

RELEASES := 1.0 1.1 1.2 1.3
RELEASE_BUILD := build/releases

# The recorded digests were made at 8 threads, and a layout repeats exactly only at the thread count it was made at.
RELEASE_THREADS := 8

# Targets of the release commit's own Makefile to run in the clone once its GDS has passed. Every release commit
# calls its sign-off target signoff, so RELEASE_TARGETS=signoff gives a full rebuild.
RELEASE_TARGETS ?=

# Release 1.0
RELEASE_1_0_COMMIT := 47fa0a5
RELEASE_1_0_DIGEST := b20dbd74b34e4c9dff1afb55e6bb74e21eb16b3dd6de6b4e0aa9f3aed89876cf
RELEASE_1_0_LAYOUT := layout
RELEASE_1_0_CHECKS = build/flow/final/$(TOP).gds=$(RELEASE_1_0_DIGEST)
RELEASE_1_0_VARS = GDS_DIGEST=$(RELEASE_1_0_DIGEST)

# Release 1.1. Its eco-layout reads the 1.0 GDS without depending on it, so layout must come first, and the 1.0 GDS
# is checked as well.
RELEASE_1_1_COMMIT := c154a42
RELEASE_1_1_DIGEST := 71c6ffe2030a0b8ef961958ba420238b50395a8ed977b69c4147ce4b6cffd05b
RELEASE_1_1_LAYOUT := layout eco-layout
RELEASE_1_1_CHECKS = build/flow/final/$(TOP).gds=$(RELEASE_1_0_DIGEST) build/eco/final/$(TOP).gds=$(RELEASE_1_1_DIGEST)
RELEASE_1_1_VARS = GDS_DIGEST=$(RELEASE_1_0_DIGEST)

# Release 1.2
RELEASE_1_2_COMMIT := ba0cf44
RELEASE_1_2_DIGEST := 24bc13ff017280f59ee88ddc83496ab79116f92ce067940921af1b5bd28aa196
RELEASE_1_2_LAYOUT := layout-1.2
RELEASE_1_2_CHECKS = build/1_2/build/flow/recover/$(TOP).gds=$(RELEASE_1_2_DIGEST)
RELEASE_1_2_VARS = GDS_DIGEST_1_0=$(RELEASE_1_0_DIGEST) GDS_DIGEST_1_1=$(RELEASE_1_1_DIGEST)

# Release 1.3
RELEASE_1_3_COMMIT := 91382b8
RELEASE_1_3_DIGEST := e37f2713ee04b26f7cf6459f70881e48fd5f79d10de0c2866b3914920fd04118
RELEASE_1_3_LAYOUT := layout-1.3
RELEASE_1_3_CHECKS = build/1_3/build/flow/recover/$(TOP).gds=$(RELEASE_1_3_DIGEST)
RELEASE_1_3_VARS =

# $(call release_field,FIELD) of the release in $*
release_field = $(RELEASE_$(subst .,_,$*)_$(1))

# The clone's make is started without this make's flags, so that a -j or -k given here cannot change the order or
# the parallelism of the release's own build. The digests go to the release's hand-off rules, which compare the GDS
# with them when a sign-off target runs. GDS_DIGEST of 47fa0a5 and c154a42 is empty unless it is given.
release_make = MAKEFLAGS= make -C $(RELEASE_BUILD)/$* THREADS=$(RELEASE_THREADS) $(call release_field,VARS)

# A release with no check or an empty digest fails rather than passing unchecked.
define release_check
	test -n "$(strip $(call release_field,CHECKS))" || { echo "release $*: no GDS to check"; exit 1; }
	cd $(RELEASE_BUILD)/$* && for check in $(call release_field,CHECKS); do \
		gds=$${check%%=*}; digest=$${check#*=}; \
		test -n "$$digest" || { echo "release $*: no recorded digest for $$gds"; exit 1; }; \
		python3 scripts/gds_digest.py $$gds --expect $$digest; \
		echo "release $*: $$gds equal to the recorded digest"; \
	done
endef

.PHONY: $(RELEASES:%=release-%) $(RELEASES:%=release-check-%)

$(RELEASES:%=release-%): release-%:
	test -n "$(call release_field,COMMIT)" || { echo "release $*: no commit"; exit 1; }
	test -d "$(PDK_ROOT)" -a -d "$(FLOW_HOME)" || { echo "release $*: PDK_ROOT and FLOW_HOME must name folders"; exit 1; }

	rm -rf $(RELEASE_BUILD)/$* $(RELEASE_BUILD)/$*.log
	mkdir -p $(RELEASE_BUILD)
	git clone -q --shared --no-checkout $(CURDIR) $(RELEASE_BUILD)/$*
	git -C $(RELEASE_BUILD)/$* checkout -q --detach $(call release_field,COMMIT)

	$(release_make) $(call release_field,LAYOUT) 2>&1 | tee $(RELEASE_BUILD)/$*.log
	$(release_check)

	$(if $(strip $(RELEASE_TARGETS)),$(release_make) $(RELEASE_TARGETS) 2>&1 | tee -a $(RELEASE_BUILD)/$*.log)

# The digest check alone, on the GDS of an earlier rebuild
$(RELEASES:%=release-check-%): release-check-%:
	$(release_check)
