#!/usr/bin/env python3
"""Spare-cell table of a layout: for each kind its count, the farthest point of the standard-cell area from a
spare of that kind and the pins that an mcon can still reach. Exits 1 when a kind is missing or too far, a pin is
shut in, or a spare input (a flop's clock above all) is not tied low."""

import argparse
import math
import re
import sys
from bisect import bisect_left, bisect_right
from collections import defaultdict
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from eco_hold import nondefault_rules, special_wiring, split_section  # noqa: E402

PREFIX = "sky130_fd_sc_hd__"
KINDS = {
    PREFIX + "inv_2": "inv",
    PREFIX + "buf_2": "buf",
    PREFIX + "nand2_2": "nand2",
    PREFIX + "nor2_2": "nor2",
    PREFIX + "and2_2": "and2",
    PREFIX + "or2_2": "or2",
    PREFIX + "a21oi_2": "a21oi",
    PREFIX + "o21ai_2": "o21ai",
    PREFIX + "xor2_2": "xor2",
    PREFIX + "mux2_2": "mux2",
    PREFIX + "sdfxtp_1": "sdfxtp",
    PREFIX + "conb_1": "tie",
}
TIE_CELL = PREFIX + "conb_1"
TIE_LOW = "LO"
FLOP_CLOCK = ("sdfxtp", "CLK")
SPARE = "spare_"
PIN_LAYER = "li1"
LANDING = "L1M1_PR"


# LEF

def dbu(value):
    return int(round(float(value) * 1000))


def read_lefs(paths):
    macros = {}
    vias = {}
    spacing = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)(?:\s+(\w+))?\s*;", body)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                use = re.search(r"USE\s+(\w+)", pin_body)
                pins[pin] = {"direction": direction.group(1) if direction else "INPUT",
                             "use": use.group(1) if use else "SIGNAL", "rects": layer_rects(pin_body)}
            macros[name] = {"size": (dbu(size.group(1)), dbu(size.group(2))),
                            "class": (kind.group(1), kind.group(2)) if kind else ("", None), "pins": pins}
        for name, body in re.findall(r"^VIA (\S+)(?: DEFAULT)?\n(.*?)^END \1\s*$", text, re.M | re.S):
            vias[name] = layer_rects(body)
        for name, body in re.findall(r"^LAYER (\S+)\n(.*?)^END \1\s*$", text, re.M | re.S):
            table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH[^\n]*\n\s*WIDTH 0 ([\d.]+)", body)
            plain = re.search(r"^\s*SPACING ([\d.]+) ;", body, re.M)
            if table or plain:
                spacing[name] = dbu((table or plain).group(1))
    return macros, vias, spacing


def layer_rects(body):
    layers = defaultdict(list)
    layer = None
    for line in body.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer:
            layers[layer].append(tuple(dbu(value) for value in words[1:5]))
    return dict(layers)


