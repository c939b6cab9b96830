# Spare cells (top-level instances named spare_*) in the project's checks, on copies of release 1.3's layout

SPARE_CHECKS := build/spare_checks

# Release 1.3 rebuilt from its commit (make release-1.3), whose sign-off configuration and bench run the workload,
# and release 1.0, whose synthesis with module borders gives the unit table (make release-1.0
# RELEASE_TARGETS=unit-sizes). The unit table left the flow with 1.0's synthesis scripts.
SPARE_RELEASE_1_3 ?= build/releases/1.3
SPARE_RELEASE_1_0 ?= build/releases/1.0
SPARE_FLOW = $(SPARE_RELEASE_1_3)/build/1_3/build/flow
SPARE_UNITS = $(SPARE_RELEASE_1_0)/build/flow

SPARE_INPUTS := $(SPARE_CHECKS)/inputs
SPARE_GROUPS := g07=600,1100 g08=1300,1250
SPARE_RENAME_prefix := spare_g07_dff=g07_dff
SPARE_RENAME_nested := spare_g07_dff=u_pfb.spare_g07_dff
SPARE_LEFS := $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)
spare_comma := ,

# Each check must pass the copy with two spare groups and fail two bad copies with its own message: one spare flop
# without its prefix (g07_dff), and one inside a unit (u_pfb.spare_g07_dff). The equivalence must also fail a copy in
# which a spare is in use.
.PHONY: spare-inputs spare-checks spare-checks-bad

spare-checks spare-checks-bad: override THREADS := 4

# Copies with spare groups: in the routed layout each group takes the sites of a run of fillers near its point, and
# the stitched layout gets the same places. The units netlist gets the cells at its top.
define spare_edit
import argparse
import re
from pathlib import Path

KINDS = [("tie", "conb_1", ["LO"]), ("dff", "sdfxtp_1", ["CLK", "D", "SCD", "SCE"]), ("nand2", "nand2_2", ["A", "B"]),
         ("inv", "inv_2", ["A"]), ("buf", "buf_2", ["A"])]

parser = argparse.ArgumentParser()
parser.add_argument("--group", action="append", required=True, help="NAME=X,Y in um")
parser.add_argument("--rename", action="append", default=[], help="OLD=NEW")
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--sites", required=True, help="routed DEF whose fillers give the sites")
parser.add_argument("--verilog", nargs=2, action="append", default=[], metavar=("IN", "OUT"))
parser.add_argument("--def", dest="defs", nargs=2, action="append", default=[], metavar=("IN", "OUT"))
parser.add_argument("--use", help="output port that the first spare inverter comes to drive, in the netlists alone")
args = parser.parse_args()

renames = dict(item.split("=", 1) for item in args.rename)
widths = {}
for path in args.lef:
    widths.update(re.findall(r"^MACRO (\S+)\s.*?SIZE\s+([\d.]+)\s+BY", Path(path).read_text(), re.S | re.M))
spares = []
for group in args.group:
    name, point = group.split("=")
    for kind, cell, pins in KINDS:
        instance = f"spare_{name}_{kind}"
        cell = "sky130_fd_sc_hd__" + cell
        spares.append({"name": renames.get(instance, instance), "cell": cell, "group": name,
                       "point": [float(value) for value in point.split(",")], "width": float(widths[cell]),
                       "pins": {pin: f"spare_{name}_tie_low" for pin in pins}})

text = Path(args.sites).read_text()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
site = round(0.46 * units)
rows = {}
for name, sites, x, y, orient in re.findall(r"^\s*- (\S+) sky130_fd_sc_hd__(?:fill|decap)_(\d+) \+ SOURCE DIST "
                                            r"\+ PLACED \( (\d+) (\d+) \) (\S+) ;$$", text, re.M):
    rows.setdefault(int(y), []).append((int(x), int(x) + int(sites) * site, name, orient))
