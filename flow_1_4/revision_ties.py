#!/usr/bin/env python3
"""Makes each REVISION box of a synthesized netlist the tie cell that the layout gives it, of the same name."""

import argparse
import re
from pathlib import Path

TIE = "sky130_fd_sc_hd__conb_1"
BOX = re.compile(r"^(\s*)crx_revision_(one|zero)\s+(\\\S+\s|\S+)\s*\(\s*\.value\(([^()]*)\)\s*\);", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--bits", type=int, default=32)
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    found = []

    def tie(match):
        indent, value, name, net = match.groups()
        found.append(name.strip())
        pin = "HI" if value == "one" else "LO"
        return f"{indent}{TIE} {name.strip()} (\n{indent}  .{pin}({net.strip()})\n{indent});"

    text = BOX.sub(tie, text)
    if len(found) != args.bits:
        raise SystemExit(f"{len(found)} REVISION boxes found, {args.bits} expected")
    if "crx_revision_" in text:
        raise SystemExit("a REVISION box is left in a form this script does not read")
    Path(args.out).write_text(text)
    print(f"{len(found)} REVISION boxes made tie cells")


if __name__ == "__main__":
    main()
