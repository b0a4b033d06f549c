import sys

import numpy as np

from sequences import crs_pilots, pilot_subcarriers
from tracker import (Cell, coast_flags, configure, multiply, noise_floor, process, pseudo_angle, reorder)

CELL_ID = 301
CHANNEL = (900, -400)


def received(ns, l, rotation=0.0):
    """A residual that holds only the pilots of CELL_ID through CHANNEL, turned by rotation cycles."""
    residual = [[(0, 0)] * 1200 for _ in range(2)]
    turn = np.exp(2j * np.pi * rotation)
    pilot_i, pilot_q = crs_pilots(CELL_ID, ns, l)
    for antenna in range(2):
        for port in range(2):
            for m, k in enumerate(pilot_subcarriers(CELL_ID, l, port)):
                y = complex(*multiply(CHANNEL, (int(pilot_i[m]), int(pilot_q[m])))) * turn
                residual[antenna][int(k)] = (int(round(y.real)), int(round(y.imag)))
    return residual


def test_pseudo_angle():
    assert pseudo_angle((5, 0)) == 0
    assert pseudo_angle((0, 5)) == 1 << 30
    assert pseudo_angle((0, -5)) == -(1 << 30)
    assert pseudo_angle((3, 3)) == 1 << 29
    assert pseudo_angle((-3, 3)) == 3 << 29
    assert pseudo_angle((-3, -3)) == -(3 << 29)
    assert pseudo_angle((0, 0)) == 0
    assert pseudo_angle((-5, 0)) == -(1 << 31)


def test_build_then_cancel():
    cell = configure(CELL_ID)
    first = received(0, 0)
    before = [list(antenna) for antenna in first]
    process(cell, first, 0, 0, counter=0)
    assert first == before and cell.grid_valid
    h = cell.grid[(1, 0, 17)]
    assert abs(h[0] - CHANNEL[0]) <= 2 and abs(h[1] - CHANNEL[1]) <= 2

    second = received(0, 4)
    process(cell, second, 0, 4, counter=1)
    assert max(abs(v) for antenna in second for re in antenna for v in re) <= 2
    assert abs(cell.phase_error) < 1 << 22 and noise_floor(second) <= 2


def test_phase_error_sign():
    cell = configure(CELL_ID)
    process(cell, received(0, 0), 0, 0, counter=0)
    process(cell, received(0, 4, rotation=0.01), 0, 4, counter=1)
    turn = int(0.01 * (1 << 32))
    assert 0 < cell.phase_error < 2 * turn
    assert 0 < cell.phase < 2 * turn
    assert cell.frequency > 0


def test_coasting_holds():
    cell = configure(CELL_ID)
    process(cell, received(0, 0), 0, 0, counter=0)
    grid = dict(cell.grid)
    residual = received(0, 4, rotation=0.05)
    process(cell, residual, 0, 4, counter=1, coast=True)
    assert cell.grid == grid and cell.phase == 0 and cell.frequency == 0
    assert max(abs(v) for antenna in residual for re in antenna for v in re) > 100


def test_symbol_without_pilots():
    cell = configure(CELL_ID)
    residual = received(0, 0)
    process(cell, residual, 0, 1, counter=0)
    assert not cell.grid_valid and residual == received(0, 0)


def test_advance():
    cell = configure(CELL_ID, frequency=1000, slope=-7)
    cell.rate = 3
    process(cell, received(0, 0), 0, 0, counter=0xFFFE, coast=True)
    process(cell, received(0, 4), 0, 4, counter=0x0003, coast=True)
    assert cell.phase == 5000 and cell.slope == -7 + 15
    process(cell, received(1, 0), 1, 0, counter=0x0400, coast=True)
    assert cell.phase == 5000 + 255 * 1000


def test_coast_flags():
    cells = [Cell(enabled=True, grid_valid=True), Cell(enabled=False), Cell(enabled=True, grid_valid=False),
             Cell(enabled=True, grid_valid=True)]
    assert coast_flags(cells) == [False, False, False, True]


def test_reorder():
    enabled = [True] * 4
    ids = [10, 20, 30, 40]
    assert reorder([100, 120, 80, 50], enabled, ids, None) == (None, None, False)
    pair, cells, exchange = reorder([100, 40, 300, 250], enabled, ids, None)
    assert pair == (0, 2) and cells == (10, 30) and not exchange
    assert reorder([100, 40, 300, 250], enabled, ids, (10, 30))[2]
    assert reorder([100, 40, 300, 250], enabled, [10, 20, 31, 40], (10, 30))[2] is False
    assert reorder([100, 40, 80, 81], enabled, ids, None)[0] == (1, 3)
    assert reorder([100, 40, 300, 90], [True, True, False, True], ids, None)[0] == (1, 3)

if __name__ == '__main__':
    for name, test in list(globals().items()):
        if name.startswith('test_'):
            test()
    print('test_tracker passed')
    sys.exit(0)