places, removed = {}, set()
for group in dict.fromkeys(spare["group"] for spare in spares):
    members = [spare for spare in spares if spare["group"] == group]
    needed = round(sum(spare["width"] for spare in members) * units)
    x0, y0 = (value * units for value in members[0]["point"])
    best = None
    for y, row in rows.items():
        row.sort()
        start = 0
        for index in range(1, len(row) + 1):
            if index < len(row) and row[index][0] == row[index - 1][1]:
                continue
            run = row[start:index]
            start = index
            if run[-1][1] - run[0][0] < needed or any(item[2] in removed for item in run):
                continue
            distance = abs(run[0][0] - x0) + abs(y - y0)
            if best is None or distance < best[0]:
                best = (distance, y, run)
    _, y, run = best
    x = run[0][0]
    removed.update(item[2] for item in run if item[0] < x + needed)
    for spare in members:
        places[spare["name"]] = f"( {x} {y} ) {run[0][3]}"
        x += round(spare["width"] * units)
if args.use:
    inverter = next(spare for spare in spares if spare["cell"].endswith("inv_2"))
    inverter["pins"] = {"A": inverter["name"] + "_in", "Y": args.use}
nets = {}
for spare in spares:
    for pin, net in spare["pins"].items():
        nets.setdefault(net, []).append(f"( {spare['name']} {pin} )")

for source, target in args.verilog:
    text = Path(source).read_text()
    if args.use:
        text, count = re.subn(rf"\.([XY])\({re.escape(args.use)}\)", rf".\1({inverter['name']}_in)", text)
        assert count == 1, f"{count} drivers of {args.use}"
    lines = text.splitlines()
    top = next(index for index, line in enumerate(lines) if re.match(r"module crx_top\b", line))
    wire = next(index for index in range(top, len(lines)) if re.match(r"\s*wire\s", lines[index]))
    end = next(index for index in range(top, len(lines)) if lines[index].startswith("endmodule"))
    escaped = lambda name: name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "
    cells = [f" {spare['cell']} {escaped(spare['name'])} ("
             + ", ".join(f".{pin}({net})" for pin, net in spare["pins"].items()) + ");" for spare in spares]
    wires = [f" wire {net};" for net in nets if net.startswith("spare_")]
    lines = lines[:wire] + wires + lines[wire:end] + cells + lines[end:]
    Path(target).write_text("\n".join(lines) + "\n")

for source, target in args.defs:
    text = Path(source).read_text()
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    lines = section.group(2).splitlines(keepends=True)
    kept = [line for line in lines if not (line.lstrip().startswith("- ") and line.split()[1] in removed)]
    kept += [f"    - {spare['name']} {spare['cell']} + PLACED {places[spare['name']]} ;\n" for spare in spares]
    count = int(section.group(1)) + len(kept) - len(lines)
    text = text[:section.start()] + f"COMPONENTS {count} ;\n" + "".join(kept) + text[section.end(2):]
    section = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.S | re.M)
    added = [f"    - {net} " + " ".join(pins) + " + USE SIGNAL ;\n" for net, pins in nets.items()]
    text = (text[:section.start()] + f"NETS {int(section.group(1)) + len(added)} ;\n" + section.group(2)
            + "".join(added) + text[section.end(2):])
    Path(target).write_text(text)

for spare in spares:
    print(spare["name"], spare["cell"], places[spare["name"]])
endef

# The recipe is expanded before it runs, so the folder comes first as a prerequisite.
$(SPARE_CHECKS)/spare_edit.py: mk/spare_checks_1_4.mk | $(SPARE_CHECKS)
	$(file >$@,$(spare_edit))

$(SPARE_CHECKS):
	mkdir -p $@

spare-inputs: $(foreach case,good prefix nested,$(SPARE_INPUTS)/$(case)/.done)

