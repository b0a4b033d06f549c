#!/usr/bin/env python3
"""Wires and vias that differ between two routed DEFs of one design, by layer.

usage: route_diff.py BEFORE.def AFTER.def [REPORT]
"""
import hashlib
import re
import sys
from collections import defaultdict

VIA_CUT = re.compile(r'^(Via\d|TopVia\d)')


def read_def(path):
    """Nets with their pins and routing elements, the custom vias' cut layers, and a digest of
    the special nets and components."""
    nets = {}
    via_cuts = {}
    digests = {}
    section = None
    name = None
    text = []
    current_via = None
    hashers = {'SPECIALNETS': hashlib.sha256(), 'COMPONENTS': hashlib.sha256()}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] in ('NETS', 'SPECIALNETS', 'COMPONENTS', 'VIAS') and section is None:
                section = words[0]
                continue
            if words[0] == 'END' and len(words) > 1 and words[1] == section:
                if section == 'NETS' and name is not None:
                    nets[name] = parse_net(' '.join(text))
                section = None
                continue
            if section in hashers:
                hashers[section].update(line.encode())
            elif section == 'VIAS':
                if words[0] == '-':
                    current_via = words[1]
                elif words[0] == '+' and len(words) > 2 and words[1] == 'RECT':
                    layer = words[2]
                    if VIA_CUT.match(layer) or layer.startswith('Cont'):
                        via_cuts[current_via] = VIA_CUT.match(layer).group(1) if VIA_CUT.match(layer) else layer
            elif section == 'NETS':
                if words[0] == '-':
                    if name is not None:
                        nets[name] = parse_net(' '.join(text))
                    name = words[1]
                    text = [line]
                else:
                    text.append(line)
    for key, hasher in hashers.items():
        digests[key] = hasher.hexdigest()
    if not nets:
        raise SystemExit(f'{path}: no NETS section read')
    return nets, via_cuts, digests


def parse_net(text):
    """The net's pins and its routing as a set of (layer or via, points) elements."""
    body = text.rstrip().rstrip(';')
    head, _, routing = body.partition('+ ROUTED')
    pins = frozenset(re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head.split('+')[0]))
    elements = set()
    if routing:
        for piece in re.split(r'\bNEW\b', routing):
            piece = piece.split('+')[0].strip()
            if not piece:
                continue
            words = piece.replace('(', ' ( ').replace(')', ' ) ').split()
            layer = words[0]
            points = []
            index = 1
            extra = []
            while index < len(words):
                if words[index] == '(':
                    close = words.index(')', index)
                    points.append(tuple(words[index + 1:close]))
                    index = close + 1
                else:
                    extra.append(words[index])
                    index += 1
            # a '*' repeats the coordinate of the point before
            resolved = []
            for point in points:
                if resolved:
                    point = tuple(resolved[-1][axis] if value == '*' else value
                                  for axis, value in enumerate(point[:2])) + point[2:]
                resolved.append(point)
            if len(resolved) == 1 and extra:
                elements.add(('via', extra[0], resolved[0]))
            else:
                elements.add(('wire', layer, tuple(resolved), tuple(extra)))
    return pins, frozenset(elements)


def element_layer(element, via_cuts):
    if element[0] == 'wire':
        return element[1]
    via = element[1]
    match = VIA_CUT.match(via)
    if match:
        return match.group(1)
    if via in via_cuts:
        return via_cuts[via]
    raise SystemExit(f'via {via}: no cut layer known')


def main():
    if len(sys.argv) not in (3, 4):
        raise SystemExit(__doc__.strip())
    before, before_cuts, before_digests = read_def(sys.argv[1])
    after, after_cuts, after_digests = read_def(sys.argv[2])
    cuts = {**before_cuts, **after_cuts}
    rewired = []
    rerouted = []
    added = defaultdict(int)
    removed = defaultdict(int)
    nets_on_layer = defaultdict(set)
    for name in sorted(set(before) | set(after)):
        old_pins, old_route = before.get(name, (frozenset(), frozenset()))
        new_pins, new_route = after.get(name, (frozenset(), frozenset()))
        if old_pins != new_pins or name not in before or name not in after:
            rewired.append(name)
        if old_route != new_route:
            rerouted.append(name)
            for element in new_route - old_route:
                layer = element_layer(element, cuts)
                added[layer] += 1
                nets_on_layer[layer].add(name)
            for element in old_route - new_route:
                layer = element_layer(element, cuts)
                removed[layer] += 1
                nets_on_layer[layer].add(name)
    lines = [
        f'nets: {len(before)} before, {len(after)} after',
        f'nets with other pins: {len(rewired)}',
        f'nets with other wires or vias: {len(rerouted)}',
        f'special nets unchanged: {before_digests["SPECIALNETS"] == after_digests["SPECIALNETS"]}',
        f'components unchanged: {before_digests["COMPONENTS"] == after_digests["COMPONENTS"]}',
        f'{"layer":<10} {"nets":>6} {"added":>7} {"removed":>8}',
    ]
    for layer in sorted(nets_on_layer):
        lines.append(f'{layer:<10} {len(nets_on_layer[layer]):>6} {added[layer]:>7} {removed[layer]:>8}')
    lines.append('nets with other pins: ' + ' '.join(rewired))
    lines.append('nets rerouted only: ' + ' '.join(name for name in rerouted if name not in rewired))
    report = '\n'.join(lines) + '\n'
    sys.stdout.write(report)
    if len(sys.argv) == 4:
        with open(sys.argv[3], 'w') as stream:
            stream.write(report)


if __name__ == '__main__':
    main()
