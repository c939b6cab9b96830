#!/usr/bin/env python3
"""Timing and routed length of the signals from crx_top's Viterbi decoder to its frame output."""

import argparse
import csv
import re
import sys
import textwrap
from pathlib import Path

COLUMNS = ("record", "direction", "check", "crossing", "slack_ns", "from_pin", "to_pin", "distance_um", "length_um",
           "nets", "sources", "long_wire_ns")
FORWARD = "u_vit>u_frame_out"
BACKWARD = "u_frame_out>u_vit"
SCAN = "scan chain"
CONTROL = "vit_valid, vit_end"
GROUPS = ("vit_bit", "vit_desc.slot", "vit_desc.frame_id", "vit_desc.kind", CONTROL, SCAN)

# A routed net is never shorter than the gap between its pins' shapes (distance_um)
LENGTH_FLOOR = (0.9, 2.0)


def read_rows(path, corner):
    path = Path(path)
    if not path.is_file():
        raise ValueError(f"no {path}")
    lines = path.read_text().splitlines()
    if not lines or not lines[-1].startswith("# end "):
        raise ValueError(f"{path} is cut short")
    reader = csv.DictReader(lines[:-1], delimiter="\t")
    if tuple(reader.fieldnames or ()) != COLUMNS:
        raise ValueError(f"{path}: columns {reader.fieldnames}")
    rows = list(reader)
    for row in rows:
        if None in row or None in row.values():
            raise ValueError(f"{path}: malformed row {row}")
    closing = lines[-1].split()
    if int(closing[2]) != len(rows) or closing[4] != f"{corner},":
        raise ValueError(f"{path}: {len(rows)} rows of {closing[4].rstrip(',')}, {closing[2]} rows of {corner} "
                         f"announced")
    return rows, lines[-1][len("# end "):]


def descriptor_fields(package):
    """Bit ranges of desc_t's fields, first field highest, from the RTL package."""
    text = Path(package).read_text()
    match = re.search(r"typedef struct packed \{(.*?)\} desc_t;", text, re.S)
    if not match:
        raise ValueError(f"no desc_t in {package}")
    fields = []
    for width, name in re.findall(r"logic\s*(?:\[(\d+):0\])?\s+(\w+);", match.group(1)):
        fields.append((name, int(width) + 1 if width else 1))
    ranges = {}
    top = sum(width for _, width in fields)
    for name, width in fields:
        ranges[name] = (top - width, top - 1)
        top -= width
    return ranges


def check_connections(top):
    """The decoder's outputs that reach the frame output in the RTL; these rules know exactly those."""
    text = Path(top).read_text()
    maps = {}
    for instance in ("u_vit", "u_frame_out"):
        match = re.search(rf"\)?\s*{instance}\s*\((.*?)\);", text, re.S)
        if not match:
            raise ValueError(f"no {instance} in {top}")
        maps[instance] = dict(re.findall(r"\.(\w+)\s*\(\s*(\w+)\s*\)", match.group(1)))
    outputs = {signal for port, signal in maps["u_vit"].items() if port.startswith("out_")}
    inputs = {signal for port, signal in maps["u_frame_out"].items() if port.startswith("in_")}
    connected = outputs & inputs
    if connected != {"vit_valid", "vit_bit", "vit_desc", "vit_end"}:
        raise ValueError(f"{top} connects {sorted(connected)} from u_vit to u_frame_out, which the grouping here "
                         f"does not cover")


def register(name):
    """A register's name without its unit and the synthesis suffix."""
    return re.sub(r"\$.*$", "", name.split("/")[0]).removeprefix("u_vit.")


def group_of(sources, fields):
    """The RTL signal that a crossing carries, by the decoder registers it comes from.

    In the traceback, out_bit is stack[0] and out_desc carries job_desc's slot, frame_id and kind, while out_valid
    and out_end are decoded from walking, stack_count, job_end and job_desc. Synthesis shares that logic between
    the two, so they are one group."""
    names = [register(source) for source in sources.split(",")]
    bits = []
    for name in names:
        match = re.fullmatch(r"u_traceback\.job_desc\[(\d+)\]", name)
        if match:
            bits.append(int(match.group(1)))
    if names == ["u_traceback.stack[0]"]:
        return "vit_bit"
    if len(bits) == len(names):
        used = sorted({field for bit in bits for field, (low, high) in fields.items() if low <= bit <= high})
        return "vit_desc." + "+".join(used)
    control = re.compile(r"u_traceback\.(walking|stack_count\[\d+\]|job_end|job_desc\[\d+\])")
    if all(control.fullmatch(name) for name in names):
        return CONTROL
    return None


