#!/usr/bin/env python3
import argparse
import functools
import pathlib
import random
import re
import shutil
import sys
import time

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPOSITORY / "model"))

from raja_model import OP_READ, OP_WAIT_FILL, OP_WRITE, Chip, encode_packet  # noqa: E402
from raja_model.arith import pack_entry  # noqa: E402
from raja_model.crc import link_crc  # noqa: E402
from raja_model.geometry import (CHIP_COLUMNS, CORS, LAYERS, LINK_DATA_BEATS, MODULE_COLUMNS,  # noqa: E402
                                 MODULES, PASSES, ROWS, UPLINK_DATA_BEATS, pass_index, pass_row_layer,
                                 pixel_index)
from raja_model.link import beat_header, header_bits  # noqa: E402
from raja_model.registers import (CAL_FILL, CTRL, ID, LINK_ERRORS, LINK_TIMEOUTS, NOGOOD, READINGS,  # noqa: E402
                                  STATUS, STROBE_DROPS, TIMEOUT, XT_K, calibration_address, lin_address)

BEATS_PER_READING = PASSES * 33
BURST_CYCLES = 4230  # 3 us at 1.41 GHz
SLOW_LINK_CYCLES = 4254

# Link 3 of deadlink resumes after its closure. The gap must outlast TIMEOUT plus the 10 to 40
# cycles from its last data beat to the last admitted slot, and end before the next reading's
# timer closes the link again.
DEADLINK_TIMEOUT = 100
LOST_CRC_GAP = 190

# Link 1 of deadlink falls silent inside a stray packet part while it waits for the first reading.
# The gap must outlast its closure, TIMEOUT after the reading's first odd slot waits for it.
STRAY_GAP = 190

# Link 0 of badpackets starts the second reading this many idle cycles after its first, and the
# second strobe waits for that beat, so the other links finish the first reading well before the
# second is queued.
EARLY_BEATS_GAP = 250

# Transfers after this op in setup run during traffic, once link 0 has had the op's data count of
# beats accepted.
OP_TRAFFIC = 4

# Bits of an uplink header entry: its row lists no data beats (the CRC beat that follows covers
# them), or each of its samples may take the value of the second outcome.
UNLISTED = 1 << 129
EITHER = 1 << 130

# Readings of longrun, enough to set bit 4 of the header's reading number
LONG_READINGS = 17

# Link 2 of padclose sends two data beats of pass 10 and its tlast beat this many idle cycles
# later, so that the closure TIMEOUT after the sequencer starts to wait for it arrives while it pads
# the short packet. The window is a few cycles wide and was found by sweeping the gap at each L.
PAD_CLOSE_TIMEOUT = 150
PAD_CLOSE_GAP = {1: 188, 2: 166, 3: 158}


class Case:
    def __init__(self, name, bound=0):
        self.name = name
        self.bound = bound
        self.setup = []  # (op, address, data), data None for a read the model answers
        self.check = []
        self.links = [[] for _ in range(MODULES)]  # (gap, tlast, tdata)
        self.strobes = []  # (after_beats, angle, dropped)
        self.closures = []  # (reading, link, pass, data beats)
        self.laps = 1
        self.once = set()  # links that play their beats once whatever the laps
        self.start_after = {}  # link: strobes that must have fired before the link starts
        self.listed = None  # readings whose uplink data beats are listed, None for all
        self.other = None  # case whose model run gives the second outcome of rows that may take either
        self.either = ()  # readings whose samples may take either outcome

    def write(self, address, data, when="setup"):
        getattr(self, when).append((OP_WRITE, address, data & 0xFFFFFFFF))

    def read(self, address, when="setup"):
        getattr(self, when).append((OP_READ, address, None))

    def wait_fill(self):
        self.setup.append((OP_WAIT_FILL, 0, 0))

    def strobe(self, after_beats, angle, dropped=False):
        self.strobes.append((after_beats, angle, dropped))

    def send(self, link, packets, gap=0):
        for packet in packets:
            for beat in packet:
                tlast, word = beat[0], beat[1]
                self.links[link].append((beat[2] if len(beat) > 2 else gap, tlast, word))


# IMAGES AND PACKETS
def image(rng):
    """Integrator samples[layer][row][column] with a slope, noise and a few extremes."""
    base = rng.randint(60000, 500000)
    samples = []
    for layer in range(LAYERS):
        plane = []
        for row in range(ROWS):
            line = []
            for column in range(CHIP_COLUMNS):
                value = base + 211 * column + 1733 * row + 25000 * layer + rng.randint(-6000, 6000)
                roll = rng.random()
                if roll < 0.004:
                    value = 0
                elif roll < 0.008:
                    value = (1 << 20) - 1
                elif roll < 0.012:
                    value = rng.randint(0, 3000)
                line.append(max(0, min((1 << 20) - 1, value)))
            plane.append(line)
        samples.append(plane)
    return samples


