#!/usr/bin/env python3
"""Port timing of crx_top's Liberty model in a wrapper against the routed block's own, per corner and interface."""

import argparse
import csv
import math
import re
import sys
from pathlib import Path

# Model slack less block slack, ns
OPTIMISM = 0.020
PESSIMISM = 0.100

GROUPS = ("rx_rise", "rx_fall", "axis_in", "axis_out", "axil_in", "axil_out", "irq", "resets")
CHECKS = ("setup", "hold")
COLUMNS = ("group", "check", "ports", "slack_ns", "timed_ports", "crpr_ns", "capture_edge", "startpoint", "endpoint")


def model_pins(path, cell):
    """{port: (direction, width)} of the model's cell; buses are given by their bits."""
    path = Path(path)
    if not path.is_file():
        raise ValueError(f"no {path}")
    text = path.read_text()
    depth = 0
    for character in text:
        depth += {"{": 1, "}": -1}.get(character, 0)
        if depth < 0:
            break
    if depth != 0:
        raise ValueError(f"{path}: braces do not balance")
    cells = re.findall(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', text, re.M)
    if cells != [cell]:
        raise ValueError(f"{path}: cells {cells}, expected {cell} alone")

    bits = {}
    name = None
    for line in text.splitlines():
        match = re.match(r'\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)', line)
        if match:
            name = match.group(1)
            continue
        match = re.match(r'\s*direction\s*:\s*(\w+)\s*;', line)
        if match and name is not None:
            port = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", name)
            if not port:
                raise ValueError(f"{path}: pin name {name} not understood")
            bits.setdefault(port.group(1), {})[port.group(2)] = match.group(1)
            name = None

    pins = {}
    for port, found in bits.items():
        directions = set(found.values())
        if len(directions) != 1:
            raise ValueError(f"{path}: bits of {port} differ in direction")
        if None in found:
            if len(found) != 1:
                raise ValueError(f"{path}: {port} is both a pin and a bus")
            pins[port] = (directions.pop(), 0)
            continue
        indices = sorted(int(index) for index in found)
        if indices != list(range(len(indices))):
            raise ValueError(f"{path}: bus {port} has bits {indices}")
        pins[port] = (directions.pop(), len(indices))
    return pins


def netlist_ports(path, module):
    """{port: (direction, width)} from the module's declarations; width 0 for a single bit."""
    path = Path(path)
    if not path.is_file():
        raise ValueError(f"no {path}")
    ports = {}
    inside = False
    with path.open() as file:
        for line in file:
            if not inside:
                inside = re.match(rf"\s*module\s+{module}\b", line) is not None
                continue
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
            if match:
                direction, high, low, name = match.groups()
                if high is not None and int(low) != 0:
                    raise ValueError(f"{path}: {name} does not count from 0")
                ports[name] = (direction, 0 if high is None else int(high) + 1)
            elif ports and re.match(r"\s*(wire|endmodule|\w+\s+\w+\s*\()", line):
                break
    if not ports:
        raise ValueError(f"{path}: no ports of module {module}")
    return ports


def write_wrapper(args):
    try:
        pins = model_pins(args.model, args.top)
        ports = netlist_ports(args.netlist, args.top)
    except ValueError as error:
        sys.exit(f"model check: {error}")
    differences = sorted(set(pins.items()) ^ set(ports.items()))
    if differences:
        sys.exit(f"model check: the model's pins and the netlist's ports differ in {differences[:6]}")

    names = sorted(pins)
    lines = [f"// {args.top} as its timing model {Path(args.model).name}, with the block's own ports",
             f"module {args.top}_wrapper ("]
    lines.append(",\n".join(f"    {name}" for name in names) + ");")
    for name in names:
        direction, width = pins[name]
        lines.append(f"  {direction} {f'[{width - 1}:0] ' if width else ''}{name};")
    lines.append(f"  {args.top} block (")
    lines.append(",\n".join(f"    .{name}({name})" for name in names))
    lines.append("  );")
    lines.append("endmodule")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"wrapper: {len(names)} ports of {args.model} in {args.out}")


