#!/usr/bin/env python3
"""Release 1.2's clock plan: 1.0's trunk plan with a gate driver beside each tap that has inferred gates."""

import argparse
import csv
import re
from pathlib import Path

GATE_TAP_CELL = "sky130_fd_sc_hd__clkbuf_16"
GROUP_CELL = "sky130_fd_sc_hd__clkbuf_8"
TAP_OFFSET = 8.0
GROUPS_PER_DRIVER = 8
GROUP_SIZE = 8


def groups(names, sinks, axis="x"):
    """Gates split in halves along alternating axes until each group has at most GROUP_SIZE."""
    if len(names) <= GROUP_SIZE:
        return [names]
    ordered = sorted(names, key=lambda name: (float(sinks[name][axis]), name))
    half = len(ordered) // 2
    other = "y" if axis == "x" else "x"
    return groups(ordered[:half], sinks, other) + groups(ordered[half:], sinks, other)


def compact_taps(taps, members, places, gates, rounds=10):
    """Each quarter's ungated sinks handed to the nearest of its taps, and each tap moved to their centroid."""
    for _ in range(rounds):
        for quarter in sorted({tap["parent"] for tap in taps.values()}):
            names = [name for name, tap in taps.items() if tap["parent"] == quarter]
            pool = [key for name in names for key in members[name] if key[0] not in gates]
            kept = {name: [key for key in members[name] if key[0] in gates] for name in names}
            assigned = {name: [] for name in names}
            for key in pool:
                x, y = places[key]
                best = min(names, key=lambda name: (abs(taps[name]["x"] - x) + abs(taps[name]["y"] - y), name))
                assigned[best].append(key)
            for name in names:
                members[name] = assigned[name] + kept[name]
                if assigned[name]:
                    taps[name]["x"] = sum(places[key][0] for key in assigned[name]) / len(assigned[name])
                    taps[name]["y"] = sum(places[key][1] for key in assigned[name]) / len(assigned[name])

    for quarter in sorted({tap["parent"] for tap in taps.values()}):
        names = [name for name, tap in taps.items() if tap["parent"] == quarter]
        pool = [key for name in names for key in members[name] if key[0] in gates]
        for name in names:
            members[name] = [key for key in members[name] if key[0] not in gates]
        for key in pool:
            x, y = places[key]
            best = min(names, key=lambda name: (abs(taps[name]["x"] - x) + abs(taps[name]["y"] - y), name))
            members[best].append(key)


