#!/usr/bin/env python3
"""Spare-cell groups of release 1.4, planned on a routed DEF (1.3's, or 1.4's after its own placement).

We lay a regular grid over the standard-cell area (the rows, which the floorplan cut around the macros and their
halos), try several pitches and offsets, fill any hole with points of the grid at half the pitch and drop every
point that the coverage does not need. Each group is placed as near its point as it can be, in stretches of fill
that no li1 or met1 signal wire crosses, clear of the rx capture flops and clk_core's trunk. The coverage is judged
on the cells' real places, so that every point of the standard-cell area has a spare of each kind within LIMIT.
"""

import argparse
import itertools
import json
import math
import re
import sys
from bisect import bisect_left
from collections import defaultdict
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from eco_hold import nondefault_rules, special_wiring, split_section  # noqa: E402

PREFIX = "sky130_fd_sc_hd__"
KINDS = [
    ("sdfxtp", "sdfxtp_1"),
    ("xor2", "xor2_2"),
    ("mux2", "mux2_2"),
    ("a21oi", "a21oi_2"),
    ("o21ai", "o21ai_2"),
    ("and2", "and2_2"),
    ("nand2", "nand2_2"),
    ("nor2", "nor2_2"),
    ("or2", "or2_2"),
    ("buf", "buf_2"),
    ("inv", "inv_2"),
]
TIE = ("tie", "conb_1")
FILL_CELLS = {PREFIX + name for name in ("fill_1", "fill_2", "fill_4", "fill_8")}

LIMIT = 200.0
STEP = 10.0
# The grid search takes each group as the place of its widest cell, and aims this much short of the limit for
# the rest of the group's cells.
SPREAD = 5.0
SEARCH_ROW_STRIDE = 4
OFFSETS = (0.0, 0.25, 0.5, 0.75)
FULL_TRIALS = 8
GROUP_REACH = 20.0
RING_STEP = 10.0
RING_COUNT = 10
TIE_REACH = 50.0

LOW_LAYERS = {"li1", "met1"}
RAIL = 240

CAPTURE_UNIT = "u_capture."
CAPTURE_REACH = 50.0
CAPTURE_CLEARANCE = 20.0
FLOP = re.compile(PREFIX + r"(s|e|se)?df")
TRUNK_RULE = "clock_trunk"
CLOCK_PORT = "clk_core"
TRUNK_CLEARANCE = 10.0


# LEF

def read_lefs(paths):
    macros = {}
    vias = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                use = re.search(r"USE\s+(\w+)", pin_body)
                pins[pin] = {"direction": direction.group(1) if direction else "INPUT",
                             "use": use.group(1) if use else "SIGNAL"}
            macros[name] = {"size": (dbu(size.group(1)), dbu(size.group(2))),
                            "class": kind.group(1) if kind else "", "pins": pins}
        for name, body in re.findall(r"^VIA (\S+)(?: DEFAULT)?\n(.*?)^END \1\s*$", text, re.M | re.S):
            vias[name] = via_layers(body)
    return macros, vias


def via_layers(body):
    layers = defaultdict(list)
    layer = None
    for line in body.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            layers[layer].append(tuple(dbu(value) for value in words[1:5]))
    return dict(layers)


def dbu(value):
    return int(round(float(value) * 1000))


def def_vias(text):
    """Vias that the DEF generates from a rule: the metal of both layers around the cut array."""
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


# DEF

def read_def(path):
    text = Path(path).read_text()
    rows = []
    for name, x, y, orient, count, step in re.findall(
            r"^ROW (\S+) \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        rows.append({"name": name, "x": int(x), "y": int(y), "orient": orient, "sites": int(count),
                     "site": int(step)})
    components = []
    for name, master, status, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)[^;]*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", 
            text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")], re.M):
        components.append((name.replace("\\", ""), master, int(x), int(y), orient))
    return text, rows, components


