#!/usr/bin/env python3
"""Judge of the equivalence of release 1.3's RTL with release 1.1's"""

import argparse
import json
import re
import sys
from pathlib import Path

# Point, wrapper instance, wrapper module and its assertion, unit and its module with the read assertions
EXPECTED = [
    ("u_pfb.u_bank0.u_macro.clk0", "u_pfb.u_bank0", "crx_sram_256x32", "port0_clock",
     "u_pfb", "crx_pfb", ["bank_samples_read"]),
    ("u_pfb.u_bank1.u_macro.clk0", "u_pfb.u_bank1", "crx_sram_256x32", "port0_clock",
     "u_pfb", "crx_pfb", ["bank_samples_read"]),
    ("u_fft.u_work_ram.u_macro.clk0", "u_fft.u_work_ram", "crx_sram_256x32", "port0_clock",
     "u_fft", "crx_fft128", []),
    ("u_fft.u_work_ram.u_macro.clk1", "u_fft.u_work_ram", "crx_sram_256x32", "port1_clock",
     "u_fft", "crx_fft128", ["tone_data_read", "operand_data_read"]),
    ("u_eq.u_chest_ram.u_macro.clk0", "u_eq.u_chest_ram", "crx_sram_512x32", "port0_clock",
     "u_eq", "crx_equalizer", ["chest_data_read"]),
    ("u_symbuf.u_bank0.u_macro.clk0", "u_symbuf.u_bank0", "crx_sram_512x32", "port0_clock",
     "u_symbuf", "crx_symbol_buffer", ["capture0_read"]),
    ("u_symbuf.u_bank1.u_macro.clk0", "u_symbuf.u_bank1", "crx_sram_512x32", "port0_clock",
     "u_symbuf", "crx_symbol_buffer", ["capture1_read"]),
    ("u_vit.u_surv_ram0.u_macro.clk0", "u_vit.u_surv_ram0", "crx_sram_512x32", "port0_clock",
     "u_vit", "crx_viterbi", ["surv_word0_read"]),
    ("u_vit.u_surv_ram1.u_macro.clk0", "u_vit.u_surv_ram1", "crx_sram_512x32", "port0_clock",
     "u_vit", "crx_viterbi", ["surv_word1_read"]),
    ("u_demap.u_deint_ram.u_macro.clk0", "u_demap.u_deint_ram", "crx_sram_1024x8", "port0_clock",
     "u_demap", "crx_demapper", ["ram_data_read"]),
]
PINS = {row[0] for row in EXPECTED}
SCHEMA = "kepler-lec-report/0"
CONSTANT = "inputs held at constants: scan_en=0"
CLEAN = ("one_sided", "agreed_open", "open", "broken", "pass_through", "cell_mismatch")


class Judge:
    def __init__(self):
        self.faults = []

    def fail(self, text):
        self.faults.append(text)

    def report(self, path, status, label):
        try:
            report = json.loads(Path(path).read_text())
        except (OSError, ValueError) as error:
            self.fail(f"cannot read the {label} run's report: {error}")
            return None
        missing = [key for key in ("schema", "verdict", "exit_code", "designs", "comparison", "counted", "assumes",
                                "resources")
                   if key not in report]
        if report.get("schema") != SCHEMA or missing:
            self.fail(f"cannot read the {label} run's report: schema {report.get('schema')!r}, missing {missing}")
            return None
        if report["exit_code"] != status:
            self.fail(f"{label} run: the checker exited {status}, its report says {report['exit_code']}")
        if report.get("budget") or any(reason.get("code") in ("budget", "not-finished", "timeout")
                                       for reason in report.get("reasons", [])):
            self.fail(f"{label} run: the checker ran out of budget ({report.get('budget')})")
        if CONSTANT not in report["assumes"]:
            self.fail(f"{label} run: scan_en is not held at 0 ({report['assumes']})")
        for design in report["designs"]:
            points = design.get("compare_points", {})
            dirty = {key: points.get(key) for key in CLEAN if points.get(key) != 0}
            dirty.update({key: count for key, count in points.get("skipped", {}).items() if count})
            if "skipped" not in points or dirty:
                self.fail(f"{label} run: compare points of the {design.get('role')} left out or open: {dirty}")
        comparison = report["comparison"]
        if comparison.get("compare_points_compared") != comparison.get("compare_points_comparable"):
            self.fail(f"{label} run: {comparison.get('compare_points_compared')} of "
                      f"{comparison.get('compare_points_comparable')} compare points compared")
        return report


