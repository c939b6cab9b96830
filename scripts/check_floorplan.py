#!/usr/bin/env python3
"""Holds a placed crx_top and the flow's settings to the floorplan and scan targets of the plan."""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
TOLERANCE = 0.01
CELL_PREFIX = "sky130_fd_sc_hd__"
SCAN_PREFIX = CELL_PREFIX + "sdf"
SPARE_PREFIX = "spare_"
LOCKUP = CELL_PREFIX + "dlxtn_1"
ENABLE_FANOUT = 32
CHAINS = 8
LAYER_ORDER = ["li1", "met1", "met2", "met3", "met4", "met5"]


class Checks:
    def __init__(self):
        self.failures = []
        self.count = 0

    def expect(self, group, condition, text):
        self.count += 1
        if not condition:
            self.failures.append(f"{group}: {text}")
        return condition


def read_lef(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS ([A-Z ]+?) ;", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "")
    return sizes


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        components[match.group(1)] = {
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": ORIENT.get(place.group(4)) if place else None,
        }

    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)\s+\+ NET (\S+)", entry)
        if not name:
            continue
        use = re.search(r"\+ USE (\S+)", entry)
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        places = re.findall(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        pin = pins.setdefault(name.group(1), {"net": name.group(2), "use": use.group(1) if use else "SIGNAL",
                                              "layers": set(), "points": []})
        for layer, *_ in shapes:
            pin["layers"].add(layer)
        for x, y in places:
            pin["points"].append((int(x) / units, int(y) / units))

    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    signal_layers = set()
    for entry in (section.group(1).split(";") if section else []):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        nets[name.group(1)] = re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])
        signal_layers.update(re.findall(r"(?:ROUTED|NEW) (\S+)", entry))

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    supply_layers = set(re.findall(r"(?:ROUTED|NEW) (\S+)", section.group(1))) if section else set()
    return {"die": die, "components": components, "pins": pins, "nets": nets,
            "signal_layers": signal_layers, "supply_layers": supply_layers}


def read_settings(path):
    settings = {}
    for name, value in re.findall(r"^set (\w+) (\S+)\s*$", Path(path).read_text(), re.M):
        settings[name] = value
    return settings


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def gap(a, b):
    dx = max(b[0] - a[2], a[0] - b[2], 0.0)
    dy = max(b[1] - a[3], a[1] - b[3], 0.0)
    return max(dx, dy) if min(dx, dy) == 0 else (dx * dx + dy * dy) ** 0.5


def check_outline(checks, design, plan, sizes):
    die, core = plan["die"], plan["core"]
    checks.expect("outline", all(abs(a - b) < TOLERANCE for a, b in zip(design["die"], die)),
                  f"die {design['die']} is not the plan's {die}")
    width, height = core[2] - core[0], core[3] - core[1]
    checks.expect("outline", abs(width / height - 1.5) < 0.01, f"core is {width:.1f} x {height:.1f} um, not 3:2")
    wanted = (plan["cell_area_um2"] + plan["macro_area_um2"]) / plan["utilization"]
    checks.expect("outline", abs(width * height / wanted - 1) < 0.01,
                  f"core area {width * height:.0f} um2, the synthesized area at 46% gives {wanted:.0f}")

    area = 0.0
    unknown = set()
    for component in design["components"].values():
        size = sizes.get(component["master"])
        if size is None:
            unknown.add(component["master"])
        elif not size[2].startswith("CORE SPACER"):
            area += size[0] * size[1]
    checks.expect("utilization", not unknown, f"no LEF size for {sorted(unknown)}")
    utilization = area / (width * height)
    checks.expect("utilization", utilization <= 0.70, f"placed utilization {utilization:.1%} is over 70%")
    return utilization