def wrap(text, indent):
    return textwrap.wrap(text, 116, initial_indent=indent, subsequent_indent=indent, break_on_hyphens=False)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--setup", required=True, help="rows of the slow corner, ss_100C_1v60")
    parser.add_argument("--hold", required=True, help="rows of the fast corner, ff_n40C_1v95")
    parser.add_argument("--package", default="rtl/crx_pkg.sv")
    parser.add_argument("--top", default="rtl/crx_top.sv")
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    misses = []
    inputs = []
    corners = {}
    for check, path, corner in (("setup", args.setup, "ss_100C_1v60"), ("hold", args.hold, "ff_n40C_1v95")):
        try:
            rows, closing = read_rows(path, corner)
        except ValueError as error:
            misses.append(f"{check}: {error}")
            continue
        inputs.append(closing)
        corners[check] = rows
    try:
        fields = descriptor_fields(args.package)
        check_connections(args.top)
    except ValueError as error:
        misses.append(str(error))
        fields = {}
    if misses:
        for miss in misses:
            print(f"decoder paths: {miss}", file=sys.stderr)
        return 1

    setup_rows = corners["setup"]
    crossings = {(row["direction"], row["crossing"]): row for row in setup_rows if row["record"] == "crossing"}
    nets = {row["from_pin"]: row for rows in corners.values() for row in rows if row["record"] == "net"}
    units = {row["from_pin"]: row for row in setup_rows if row["record"] == "unit"}
    blocks = [row for row in setup_rows if row["record"] == "block"]

    def crossing_group(crossing):
        if crossing["direction"] == BACKWARD or all(pin.endswith("/SCD") for pin in crossing["to_pin"].split(",")):
            return SCAN
        return group_of(crossing["sources"], fields)

    def group(row):
        if row["to_pin"].endswith("/SCD"):
            return SCAN
        crossing = crossings.get((row["direction"], row["crossing"]))
        found = crossing_group(crossing) if crossing else None
        return found if found != SCAN else None

    # Paths
    endpoints = {}
    worst = {}
    for check, rows in corners.items():
        for row in rows:
            if row["record"] not in ("endpoint", "worst"):
                continue
            if row["check"] != check:
                continue
            name = group(row)
            if name is None:
                where = "on no crossing net" if row["crossing"] == "-" else f"at {row['crossing']}"
                misses.append(f"{check}: path from {row['from_pin']} to {row['to_pin']} crosses {where}, which no "
                              f"RTL signal between the units explains")
                continue
            row["slack"] = float(row["slack_ns"])
            if row["record"] == "endpoint":
                endpoints.setdefault((check, row["direction"], row["to_pin"].endswith("/SCD")), []).append(row)
            key = (check, name)
            if key not in worst or row["slack"] < worst[key]["slack"]:
                worst[key] = row
    if not endpoints.get(("setup", FORWARD, False)) or not endpoints.get(("hold", FORWARD, False)):
        misses.append("no paths from u_vit registers to u_frame_out registers")

    # Nets
    spread_nets = []
    for name, row in nets.items():
        if row["length_um"] == "none":
            misses.append(f"net {name} has no wire")
            continue
        length, spread = float(row["length_um"]), float(row["distance_um"])
        if length < LENGTH_FLOOR[0] * spread - LENGTH_FLOOR[1]:
            misses.append(f"net {name}: routed {length:.1f} um, shorter than the gap of {spread:.1f} um")
        if spread >= 20.0:
            spread_nets.append((length / spread, name, length, spread, row["nets"]))

    lines = ["# generated by scripts/decoder_paths.py (make decoder-paths)",
             "Decoder to frame output on the routed database, func mode", ""]
    vit, frame = units.get("u_vit"), units.get("u_frame_out")
    if vit and frame:
        (x0, y0), (x1, y1) = ([float(value) for value in unit["to_pin"].split(",")] for unit in (vit, frame))
        lines += [f"The named cells of u_vit centre on ({x0:.0f}, {y0:.0f}) um and those of u_frame_out on "
                  f"({x1:.0f}, {y1:.0f}) um, {abs(x1 - x0) + abs(y1 - y0):.0f} um apart.", ""]
    lines += ["Setup is timed at ss_100C_1v60 and hold at ff_n40C_1v95, slacks in ns. A path is grouped by the RTL",
              "signal it crosses on: the net that leaves the decoder's registers or logic fed by them alone, through",
              "any buffers and inverters, to the first cell beyond. Paths into scan data pins are the scan chain's",
              "links. Distance is from the launching register to the capturing one, Manhattan between the cells'",
              "centres, and routed is the length of every net on the path from the database's wires, in um.", ""]

    lines.append(f"{'direction':<20}{'endpoints':<15}{'setup':>8}{'hold':>8}")
    for direction in (FORWARD, BACKWARD):
        for scan in (False, True):
            setups = endpoints.get(("setup", direction, scan), [])
            holds = endpoints.get(("hold", direction, scan), [])
            if not setups and not holds:
                continue
            label = f"{len(setups)} {'scan' if scan else 'data'}"
            if len(holds) != len(setups):
                label = f"{len(setups)}/{len(holds)} {'scan' if scan else 'data'}"
            setup = f"{min(row['slack'] for row in setups):.3f}" if setups else "-"
            hold = f"{min(row['slack'] for row in holds):.3f}" if holds else "-"
            lines.append(f"{direction:<20}{label:<15}{setup:>8}{hold:>8}")
    lines.append("")

    heading = (f"{'signal':<20}{'bits':>5}{'nets':>5}  {'setup':>7}{'wire':>6}{'distance':>9}{'routed':>8}  "
               f"{'hold':>7}{'distance':>9}{'routed':>8}")
    lines += [heading, "-" * len(heading)]
    names = [name for name in GROUPS if any(key[1] == name for key in worst)]
    names += sorted({key[1] for key in worst} - set(names))
    for name in names:
        if name == SCAN:
            members = [row for row in crossings.values() if "/SCD" in row["to_pin"]]
        else:
            members = [row for row in crossings.values() if crossing_group(row) == name]
        if name == SCAN:
            bits = len({row["to_pin"] for rows in endpoints.values() for row in rows if row["to_pin"].endswith("/SCD")})
        elif name.startswith("vit_desc."):
            bits = sum(high - low + 1 for field in name.split(".", 1)[1].split("+") for low, high in [fields[field]])
        else:
            bits = 2 if name == CONTROL else 1
        cells = []
        for check in ("setup", "hold"):
            row = worst.get((check, name))
            wire = f"{float(row['long_wire_ns']):>6.2f}" if row and check == "setup" else " " * 6 if check == "setup" else ""
            cells.append(f"{row['slack']:>7.3f}{wire}{float(row['distance_um']):>9.0f}{float(row['length_um']):>8.0f}"
                         if row else f"{'-':>7}{wire}{'-':>9}{'-':>8}")
        lines.append(f"{name:<20}{bits:>5}{len(members):>5}  {cells[0]}  {cells[1]}")
    lines += ["", "Bits counts the RTL bits of a signal (the links for the scan chain), and nets the crossing nets",
              "the netlist has for it. Wire is the time in ns that the worst setup path spends from the driver of",
              "each net routed over 200 um to the next driver, the repeaters included."]
    functional = sum(float(row["length_um"]) for row in crossings.values()
                     if row["direction"] == FORWARD and crossing_group(row) != SCAN)
    if blocks:
        total = float(blocks[0]["length_um"])
        lines.append(f"The decoder's crossing nets hold {functional / 1000:.1f} mm of wire, {100 * functional / total:.2f}% of "
                     f"the block's {total / 1e6:.2f} m of routed signal wire.")
    lines.append("")

    # Worst path of each group
    lines.append("Worst paths and their nets (routed um):")
    for name in names:
        for check in ("setup", "hold"):
            row = worst.get((check, name))
            if not row:
                continue
            lines.append(f"  {name}, {check} {row['slack']:.3f}: {row['from_pin']} to {row['to_pin']}")
            lines += wrap(", ".join(net.replace("=", " ") for net in row["nets"].split(";")), "      ")
    lines.append("")

    # Crossing nets
    lines.append("Crossing nets, from the driver through buffers to the first cells beyond (routed um):")
    for (direction, driver), row in sorted(crossings.items(), key=lambda item: (item[0][0] != FORWARD, item[0][1])):
        name = crossing_group(row)
        loads = row["to_pin"].split(",")
        lines.append(f"  {name or 'unexplained'}: {driver}, {float(row['length_um']):.0f} in all to {len(loads)} "
                     f"pin{'s' if len(loads) > 1 else ''}")
        lines += wrap(", ".join(net.replace("=", " ") for net in row["nets"].split(";")), "      ")
    lines.append("")

    # Length reading
    if spread_nets:
        ratio, name, length, spread, pins = min(spread_nets)
        longest = max(spread_nets, key=lambda item: item[3])
        lines += [f"Wire check: every one of {len(nets)} nets measured is at least {LENGTH_FLOOR[0]:g} times the gap",
                  f"between its pins less {LENGTH_FLOOR[1]:g} um. Of those with a gap over 20 um, {name} comes closest at "
                  f"{length:.1f} um routed for",
                  f"{spread:.1f} um of gap between its {pins} pins, and {longest[1]} has the widest gap, {longest[3]:.1f} um between "
                  f"its {longest[4]} pins, routed in {longest[2]:.1f} um.", ""]
    lines += ["Inputs:"] + [f"  {text}" for text in inputs]
    lines += [f"FAIL: {miss}" for miss in misses]
    lines.append(f"decoder paths: {'FAIL' if misses else 'PASS'}")
    table = "\n".join(lines) + "\n"
    Path(args.table).parent.mkdir(parents=True, exist_ok=True)
    Path(args.table).write_text(table)
    print(table, end="")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
