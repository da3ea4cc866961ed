SAMPLE_MAX = (1 << 20) - 1
OUTPUT_MAX = (1 << 16) - 1

# reciprocals of the good-neighbour count, round(2^16 / n)
RECIPROCAL = [0] + [((1 << 17) + n) // (2 * n) for n in range(1, 9)]


def saturate(value, low, high):
    return max(low, min(high, value))


def to_signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def unpack_entry(entry):
    """Calibration entry to (bad, gain, offset)."""
    return (entry >> 31) & 1, (entry >> 16) & 0x7FFF, entry & 0xFFFF


def pack_entry(bad, gain, offset):
    return (bad & 1) << 31 | (gain & 0x7FFF) << 16 | (offset & 0xFFFF)


def offset_gain(sample, offset, gain):
    difference = sample - offset
    product = difference * gain
    return saturate((product + (1 << 13)) >> 14, 0, SAMPLE_MAX)


def interpolate(centre, neighbours):
    """Value of the centre (y, bad) given its eight neighbours (y, bad) or None.

    Returns (v, no_good) where no_good marks a bad centre without a good neighbour.
    """
    centre_y, centre_bad = centre
    if not centre_bad:
        return centre_y, False
    good = [item[0] for item in neighbours if item is not None and not item[1]]
    count = len(good)
    if count == 0:
        return centre_y, True
    value = (sum(good) * RECIPROCAL[count] + (1 << 15)) >> 16
    return min(value, SAMPLE_MAX), False


def crosstalk(v, neighbours, k):
    """Kernel over the window, neighbours ordered NW, N, NE, W, E, SW, S, SE.

    A missing or bad neighbour takes the interpolated centre v.
    """
    values = [v if item is None or item[1] else item[0] for item in neighbours]
    north_west, north, north_east, west, east, south_west, south, south_east = values
    k0, k1, k2, k3 = (to_signed16(c) for c in k)
    accumulator = (k0 * v + k1 * (west + east) + k2 * (north + south)
                   + k3 * (north_west + north_east + south_west + south_east))
    return saturate((accumulator + (1 << 13)) >> 14, 0, SAMPLE_MAX)


def linearity(x, a):
    a0, a1, a2 = (to_signed16(c) for c in a)
    square = (x * x + (1 << 19)) >> 20
    accumulator = (a0 << 18) + a1 * x + a2 * square
    return saturate((accumulator + (1 << 17)) >> 18, 0, OUTPUT_MAX)
