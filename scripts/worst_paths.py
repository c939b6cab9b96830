#!/usr/bin/env python3
"""Worst setup and hold paths of crx_top's sign-off timing reports, with what limits each."""

import argparse
import re
import sys
from pathlib import Path

# Mode, corner and report of each excerpt
EXCERPTS = (("func", "ss_100C_1v60", "setup"), ("func", "ff_n40C_1v95", "hold"),
            ("shift", "ss_100C_1v60", "setup"), ("shift", "ff_n40C_1v95", "hold"))
COUNT = 3
STEPS = 3

NUMBER = re.compile(r"^-?\d+(\.\d+)?$")
PIN = re.compile(r"^[\^v] (\S+) \((\S+)\)$")
CLOCK_EDGE = re.compile(r"^clock (\S+) \((rise|fall) edge\)$")
LIBRARY_CHECK = re.compile(r"^library (setup|hold|recovery|removal) time$")


class ReportError(ValueError):
    pass


def split_line(line):
    """The numbers of a report line and its description."""
    words = line.split()
    numbers = []
    while words and NUMBER.match(words[0]):
        numbers.append(float(words.pop(0)))
    return numbers, " ".join(words)


def read_header(lines, where):
    """Startpoint, endpoint, their kinds, the path group and the path type, and the line after the header."""
    fields = {}
    index = 0
    while index < len(lines) and not lines[index].startswith("Path Type:"):
        line = lines[index]
        match = re.match(r"^(Startpoint|Endpoint|Path Group): (.*)$", line)
        if match:
            key, text = match.groups()
            # A long name puts its kind in parentheses on the next line
            if key != "Path Group" and "(" not in text and index + 1 < len(lines) \
                    and lines[index + 1].strip().startswith("("):
                index += 1
                text += " " + lines[index].strip()
            fields[key] = text
        elif line.strip():
            raise ReportError(f"{where}: unexpected header line '{line.strip()}'")
        index += 1
    if index == len(lines) or set(fields) != {"Startpoint", "Endpoint", "Path Group"}:
        raise ReportError(f"{where}: header cut short")
    path_type = lines[index].split(":", 1)[1].strip()
    if path_type not in ("max", "min"):
        raise ReportError(f"{where}: path type '{path_type}'")
    header = {"type": path_type, "group": fields["Path Group"]}
    for key in ("Startpoint", "Endpoint"):
        match = re.match(r"^(\S+)(?: \((.*)\))?$", fields[key])
        if not match:
            raise ReportError(f"{where}: {key.lower()} '{fields[key]}'")
        header[key.lower()], header[key.lower() + "_kind"] = match.group(1), match.group(2) or ""
    return header, index + 1


def read_path(lines, where):
    """One path of a full_clock_expanded report as a dict."""
    path, index = read_header(lines, where)
    while index < len(lines) and not lines[index].startswith("-----"):
        index += 1
    index += 1

    # Launch side, up to the data arrival
    launch = []
    while index < len(lines):
        numbers, text = split_line(lines[index])
        index += 1
        if text == "data arrival time":
            path["arrival"] = numbers[-1]
            break
        if text and len(numbers) >= 2:
            launch.append((numbers, text))
        elif lines[index - 1].strip():
            raise ReportError(f"{where}: unreadable line '{lines[index - 1].strip()}'")
    else:
        raise ReportError(f"{where}: no data arrival time")

    # Capture side, up to the data required time
    capture = []
    while index < len(lines):
        numbers, text = split_line(lines[index])
        index += 1
        if text == "data required time" and len(numbers) == 1:
            path["required"] = numbers[0]
            break
        if text and len(numbers) >= 2:
            capture.append((numbers, text))
        elif lines[index - 1].strip():
            raise ReportError(f"{where}: unreadable line '{lines[index - 1].strip()}'")
    else:
        raise ReportError(f"{where}: no data required time")

    # Summary and slack
    slack = None
    while index < len(lines):
        numbers, text = split_line(lines[index])
        index += 1
        match = re.match(r"^slack \((MET|VIOLATED)\)$", text)
        if match and len(numbers) == 1:
            slack = numbers[0]
            break
    if slack is None:
        raise ReportError(f"{where}: no slack")
    path["slack"] = slack
    difference = path["required"] - path["arrival"] if path["type"] == "max" else path["arrival"] - path["required"]
    if abs(difference - slack) > 0.0005:
        raise ReportError(f"{where}: slack {slack} does not match arrival {path['arrival']} and "
                          f"required {path['required']}")

    # Time borrowing
    path["borrow"] = None
    for numbers, text in capture:
        if text == "time borrowed from endpoint":
            path["borrow"] = numbers[-2]

    read_launch(path, launch, where)
    read_capture(path, capture, where)
    return path