def check_macros(checks, design, plan, sizes):
    core = plan["core"]
    limits = plan["limits"]
    placed = {}
    for name, component in design["components"].items():
        if sizes.get(component["master"], (0, 0, ""))[2] == "BLOCK":
            placed[name.replace("\\", "").replace(".", "/")] = component

    boxes = {}
    for macro in plan["macros"]:
        found = [name for name in placed if name.startswith(macro["instance"] + "/")]
        if not checks.expect("macros", len(found) == 1, f"{len(found)} macros match {macro['instance']}"):
            continue
        component = placed.pop(found[0])
        width, height = sizes[component["master"]][:2]
        box = (component["x"], component["y"], component["x"] + width, component["y"] + height)
        boxes[macro["instance"]] = box
        name = macro["instance"]
        checks.expect("macros", component["master"] == macro["master"], f"{name} is a {component['master']}")
        checks.expect("macros", component["status"] == "FIXED", f"{name} is {component['status']}, not fixed")
        checks.expect("macros", component["orient"] == macro["orient"],
                      f"{name} is turned {component['orient']}, the plan has {macro['orient']}")
        checks.expect("macros", abs(box[0] - macro["x"]) < TOLERANCE and abs(box[1] - macro["y"]) < TOLERANCE,
                      f"{name} stands at {box[0]:.3f} {box[1]:.3f}, the plan has {macro['x']} {macro['y']}")
        checks.expect("macros", core[0] <= box[0] and core[1] <= box[1] and box[2] <= core[2] and box[3] <= core[3],
                      f"{name} is not inside the core")
        above = (box[3] + 1e-6) % limits["top_pitch"]
        checks.expect("macros", limits["top_window"][0] - 1e-3 <= above <= limits["top_window"][1] + 1e-3,
                      f"{name}'s top edge is {above:.3f} um above a multiple of {limits['top_pitch']} um")
    checks.expect("macros", not placed, f"macros outside the plan: {sorted(placed)}")

    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            checks.expect("macros", not overlap(boxes[first], boxes[second]), f"{first} overlaps {second}")

    # Rows of the plan
    south = [m["instance"] for m in plan["macros"] if m["row"] == "south"]
    north = [m["instance"] for m in plan["macros"] if m["row"] == "north"]
    island = [m["instance"] for m in plan["macros"] if m["row"] == "island"]
    for row in (south, north):
        row = [name for name in row if name in boxes]
        row.sort(key=lambda name: boxes[name][0])
        if row:
            checks.expect("keep-outs", boxes[row[0]][0] - core[0] >= limits["macro_gap"] - 0.5,
                          f"{row[0]} leaves {boxes[row[0]][0] - core[0]:.1f} um to the west edge")
        for left, right in zip(row, row[1:]):
            space = boxes[right][0] - boxes[left][2]
            checks.expect("keep-outs", space >= limits["macro_gap"] - 0.5, f"{left} and {right} are {space:.1f} um apart")
    for name in south:
        if name in boxes:
            offset = boxes[name][1] - core[1]
            checks.expect("keep-outs", 20 <= offset <= 30, f"{name} stands {offset:.1f} um off the south core edge")
    for name in north:
        if name in boxes:
            offset = core[3] - boxes[name][3]
            checks.expect("keep-outs", 20 <= offset <= 30, f"{name} stands {offset:.1f} um off the north core edge")

    corner = (core[2] - limits["corner_free"] + 10, core[1], core[2], core[1] + limits["corner_free"] - 10)
    for name, box in boxes.items():
        checks.expect("keep-outs", not overlap(box, corner), f"{name} reaches into the southeast corner")

    if all(name in boxes for name in island):
        group = (min(boxes[n][0] for n in island), min(boxes[n][1] for n in island),
                 max(boxes[n][2] for n in island), max(boxes[n][3] for n in island))
        checks.expect("keep-outs", group[0] >= (core[0] + core[2]) / 2, "the island is not in the east half")
        for edge, space in (("west", group[0] - core[0]), ("south", group[1] - core[1]),
                            ("east", core[2] - group[2]), ("north", core[3] - group[3])):
            checks.expect("keep-outs", space >= limits["island_rows"], f"the island is {space:.1f} um from the {edge} core edge")
        for name, box in boxes.items():
            if name not in island:
                space = gap(group, box)
                checks.expect("keep-outs", space >= limits["island_rows"], f"the island is {space:.1f} um from {name}")
    return boxes


def check_cells_clear(checks, design, sizes, boxes, halo):
    inside = []
    for name, component in design["components"].items():
        size = sizes.get(component["master"])
        if not size or size[2] == "BLOCK" or component["x"] is None:
            continue
        cell = (component["x"], component["y"], component["x"] + size[0], component["y"] + size[1])
        for macro, box in boxes.items():
            if overlap(cell, (box[0] - halo + 0.01, box[1] - halo + 0.01, box[2] + halo - 0.01, box[3] + halo - 0.01)):
                inside.append(f"{name} in the halo of {macro}")
    checks.expect("keep-outs", not inside, f"{len(inside)} cells inside macro halos, first: {inside[:3]}")


