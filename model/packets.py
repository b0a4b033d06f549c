MARKER = 0xA5

ALIGN, MASK, CELL, SEARCH, STATUS = 0x1, 0x2, 0x3, 0x4, 0x5
MEAS, SEARCH_RESULT, STATUS_REPORT = 0x8, 0x9, 0xA

INBOUND_LENGTH = {ALIGN: 2, MASK: 2, CELL: 4, SEARCH: 2, STATUS: 1}
OUTBOUND_LENGTH = {MEAS: 8, SEARCH_RESULT: 4, STATUS_REPORT: 5}


def header(kind, length, sequence=0):
    return (MARKER << 24) | (kind << 20) | (length << 8) | (sequence & 0xFF)


def trailer(abort=False):
    return int(abort) << 31


def packet(kind, payload, sequence=0, abort=False):
    return [header(kind, len(payload) + 1, sequence)] + [word & 0xFFFFFFFF for word in payload] + [trailer(abort)]


# navigation side to receiver

def align(counter, symbol, **options):
    return packet(ALIGN, [(symbol << 16) | (counter & 0xFFFF)], **options)


def mask(bits, **options):
    return packet(MASK, [bits & 0x3FFF], **options)


def cell(position, cell_id, enable=True, frequency=0, slope=0, **options):
    return packet(CELL, [(int(enable) << 31) | (cell_id << 16) | position, frequency, slope], **options)


def search(start=True, **options):
    return packet(SEARCH, [int(start)], **options)


def status(**options):
    return packet(STATUS, [], **options)


def parse_inbound(words):
    """Applied packets as (name, fields) and the malformed count, by the receiver's rules."""
    applied = []
    malformed = 0
    i = 0
    hunting = False
    while i < len(words):
        word = words[i]
        if word >> 24 != MARKER:
            # one marker error for each run of words skipped before a header
            if not hunting:
                malformed += 1
            hunting = True
            i += 1
            continue
        hunting = False
        kind = (word >> 20) & 0xF
        length = (word >> 8) & 0xFF
        body = words[i + 1:i + 1 + length]
        i += 1 + length
        if len(body) < length:
            break
        fields = decode_inbound(kind, length, body)
        if fields is None:
            malformed += 1
        else:
            applied.append(fields)
    return applied, malformed


def decode_inbound(kind, length, body):
    if INBOUND_LENGTH.get(kind) != length or body[-1] >> 31:
        return None
    payload = body[:-1]
    if kind == ALIGN:
        symbol = (payload[0] >> 16) & 0xFF
        if symbol > 139:
            return None
        return 'ALIGN', {'counter': payload[0] & 0xFFFF, 'symbol': symbol}
    if kind == MASK:
        return 'MASK', {'mask': payload[0] & 0x3FFF}
    if kind == CELL:
        cell_id = (payload[0] >> 16) & 0x1FF
        if cell_id > 503:
            return None
        return 'CELL', {'enable': bool(payload[0] >> 31), 'cell_id': cell_id, 'position': payload[0] & 0x7,
                        'frequency': payload[1], 'slope': payload[2]}
    if kind == SEARCH:
        return 'SEARCH', {'start': bool(payload[0] & 1)}
    return 'STATUS', {}


# receiver to navigation side

def meas(sequence, counter, symbol, position, enabled, grid_valid, coasting, cell_id,
         slope, phase, frequency, power, noise):
    return packet(MEAS, [
        ((counter & 0xFFFF) << 16) | (symbol << 8) | position,
        (int(enabled) << 31) | (int(grid_valid) << 30) | (int(coasting) << 29) | (cell_id << 16),
        slope, phase, frequency, power, noise], sequence)


def search_result(sequence, found, cell_id, second_half, sector, sample_counter, primary, secondary):
    return packet(SEARCH_RESULT, [
        (int(found) << 31) | (cell_id << 16) | (int(second_half) << 8) | sector,
        sample_counter,
        (min(secondary, 0xFFFF) << 16) | min(primary, 0xFFFF)], sequence)


def status_report(sequence, skipped, dropped, reorders, malformed, counter, aligned, symbol_mask, enabled):
    return packet(STATUS_REPORT, [
        (min(skipped, 0xFFFF) << 16) | min(dropped, 0xFFFF),
        (min(reorders, 0xFFFF) << 16) | min(malformed, 0xFFFF),
        ((counter & 0xFFFF) << 16) | (int(aligned) << 15) | symbol_mask,
        enabled], sequence)


def parse_outbound(words):
    """Packets as (name, sequence, aborted, fields) in the order sent."""
    packets = []
    i = 0
    while i < len(words):
        word = words[i]
        assert word >> 24 == MARKER, 'receiver packet without its marker'
        kind = (word >> 20) & 0xF
        length = (word >> 8) & 0xFF
        assert OUTBOUND_LENGTH[kind] == length, 'receiver packet of a wrong length'
        body = words[i + 1:i + 1 + length]
        packets.append((kind, word & 0xFF, bool(body[-1] >> 31), decode_outbound(kind, body[:-1])))
        i += 1 + length
    return packets


def decode_outbound(kind, payload):
    if kind == MEAS:
        return {'counter': payload[0] >> 16, 'symbol': (payload[0] >> 8) & 0xFF, 'position': payload[0] & 0x7,
                'enabled': bool(payload[1] >> 31), 'grid_valid': bool((payload[1] >> 30) & 1),
                'coasting': bool((payload[1] >> 29) & 1), 'cell_id': (payload[1] >> 16) & 0x1FF,
                'slope': payload[2], 'phase': payload[3], 'frequency': payload[4], 'power': payload[5],
                'noise': payload[6]}
    if kind == SEARCH_RESULT:
        return {'found': bool(payload[0] >> 31), 'cell_id': (payload[0] >> 16) & 0x1FF,
                'second_half': bool((payload[0] >> 8) & 1), 'sector': payload[0] & 0x3,
                'sample_counter': payload[1], 'secondary': payload[2] >> 16, 'primary': payload[2] & 0xFFFF}
    return {'skipped': payload[0] >> 16, 'dropped': payload[0] & 0xFFFF, 'reorders': payload[1] >> 16,
            'malformed': payload[1] & 0xFFFF, 'counter': payload[2] >> 16, 'aligned': bool((payload[2] >> 15) & 1),
            'mask': payload[2] & 0x3FFF, 'enabled': payload[3] & 0xFF}
