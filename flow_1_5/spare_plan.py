#!/usr/bin/env python3
"""Release 1.5's spare groups, planned on the detailed placement by release 1.4's planner.

1.4's planner takes free sites from the fill of a routed layout. Here a filled copy of the placement stands in for
it (flow_1_5/spare_sites.tcl), and clk_core's trunk, which has no wires yet, is kept clear by its planned buffers
and the straight runs between them, north or south first and then east or west, as the trunk plan lays them.
"""

import argparse
import json
import math
import sys
from bisect import bisect_left
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow_1_4"))
import spare_plan  # noqa: E402


def trunk_boxes(path):
    """Boxes in um of the planned trunk's buffers and runs, with the names of its buffers."""
    plan = json.loads(Path(path).read_text())
    buffers = {item["name"]: item for item in plan["buffers"]}
    boxes = []
    for item in plan["buffers"]:
        x, y = item["at"]
        boxes.append((x, y, x, y))
        if item["parent"] == "port":
            boxes.append((x, 0.0, x, y))
            continue
        px, py = buffers[item["parent"]]["at"]
        boxes.append((px, min(py, y), px, max(py, y)))
        boxes.append((min(px, x), y, max(px, x), y))
    return boxes, sorted(buffers)


def main():
    parser = argparse.ArgumentParser(add_help=False)
    parser.add_argument("--trunk", required=True, help="trunk plan (JSON from flow/clock_trunk.py)")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args, rest = parser.parse_known_args()
    boxes, names = trunk_boxes(args.trunk)
    clearance = spare_plan.TRUNK_CLEARANCE

    planned = spare_plan.layout
    tie = spare_plan.PREFIX + spare_plan.TIE[1]
    sites = []

    def layout(def_in, lefs):
        design = planned(def_in, lefs)
        height, site, origin = design.height, design.site, design.origin
        row_ys = sorted(design.free_rows)
        spans = {}
        for x0, y0, x1, y1 in boxes:
            x0, y0, x1, y1 = x0 - clearance, y0 - clearance, x1 + clearance, y1 + clearance
            for y in row_ys[bisect_left(row_ys, y0 * 1000 - height):]:
                if y >= y1 * 1000:
                    break
                spans.setdefault(y, []).append((x0 * 1000, x1 * 1000))
        before = sum(x1 - x0 for runs in design.free_rows.values() for x0, x1 in runs)
        for y, blocked in spans.items():
            aligned = []
            for x0, x1 in spare_plan.subtract(design.free_rows[y], spare_plan.merge(blocked)):
                x0 = origin + math.ceil((x0 - origin) / site) * site
                x1 = origin + math.floor((x1 - origin) / site) * site
                if x1 > x0:
                    aligned.append([int(x0), int(x1)])
            design.free_rows[y] = aligned
        after = sum(x1 - x0 for runs in design.free_rows.values() for x0, x1 in runs)
        design.trunk_cells = set(names)

        # A tie cell needs a free site on either side (npc.2), which the later legalizations keep as padding. The
        # planner is given the tie one site wider on each side, and the cell then moves one site in.
        width, tall = design.macros[tie]["size"]
        design.macros[tie] = dict(design.macros[tie], size=(width + 2 * site, tall))
        sites.append(site)
        print(f"spare plan: clk_core trunk planned with {len(names)} buffers, {len(boxes)} keep-outs taking "
              f"{(before - after) / site:,.0f} of {before / site:,.0f} free sites")
        return design

    spare_plan.layout = layout
    sys.argv = [sys.argv[0], "--tcl", args.tcl, "--json", args.json] + rest
    spare_plan.main()

    site = sites[0]
    lines = Path(args.tcl).read_text().splitlines()
    for index, line in enumerate(lines):
        fields = line.split()
        if len(fields) == 6 and fields[1] == tie:
            fields[2] = str(int(fields[2]) + site)
            lines[index] = "    " + " ".join(fields)
    Path(args.tcl).write_text("\n".join(lines) + "\n")
    plan = json.loads(Path(args.json).read_text())
    for group in plan["groups"]:
        for cell in group["cells"]:
            if cell["master"] == tie:
                cell["x"] += site
    Path(args.json).write_text(json.dumps(plan, indent=1) + "\n")


if __name__ == "__main__":
    main()