def read_slacks(path):
    """{(group, check): row} of one session; a file cut short, a missing row or an unread number is an error."""
    path = Path(path)
    if not path.is_file():
        raise ValueError(f"no {path}")
    lines = path.read_text().splitlines()
    if not lines or not lines[-1].startswith("# end "):
        raise ValueError(f"{path} is cut short")
    if lines[0].split("\t") != list(COLUMNS):
        raise ValueError(f"{path}: header {lines[0]!r} not understood")
    rows = {}
    for row in csv.DictReader(lines[:-1], delimiter="\t"):
        if None in row or None in row.values():
            raise ValueError(f"{path}: malformed row {row}")
        key = (row["group"], row["check"])
        if key[0] not in GROUPS or key[1] not in CHECKS or key in rows:
            raise ValueError(f"{path}: unexpected row {key}")
        try:
            row["ports"] = int(row["ports"])
            row["timed_ports"] = int(row["timed_ports"])
            if row["slack_ns"] == "none":
                row["slack_ns"] = row["crpr_ns"] = None
            else:
                row["slack_ns"] = float(row["slack_ns"])
                row["crpr_ns"] = abs(float(row["crpr_ns"]))
        except ValueError:
            raise ValueError(f"{path}: row {key} not understood") from None
        if (row["slack_ns"] is None) != (row["timed_ports"] == 0):
            raise ValueError(f"{path}: {key} has {row['timed_ports']} timed ports and slack {row['slack_ns']}")
        if row["slack_ns"] is not None and not math.isfinite(row["slack_ns"]):
            raise ValueError(f"{path}: {key} slack {row['slack_ns']} not understood")
        rows[key] = row
    missing = [key for key in ((group, check) for group in GROUPS for check in CHECKS) if key not in rows]
    if missing:
        raise ValueError(f"{path}: no rows for {missing}")
    if int(lines[-1].split()[2]) != len(rows):
        raise ValueError(f"{path}: {len(rows)} rows, {lines[-1].split()[2]} announced")
    return rows, lines[-1][len("# end "):]


def read_reference(path):
    """Rows of the block's reference registers; a file cut short or malformed is an error."""
    path = Path(path)
    if not path.is_file():
        raise ValueError(f"no {path}")
    lines = path.read_text().splitlines()
    if not lines or not lines[-1].startswith("# end "):
        raise ValueError(f"{path} is cut short")
    rows = list(csv.DictReader(lines[:-1], delimiter="\t"))
    for row in rows:
        if None in row or None in row.values():
            raise ValueError(f"{path}: malformed row {row}")
        try:
            for key in ("mean_ns", "late_ns", "early_ns"):
                row[key] = float(row[key])
        except ValueError:
            raise ValueError(f"{path}: row {row['clock']} not understood") from None
    if len(rows) != int(lines[-1].split()[2]):
        raise ValueError(f"{path}: {len(rows)} rows, {lines[-1].split()[2]} announced")
    return rows


def shown(value):
    return "none" if value is None else f"{value:.3f}"


