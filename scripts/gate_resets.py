"""Registers behind each clock gate of a synthesized netlist, by the net on their reset pin.

usage: gate_resets.py NETLIST RESET_DRIVER OUT.tsv [GATE ...]

Writes one row for each clock gate (sg13g2_slgcp_1): its instance, the registers that its gated
clock reaches directly, how many of them have the output of the instance RESET_DRIVER (the reset
synchronizer's output cell) on RESET_B, and how many have another net there (a tie, for a
register without a reset). With GATE names given, only those gates are
written, and each has to be found. A netlist without clock gates or without the reset driver, a register on a gated clock
without a RESET_B pin, or a named gate that is missing stops the script with an error.
"""
import re
import sys


def main():
    netlist, reset_driver, out = sys.argv[1:4]
    wanted = sys.argv[4:]
    text = open(netlist).read()
    cells = []
    for master, name, body in re.findall(r'^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);', text, re.S | re.M):
        pins = {pin: net.strip() for pin, net in re.findall(r'\.(\w+)\(([^()]*)\)', body)}
        cells.append((master, name.lstrip('\\'), pins))
    drivers = [pins for master, name, pins in cells if name == reset_driver]
    if len(drivers) != 1 or not ({'X', 'Q'} & set(drivers[0])):
        sys.exit(f'{netlist}: no reset driver {reset_driver} with an output X or Q')
    reset_net = drivers[0].get('X', drivers[0].get('Q'))
    gates = {pins['GCLK']: name for master, name, pins in cells if master == 'sg13g2_slgcp_1'}
    if not gates:
        sys.exit(f'{netlist}: no clock gate found')
    counts = {name: [0, 0] for name in gates.values()}
    for master, name, pins in cells:
        gate = gates.get(pins.get('CLK'))
        if gate is None or master == 'sg13g2_slgcp_1':
            continue
        if 'RESET_B' not in pins:
            sys.exit(f'{netlist}: {name} ({master}) on the gated clock of {gate} has no RESET_B pin')
        counts[gate][0 if pins['RESET_B'] == reset_net else 1] += 1
    rows = sorted(counts)
    if wanted:
        missing = [gate for gate in wanted if gate not in counts]
        if missing:
            sys.exit(f'{netlist}: no clock gate {" ".join(missing)}')
        rows = wanted
    with open(out, 'w') as file:
        file.write('gate\tregisters\tcleared_by_reset\tother_reset_pin\n')
        for gate in rows:
            cleared, other = counts[gate]
            file.write(f'{gate}\t{cleared + other}\t{cleared}\t{other}\n')


if __name__ == '__main__':
    main()
