#!/usr/bin/env python3
"""Release 1.5's gate taps: release 1.2's plan, with each group of inferred gates kept within GROUP_SPAN.

1.2's groups halve a tap's gates by count along alternating axes. On 1.5's placement one group of seven gates
spanned 530 um, its clkbuf_8 took 0.58 ns, and its registers came 0.2 ns after every other branch. A group is now
halved along the longer side of its gates' box until it also fits within GROUP_SPAN (half the perimeter).
"""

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


if __name__ == "__main__":
    gate_taps.groups = groups
    gate_taps.main()
