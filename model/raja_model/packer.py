from .crc import uplink_crc
from .geometry import HEADER_MARK, ROWS, UPLINK_DATA_BEATS


def header_beat(reading, angle, row, layer, tag, errors):
    return ((reading & 0xFFFF) | (angle & 0xFFFFFF) << 16 | row << 40 | layer << 45 | (tag & 3) << 46
            | (errors & 0xFF) << 48 | HEADER_MARK << 112)


def row_packet(header, samples):
    """Uplink beats (tlast, tdata) of one chip row of 512 output samples."""
    data = []
    for j in range(UPLINK_DATA_BEATS):
        word = 0
        for i in range(8):
            word |= (samples[8 * j + i] & 0xFFFF) << (16 * i)
        data.append(word)
    words = [header] + data
    return [(0, word) for word in words] + [(1, uplink_crc(words))]


def error_flags(marked_by_link, row, layer):
    """Link error byte of a row header: errors or padding in rows r-1, r, r+1 of the layer."""
    flags = 0
    for link, marked in enumerate(marked_by_link):
        for r in (row - 1, row, row + 1):
            if 0 <= r < ROWS and marked[2 * r + layer]:
                flags |= 1 << link
    return flags
