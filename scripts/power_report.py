#!/usr/bin/env python3
"""Power by unit and kind, and the clock-gating report, from a sign-off run's power check.

usage: power_report.py SIGNOFF_RUN_FOLDER OUTPUT_FOLDER [LABEL]

Reads power/instances.tsv, power/clocks.log, activity/activity.tcl and layout/final.v of the run.
Writes units.tsv, gates.tsv, ungated.tsv and summary.txt into OUTPUT_FOLDER.
"""

import collections
import csv
import os
import re
import sys

KINDS = ('sequential', 'clock', 'combinational', 'macro')


def fail(message):
    sys.exit(f'power_report: {message}')


def read_lines(path):
    if not os.path.isfile(path):
        fail(f'missing {path}')
    with open(path) as handle:
        return handle.read().splitlines()


def unescape(name):
    return name.replace('\\', '')


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    lines = read_lines(path)
    # the file ends in the loop that applies the table
    tail = lines.index(next(line for line in lines if line.startswith('foreach ')))
    for line in lines[:tail]:
        match = pattern.match(line)
        if not match:
            fail(f'unread line in {path}: {line[:80]}')
        activity[unescape(match.group(1))] = (float(match.group(2)), float(match.group(3)))
    return activity


def read_groups(path):
    groups = {}
    finished = False
    for line in read_lines(path):
        words = line.split(' ', 2)
        if words[0] == 'GROUP' and len(words) == 3:
            groups[unescape(words[2])] = words[1]
        elif line.startswith('FINISHED') or line == 'SCRIPT FINISHED':
            finished = True
    if not finished:
        fail(f'{path} did not finish')
    return groups


def read_netlist(path):
    """Instances with their cell and pin-to-net map, and the top's ports."""
    text = '\n'.join(read_lines(path))
    instances = {}
    ports = set()
    for match in re.finditer(r'^\s*(input|output)\s+(?:\[[^\]]*\]\s*)?([^;]+);', text, re.M):
        for name in match.group(2).split(','):
            ports.add(name.strip())
    cell_pattern = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.M | re.S)
    pin_pattern = re.compile(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\[\d+\])?)\s*\)')
    for match in cell_pattern.finditer(text):
        cell, name, body = match.group(1), match.group(2), match.group(3)
        if cell in ('module', 'wire', 'input', 'output', 'assign'):
            continue
        pins = {pin: unescape(net.strip()) for pin, net in pin_pattern.findall(body)}
        instances[unescape(name)] = (cell, pins)
    if not instances:
        fail(f'no instances read from {path}')
    return instances, ports


def unit_of(name):
    if '.' in name:
        return name.split('.')[0]
    return None


