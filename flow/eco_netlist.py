#!/usr/bin/env python3
"""Netlist edit of release 1.1 on the routed 1.0 netlist: each detector's hold register takes the start gain in
the arming cycle (design review M-1)."""

import argparse
import json
import re
from collections import defaultdict
from pathlib import Path

# held_gain = arm_seen ? gain : GAIN_START, with GAIN_START = 4: bit 2 is gain | !arm_seen, the others gain & arm_seen
GAIN_START = 4
AND_CELL = "sky130_fd_sc_hd__and2_1"
OR_CELL = "sky130_fd_sc_hd__or2b_1"
ARM_SEEN_BUFFER = "sky130_fd_sc_hd__buf_4"


def read_liberty(paths):
    """Pin directions of every cell, and the cells that hold state."""
    directions = defaultdict(dict)
    sequential = set()
    for path in paths:
        cell = pin = None
        for line in Path(path).read_text().splitlines():
            match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
            if match:
                cell, pin = match.group(1), None
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
            if match and cell:
                pin = match.group(1)
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
            if match and cell and pin:
                directions[cell][pin] = match.group(1)
                continue
            if cell and re.match(r"\s*(ff|latch|statetable|clock_gating_integrated_cell)\b", line):
                sequential.add(cell)
    return directions, sequential


