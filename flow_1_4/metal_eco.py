#!/usr/bin/env python3
"""Plan of a metal-only ECO on a routed layout. Each new cell of a gate-level change takes the nearest unused spare
of its kind whose pins the router can still reach, and every pin that the change frees or that a spare leaves goes
to a tie cell of the spare groups. The plan comes out as database edits, the list of nets to route again and a
record of the spares used; no cell is added, moved or removed."""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

import klayout.db as kdb

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from eco_hold import special_wiring, nondefault_rules, split_section  # noqa: E402

LIBRARY = "sky130_fd_sc_hd__"
TIE_KIND = "conb"

# A via onto a pin needs its mcon inside the pin's li1, and its met1 pad (at most 0.16 um from the centre on
# L1M1 and M1M2 vias) at met1 spacing (0.14 um) from the met1 of every other net and from the rails.
MCON_HALF = 85
MET1_CLEARANCE = 140 + 160
RAIL_HALF = 240


def read_lef(paths):
    """Size, and each signal pin's direction and li1 rectangles, of every macro."""
    macros = {}
    for path in paths:
        macro = pin = None
        layer = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"size": None, "pins": {}}
                macros[words[1]] = macro
                pin = None
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                macro["size"] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
            elif words[0] == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "li1": []}
                macro["pins"][words[1]] = pin
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in macro["pins"]:
                pin = None
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT" and layer == "li1":
                pin["li1"].append(tuple(round(float(value) * 1000) for value in words[1:5]))
    return macros


def kind_of(master):
    """inv for sky130_fd_sc_hd__inv_2, sdfxtp for sky130_fd_sc_hd__sdfxtp_1"""
    return re.sub(r"_\d+$", "", master.removeprefix(LIBRARY))


def transform(box, place, size):
    """A rectangle of a cell's own frame in the layout, for the DEF orientations of rows"""
    (x, y, orient), (width, height) = place, size
    left, bottom, right, top = box
    if orient == "N":
        return x + left, y + bottom, x + right, y + top
    if orient == "FS":
        return x + left, y + height - top, x + right, y + height - bottom
    if orient == "S":
        return x + width - right, y + height - top, x + width - left, y + height - bottom
    if orient == "FN":
        return x + width - right, y + bottom, x + width - left, y + top
    raise SystemExit(f"orientation {orient} is not read")


