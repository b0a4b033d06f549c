from dataclasses import dataclass, field

import numpy as np

from sequences import crs_pilots, has_pilots, pilot_subcarriers

MASK32 = (1 << 32) - 1
SUBCARRIERS = 1200

ROTATION = [(int(round(2047 * np.cos(2 * np.pi * i / 1024))),
             -int(round(2047 * np.sin(2 * np.pi * i / 1024)))) for i in range(1024)]


def signed32(value):
    value &= MASK32
    return value - (1 << 32) if value >> 31 else value


def wrap16(value):
    value &= 0xFFFF
    return value - 0x10000 if value >> 15 else value


def saturate16(value):
    return max(-32768, min(32767, value))


def multiply(a, b):
    return a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0]


def conjugate(a):
    return a[0], -a[1]


def pseudo_angle(x):
    """q(x) in 2^-32 cycle, as a signed 32-bit value."""
    re, im = x
    if re == 0 and im == 0:
        return 0
    ratio = ((1 << 30) * im) // (abs(re) + abs(im))
    if re >= 0:
        return signed32(ratio)
    sign = 1 if im >= 0 else -1
    return signed32(sign * (1 << 31) - ratio)


@dataclass
class Cell:
    cell_id: int = 0
    enabled: bool = False
    grid_valid: bool = False
    phase: int = 0
    frequency: int = 0
    slope: int = 0
    rate: int = 0
    power: int = 0
    phase_error: int = 0
    timing_error: int = 0
    counter: int = None
    grid: dict = field(default_factory=dict)


def configure(cell_id, frequency=0, slope=0):
    """CONFIG index 0 after indexes 1 and 2: an invalid grid and cleared loops."""
    return Cell(cell_id=cell_id, enabled=True, frequency=signed32(frequency), slope=signed32(slope))


def advance(cell, counter):
    # the first pass after a restart has no previous counter and does not advance
    if cell.counter is not None:
        symbols = min((counter - cell.counter) & 0xFFFF, 255)
        cell.phase = (cell.phase + cell.frequency * symbols) & MASK32
        cell.slope = signed32(cell.slope + cell.rate * symbols)
    cell.counter = counter


def process(cell, residual, ns, l, counter, coast=False):
    """One pass of one cell over a symbol. residual is [antenna][subcarrier] of (I, Q), changed in place."""
    if not cell.enabled or not has_pilots(l):
        return
    advance(cell, counter)
    pilot_i, pilot_q = crs_pilots(cell.cell_id, ns, l)
    valid = cell.grid_valid
    update = not coast
    correlation = [0, 0]
    low = [0, 0]
    high = [0, 0]
    power = 0

    for antenna in range(2):
        for port in range(2):
            subcarriers = pilot_subcarriers(cell.cell_id, l, port)
            for m in range(200):
                k = int(subcarriers[m])
                pilot = (int(pilot_i[m]), int(pilot_q[m]))
                phi = (cell.phase + cell.slope * k) & MASK32
                rotation = ROTATION[phi >> 22]
                y = residual[antenna][k]
                h = cell.grid.get((antenna, port, m), (0, 0))

                product = multiply(multiply(y, conjugate(pilot)), rotation)
                z = (wrap16(product[0] >> 12), wrap16(product[1] >> 12))

                if valid:
                    product = multiply(multiply(h, pilot), conjugate(rotation))
                    s = (product[0] >> 11, product[1] >> 11)
                    residual[antenna][k] = (saturate16(y[0] - s[0]), saturate16(y[1] - s[1]))

                term = multiply(z, conjugate(h))
                correlation[0] += term[0]
                correlation[1] += term[1]
                half = low if k < SUBCARRIERS // 2 else high
                half[0] += term[0]
                half[1] += term[1]

                if update:
                    if valid:
                        h = (wrap16(h[0] + ((z[0] - h[0]) >> 3)), wrap16(h[1] + ((z[1] - h[1]) >> 3)))
                    else:
                        h = z
                    cell.grid[(antenna, port, m)] = h
                    power += h[0] * h[0] + h[1] * h[1]

    if update:
        cell.power = (power >> 10) & MASK32
        cell.grid_valid = True
    if update and valid:
        loop_update(cell, correlation, low, high)


def loop_update(cell, correlation, low, high):
    e = pseudo_angle(tuple(correlation))
    t = pseudo_angle(multiply(tuple(high), conjugate(tuple(low)))) >> 9
    cell.phase = (cell.phase + (e >> 1)) & MASK32
    cell.frequency = signed32(cell.frequency + (e >> 5) + ((e - cell.phase_error) >> 3))
    cell.slope = signed32(cell.slope + (t >> 1))
    cell.rate = signed32(cell.rate + (t >> 6))
    cell.phase_error = e
    cell.timing_error = t


def noise_floor(residual):
    return sum(i * i + q * q for antenna in residual for i, q in antenna) >> 12


def coast_flags(cells):
    """Position p coasts when an enabled position below it has an invalid grid."""
    flags = []
    blocked = False
    for cell in cells:
        flags.append(blocked)
        blocked = blocked or (cell.enabled and not cell.grid_valid)
    return flags


def reorder(powers, enabled, cell_ids, previous):
    """Positions (p, q) of the pair found at the end of a subframe, the pair as cell IDs, and whether
    the two are exchanged, which needs the same cells found at the end of the previous subframe."""
    for p in range(len(powers)):
        if not enabled[p]:
            continue
        stronger = [q for q in range(p + 1, len(powers)) if enabled[q] and powers[q] > 2 * powers[p]]
        if stronger:
            q = max(stronger, key=lambda q: (powers[q], -q))
            cells = (cell_ids[p], cell_ids[q])
            return (p, q), cells, cells == previous
    return None, None, False
