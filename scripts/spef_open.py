#!/usr/bin/env python3
"""Nets of a SPEF file whose resistor network leaves a pin apart from the net's other pins.

Each net's pins are joined through its *RES entries; a net with two pins or more whose pins
fall into more than one part is listed. Exit 0 when no net is listed, 1 when some are, and 2
when the file cannot be read as SPEF (no *D_NET, or a *D_NET without *END)."""

import argparse
import re
import sys
from collections import defaultdict


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(2)


def read_nets(path):
    names = {}
    nets = []
    section = None
    net = None
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            if line.startswith('*NAME_MAP'):
                section = 'map'
                continue
            if section == 'map':
                match = re.match(r'^(\*\d+)\s+(\S+)', line)
                if match:
                    names[match.group(1)] = match.group(2)
                    continue
                if not line.strip():
                    continue
                section = None
            if line.startswith('*D_NET'):
                if net is not None:
                    fail(f"{path}:{number}: *D_NET before the *END of {net['name']}")
                net = {'name': line.split()[1], 'pins': [], 'edges': []}
                section = None
                continue
            if net is None:
                continue
            if line.startswith('*CONN'):
                section = 'conn'
            elif line.startswith('*CAP'):
                section = 'cap'
            elif line.startswith('*RES'):
                section = 'res'
            elif line.startswith('*END'):
                net['name'] = names.get(net['name'], net['name'])
                nets.append(net)
                net = None
                section = None
            else:
                parts = line.split()
                if section == 'conn' and parts and parts[0] in ('*I', '*P'):
                    net['pins'].append(parts[1])
                elif section == 'res' and len(parts) >= 4:
                    net['edges'].append((parts[1], parts[2]))
    if net is not None:
        fail(f"{path}: the last *D_NET ({net['name']}) has no *END")
    if not nets:
        fail(f"{path}: no *D_NET")
    return names, nets


def parts_of(net):
    parent = {}

    def find(node):
        parent.setdefault(node, node)
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for first, second in net['edges']:
        parent[find(first)] = find(second)
    groups = defaultdict(list)
    for pin in net['pins']:
        groups[find(pin)].append(pin)
    return list(groups.values())


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('spef')
    parser.add_argument('--nets', help='file for the names of the listed nets, one a line')
    args = parser.parse_args()
    try:
        names, nets = read_nets(args.spef)
    except OSError as error:
        fail(error)
    listed = []
    for net in nets:
        if len(net['pins']) < 2:
            continue
        groups = parts_of(net)
        if len(groups) > 1:
            listed.append(net['name'])
            shown = ' | '.join(' '.join(names.get(p.split(':')[0], p.split(':')[0]) + ':' + p.split(':')[-1]
                                        for p in group) for group in groups)
            print(f"FAIL  {net['name']}: pins in {len(groups)} parts: {shown}")
    if args.nets:
        with open(args.nets, 'w') as out:
            out.writelines(name + '\n' for name in listed)
    print(f"{len(nets)} nets read, {len(listed)} with a pin apart")
    sys.exit(1 if listed else 0)


if __name__ == '__main__':
    main()