def judge(args):
    misses = []
    corners = {}
    kinds = ("block", "block_like", "model", "model_like", "reference")
    for kind in kinds:
        for text in getattr(args, kind):
            corner, _, path = text.partition("=")
            if kind in corners.setdefault(corner, {}):
                misses.append(f"{corner}: two {kind} files")
            corners[corner][kind] = path

    rows_out = []
    notes = []
    references = []
    for corner, paths in corners.items():
        if set(paths) != set(kinds):
            misses.append(f"{corner}: needs files {sorted(kinds)}, has {sorted(paths)}")
            continue
        try:
            signed_off, block_note = read_slacks(paths["block"])
            block, _ = read_slacks(paths["block_like"])
            own_model, model_note = read_slacks(paths["model"])
            model, _ = read_slacks(paths["model_like"])
            reference = read_reference(paths["reference"])
        except ValueError as error:
            misses.append(f"{corner}: {error}")
            continue
        notes += [f"block  {block_note}", f"model  {model_note}"]
        for row in reference:
            references.append(f"{corner:<14} {row['clock']:<9} {row['mean_ns']:8.3f} {row['early_ns']:8.3f} "
                              f"{row['late_ns']:8.3f}  {row['reference_pin']}")

        for group in GROUPS:
            for check in CHECKS:
                ours = block[(group, check)]
                theirs = model[(group, check)]
                difference = None
                problems = []
                if ours["ports"] != theirs["ports"]:
                    problems.append(f"{ours['ports']} ports in the block, {theirs['ports']} in the wrapper")
                if ours["timed_ports"] != theirs["timed_ports"]:
                    problems.append(f"paths from {ours['timed_ports']} ports in the block, "
                                    f"{theirs['timed_ports']} in the model")
                if (ours["slack_ns"] is None) != (theirs["slack_ns"] is None):
                    problems.append("paths on one side only")
                elif ours["slack_ns"] is not None:
                    if ours["capture_edge"] != theirs["capture_edge"]:
                        problems.append(f"captured on the {ours['capture_edge']} edge in the block, "
                                        f"on the {theirs['capture_edge']} edge in the model")
                    difference = theirs["slack_ns"] - ours["slack_ns"]
                    if difference > OPTIMISM:
                        problems.append(f"model optimistic by {difference:.4f} ns")
                    elif difference < -PESSIMISM:
                        problems.append(f"model pessimistic by {-difference:.4f} ns")
                verdict = "FAIL" if problems else ("pass" if difference is not None else "untimed")
                misses += [f"{corner} {group} {check}: {problem}" for problem in problems]
                timed = f"{ours['timed_ports']}/{theirs['timed_ports']}/{ours['ports']}"
                rows_out.append(f"{corner:<14} {group:<9} {check:<5} {timed:>8} "
                                f"{shown(signed_off[(group, check)]['slack_ns']):>10} {shown(ours['slack_ns']):>8} "
                                f"{shown(theirs['slack_ns']):>8} "
                                f"{'-' if difference is None else f'{difference:+.3f}':>7} "
                                f"{shown(own_model[(group, check)]['slack_ns']):>8}  {verdict:<7} "
                                f"{ours['startpoint']} -> {ours['endpoint']}")

    lines = ["# generated by scripts/model_check.py (make model-check)",
             "Port timing of the crx_top timing model against the routed block", "",
             "Each row gives the worst slack over a group's ports under the functional constraints (ns), in the block on",
             "its extracted parasitics and in a wrapper that instantiates the model. signoff_ns is the block under its own",
             "constraints. block_ns and model_ns are both sides as a model can show them: without the clock",
             "reconvergence credit that the output budgets earn against their reference register, and with the reset",
             "pins' max delay counted from the capture edge instead of ignoring the clock latency. The model may be at",
             f"most {OPTIMISM:.3f} ns more optimistic and at most {PESSIMISM:.3f} ns more pessimistic than the block "
             "(diff_ns is model_ns",
             "less block_ns). own_ns is the model under the block's own constraints. The ports column counts the ports",
             "with paths in the block, in the wrapper and in the group.", "",
             f"{'corner':<14} {'group':<9} {'check':<5} {'ports':>8} {'signoff_ns':>10} {'block_ns':>8} {'model_ns':>8} "
             f"{'diff_ns':>7} {'own_ns':>8}  {'result':<7} worst path in the block"]
    lines += rows_out
    lines += ["", "The AXI budgets count from the clock at a register near the mean arrival in the block, late for a "
              "launch and", "early for a capture. The wrapper's virtual clocks take these as source latency (ns).", "",
              f"{'corner':<14} {'clock':<9} {'mean_ns':>8} {'early_ns':>8} {'late_ns':>8}  reference register"]
    lines += references
    lines += ["", "The scan ports (scan_in, scan_out) have no budget in the functional constraints and are left out, as "
              "are scan_en", "and test_mode, which they hold at 0. Inputs:"]
    lines += [f"  {note}" for note in notes]
    lines += [f"FAIL: {miss}" for miss in misses]
    lines.append("model check: " + ("FAIL" if misses or not rows_out else "PASS"))
    table = "\n".join(lines) + "\n"
    Path(args.table).parent.mkdir(parents=True, exist_ok=True)
    Path(args.table).write_text(table)
    print(table, end="")
    sys.exit(1 if misses or not rows_out else 0)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    wrapper = commands.add_parser("wrapper", help="write a top-level module around the model")
    wrapper.add_argument("--model", required=True, help="the block's Liberty model")
    wrapper.add_argument("--netlist", required=True, help="the block's netlist, whose ports the model must have")
    wrapper.add_argument("--top", default="crx_top")
    wrapper.add_argument("--out", required=True)
    wrapper.set_defaults(run=write_wrapper)

    judging = commands.add_parser("judge", help="compare the sessions' slacks and write the table")
    judging.add_argument("--block", action="append", default=[], help="CORNER=FILE of the block's session")
    judging.add_argument("--block-like", action="append", default=[],
                         help="CORNER=FILE of the block's session as a model can show it")
    judging.add_argument("--model", action="append", default=[], help="CORNER=FILE of the wrapper's session")
    judging.add_argument("--model-like", action="append", default=[],
                         help="CORNER=FILE of the wrapper's session under the same changes")
    judging.add_argument("--reference", action="append", default=[], help="CORNER=FILE of the reference registers")
    judging.add_argument("--table", required=True)
    judging.set_defaults(run=judge)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
