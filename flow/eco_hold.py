#!/usr/bin/env python3
"""Held wires for the ECO's router. 'hold' writes a scratch DEF in which every net but the touched ones is special,
its wires drawn as special wires, so that the router reads them as fixed shapes and routes only the touched nets.
'splice' puts the touched nets' new wires from the routed scratch DEF into the layout's DEF."""

import argparse
import re
from pathlib import Path

# Default widths on sky130hd's routing layers, in database units at 1000 a micron
WIDTHS = {"li1": 170, "met1": 140, "met2": 140, "met3": 300, "met4": 300, "met5": 1600}
SPACINGS = {"li1": 170, "met1": 140, "met2": 140, "met3": 300, "met4": 300, "met5": 1600}
VIA_LAYERS = {"L1M1": ("li1", "met1"), "M1M2": ("met1", "met2"), "M2M3": ("met2", "met3"), "M3M4": ("met3", "met4"),
              "M4M5": ("met4", "met5")}


def split_section(text, name):
    start = re.search(rf"^{name} \d+ ;\n", text, re.M)
    end = re.search(rf"^END {name}\n", text[start.end():], re.M)
    body = text[start.end():start.end() + end.start()]
    entries = [entry for entry in re.split(r"(?m)^(?=\s*- )", body) if entry.strip()]
    return text[:start.start()], entries, text[start.end() + end.end():]


def entry_name(entry):
    return entry.split()[1]


def nondefault_rules(text, keep_spacing=False):
    """Wire width on each layer of each non-default rule. With keep_spacing, the width grows by the rule's extra
    spacing on both sides, so that new wires keep the rule's distance from the held ones."""
    rules = {}
    match = re.search(r"^NONDEFAULTRULES \d+ ;(.*?)^END NONDEFAULTRULES", text, re.M | re.S)
    for rule in re.split(r"(?m)^\s*- ", match.group(1) if match else "")[1:]:
        name = rule.split()[0]
        rules[name] = {}
        for layer, width, spacing in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)(?: SPACING (\d+))?", rule):
            extra = max(0, int(spacing) - SPACINGS[layer]) if keep_spacing and spacing else 0
            rules[name][layer] = int(width) + 2 * extra
    return rules


def special_wiring(route, widths):
    """Regular wiring as special wires: each segment with its end extensions made explicit, vias at their points,
    patches as short wires that cover them."""
    wires = []
    for path in re.split(r"\+ ROUTED|\bNEW\b", route)[1:]:
        tokens = re.findall(r"\([^)]*\)|[^\s()]+", path)
        layer = tokens[0]
        width = WIDTHS[layer]
        index = 1
        tapered = index < len(tokens) and tokens[index] == "TAPER"
        if tapered:
            index += 1
        else:
            width = widths.get(layer, width)
        last = None
        while index < len(tokens):
            token = tokens[index]
            if token.startswith("("):
                values = token.strip("()").split()
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if last is not None and (x, y) != last:
                    half = width // 2 + width % 2
                    (x1, y1), (x2, y2) = sorted([last, (x, y)])
                    if y1 == y2:
                        wires.append(f"{layer} {width} ( {x1 - half} {y1} ) ( {x2 + half} {y2} )")
                    else:
                        wires.append(f"{layer} {width} ( {x1} {y1 - half} ) ( {x2} {y2 + half} )")
                last = (x, y)
            elif token == "RECT":
                left, bottom, right, top = (int(value) for value in tokens[index + 1].strip("()").split())
                x0, y0 = last
                if right - left >= top - bottom:
                    size = top - bottom + (top - bottom) % 2
                    middle = y0 + (bottom + top) // 2
                    wires.append(f"{layer} {size} ( {x0 + left} {middle} ) ( {x0 + right} {middle} )")
                else:
                    size = right - left + (right - left) % 2
                    middle = x0 + (left + right) // 2
                    wires.append(f"{layer} {size} ( {middle} {y0 + bottom} ) ( {middle} {y0 + top} )")
                index += 1
            elif token == ";":
                break
            else:
                wires.append(f"{layer} 0 ( {last[0]} {last[1]} ) {token}")
                pair = VIA_LAYERS[token[:4]]
                layer = pair[1] if layer == pair[0] else pair[0]
                width = WIDTHS[layer] if tapered else widths.get(layer, WIDTHS[layer])
            index += 1
    return wires


def hold(args):
    text = Path(args.def_in).read_text()
    touched = set(Path(args.touched).read_text().split())
    rules = nondefault_rules(text, keep_spacing=True)
    head, nets, tail = split_section(text, "NETS")
    kept = []
    held = []
    for entry in nets:
        name = entry_name(entry)
        if name.replace("\\", "") in touched:
            kept.append(entry)
            continue
        route = entry.find("+ ROUTED")
        header = entry[:route] if route >= 0 else entry.rstrip().rstrip(";")
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", header)
        widths = rules[rule.group(1)] if rule else {}
        header = re.sub(r"\+ NONDEFAULTRULE \S+", "", header).rstrip()
        wires = special_wiring(entry[route:], widths) if route >= 0 else []
        body = ("\n      + ROUTED " + "\n      NEW ".join(wires)) if wires else ""
        held.append(f"{header}{body} ;\n")
    missing = touched - {entry_name(entry).replace("\\", "") for entry in kept}
    if missing:
        raise SystemExit(f"touched nets not in the DEF: {sorted(missing)[:5]}")
    text = head + f"NETS {len(kept)} ;\n" + "".join(kept) + "END NETS\n" + tail
    head, special, tail = split_section(text, "SPECIALNETS")
    text = head + f"SPECIALNETS {len(special) + len(held)} ;\n" + "".join(special + held) + "END SPECIALNETS\n" + tail
    Path(args.def_out).write_text(text)
    print(f"eco hold: {len(held)} nets held as special wires, {len(kept)} left to the router")


def splice(args):
    routed = {entry_name(entry): entry for entry in split_section(Path(args.routed).read_text(), "NETS")[1]}
    text = Path(args.def_in).read_text()
    touched = set(Path(args.touched).read_text().split())
    head, nets, tail = split_section(text, "NETS")
    count = 0
    for index, entry in enumerate(nets):
        name = entry_name(entry)
        if name.replace("\\", "") in touched:
            new = routed[name]
            if sorted(re.findall(r"\([^)]*\)", new[:new.find("+")])) != sorted(re.findall(r"\([^)]*\)", entry[:entry.find("+")] if "+" in entry else entry)):
                raise SystemExit(f"net {name} has other pins in the routed scratch DEF")
            nets[index] = new if new.endswith("\n") else new + "\n"
            count += 1
    if count != len(touched):
        raise SystemExit(f"{count} of {len(touched)} touched nets spliced")
    Path(args.def_out).write_text(head + f"NETS {len(nets)} ;\n" + "".join(nets) + "END NETS\n" + tail)
    print(f"eco splice: wires of {count} touched nets taken from the routed scratch design")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("hold")
    command.add_argument("--def-in", required=True)
    command.add_argument("--touched", required=True)
    command.add_argument("--def-out", required=True)
    command = commands.add_parser("splice")
    command.add_argument("--def-in", required=True)
    command.add_argument("--routed", required=True)
    command.add_argument("--touched", required=True)
    command.add_argument("--def-out", required=True)
    args = parser.parse_args()
    hold(args) if args.command == "hold" else splice(args)


if __name__ == "__main__":
    main()
