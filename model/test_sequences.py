import sys

import numpy as np

from sequences import (GOLD_OFFSET, crs_bits, crs_c_init, gold, pilot_subcarriers, pss, pss_replica, sss,
                       sss_indices)


def gold_by_matrix(c_init, length):
    """The same sequence, with the 1,600 steps taken as a power of the GF(2) state matrix."""
    def step_matrix(taps):
        matrix = np.zeros((31, 31), dtype=np.int64)
        for i in range(30):
            matrix[i, i + 1] = 1
        for t in taps:
            matrix[30, t] = 1
        return matrix

    def power(matrix, n):
        result = np.eye(31, dtype=np.int64)
        while n:
            if n & 1:
                result = result @ matrix % 2
            matrix = matrix @ matrix % 2
            n >>= 1
        return result

    out = []
    for taps, state in (((0, 3), [1] + [0] * 30), ((0, 1, 2, 3), [(c_init >> i) & 1 for i in range(31)])):
        matrix = step_matrix(taps)
        state = power(matrix, GOLD_OFFSET) @ np.array(state) % 2
        bits = []
        for _ in range(length):
            bits.append(state[0])
            state = matrix @ state % 2
        out.append(np.array(bits))
    return out[0] ^ out[1]


def test_gold():
    for c_init in (0, 1, crs_c_init(0, 0, 0), crs_c_init(301, 7, 4), crs_c_init(503, 19, 4), (1 << 31) - 1):
        assert np.array_equal(gold(c_init, 500), gold_by_matrix(c_init, 500)), c_init


def test_c_init():
    assert crs_c_init(0, 0, 0) == 0x2001
    assert crs_c_init(1, 0, 0) == 3 * 8 * 1024 + 3
    assert crs_c_init(503, 19, 4) == 1024 * (7 * 20 + 5) * 1007 + 1007
    assert crs_c_init(503, 19, 4) < 1 << 31


def test_pilot_bits():
    even, odd = crs_bits(301, 3, 4)
    c = gold(crs_c_init(301, 3, 4), 420)
    assert np.array_equal(even, c[20:420:2]) and np.array_equal(odd, c[21:420:2])


def test_pilot_positions():
    assert list(pilot_subcarriers(301, 0, 0)[:3]) == [1, 7, 13]
    assert list(pilot_subcarriers(301, 0, 1)[:3]) == [4, 10, 16]
    assert list(pilot_subcarriers(301, 4, 0)[:3]) == [4, 10, 16]
    assert list(pilot_subcarriers(5, 4, 1)[-1:]) == [1199]
    for cell_id in range(6):
        for l in (0, 4):
            both = np.concatenate([pilot_subcarriers(cell_id, l, 0), pilot_subcarriers(cell_id, l, 1)])
            assert len(set(both)) == 400 and both.max() < 1200


def test_pss():
    for sector in range(3):
        assert np.allclose(np.abs(pss(sector)), 1)
        assert np.allclose(pss(sector), pss(sector)[::-1])
    replicas = [pss_replica(s)[0] + 1j * pss_replica(s)[1] for s in range(3)]
    for a in range(3):
        for b in range(3):
            c = abs(np.vdot(replicas[b], replicas[a]))
            assert c == 256 if a == b else c < 80


def test_sss():
    assert sss_indices(0) == (0, 1) and sss_indices(29) == (29, 30) and sss_indices(30) == (0, 2)
    pairs = {sss_indices(group) for group in range(168)}
    assert len(pairs) == 168
    assert all(0 < (m1 - m0) % 31 <= 7 for m0, m1 in pairs)
    sequences = {tuple(sss(g, s, h)) for g in range(168) for s in range(3) for h in range(2)}
    assert len(sequences) == 168 * 3 * 2


if __name__ == '__main__':
    for name, test in list(globals().items()):
        if name.startswith('test_'):
            test()
    print('test_sequences passed')
    sys.exit(0)
