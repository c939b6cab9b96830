#!/usr/bin/env python3
"""Trunk and H-tree of clk_core and the local tree of rx_clk, planned from the placed sinks as Tcl data."""

import argparse
import csv
import json
import math
import sys
from pathlib import Path

CLOCK = "clk_core"
TRUNK_INVERTER = "sky130_fd_sc_hd__clkinv_16"
TRUNK_BUFFER = "sky130_fd_sc_hd__clkbuf_16"
TAP_CELL = "sky130_fd_sc_hd__clkbuf_16"
UNIT_GROUP_CELL = "sky130_fd_sc_hd__clkbuf_16"
UNIT_GROUP_SIZE = 16
UNIT_GROUP_SPAN = 400.0
UNIT_GROUPS_PER_ROOT = 12
MACRO_CLEARANCE = 12.0
PIN_INSET = 12.0

# At the slow corner a clkbuf_16 stage costs about 0.2 ns before its load counts, so the trunk has as few
# stages as the 1 ns slew limit allows: a stage drives at most this much of the trunk's wire (0.35 pF).
SEGMENT = 2000.0

LOCAL_CLOCKS = ("rx_clk",)
LOCAL_REACH = 1.5
PIN_REACH = 100.0

# rx_clk: the root at the pin drives the capture flops' short branch and the leaves of the rest of the
# domain, each of at most 32 registers.
RX_CLOCK = "rx_clk"
RX_LEAF_SIZE = 32
RX_ROOT_CELL = "sky130_fd_sc_hd__clkbuf_16"
RX_LEAF_CELL = "sky130_fd_sc_hd__clkbuf_16"
RX_CAPTURE_CELL = "sky130_fd_sc_hd__clkbuf_4"


def read_sinks(path, clock):
    with open(path) as file:
        rows = [row for row in csv.DictReader(file, delimiter="\t") if row["clock"] == clock]
    for row in rows:
        row["x"] = float(row["x"])
        row["y"] = float(row["y"])
        row["weight"] = max(1, int(row["weight"]))
    return rows


def split(sinks, axis):
    """Two halves of equal weight along one axis."""
    ordered = sorted(sinks, key=lambda sink: (sink[axis], sink["instance"], sink["pin"]))
    total = sum(sink["weight"] for sink in ordered)
    running = 0
    for index, sink in enumerate(ordered):
        running += sink["weight"]
        if running * 2 >= total:
            return ordered[:index + 1], ordered[index + 1:]
    return ordered, []


def quarters(sinks):
    west, east = split(sinks, "x")
    return [half for side in (west, east) for half in split(side, "y")]


def centroid(sinks):
    total = sum(sink["weight"] for sink in sinks)
    return (sum(sink["x"] * sink["weight"] for sink in sinks) / total,
            sum(sink["y"] * sink["weight"] for sink in sinks) / total)


def unit_groups(sinks):
    """Unit gates halved along the longer side of their box until each group has at most UNIT_GROUP_SIZE gates
    within UNIT_GROUP_SPAN (half the perimeter of their box)."""
    width = max(sink["x"] for sink in sinks) - min(sink["x"] for sink in sinks)
    height = max(sink["y"] for sink in sinks) - min(sink["y"] for sink in sinks)
    if len(sinks) < 2 or (len(sinks) <= UNIT_GROUP_SIZE and width + height <= UNIT_GROUP_SPAN):
        return [sinks]
    axis = "x" if width >= height else "y"
    ordered = sorted(sinks, key=lambda sink: (sink[axis], sink["instance"]))
    half = len(ordered) // 2
    return unit_groups(ordered[:half]) + unit_groups(ordered[half:])


def regions(parts):
    """Groups of unit gates halved by their centroids along the longer side until each region has at most
    UNIT_GROUPS_PER_ROOT groups, or as many as --unit-groups-per-root gives."""
    if len(parts) <= UNIT_GROUPS_PER_ROOT:
        return [parts]
    points = [centroid(part) for part in parts]
    width = max(x for x, _ in points) - min(x for x, _ in points)
    height = max(y for _, y in points) - min(y for _, y in points)
    axis = 0 if width >= height else 1
    ordered = [part for _, part in sorted(zip(points, parts), key=lambda item: (item[0][axis], item[0]))]
    half = len(ordered) // 2
    return regions(ordered[:half]) + regions(ordered[half:])