# The copies follow the program's content, which is written again whenever this file changes.
$(SPARE_INPUTS)/%/.done: $(call content,$(SPARE_CHECKS)/spare_edit.py) $(SPARE_FLOW)/recover/$(TOP).def \
		$(SPARE_FLOW)/stitch/$(TOP).def $(SPARE_UNITS)/units/$(TOP).v
	rm -rf $(@D)
	mkdir -p $(@D)
	python3 $(SPARE_CHECKS)/spare_edit.py $(foreach group,$(SPARE_GROUPS),--group $(group)) \
		$(foreach name,$(SPARE_RENAME_$*),--rename $(name)) $(foreach lef,$(SPARE_LEFS),--lef $(lef)) \
		--sites $(SPARE_FLOW)/recover/$(TOP).def \
		--verilog $(SPARE_FLOW)/recover/$(TOP).v $(@D)/final.v --def $(SPARE_FLOW)/recover/$(TOP).def $(@D)/final.def \
		--verilog $(SPARE_FLOW)/stitch/$(TOP).v $(@D)/stitch.v --def $(SPARE_FLOW)/stitch/$(TOP).def $(@D)/stitch.def \
		--verilog $(SPARE_UNITS)/units/$(TOP).v $(@D)/units.v > $(@D)/spares.txt
	touch $@

# A copy in which a metal-only change has put spare_g07_inv in front of the irq port: the spare is in use, so the
# equivalence must compare it and find the inverted output.
$(SPARE_INPUTS)/used/stitch.v: $(call content,$(SPARE_CHECKS)/spare_edit.py) $(SPARE_FLOW)/recover/$(TOP).def \
		$(SPARE_FLOW)/stitch/$(TOP).v
	mkdir -p $(@D)
	python3 $(SPARE_CHECKS)/spare_edit.py $(foreach group,$(SPARE_GROUPS),--group $(group)) --use irq \
		$(foreach lef,$(SPARE_LEFS),--lef $(lef)) --sites $(SPARE_FLOW)/recover/$(TOP).def \
		--verilog $(SPARE_FLOW)/stitch/$(TOP).v $@ > $(@D)/spares.txt

# The checks, one recipe a case. A bad case must fail each check with the message given.
# $(call spare_fails,MESSAGE,COMMAND,LOG)
spare_fails = if $(2) > $(3) 2>&1; then echo "passed on a bad input: $(3)"; exit 1; fi; \
	grep -q -F -- "$(1)" $(3) || { echo "failed without the message: $(1)"; tail -5 $(3); exit 1; }; \
	echo "failed as it should: $$(grep -F -- "$(1)" $(3) | head -1)"

# The layout checks run in a folder of their own for each case, with the design read from the stitched DEF.
# $(call spare_flow_checks,CASE,MODE)
spare_flow_checks = CHECK_DEF=$(abspath $(SPARE_INPUTS)/$(1)/stitch.def) CHECK_STAGE=stitch CHECK_MODE=$(2) \
	$(call pnr_in,$(SPARE_CHECKS)/flow/$(1),flow/checks.tcl,$(SPARE_CHECKS)/flow/$(1)/$(2).log)

# The faults of a bad case are in its report, which follows the session's log.
spare_flow_bad = ( status=0; rm -f $(SPARE_CHECKS)/flow/$(1)/build/flow/check/func.rpt; \
	$(call spare_flow_checks,$(1),func) || status=$$?; \
	cat $(SPARE_CHECKS)/flow/$(1)/build/flow/check/func.rpt; exit $$status )

$(SPARE_CHECKS)/flow/%/.root: $(VIEWS)/.done
	mkdir -p $(@D)/build/flow
	for link in flow flow_1_2 flow_1_3 constraints scripts; do ln -sfn $(CURDIR)/$$link $(@D)/$$link; done
	ln -sfn $(abspath $(VIEWS)) $(@D)/build/flow/views
	touch $@

spare_floorplan = python3 scripts/check_floorplan.py --def $(SPARE_INPUTS)/$(1)/stitch.def \
	--plan $(SPARE_FLOW)/floorplan/plan.json --chains $(SPARE_FLOW)/stitch/chains.json \
	--flops $(SPARE_FLOW)/gplace/flops.tsv --settings flow/config.tcl $(foreach lef,$(SPARE_LEFS),--lef $(lef))

spare_gates = python3 scripts/clock_gate_check.py $(SPARE_INPUTS)/$(1)/final.v --sram-gates 10

spare_units = python3 scripts/unit_sizes.py --netlist $(SPARE_INPUTS)/$(1)/units.v \
	--flat $(SPARE_UNITS)/synth/area.json --table $(SPARE_CHECKS)/units/$(1).txt

