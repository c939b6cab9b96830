#!/usr/bin/env python3
"""Whether two abstract LEF files describe the same macro: the same header, pins and obstructions, in any order."""

import re
import sys
from pathlib import Path


def blocks(path):
    text = "\n".join(line.rstrip() for line in Path(path).read_text().splitlines() if not line.startswith("#"))
    pins = {match.group(1): match.group(0) for match in re.finditer(r"^  PIN (\S+)\n.*?^  END \1$", text, re.M | re.S)}
    rest = re.sub(r"^  PIN (\S+)\n.*?^  END \1$\n?", "", text, flags=re.M | re.S)
    return pins, rest


def main():
    before, after = blocks(sys.argv[1]), blocks(sys.argv[2])
    differences = sorted(name for name in set(before[0]) | set(after[0]) if before[0].get(name) != after[0].get(name))
    if before[1] != after[1]:
        differences.append("(header or obstructions)")
    print(f"{len(before[0])} and {len(after[0])} pins; differences: {', '.join(differences) or 'none'}")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
