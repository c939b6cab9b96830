#!/usr/bin/env python3
"""Hold the block's timing views to the order of their corners.

Each view is written in a session of its own. With several corners loaded at once, a view can take the
delays of another corner, and a fast view with the slow clock-to-output hides hold misses at the top.
This check reads the views and requires, for every clock-to-output arc of every output pin, that the
fastest delay of the arc's table is longest in the slow view, shorter in the typical one and shortest in
the fast one. An arc that is missing from a view, a view without arcs or a table that can't be read fails.

Usage: check_views.py --view ss_100C_1v60=FILE --view tt_025C_1v80=FILE --view ff_n40C_1v95=FILE
(slowest first).
"""

import argparse
import re
import sys


class Group:
    """A Liberty group: kind ("name") { attributes and groups }."""

    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.text = []
        self.children = []

    def attribute(self, key):
        match = re.search(r'(?:^|[;{\s])' + key + r'\s*:\s*"?([^";]+?)"?\s*;', ''.join(self.text))
        return match.group(1).strip() if match else None


def parse(text):
    """The tree of groups of a Liberty file."""
    head = re.compile(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
    root = Group('file', '')
    stack = [root]
    position = 0
    while True:
        match = head.search(text, position)
        close = text.find('}', position)
        if match and (close < 0 or match.start() < close):
            stack[-1].text.append(text[position:match.start()])
            group = Group(match.group(1), match.group(2))
            stack[-1].children.append(group)
            stack.append(group)
            position = match.end()
        elif close >= 0:
            stack[-1].text.append(text[position:close])
            if len(stack) == 1:
                raise ValueError(f'unbalanced brace at offset {close}')
            stack.pop()
            position = close + 1
        else:
            if len(stack) > 1:
                raise ValueError(f'group {stack[-1].kind} ({stack[-1].name}) is not closed')
            return root


def walk(group):
    yield group
    for child in group.children:
        yield from walk(child)


def arcs(path):
    """Clock-to-output arcs of one view: (pin, related pin, timing type, n, table) -> fastest delay."""
    with open(path) as file:
        root = parse(file.read())
    result = {}
    for pin in walk(root):
        if pin.kind != 'pin' or pin.attribute('direction') != 'output':
            continue
        count = {}
        for timing in pin.children:
            if timing.kind != 'timing':
                continue
            related = timing.attribute('related_pin')
            kind = timing.attribute('timing_type')
            if related is None or kind not in ('rising_edge', 'falling_edge'):
                continue
            key = (pin.name, related, kind)
            count[key] = count.get(key, 0) + 1
            for table in timing.children:
                if table.kind not in ('cell_rise', 'cell_fall'):
                    continue
                values = re.search(r'values\s*\((.*?)\)\s*;', ''.join(table.text), re.S)
                numbers = [float(value) for value in
                           re.findall(r'-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?', values.group(1))] if values else []
                if not numbers:
                    raise ValueError(f'{path}: {pin.name}: {table.kind} table without values')
                result[key + (count[key], table.kind)] = min(numbers)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--view', action='append', required=True, help='CORNER=FILE, slowest first')
    options = parser.parse_args()
    views = []
    for item in options.view:
        corner, _, path = item.partition('=')
        if not path:
            parser.error(f'--view {item}: expected CORNER=FILE')
        views.append((corner, path))
    if len(views) < 2:
        parser.error('at least two views are needed')

    failures = []
    tables = []
    for corner, path in views:
        try:
            table = arcs(path)
        except (OSError, ValueError) as error:
            print(f'views: {corner}: {error}')
            print('views: FAIL')
            return 1
        if not table:
            failures.append(f'{corner}: no clock-to-output arcs in {path}')
        tables.append(table)
        print(f'{corner:14s} {len(table):5d} clock-to-output tables from {path}')

    keys = set().union(*tables)
    for key in sorted(keys):
        for (corner, _), table in zip(views, tables):
            if key not in table:
                failures.append(f'{corner}: arc {key} missing')
        delays = [table.get(key) for table in tables]
        if None in delays:
            continue
        for (slower, _), (faster, _), slow, fast in zip(views, views[1:], delays, delays[1:]):
            if not fast < slow:
                failures.append(f'{key[0]} from {key[1]} ({key[4]}): {faster} {fast:.3f} ns is not below '
                                f'{slower} {slow:.3f} ns')

    pins = sorted({key[0] for key in keys})
    if pins:
        first = [f'{corner} {min(table[key] for key in table if key[0] == pins[0]):.3f}'
                 for (corner, _), table in zip(views, tables) if any(key[0] == pins[0] for key in table)]
        print(f'fastest clock-to-output of {pins[0]}: ' + ', '.join(first) + ' ns')
    for failure in failures[:20]:
        print(f'fail: {failure}')
    if len(failures) > 20:
        print(f'fail: ... {len(failures) - 20} more')
    print(f'{len(keys)} arcs over {len(pins)} output pins in {len(views)} views')
    print('views: ' + ('FAIL' if failures else 'PASS'))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