def check_pins(checks, design, plan):
    die = plan["die"]
    pins = design["pins"]
    for name, layer, x, y in plan["pins"]:
        pin = pins.get(name)
        if not checks.expect("pins", pin is not None and pin["points"], f"{name} is not placed"):
            continue
        checks.expect("pins", layer in pin["layers"], f"{name} is on {sorted(pin['layers'])}, the plan has {layer}")

    def point(name):
        return pins[name]["points"][0] if name in pins and pins[name]["points"] else (None, None)

    middle = (die[1] + die[3]) / 2
    rx = sorted((point(name)[1], name) for name in pins if re.match(r"rx_data\[\d\]$|rx_frame$|rx_clk$", name)
                and point(name)[1] is not None)
    for y, name in rx:
        checks.expect("pins", abs(point(name)[0] - die[0]) < 1.0, f"{name} is not on the west edge")
        checks.expect("pins", abs(y - middle) <= 40, f"{name} is {y - middle:.1f} um from the middle of the west edge")
    checks.expect("pins", len(rx) == 6, f"{len(rx)} rx pins, 6 expected")
    if len(rx) == 6:
        checks.expect("pins", rx[2][1] == "rx_clk" or rx[3][1] == "rx_clk", "rx_clk is not in the centre of the rx pins")
        for (low, _), (high, _) in zip(rx, rx[1:]):
            checks.expect("pins", abs(high - low - 10) <= 0.5, f"rx pins {high - low:.2f} um apart")

    for name in pins:
        if re.match(r"(m_axis_|s_axil_|irq$)", name):
            x, y = point(name)
            checks.expect("pins", y is not None and abs(y - die[3]) < 1.0 and x >= die[2] - 900,
                          f"{name} is not on the east part of the north edge")
        elif re.match(r"(clk_core|clk_ctl|rst_\w+_n|test_mode|scan_en|scan_in\[\d\]|scan_out\[\d\])$", name):
            x, y = point(name)
            corner = (abs(y - die[1]) < 1.0 and x >= die[2] - 350) or (abs(x - die[2]) < 1.0 and y <= die[1] + 350)
            checks.expect("pins", corner, f"{name} is not at the southeast corner")

    supplies = [name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")]
    for net in ("VDD", "VSS"):
        edges = set()
        for name in supplies:
            if pins[name]["net"] != net:
                continue
            checks.expect("pins", pins[name]["layers"] <= {"met5"}, f"supply pin {name} is on {sorted(pins[name]['layers'])}")
            for x, y in pins[name]["points"]:
                if abs(x - die[0]) <= 10:
                    edges.add("west")
                elif abs(x - die[2]) <= 10:
                    edges.add("east")
                else:
                    edges.add("other")
        checks.expect("pins", edges == {"west", "east"}, f"{net} pins on {sorted(edges) or 'no'} edges, west and east expected")


def check_chains(checks, design, chains_plan, flops_file):
    components = design["components"]
    flops = {}
    with open(flops_file, newline="") as file:
        for row in csv.DictReader(file, delimiter="\t"):
            flops[row["name"]] = row
    clean = lambda name: name.replace("\\", "")
    flops = {clean(name): row for name, row in flops.items()}

    loads = {}
    port_net = {}
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            if owner == "PIN":
                port_net[pin] = net
            else:
                loads.setdefault(net, []).append((clean(owner), pin))
    outputs = {}
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            outputs[(clean(owner), pin)] = net
    masters = {clean(name): component["master"] for name, component in components.items()}

    def successor(net):
        found = [(owner, pin) for owner, pin in loads.get(net, [])
                 if (pin == "SCD" and masters.get(owner, "").startswith(SCAN_PREFIX))
                 or (pin == "D" and masters.get(owner) == LOCKUP)
                 or (pin == "A" and owner.startswith("scan_out_buffer"))]
        return found

    # Spare flops (top-level instances named spare_*) have every input tied low and belong to no chain
    scan_flops = {name for name, master in masters.items() if master.startswith(SCAN_PREFIX)}
    spares = {name for name in scan_flops if name.startswith(SPARE_PREFIX)}
    scan_flops -= spares
    chained = set()
    for index in range(CHAINS):
        group = f"chains (chain {index})"
        net = port_net.get(f"scan_in[{index}]")
        if not checks.expect(group, net is not None, "scan_in has no net"):
            continue
        elements = []
        while True:
            found = successor(net)
            if not checks.expect(group, len(found) == 1, f"net {net} leads to {len(found)} chain elements"):
                break
            owner, pin = found[0]
            if owner.startswith("scan_out_buffer"):
                end = outputs.get((owner, "X"))
                checks.expect(group, end == port_net.get(f"scan_out[{index}]"), f"{owner} does not drive scan_out[{index}]")
                break
            if owner in spares:
                checks.expect(group, False, f"spare flop {owner} stands in the chain")
            elements.append(owner)
            net = outputs.get((owner, "Q"))
            if not checks.expect(group, net is not None, f"{owner} has no Q net") or len(elements) > len(masters):
                break

        chain_flops = [name for name in elements if name in scan_flops]
        chained.update(chain_flops)
        known = [name for name in chain_flops if name in flops]
        checks.expect(group, len(known) == len(chain_flops), "flops missing from the flop list")
        if not known:
            continue
        checks.expect(group, flops[known[0]]["clock"] == "clk_core", f"starts on {flops[known[0]]['clock']}")
        checks.expect(group, flops[known[-1]]["clock"] == "clk_core", f"ends on {flops[known[-1]]['clock']}")
        checks.expect(group, flops[known[-1]]["next"] == "-", f"ends on {known[-1]}, a synchronizer's first stage")

        for position, name in enumerate(elements):
            following = elements[position + 1] if position + 1 < len(elements) else None
            if name in flops:
                row = flops[name]
                if following in flops and flops[following]["clock"] != row["clock"]:
                    checks.expect(group, False, f"{name} ({row['clock']}) to {following} "
                                  f"({flops[following]['clock']}) without a lockup latch")
                if row["edge"] == "fall" and following is not None:
                    checks.expect(group, following not in flops or flops[following]["edge"] == "fall",
                                  f"falling-edge {name} is followed by a rising-edge flop")
                linked = flops.get(clean(row["next"]))
                if linked and linked["clock"] == row["clock"] and following in flops:
                    checks.expect(group, following == clean(row["next"]),
                                  f"{name} feeds only {row['next']} but is followed by {following}")
            elif masters.get(name) == LOCKUP:
                before = elements[position - 1] if position else None
                checks.expect(group, before in flops and following in flops
                              and flops[before]["clock"] != flops[following]["clock"],
                              f"lockup {name} does not stand between two clocks")
                if before in flops:
                    gate = outputs.get((name, "GATE_N"))
                    checks.expect(group, gate == flops[before]["lockup_clock"],
                                  f"lockup {name} is gated by {gate}, not by {flops[before]['lockup_clock']}")

    missing = scan_flops - chained
    checks.expect("chains", not missing, f"{len(missing)} scan flops in no chain, first: {sorted(missing)[:3]}")
    checks.expect("chains", len(chains_plan["chains"]) == CHAINS, f"{len(chains_plan['chains'])} chains planned")

    enable = port_net.get("scan_en")
    fanouts = {net: len(loads.get(net, [])) for net in loads if net == enable or net.startswith("scan_enable_buffer")}
    worst = max(fanouts.items(), key=lambda item: item[1]) if fanouts else (None, 0)
    checks.expect("chains", len(fanouts) > 1, "scan_en has no buffer tree")
    checks.expect("chains", worst[1] <= ENABLE_FANOUT, f"scan_en tree net {worst[0]} drives {worst[1]} pins")
    return len(spares)


def check_layers(checks, design, settings):
    def top(span):
        return span.split("-")[-1]

    signal = settings.get("signal_layers", "")
    clock = settings.get("clock_layers", "")
    checks.expect("routing layers", top(signal) == "met4", f"signal layers are {signal}, the limit is met1 to met4")
    checks.expect("routing layers", clock and LAYER_ORDER.index(top(clock)) <= LAYER_ORDER.index("met4"),
                  f"clock layers are {clock}")
    high = {layer for layer in design["signal_layers"] if layer in LAYER_ORDER
            and LAYER_ORDER.index(layer) > LAYER_ORDER.index("met4")}
    checks.expect("routing layers", not high, f"signal wires on {sorted(high)}")
    for name, pin in design["pins"].items():
        if pin["use"] not in ("POWER", "GROUND"):
            layers = {layer for layer in pin["layers"] if LAYER_ORDER.index(layer) > LAYER_ORDER.index("met4")}
            checks.expect("routing layers", not layers, f"pin {name} on {sorted(layers)}")
    checks.expect("routing layers", "met5" in design["supply_layers"], "the grid has no met5 straps")
    checks.expect("routing layers", design["supply_layers"] <= set(LAYER_ORDER), "the grid uses layers above met5")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--flops", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    for path in [args.def_file, args.plan, args.chains, args.flops, args.settings] + args.lef:
        if not Path(path).is_file():
            print(f"FAIL: {path} is missing")
            return 1

    checks = Checks()
    sizes = read_lef(args.lef)
    design = read_def(args.def_file)
    plan = json.loads(Path(args.plan).read_text())
    settings = read_settings(args.settings)

    utilization = check_outline(checks, design, plan, sizes)
    boxes = check_macros(checks, design, plan, sizes)
    check_cells_clear(checks, design, sizes, boxes, float(settings.get("macro_halo", 0)))
    check_pins(checks, design, plan)
    spares = check_chains(checks, design, json.loads(Path(args.chains).read_text()), args.flops)
    check_layers(checks, design, settings)

    for failure in checks.failures:
        print("FAIL:", failure)
    if spares:
        print(f"{spares} spare flops set aside")
    print(f"utilization {utilization:.1%}; {checks.count - len(checks.failures)} passed, {len(checks.failures)} failed")
    return 1 if checks.failures else 0


if __name__ == "__main__":
    sys.exit(main())
