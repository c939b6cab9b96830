# Release 1.4's spare cells tried on 1.3's routed layout in a development folder, and the spare table of a layout.
# 1.4's own spare stage runs the same plan and insertion in build/1_4 (mk/release_1_4.mk).

SPARE_DEV := build/spares_dev
SPARE_BASE_DB ?= $(F13)/recover/$(TOP).odb
SPARE_BASE_DEF ?= $(F13)/recover/$(TOP).def
SPARE_LEFS = $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)

.PHONY: spares-dev spares-dev-bad spare-table spare-table-bad

# Plan and insertion. 1.3's layout is read as it stands: these targets never rebuild it.
spares-dev: $(SPARE_DEV)/insert/$(TOP).def

$(SPARE_DEV)/plan.tcl: $(wildcard $(SPARE_BASE_DEF)) $(call content,flow_1_4/spare_plan.py flow/eco_hold.py)
	test -f $(SPARE_BASE_DEF) || { echo "no layout $(SPARE_BASE_DEF): build 1.3's layout first"; exit 1; }
	mkdir -p $(SPARE_DEV)
	python3 flow_1_4/spare_plan.py --def $(SPARE_BASE_DEF) $(foreach lef,$(SPARE_LEFS),--lef $(lef)) \
		--tcl $@ --json $(SPARE_DEV)/plan.json | tee $(SPARE_DEV)/plan.log

$(SPARE_DEV)/insert/$(TOP).def: THREADS = 4
$(SPARE_DEV)/insert/$(TOP).def: $(SPARE_DEV)/plan.tcl $(call content,flow_1_4/spares.tcl $(FLOW_COMMON))
	test -f $(SPARE_BASE_DB) || { echo "no database $(SPARE_BASE_DB): build 1.3's layout first"; exit 1; }
	rm -rf $(SPARE_DEV)/insert
	mkdir -p $(SPARE_DEV)/insert
	SPARE_DB=$(SPARE_BASE_DB) SPARE_PLAN=$(SPARE_DEV)/plan.tcl SPARE_OUT=$(SPARE_DEV)/insert \
		$(call pnr,flow_1_4/spares.tcl,$(SPARE_DEV)/insert/spares.log) || { tail -5 $(SPARE_DEV)/insert/spares.log; exit 1; }
	cat $(SPARE_DEV)/insert/summary.txt

# The plan's first spare moved onto a placed cell: the insertion must stop at the placement check
spares-dev-bad: THREADS = 4
spares-dev-bad: $(SPARE_DEV)/plan.tcl $(call content,flow_1_4/spares.tcl $(FLOW_COMMON))
	rm -rf $(SPARE_DEV)/bad_place
	mkdir -p $(SPARE_DEV)/bad_place
	place=$$(grep -m1 -E '^    - \S+ sky130_fd_sc_hd__nand2_1 \+ PLACED' $(SPARE_BASE_DEF) | sed -E 's/.*\( ([0-9]+) ([0-9]+) \) (\S+) ;/\1 \2 \3/'); \
	awk -v place="$$place" '!done && /^    \{spare_/ { print "    " $$1 " " $$2 " " place " " $$NF; done = 1; next } { print }' \
		$(SPARE_DEV)/plan.tcl > $(SPARE_DEV)/bad_place/plan.tcl
	diff $(SPARE_DEV)/plan.tcl $(SPARE_DEV)/bad_place/plan.tcl || true
	if SPARE_DB=$(SPARE_BASE_DB) SPARE_PLAN=$(SPARE_DEV)/bad_place/plan.tcl SPARE_OUT=$(SPARE_DEV)/bad_place \
		$(call pnr,flow_1_4/spares.tcl,$(SPARE_DEV)/bad_place/spares.log); then \
		echo "spares-dev-bad: a spare over a placed cell went in"; exit 1; fi
	tail -4 $(SPARE_DEV)/bad_place/spares.log
	grep -q Overlap_failures $(SPARE_DEV)/bad_place/placement.rpt
	echo "spares-dev-bad: the insertion stops at the overlap, as it should"

# Table of a layout's spares; SPARE_TABLE_DEF can name any stage's DEF, 1.4's routed one among them
SPARE_TABLE_DEF ?= $(SPARE_DEV)/insert/$(TOP).def
SPARE_TABLE ?= $(SPARE_DEV)/spare_table.txt

spare-table: $(SPARE_TABLE_DEF) $(call content,scripts/spare_table.py)
	mkdir -p $(dir $(SPARE_TABLE))
	python3 scripts/spare_table.py --def $(SPARE_TABLE_DEF) $(foreach lef,$(SPARE_LEFS),--lef $(lef)) --table $(SPARE_TABLE)

# Bad copies of the table's DEF, each of which must fail with its own reason: a group taken out, a kind taken out,
# a flop's clock taken off its tie net and an inverter moved under another cell's wires
SPARE_BAD := $(SPARE_DEV)/bad
SPARE_BAD_GROUP ?= g40
SPARE_BAD_FLOP ?= g10
SPARE_BAD_KIND ?= mux2
SPARE_BAD_PIN ?= g20

# $(call spare_table_fails,CASE,REASON)
spare_table_fails = python3 scripts/spare_table.py --def $(SPARE_BAD)/$(1).def $(foreach lef,$(SPARE_LEFS),--lef $(lef)) \
	--table $(SPARE_BAD)/$(1).txt > $(SPARE_BAD)/$(1).log 2>&1 && status=0 || status=$$?; \
	grep -m3 '$(2)' $(SPARE_BAD)/$(1).log || true; \
	if [ $$status -eq 1 ] && grep -q '$(2)' $(SPARE_BAD)/$(1).log; then echo "$(1): fails as it should"; \
	else echo "$(1): exit $$status without '$(2)'"; exit 1; fi

spare-table-bad: $(SPARE_TABLE_DEF) $(call content,scripts/spare_table.py)
	rm -rf $(SPARE_BAD)
	mkdir -p $(SPARE_BAD)
	awk -v prefix="    - spare_$(SPARE_BAD_GROUP)_" 'index($$0, prefix) == 1 { skip = 1; removed++ } \
		skip { if ($$0 ~ /;[[:space:]]*$$/) skip = 0; next } { print } END { exit removed < 2 }' \
		$(SPARE_TABLE_DEF) > $(SPARE_BAD)/group.def
	$(call spare_table_fails,group,farther than)
	grep -v -E '^    - spare_g[0-9]+_$(SPARE_BAD_KIND) ' $(SPARE_TABLE_DEF) > $(SPARE_BAD)/kind.def
	$(call spare_table_fails,kind,no spare of this kind)
	sed 's/ ( spare_$(SPARE_BAD_FLOP)_sdfxtp CLK )//' $(SPARE_TABLE_DEF) > $(SPARE_BAD)/clock.def
	! cmp -s $(SPARE_TABLE_DEF) $(SPARE_BAD)/clock.def
	$(call spare_table_fails,clock,clock not tied low)
	place=$$(grep -m1 -E '^    - \S+ sky130_fd_sc_hd__nand2_1 \+ PLACED' $(SPARE_TABLE_DEF) | sed -E 's/.*(\( [0-9]+ [0-9]+ \) \S+) ;/\1/'); \
	sed -E "s/^(    - spare_$(SPARE_BAD_PIN)_inv \S+ \+ \S+ ).*/\1$$place ;/" $(SPARE_TABLE_DEF) > $(SPARE_BAD)/pin.def
	$(call spare_table_fails,pin,no mcon lands)
