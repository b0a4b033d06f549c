import sys

import numpy as np

import vectors
from search import cell_search, primary_metrics


def test_planted_cell():
    i, q = vectors.search_stream()
    result = cell_search(i, q)
    assert result['found'] and result['cell_id'] == 301 and result['sector'] == 1 and result['group'] == 100
    assert result['sample_counter'] == vectors.PSS_START and result['second_half']


def test_window_start():
    i, q = vectors.search_stream()
    result = cell_search(i[5000:], q[5000:], first_counter=5000)
    assert result['cell_id'] == 301 and result['sample_counter'] == vectors.PSS_START + vectors.HALF_FRAME
    assert not result['second_half']


def test_other_cells():
    for group, sector in ((0, 0), (167, 2), (55, 1)):
        vectors.GROUP, vectors.SECTOR = group, sector
        try:
            result = cell_search(*vectors.search_stream())
        finally:
            vectors.GROUP, vectors.SECTOR = 100, 1
        assert result['found'] and result['cell_id'] == 3 * group + sector, (group, sector, result)


def test_threshold_margin():
    i, q = vectors.search_stream()
    metrics = primary_metrics(i, q)
    assert 4096 * int(metrics.max()) > int(metrics.sum())


if __name__ == '__main__':
    for name, test in list(globals().items()):
        if name.startswith('test_'):
            test()
    print('test_search passed')
    sys.exit(0)