# Equivalence of the stitched copy with release 1.3's RTL, guided by 1.3's synthesis hints, in the real folder
# that the checker needs. Each case gets its own copy of the reference.
SPARE_EQ := $(SPARE_CHECKS)/eq
SPARE_RTL = $(addprefix $(SPARE_RELEASE_1_3)/,$(R13_RTL_FILES))

$(SPARE_EQ)/ref.v: $(VIEWS)/.done
	rm -rf $(SPARE_EQ)
	mkdir -p $(SPARE_EQ)
	MAKEFLAGS= make -C $(SPARE_RELEASE_1_3) sources-1.3
	$(call reference,$@,$(SPARE_RTL),$(ACS_COUNT),$(SPARE_EQ)/reference.log)
	cp -r $(SPARE_FLOW)/synth/hints $(SPARE_EQ)/hints

# $(call spare_equivalence,CASE)
define spare_equivalence
	rm -rf $(SPARE_EQ)/$(1) $(SPARE_EQ)/$(1).yaml
	mkdir -p $(SPARE_EQ)/$(1)
	cp $(SPARE_EQ)/ref.v $(SPARE_EQ)/ref.v.boxes $(SPARE_EQ)/$(1)/
	python3 tools/equivalence_inputs.py --netlist $(SPARE_INPUTS)/$(1)/stitch.v --folder $(SPARE_EQ) --inputs $(1) \
		--stages hints --lib $(SLOW_LIB) $(foreach lib,$(MACRO_LIBS),--lib $$(realpath $(lib))) \
		--clock clk_core --clock clk_ctl --clock rx_clk --threads $(THREADS) | tee $(SPARE_EQ)/$(1)/inputs.txt
endef