def shapes(entry, rules, vias):
    """Every rectangle of a net's regular wiring, as (layer, x0, y0, x1, y1)."""
    route = entry.find("+ ROUTED")
    if route < 0:
        return []
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", entry[:route])
    result = []
    for wire in special_wiring(entry[route:], rules[rule.group(1)] if rule else {}):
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


def merge(spans):
    merged = []
    for low, high in sorted(spans):
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return merged


def subtract(runs, spans):
    free = []
    for x0, x1 in runs:
        cursor = x0
        for low, high in spans:
            if high <= cursor or low >= x1:
                continue
            if low > cursor:
                free.append([cursor, low])
            cursor = max(cursor, high)
        if cursor < x1:
            free.append([cursor, x1])
    return free


def clusters(points, reach):
    """Single-linkage clusters of points within reach of each other, as bounding boxes."""
    groups = []
    for point in points:
        near = [group for group in groups if any(math.dist(point, other) <= reach for other in group)]
        for group in near:
            groups.remove(group)
        groups.append(sum(near, []) + [point])
    return [(min(p[0] for p in g), min(p[1] for p in g), max(p[0] for p in g), max(p[1] for p in g)) for g in groups]


class Sites:
    """Free stretches of each row: runs of abutting fill minus wired spans and keep-outs, on whole sites."""

    def __init__(self, rows, height, site, origin):
        self.rows = rows
        self.height = height
        self.site = site
        self.origin = origin
        self.ys = sorted(rows)

    def best(self, width, tx, ty):
        """The place nearest to (tx, ty) in um for a cell of this width, measured from the cell's centre."""
        best = None
        middle = bisect_left(self.ys, ty * 1000 - self.height / 2)
        below, above = middle - 1, middle
        while below >= 0 or above < len(self.ys):
            up = above < len(self.ys) and (below < 0 or self.ys[above] - ty * 1000 <= ty * 1000 - self.ys[below])
            y = self.ys[above] if up else self.ys[below]
            if up:
                above += 1
            else:
                below -= 1
            dy = abs((y + self.height / 2) / 1000 - ty)
            if best and dy >= best[0]:
                break
            spans = self.rows[y]
            target = tx * 1000 - width / 2
            start = bisect_left(spans, [target])
            for indices in (range(start, len(spans)), range(start - 1, -1, -1)):
                for index in indices:
                    x0, x1 = spans[index]
                    if best and min(abs(x0 - target), abs(x1 - width - target)) / 1000 > best[0] and \
                            not x0 <= target <= x1 - width:
                        break
                    if x1 - x0 < width:
                        continue
                    x = min(max(target, x0), x1 - width)
                    x = x0 + round((x - x0) / self.site) * self.site
                    x = min(max(x, x0), x1 - width)
                    cost = math.hypot((x + width / 2) / 1000 - tx, dy)
                    if best is None or cost < best[0]:
                        best = (cost, int(x), y)
        return best

    def trial(self):
        self.saved = {}

    def undo(self):
        self.rows.update(self.saved)
        self.saved = None

    def take(self, x, y, width):
        if getattr(self, "saved", None) is not None and y not in self.saved:
            self.saved[y] = [list(span) for span in self.rows[y]]
        spans = self.rows[y]
        for index, (x0, x1) in enumerate(spans):
            if x0 <= x and x + width <= x1:
                pieces = [piece for piece in ([x0, x], [x + width, x1]) if piece[1] - piece[0] >= self.site]
                spans[index:index + 1] = pieces
                return
        raise ValueError(f"no free span holds {width} at {x} in row {y}")


def row_samples(rows, height):
    """Points along the middle of every row, STEP apart and at both ends, sorted by x."""
    points = []
    for row in rows:
        x0 = row["x"] / 1000
        x1 = (row["x"] + row["sites"] * row["site"]) / 1000
        xs = np.append(np.arange(x0, x1, STEP), x1)
        points.append(np.column_stack([xs, np.full(len(xs), (row["y"] + height / 2) / 1000)]))
    points = np.concatenate(points)
    return points[np.argsort(points[:, 0], kind="stable")]


