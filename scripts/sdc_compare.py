#!/usr/bin/env python3
"""Two written SDC files compared with their reference pins set aside: the port budgets of a block count from a
register near each clock's mean arrival, which a new clock tree moves."""

import re
import sys
from pathlib import Path

REFERENCE = re.compile(r"-reference_pin \[get_pins \{([^}]*)\}\]")


def read(path):
    lines = [line for line in Path(path).read_text().splitlines() if line.strip() and not line.startswith("#")]
    references = sorted({pin for line in lines for pin in REFERENCE.findall(line)})
    return [REFERENCE.sub("-reference_pin REFERENCE", line) for line in lines], references


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: sdc_compare.py BEFORE.sdc AFTER.sdc")
    (before, before_pins), (after, after_pins) = read(sys.argv[1]), read(sys.argv[2])
    if not before or not after:
        sys.exit("sdc-compare: an empty constraints file")
    removed = [line for line in before if line not in after]
    added = [line for line in after if line not in before]
    for line in removed:
        print(f"< {line}")
    for line in added:
        print(f"> {line}")
    print(f"{len(before)} and {len(after)} lines; reference pins {', '.join(before_pins) or 'none'} and "
          f"{', '.join(after_pins) or 'none'}; {'equal' if not removed and not added and len(before) == len(after) else 'different'} "
          "with the reference pins set aside")
    return 1 if removed or added or len(before) != len(after) else 0


if __name__ == "__main__":
    sys.exit(main())