def read_def(path):
    text = Path(path).read_text()
    components = {}
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)(?: \+ SOURCE \S+)? \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)",
            text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")], re.M):
        components[name] = (master, (int(x), int(y), orient))
    rules = nondefault_rules(text)
    nets = {}
    wiring = {}
    for entry in split_section(text, "NETS")[1]:
        name = entry.split()[1]
        route = entry.find("+ ROUTED")
        header = entry[:route] if route >= 0 else entry
        nets[name] = [tuple(pair.split()) for pair in re.findall(r"\(\s*(\S+ \S+)\s*\)", header.split("+")[0])]
        if route >= 0:
            rule = re.search(r"\+ NONDEFAULTRULE (\S+)", header)
            wiring[name] = (entry[route:], rules[rule.group(1)] if rule else {})
    rows = sorted({int(y) for y in re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+)", text, re.M)})
    return components, nets, wiring, (rows[0], rows[1] - rows[0])


def met1_boxes(route, widths):
    """The met1 of a net's wires and of the vias that land on met1, as rectangles"""
    for wire in special_wiring(route, widths):
        tokens = re.findall(r"\([^)]*\)|\S+", wire)
        layer, width = tokens[0], int(tokens[1])
        points = [tuple(int(value) for value in token.strip("()").split()) for token in tokens if token.startswith("(")]
        if width == 0 and tokens[-1].startswith(("L1M1", "M1M2")):
            (x, y), = points
            yield x - 160, y - 160, x + 160, y + 160
        elif width and layer == "met1":
            (x1, y1), (x2, y2) = points
            half = width // 2
            yield (min(x1, x2) - half * (x1 == x2), min(y1, y2) - half * (y1 == y2),
                   max(x1, x2) + half * (x1 == x2), max(y1, y2) + half * (y1 == y2))


def split_pin(text):
    instance, _, pin = text.rpartition("/")
    if not instance or not pin:
        raise SystemExit(f"pin {text!r} is not INSTANCE/PIN")
    return instance, pin


def median(values):
    values = sorted(values)
    return values[len(values) // 2]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_in", required=True, help="routed start layout")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--change", required=True)
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--tcl", required=True, help="database edits")
    parser.add_argument("--touched", required=True, help="nets to route again")
    parser.add_argument("--record", required=True)
    args = parser.parse_args()

    change = json.loads(Path(args.change).read_text())
    unknown = set(change) - {"description", "nets", "cells", "pins", "ties"}
    if unknown:
        raise SystemExit(f"{args.change}: unknown keys {sorted(unknown)}")
    macros = read_lef(args.lef)
    components, nets, wiring, (row_origin, row_height) = read_def(args.def_in)
    net_of = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance != "PIN":
                net_of[(instance, pin)] = net

    def pins_of(instance):
        master = macros[components[instance][0]]
        return {pin: data for pin, data in master["pins"].items() if data["use"] not in ("POWER", "GROUND")}

    def centre(instance):
        master, (x, y, _) = components[instance]
        width, height = macros[master]["size"]
        return x + width // 2, y + height // 2

    # Spare groups: each spare's inputs sit on its group tie's LO net
    spares = {}
    ties = {}
    for name, (master, place) in components.items():
        if not name.startswith(args.spare_prefix):
            continue
        kind = kind_of(master)
        if kind == TIE_KIND:
            ties[name] = place
            continue
        inputs = [pin for pin, data in pins_of(name).items() if data["direction"] == "INPUT"]
        outputs = [pin for pin, data in pins_of(name).items() if data["direction"] == "OUTPUT"]
        tie_nets = {net_of.get((name, pin)) for pin in inputs}
        tie = {instance for net in tie_nets if net for instance, pin in nets[net]
               if instance in components and kind_of(components[instance][0]) == TIE_KIND}
        loaded = [pin for pin in outputs if len(nets.get(net_of.get((name, pin)), [])) > 1]
        spares[name] = {"kind": kind, "master": master, "tie": min(tie) if len(tie) == 1 else None,
                        "unused": not loaded and len(tie) == 1}
    if not ties:
        raise SystemExit(f"no tie cell named {args.spare_prefix}* in {args.def_in}")

    # Met1 of every net over a spare's or a group tie's pins, found row by row
    by_row = defaultdict(list)
    for name in list(spares) + list(ties):
        master, (x, y, _) = components[name]
        width, _ = macros[master]["size"]
        by_row[y].append((x, x + width, name))
    covering = defaultdict(list)
    for net, (route, widths) in wiring.items():
        for box in met1_boxes(route, widths):
            first = row_origin + (box[1] - MET1_CLEARANCE - row_origin) // row_height * row_height
            for row in range(first, box[3] + MET1_CLEARANCE, row_height):
                for low, high, name in by_row.get(row, ()):
                    if box[0] < high + MET1_CLEARANCE and box[2] > low - MET1_CLEARANCE \
                            and box[1] < row + row_height + MET1_CLEARANCE and box[3] > row - MET1_CLEARANCE:
                        covering[name].append((net, box))

    def reachable(name, pin, leaving):
        """Whether a via can land on the pin clear of the met1 of nets that stay, and of the rails"""
        master, place = components[name]
        size = macros[master]["size"]
        region = kdb.Region()
        for box in macros[master]["pins"][pin]["li1"]:
            region.insert(kdb.Box(*transform(box, place, size)))
        region = region.sized(-MCON_HALF)
        blocked = kdb.Region()
        for net, box in covering[name]:
            if net not in leaving:
                blocked.insert(kdb.Box(*box).enlarged(MET1_CLEARANCE, MET1_CLEARANCE))
        y = place[1]
        for rail in (y, y + size[1]):
            blocked.insert(kdb.Box(place[0] - MET1_CLEARANCE, rail - RAIL_HALF - MET1_CLEARANCE,
                                   place[0] + size[0] + MET1_CLEARANCE, rail + RAIL_HALF + MET1_CLEARANCE))
        return not (region - blocked).is_empty()

    # The change's nets and pins
    new_nets = set(change.get("nets", []))
    for net in new_nets:
        if net in nets:
            raise SystemExit(f"new net {net} is already in the layout")

    def known_net(net):
        if net not in nets and net not in new_nets:
            raise SystemExit(f"net {net} is neither in the layout nor among the change's new nets")
        return net

    def known_pin(instance, pin):
        if instance not in components:
            raise SystemExit(f"no instance {instance}")
        if pin not in pins_of(instance):
            raise SystemExit(f"{instance} ({components[instance][0]}) has no signal pin {pin}")

    # Nearest tie of the spare groups, by the distance between cell centres
    tie_nets = {}
    edits = []

    def tie_net(tie, value):
        pin = "HI" if value else "LO"
        net = net_of.get((tie, pin))
        if net is None:
            net = tie_nets.get((tie, pin))
        if net is None:
            net = f"{tie}_{pin.lower()}"
            if net in nets:
                raise SystemExit(f"net {net} exists but is not on {tie}/{pin}")
            tie_nets[(tie, pin)] = net
            edits.append(("create", net))
            edits.append(("connect", tie, pin, net))
        return net

    def nearest_tie(instance):
        x, y = centre(instance)
        return min(ties, key=lambda tie: (abs(centre(tie)[0] - x) + abs(centre(tie)[1] - y), tie))

    # Where each new cell belongs: the middle of the pins already on its nets, or of the spares already taken
    # for its neighbours in the change
    cells = change.get("cells", [])
    names = [cell["name"] for cell in cells]
    if len(set(names)) != len(names):
        raise SystemExit("the change names a new cell twice")
    for cell in cells:
        if not any(spare["kind"] == cell["kind"] and spare["unused"] for spare in spares.values()):
            raise SystemExit(f"{cell['name']}: no unused {cell['kind']} spare")
        for pin, net in cell["pins"].items():
            if not isinstance(net, int):
                known_net(net)
    moved_pins = {}
    for item in change.get("pins", []):
        instance, pin = split_pin(item["pin"])
        known_pin(instance, pin)
        if (instance, pin) in moved_pins:
            raise SystemExit(f"pin {item['pin']} is changed twice")
        moved_pins[(instance, pin)] = item["tie"] if "tie" in item else known_net(item["net"])
    members = defaultdict(list)
    for (instance, pin), net in moved_pins.items():
        if not isinstance(net, int):
            members[net].append((instance, pin))
    for net, pins in nets.items():
        members[net] += [(instance, pin) for instance, pin in pins
                         if instance in components and (instance, pin) not in moved_pins]

    def output(instance, pin):
        return pins_of(instance)[pin]["direction"] == "OUTPUT"

    directions = {}
    for name, spare in spares.items():
        for pin, data in pins_of(name).items():
            directions[(spare["kind"], pin)] = data["direction"]

    taken = {}
    pending = list(cells)
    while pending:
        progress = False
        for cell in list(pending):
            # An input counts its net's driver, an output the loads
            points = []
            for pin, net in cell["pins"].items():
                if isinstance(net, int):
                    continue
                if (cell["kind"], pin) not in directions:
                    raise SystemExit(f"{cell['name']}: no spare {cell['kind']} with a pin {pin}")
                is_output = directions[(cell["kind"], pin)] == "OUTPUT"
                points += [centre(instance) for instance, other in members[net] if output(instance, other) != is_output]
                points += [centre(taken[other["name"]]) for other in cells if other["name"] in taken
                           for other_pin, other_net in other["pins"].items()
                           if other_net == net and (directions[(other["kind"], other_pin)] == "OUTPUT") != is_output]
            if not points:
                continue
            target = (median(point[0] for point in points), median(point[1] for point in points))
            candidates = []
            for name, spare in spares.items():
                if spare["kind"] != cell["kind"] or not spare["unused"] or name in taken.values():
                    continue
                signal = pins_of(name)
                if set(cell["pins"]) != set(signal):
                    raise SystemExit(f"{cell['name']}: a {cell['kind']} spare has pins {sorted(signal)}, the change "
                                     f"gives {sorted(cell['pins'])}")
                leaving = {net_of.get((name, pin)) for pin in signal} - {None}
                if all(reachable(name, pin, leaving) for pin in signal
                       if not (isinstance(cell["pins"][pin], int) and cell["pins"][pin] == 0)):
                    x, y = centre(name)
                    candidates.append((abs(x - target[0]) + abs(y - target[1]), name))
            if not candidates:
                raise SystemExit(f"{cell['name']}: no unused {cell['kind']} spare with reachable pins")
            distance, name = min(candidates)
            taken[cell["name"]] = name
            cell["spare"] = name
            cell["target_um"] = [target[0] / 1000, target[1] / 1000]
            cell["distance_um"] = distance / 1000
            pending.remove(cell)
            progress = True
        if pending and not progress:
            raise SystemExit(f"no pin of the layout places {[cell['name'] for cell in pending]}")

    # Edits: new nets, tie moves, the spares' pins, then the existing pins that move or are freed
    for net in sorted(new_nets):
        edits.append(("create", net))
    for item in change.get("ties", []):
        instance = item["cell"]
        if instance not in components or kind_of(components[instance][0]) != TIE_KIND:
            raise SystemExit(f"{instance} is no tie cell")
        net = net_of.get((instance, item["from"]))
        if net is None:
            raise SystemExit(f"{instance}/{item['from']} drives no net")
        if net_of.get((instance, item["to"])) is not None:
            raise SystemExit(f"{instance}/{item['to']} already drives a net")
        edits.append(("disconnect", instance, item["from"]))
        edits.append(("connect", instance, item["to"], net))
    for cell in cells:
        spare = cell["spare"]
        tie = spares[spare]["tie"]
        for pin, net in sorted(cell["pins"].items()):
            target = tie_net(tie, net) if isinstance(net, int) else net
            if net_of.get((spare, pin)) != target:
                if net_of.get((spare, pin)) is not None:
                    edits.append(("disconnect", spare, pin))
                edits.append(("connect", spare, pin, target))
    freed = []
    for (instance, pin), net in sorted(moved_pins.items()):
        if isinstance(net, int):
            tie = nearest_tie(instance)
            net = tie_net(tie, net)
            freed.append({"pin": f"{instance}/{pin}", "tie": tie, "net": net})
        if net_of.get((instance, pin)) is not None:
            edits.append(("disconnect", instance, pin))
        edits.append(("connect", instance, pin, net))

    # Connectivity after the edits: every net with a load keeps one driver
    after = {key: net for key, net in net_of.items()}
    for edit in edits:
        if edit[0] == "disconnect":
            after.pop((edit[1], edit[2]), None)
        elif edit[0] == "connect":
            after[(edit[1], edit[2])] = edit[3]
    touched = {net_of[(edit[1], edit[2])] for edit in edits if edit[0] == "disconnect"}
    touched |= {edit[3] for edit in edits if edit[0] == "connect"}
    faults = []
    summary = {}
    for net in sorted(touched):
        pins = [(instance, pin) for (instance, pin), on in after.items() if on == net]
        ports = [pin for instance, pin in nets.get(net, []) if instance == "PIN"]
        drivers = [f"{instance}/{pin}" for instance, pin in pins if pins_of(instance)[pin]["direction"] == "OUTPUT"]
        loads = [f"{instance}/{pin}" for instance, pin in pins if pins_of(instance)[pin]["direction"] != "OUTPUT"]
        if len(drivers) + len(ports) != 1 and loads:
            faults.append(f"net {net}: {len(drivers)} drivers, {len(ports)} ports, {len(loads)} loads")
        summary[net] = {"drivers": drivers, "loads": len(loads), "ports": ports}
    if faults:
        raise SystemExit("\n".join(faults))

    # Odb commands, names as the DEF writes them
    lines = ["# generated by flow_1_4/metal_eco.py", "set block [ord::get_db_block]"]
    for edit in edits:
        if edit[0] == "create":
            lines.append(f"odb::dbNet_create $block {{{edit[1]}}}")
        elif edit[0] == "disconnect":
            lines.append(f"[[$block findInst {{{edit[1]}}}] findITerm {edit[2]}] disconnect")
        else:
            lines.append(f"[[$block findInst {{{edit[1]}}}] findITerm {edit[2]}] connect [$block findNet {{{edit[3]}}}]")
    Path(args.tcl).write_text("\n".join(lines) + "\n")
    Path(args.touched).write_text("\n".join(sorted(net.replace("\\", "") for net in touched)) + "\n")

    record = {
        "generated_by": "flow_1_4/metal_eco.py",
        "change": args.change,
        "start": args.def_in,
        "spares": [{"cell": cell["name"], "kind": cell["kind"], "spare": cell["spare"],
                    "master": spares[cell["spare"]]["master"], "group_tie": spares[cell["spare"]]["tie"],
                    "at_um": [components[cell["spare"]][1][0] / 1000, components[cell["spare"]][1][1] / 1000],
                    "target_um": cell["target_um"], "distance_um": cell["distance_um"],
                    "pins": cell["pins"]} for cell in cells],
        "ties_moved": change.get("ties", []),
        "pins_moved": [{"pin": f"{instance}/{pin}", "from": net_of.get((instance, pin)), "to": net}
                       for (instance, pin), net in sorted(moved_pins.items()) if not isinstance(net, int)],
        "pins_freed": freed,
        "nets_created": sorted(new_nets) + sorted(tie_nets.values()),
        "nets_touched": summary,
        "spares_left": {kind: sum(1 for name, spare in spares.items()
                                  if spare["kind"] == kind and spare["unused"] and name not in taken.values())
                        for kind in sorted({spare["kind"] for spare in spares.values()})},
    }
    Path(args.record).write_text(json.dumps(record, indent=1) + "\n")
    for cell in record["spares"]:
        print(f"metal eco: {cell['cell']} ({cell['kind']}) on {cell['spare']}, {cell['distance_um']:.2f} um from "
              f"its target")
    print(f"metal eco: {len(cells)} spares used, {len(record['ties_moved'])} tie outputs moved, "
          f"{len(record['pins_moved'])} pins moved, {len(freed)} pins tied off, {len(touched)} nets to route")


if __name__ == "__main__":
    main()
