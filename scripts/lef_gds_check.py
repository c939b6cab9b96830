#!/usr/bin/env python3
"""An abstract LEF against the block's GDS: every pin drawn as pin shape and label on its layer, and all metal
inside the obstructions and pins that the LEF states."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

# sky130 metal layers: drawing, pin and label datatypes
LAYERS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
DRAWING, PIN, LABEL = 20, 16, 5


def read_lef(path):
    text = Path(path).read_text()
    macro = re.search(r"^MACRO (\S+)$", text, re.M).group(1)
    size = [float(value) for value in re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M).groups()]
    pins = {}
    for found in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        shapes = []
        layer = None
        for line in found.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(float(value) for value in words[1:5])))
        pins[found.group(1)] = shapes
    obstructions = {}
    block = re.search(r"^  OBS\n(.*?)^  END$", text, re.M | re.S)
    layer = None
    for line in (block.group(1) if block else "").splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            obstructions.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
    return macro, size, pins, obstructions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("gds")
    args = parser.parse_args()

    macro, size, pins, obstructions = read_lef(args.lef)
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(macro)
    if top is None:
        sys.exit(f"lef-gds: the GDS has no cell {macro}")
    dbu = layout.dbu
    box = lambda rect: db.Box(*(round(value / dbu) for value in rect))
    faults = []

    # Outline
    outline = top.bbox()
    if (outline.width() * dbu, outline.height() * dbu) != tuple(size) and not outline.inside(box((0, 0, *size))):
        faults.append(f"outline: GDS {outline.width() * dbu} x {outline.height() * dbu} um, LEF {size[0]} x {size[1]} um")

    # Pins
    checked = 0
    for name, shapes in sorted(pins.items()):
        if not shapes:
            faults.append(f"pin {name}: no shape in the LEF")
        for layer, rect in shapes:
            if layer not in LAYERS:
                faults.append(f"pin {name}: layer {layer} has no GDS layer here")
                continue
            area = box(rect)
            for datatype, kind in ((DRAWING, "metal"), (PIN, "pin shape")):
                index = layout.layer(LAYERS[layer], datatype)
                drawn = db.Region(top.begin_shapes_rec_touching(index, area)) & db.Region(area)
                if not (db.Region(area) - drawn).is_empty():
                    faults.append(f"pin {name}: {layer} {rect} not covered by drawn {kind}")
            labels = layout.layer(LAYERS[layer], LABEL)
            texts = [shape.text.string for shape in top.shapes(labels).each_touching(area) if shape.is_text()]
            if name.replace("\\", "") not in texts:
                faults.append(f"pin {name}: no label on {layer} inside {rect}")
            checked += 1

    # Metal against the obstructions and pins
    for layer, number in LAYERS.items():
        index = layout.layer(number, DRAWING)
        allowed = db.Region()
        for rect in obstructions.get(layer, []):
            allowed.insert(box(rect))
        for shapes in pins.values():
            for pin_layer, rect in shapes:
                if pin_layer == layer:
                    allowed.insert(box(rect))
        bounds = top.bbox_per_layer(index)
        if bounds.empty():
            continue
        if any(bounds.inside(box(rect)) for rect in obstructions.get(layer, [])):
            continue
        outside = db.Region(top.begin_shapes_rec(index)) - allowed
        if not outside.is_empty():
            faults.append(f"{layer}: drawn metal outside the LEF's obstructions and pins, near {outside.bbox()}")

    for fault in faults:
        print(fault)
    print(f"lef-gds: {len(pins)} pins, {checked} pin shapes, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
