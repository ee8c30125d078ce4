#!/usr/bin/env python3
"""Rewrite the routed paths of named nets in a DEF so that each path starts on the wiring before it.

The router writes each net's wiring as single segments and vias, in an order in which a path may
touch the paths before it only at its end. Read back, such a path is not joined to them, and the
extraction of the DEF leaves the pins behind it apart from the net (scripts/spef_open.py). For
each named net the paths are put in an order in which every path starts at a point already on the
wiring of its layer: a segment is turned round where its end is the point that touches, and a via
starts on whichever of its two layers touches. The shapes stay as they were. A net whose paths
cannot be so ordered, or that holds a path of another form, stops the script (exit 2)."""

import argparse
import re
import sys

POINT = re.compile(r'\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)')


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(2)


def via_layers(name):
    match = re.match(r'Via(\d)_', name)
    if not match:
        return None
    level = int(match.group(1))
    return f"Metal{level}", f"Metal{level + 1}"


def parse_path(net, text):
    """One path: its layer and its form, ('segment', p, q), ('via', p, name) or ('patch', p, rest)."""
    parts = text.split(None, 1)
    if len(parts) != 2:
        fail(f"{net}: a path without points: {text!r}")
    layer, rest = parts
    points = []
    position = 0
    for match in POINT.finditer(rest):
        if rest[position:match.start()].strip():
            break
        if match.group(3):
            fail(f"{net}: a point with an extension value: {text!r}")
        points.append((match.group(1), match.group(2)))
        position = match.end()
    tail = rest[position:].strip()
    if not points or points[0][0] == '*' or points[0][1] == '*':
        fail(f"{net}: a path that does not start at a full point: {text!r}")
    first = (int(points[0][0]), int(points[0][1]))
    if len(points) == 2 and not tail:
        x = first[0] if points[1][0] == '*' else int(points[1][0])
        y = first[1] if points[1][1] == '*' else int(points[1][1])
        return layer, ('segment', first, (x, y))
    if len(points) == 1 and re.fullmatch(r'\S+', tail) and via_layers(tail):
        return layer, ('via', first, tail)
    if len(points) == 1 and tail.startswith('RECT'):
        return layer, ('patch', first, tail)
    fail(f"{net}: a path of a form this script does not order: {text!r}")


def nodes(layer, form):
    kind, point, other = form
    if kind == 'segment':
        return {(layer, point), (layer, other)}
    if kind == 'via':
        return {(name, point) for name in via_layers(other)}
    return {(layer, point)}


def write_path(layer, form, start):
    kind, point, other = form
    if kind == 'segment':
        first, last = (point, other) if start == point else (other, point)
        x = '*' if last[0] == first[0] else str(last[0])
        y = '*' if last[1] == first[1] else str(last[1])
        return f"{layer} ( {first[0]} {first[1]} ) ( {x} {y} )"
    if kind == 'via':
        return f"{layer} ( {point[0]} {point[1]} ) {other}"
    return f"{layer} ( {point[0]} {point[1]} ) {other}"


def order(net, paths):
    done = [False] * len(paths)
    present = set()
    ordered = []

    def place(index, layer, start):
        done[index] = True
        present.update(nodes(*paths[index]))
        ordered.append(write_path(layer, paths[index][1], start))

    place(0, paths[0][0], paths[0][1][1])
    while not all(done):
        for index, (layer, form) in enumerate(paths):
            if done[index]:
                continue
            kind, point, other = form
            if kind == 'segment':
                if (layer, point) in present:
                    place(index, layer, point)
                    break
                if (layer, other) in present:
                    place(index, layer, other)
                    break
            elif kind == 'via':
                touching = [name for name in via_layers(other) if (name, point) in present]
                if touching:
                    place(index, touching[0], point)
                    break
            elif (layer, point) in present:
                place(index, layer, point)
                break
        else:
            fail(f"{net}: {done.count(False)} of its {len(paths)} paths touch none of the others at a point")
    return ordered


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('def_in')
    parser.add_argument('def_out')
    parser.add_argument('--nets', required=True, help='file with the names of the nets, one a line')
    args = parser.parse_args()
    wanted = [line.strip() for line in open(args.nets) if line.strip()]
    text = open(args.def_in).read()
    start = text.find('\nNETS ')
    end = text.find('\nEND NETS', start)
    if start < 0 or end < 0:
        fail(f"{args.def_in}: no NETS section")
    body = text[start:end]
    for name in wanted:
        match = re.search(r'\n\s*- ' + re.escape(name) + r' [^;]*;', body)
        if not match:
            fail(f"{args.def_in}: no net {name}")
        statement = match.group(0)
        routed = statement.find('+ ROUTED ')
        if routed < 0:
            fail(f"{name}: no routed wiring")
        wiring = statement[routed + len('+ ROUTED '):].rstrip(';').rstrip()
        if re.search(r'\+ (?!ROUTED)', wiring):
            fail(f"{name}: a property after its wiring")
        paths = [parse_path(name, piece.strip()) for piece in re.split(r'\s+NEW\s+', wiring)]
        lines = order(name, paths)
        rewritten = (statement[:routed] + '+ ROUTED ' + '\n      NEW '.join(lines) + ' ;')
        body = body.replace(statement, rewritten, 1)
        print(f"{name}: {len(paths)} paths ordered")
    with open(args.def_out, 'w') as out:
        out.write(text[:start] + body + text[end:])


if __name__ == '__main__':
    main()