# Power by unit from a sign-off run of the routed copy with spares, made in release 1.3's clone with its own
# configuration and bench (about 9 minutes at 4 jobs). The bad run renames one spare flop in the run's tables.
SPARE_POWER := $(SPARE_CHECKS)/power
SPARE_TT_LIBS := --liberty $(KIT_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
	$(foreach macro,$(MACROS),--macro-liberty $(KIT_REF)/sky130_sram_macros/lib/$(macro)_TT_1p8V_25C.lib)

$(SPARE_POWER)/good/run/report.json: $(SPARE_INPUTS)/good/.done
	rm -rf $(SPARE_POWER)/good
	mkdir -p $(SPARE_POWER)/good/layout
	cp $(SPARE_INPUTS)/good/final.def $(SPARE_POWER)/good/layout/$(TOP).def
	cp $(SPARE_FLOW)/recover/$(TOP).gds $(SPARE_POWER)/good/layout/$(TOP).gds
	MAKEFLAGS= make -C $(SPARE_RELEASE_1_3) sources-1.3
	cd $(SPARE_RELEASE_1_3) && signoff run signoff/$(TOP)_1_3.toml -D layout=$(abspath $(SPARE_POWER)/good/layout) \
		--only power -j $(THREADS) --out $(abspath $(SPARE_POWER)/good/run) > $(abspath $(SPARE_POWER)/good/run.log) 2>&1
	tail -2 $(SPARE_POWER)/good/run.log

# $(call spare_power,CASE,RUN)
spare_power = python3 scripts/power_analysis.py table --split-only --run-name spare-checks-$(1) \
	--label "1.3 with spares" --signoff $(2) --netlist $(SPARE_INPUTS)/$(1)/final.v \
	--limits signoff/$(TOP).limits.toml $(SPARE_TT_LIBS) \
	--out $(SPARE_POWER)/$(1)/tables

spare-checks: $(SPARE_INPUTS)/good/.done $(SPARE_CHECKS)/flow/good/.root $(SPARE_EQ)/ref.v \
		$(SPARE_POWER)/good/run/report.json
	for mode in func shift; do \
		$(call spare_flow_checks,good,$$mode) || { cat $(SPARE_CHECKS)/flow/good/build/flow/check/$$mode.rpt; exit 1; }; \
		cat $(SPARE_CHECKS)/flow/good/build/flow/check/$$mode.rpt; \
	done
	$(call spare_floorplan,good)
	$(call spare_gates,good) | tail -2
	mkdir -p $(SPARE_CHECKS)/units
	$(call spare_units,good) | tail -4
	$(call spare_equivalence,good)
	$(call equivalence,$(SPARE_EQ),good.yaml,$(SPARE_EQ)/good/equivalence.log)
	tail -1 $(SPARE_EQ)/good/equivalence.log
	$(call spare_power,good,$(SPARE_POWER)/good/run)
	grep -E '^(spare cells|total) ' $(SPARE_POWER)/good/tables/units.txt

spare-checks-bad: $(foreach case,prefix nested,$(SPARE_INPUTS)/$(case)/.done $(SPARE_CHECKS)/flow/$(case)/.root) \
		$(SPARE_INPUTS)/used/stitch.v $(SPARE_EQ)/ref.v $(SPARE_POWER)/good/run/report.json
	mkdir -p $(SPARE_CHECKS)/bad $(SPARE_CHECKS)/units
	$(call spare_fails,unclocked: g07_dff/CLK,$(call spare_flow_bad,prefix),$(SPARE_CHECKS)/bad/flow_prefix.log)
	$(call spare_fails,unclocked: u_pfb.spare_g07_dff/CLK,$(call spare_flow_bad,nested),\
		$(SPARE_CHECKS)/bad/flow_nested.log)
	$(call spare_fails,1 scan flops in no chain$(spare_comma) first: ['g07_dff'],$(call spare_floorplan,prefix),\
		$(SPARE_CHECKS)/bad/floorplan_prefix.log)
	$(call spare_fails,1 scan flops in no chain$(spare_comma) first: ['u_pfb.spare_g07_dff'],\
		$(call spare_floorplan,nested),$(SPARE_CHECKS)/bad/floorplan_nested.log)
	$(call spare_fails,g07_dff/CLK: register clock tied off,$(call spare_gates,prefix),\
		$(SPARE_CHECKS)/bad/gates_prefix.log)
	$(call spare_fails,u_pfb.spare_g07_dff/CLK: register clock tied off,$(call spare_gates,nested),\
		$(SPARE_CHECKS)/bad/gates_nested.log)
	$(call spare_fails,67481 cells with module borders against,$(call spare_units,prefix),\
		$(SPARE_CHECKS)/bad/units_prefix.log)
	$(call spare_fails,67481 cells with module borders against,$(call spare_units,nested),\
		$(SPARE_CHECKS)/bad/units_nested.log)
	rm -rf $(SPARE_POWER)/prefix
	mkdir -p $(SPARE_POWER)/prefix/run/power $(SPARE_POWER)/prefix/run/activity
	cp $(SPARE_POWER)/good/run/report.json $(SPARE_POWER)/prefix/run/
	cp $(SPARE_POWER)/good/run/activity/activity.tcl $(SPARE_POWER)/prefix/run/activity/
	for table in instances.tsv clocks.log; do \
		sed 's/\bspare_g07_dff\b/g07_dff/' $(SPARE_POWER)/good/run/power/$$table > $(SPARE_POWER)/prefix/run/power/$$table; \
	done
	$(call spare_fails,register g07_dff (sky130_fd_sc_hd__sdfxtp_1) carries no unit in its name,\
		$(call spare_power,prefix,$(SPARE_POWER)/prefix/run),$(SPARE_CHECKS)/bad/power_prefix.log)
	$(call spare_equivalence,used)
	grep -q -F '9 left out of the check, 1 in use and compared' $(SPARE_EQ)/used/inputs.txt
	status=0; $(call equivalence,$(SPARE_EQ),used.yaml,$(SPARE_EQ)/used/equivalence.log) || status=$$?; \
		test $$status = 1 || { echo "equivalence exit $$status on a spare in use that inverts irq, 1 expected"; exit 1; }
	grep -q -w irq $(SPARE_EQ)/used/equivalence.log
	echo "failed as it should: equivalence exit 1, irq differs"