def covered(samples, points, radius):
    """Which points lie within radius of each sample, as a samples x points matrix. Samples come sorted by x."""
    matrix = np.zeros((len(samples), len(points)), bool)
    for column, (x, y) in enumerate(points):
        low, high = np.searchsorted(samples[:, 0], [x - radius, x + radius])
        near = samples[low:high]
        matrix[low:high, column] = (near[:, 0] - x) ** 2 + (near[:, 1] - y) ** 2 <= radius ** 2
    return matrix


def farthest(samples, points, size=20000):
    """The largest distance from a sample to its nearest point, and that sample."""
    nearest = np.concatenate([np.sqrt(((samples[i:i + size, None, :] - points[None, :, :]) ** 2).sum(axis=2)).min(axis=1)
                              for i in range(0, len(samples), size)])
    return float(nearest.max()), samples[int(nearest.argmax())]


def fill_in(matrices, candidates):
    """Candidates added, most uncovered samples first, until every sample is covered in every matrix. candidates
    holds a matrix for each kind too. Returns the added indices, or None if the candidates cannot cover."""
    uncovered = [~matrix.any(axis=1) for matrix in matrices]
    added = []
    while any(mask.any() for mask in uncovered):
        gain = sum(candidate[mask].sum(axis=0) for candidate, mask in zip(candidates, uncovered))
        best = int(np.argmax(gain))
        if gain[best] == 0:
            return None
        added.append(best)
        for candidate, mask in zip(candidates, uncovered):
            mask &= ~candidate[:, best]
    return added


def prune(matrices, preferred):
    """Columns dropped one at a time while every sample stays covered in every matrix. The columns that are not
    preferred go first, then those that cover the fewest samples."""
    counts = [matrix.sum(axis=1) for matrix in matrices]
    sizes = sum(matrix.sum(axis=0) for matrix in matrices)
    keep = list(range(matrices[0].shape[1]))
    while True:
        needed = np.zeros(len(keep), bool)
        for matrix, count in zip(matrices, counts):
            needed |= matrix[count == 1][:, keep].any(axis=0)
        free = [keep[i] for i in np.where(~needed)[0]]
        if not free:
            return keep
        drop = min(free, key=lambda j: (preferred[j], sizes[j]))
        keep.remove(drop)
        for matrix, count in zip(matrices, counts):
            count -= matrix[:, drop]


def lattice(area, pitch, offset, staggered):
    """Points of a square or staggered grid over the area's box, with a margin of half a pitch."""
    x0, y0, x1, y1 = area
    dy = pitch * math.sqrt(3) / 2 if staggered else pitch
    points = []
    row = 0
    y = y0 + offset[1] * dy - dy
    while y <= y1 + dy / 2:
        shift = pitch / 2 if staggered and row % 2 else 0.0
        x = x0 + (offset[0] * pitch + shift) % pitch - pitch
        while x <= x1 + pitch / 2:
            if y >= y0 - dy / 2 and x >= x0 - pitch / 2:
                points.append((round(x, 2), round(y, 2)))
            x += pitch
        y += dy
        row += 1
    return points


