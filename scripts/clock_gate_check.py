#!/usr/bin/env python3
"""Clock gates of a netlist: every gate's test enable on scan_en, no gate clocked through another gate, the gates
of the SRAM clock pins, and no register with its clock tied off but the spare flops."""

import argparse
import re
import sys
from pathlib import Path

GATE = re.compile(r"sky130_fd_sc_hd__s?dlclkp_\d+$")
THROUGH = re.compile(r"sky130_fd_sc_hd__(clk)?(buf|inv|dlybuf4s\d+|dlygate4sd\d+)_\d+$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
OUTPUTS = ("X", "Y", "Q", "Q_N", "GCLK")
MACRO = re.compile(r"sky130_sram_\w+$")
TIE_THROUGH = re.compile(r"sky130_fd_sc_hd__(clk)?(buf|inv)_\d+$")
MACRO_CLOCKS = ("clk0", "clk1")
REGISTER = re.compile(r"sky130_fd_sc_hd__(s?e?df|dl[xr])\w*_\d+$")
REGISTER_CLOCKS = ("CLK", "CLK_N", "GATE", "GATE_N")
SPARE_PREFIX = "spare_"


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


def tied(net, instances, drivers, ties):
    """A pin left open, on a constant, or held by a tie cell through buffers and inverters."""
    root, _ = source(net, instances, drivers, TIE_THROUGH)
    return net == "" or net.startswith("1'") or net in ties or root in ties


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--enable", default="scan_en")
    parser.add_argument("--sram-gates", type=int, help="SRAM clock pins that must each have a gate of their own")
    args = parser.parse_args()

    instances, drivers = read(args.netlist)
    ties = {net for cell, pins in instances.values() for pin, net in pins.items() if pin in ("LO", "HI") and net}
    gates = {name: pins for name, (cell, pins) in instances.items() if GATE.match(cell)}
    faults = []
    for name, pins in sorted(gates.items()):
        root, driver = source(pins.get("SCE", ""), instances, drivers, THROUGH)
        if driver is not None or root != args.enable:
            faults.append(f"{name}: SCE on {pins.get('SCE')} from {driver or root}, not on {args.enable}")
        root, driver = source(pins.get("CLK", ""), instances, drivers, THROUGH)
        if driver is not None and GATE.match(instances[driver][0]):
            faults.append(f"{name}: clocked through the gate {driver}")

    # Registers with a tied clock. Spare flops (top-level instances named spare_*) have every input tied low on
    # purpose, so they are only counted.
    spares = 0
    for name, (cell, pins) in sorted(instances.items()):
        if not REGISTER.match(cell):
            continue
        clocks = [pin for pin in REGISTER_CLOCKS if pin in pins and tied(pins[pin], instances, drivers, ties)]
        if clocks and name.lstrip("\\").startswith(SPARE_PREFIX):
            spares += 1
        elif clocks:
            faults.append(f"{name}/{clocks[0]}: register clock tied off on {pins[clocks[0]] or 'no net'}")

    # SRAM gates: each running macro clock pin on a gate that drives that pin alone
    sram_gates = []
    if args.sram_gates is not None:
        loads = {}
        for name, (cell, pins) in instances.items():
            for pin, net in pins.items():
                if pin not in OUTPUTS and pin not in ("LO", "HI") and net:
                    loads.setdefault(net, []).append((name, pin))
        for name, (cell, pins) in sorted(instances.items()):
            if not MACRO.match(cell):
                continue
            for pin in MACRO_CLOCKS:
                net = pins.get(pin, "")
                # A port held low may reach the pin through buffers and inverters that repair put in.
                if tied(net, instances, drivers, ties):
                    continue
                driver = drivers.get(net)
                if driver is None:
                    faults.append(f"{name}/{pin}: clock on {net}, driven by no cell")
                    continue
                if not GATE.match(driver[1]):
                    faults.append(f"{name}/{pin}: clock from {driver[0]} ({driver[1]}), not from a gate of its own")
                    continue
                others = [load for load in loads.get(net, []) if load != (name, pin)]
                if others:
                    faults.append(f"{name}/{pin}: its gate {driver[0]} also drives {others[0][0]}/{others[0][1]}")
                    continue
                sram_gates.append((driver[0], f"{name}/{pin}"))
        if len(sram_gates) != args.sram_gates:
            faults.append(f"{len(sram_gates)} SRAM clock pins on gates of their own, {args.sram_gates} expected")
        for gate, pin in sram_gates:
            print(f"SRAM gate {gate} -> {pin}")

    for fault in faults:
        print(fault)
    if spares:
        print(f"spare flops with their clock tied off: {spares}")
    print(f"clock gates: {len(gates)}, test enable on {args.enable}: {len(gates) - sum('SCE' in f for f in faults)}, "
          f"behind another gate: {sum('through the gate' in f for f in faults)}"
          + (f", SRAM gates: {len(sram_gates)}" if args.sram_gates is not None else ""))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