def main():
    if len(sys.argv) not in (3, 4):
        fail('usage: power_report.py SIGNOFF_RUN_FOLDER OUTPUT_FOLDER [LABEL]')
    run, out = sys.argv[1], sys.argv[2]
    label = sys.argv[3] if len(sys.argv) == 4 else os.path.basename(os.path.normpath(run))
    os.makedirs(out, exist_ok=True)

    activity = read_activity(os.path.join(run, 'activity', 'activity.tcl'))
    groups = read_groups(os.path.join(run, 'power', 'clocks.log'))
    instances, ports = read_netlist(os.path.join(run, 'layout', 'final.v'))

    rows = list(csv.DictReader(open(os.path.join(run, 'power', 'instances.tsv')), delimiter='\t'))
    if not rows:
        fail('no rows in instances.tsv')
    power = {}
    for row in rows:
        values = [float(row[key]) * 1e3 for key in ('internal_w', 'switching_w', 'leakage_w', 'total_w')]
        power[row['instance']] = (row['cell'], values)

    # nets: driver and readers
    readers = collections.defaultdict(list)
    driver = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in ('Q', 'Y', 'X', 'GCLK', 'L_HI', 'L_LO', 'Q_N') or pin.startswith('A_DOUT'):
                driver[net] = (name, pin)
            else:
                readers[net].append((name, pin))

    def kind_of(name, cell):
        if cell.startswith('RM_IHPSG13'):
            return 'macro'
        return groups.get(name, 'combinational')

    # units of unnamed cells: the unit that most of their readers belong to, a few levels on
    units = {}
    for name in power:
        if unit_of(name):
            units[name] = unit_of(name)
    for _ in range(6):
        for name, (cell, pins) in instances.items():
            if name in units or name not in power:
                continue
            votes = collections.Counter()
            for pin, net in pins.items():
                if driver.get(net, (None,))[0] != name:
                    continue
                for reader, _pin in readers.get(net, []):
                    if reader in units:
                        votes[units[reader]] += 1
            if votes:
                units[name] = votes.most_common(1)[0][0]
    for name in power:
        units.setdefault(name, '(ports and unplaced logic)')

    # power by unit and kind
    table = collections.defaultdict(lambda: collections.defaultdict(float))
    totals = collections.defaultdict(float)
    for name, (cell, values) in power.items():
        unit = units[name]
        kind = kind_of(name, cell)
        internal, switching, leakage, total = values
        for key, value in (('internal', internal), ('switching', switching), ('leakage', leakage),
                           (kind, total), ('total', total)):
            table[unit][key] += value
            totals[key] += value
        table[unit]['cells'] += 1
    columns = ('total', 'internal', 'switching', 'leakage') + KINDS
    with open(os.path.join(out, 'units.tsv'), 'w') as handle:
        handle.write('unit\tcells\t' + '\t'.join(f'{key}_mw' for key in columns) + '\n')
        for unit in sorted(table, key=lambda u: -table[u]['total']):
            handle.write(f'{unit}\t{int(table[unit]["cells"])}\t' +
                         '\t'.join(f'{table[unit][key]:.4f}' for key in columns) + '\n')
        handle.write('all\t' + str(len(power)) + '\t' + '\t'.join(f'{totals[key]:.4f}' for key in columns) + '\n')

    # clocks at the ports, as transitions per second
    port_clocks = {}
    for port in ports:
        density = activity.get(port, (0.0, 0.0))[0]
        if port.startswith('clk') and density > 0:
            port_clocks[port] = density

    def clock_source(net, seen=0):
        """The port and the clock gates on the way from a clock pin's net back to its port."""
        gates = []
        while seen < 64:
            seen += 1
            if net in port_clocks:
                return net, gates
            source = driver.get(net)
            if source is None:
                return None, gates
            name, pin = source
            cell, pins = instances[name]
            if 'slgcp' in cell or 'lgcp' in cell:
                gates.append(name)
                net = pins.get('CLK')
            else:
                inputs = [value for key, value in pins.items() if key in ('A', 'I')]
                if len(inputs) != 1:
                    return None, gates
                net = inputs[0]
        return None, gates

    registers = {name: inst for name, inst in instances.items()
                 if 'CLK' in inst[1] and not ('slgcp' in inst[0] or inst[0].startswith('RM_'))}
    behind = collections.defaultdict(list)
    ungated = []
    unresolved = []
    for name, (cell, pins) in registers.items():
        port, gates = clock_source(pins['CLK'])
        if port is None:
            unresolved.append(name)
            continue
        cycles = port_clocks[port] / 2.0
        changes = activity.get(name + '.Q', (None,))[0]
        if changes is None:
            unresolved.append(name)
            continue
        entry = (name, port, changes / cycles, power.get(name, ('', [0, 0, 0, 0]))[1][3])
        if gates:
            behind[gates[0]].append(entry)
        else:
            ungated.append(entry)
    if unresolved:
        fail(f'{len(unresolved)} registers with no clock port or no activity, such as {unresolved[0]}')

    with open(os.path.join(out, 'gates.tsv'), 'w') as handle:
        handle.write('gate\tunit\tregisters\topen_fraction\tregister_power_mw\tgate_power_mw\n')
        for gate in sorted(behind):
            entries = behind[gate]
            cell, pins = instances[gate]
            port, _ = clock_source(pins['CLK'])
            density = activity.get(gate + '.GCLK', (None,))[0]
            if density is None or port is None:
                fail(f'no activity or clock for the gate {gate}')
            fraction = density / port_clocks[port]
            handle.write(f'{gate}\t{units.get(gate, "")}\t{len(entries)}\t{fraction:.4f}\t'
                         f'{sum(e[3] for e in entries):.4f}\t{power.get(gate, ("", [0, 0, 0, 0]))[1][3]:.4f}\n')

    # ungated registers, by unit and by word
    words = collections.defaultdict(list)
    for entry in ungated:
        word = re.sub(r'\[\d+\](?=[^\[]*$)', '', entry[0].split('$')[0])
        enable = 'enable' if '$_DFFE' in entry[0] or '$_SDFFE' in entry[0] else 'none'
        words[(units[entry[0]], word, enable)].append(entry)
    with open(os.path.join(out, 'ungated.tsv'), 'w') as handle:
        handle.write('unit\tword\tbits\tenable\tchange_fraction\tpower_mw\n')
        for key in sorted(words, key=lambda k: (k[0], -sum(e[3] for e in words[k]))):
            entries = words[key]
            change = max(e[2] for e in entries)
            handle.write(f'{key[0]}\t{key[1]}\t{len(entries)}\t{key[2]}\t{change:.4f}\t'
                         f'{sum(e[3] for e in entries):.4f}\n')

    by_unit = collections.defaultdict(lambda: [0, 0.0, 0, 0.0])
    for (unit, _word, enable), entries in words.items():
        index = 0 if enable == 'enable' else 2
        by_unit[unit][index] += len(entries)
        by_unit[unit][index + 1] += sum(e[3] for e in entries)
    tree = [name for name, group in groups.items() if group == 'clock' and name in power]
    tree_gates = [name for name in tree if 'lgcp' in power[name][0]]
    tree_power = sum(power[name][1][3] for name in tree)
    with open(os.path.join(out, 'summary.txt'), 'w') as handle:
        handle.write(f'power of {label}: {totals["total"]:.3f} mW\n')
        for key in columns[1:]:
            handle.write(f'  {key:14s} {totals[key]:8.3f} mW\n')
        handle.write(f'clock tree: {len(tree) - len(tree_gates)} buffers and inverters, {len(tree_gates)} gates, '
                     f'{tree_power:.3f} mW in its cells\n')
        handle.write(f'clock gates: {len(behind)}, registers behind them: {sum(len(v) for v in behind.values())}, '
                     f'ungated registers: {len(ungated)}\n')
        handle.write('ungated registers by unit: with an enable (bits, mW), without one (bits, mW)\n')
        for unit in sorted(by_unit, key=lambda u: -(by_unit[u][1] + by_unit[u][3])):
            bits_enable, power_enable, bits_plain, power_plain = by_unit[unit]
            handle.write(f'  {unit:24s} {bits_enable:6d} {power_enable:8.3f}   {bits_plain:6d} {power_plain:8.3f}\n')
    print(open(os.path.join(out, 'summary.txt')).read(), end='')


if __name__ == '__main__':
    main()