def def_vias(text):
    vias = {}
    match = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    for entry in re.split(r"(?m)^\s*- ", match.group(1) if match else "")[1:]:
        name = entry.split()[0]
        fields = dict(re.findall(r"\+ (\w+) ([^+;]*)", entry))
        if "CUTSIZE" not in fields:
            continue
        cut_x, cut_y = map(int, fields["CUTSIZE"].split())
        space_x, space_y = map(int, fields["CUTSPACING"].split())
        rows, columns = map(int, fields.get("ROWCOL", "1 1").split())
        bottom, _, top = fields["LAYERS"].split()
        below_x, below_y, above_x, above_y = map(int, fields["ENCLOSURE"].split())
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        vias[name] = {
            bottom: [(-width // 2 - below_x, -height // 2 - below_y, width // 2 + below_x, height // 2 + below_y)],
            top: [(-width // 2 - above_x, -height // 2 - above_y, width // 2 + above_x, height // 2 + above_y)],
        }
    return vias


# Geometry

def place(rect, x, y, width, height, orient):
    """A rectangle of a cell's LEF in the layout, for the row orientations."""
    x0, y0, x1, y1 = rect
    if orient in ("FS", "S"):
        y0, y1 = height - y1, height - y0
    if orient in ("FN", "S"):
        x0, x1 = width - x1, width - x0
    if orient not in ("N", "FS", "S", "FN"):
        raise ValueError(f"orientation {orient} is not a row's")
    return (x + x0, y + y0, x + x1, y + y1)


def cut_out(pieces, hole):
    """Closed rectangles less an open one."""
    hx0, hy0, hx1, hy1 = hole
    result = []
    for x0, y0, x1, y1 in pieces:
        if hx1 <= x0 or hx0 >= x1 or hy1 <= y0 or hy0 >= y1:
            result.append((x0, y0, x1, y1))
            continue
        if hx0 > x0:
            result.append((x0, y0, hx0, y1))
        if hx1 < x1:
            result.append((hx1, y0, x1, y1))
        if hy0 > y0:
            result.append((max(x0, hx0), y0, min(x1, hx1), hy0))
        if hy1 < y1:
            result.append((max(x0, hx0), hy1, min(x1, hx1), y1))
    return result


def landing(pin_rects, landings, blockers, spacing):
    """Whether some mcon of the landing vias sits on the pin, its li1 pad inside the pin shape, with its li1 and met1
    pads at the layers' spacing from every blocking shape."""
    for pads in landings:
        lx0, ly0, lx1, ly1 = pads[PIN_LAYER][0]
        centres = [(x0 - lx0, y0 - ly0, x1 - lx1, y1 - ly1) for x0, y0, x1, y1 in pin_rects]
        centres = [box for box in centres if box[0] <= box[2] and box[1] <= box[3]]
        for layer, x0, y0, x1, y1 in blockers:
            if layer not in pads:
                continue
            px0, py0, px1, py1 = pads[layer][0]
            gap = spacing[layer]
            centres = cut_out(centres, (x0 - px1 - gap, y0 - py1 - gap, x1 - px0 + gap, y1 - py0 + gap))
            if not centres:
                break
        if centres:
            return True
    return False


def wiring(route, widths, vias):
    """Rectangles of a regular net's wiring, as (layer, x0, y0, x1, y1)."""
    result = []
    for wire in special_wiring(route, widths):
        tokens = re.findall(r"\([^)]*\)|\S+", wire)
        layer, width = tokens[0], int(tokens[1])
        points = [tuple(int(value) for value in token.strip("()").split()) for token in tokens if token.startswith("(")]
        if width == 0:
            (x, y), = points
            for via_layer, rects in vias[tokens[-1]].items():
                result += [(via_layer, x + a, y + b, x + c, y + d) for a, b, c, d in rects]
        else:
            (x1, y1), (x2, y2) = points
            half = width // 2
            result.append((layer, min(x1, x2) - half * (x1 == x2), min(y1, y2) - half * (y1 == y2),
                           max(x1, x2) + half * (x1 == x2), max(y1, y2) + half * (y1 == y2)))
    return result


def special_shapes(entry, vias):
    """Rectangles of a special net's wires and vias."""
    result = []
    for statement in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
        statement = re.sub(r"\+ (SHAPE|MASK|STYLE) \S+", "", statement)
        tokens = re.findall(r"\([^)]*\)|[^\s()]+", statement)
        if len(tokens) < 3 or tokens[0].startswith("("):
            continue
        layer, width = tokens[0], int(tokens[1])
        points = []
        for token in tokens[2:]:
            if token.startswith("("):
                values = token.strip("()").split()
                x = points[-1][0] if values[0] == "*" else int(values[0])
                y = points[-1][1] if values[1] == "*" else int(values[1])
                points.append((x, y))
            elif token in vias and points:
                x, y = points[-1]
                result += [(via_layer, x + a, y + b, x + c, y + d) for via_layer, rects in vias[token].items()
                           for a, b, c, d in rects]
        half = width // 2
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            result.append((layer, min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_in", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--table", required=True)
    parser.add_argument("--limit", type=float, default=200.0, help="farthest allowed distance to a spare, um")
    parser.add_argument("--step", type=float, default=10.0, help="sample step along the rows, um")
    args = parser.parse_args()

    if not Path(args.def_in).is_file():
        raise SystemExit(f"spare table: no DEF {args.def_in}")
    macros, vias, spacing = read_lefs(args.lef)
    landings = [pads for name, pads in vias.items() if name.startswith(LANDING) and PIN_LAYER in pads]
    text = Path(args.def_in).read_text()
    vias.update(def_vias(text))
    if not landings or PIN_LAYER not in spacing or "met1" not in spacing:
        raise SystemExit("spare table: the technology LEF gives no mcon landing or spacing")

    # Rows and cells
    rows = [(int(x), int(y), int(x) + int(count) * int(step)) for x, y, count, step in
            re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    section = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    spares = {}
    cell_count = 0
    cell_area = 0
    spare_area = 0
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", section, re.M):
        if master not in macros:
            raise SystemExit(f"spare table: no LEF for {master}")
        kind, sub = macros[master]["class"]
        if kind != "CORE" or sub in ("SPACER", "WELLTAP"):
            continue
        width, height = macros[master]["size"]
        cell_count += 1
        cell_area += width * height
        if name.startswith(SPARE):
            spares[name] = {"master": master, "x": int(x), "y": int(y), "orient": orient}
            spare_area += width * height
    unknown = sorted(name for name, spare in spares.items() if spare["master"] not in KINDS)
    if not rows or not spares:
        raise SystemExit(f"spare table: {len(rows)} rows and {len(spares)} spare cells in {args.def_in}")

    # Pin shapes of the spares, indexed by row for the wire search
    pins = {}
    by_row = defaultdict(list)
    for name, spare in spares.items():
        macro = macros[spare["master"]]
        width, height = macro["size"]
        for pin, info in macro["pins"].items():
            if info["use"] not in ("SIGNAL", "CLOCK"):
                continue
            rects = [place(rect, spare["x"], spare["y"], width, height, spare["orient"])
                     for rect in info["rects"].get(PIN_LAYER, [])]
            pins[(name, pin)] = {"rects": rects, "direction": info["direction"], "net": None, "blockers": []}
        by_row[spare["y"]].append((spare["x"], spare["x"] + width, name))
    row_height = macros[TIE_CELL]["size"][1]
    spare_rows = sorted(by_row)
    for y in spare_rows:
        by_row[y].sort()
    reach = max(max(abs(v) for v in pads["met1"][0]) for pads in landings) + spacing["met1"]
    widest = max(macros[master]["size"][0] for master in KINDS)

    def near_spares(x0, y0, x1, y1):
        found = set()
        for y in spare_rows[bisect_left(spare_rows, y0 - row_height - reach):bisect_right(spare_rows, y1 + reach)]:
            cells = by_row[y]
            for low, high, name in cells[bisect_left(cells, (x0 - reach - widest,)):]:
                if low > x1 + reach:
                    break
                if high >= x0 - reach:
                    found.add(name)
        return found

    def record(net, shape):
        layer, x0, y0, x1, y1 = shape
        if layer not in (PIN_LAYER, "met1"):
            return
        for name in near_spares(x0, y0, x1, y1):
            for (cell, pin), info in pins_of[name]:
                if net is None or info["net"] != net:
                    info["blockers"].append(shape)

    # Nets: the spares' connections, then every li1 and met1 shape near a spare
    pins_of = defaultdict(list)
    for key, info in pins.items():
        pins_of[key[0]].append((key, info))
    nets = split_section(text, "NETS")[1]
    members = {}
    for entry in nets:
        head = entry[:entry.find("+")] if "+" in entry else entry
        net = entry.split()[1].replace("\\", "")
        connections = [(cell.replace("\\", ""), pin) for cell, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
        if any(cell.startswith(SPARE) for cell, _ in connections):
            members[net] = connections
            for key in connections:
                if key in pins:
                    pins[key]["net"] = net
    rules = nondefault_rules(text)
    for entry in nets:
        route = entry.find("+ ROUTED")
        if route < 0:
            continue
        net = entry.split()[1].replace("\\", "")
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", entry[:route])
        for shape in wiring(entry[route:], rules[rule.group(1)] if rule else {}, vias):
            record(net, shape)
    for entry in split_section(text, "SPECIALNETS")[1]:
        net = entry.split()[1]
        for shape in special_shapes(entry, vias):
            record(net, shape)

    # Ties: every input on a net that a tie cell drives from LO
    low_nets = {net for net, connections in members.items()
                if any(spares.get(cell, {}).get("master") == TIE_CELL and pin == TIE_LOW for cell, pin in connections)}
    untied = sorted(f"{cell}/{pin}" for (cell, pin), info in pins.items()
                    if info["direction"] == "INPUT" and info["net"] not in low_nets)
    clocks = [(cell, info) for (cell, pin), info in pins.items()
              if KINDS.get(spares[cell]["master"]) == FLOP_CLOCK[0] and pin == FLOP_CLOCK[1]]
    clocks_untied = sorted(cell for cell, info in clocks if info["net"] not in low_nets)
    shut = sorted(f"{cell}/{pin}" for (cell, pin), info in pins.items()
                  if not landing(info["rects"], landings, info["blockers"], spacing))

    # Reach: samples along the middle of every row
    samples = []
    for x0, y, x1 in rows:
        xs = np.append(np.arange(x0 / 1000, x1 / 1000, args.step), x1 / 1000)
        samples.append(np.column_stack([xs, np.full(len(xs), (y + row_height / 2) / 1000)]))
    samples = np.concatenate(samples)
    lines = []
    failures = []
    header = f"{'kind':8s} {'cell':28s} {'count':>5s} {'farthest um':>11s} {'at x, y um':>18s} {'pins reachable':>16s}"
    lines += [header, "-" * len(header)]
    for master, kind in KINDS.items():
        cells = [spare for spare in spares.values() if spare["master"] == master]
        kind_pins = [(key, info) for key, info in pins.items() if spares[key[0]]["master"] == master]
        reachable = sum(f"{key[0]}/{key[1]}" not in shut for key, _ in kind_pins)
        if not cells:
            failures.append(f"kind {kind} ({master}): no spare of this kind")
            lines.append(f"{kind:8s} {master:28s} {0:5d} {'-':>11s} {'-':>18s} {'-':>16s}")
            continue
        width, height = macros[master]["size"]
        centres = np.array([((c["x"] + width / 2) / 1000, (c["y"] + height / 2) / 1000) for c in cells])
        nearest = np.concatenate([np.sqrt(((samples[i:i + 20000, None, :] - centres[None, :, :]) ** 2).sum(axis=2))
                                  .min(axis=1) for i in range(0, len(samples), 20000)])
        worst = int(nearest.argmax())
        at = f"{samples[worst][0]:.1f}, {samples[worst][1]:.1f}"
        lines.append(f"{kind:8s} {master:28s} {len(cells):5d} {nearest[worst]:11.1f} {at:>18s} "
                     f"{f'{reachable} of {len(kind_pins)}':>16s}")
        if nearest[worst] > args.limit:
            failures.append(f"kind {kind}: the point {at} lies {nearest[worst]:.1f} um from the nearest spare of its "
                            f"kind, farther than {args.limit:g} um")

    failures += [f"pin {pin}: no mcon lands clear of other nets' li1 and met1" for pin in shut]
    failures += [f"flop {cell}: clock not tied low" for cell in clocks_untied]
    failures += [f"input {pin}: not tied low" for pin in untied if pin.split("/")[0] not in clocks_untied]
    failures += [f"cell {name}: spare of no known kind" for name in unknown]
    groups = {name.split("_")[1] for name in spares}
    lines += [
        "",
        f"groups {len(groups)}, tie nets {len(low_nets)}",
        f"spare cells {len(spares)} of {cell_count:,} cells ({100 * len(spares) / cell_count:.2f}%), "
        f"{spare_area / 1e6:,.1f} of {cell_area / 1e6:,.1f} um2 of cell area ({100 * spare_area / cell_area:.2f}%)",
        f"flop clocks tied low {len(clocks) - len(clocks_untied)} of {len(clocks)}, inputs tied low "
        f"{sum(info['direction'] == 'INPUT' for info in pins.values()) - len(untied)} of "
        f"{sum(info['direction'] == 'INPUT' for info in pins.values())}",
        f"limit {args.limit:g} um from every point of the rows to a spare of each kind, sampled every "
        f"{args.step:g} um along the middle of each row ({len(samples):,} points)",
        "result " + ("PASS" if not failures else f"FAIL ({len(failures)})"),
    ]
    lines += failures
    table = [f"# generated by scripts/spare_table.py from {args.def_in}"] + lines
    Path(args.table).write_text("\n".join(table) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
