import sys

import packets as p


def test_inbound_round_trip():
    words = (p.align(0x1234, 139) + p.mask(0x0891) + p.cell(5, 301, frequency=-20, slope=7)
             + p.search() + p.status() + p.cell(2, 17, enable=False))
    applied, malformed = p.parse_inbound(words)
    assert malformed == 0
    assert applied == [
        ('ALIGN', {'counter': 0x1234, 'symbol': 139}),
        ('MASK', {'mask': 0x0891}),
        ('CELL', {'enable': True, 'cell_id': 301, 'position': 5, 'frequency': (-20) & 0xFFFFFFFF, 'slope': 7}),
        ('SEARCH', {'start': True}),
        ('STATUS', {}),
        ('CELL', {'enable': False, 'cell_id': 17, 'position': 2, 'frequency': 0, 'slope': 0})]


def test_inbound_malformed():
    good = p.mask(0x3FFF)
    cases = [
        p.align(0, 140),
        p.cell(0, 504),
        p.search(abort=True),
        [p.header(0x6, 1), 0],
        [p.header(p.MASK, 3), 0, 0, 0],
        [0x12345678, 0xA4000000],
    ]
    for case in cases:
        applied, malformed = p.parse_inbound(case + good)
        assert malformed == 1 and applied == [('MASK', {'mask': 0x3FFF})], case

    # a header with the marker is taken at its stated length, whatever its payload holds
    hidden = [p.header(p.STATUS, 3), good[0], good[1], good[2]]
    assert p.parse_inbound(hidden + good) == ([('MASK', {'mask': 0x3FFF})], 1)


def test_outbound_round_trip():
    words = (p.meas(0, 0xBEEF, 25, 6, True, True, False, 503, 1, 2, 3, 4, 5)
             + p.search_result(1, True, 301, True, 1, 123456, 2022, 70000)
             + p.status_report(2, 1, 2, 3, 4, 0x55AA, True, 0x0891, 0x81))
    kinds = p.parse_outbound(words)
    assert [(k, s, a) for k, s, a, _ in kinds] == [(p.MEAS, 0, False), (p.SEARCH_RESULT, 1, False),
                                                  (p.STATUS_REPORT, 2, False)]
    meas, result, status = (fields for _, _, _, fields in kinds)
    assert meas['counter'] == 0xBEEF and meas['symbol'] == 25 and meas['cell_id'] == 503 and meas['noise'] == 5
    assert meas['grid_valid'] and not meas['coasting']
    assert result == {'found': True, 'cell_id': 301, 'second_half': True, 'sector': 1,
                      'sample_counter': 123456, 'secondary': 0xFFFF, 'primary': 2022}
    assert status['malformed'] == 4 and status['mask'] == 0x0891 and status['aligned'] and status['enabled'] == 0x81


if __name__ == '__main__':
    for name, test in list(globals().items()):
        if name.startswith('test_'):
            test()
    print('test_packets passed')
    sys.exit(0)