def read_launch(path, launch, where):
    """Launch clock, its arrival at the startpoint, and the data steps after it."""
    start = path["startpoint"]
    path["launch"] = "-"
    edge_time = 0.0
    data_from = None
    for at, (numbers, text) in enumerate(launch):
        match = CLOCK_EDGE.match(text)
        if match and path["launch"] == "-" and at < 2:
            path["launch"] = f"{match.group(1)} {match.group(2)} {numbers[-1]:.3f}"
            edge_time = numbers[-1]
        if text.endswith("input external delay"):
            path["launch_at"] = f"port {numbers[-2]:.3f}"
            reference = PIN.match(launch[at - 1][1]) if at else None
            if reference:
                path["reference"] = (reference.group(1), launch[at - 1][0][-1] - edge_time)
            data_from = at + 1
            break
        pin = PIN.match(text)
        if pin and pin.group(1).rsplit("/", 1)[0] == start and "/" in pin.group(1):
            path["launch_at"] = f"{numbers[-1]:.3f}"
            data_from = at + 1
            break
    if data_from is None:
        raise ReportError(f"{where}: no clock pin or input delay of startpoint {start}")

    steps = []
    for numbers, text in launch[data_from:]:
        pin = PIN.match(text)
        if not pin:
            raise ReportError(f"{where}: unexpected line in the data path '{text}'")
        name, cell = pin.groups()
        cell = cell.replace("sky130_fd_sc_hd__", "")
        label = f"{name} ({cell})" if cell not in ("in", "out") else f"{name} ({'input' if cell == 'in' else 'output'})"
        steps.append((numbers[-2], label))
    if not steps:
        raise ReportError(f"{where}: empty data path")
    # The endpoint's own line is the wire into it; every other line is a cell with the wire before it.
    last_delay, last_label = steps[-1]
    steps[-1] = (last_delay, "wire to " + last_label.split(" (")[0])
    path["steps"] = sorted(steps, key=lambda step: -step[0])[:STEPS]


def read_capture(path, capture, where):
    """Capture clock and its arrival at the endpoint's clock pin less the edge, or the path's bound."""
    end = path["endpoint"]
    path["capture"] = "-"
    path["capture_at"] = "-"
    edge_time = None
    check = None
    for numbers, text in capture:
        match = CLOCK_EDGE.match(text)
        if match and edge_time is None:
            path["capture"] = f"{match.group(1)} {match.group(2)} {numbers[-1]:.3f}"
            edge_time = numbers[-1]
        elif text in ("max_delay", "min_delay"):
            path["capture"] = f"{text} {numbers[-1]:.3f}"
        elif text.endswith("output external delay"):
            path["capture_at"] = f"port {-numbers[-2]:.3f}" if path["type"] == "max" else f"port {numbers[-2]:.3f}"
        else:
            pin = PIN.match(text)
            if pin and "/" in pin.group(1) and pin.group(1).rsplit("/", 1)[0] == end:
                path["capture_at"] = f"{numbers[-1] - (edge_time or 0.0):.3f}"
        library = LIBRARY_CHECK.match(text)
        if library:
            check = library.group(1)
    kind = path["endpoint_kind"]
    for word in ("recovery", "removal"):
        if kind.startswith(word + " check"):
            check = word
    if check is None:
        check = "setup" if path["type"] == "max" else "hold"
    path["check"] = check
    if path["capture"] == "-" and path["capture_at"] == "-":
        raise ReportError(f"{where}: no capture clock or bound for endpoint {end}")


def read_report(path):
    """Every path of one report; anything the parser can't follow is an error."""
    path = Path(path)
    if not path.is_file():
        raise ReportError(f"no {path}")
    lines = path.read_text().splitlines()
    starts = [index for index, line in enumerate(lines) if line.startswith("Startpoint:")]
    for line in lines[:starts[0] if starts else len(lines)]:
        if line.strip() and not re.match(r"^\[(WARNING|INFO) ", line):
            raise ReportError(f"{path}: unexpected line before the first path '{line.strip()}'")
    paths = []
    for number, start in enumerate(starts):
        stop = starts[number + 1] if number + 1 < len(starts) else len(lines)
        paths.append(read_path(lines[start:stop], f"{path}:{start + 1}"))
    return paths


