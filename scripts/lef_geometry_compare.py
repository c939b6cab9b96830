#!/usr/bin/env python3
"""Two abstract LEF files compared pin by pin for shapes, layers, direction and use, with the antenna figures,
which follow the routing inside the block, counted apart."""

import sys

from lef_compare import blocks


def split(block):
    lines = block.splitlines()
    return ("\n".join(line for line in lines if not line.strip().startswith("ANTENNA")),
            "\n".join(line for line in lines if line.strip().startswith("ANTENNA")))


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: lef_geometry_compare.py BEFORE.lef AFTER.lef")
    (before, before_rest), (after, after_rest) = blocks(sys.argv[1]), blocks(sys.argv[2])
    names = sorted(set(before) | set(after))
    differences = [name for name in names if name not in before or name not in after
                   or split(before[name])[0] != split(after[name])[0]]
    if before_rest != after_rest:
        differences.append("(header or obstructions)")
    antennas = sum(1 for name in names if name in before and name in after
                   and split(before[name])[1] != split(after[name])[1])
    print(f"{len(before)} and {len(after)} pins; differences in shapes, layers, direction or use: "
          f"{', '.join(differences) or 'none'}; antenna figures differ on {antennas} pins")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