def read_netlist(path):
    """Instances of the flat netlist as name -> (cell, {pin: net})."""
    text = Path(path).read_text()
    ports = set(re.findall(r"^\s*output\s+(?:\[[^]]*\]\s*)?(\S+)\s*;", text, re.M))
    body = text[text.index(");", text.index("module")) + 2:text.rindex("endmodule")]
    instances = {}
    statement = re.compile(r"\s*([\w$]+)\s+(\\\S+\s|[\w$\[\].]+)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
    for item in body.split(";"):
        if not item.strip() or re.match(r"\s*(wire|input|output|inout|assign)\b", item):
            continue
        match = statement.match(item)
        if not match:
            raise SystemExit(f"unparsed netlist statement: {item.strip()[:120]}")
        cell, name, pins = match.group(1), match.group(2).strip().lstrip("\\"), match.group(3)
        instances[name] = (cell, {pin: net.strip().lstrip("\\") for pin, net in connection.findall(pins) if net.strip()})
    return text, instances, ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--lists", required=True, help="Tcl lists of the new cells and the touched nets")
    parser.add_argument("--verilog", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    directions, sequential = read_liberty(args.lib)
    text, instances, ports = read_netlist(args.netlist)

    drivers = {}
    loads = defaultdict(list)
    for name, (cell, pins) in instances.items():
        if cell not in directions:
            raise SystemExit(f"no Liberty cell {cell} for {name}")
        for pin, net in pins.items():
            if directions[cell].get(pin) == "output":
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    def combinational(name):
        return instances[name][0] not in sequential

    # Registers of each detector, by name
    registers = defaultdict(lambda: defaultdict(dict))
    for name in instances:
        match = re.match(r"(u_stf\d+)\.(gain|held_i|held_q|arm_seen)(?:\[(\d+)\])?\$", name)
        if match and not combinational(name):
            unit, register, bit = match.group(1), match.group(2), int(match.group(3) or 0)
            registers[unit][register][bit] = name
    if sorted(registers) != ["u_stf0", "u_stf1", "u_stf2", "u_stf3"]:
        raise SystemExit(f"detectors found: {sorted(registers)}")

    edits = {}
    for unit in sorted(registers):
        found = registers[unit]
        if sorted(found["gain"]) != [0, 1, 2, 3] or list(found["arm_seen"]) != [0] \
                or len(found["held_i"]) != 8 or len(found["held_q"]) != 8:
            raise SystemExit(f"{unit}: registers {dict((k, sorted(v)) for k, v in found.items())}")
        held = [name for register in ("held_i", "held_q") for name in found[register].values()]
        gain_nets = [instances[found["gain"][bit]][1]["Q"] for bit in range(4)]
        arm_seen_net = instances[found["arm_seen"][0]][1]["Q"]

        # Cells behind the gain bits: those that reach only the hold register take the new gain, those that
        # reach it and other logic are copied for the hold register's side
        held_data = {(name, "D") for name in held}
        reach = {}

        def reaches(name):
            """Whether a cell's output reaches the hold register, and whether it reaches anything else."""
            if name not in reach:
                to_held = to_other = False
                cell, pins = instances[name]
                for pin, net in pins.items():
                    if directions[cell].get(pin) != "output":
                        continue
                    to_other |= net in ports or net.split("[")[0] in ports
                    for load in loads[net]:
                        if load in held_data:
                            to_held = True
                        elif not combinational(load[0]):
                            to_other = True
                        else:
                            held_side, other_side = reaches(load[0])
                            to_held |= held_side
                            to_other |= other_side
                reach[name] = (to_held, to_other)
            return reach[name]

        behind = set()
        pending = [load[0] for net in gain_nets for load in loads[net] if combinational(load[0])]
        while pending:
            name = pending.pop()
            if name in behind:
                continue
            behind.add(name)
            cell, pins = instances[name]
            for pin, net in pins.items():
                if directions[cell].get(pin) == "output":
                    pending += [load[0] for load in loads[net] if combinational(load[0])]
        held_only = sorted(name for name in behind if reaches(name) == (True, False))
        mixed = sorted(name for name in behind if reaches(name) == (True, True))
        if not held_only:
            raise SystemExit(f"{unit}: no gain bit reaches the hold register")
        edits[unit] = {"gain_nets": gain_nets, "arm_seen_net": arm_seen_net, "held": sorted(held),
                       "held_only": held_only, "mixed": mixed}

    # New gates and copies, and the pins that move to them
    added = []
    moves = {}
    for unit, edit in edits.items():
        mapped = {}

        # arm_seen reaches the gates beside the hold register's logic through a buffer beside its register, whose
        # smallest flop can't drive that wire
        arm_seen = f"eco_{unit}_arm_seen_far"
        added.append({"name": f"eco_{unit}_arm_seen_buffer", "master": ARM_SEEN_BUFFER, "near": None,
                      "beside_driver": True, "pins": {"A": edit["arm_seen_net"], "X": arm_seen}})
        for bit in range(4):
            net = f"eco_{unit}_held_gain_{bit}"
            mapped[edit["gain_nets"][bit]] = net
            if (GAIN_START >> bit) & 1:
                pins = {"A": edit["gain_nets"][bit], "B_N": arm_seen, "X": net}
            else:
                pins = {"A": arm_seen, "B": edit["gain_nets"][bit], "X": net}
            added.append({"name": f"eco_{unit}_held_gain_{bit}_gate",
                          "master": OR_CELL if (GAIN_START >> bit) & 1 else AND_CELL, "pins": pins, "near": None})
        for name in edit["mixed"]:
            cell, pins = instances[name]
            for pin, net in pins.items():
                if directions[cell].get(pin) == "output":
                    mapped[net] = f"eco_{unit}_{net.strip('_')}_held"
        for name in edit["mixed"]:
            cell, pins = instances[name]
            added.append({"name": f"eco_{unit}_{name.strip('_')}_held", "master": cell, "near": name,
                          "pins": {pin: mapped.get(net, net) for pin, net in pins.items()}})
        for name in edit["held_only"] + edit["held"]:
            cell, pins = instances[name]
            for pin, net in pins.items():
                if directions[cell].get(pin) != "output" and net in mapped and (name, pin) != (name, "SCD"):
                    moves[(name, pin)] = mapped[net]
        edit["new_nets"] = sorted(set(mapped.values()) | {arm_seen})

    # Loads of each new gate's net set its size
    fanout = defaultdict(int)
    for (name, pin), net in moves.items():
        fanout[net] += 1
    for cell in added:
        for pin, net in cell["pins"].items():
            if cell["near"] is None and pin != "X":
                continue
            if cell["near"] is not None and directions[cell["master"]].get(pin) != "output":
                fanout[net] += 1
    for cell in added:
        if cell["near"] is None and not cell.get("beside_driver"):
            count = fanout[cell["pins"]["X"]]
            size = 1 if count <= 6 else 2 if count <= 12 else 4
            cell["master"] = cell["master"][:-1] + str(size)
            cell["fanout"] = count

    # The edit as database commands
    tcl = ["# generated by flow/eco_netlist.py", "set block [ord::get_db_block]", ""]
    nets = sorted({net for edit in edits.values() for net in edit["new_nets"]})
    for net in nets:
        tcl.append(f"odb::dbNet_create $block {{{net}}}")
    tcl.append("")
    for cell in added:
        tcl.append(f"set inst [odb::dbInst_create $block [[ord::get_db] findMaster {cell['master']}] {{{cell['name']}}}]")
        for pin, net in cell["pins"].items():
            tcl.append(f"[$inst findITerm {pin}] connect [$block findNet {{{net}}}]")
    tcl.append("")
    for (name, pin), net in sorted(moves.items()):
        tcl.append(f"set iterm [[$block findInst {{{name}}}] findITerm {pin}]")
        tcl.append("$iterm disconnect")
        tcl.append(f"$iterm connect [$block findNet {{{net}}}]")
    # Nets whose pins change: the new ones, those that lose moved pins and those that feed new cells
    touched = set(nets) | {instances[name][1][pin] for name, pin in moves}
    touched |= {net for cell in added for net in cell["pins"].values()}
    Path(args.tcl).write_text("\n".join(tcl) + "\n")
    tcl = ["# generated by flow/eco_netlist.py"]
    tcl.append("set eco_cells {" + " ".join(f"{{{cell['name']}}}" for cell in added) + "}")
    tcl.append("set eco_beside_driver {" + " ".join(f"{{{cell['name']}}}" for cell in added
                                                if cell.get("beside_driver")) + "}")
    tcl.append("set eco_copied {" + " ".join(f"{{{cell['name']}}} {{{cell['near']}}}" for cell in added
                                          if cell["near"]) + "}")
    tcl.append("set eco_touched {" + " ".join(f"{{{net}}}" for net in sorted(touched)) + "}")
    Path(args.lists).write_text("\n".join(tcl) + "\n")

    # The same edit on the Verilog netlist: moved pins take the new nets, new wires and cells go ahead of endmodule
    escaped = lambda net: net if re.fullmatch(r"[A-Za-z_]\w*", net) else f"\\{net} "
    lines = text.split("\n")
    pending_moves = dict(moves)
    current = None
    for index, line in enumerate(lines):
        match = re.match(r"\s*[\w$]+\s+(\\\S+\s|[\w$\[\].]+)\s*\(", line)
        if match and not re.match(r"\s*(module|wire|input|output)\b", line):
            current = match.group(1).strip().lstrip("\\")
        for pin in re.findall(r"\.(\w+)\(", line):
            if (current, pin) in pending_moves:
                net = pending_moves.pop((current, pin))
                lines[index] = re.sub(r"\." + pin + r"\((\\\S+\s|[^()\s]*)\)", lambda _: f".{pin}({escaped(net)})", lines[index])
    if pending_moves:
        raise SystemExit(f"pins not found in the Verilog netlist: {sorted(pending_moves)[:5]}")
    end = max(index for index, line in enumerate(lines) if line.strip() == "endmodule")
    lines[end:end] = [f" {cell['master']} {escaped(cell['name'])} ("
                      + ", ".join(f".{pin}({escaped(net)})" for pin, net in cell["pins"].items()) + ");"
                      for cell in added]
    last_wire = max(index for index, line in enumerate(lines) if re.match(r"\s*wire\b", line))
    lines[last_wire + 1:last_wire + 1] = [f" wire {escaped(net)};" for net in nets]
    Path(args.verilog).write_text("\n".join(lines))

    summary = {"generated_by": "flow/eco_netlist.py", "cells": added, "nets": nets, "touched": sorted(touched),
               "moved_pins": [f"{name}/{pin} -> {net}" for (name, pin), net in sorted(moves.items())],
               "detectors": {unit: {"gain_nets": edit["gain_nets"], "arm_seen_net": edit["arm_seen_net"],
                                    "held_only": len(edit["held_only"]), "copied": edit["mixed"]}
                             for unit, edit in edits.items()}}
    Path(args.json).write_text(json.dumps(summary, indent=1) + "\n")
    for unit, edit in edits.items():
        print(f"{unit}: {len(edit['held_only'])} cells behind the gain reach only the hold register, "
              f"{len(edit['mixed'])} reach other logic too and are copied")
    print(f"{len(added)} cells added, {len(nets)} nets added, {len(moves)} pins moved, {len(touched)} nets touched")


if __name__ == "__main__":
    main()
