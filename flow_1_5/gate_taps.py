#!/usr/bin/env python3
"""Release 1.5's gate taps: release 1.2's plan, with each group of inferred gates kept within GROUP_SPAN.

1.2's groups halve a tap's gates by count along alternating axes. On 1.5's placement one group of seven gates
spanned 530 um, its clkbuf_8 took 0.58 ns, and its registers came 0.2 ns after every other branch. A group is now
halved along the longer side of its gates' box until it also fits within GROUP_SPAN (half the perimeter).
"""

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow_1_2"))
import gate_taps  # noqa: E402

GROUP_SPAN = 250.0


def groups(names, sinks, axis="x"):
    xs = [float(sinks[name]["x"]) for name in names]
    ys = [float(sinks[name]["y"]) for name in names]
    width, height = max(xs) - min(xs), max(ys) - min(ys)
    if len(names) < 2 or (len(names) <= gate_taps.GROUP_SIZE and width + height <= GROUP_SPAN):
        return [names]
    axis = "x" if width >= height else "y"
    ordered = sorted(names, key=lambda name: (float(sinks[name][axis]), name))
    half = len(ordered) // 2
    return groups(ordered[:half], sinks) + groups(ordered[half:], sinks)


def merge_lone_groups(path):
    """A gate driver left with a single group hands it to the tap's previous driver. The trees stage takes a
    buffer that is the only load of a tap's net for a repeat of the tap and removes it, which would leave the
    group's gates on the driver."""
    lines = Path(path).read_text().splitlines()
    buffer = re.compile(r"^    \{(clock_tap_\d+_gates(?:[A-H]|_\d+)) (\S+) (\S+) (\S+) (\S+)\}$")
    children = {}
    for line in lines:
        found = buffer.match(line)
        if found:
            children.setdefault(found.group(5), []).append(found.group(1))
    moves = {}
    for driver, names in children.items():
        found = re.fullmatch(r"(clock_tap_\d+)_gates([B-H])", driver)
        if found and len(names) == 1:
            moves[driver] = f"{found.group(1)}_gates{chr(ord(found.group(2)) - 1)}"
    out = []
    for line in lines:
        found = buffer.match(line)
        if found and found.group(1) in moves:
            continue
        if found and found.group(5) in moves:
            line = line[:line.rindex(" ") + 1] + moves[found.group(5)] + "}"
        out.append(line)
    Path(path).write_text("\n".join(out) + "\n")
    for driver, target in sorted(moves.items()):
        print(f"{driver}: its one group moved to {target}")


if __name__ == "__main__":
    gate_taps.groups = groups
    gate_taps.main()
    merge_lone_groups(sys.argv[sys.argv.index("--tcl") + 1])