def middle(points):
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


def local_moves(sinks, pin):
    """Sinks of a local clock that lie far beyond the rest of its domain, with a place among the rest.

    The placer may leave a reset synchronizer or a lockup latch of the domain near the pins it talks to,
    a millimetre away, and the local tree would then have to reach out to it. Sinks beside the clock's
    own pin, such as the capture flops, stay where they are.
    """
    rest = [sink for sink in sinks if abs(sink["x"] - pin[0]) + abs(sink["y"] - pin[1]) > PIN_REACH]
    x, y = centroid(rest)
    distance = {sink["instance"]: abs(sink["x"] - x) + abs(sink["y"] - y) for sink in rest}
    ordered = sorted(distance.values())
    limit = LOCAL_REACH * ordered[int(0.9 * (len(ordered) - 1))]
    near = [sink for sink in rest if distance[sink["instance"]] <= limit]
    x, y = centroid(near)
    return [(sink["instance"], round(x, 2), round(y, 2)) for sink in rest if distance[sink["instance"]] > limit]


def rx_tree(sinks, pin, moves, core):
    """Root at the pin, one branch to the capture flops and one leaf to each group of the rest of the domain."""
    moved = {instance: (x, y) for instance, x, y in moves}
    for sink in sinks:
        if sink["instance"] in moved:
            sink["x"], sink["y"] = moved[sink["instance"]]
    capture = [sink for sink in sinks if abs(sink["x"] - pin[0]) + abs(sink["y"] - pin[1]) <= PIN_REACH]
    rest = [sink for sink in sinks if sink not in capture]
    groups = [rest]
    while max(len(group) for group in groups) > RX_LEAF_SIZE:
        groups = [half for group in groups for half in split(group, "x" if len(groups).bit_length() % 2 else "y")]
    leaves = [{"name": f"rx_clock_leaf_{index}", "cell": RX_LEAF_CELL, "at": centroid(group), "sinks": group,
               "parent": "rx_clock_root"} for index, group in enumerate(groups)]
    buffers = [
        {"name": "rx_clock_root", "cell": RX_ROOT_CELL, "at": (core[0] + PIN_INSET, pin[1]), "parent": "port"},
        {"name": "rx_clock_capture", "cell": RX_CAPTURE_CELL, "at": centroid(capture), "sinks": capture,
         "parent": "rx_clock_root"},
    ]
    return buffers + leaves


def clear_of(point, boxes, core):
    """The point moved out of any macro, with room for a buffer, and into the core."""
    x, y = point
    for x1, y1, x2, y2 in boxes:
        x1, y1, x2, y2 = x1 - MACRO_CLEARANCE, y1 - MACRO_CLEARANCE, x2 + MACRO_CLEARANCE, y2 + MACRO_CLEARANCE
        if x1 < x < x2 and y1 < y < y2:
            moves = [(x - x1, (x1, y)), (x2 - x, (x2, y)), (y - y1, (x, y1)), (y2 - y, (x, y2))]
            inside = [move for move in moves if core[0] < move[1][0] < core[2] and core[1] < move[1][1] < core[3]]
            x, y = min(inside)[1]
    x = min(max(x, core[0] + PIN_INSET), core[2] - PIN_INSET)
    y = min(max(y, core[1] + PIN_INSET), core[3] - PIN_INSET)
    return round(x, 2), round(y, 2)


