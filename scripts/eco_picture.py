#!/usr/bin/env python3
"""Picture of an ECO from its DEF, as a PPM image: the logic cells around it in grey, the SRAMs in light grey,
the new cells in red and the wires of the ECO's nets by layer."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from eco_hold import special_wiring, split_section  # noqa: E402

SCALE = 0.5
MARGIN = 30.0
BACKGROUND = (255, 255, 255)
CELL = (215, 215, 215)
MACRO = (235, 235, 235)
NEW = (220, 0, 0)
LAYERS = {"met1": (0, 150, 0), "met2": (0, 90, 230), "met3": (230, 140, 0), "met4": (150, 0, 180)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_in", required=True)
    parser.add_argument("--prefix", action="append", help="starts of the names of the ECO's cells and nets (eco_)")
    parser.add_argument("--touched", help="file with the names of the other nets of the ECO")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    prefixes = tuple(args.prefix or ["eco_"])
    text = Path(args.def_in).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    cells = []
    for entry in split_section(text, "COMPONENTS")[1]:
        match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if match:
            cells.append((match.group(1), match.group(2), int(match.group(3)) / units, int(match.group(4)) / units))
    new = [cell for cell in cells if cell[0].startswith(prefixes)]
    touched = set(Path(args.touched).read_text().split()) if args.touched else set()
    wires = []
    for entry in split_section(text, "NETS")[1]:
        name = entry.split()[1].replace("\\", "")
        if not (name.startswith(prefixes) or name in touched) or "+ ROUTED" not in entry:
            continue
        for wire in special_wiring(entry[entry.find("+ ROUTED"):], {}):
            tokens = re.findall(r"\([^)]*\)|\S+", wire)
            points = [tuple(int(value) / units for value in token.strip("()").split()) for token in tokens
                      if token.startswith("(")]
            if tokens[0] in LAYERS and len(points) == 2:
                wires.append((tokens[0], points))

    xs = [x for _, points in wires for x, _ in points] + [cell[2] for cell in new]
    ys = [y for _, points in wires for _, y in points] + [cell[3] for cell in new]
    left, bottom = min(xs) - MARGIN, min(ys) - MARGIN
    right, top = max(xs) + MARGIN, max(ys) + MARGIN
    width, height = int((right - left) / SCALE) + 1, int((top - bottom) / SCALE) + 1
    pixels = [[BACKGROUND] * width for _ in range(height)]

    def fill(x1, y1, x2, y2, colour):
        for row in range(max(0, int((y1 - bottom) / SCALE)), min(height, int((y2 - bottom) / SCALE) + 1)):
            for column in range(max(0, int((x1 - left) / SCALE)), min(width, int((x2 - left) / SCALE) + 1)):
                pixels[height - 1 - row][column] = colour

    for name, master, x, y in cells:
        if left - 400 < x < right and bottom - 400 < y < top and "fill" not in master and "tap" not in master:
            size = 400.0 if master.startswith("sky130_sram") else 1.5
            fill(x, y, x + size, y + 2.72 if size < 10 else y + size, MACRO if size > 10 else CELL)
    for layer, ((x1, y1), (x2, y2)) in wires:
        fill(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2), LAYERS[layer])
    for name, master, x, y in new:
        fill(x - 2, y - 2, x + 4, y + 4.72, NEW)

    with open(args.out, "wb") as file:
        file.write(f"P6 {width} {height} 255\n".encode())
        file.write(bytes(value for row in pixels for pixel in row for value in pixel))
    print(f"eco picture: {len(new)} cells, {len(wires)} wire segments, ({left:.0f}, {bottom:.0f}) to "
          f"({right:.0f}, {top:.0f}) um")


if __name__ == "__main__":
    main()