def centroid(names, sinks):
    return (sum(float(sinks[name]["x"]) for name in names) / len(names),
            sum(float(sinks[name]["y"]) for name in names) / len(names))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--trunk", required=True, help="1.0's trunk plan (Tcl)")
    parser.add_argument("--gates", required=True, help="inferred gates among the clock sinks (TSV)")
    parser.add_argument("--sinks", required=True, help="clock sinks (TSV)")
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    with open(args.gates) as file:
        gates = {row["instance"]: row for row in csv.DictReader(file, delimiter="\t")}
    if any(row["clock"] != "clk_core" for row in gates.values()):
        raise SystemExit("gate taps: an inferred gate outside clk_core")

    with open(args.sinks) as file:
        places = {(row["instance"], row["pin"]): (float(row["x"]), float(row["y"]))
                  for row in csv.DictReader(file, delimiter="\t") if row["clock"] == "clk_core"}
    lines = Path(args.trunk).read_text().splitlines()
    tap_line = re.compile(r"^\s+\{(clock_tap_\d+) (\S+) (\S+) (\S+) (\S+)\}$")
    sink_line = re.compile(r"^\s+\{\{(.+)\} (\S+) (clock_tap_\d+)\}$")
    taps = {}
    members = {}
    for line in lines:
        found = tap_line.match(line)
        if found:
            taps[found.group(1)] = {"cell": found.group(2), "x": float(found.group(3)), "y": float(found.group(4)),
                                    "parent": found.group(5)}
            members[found.group(1)] = []
        found = sink_line.match(line)
        if found:
            key = (found.group(1), found.group(2))
            members[found.group(3)].append(key)

    # A tap's inferred gates hang on group drivers of a few gates each, so that each gate takes the place of a leaf
    # buffer, and the groups on gate drivers of up to eight groups that stand beside the tap on the quarter's net. The tree builder,
    # asked to build below the gates, went four to six stages deep and delayed every other tree to match. A gate
    # driver at the gates' centroid made the quarter 0.2 ns slower for every tap, and groups on the tap's own net
    # came 0.25 ns later than the tap's tree.
    # The trunk plan gives each tap an equal share of its quarter's sinks, gates weighted by their registers. With
    # the gated registers on their gates, that left some taps' own registers spread over a millimetre, and such a
    # tree came 0.3 ns later than the rest. Each quarter's ungated sinks go to their nearest tap instead, each tap
    # to their centroid, and each gate to its nearest tap.
    compact_taps(taps, members, places, gates)
    sinks = {name: {"x": row["x"], "y": row["y"]} for name, row in gates.items()}
    banks = {}
    tap_sinks = []
    for tap, keys in members.items():
        for key in keys:
            if key[0] in gates:
                banks.setdefault(tap, []).append(key[0])
            else:
                tap_sinks.append(f"    {{{{{key[0]}}} {key[1]} {tap}}}")
    if sum(len(names) for names in banks.values()) != len(gates):
        raise SystemExit(f"gate taps: {sum(len(names) for names in banks.values())} of {len(gates)} inferred gates in the plan")

    out = ["# generated by flow_1_2/gate_taps.py from flow/clock_trunk.py's plan"]
    section = None
    for line in lines[1:]:
        if line.startswith("set "):
            section = line.split()[1]
        found = tap_line.match(line)
        if found:
            tap = taps[found.group(1)]
            line = f"    {{{found.group(1)} {tap['cell']} {tap['x']:.2f} {tap['y']:.2f} {tap['parent']}}}"
        if section == "clock_sinks" and sink_line.match(line):
            continue
        out.append(line)

    added = []
    moved = []
    for tap, names in sorted(banks.items()):
        parts = groups(names, sinks)
        x, y = taps[tap]["x"] + TAP_OFFSET, taps[tap]["y"]
        if len(parts) == 1:
            added.append(f"    {{{tap}_gates_0 {GROUP_CELL} {x:.2f} {y:.2f} {taps[tap]['parent']}}}")
            moved += [f"    {{{{{name}}} CLK {tap}_gates_0}}" for name in parts[0]]
            continue
        drivers = [parts[start:start + GROUPS_PER_DRIVER] for start in range(0, len(parts), GROUPS_PER_DRIVER)]
        index = 0
        for letter, share in zip("ABCDEFGH", drivers):
            added.append(f"    {{{tap}_gates{letter} {GATE_TAP_CELL} {x:.2f} {y:.2f} {taps[tap]['parent']}}}")
            x += TAP_OFFSET
            for group in share:
                gx, gy = centroid(group, sinks)
                added.append(f"    {{{tap}_gates_{index} {GROUP_CELL} {gx:.2f} {gy:.2f} {tap}_gates{letter}}}")
                moved += [f"    {{{{{name}}} CLK {tap}_gates_{index}}}" for name in group]
                index += 1
    start = out.index("set trunk_buffers {")
    end = out.index("}", start)
    out[end:end] = added
    start = out.index("set clock_sinks {")
    end = out.index("}", start)
    out[end:end] = tap_sinks + moved
    Path(args.tcl).write_text("\n".join(out) + "\n")
    for tap in sorted(taps, key=lambda name: int(name.split("_")[2])):
        names = banks.get(tap, [])
        print(f"{tap}: {len(members[tap]) - len(names)} sinks at {taps[tap]['x']:.0f} {taps[tap]['y']:.0f}, "
              f"{len(names)} gates in {len(groups(names, sinks)) if names else 0} groups")


if __name__ == "__main__":
    main()