def read_points(path):
    points, registers = [], {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise SystemExit(f"FAIL cannot read the compare points: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] in ("output", "box", "gate") and len(fields) == 2:
            points.append((fields[0], fields[1]))
        elif fields[0] == "register" and len(fields) == 3:
            registers[fields[1]] = fields[2]
        else:
            raise SystemExit(f"FAIL {path}:{number}: unreadable line {line!r}")
    return points, registers


def named(point, registers):
    """A diagnosis point on an unnamed register of the golden (_13851_[0]:data) under the register's own name"""
    match = re.fullmatch(r"(_\d+_)(\[\d+\])?(:\w+)", point)
    if match and match.group(1) in registers:
        return registers[match.group(1)] + (match.group(2) or "") + match.group(3)
    return point


def more(judge, label, found, failing):
    """Points that differ beyond the ten, counted as the checker found them, also where its list was cut short"""
    extra = sorted(set(failing) - PINS)
    count = max(len(extra), (found or 0) - len(PINS & set(failing)))
    if count:
        listed = "" if count == len(extra) else f" ({len(extra)} listed)"
        judge.fail(f"{label}more points differ than the ten macro clock pins: {count} more{listed}, "
                   + ", ".join(extra))


def assertion_found(modules, module, label):
    return bool(re.search(rf"\b{re.escape(label)}\s*:\s*assert\s+property", modules.get(module, "")))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--full", required=True, help="report of the run on all compare points")
    parser.add_argument("--full-exit", type=int, required=True)
    parser.add_argument("--tied", required=True, help="report of the run with the gated macro clock pins tied")
    parser.add_argument("--tied-exit", type=int, required=True)
    parser.add_argument("--tied-pins", required=True, help="the pins tied in the second run, with their gates")
    parser.add_argument("--points", required=True, help="compare points of the golden, and its registers")
    parser.add_argument("--rtl", nargs="+", required=True, help="release 1.3's RTL, for the assertions")
    parser.add_argument("--table", help="table of the differing points")
    parser.add_argument("--verdicts", help="every compare point with its verdict")
    parser.add_argument("--name", default="make rtl-equivalence-1.3")
    args = parser.parse_args()

    judge = Judge()
    points, registers = read_points(args.points)
    classes = {kind: sum(1 for point in points if point[0] == kind) for kind in ("output", "box", "gate")}
    names = {name for _, name in points}

    full = judge.report(args.full, args.full_exit, "full")
    tied = judge.report(args.tied, args.tied_exit, "tied")

    # The ten pins are compare points, and the second run ties those ten alone
    missing = sorted(PINS - names)
    if missing:
        judge.fail(f"expected points missing from the compare points: {missing}")
    try:
        tied_pins = {line.split("\t")[0] for line in Path(args.tied_pins).read_text().splitlines()}
    except OSError as error:
        judge.fail(f"cannot read the tied pins: {error}")
        tied_pins = set()
    if tied_pins != PINS:
        judge.fail(f"the tied run ties {sorted(tied_pins - PINS)} beyond the ten and misses {sorted(PINS - tied_pins)}")

    # Both runs on one golden, the tied run on the tied copy of design 2
    if full and tied:
        inputs = [[design.get("inputs", [None])[0] for design in report["designs"]] for report in (full, tied)]
        tied_design = str(Path(args.tied_pins).with_suffix(".v").name)
        if inputs[0][0] != inputs[1][0] or inputs[0][1] == inputs[1][1] or \
                not str(inputs[1][1]).endswith(tied_design):
            judge.fail(f"the runs compare {inputs[0]} and {inputs[1]}, not one golden with design 2 and its tied copy")

    # Full run: a refuted difference at the ten pins and nowhere else
    failing = {}
    if full:
        golden = full["designs"][0].get("compare_points", {})
        counted = full["counted"]
        found = {"output": counted.get("outputs_compared"), "box": counted.get("box_pins_compared"),
                 "gate": golden.get("sequential_inputs")}
        if found != classes or full["comparison"].get("compare_points_compared") != len(points):
            judge.fail(f"compare points counted {found}, {full['comparison'].get('compare_points_compared')} in all, "
                       f"against {classes} in the golden")
        if (full["verdict"], full["exit_code"], full["comparison"].get("difference_kind")) != \
                ("NOT-EQUIVALENT", 1, "refuted"):
            judge.fail(f"full run: {full['verdict']} (exit {full['exit_code']}), not a refuted difference: "
                       f"{full.get('why')}")
        diagnosis = full.get("diagnosis")
        if not diagnosis or "failing" not in diagnosis:
            judge.fail("full run: the report has no diagnosis of the differing points")
        else:
            for item in diagnosis["failing"]:
                failing[named(item.get("golden"), registers)] = item.get("values")
                if item.get("golden") in PINS and item.get("candidate") != item.get("golden"):
                    judge.fail(f"full run: {item.get('golden')} paired with {item.get('candidate')}")
            first = [item.get("golden") for item in full["comparison"].get("differences", [])]
            if not first or first[0] not in PINS:
                judge.fail(f"full run: first difference at {first[:1]}, not at a macro clock pin")
            more(judge, "", diagnosis.get("failing_found"), failing)
            absent = sorted(PINS - set(failing))
            if absent:
                judge.fail(f"full run: expected differences not found: {', '.join(absent)}")

    # Tied run: every compare point proved equal
    if tied:
        if (tied["verdict"], tied["exit_code"], tied["comparison"].get("sat_result")) != ("EQUIVALENT", 0, "UNSAT"):
            judge.fail(f"tied run: {tied['verdict']} (exit {tied['exit_code']}), not proved: {tied.get('why')}")
            diagnosis = tied.get("diagnosis", {})
            more(judge, "tied run: ", diagnosis.get("failing_found"),
                 {named(item.get("golden"), registers): None for item in diagnosis.get("failing", [])})
        elif full and (tied["comparison"].get("compare_points_compared") != len(points)
                       or tied["counted"] != full["counted"]):
            judge.fail(f"tied run: compare points {tied['comparison'].get('compare_points_compared')} and "
                       f"{tied['counted']}, against {len(points)} and {full['counted']} in the full run")

    # Covering assertions in release 1.3's RTL
    modules = {}
    for path in args.rtl:
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", Path(path).read_text(), re.S | re.M):
            modules[match.group(1)] = match.group(2)
    for pin, wrapper, wrapper_module, clock_label, unit, unit_module, read_labels in EXPECTED:
        for module, label in [(wrapper_module, clock_label)] + [(unit_module, label) for label in read_labels]:
            if not assertion_found(modules, module, label):
                judge.fail(f"no assertion {label} in module {module} for {pin}")

    for fault in judge.faults:
        print(f"FAIL {fault}")
    if judge.faults:
        sys.exit(1)

    full_wall, tied_wall = full["resources"]["wall_s"], tied["resources"]["wall_s"]
    summary = (f"compare points {len(points)} ({classes['output']} output bits, {classes['box']} macro input pins, "
               f"{classes['gate']} clock-gate cell pins): {len(points) - len(PINS)} equal, {len(PINS)} differ, "
               f"0 undecided")
    print(summary)
    print(f"checker time: full run {full_wall:.1f} s, tied run {tied_wall:.1f} s")

    if args.verdicts:
        with open(args.verdicts, "w") as out:
            out.write(f"# generated by {args.name}: every compare point of release 1.1's RTL against 1.3's\n")
            for kind, name in points:
                out.write(f"{kind}\t{name}\t{'differs' if name in PINS else 'equal'}\n")

    if args.table:
        rows = [("point", "1.1/1.3", "wrapper", "clock assertion", "unit", "read assertions")]
        for pin, wrapper, _, clock_label, unit, _, read_labels in EXPECTED:
            values = "/".join(str(value) for value in failing[pin] or [])
            rows.append((pin, values, wrapper, clock_label, unit, ", ".join(read_labels) or "- (write port)"))
        widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]) - 1)]
        with open(args.table, "w") as out:
            out.write(f"# generated by {args.name} (scripts/rtl_equivalence_judge.py): release 1.3's RTL against "
                      f"release 1.1's, scan_en held at 0\n")
            out.write(f"# {summary}\n")
            out.write(f"# the ten points differ in the full run, and every point is equal with them tied to "
                      f"clk_core; checker time {full_wall:.1f} s and {tied_wall:.1f} s\n")
            for row in rows:
                out.write("  ".join(cell.ljust(width) for cell, width in zip(row, widths)) + "  " + row[-1] + "\n")
        print(Path(args.table).read_text(), end="")


if __name__ == "__main__":
    main()
