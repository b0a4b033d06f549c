import numpy as np

from sequences import pss_replica, sss, sync_bins

WINDOW = 9600
REPLICA = 128
SSS_BACK = 137
THRESHOLD = 4096


def primary_metrics(i, q):
    """M(t, u) for t = 0 to 9,599 and u = 0 to 2, from 16-bit samples starting at the search."""
    x = (np.asarray(i[:WINDOW + REPLICA - 1]) >> 8) + 1j * (np.asarray(q[:WINDOW + REPLICA - 1]) >> 8)
    metrics = np.zeros((WINDOW, 3), dtype=np.int64)
    for sector in range(3):
        replica_i, replica_q = pss_replica(sector)
        replica = replica_i + 1j * replica_q
        c = np.correlate(x, replica, mode='valid')[:WINDOW]
        metrics[:, sector] = np.abs(np.rint(c.real)).astype(np.int64) + np.abs(np.rint(c.imag)).astype(np.int64)
    return metrics


def secondary_metrics(i, q, start, sector):
    """Metric per group (0 to 167) and half-frame position (0, 1) of the 128 samples from start on."""
    x = np.asarray(i[start:start + REPLICA], dtype=float) + 1j * np.asarray(q[start:start + REPLICA], dtype=float)
    bins = sync_bins()
    n = np.arange(REPLICA)
    spectrum = np.array([np.sum(x * np.exp(-2j * np.pi * b * n / REPLICA)) for b in bins])
    metrics = np.zeros((168, 2))
    for group in range(168):
        for half in range(2):
            d = np.sum(spectrum * sss(group, sector, half))
            metrics[group, half] = abs(d.real) + abs(d.imag)
    return metrics


def cell_search(i, q, first_counter=0):
    """Fields of SEARCH_RESULT for a search whose window starts with sample i[0], q[0]."""
    metrics = primary_metrics(i, q)
    flat = int(np.argmax(metrics.reshape(-1)))
    t, sector = divmod(flat, 3)
    peak = int(metrics[t, sector])
    found = THRESHOLD * peak > int(metrics.sum())
    secondary = secondary_metrics(i, q, t + WINDOW - SSS_BACK, sector)
    flat = int(np.argmax(secondary.reshape(-1)))
    group, half = divmod(flat, 2)
    return {'found': found, 'cell_id': 3 * group + sector, 'group': group, 'sector': sector,
            'second_half': bool(half), 'sample_counter': first_counter + t,
            'primary': peak, 'secondary': float(secondary[group, half])}
