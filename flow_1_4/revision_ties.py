#!/usr/bin/env python3
"""Makes each REVISION box of a synthesized netlist the tie cell that the layout gives it, of the same name. The
synthesis stages that guide the equivalence check take the same change, so that their boxes find partners."""

import argparse
import re
from pathlib import Path

TIE = "sky130_fd_sc_hd__conb_1"
BOX = re.compile(r"^(\s*)crx_revision_(one|zero)\s+(\\\S+\s|\S+)\s*\(\s*\.value\(([^()]*)\)\s*\);", re.M)
DECLARATION = re.compile(r"^(\(\* blackbox \*\)\n)?module crx_revision_(one|zero)\(value\);\n\s*output value;\nendmodule\n",
                         re.M)


def convert(text, bits, source):
    found = []

    def tie(match):
        indent, value, name, net = match.groups()
        found.append(name.strip())
        pin = "HI" if value == "one" else "LO"
        return f"{indent}{TIE} {name.strip()} (\n{indent}  .{pin}({net.strip()})\n{indent});"

    text = DECLARATION.sub("", BOX.sub(tie, text))
    if len(found) != bits:
        raise SystemExit(f"{source}: {len(found)} REVISION boxes found, {bits} expected")
    if "crx_revision_" in text:
        raise SystemExit(f"{source}: a REVISION box is left in a form this script does not read")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--out", help="the converted netlist, for a single input")
    parser.add_argument("--in-place", action="store_true", help="convert each netlist where it is")
    parser.add_argument("--bits", type=int, default=32)
    args = parser.parse_args()
    if args.in_place == bool(args.out) or (args.out and len(args.netlists) != 1):
        parser.error("give --out with one netlist, or --in-place")

    for path in args.netlists:
        text = convert(Path(path).read_text(), args.bits, path)
        Path(args.out or path).write_text(text)
    print(f"{args.bits} REVISION boxes made tie cells in {len(args.netlists)} netlists")


if __name__ == "__main__":
    main()
