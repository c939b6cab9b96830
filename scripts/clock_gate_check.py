#!/usr/bin/env python3
"""Clock gates of a netlist: every gate's test enable on scan_en, and no gate clocked through another gate."""

import argparse
import re
import sys
from pathlib import Path

GATE = re.compile(r"sky130_fd_sc_hd__s?dlclkp_\d+$")
THROUGH = re.compile(r"sky130_fd_sc_hd__(clk)?(buf|inv|dlybuf4s\d+|dlygate4sd\d+)_\d+$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
OUTPUTS = ("X", "Y", "Q", "Q_N", "GCLK")


def read(path):
    text = Path(path).read_text()
    body = text[text.index(";", text.index("module")) + 1:]
    instances = {}
    for cell, name, pins in INSTANCE.findall(body):
        if cell in ("input", "output", "wire", "inout", "assign"):
            continue
        instances[name] = (cell, dict(PIN.findall(pins)))
    if not any(GATE.match(cell) for cell, _ in instances.values()):
        raise SystemExit(f"{path}: no clock gate found")
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUTS and net:
                drivers[net] = (name, cell)
    return instances, drivers


def source(net, instances, drivers, through):
    """The net upstream of buffers and inverters, and the cell that drives it (None at a port)."""
    seen = set()
    while net in drivers and net not in seen:
        seen.add(net)
        name, cell = drivers[net]
        if not through.match(cell):
            return net, name
        pins = instances[name][1]
        net = pins.get("A", pins.get("CLK"))
    return net, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--enable", default="scan_en")
    args = parser.parse_args()

    instances, drivers = read(args.netlist)
    gates = {name: pins for name, (cell, pins) in instances.items() if GATE.match(cell)}
    faults = []
    for name, pins in sorted(gates.items()):
        root, driver = source(pins.get("SCE", ""), instances, drivers, THROUGH)
        if driver is not None or root != args.enable:
            faults.append(f"{name}: SCE on {pins.get('SCE')} from {driver or root}, not on {args.enable}")
        root, driver = source(pins.get("CLK", ""), instances, drivers, THROUGH)
        if driver is not None and GATE.match(instances[driver][0]):
            faults.append(f"{name}: clocked through the gate {driver}")
    for fault in faults:
        print(fault)
    print(f"clock gates: {len(gates)}, test enable on {args.enable}: {len(gates) - sum('SCE' in f for f in faults)}, "
          f"behind another gate: {sum('through the gate' in f for f in faults)}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