def reading_packets(samples, tag):
    """packets[link][pass] of one reading, each a list of [tlast, tdata]."""
    packets = []
    for link in range(MODULES):
        own = []
        for index in range(PASSES):
            row, layer = pass_row_layer(index)
            columns = samples[layer][row][link * MODULE_COLUMNS:(link + 1) * MODULE_COLUMNS]
            own.append([list(beat) for beat in encode_packet(row, layer, tag, columns)])
        packets.append(own)
    return packets


def crc_beat(words):
    return [1, (words[0] & ~0xFFFFFFFFFF) | link_crc(words)]


def shortened(packet, data_beats):
    words = [word for _, word in packet[:data_beats]]
    if not words:
        row, layer, tag = beat_header(packet[0][1])
        return [[1, header_bits(row, layer, tag)]]
    return [[0, word] for word in words] + [crc_beat(words)]


def lengthened(packet, extra, rng):
    words = [word for _, word in packet[:-1]]
    head = words[0] & ~0xFFFFFFFFFF
    words += [head | rng.getrandbits(40) for _ in range(extra)]
    return [[0, word] for word in words] + [crc_beat(words)]


def flip(packet, beat, bit):
    packet[beat][1] ^= 1 << bit
    return packet


# SETUP
def calibration_fill(case, value):
    case.write(CAL_FILL, value)
    case.wait_fill()


def random_entry(rng, bad_chance):
    roll = rng.random()
    gain = rng.randint(13000, 19500)
    offset = rng.randint(900, 3200)
    if roll < 0.05:
        gain = 0
    elif roll < 0.10:
        gain = 0x7FFF
    elif roll < 0.15:
        offset = 0xFFFF
    elif roll < 0.20:
        offset = 0
    return pack_entry(rng.random() < bad_chance, gain, offset)


def calibration_writes(case, rng, count, bad_chance):
    """Random entries, a fifth of them as whole words, and returns the pixels written."""
    written = []
    while len(written) < count:
        cor = rng.randrange(CORS)
        pixel = rng.randrange(8192)
        pixels = range(pixel & ~3, (pixel & ~3) + 4) if rng.random() < 0.2 else [pixel]
        for p in pixels:
            case.write(calibration_address(cor, p), random_entry(rng, bad_chance))
            written.append((cor, p))
    for cor, p in rng.sample(written, 8):
        case.read(calibration_address(cor, p))
    return set(written)


CROSSTALK = (17408, -256, -384, -64)


def coefficients(case, rng, crosstalk=CROSSTALK, lin=None):
    """Crosstalk and linearity coefficients, and returns the linearity set of every module."""
    for i, value in enumerate(crosstalk):
        case.write(XT_K + i, value)
    chosen = []
    for module in range(MODULES):
        a0 = rng.randint(-40, 40)
        a1 = rng.randint(15800, 17000)
        a2 = rng.randint(-200, 200)
        if module == 2:
            a1 = 21000  # saturates at the top for large samples
        if module == 5:
            a0 = -300  # saturates at zero for dark pixels
        if lin is not None:
            a0, a1, a2 = lin[module]
        for i, value in enumerate((a0, a1, a2)):
            case.write(lin_address(module, i), value)
        chosen.append((a0, a1, a2))
    return chosen


# SQUARE ROUNDING CORNERS
# The square q = (x*x + 2^19) >> 20 steps where x*x + 2^19 crosses a multiple of 2^20. A
# sample close to such a step, in a module whose a2 is at full scale and whose z sits
# within a2 of its own rounding step, shows any error in the low bits of the square.
SQUARE_STEP = 1 << 20
CORNER_REACH = 1 << 10


@functools.lru_cache(maxsize=None)
def square_corners():
    """(x, side) for every x whose square lies within CORNER_REACH of a step, side +1 below it."""
    corners = []
    for x in range(SQUARE_STEP):
        residue = (x * x + (SQUARE_STEP >> 1)) % SQUARE_STEP
        if residue >= SQUARE_STEP - CORNER_REACH:
            corners.append((x, 1))
        elif residue < CORNER_REACH:
            corners.append((x, -1))
    return tuple(corners)


def closest_corners():
    """Samples whose square comes closest to a step from below (7 short of it)."""
    best = max(((x * x + (SQUARE_STEP >> 1)) % SQUARE_STEP, x) for x, side in square_corners() if side > 0)[0]
    return [x for x, _ in square_corners() if (x * x + (SQUARE_STEP >> 1)) % SQUARE_STEP == best]


