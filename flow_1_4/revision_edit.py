#!/usr/bin/env python3
"""Netlist edit of release 1.4 on the routed 1.3 netlist: REVISION's read logic in front of the CSR's read-data and
response registers, with one tie cell per bit."""

import argparse
import json
import re
from pathlib import Path

REVISION = 0x104
REVISION_WORD = 0x03F
WORD_BITS = 10
READ_TAKE = 2
WRITE_TAKE = 1

TIE = "sky130_fd_sc_hd__conb_1"
MUX = "sky130_fd_sc_hd__mux2_1"
AND4 = "sky130_fd_sc_hd__and4_1"
NOR4 = "sky130_fd_sc_hd__nor4_1"
NOR3B = "sky130_fd_sc_hd__nor3b_1"
AND2 = "sky130_fd_sc_hd__and2_1"
AND2B = "sky130_fd_sc_hd__and2b_1"
# The read select drives the 32 multiplexers and the read response gate, spread over the read-data flops
SELECT = "sky130_fd_sc_hd__and3_4"
# The state flops and the reset multiplexer reach the decode through a buffer beside each, since their own loads
# leave no room for a wire across the CSR
BUFFER = "sky130_fd_sc_hd__buf_2"

INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def read_netlist(path):
    instances = {}
    for cell, name, pins in INSTANCE.findall(Path(path).read_text()):
        instances[name.lstrip("\\").strip()] = (cell, {pin: net.strip().lstrip("\\") for pin, net in PIN.findall(pins)})
    return instances


