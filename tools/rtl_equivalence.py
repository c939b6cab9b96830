#!/usr/bin/env python3
"""eqcheck inputs for release 1.3's RTL against release 1.1's"""

import argparse
import json
import os
import re
import subprocess
from pathlib import Path

INSTANCE = re.compile(r"^(\s*)(sky130_\w+)(\s+)(\\\S+|[A-Za-z_][\w$]*)(\s*\()(.*?)(\);)", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
GATE = "sky130_fd_sc_hd__sdlclkp_1"
MACRO_CLOCKS = ("clk0", "clk1")
NEGATIVE_RANGE = re.compile(r"^\s*wire\s+(?:signed\s+)?\[-1:0\]\s+(\S+);\n", re.M)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def lower(args):
    """eqcheck reads word-level cells in the golden alone (a second design with them ends as candidate-unparsable,
    'parameters on an instance'), so the second reference is mapped to Yosys's one-bit cells, unoptimised."""
    folder = Path(args.out)
    libraries = "; ".join(f"read_liberty -lib {lib}" for lib in args.lib)
    script = (f"{libraries}; read_verilog -icells {args.reference}; hierarchy -top {args.top}; techmap; "
              f"setundef -zero; write_verilog -noattr -noexpr -simple-lhs {folder / 'lowered.v'}")
    subprocess.run(["yosys", "-q", "-l", str(folder / "lower.log"), "-p", script], check=True,
                   env=dict(os.environ, TMPDIR="/tmp"))

    # The checker refuses a wire of no bits, which techmap leaves behind unused
    text = (folder / "lowered.v").read_text()
    for name in NEGATIVE_RANGE.findall(text):
        if text.count(name) != 1:
            raise SystemExit(f"{name}: a wire of no bits is in use")
    text = NEGATIVE_RANGE.sub("", text)
    (folder / "lowered.v").write_text(text)

    # Tied copy: each macro clock pin that a gate drives takes the gate's own clock
    gates = {}
    for _, cell, _, name, _, pins, _ in INSTANCE.findall(text):
        if cell == GATE:
            pins = dict(PIN.findall(pins))
            gates[pins["GCLK"]] = (plain(name), pins["CLK"])
    tied = []

    def tie(match):
        macro = plain(match.group(4))

        def pin(found):
            if found.group(1) in MACRO_CLOCKS and found.group(2) in gates:
                gate, clock = gates[found.group(2)]
                tied.append(f"{macro}.{found.group(1)}\t{gate}")
                return f".{found.group(1)}({clock})"
            return found.group(0)

        return "".join(match.group(1, 2, 3, 4, 5)) + PIN.sub(pin, match.group(6)) + match.group(7)

    text = INSTANCE.sub(lambda match: tie(match) if match.group(2).startswith("sky130_sram_") else match.group(0),
                        text)
    (folder / "tied.v").write_text(text)
    (folder / "tied.txt").write_text("".join(line + "\n" for line in sorted(tied)))

    undefined = sum(1 for cell in json.loads(Path(args.reference + ".json").read_text())["modules"][args.top]["cells"]
                    .values() for bits in cell["connections"].values() for bit in bits if bit == "x")
    print(f"lowered {args.reference}: {undefined} undefined bits set to 0, {len(tied)} macro clock pins tied in tied.v")


def job(args):
    """One job file in the working folder, with its inputs and reports one folder below. The diagnosis lists no
    more differing points than max_reported_differences (16 by default), so the limit is raised."""
    quoted = lambda items: "[" + ", ".join(f"'{item}'" for item in items) + "]"
    golden, candidate = args.golden, args.candidate
    lines = [
        "input_paths:",
        f"  - ['{golden}', '{golden}.boxes']",
        f"  - ['{candidate}', '{args.boxes}']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(os.path.realpath(lib) for lib in args.lib)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "fine_cells: both",
        f"clock: {quoted(args.clock)}",
        "control_rule: off",
        "constants: {scan_en: 0}",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "max_reported_differences: 1000",
        f"report_json: {args.name}.json",
        f"log_file: {args.name}.log",
    ]
    (Path(args.folder) / f"{args.name.replace('/', '_')}.yaml").write_text("\n".join(lines) + "\n")


def points(args):
    """Compare points of a reference as eqcheck counts them, with registers free: output bits, input pins of the
    macros (boxes) and input pins of the library clock gates. Registers follow by cell name, so that the
    diagnosis's points such as _13851_[0]:data can be named."""
    design = json.loads(Path(args.reference + ".json").read_text())["modules"][args.top]
    names = {tuple(net["bits"]): name for name, net in design["netnames"].items()}
    rows = []

    def bits(kind, name, width):
        rows.extend(f"{kind}\t{name}[{bit}]" if width > 1 else f"{kind}\t{name}" for bit in range(width))

    for port, net in design["ports"].items():
        if net["direction"] == "output":
            bits("output", port, len(net["bits"]))
    for name, cell in design["cells"].items():
        if cell["type"].startswith("$"):
            if "Q" in cell["connections"]:
                register = names.get(tuple(cell["connections"]["Q"]))
                if register:
                    rows.append(f"register\t{name}\t{register}")
            continue
        kind = "box" if cell["type"].startswith("sky130_sram_") else "gate"
        for pin, direction in cell["port_directions"].items():
            if direction == "input":
                bits(kind, f"{name}.{pin}", len(cell["connections"][pin]))
    Path(args.out).write_text("".join(row + "\n" for row in rows))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("lower")
    command.add_argument("--reference", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--top", default="crx_top")
    command.add_argument("--lib", action="append", required=True)
    command.set_defaults(run=lower)

    command = commands.add_parser("job")
    command.add_argument("--folder", required=True, help="the checker's working folder")
    command.add_argument("--name", required=True, help="the run's folder and name below the working folder")
    command.add_argument("--golden", required=True)
    command.add_argument("--candidate", required=True)
    command.add_argument("--boxes", required=True)
    command.add_argument("--top", default="crx_top")
    command.add_argument("--lib", action="append", required=True)
    command.add_argument("--clock", action="append", required=True)
    command.add_argument("--threads", type=int, default=4)
    command.add_argument("--wall", type=int, default=1800)
    command.set_defaults(run=job)

    command = commands.add_parser("points")
    command.add_argument("--reference", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--top", default="crx_top")
    command.set_defaults(run=points)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