def linearity_with_square(x, square, a):
    a0, a1, a2 = a
    accumulator = (a0 << 18) + a1 * x + a2 * square
    return (accumulator + (1 << 17)) >> 18


def square_sensitive(x, side, a):
    """z in range and changed when q moves one step towards the near side."""
    square = (x * x + (SQUARE_STEP >> 1)) >> 20
    here = linearity_with_square(x, square, a)
    there = linearity_with_square(x, square + side, a)
    return 0 < here < 65535 and 0 < there < 65535 and here != there


def corner_coefficients():
    """Per module (a0, a1, a2): a2 at full scale, a1 placing one closest corner on a z step."""
    targets = closest_corners()
    sets = []
    for module in range(MODULES):
        x = targets[module % len(targets)]
        a2 = 32767 if module % 2 == 0 else -32768
        a1 = min((a1 for a1 in range(-32768, 32768) if square_sensitive(x, 1, (0, a1, a2))),
                 key=lambda a1: abs(a1 - 16384))
        sets.append((0, a1, a2))
    return sets


def plant_square_corners(samples, lin, written, rng):
    """Rows 5 of layer 0 and 20 of layer 1 carry corner samples, every third column a closest one."""
    targets = closest_corners()
    for layer, row in ((0, 5), (1, 20)):
        for module in range(MODULES):
            a = lin[module]
            pool = [x for x, side in square_corners() if square_sensitive(x, side, a)]
            for offset in range(MODULE_COLUMNS):
                column = module * MODULE_COLUMNS + offset
                if pixel_index(layer, row, column) in written:
                    continue
                if layer == 0 and offset % 3 == 0:
                    samples[layer][row][column] = targets[module % len(targets)]
                else:
                    samples[layer][row][column] = rng.choice(pool)


def start(case):
    case.write(CTRL, 1)


def common_checks(case):
    for address in (STATUS, READINGS, STROBE_DROPS, NOGOOD):
        case.read(address, "check")
    for link in range(MODULES):
        case.read(LINK_ERRORS + link, "check")
        case.read(LINK_TIMEOUTS + link, "check")


def clear_and_read(case, address):
    case.write(address, 0, "check")
    case.read(address, "check")


NOMINAL = pack_entry(0, 16384, 2048)
UNITY = pack_entry(0, 16384, 0)


# CASES
def workload(lanes):
    rng = random.Random(101)
    case = Case("workload", 2 * BURST_CYCLES if lanes == 1 else BURST_CYCLES)
    calibration_fill(case, NOMINAL)
    calibration_writes(case, rng, 256, 0.03)
    coefficients(case, rng)
    start(case)
    for k in range(3):
        case.strobe(k, rng.getrandbits(24))
        for link, packets in enumerate(reading_packets(image(rng), k)):
            case.send(link, packets)
    common_checks(case)
    return case


def slowlinks(lanes):
    rng = random.Random(102)
    case = Case("slowlinks", 2 * BURST_CYCLES if lanes == 1 else SLOW_LINK_CYCLES)
    calibration_fill(case, pack_entry(0, 17000, 1500))
    calibration_writes(case, rng, 24, 0.1)

    # odd coefficients of both signs and a k3 of -2, so that the products use their low and sign bits
    coefficients(case, rng, crosstalk=(17000, -1093, 777, -2))
    start(case)
    case.strobe(0, rng.getrandbits(24))
    for link, packets in enumerate(reading_packets(image(rng), 0)):
        case.send(link, packets, gap=1)
    common_checks(case)
    return case


def badpackets(lanes):
    rng = random.Random(103)
    case = Case("badpackets")
    calibration_fill(case, NOMINAL)
    calibration_writes(case, rng, 24, 0.05)
    coefficients(case, rng)
    start(case)
    case.strobe(0, rng.getrandbits(24))
    second_angle = rng.getrandbits(24)

    # short, long and corrupt packets, link stays in step
    first = reading_packets(image(rng), 0)
    first[0][63] = shortened(first[0][63], 19)
    flip(first[1][5], 9, 3)
    first[2][40][-1][1] ^= 1
    first[3][12] = shortened(first[3][12], 19)
    first[4][1] = shortened(first[4][1], 1)
    first[6][30] = lengthened(first[6][30], 3, rng)
    flip(first[7][0], 0, 39)

    # order, missing tlast and tag errors, link waits for the next reading
    second = reading_packets(image(rng), 1)
    del second[4][20]
    second[5][33] = second[5][33][:16]
    wrong = reading_packets(image(rng), 3)
    second[2][50] = wrong[2][50]
    second[6][10] = lengthened(second[6][10], 8, rng)
    second[7][0] = shortened(second[7][0], 0)

    # Link 0 sends the first reading at half rate and the second reading after a long gap, and the
    # second strobe waits for link 0's first beat of it. Links 1 to 7 finish the first reading and
    # offer the second one's packets while the first is still in its flush passes and the second
    # is neither open nor queued.
    for link, packets in enumerate(first):
        case.send(link, packets, gap=1 if link == 0 else 0)
    second[0][0][0].append(EARLY_BEATS_GAP)
    case.strobe(len(case.links[0]) + 1, second_angle)
    for link, packets in enumerate(second):
        case.send(link, packets)
    common_checks(case)
    clear_and_read(case, LINK_ERRORS + 2)
    return case


