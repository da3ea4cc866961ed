from .crc import link_crc
from .geometry import LINK_DATA_BEATS

SAMPLE_MASK = (1 << 20) - 1


def beat_header(word):
    """(row, layer, tag) of a link beat."""
    return (word >> 40) & 0x1F, (word >> 45) & 1, (word >> 46) & 3


def header_bits(row, layer, tag):
    return (row & 0x1F) << 40 | (layer & 1) << 45 | (tag & 3) << 46


def data_beat(row, layer, tag, even_sample, odd_sample):
    return header_bits(row, layer, tag) | (odd_sample & SAMPLE_MASK) << 20 | (even_sample & SAMPLE_MASK)


def beat_samples(word):
    return word & SAMPLE_MASK, (word >> 20) & SAMPLE_MASK


def encode_packet(row, layer, tag, samples):
    """Beats (tlast, tdata) of one module row: 32 data beats and the CRC beat."""
    words = [data_beat(row, layer, tag, samples[2 * j], samples[2 * j + 1]) for j in range(LINK_DATA_BEATS)]
    crc_word = header_bits(row, layer, tag) | link_crc(words)
    return [(0, word) for word in words] + [(1, crc_word)]