def layout(def_in, lefs):
    """The routed layout's rows, free stretches, keep-outs and figures."""
    macros, vias = read_lefs(lefs)
    text, rows, components = read_def(def_in)
    vias.update(def_vias(text))
    height = macros[PREFIX + TIE[1]]["size"][1]
    site = rows[0]["site"]
    origin = min(row["x"] for row in rows)

    # Standard-cell area and macros
    row_boxes = [(r["x"], r["y"], r["x"] + r["sites"] * r["site"], r["y"] + height) for r in rows]
    core = (min(b[0] for b in row_boxes), min(b[1] for b in row_boxes),
            max(b[2] for b in row_boxes), max(b[3] for b in row_boxes))
    macro_boxes = []
    for name, master, x, y, orient in components:
        if macros.get(master, {}).get("class") == "BLOCK":
            width, tall = macros[master]["size"]
            if orient in ("E", "W", "FE", "FW"):
                width, tall = tall, width
            macro_boxes.append((name, (x, y, x + width, y + tall)))
    gaps = []
    for _, (mx0, my0, mx1, my1) in macro_boxes:
        for bx0, by0, bx1, by1 in row_boxes:
            if bx0 < mx1 and mx0 < bx1 and by0 < my1 and my0 < by1:
                raise SystemExit(f"spare plan: a row overlaps the macro at {mx0 / 1000} {my0 / 1000}")
            if by0 < my1 and my0 < by1:
                gaps.append(max(mx0 - bx1, bx0 - mx1))
    halo = min(gap for gap in gaps if gap >= 0) / 1000
    row_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in row_boxes) / 1e6
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / 1e6
    print(f"spare plan: {len(rows)} rows, standard-cell area {row_area:,.0f} um2 of a {core_area:,.0f} um2 core, "
          f"{len(macro_boxes)} macros, rows end {halo:.2f} um from them")

    # Fill, rx capture flops
    fill = defaultdict(list)
    capture = []
    for name, master, x, y, orient in components:
        if master in FILL_CELLS:
            fill[y].append((x, x + macros[master]["size"][0]))
        elif name.startswith(CAPTURE_UNIT) and FLOP.match(master):
            width = macros[master]["size"][0]
            capture.append(((x + width / 2) / 1000, (y + height / 2) / 1000))
    keepout = [(x0 - CAPTURE_CLEARANCE, y0 - CAPTURE_CLEARANCE, x1 + CAPTURE_CLEARANCE, y1 + CAPTURE_CLEARANCE)
               for x0, y0, x1, y1 in clusters(capture, CAPTURE_REACH)]
    capture_boxes = list(keepout)
    print(f"spare plan: {len(capture)} rx capture flops in {len(capture_boxes)} regions")

    # Wires over the rows, and clk_core's trunk
    rules = nondefault_rules(text)
    blocked = defaultdict(list)
    row_ys = sorted(fill)
    trunk_cells = set()
    trunk_boxes = []
    for entry in split_section(text, "NETS")[1]:
        head = entry[:entry.find("+")] if "+" in entry else entry
        trunk = f"NONDEFAULTRULE {TRUNK_RULE}" in entry[:entry.find("+ ROUTED")] or f"( PIN {CLOCK_PORT} )" in head
        if trunk:
            trunk_cells.update(name.replace("\\", "") for name, _ in re.findall(r"\( (\S+) (\S+) \)", head))
        for layer, x0, y0, x1, y1 in shapes(entry, rules, vias):
            if trunk:
                trunk_boxes.append((x0 / 1000, y0 / 1000, x1 / 1000, y1 / 1000))
            if layer not in LOW_LAYERS:
                continue
            first = bisect_left(row_ys, y0 - height)
            for y in row_ys[first:]:
                if y >= y1:
                    break
                if y0 < y + height - RAIL and y1 > y + RAIL:
                    blocked[y].append((x0, x1))
    trunk_cells.discard("PIN")
    for name, master, x, y, orient in components:
        if name in trunk_cells:
            width, tall = macros[master]["size"]
            trunk_boxes.append((x / 1000, y / 1000, (x + width) / 1000, (y + tall) / 1000))
    keepout += [(x0 - TRUNK_CLEARANCE, y0 - TRUNK_CLEARANCE, x1 + TRUNK_CLEARANCE, y1 + TRUNK_CLEARANCE)
                for x0, y0, x1, y1 in trunk_boxes]
    print(f"spare plan: clk_core trunk of {len(trunk_cells)} cells and {len(trunk_boxes)} shapes")

    keep_rows = defaultdict(list)
    for x0, y0, x1, y1 in keepout:
        for y in row_ys[bisect_left(row_ys, y0 * 1000 - height):]:
            if y >= y1 * 1000:
                break
            keep_rows[y].append((x0 * 1000, x1 * 1000))
    free_rows = {}
    free_total = 0
    for y in row_ys:
        runs = merge(fill[y])
        runs = subtract(runs, merge(blocked[y] + keep_rows[y]))
        aligned = []
        for x0, x1 in runs:
            x0 = origin + math.ceil((x0 - origin) / site) * site
            x1 = origin + math.floor((x1 - origin) / site) * site
            if x1 > x0:
                aligned.append([int(x0), int(x1)])
        free_rows[y] = aligned
        free_total += sum(x1 - x0 for x0, x1 in aligned)
    print(f"spare plan: {free_total / 1000 / (site / 1000):,.0f} free sites in stretches of fill without li1 or "
          f"met1 signal wires")
    orient = {row["y"]: row["orient"] for row in rows}
    return argparse.Namespace(macros=macros, rows=rows, height=height, site=site, origin=origin, core=core,
                              halo=halo, row_area=row_area, capture_boxes=capture_boxes,
                              trunk_cells=trunk_cells, free_rows=free_rows, orient=orient)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_in", required=True, help="routed layout (DEF)")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    design = layout(args.def_in, args.lef)
    macros, rows, height, site, origin = design.macros, design.rows, design.height, design.site, design.origin
    core, halo, row_area = design.core, design.halo, design.row_area
    capture_boxes, trunk_cells = design.capture_boxes, design.trunk_cells
    free_rows, orient = design.free_rows, design.orient

    # Grid search
    # Each group stands at the place of its widest cell here. A grid point whose group lands far away, beside a
    # macro, can leave a hole, which the nearest points of the grid at half the pitch fill in.
    samples = row_samples(rows, height)
    bound = math.hypot(STEP / 2, height / 2000)
    coarse = row_samples([row for row in rows if row["y"] // height % SEARCH_ROW_STRIDE == 0], height)
    area = tuple(value / 1000 for value in core)
    widest = max(macros[PREFIX + cell]["size"][0] for _, cell in KINDS)
    sites = Sites(free_rows, height, site, origin)
    reach = LIMIT - bound

    def anchors(points):
        places = [sites.best(widest, px, py) for px, py in points]
        return np.array([((x + widest / 2) / 1000, (y + height / 2) / 1000) for _, x, y in places])

    trials = []
    for staggered, pitches in ((True, range(280, 361, 5)), (False, range(240, 301, 10))):
        for pitch in pitches:
            for offset in itertools.product(OFFSETS, repeat=2):
                grid = lattice(area, pitch, offset, staggered)
                half = lattice(area, pitch / 2, (2 * offset[0] % 1, 2 * offset[1] % 1), staggered)
                taken = np.array(grid)
                half = [point for point in half if np.hypot(*(taken - point).T).min() > 1]
                grid_cover = covered(coarse, anchors(grid), reach - SPREAD)
                half_cover = covered(coarse, anchors(half), reach - SPREAD)
                added = fill_in([grid_cover], [half_cover])
                if added is None:
                    continue
                kept = prune([np.concatenate([grid_cover, half_cover[:, added]], axis=1)],
                             [True] * len(grid) + [False] * len(added))
                trials.append({"estimate": len(kept), "pitch": pitch, "staggered": staggered, "offset": offset,
                               "grid": grid, "half": half})
    trials.sort(key=lambda trial: (trial["estimate"], trial["pitch"]))
    print("spare plan: grid trials, groups at the widest cell (best 8): " + ", ".join(
        f"{t['estimate']} ({'staggered' if t['staggered'] else 'square'} {t['pitch']} um)" for t in trials[:8]))

    # The best few trials again with every group placed
    def place(free, point):
        """A group as near its grid point as it goes, with every cell within GROUP_REACH of the group's middle.
        Where the free sites around the point are too scattered for that, points on rings around it are tried, and
        a point without such a place gets no group."""
        for ring in range(RING_COUNT):
            for turn in range(max(1, 8 * ring)):
                angle = 2 * math.pi * turn / max(1, 8 * ring)
                start = (point[0] + ring * RING_STEP * math.cos(angle), point[1] + ring * RING_STEP * math.sin(angle))
                free.trial()
                placed = []
                for kind, cell in KINDS + [TIE]:
                    width = macros[PREFIX + cell]["size"][0]
                    target = tuple(np.mean([c["centre"] for c in placed], axis=0)) if placed else start
                    _, x, y = free.best(width, *target)
                    free.take(x, y, width)
                    placed.append({"kind": kind, "master": PREFIX + cell, "x": x, "y": y, "orient": orient[y],
                                   "centre": ((x + width / 2) / 1000, (y + height / 2) / 1000)})
                middle = np.mean([c["centre"] for c in placed], axis=0)
                if max(math.dist(c["centre"], middle) for c in placed) <= GROUP_REACH:
                    free.saved = None
                    return {"grid": point, "cells": placed}
                free.undo()
        return None

    def centres(groups, kind):
        return np.array([[c["centre"] for c in g["cells"] if c["kind"] == kind][0] for g in groups])

    def cover(points, groups):
        return [covered(points, centres(groups, kind), reach) for kind in kinds]

    kinds = [kind for kind, _ in KINDS + [TIE]]
    best = None
    for trial in trials[:FULL_TRIALS]:
        free = Sites({y: [list(span) for span in spans] for y, spans in free_rows.items()}, height, site, origin)
        grid = [dict(group, on_grid=True) for group in (place(free, point) for point in trial["grid"]) if group]
        half = [dict(group, on_grid=False) for group in (place(free, point) for point in trial["half"]) if group]
        added = fill_in(cover(coarse, grid), cover(coarse, half))
        if added is None:
            continue
        groups = grid + [half[i] for i in added]
        groups = [groups[i] for i in prune(cover(coarse, groups), [g["on_grid"] for g in groups])]

        # Every row's samples; holes between the rows of the search take more groups
        chosen = {id(group) for group in groups}
        spare = [group for group in half if id(group) not in chosen]
        matrices = cover(samples, groups)
        holes = [~matrix.any(axis=1) for matrix in matrices]
        more = fill_in(matrices, cover(samples, spare)) if any(hole.any() for hole in holes) else []
        if more is None:
            continue
        groups += [spare[i] for i in more]
        groups = [groups[i] for i in prune(cover(samples, groups), [g["on_grid"] for g in groups])]
        print(f"spare plan: {'staggered' if trial['staggered'] else 'square'} grid at {trial['pitch']} um, offset "
              f"{trial['offset'][0]:.2f} {trial['offset'][1]:.2f}: {trial['estimate']} groups at the widest cell, "
              f"{len(groups)} placed")
        if best is None or len(groups) < len(best["groups"]):
            best = dict(trial, groups=groups, free=free)
    if best is None:
        raise SystemExit("spare plan: no grid covers the standard-cell area")
    groups = best["groups"]

    # Names and tie nets, with another tie where a cell lies beyond the first one's reach
    groups.sort(key=lambda g: (round(g["grid"][1]), g["grid"][0]))
    digits = max(2, len(str(len(groups) - 1)))
    cells_out = []
    extra_ties = 0
    tie_width = macros[PREFIX + TIE[1]]["size"][0]
    for number, group in enumerate(groups):
        name = f"g{number:0{digits}d}"
        group["name"] = name
        ties = [cell for cell in group["cells"] if cell["kind"] == TIE[0]]
        ties[0]["name"] = f"spare_{name}_tie"
        for cell in group["cells"]:
            if cell["kind"] == TIE[0]:
                continue
            if min(math.dist(cell["centre"], tie["centre"]) for tie in ties) > TIE_REACH:
                _, x, y = best["free"].best(tie_width, *cell["centre"])
                best["free"].take(x, y, tie_width)
                tie = {"kind": TIE[0], "master": PREFIX + TIE[1], "x": x, "y": y, "orient": orient[y],
                       "centre": ((x + tie_width / 2) / 1000, (y + height / 2) / 1000),
                       "name": f"spare_{name}_tie{len(ties)}"}
                ties.append(tie)
                group["cells"].append(tie)
                extra_ties += 1
        for tie in ties:
            tie["net"] = f"{tie['name']}_low"
        for cell in group["cells"]:
            if cell["kind"] != TIE[0]:
                cell["name"] = f"spare_{name}_{cell['kind']}"
                cell["net"] = min(ties, key=lambda tie: math.dist(cell["centre"], tie["centre"]))["net"]
            cells_out.append(cell)

    # Coverage on the real places
    coverage = {}
    for kind in kinds:
        distance, _ = farthest(samples, np.array([c["centre"] for c in cells_out if c["kind"] == kind]))
        coverage[kind] = round(distance, 1)
    worst = max(coverage.values())
    if worst + bound > LIMIT:
        raise SystemExit(f"spare plan: a sample lies {worst:.1f} um from a spare, over the limit")
    offsets = [math.dist(g["grid"], centres([g], KINDS[0][0])[0]) for g in groups]
    spreads = [max(math.dist(c["centre"], centres([g], KINDS[0][0])[0]) for c in g["cells"]) for g in groups]
    spare_area = sum(macros[c["master"]]["size"][0] * height for c in cells_out) / 1e6
    grid_kind = "staggered" if best["staggered"] else "square"
    on_grid = sum(g["on_grid"] for g in groups)
    print(f"spare plan: {len(groups)} groups ({on_grid} on the grid, {len(groups) - on_grid} at half pitch), "
          f"{len(cells_out)} cells with {extra_ties} extra ties, on a {grid_kind} grid at {best['pitch']} um of "
          f"{len(best['grid'])} points")
    print(f"spare plan: flops {np.median(offsets):.1f} um from their grid point (median), {max(offsets):.1f} at most; "
          f"cells {np.median(spreads):.1f} um from their flop (median), {max(spreads):.1f} at most; "
          f"farthest sample {worst:.1f} um from a spare of its kind, +{bound:.1f} between samples")

    lines = ["# generated by flow_1_4/spare_plan.py", "", "# name master x y orient tie_net, in database units",
             "set spare_cells {"]
    for cell in cells_out:
        lines.append(f"    {{{cell['name']} {cell['master']} {cell['x']} {cell['y']} {cell['orient']} {cell['net']}}}")
    lines.append("}")
    Path(args.tcl).write_text("\n".join(lines) + "\n")

    summary = {
        "generated_by": "flow_1_4/spare_plan.py",
        "standard_cell_area_um2": round(row_area),
        "core_um": [round(value, 2) for value in area],
        "macro_halo_um": halo,
        "rx_capture_keepout_um": [[round(v, 2) for v in box] for box in capture_boxes],
        "trunk_cells": sorted(trunk_cells),
        "grid": {"kind": grid_kind, "pitch_um": best["pitch"], "offset": best["offset"], "points": len(best["grid"]),
                 "groups_at_search": best["estimate"]},
        "limit_um": LIMIT,
        "sample_step_um": STEP,
        "sample_bound_um": round(bound, 2),
        "farthest_um": coverage,
        "spare_cells": len(cells_out),
        "spare_area_um2": round(spare_area, 1),
        "groups": [{"name": g["name"], "grid": g["grid"], "on_grid": g["on_grid"],
                    "cells": [{k: c[k] for k in ("name", "master", "x", "y", "orient", "net")} for c in g["cells"]]}
                   for g in groups],
    }
    Path(args.json).write_text(json.dumps(summary, indent=1) + "\n")


if __name__ == "__main__":
    main()