def deadlink(lanes):
    rng = random.Random(104)
    case = Case("deadlink")
    calibration_fill(case, NOMINAL)
    calibration_writes(case, rng, 16, 0.05)
    coefficients(case, rng)
    case.write(TIMEOUT, DEADLINK_TIMEOUT)
    start(case)
    case.strobe(0, rng.getrandbits(24))
    case.strobe(1, rng.getrandbits(24))

    # link 5 stops after pass 39, link 3 loses its last CRC beat
    first = reading_packets(image(rng), 0)
    first[5] = first[5][:40]
    first[3][PASSES - 1] = first[3][PASSES - 1][:-1]
    case.strobe(2, rng.getrandbits(24))

    # Link 6 loses the tlast of row 31, layer 1 and runs into the second reading. The changed beat
    # follows no tlast, so the second reading's row 0, layer 0 packet is discarded and link 6 is
    # closed in that reading.
    first[6][PASSES - 1] = first[6][PASSES - 1][:20]

    # Link 1 sends the first ten beats of its row 0, layer 1 packet and falls silent. It is closed
    # inside that packet while it waits for row 0, layer 0, which ends no packet, so the second
    # reading's first packet is discarded as its remainder.
    first[1] = [first[1][1][:10]]

    # Link 3 resumes after its closure, link 5 stays silent, and every link is silent in the third
    # reading. Links 1 and 6 send only the second reading's two row 0 packets. A link drops late
    # beats only of the reading it abandoned last, so more of them would still wait in its input
    # buffer after the third reading's closure, with no reading left to discard them.
    second = reading_packets(image(rng), 1)
    second[5] = []
    second[3][0][0].append(LOST_CRC_GAP)
    second[1] = second[1][:2]
    second[1][0][0].append(STRAY_GAP)
    second[6] = second[6][:2]
    third = [[] for _ in range(MODULES)]
    case.closures = [(0, 5, 40, 0), (0, 3, PASSES - 1, LINK_DATA_BEATS), (0, 1, 0, 0)]
    case.closures += [(1, 5, 0, 0), (1, 1, 0, 0), (1, 6, 0, 0)]
    case.closures += [(2, link, 0, 0) for link in range(MODULES)]

    for reading in (first, second, third):
        for link, packets in enumerate(reading):
            case.send(link, packets)
    common_checks(case)
    clear_and_read(case, LINK_TIMEOUTS + 5)
    return case


def strobes(lanes):
    rng = random.Random(105)
    case = Case("strobes")
    calibration_fill(case, NOMINAL)
    calibration_writes(case, rng, 16, 0.05)
    coefficients(case, rng)
    start(case)

    # A opens, B and C queue, D is dropped, E comes after C's data
    case.strobe(0, rng.getrandbits(24))
    case.strobe(1, rng.getrandbits(24))
    case.strobe(2, rng.getrandbits(24))
    case.strobe(3, rng.getrandbits(24), dropped=True)
    case.strobe(3 * BEATS_PER_READING, rng.getrandbits(24))

    # every CRC beat is corrupt, so each link counts 256 errors over the four readings
    for tag in (0, 1, 2, 3, 0):
        for link, packets in enumerate(reading_packets(image(rng), tag)):
            for packet in packets:
                packet[-1][1] ^= 1
            case.send(link, packets)
    common_checks(case)
    clear_and_read(case, STROBE_DROPS)
    return case