def worst_slack(file, side):
    """The worst slack that the sign-off run recorded beside its reports, in ns."""
    if not file.is_file():
        raise ReportError(f"no {file}")
    with file.open() as lines:
        for line in lines:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "worst" and len(fields) == 3 and fields[1] == side:
                return float(fields[2])
    raise ReportError(f"{file}: no worst {side} slack")


def notes(path):
    """Latch and borrowing remarks of one path."""
    found = []
    if "reference" in path:
        pin, time = path["reference"]
        found.append(f"input delay counts from the clock's arrival at {pin}, {time:.3f} after the edge")
    if "latch" in path["startpoint_kind"]:
        found.append(f"launched by latch {path['startpoint']}")
    if "latch" in path["endpoint_kind"]:
        borrow = f", {path['borrow']:.3f} ns borrowed" if path["borrow"] is not None else ", no borrowing"
        found.append(f"captured by latch {path['endpoint']}{borrow}")
    elif path["borrow"] is not None:
        found.append(f"{path['borrow']:.3f} ns borrowed")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="sign-off output folder of crx_top")
    parser.add_argument("--table", required=True)
    args = parser.parse_args()
    folder = Path(args.folder)

    misses = []
    rows = []
    for mode, corner, report in EXCERPTS:
        file = folder / "timing" / mode / corner / f"{report}.rpt"
        try:
            paths = read_report(file)
        except ReportError as error:
            misses.append(str(error))
            continue
        if len(paths) < COUNT:
            misses.append(f"{file}: {len(paths)} paths, {COUNT} needed")
            continue
        worst = sorted(paths, key=lambda path: path["slack"])[:COUNT]

        # A report cut between two paths still parses, so its worst slack must be the run's own.
        try:
            recorded = worst_slack(file.parent / "sta.tsv", "max" if report == "setup" else "min")
        except ReportError as error:
            misses.append(str(error))
            continue
        if abs(recorded - worst[0]["slack"]) > 0.0005:
            misses.append(f"{file}: worst slack {worst[0]['slack']:.4f}, the run recorded {recorded:.4f}")
            continue
        rows += [(mode, corner, path) for path in worst]

    if misses:
        for miss in misses:
            print(f"worst paths: {miss}", file=sys.stderr)
        return 1

    lines = ["# generated by scripts/worst_paths.py (make worst-paths)",
             f"Worst paths of the sign-off timing in {args.folder}", "",
             f"The {COUNT} worst paths of each report over all its path groups: setup at ss_100C_1v60 and hold at",
             "ff_n40C_1v95, in both modes. The launch time is the launch clock's arrival at the startpoint's clock",
             "pin, or the input delay of a port. The capture time is the capture clock's arrival at the endpoint's",
             "clock pin less the edge. A path bounded by set_max_delay shows the bound in place of a capture clock.",
             "The steps are the largest delays of the data path. The report shows no separate wire lines, so a cell's",
             "step holds the wire into it, and the last wire into the endpoint stands alone. All times in ns.", ""]
    heading = (f"{'mode':<6}{'corner':<14}{'check':<10}{'group':<12}{'slack':>8}  {'launch clock':<22}{'launch':>12}  "
               f"{'capture clock':<22}{'capture':>8}{'arrival':>9}{'required':>9}")
    lines.append(heading)
    lines.append("-" * len(heading))
    for mode, corner, path in rows:
        group = path["group"].replace(" ", "_")
        lines.append(f"{mode:<6}{corner:<14}{path['check']:<10}{group:<12}{path['slack']:>8.3f}  "
                     f"{path['launch']:<22}{path['launch_at']:>12}  {path['capture']:<22}{path['capture_at']:>8}"
                     f"{path['arrival']:>9.3f}{path['required']:>9.3f}")
        lines.append(f"      from {path['startpoint']} to {path['endpoint']}")
        lines.append("      steps: " + ", ".join(f"{label} {delay:.3f}" for delay, label in path["steps"]))
        for note in notes(path):
            lines.append(f"      note: {note}")
    table = "\n".join(lines) + "\n"
    Path(args.table).parent.mkdir(parents=True, exist_ok=True)
    Path(args.table).write_text(table)
    print(table, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