def register(instances, name):
    """The flop of an RTL register bit, by the name that synthesis gave it."""
    found = [key for key in instances if key.startswith(name + "$")]
    if len(found) != 1:
        raise SystemExit(f"register {name}: {len(found)} flops found")
    return found[0], instances[found[0]][1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--lists", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    instances = read_netlist(args.netlist)
    taken = [name for name in instances if name.startswith("u_csr.revision_") or name.startswith("u_csr.u_revision_")]
    if taken:
        raise SystemExit(f"the netlist already holds REVISION's cells: {taken[:3]}")

    # Register outputs that the decode reads
    word = [register(instances, f"u_csr.access_word[{bit}]")[1]["Q"] for bit in range(WORD_BITS)]
    state = [register(instances, f"u_csr.state[{bit}]")[1]["Q"] for bit in range(3)]

    # ctl_rst low: the test-mode multiplexer behind the register reset synchronizer
    sync_q = register(instances, "u_csr.u_ctl_reset_sync.q")[1]["Q"]
    reset_mux = [pins for cell, pins in instances.values()
                 if cell.startswith("sky130_fd_sc_hd__mux2_") and pins.get("A0") == sync_q]
    if len(reset_mux) != 1:
        raise SystemExit(f"{len(reset_mux)} multiplexers select the synchronized register reset")
    reset_n = reset_mux[0]["X"]

    if [(REVISION_WORD >> bit) & 1 for bit in range(6)] != [1] * 6 or REVISION_WORD >> 6:
        raise SystemExit("the decode below is written for word 0x03F")
    if READ_TAKE != 2 or WRITE_TAKE != 1:
        raise SystemExit("the state decode below is written for READ_TAKE 2 and WRITE_TAKE 1")

    cells = []
    moves = []

    def cell(name, master, pins):
        # A gate named as its output net takes the suffix _gate, since a netlist can't hold both names
        if any(pin_net == f"u_csr.{name}" for pin_net in pins.values()):
            name += "_gate"
        cells.append({"name": f"u_csr.{name}", "master": master, "pins": pins})

    def net(name):
        return f"u_csr.{name}"

    # Buffers beside the state flops and the reset multiplexer
    beside_driver = []
    for index, source in enumerate(state):
        cell(f"revision_state_buffer_{index}", BUFFER, {"A": source, "X": net(f"revision_state[{index}]")})
        beside_driver.append(cells[-1]["name"])
        state[index] = net(f"revision_state[{index}]")
    cell("revision_reset_buffer", BUFFER, {"A": reset_n, "X": net("revision_reset_n")})
    beside_driver.append(cells[-1]["name"])
    reset_n = net("revision_reset_n")

    # Word 0x03F, READ_TAKE (state 2) and WRITE_TAKE (state 1)
    cell("revision_word_low", AND4, {"A": word[0], "B": word[1], "C": word[2], "D": word[3],
                                      "X": net("revision_word_low")})
    cell("revision_word_high", NOR4, {"A": word[6], "B": word[7], "C": word[8], "D": word[9],
                                       "Y": net("revision_word_high")})
    cell("revision_word", AND4, {"A": net("revision_word_low"), "B": word[4], "C": word[5],
                                  "D": net("revision_word_high"), "X": net("revision_word")})
    cell("revision_read_take", NOR3B, {"A": state[0], "B": state[2], "C_N": state[1], "Y": net("revision_read_take")})
    cell("revision_write_take", NOR3B, {"A": state[1], "B": state[2], "C_N": state[0],
                                        "Y": net("revision_write_take")})
    cell("revision_read", SELECT, {"A": net("revision_word"), "B": net("revision_read_take"), "C": reset_n,
                                   "X": net("revision_read")})
    cell("revision_write", AND2, {"A": net("revision_word"), "B": net("revision_write_take"),
                                  "X": net("revision_write")})

    # Each read-data bit takes its tie cell's output in the read of REVISION
    for bit in range(32):
        flop, pins = register(instances, f"u_csr.s_axil_rdata[{bit}]")
        tie_pin = "HI" if (REVISION >> bit) & 1 else "LO"
        cells.append({"name": f"u_csr.u_revision_{bit:02d}", "master": TIE, "pins": {tie_pin: net(f"revision[{bit}]")}})
        cell(f"revision_data_{bit:02d}", MUX, {"A0": pins["D"], "A1": net(f"revision[{bit}]"),
                                              "S": net("revision_read"), "X": net(f"revision_data[{bit}]")})
        moves.append((flop, "D", pins["D"], net(f"revision_data[{bit}]")))

    # Both responses are OKAY for REVISION, as for ID
    for kind, select in (("rresp", "revision_read"), ("bresp", "revision_write")):
        flop, pins = register(instances, f"u_csr.s_axil_{kind}[1]")
        cell(f"revision_{kind}", AND2B, {"A_N": net(select), "B": pins["D"], "X": net(f"revision_{kind}")})
        moves.append((flop, "D", pins["D"], net(f"revision_{kind}")))

    new_nets = sorted({pin_net for item in cells for pin_net in item["pins"].values() if pin_net.startswith("u_csr.revision")})
    touched = set(new_nets) | {old for _, _, old, _ in moves}
    touched |= {pin_net for item in cells for pin_net in item["pins"].values()}

    tcl = ["# generated by flow_1_4/revision_edit.py", "set block [ord::get_db_block]", ""]
    tcl += [f"odb::dbNet_create $block {{{name}}}" for name in new_nets]
    tcl.append("")
    for item in cells:
        tcl.append(f"set inst [odb::dbInst_create $block [[ord::get_db] findMaster {item['master']}] {{{item['name']}}}]")
        for pin, pin_net in item["pins"].items():
            tcl.append(f"[$inst findITerm {pin}] connect [$block findNet {{{pin_net}}}]")
    tcl.append("")
    for flop, pin, old, new in moves:
        tcl.append(f"set iterm [[$block findInst {{{flop}}}] findITerm {pin}]")
        tcl.append(f"if {{[[$iterm getNet] getName] ne {{{old}}}}} {{ error \"{flop}/{pin} is not on {old}\" }}")
        tcl.append("$iterm disconnect")
        tcl.append(f"$iterm connect [$block findNet {{{new}}}]")
    Path(args.tcl).write_text("\n".join(tcl) + "\n")

    # Placed from the flops back, so that each cell finds the cells that it drives already placed
    rank = ["revision_data_", "revision_rresp", "revision_bresp", "u_revision_", "revision_read", "revision_write",
            "revision_word", "revision_read_take", "revision_write_take", "revision_word_low", "revision_word_high",
            "revision_state_buffer_", "revision_reset_buffer"]
    order = sorted(cells, key=lambda item: max(index for index, prefix in enumerate(rank)
                                               if item["name"].split(".", 1)[1].startswith(prefix)))
    lists = ["# generated by flow_1_4/revision_edit.py",
             "set eco_cells {" + " ".join(f"{{{item['name']}}}" for item in order) + "}",
             "set eco_beside_driver {" + " ".join(f"{{{name}}}" for name in beside_driver) + "}",
             "set eco_copied {}",
             "set eco_touched {" + " ".join(f"{{{name}}}" for name in sorted(touched)) + "}"]
    Path(args.lists).write_text("\n".join(lists) + "\n")

    summary = {"generated_by": "flow_1_4/revision_edit.py", "revision": f"0x{REVISION:08X}",
               "cells": cells, "nets": new_nets, "touched": sorted(touched),
               "moved_pins": [f"{flop}/{pin}: {old} -> {new}" for flop, pin, old, new in moves]}
    Path(args.json).write_text(json.dumps(summary, indent=1) + "\n")
    print(f"{len(cells)} cells added ({sum(item['master'] == TIE for item in cells)} tie cells), "
          f"{len(new_nets)} nets added, {len(moves)} pins moved, {len(touched)} nets touched")


if __name__ == "__main__":
    main()
