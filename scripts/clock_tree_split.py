#!/usr/bin/env python3
"""The clock tree's cells and power, split into the part that every cycle reaches and the parts
behind each clock gate, from a sign-off run's power check.

usage: clock_tree_split.py SIGNOFF_RUN_FOLDER OUTPUT_FOLDER CLOCK_PORT [CLOCK_PORT ...]

Reads layout/final.v and power/instances.tsv of the run, and the gating report's gates.tsv in
OUTPUT_FOLDER when it is there (scripts/power_report.py writes it) for each gate's open fraction.
Walks each clock from its port through buffers and inverters; a clock gate's output starts the
part behind that gate. Writes tree.tsv (one row a tree cell: part, cell, power) and
split.txt (the sum of each part, the cell sizes of the ungated part and the gates whose
branches cost most), and prints split.txt.
"""

import collections
import os
import re
import sys

OUTPUT_PINS = {'X', 'Y', 'Q', 'Q_N', 'GCLK'}
TREE_CELL = re.compile(r'sg13g2_(buf|inv)_\d+$')
GATE_CELL = re.compile(r'sg13g2_s?lgcp_\d+$')


def fail(message):
    sys.exit(f'clock_tree_split: {message}')


def read_text(path):
    if not os.path.isfile(path):
        fail(f'missing {path}')
    with open(path) as handle:
        return handle.read()


def unescape(name):
    return name.replace('\\', '').strip()


def read_netlist(path):
    text = read_text(path)
    cells = {}
    loads = collections.defaultdict(list)
    # an instance: cell name ( .pin(net), ... ); the netlist writer puts one instance a statement
    pattern = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((\s*\..*?)\);', re.S | re.M)
    for match in pattern.finditer(text):
        cell, name, body = match.group(1), unescape(match.group(2)), match.group(3)
        if cell in ('module', 'input', 'output', 'wire', 'inout', 'assign'):
            continue
        pins = {}
        for pin, net in re.findall(r'\.(\w+)\s*\(([^()]*)\)', body):
            pins[pin] = unescape(net)
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            if net and not (cell.startswith('sg13g2_') and pin in OUTPUT_PINS):
                loads[net].append((name, pin))
    if not cells:
        fail(f'no instances read from {path}')
    return cells, loads


def read_power(path):
    lines = read_text(path).splitlines()
    header = lines[0].split('\t')
    expected = ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']
    if header != expected:
        fail(f'{path}: header {header}, expected {expected}')
    power = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split('\t')
        if len(fields) != 6:
            fail(f'{path} line {number}: {len(fields)} fields')
        power[unescape(fields[0])] = tuple(float(value) * 1e3 for value in fields[2:6])
    return power


def read_open_fractions(path):
    fractions = {}
    if not os.path.isfile(path):
        return fractions
    lines = read_text(path).splitlines()
    header = lines[0].split('\t')
    if 'gate' not in header or 'open_fraction' not in header:
        fail(f'{path}: no gate and open_fraction columns')
    gate_at, open_at = header.index('gate'), header.index('open_fraction')
    for line in lines[1:]:
        fields = line.split('\t')
        fractions[fields[gate_at]] = float(fields[open_at])
    return fractions


def main():
    if len(sys.argv) < 4:
        fail(__doc__.strip().splitlines()[2])
    run, out, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    cells, loads = read_netlist(os.path.join(run, 'layout', 'final.v'))
    power = read_power(os.path.join(run, 'power', 'instances.tsv'))
    fractions = read_open_fractions(os.path.join(out, 'gates.tsv'))
    os.makedirs(out, exist_ok=True)

    part_of = {}
    sinks = collections.Counter()
    for port in ports:
        if port not in loads:
            fail(f'no load on the clock port {port}')
        stack = [(port, 'ungated')]
        while stack:
            net, part = stack.pop()
            for name, pin in loads[net]:
                cell, pins = cells[name]
                if TREE_CELL.match(cell):
                    part_of[name] = part
                    stack.append((pins.get('X') or pins.get('Y'), part))
                elif GATE_CELL.match(cell) and pin == 'CLK':
                    part_of[name] = 'gate cells' if part == 'ungated' else f'gate cells behind {part}'
                    stack.append((pins['GCLK'], name))
                else:
                    sinks[part] += 1

    missing = [name for name in part_of if name not in power]
    if missing:
        fail(f'{len(missing)} tree cells have no power row, the first {missing[0]}')

    rows = []
    totals = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    sizes = collections.Counter()
    branches = collections.defaultdict(lambda: [0, 0.0])
    for name in sorted(part_of):
        part = part_of[name]
        internal, switching, _, total = power[name]
        cell = cells[name][0]
        rows.append(f'{name}\t{part}\t{cell}\t{internal:.6f}\t{switching:.6f}\t{total:.6f}')
        kind = part if part in ('ungated', 'gate cells') else 'behind gates'
        entry = totals[kind]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += total
        if part == 'ungated':
            sizes[cell] += 1
        elif kind == 'behind gates':
            branches[part][0] += 1
            branches[part][1] += total
    with open(os.path.join(out, 'tree.tsv'), 'w') as handle:
        handle.write('instance\tpart\tcell\tinternal_mw\tswitching_mw\ttotal_mw\n')
        handle.write('\n'.join(rows) + '\n')

    lines = [f'clock tree of {os.path.basename(os.path.normpath(run))} from {", ".join(ports)}: '
             f'{len(part_of)} cells, {sum(entry[3] for entry in totals.values()):.3f} mW in their rows']
    lines.append(f'{"part":14s} {"cells":>6s} {"internal":>9s} {"switching":>10s} {"total":>8s}  sinks')
    for kind in ('ungated', 'gate cells', 'behind gates'):
        count, internal, switching, total = totals[kind]
        sink_count = sinks['ungated'] if kind == 'ungated' else (
            sum(value for key, value in sinks.items() if key != 'ungated') if kind == 'behind gates' else '')
        lines.append(f'{kind:14s} {count:6d} {internal:9.3f} {switching:10.3f} {total:8.3f}  {sink_count}')
    lines.append('ungated part by cell: ' + ', '.join(f'{cell} {count}' for cell, count in sorted(sizes.items())))
    lines.append('branches behind gates that cost most (cells, mW, sinks, open fraction):')
    for gate, (count, total) in sorted(branches.items(), key=lambda item: -item[1][1])[:10]:
        fraction = fractions.get(gate)
        shown = f'{fraction:.4f}' if fraction is not None else 'n/a'
        lines.append(f'  {gate:58s} {count:4d} {total:7.4f} {sinks[gate]:5d} {shown}')
    text = '\n'.join(lines) + '\n'
    with open(os.path.join(out, 'split.txt'), 'w') as handle:
        handle.write(text)
    print(text, end='')


if __name__ == '__main__':
    main()
