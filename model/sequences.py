import numpy as np

GOLD_OFFSET = 1600
PILOTS_PER_PORT = 200
PILOT_OFFSET = 10
PSS_ROOTS = (25, 29, 34)


def gold(c_init, length):
    total = GOLD_OFFSET + length
    x1 = np.zeros(total + 31, dtype=np.uint8)
    x2 = np.zeros(total + 31, dtype=np.uint8)
    x1[0] = 1
    x2[:31] = [(c_init >> i) & 1 for i in range(31)]
    for n in range(total):
        x1[n + 31] = x1[n + 3] ^ x1[n]
        x2[n + 31] = x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n]
    return x1[GOLD_OFFSET:total] ^ x2[GOLD_OFFSET:total]


def crs_c_init(cell_id, ns, l):
    return (1 << 10) * (7 * (ns + 1) + l + 1) * (2 * cell_id + 1) + 2 * cell_id + 1


def crs_bits(cell_id, ns, l):
    """c(2m') and c(2m'+1) for pilots m = 0 to 199, as two arrays."""
    c = gold(crs_c_init(cell_id, ns, l), 2 * (PILOTS_PER_PORT + PILOT_OFFSET))
    m_prime = np.arange(PILOTS_PER_PORT) + PILOT_OFFSET
    return c[2 * m_prime], c[2 * m_prime + 1]


def crs_pilots(cell_id, ns, l):
    """Unscaled pilots r~ = (1 - 2c(2m')) + j(1 - 2c(2m'+1)) as integer I and Q."""
    even, odd = crs_bits(cell_id, ns, l)
    return 1 - 2 * even.astype(int), 1 - 2 * odd.astype(int)


def has_pilots(l):
    return l in (0, 4)


def pilot_subcarriers(cell_id, l, port):
    v = (0, 3)[port] if l == 0 else (3, 0)[port]
    return 6 * np.arange(PILOTS_PER_PORT) + (v + cell_id % 6) % 6


# synchronization signals

def pss(sector):
    u = PSS_ROOTS[sector]
    n = np.arange(62)
    phase = np.where(n < 31, u * n * (n + 1), u * (n + 1) * (n + 2))
    return np.exp(-1j * np.pi * phase / 63)


def sync_bins():
    """Bins of the 128-point transform for elements n = 0 to 61."""
    n = np.arange(62)
    return np.where(n < 31, n - 31, n - 30)


def sync_symbol(elements):
    spectrum = np.zeros(128, dtype=complex)
    spectrum[sync_bins() % 128] = elements
    return np.fft.ifft(spectrum) * 128


def pss_replica(sector):
    """Signs of the time-domain PSS as integer I and Q, each +1 or -1."""
    x = sync_symbol(pss(sector))
    return np.where(x.real < 0, -1, 1), np.where(x.imag < 0, -1, 1)


def _m_sequence(taps):
    x = [0, 0, 0, 0, 1] + [0] * 26
    for i in range(26):
        x[i + 5] = sum(x[i + t] for t in taps) % 2
    return 1 - 2 * np.array(x)


S_TILDE = _m_sequence((2, 0))
C_TILDE = _m_sequence((3, 0))
Z_TILDE = _m_sequence((4, 2, 1, 0))


def sss_indices(group):
    q_prime = group // 30
    q = (group + q_prime * (q_prime + 1) // 2) // 30
    m_prime = group + q * (q + 1) // 2
    m0 = m_prime % 31
    m1 = (m0 + m_prime // 31 + 1) % 31
    return m0, m1


def sss(group, sector, second_half):
    """d(0) to d(61) for subframe 0, or subframe 5 when second_half."""
    m0, m1 = sss_indices(group)
    n = np.arange(31)
    s0 = S_TILDE[(n + m0) % 31]
    s1 = S_TILDE[(n + m1) % 31]
    c0 = C_TILDE[(n + sector) % 31]
    c1 = C_TILDE[(n + sector + 3) % 31]
    z0 = Z_TILDE[(n + m0 % 8) % 31]
    z1 = Z_TILDE[(n + m1 % 8) % 31]
    d = np.zeros(62, dtype=int)
    if second_half:
        d[0::2] = s1 * c0
        d[1::2] = s0 * c1 * z1
    else:
        d[0::2] = s0 * c0
        d[1::2] = s1 * c1 * z0
    return d
