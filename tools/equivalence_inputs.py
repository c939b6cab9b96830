#!/usr/bin/env python3
"""Netlist copy and job file for eqcheck on a placed crx_top netlist."""

import argparse
import re
from pathlib import Path

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);[ \t]*\n", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
OUTPUTS = ("X", "Y", "Q", "Q_N", "LO", "HI", "GCLK", "COUT", "SUM")
SPARE_PREFIX = "spare_"


def drop_output(text, port):
    """The port leaves the module's list and its declaration becomes a wire."""
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        raise SystemExit(f"the netlist has no port {port}")
    names.remove(port)
    text = text[:header.start(1)] + ", ".join(names) + text[header.end(1):]
    text, count = re.subn(r"^(\s*)output(\s+\[\d+:\d+\])?\s+" + re.escape(port) + r"\s*;", r"\1wire\2 " + port + ";",
                          text, count=1, flags=re.M)
    if not count:
        raise SystemExit(f"no declaration of output {port}")
    return text


def drop_spares(text):
    """Spare cells (top-level instances named spare_*) that the design does not read leave the netlist. A spare
    whose output reaches a port or a cell that stays, as after a metal-only change, stays too."""
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    ports = {name.strip().lstrip("\\") for name in header.group(1).split(",")}
    statements = {}
    readers = {}
    for match in INSTANCE.finditer(text, header.end()):
        if match.group(1) in ("input", "output", "inout", "wire", "reg", "assign"):
            continue
        name = match.group(2).strip().lstrip("\\")
        pins = [(pin, net.strip().lstrip("\\")) for pin, net in PIN.findall(match.group(3))]
        statements[name] = (match, pins)
        for pin, net in pins:
            if net and pin not in OUTPUTS:
                readers.setdefault(net, set()).add(name)

    spares = {name for name in statements if name.startswith(SPARE_PREFIX)}
    while True:
        used = {name for name in spares for pin, net in statements[name][1]
                if net and pin in OUTPUTS and (net.split("[")[0] in ports or readers.get(net, set()) - spares)}
        if not used:
            break
        spares -= used

    kept = []
    position = 0
    for match in sorted((statements[name][0] for name in spares), key=lambda match: match.start()):
        kept.append(text[position:match.start()])
        position = match.end()
    kept.append(text[position:])
    return "".join(kept), len(spares), sum(name.startswith(SPARE_PREFIX) for name in statements) - len(spares)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--folder", required=True, help="the checker's working folder")
    parser.add_argument("--inputs", required=True, help="input folder, one level below the working folder")
    parser.add_argument("--stages", required=True, help="synthesis stages, below the working folder")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--wall", type=int, default=3600)
    args = parser.parse_args()

    inputs = Path(args.folder) / args.inputs
    inputs.mkdir(parents=True, exist_ok=True)
    netlist, dropped, used = drop_spares(Path(args.netlist).read_text())
    (inputs / "net.v").write_text(drop_output(netlist, "scan_out"))
    if dropped or used:
        print(f"spare cells: {dropped} left out of the check, {used} in use and compared")

    quoted = lambda items: "[" + ", ".join(f"'{item}'" for item in items) + "]"
    job = [
        "input_paths:",
        f"  - ['{args.inputs}/ref.v', '{args.inputs}/ref.v.boxes']",
        f"  - ['{args.inputs}/net.v', '{args.inputs}/ref.v.boxes']",
        "verilog_design1_top: 'crx_top'",
        "verilog_design2_top: 'crx_top'",
        f"liberty_files: {quoted(args.lib)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
        "control_rule: off",
        "constants: {scan_en: 0}",
        f"hints: {quoted([args.stages])}",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        f"report_json: {args.inputs}/report.json",
        f"log_file: {args.inputs}/check.log",
    ]
    (Path(args.folder) / f"{args.inputs}.yaml").write_text("\n".join(job) + "\n")


if __name__ == "__main__":
    main()