def badpixels(lanes):
    rng = random.Random(106)
    case = Case("badpixels")
    calibration_fill(case, NOMINAL)
    bad = set()

    def cluster(layer, rows, columns):
        for row in rows:
            for column in columns:
                bad.add((layer, row, column))

    cluster(0, range(10, 13), range(200, 203))
    cluster(0, range(26, 29), range(127, 130))
    cluster(0, range(0, 2), range(0, 2))
    cluster(0, range(0, 2), range(510, 512))
    cluster(0, range(20, 22), range(383, 385))
    bad.update({(1, 31, 511), (1, 31, 0), (1, 31, 384), (1, 0, 128), (1, 11, 201)})
    bad.update({(0, 5, 127), (0, 5, 128), (1, 6, 255), (1, 7, 256)})
    bad.update({(0, 15, 63), (0, 15, 64), (1, 16, 191), (1, 16, 192)})
    cluster(1, range(10, 15), range(256, 257))

    # centres with 8 down to 1 good neighbours
    steps = ((-1, -1), (-1, 0), (-1, 1), (0, -1), (0, 1), (1, -1), (1, 0), (1, 1))
    for j in range(8):
        column = 300 + 10 * j
        bad.add((1, 24, column))
        for row_step, column_step in steps[:j]:
            bad.add((1, 24 + row_step, column + column_step))

    for layer, row, column in sorted(bad):
        cor, pixel = pixel_index(layer, row, column)
        entry = pack_entry(1, rng.randint(14000, 18000), rng.randint(1000, 3000))
        case.write(calibration_address(cor, pixel), entry)
    case.read(calibration_address(0, 0))
    coefficients(case, rng)
    start(case)
    case.strobe(0, rng.getrandbits(24))
    for link, packets in enumerate(reading_packets(image(rng), 0)):
        case.send(link, packets)
    common_checks(case)

    # a read leaves the count as it was
    case.read(NOGOOD, "check")
    clear_and_read(case, NOGOOD)
    return case


def latecrc(lanes):
    rng = random.Random(107)
    case = Case("latecrc")
    calibration_fill(case, UNITY)
    written = calibration_writes(case, rng, 16, 0.05)

    # crosstalk off, so that planted samples reach the linearity stage unchanged
    lin = coefficients(case, rng, crosstalk=(16384, 0, 0, 0), lin=corner_coefficients())
    start(case)
    case.strobe(0, rng.getrandbits(24))
    samples = image(rng)
    plant_square_corners(samples, lin, written, rng)

    # corrupt rows whose CRC beat comes 200 cycles late, and one late but good
    packets = reading_packets(samples, 0)
    flip(packets[3][pass_index(8, 0)], 7, 5)
    packets[3][pass_index(8, 0)][-1].append(200)
    flip(packets[6][pass_index(31, 1)], 31, 25)
    packets[6][pass_index(31, 1)][-1].append(200)
    packets[1][pass_index(15, 0)][-1].append(200)
    for link, own in enumerate(packets):
        case.send(link, own)
    common_checks(case)
    return case


def regs(lanes):
    rng = random.Random(108)
    case = Case("regs")

    # control and status
    case.read(ID)
    case.write(ID, 0)
    case.read(ID)
    case.read(CTRL)
    case.write(CTRL, 0xFFFFFFFF)
    case.read(CTRL)
    case.write(CTRL, 0)
    case.read(CTRL)
    case.read(TIMEOUT)
    case.write(TIMEOUT, 0xABCDEF12)
    case.read(TIMEOUT)
    case.write(TIMEOUT, 1)
    case.read(TIMEOUT)
    case.write(TIMEOUT, 4096)
    case.read(STATUS)
    case.write(STATUS, 0xF)
    case.read(STATUS)

    # counters
    for address in (READINGS, STROBE_DROPS, NOGOOD):
        case.read(address)
        case.write(address, 0x1234)
        case.read(address)
    for link in range(MODULES):
        for base in (LINK_ERRORS, LINK_TIMEOUTS):
            case.read(base + link)
            case.write(base + link, 0xFFFF)
            case.read(base + link)

    # coefficients
    for i in range(4):
        case.read(XT_K + i)
    for i, value in enumerate((0x12345678, 0xFFFF8000, 0x7FFF, 0xFFFF)):
        case.write(XT_K + i, value)
        case.read(XT_K + i)
    for module in range(MODULES):
        for i in range(3):
            case.read(lin_address(module, i))
            case.write(lin_address(module, i), rng.getrandbits(32))
            case.read(lin_address(module, i))

    # unmapped
    for address in (0x8008, 0x800F, 0x8024, 0x802F, 0x8033, 0x804F, 0x8050, 0x9000, 0xFFFF):
        case.write(address, 0xFFFFFFFF)
        case.read(address)

    # calibration in every COR, a whole word by read-modify-write
    fill = pack_entry(0, 16384, 0x0800)
    calibration_fill(case, fill)
    case.read(CAL_FILL)

    # an entry written while a fill runs waits for it and keeps the written value
    case.write(CAL_FILL, fill)
    case.write(calibration_address(2, 1234), 0x01234567)
    case.read(calibration_address(2, 1234))
    case.read(calibration_address(2, 1235))
    for cor in range(CORS):
        for pixel in (0, 8191, rng.randrange(8192), rng.randrange(8192)):
            value = rng.getrandbits(32)
            case.write(calibration_address(cor, pixel), value)
            case.read(calibration_address(cor, pixel))
        word = rng.randrange(2048)
        for q in range(4):
            case.write(calibration_address(cor, 4 * word + q), rng.getrandbits(32))
        for q in range(4):
            case.read(calibration_address(cor, 4 * word + q))
        case.write(calibration_address(cor, 4 * word + 1), 0xFFFFFFFF)
        case.write(calibration_address(cor, 4 * word + 2), 0)
        for q in range(4):
            case.read(calibration_address(cor, 4 * word + q))
        case.read(calibration_address(cor, (4 * word + 8) % 8192))

    # One reading with every link silent, closed at TIMEOUT's reset value. The timer has to count
    # through its lower twelve bits.
    start(case)
    case.strobe(0, rng.getrandbits(24))
    case.closures = [(0, link, 0, 0) for link in range(MODULES)]

    for link in range(MODULES):
        case.read(lin_address(link, 1), "check")
    case.read(CAL_FILL, "check")
    common_checks(case)
    return case