def repeaters(start, end, beyond):
    """Points on the way north, then west or east, from start to end, that cut it and the wire that runs on
    from its end (beyond, in um) into equal segments."""
    rise = abs(end[1] - start[1])
    length = rise + abs(end[0] - start[0])
    count = math.ceil((length + beyond) / SEGMENT) - 1
    points = []
    for index in range(1, count + 1):
        along = (length + beyond) * index / (count + 1)
        if along >= length:
            break
        if along <= rise:
            points.append((start[0], start[1] + math.copysign(along, end[1] - start[1])))
        else:
            points.append((start[0] + math.copysign(along - rise, end[0] - start[0]), end[1]))
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sinks", required=True, help="clock sinks of the placement (TSV)")
    parser.add_argument("--plan", required=True, help="floorplan (JSON)")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--unit-groups-per-root", type=int, default=12,
                        help="groups of unit gates below each of the centre's gate inverters")
    args = parser.parse_args()
    globals()["UNIT_GROUPS_PER_ROOT"] = args.unit_groups_per_root

    plan = json.loads(Path(args.plan).read_text())
    core = plan["core"]
    boxes = [(m["x"], m["y"], m["x"] + m["width"], m["y"] + m["height"]) for m in plan["macros"]]
    pin = next((x, y) for name, _, x, y in plan["pins"] if name == CLOCK)
    sinks = read_sinks(args.sinks, CLOCK)

    # Quarters of equal register weight, west and east halves first. Within a quarter, a unit's clock
    # gate stands in for a tap and drives its own leaves, while the taps share out the ungated registers
    # and the SRAM clock pins.
    quarter_sinks = quarters(sinks)
    gates = [[sink for sink in group if sink["kind"] == "gate"] for group in quarter_sinks]
    tap_groups = [quarters([sink for sink in group if sink["kind"] != "gate"]) for group in quarter_sinks]

    taps = []
    quarter_points = []
    for quarter, groups in enumerate(tap_groups):
        points = []
        for group in groups:
            point = centroid(group)
            taps.append({"name": f"clock_tap_{len(taps)}", "at": point, "sinks": group,
                         "parent": f"clock_quarter_{quarter}"})
            points.append(point)
        quarter_points.append(middle(points))

    # The H: the trunk ends at both halves of its bar, west and east, each half drives its two quarters,
    # and each quarter its four taps. The quarter's clock gates hang on a driver of their own beside it,
    # so that neither of the two carries the other's load. A single centre driving all four quarters
    # came 0.25 ns later, and gates on the quarter's own net another 0.1 ns.
    halves = [middle(quarter_points[0:2]), middle(quarter_points[2:4])]
    root = (pin[0], core[1] + PIN_INSET)

    buffers = [{"name": "clock_root", "at": root, "parent": "port"}]
    parent = "clock_root"
    # The trunk runs to the bar's east end, and its last stage drives the bar on to the west half too.
    bar = abs(halves[1][0] - halves[0][0]) + abs(halves[1][1] - halves[0][1])
    for index, point in enumerate(repeaters(root, halves[1], bar)):
        buffers.append({"name": f"clock_trunk_{index}", "at": point, "parent": parent})
        parent = f"clock_trunk_{index}"
    for side, point in zip(("west", "east"), halves):
        buffers.append({"name": f"clock_centre_{side}", "at": point, "parent": parent})
    # A quarter's unit gates hang on drivers of up to sixteen gates each within 400 um. Once the detectors' gates
    # were copied by the place of their registers, one driver beside the quarter had 66 gates across it, and its
    # 0.5 ns slew made each gate 0.2 ns slower as well, so a quarter with more gates than one group gets an
    # inverter at their centroid on the half, which drives a buffer for each group. Groups by count alone took
    # two gates from beyond the FFT's RAM into a group of the FFT's datapath gates, and the wire round the macro
    # made that group 0.3 ns later than the others. An inverter drives at most twelve groups: with 22 the groups'
    # buffers saw a slow edge and the FFT's gates behind them came 0.2 ns after the median.
    # The unit gates' inverters of each half hang on an inverter of their own beside the half's centre, on the
    # trunk's last stage, so that the centre drives its two quarters alone: with the gates' inverters on it too the
    # centre drove six loads, and its slow edge made every tap 0.1 to 0.2 ns later.
    for side, members in (("west", gates[0] + gates[1]), ("east", gates[2] + gates[3])):
        if members:
            buffers.append({"name": f"clock_centre_{side}_gates", "at": centroid(members), "parent": parent})
    unit_drivers = []
    for quarter, point in enumerate(quarter_points):
        half = "clock_centre_west" if quarter < 2 else "clock_centre_east"
        buffers.append({"name": f"clock_quarter_{quarter}", "at": point, "parent": half})
        if not gates[quarter]:
            continue
        half = f"{half}_gates"
        parts = unit_groups(gates[quarter])
        if len(parts) == 1:
            name = f"clock_gates_{len(unit_drivers)}"
            buffers.append({"name": name, "at": centroid(gates[quarter]), "parent": half})
            unit_drivers.append((name, parts[0]))
            continue
        shares = regions(parts)
        if len(shares) > 8:
            sys.exit(f"quarter {quarter}: {len(shares)} inverters for its unit gates, more than eight")
        for letter, share in zip("ABCDEFGH", shares):
            root = f"clock_centre_gates_{quarter}{letter if len(shares) > 1 else ''}"
            buffers.append({"name": root, "at": centroid([sink for part in share for sink in part]), "parent": half})
            for part in share:
                name = f"clock_gates_{len(unit_drivers)}"
                buffers.append({"name": name, "at": centroid(part), "parent": root, "cell": UNIT_GROUP_CELL})
                unit_drivers.append((name, part))
    # The trunk's stages down to the quarters and the gate drivers are inverters, which at the slow corner take
    # about 0.25 ns less than a clkbuf_16 at the same load and leave sharper edges. Every path from the pin passes
    # the same number of them; with an odd number the root is a buffer, so that the registers see the rising edge.
    stages = 1 + sum(b["name"].startswith("clock_trunk_") for b in buffers) + 1 + 1
    for item in buffers:
        item.setdefault("cell", TRUNK_INVERTER)
    if stages % 2:
        buffers[0]["cell"] = TRUNK_BUFFER
    for tap in taps:
        tap["cell"] = TAP_CELL
    buffers += taps

    moves = []
    for clock in LOCAL_CLOCKS:
        local_pin = next((x, y) for name, _, x, y in plan["pins"] if name == clock)
        moves += local_moves(read_sinks(args.sinks, clock), local_pin)

    rx_pin = next((x, y) for name, _, x, y in plan["pins"] if name == RX_CLOCK)
    rx_buffers = rx_tree(read_sinks(args.sinks, RX_CLOCK), rx_pin, moves, core)

    for item in buffers + rx_buffers:
        item["at"] = clear_of(item["at"], boxes, core)

    lines = ["# generated by flow/clock_trunk.py", ""]
    lines.append("set trunk_buffers {")
    for item in buffers:
        lines.append(f"    {{{item['name']} {item['cell']} {item['at'][0]} {item['at'][1]} {item['parent']}}}")
    lines.append("}")
    lines.append("set rx_buffers {")
    for item in rx_buffers:
        lines.append(f"    {{{item['name']} {item['cell']} {item['at'][0]} {item['at'][1]} {item['parent']}}}")
    lines.append("}")
    lines.append("set rx_sinks {")
    for item in rx_buffers:
        for sink in item.get("sinks", []):
            lines.append(f"    {{{{{sink['instance']}}} {sink['pin']} {item['name']}}}")
    lines.append("}")
    lines.append("set local_moves {")
    for instance, x, y in moves:
        lines.append(f"    {{{{{instance}}} {x} {y}}}")
    lines.append("}")
    lines.append("set clock_sinks {")
    for tap in taps:
        for sink in tap["sinks"]:
            lines.append(f"    {{{{{sink['instance']}}} {sink['pin']} {tap['name']}}}")
    for name, group in unit_drivers:
        for sink in group:
            lines.append(f"    {{{{{sink['instance']}}} {sink['pin']} {name}}}")
    lines.append("}")
    Path(args.tcl).write_text("\n".join(lines) + "\n")

    summary = {
        "buffers": [{"name": b["name"], "cell": b["cell"], "at": b["at"], "parent": b["parent"]} for b in buffers],
        "taps": [{"name": t["name"], "sinks": len(t["sinks"]), "macros": sum(s["kind"] == "macro" for s in t["sinks"])}
                 for t in taps],
        "gates": [{"instance": sink["instance"], "parent": name, "registers": sink["weight"]}
                  for name, group in unit_drivers for sink in group],
        "moves": moves,
        "rx": [{"name": b["name"], "at": b["at"], "parent": b["parent"], "sinks": len(b.get("sinks", []))}
               for b in rx_buffers],
    }
    Path(args.json).write_text(json.dumps(summary, indent=1) + "\n")
    for item in buffers:
        count = f"{len(item['sinks']):5d} sinks" if "sinks" in item else ""
        print(f"{item['name']:16s} {item['cell'][17:]:10s} at {item['at'][0]:7.1f} {item['at'][1]:7.1f} from {item['parent']:16s} {count}")


if __name__ == "__main__":
    main()