def longrun(lanes):
    rng = random.Random(109)
    case = Case("longrun")
    calibration_fill(case, NOMINAL)
    calibration_writes(case, rng, 16, 0.05)
    coefficients(case, rng)
    start(case)

    # One reading of tag 0 played once a reading. Reading k's strobe fires once link 0 has begun
    # reading k - 1, so that at most two strobes are queued.
    case.laps = LONG_READINGS
    for k in range(LONG_READINGS):
        case.strobe(k if k < 2 else (k - 1) * BEATS_PER_READING + 1, rng.getrandbits(24))
    for link, packets in enumerate(reading_packets(image(rng), 0)):
        case.send(link, packets)

    # Reading 0 is listed beat by beat, the others by header and CRC beat.
    case.listed = {0}
    common_checks(case)
    return case


def tagwrap(lanes):
    rng = random.Random(110)
    case = Case("tagwrap")
    calibration_fill(case, NOMINAL)
    calibration_writes(case, rng, 16, 0.05)
    coefficients(case, rng)
    case.write(TIMEOUT, 300)
    start(case)

    # A opens, B and C queue, D and E are dropped. E is issued while module 5 still owes every
    # packet of A, four strobes before it, and module 5 then sends E's packets, whose tag is A's.
    for k in range(5):
        case.strobe(k, rng.getrandbits(24), dropped=k >= 3)
    first = reading_packets(image(rng), 0)
    later = reading_packets(image(rng), 0)
    first[5] = later[5]
    first[5][0][0].append(40)
    for link, packets in enumerate(first):
        case.send(link, packets)

    # B and C find every link silent.
    case.closures = [(reading, link, 0, 0) for reading in (1, 2) for link in range(MODULES)]
    case.listed = {0}
    common_checks(case)
    return case


def tagbehind(lanes):
    rng = random.Random(114)
    case = Case("tagbehind")
    calibration_fill(case, NOMINAL)
    calibration_writes(case, rng, 16, 0.05)
    coefficients(case, rng)
    case.write(TIMEOUT, 300)
    start(case)

    # Readings A, B and C from one image played as three laps, D dropped while B and C queue, and
    # E queued once link 0 has begun C. Module 5 has fallen four strobes behind. It sends nothing
    # until E has fired, and its packets of A then arrive while link 5 pads C after its closure, so
    # that E takes them. Every other link is silent in E.
    case.laps = 3
    for k in range(4):
        case.strobe(k, rng.getrandbits(24), dropped=k == 3)
    case.strobe(2 * BEATS_PER_READING + 1, rng.getrandbits(24))
    packets = reading_packets(image(rng), 0)
    late = reading_packets(image(rng), 0)
    packets[5] = late[5]
    packets[5][0][0].append(900)
    case.once = {5}
    case.start_after = {5: 5}
    for link, own in enumerate(packets):
        case.send(link, own)
    case.closures = [(reading, 5, 0, 0) for reading in range(3)]
    case.closures += [(3, link, 0, 0) for link in range(MODULES) if link != 5]
    case.listed = {0, 3}
    common_checks(case)
    return case


def padclose(lanes):
    rng = random.Random(111)
    case = Case("padclose")
    calibration_fill(case, NOMINAL)
    calibration_writes(case, rng, 16, 0.05)
    coefficients(case, rng)
    case.write(TIMEOUT, PAD_CLOSE_TIMEOUT)
    start(case)
    case.strobe(0, rng.getrandbits(24))
    case.strobe(1, rng.getrandbits(24))

    # Link 2 sends a short packet of two data beats in pass 10, whose tlast beat meets the
    # closure, and one more packet. The closure ends the reading for it, so that packet is
    # discarded as late. Every link is silent in the second reading.
    packets = reading_packets(image(rng), 0)
    short = shortened(packets[2][10], 2)
    short[-1].append(PAD_CLOSE_GAP[lanes])
    packets[2] = packets[2][:10] + [short, packets[2][11]]
    for link, own in enumerate(packets):
        case.send(link, own)
    case.closures = [(0, 2, 11, 0)] + [(1, link, 0, 0) for link in range(MODULES)]
    case.listed = {0}
    common_checks(case)
    return case


def calfill_setup(case, rng, during):
    """Varied calibration without bad pixels, crosstalk off, and a fill during reading 0 if during."""
    calibration_fill(case, pack_entry(0, 16000, 1800))
    for _ in range(64):
        entry = random_entry(rng, 0.0)
        case.write(calibration_address(rng.randrange(CORS), rng.randrange(8192)), entry)
    coefficients(case, rng, crosstalk=(16384, 0, 0, 0))
    start(case)
    if during:
        case.setup.append((OP_TRAFFIC, 0, 300))
    return case


def calfill(lanes):
    # Crosstalk is off and no pixel is bad, so every output sample rests on its own calibration
    # entry, and a sample of reading 0 may come from the old entry or from the fill.
    case = calfill_setup(Case("calfill"), random.Random(112), True)
    old = calfill_setup(Case("calfill"), random.Random(112), False)
    fill = pack_entry(0, 17500, 900)
    calibration_fill(case, fill)
    rng = random.Random(113)
    case.laps = old.laps = 2
    for k in range(2):
        case.strobe(k, rng.getrandbits(24))
    for link, packets in enumerate(reading_packets(image(rng), 0)):
        case.send(link, packets)
    old.strobes, old.links = case.strobes, case.links
    case.other = old
    case.either = {0}
    case.listed = {0}
    for _ in range(8):
        case.read(calibration_address(rng.randrange(CORS), rng.randrange(8192)), "check")
    case.read(CAL_FILL, "check")
    common_checks(case)
    return case



def crc_header(packet, row, layer, tag):
    """The packet with the header bits of its tlast beat replaced, its CRC bits kept."""
    packet[-1][1] = (packet[-1][1] & ((1 << 40) - 1)) | header_bits(row, layer, tag)
    return packet


def crcheader(lanes):
    rng = random.Random(112)
    case = Case("crcheader")
    calibration_fill(case, UNITY)
    start(case)
    case.strobe(0, rng.getrandbits(24))

    # Full packets with a good CRC and another header on the CRC beat, taken without error: link 1
    # clears it in pass 10, link 7 gives its first packet tag 3, and link 2 gives its last packet
    # the header of the next reading's first.
    packets = reading_packets(image(rng), 0)
    crc_header(packets[1][10], 0, 0, 0)
    crc_header(packets[7][0], 0, 0, 3)
    crc_header(packets[2][PASSES - 1], 0, 0, 1)

    # A short and a long packet ended by a tlast beat with another header, each errored alone.
    # Link 5's short packet carries the next pass's header there.
    packets[4][20] = crc_header(shortened(packets[4][20], 10), 0, 0, 0)
    packets[6][30] = crc_header(lengthened(packets[6][30], 3, rng), 0, 0, 0)
    packets[5][45] = crc_header(shortened(packets[5][45], 1), *pass_row_layer(46), 0)
    for link, own in enumerate(packets):
        case.send(link, own)
    common_checks(case)
    return case

CASES = (workload, slowlinks, badpackets, deadlink, strobes, badpixels, latecrc, regs, longrun, tagwrap,
         tagbehind, padclose, calfill, crcheader)


# MODEL RUN
def evaluate(chip, transfers):
    resolved = []
    for op, address, data in transfers:
        if op == OP_TRAFFIC:
            resolved.append((op, address, data))
            continue
        result = chip.transfer(op, address, data if data is not None else 0)
        resolved.append((op, address, result if op == OP_READ else data))
    return resolved


def lap_crc(step):
    """CRC change of a whole packet whose tag rises by step from 0, since the CRC is affine."""
    delta = (step & 3) << 46
    return link_crc([delta] * LINK_DATA_BEATS) ^ link_crc([0] * LINK_DATA_BEATS)


def lapped(beats, laps):
    """The beats as the testbench plays them: lap n with the tag raised by n."""
    played = []
    for lap in range(laps):
        for tlast, word in beats:
            step = lap & 3
            word = (word & ~(3 << 46)) | ((((word >> 46) & 3) + step) & 3) << 46
            if tlast:
                word ^= lap_crc(step)
            played.append((tlast, word))
    return played


def run_model(case, lanes, setup_list=None):
    chip = Chip(lanes)
    setup = evaluate(chip, case.setup if setup_list is None else setup_list)
    links = [lapped([(tlast, word) for _, tlast, word in beats], 1 if link in case.once else case.laps)
             for link, beats in enumerate(case.links)]
    uplink = chip.run(links, [(angle, dropped) for _, angle, dropped in case.strobes], case.closures)
    check = evaluate(chip, case.check)
    if case.other is not None:
        other = run_model(case.other, lanes)[1]
        uplink = [(tlast, word, other_word) for (tlast, word), (_, other_word) in zip(uplink, other)]
    return setup, uplink, check


def listed_entries(case, uplink):
    """Uplink entries as the case lists them, with the marks of unlisted and either rows."""
    entries = []
    per_reading = ROWS * LAYERS * (UPLINK_DATA_BEATS + 2)
    for start in range(0, len(uplink), UPLINK_DATA_BEATS + 2):
        reading = start // per_reading
        row = uplink[start:start + UPLINK_DATA_BEATS + 2]
        mark = 0
        if case.listed is not None and reading not in case.listed:
            mark = UNLISTED
            row = [row[0], row[-1]]
        elif reading in case.either:
            mark = EITHER
        for index, beat in enumerate(row):
            tlast, word = beat[0], beat[1]
            other = beat[2] if len(beat) > 2 and reading in case.either else word
            entries.append(((mark if index == 0 else 0) | tlast << 128 | word, other))
    return entries


# FILES
def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def transfer_lines(transfers):
    return [f"{op:x}{address:04x}{data:08x}" for op, address, data in transfers]


def write_case(folder, case, setup, uplink, check):
    folder.mkdir(parents=True)
    for link, beats in enumerate(case.links):
        write_lines(folder / f"link{link}.hex",
                    [f"{gap & 0xFF:02x}{(gap >> 8) << 1 | tlast:x}{word:012x}" for gap, tlast, word in beats])
    write_lines(folder / "strobes.hex", [f"{after:04x}{angle:06x}" for after, angle, _ in case.strobes])
    entries = listed_entries(case, uplink)
    write_lines(folder / "uplink.hex", [f"{entry:033x}" for entry, _ in entries])
    write_lines(folder / "setup.hex", transfer_lines(setup))
    write_lines(folder / "check.hex", transfer_lines(check))
    counts = [len(beats) for beats in case.links]
    counts += [len(case.strobes), len(entries), len(setup), len(check), case.bound]
    others = [other for _, other in entries] if case.either else []
    options = [case.laps, len(others)] + [lap_crc(step) for step in (1, 2, 3)]
    options += [sum(1 << link for link in case.once)] + [case.start_after.get(link, 0) for link in range(MODULES)]
    if case.laps > 1 or others or case.start_after:
        counts.append(len(options))
        write_lines(folder / "options.hex", [f"{option:08x}" for option in options])
    if others:
        write_lines(folder / "uplink_other.hex", [f"{other:032x}" for other in others])
    write_lines(folder / "counts.hex", [f"{count:08x}" for count in counts])


def package_lanes():
    text = (REPOSITORY / "rtl" / "raja_pkg.sv").read_text()
    return int(re.search(r"localparam\s+int\s+L\s*=\s*(\d+)", text).group(1))


def validate(case):
    for gap, _, _ in (beat for beats in case.links for beat in beats):
        assert 0 <= gap < 2048
    if case.laps > 1:
        assert all(beat[2] >> 46 & 3 == 0 for link, beats in enumerate(case.links) for beat in beats
                   if link not in case.once), case.name
    previous = -1
    for after, _, _ in case.strobes:
        assert previous < after <= case.laps * len(case.links[0]) and after < 1 << 16, case.name
        previous = after
    for op, _, data in case.setup:
        if op == OP_TRAFFIC:
            assert data <= len(case.links[0]), case.name


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases and their expected outputs.")
    parser.add_argument("--lanes", type=int, choices=(1, 2, 3), help="L (default: the RTL package's value)")
    parser.add_argument("--output", type=pathlib.Path, default=REPOSITORY / "tests" / "cases")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    arguments = parser.parse_args()
    lanes = arguments.lanes or package_lanes()

    for builder in CASES:
        if arguments.names and builder.__name__ not in arguments.names:
            continue
        began = time.monotonic()
        case = builder(lanes)
        validate(case)
        setup, uplink, check = run_model(case, lanes)
        folder = arguments.output / case.name
        if folder.exists():
            shutil.rmtree(folder)
        write_case(folder, case, setup, uplink, check)
        size = sum(path.stat().st_size for path in folder.iterdir())
        print(f"{case.name:12s} link beats {sum(len(b) for b in case.links):6d}  uplink beats {len(uplink):6d}  "
              f"transfers {len(setup) + len(check):4d}  {size // 1024:5d} KiB  {time.monotonic() - began:5.1f} s")


if __name__ == "__main__":
    main()
