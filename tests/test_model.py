import filecmp
import pathlib
import random
import sys
import zlib

import pytest

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPOSITORY / "model"))
sys.path.insert(0, str(REPOSITORY / "tests"))

import gen_cases  # noqa: E402
from raja_model import Chip, ScenarioError, crc32, encode_packet  # noqa: E402
from raja_model.arith import (RECIPROCAL, crosstalk, interpolate, linearity, offset_gain,  # noqa: E402
                              pack_entry)
from raja_model.datapath import process_reading  # noqa: E402
from raja_model.geometry import CHIP_COLUMNS, CORS, LAYERS, PASSES, ROWS, pass_row_layer  # noqa: E402
from raja_model.ingress import LinkIngress  # noqa: E402
from raja_model.packer import error_flags  # noqa: E402
from raja_model.registers import ID  # noqa: E402

CASES = REPOSITORY / "tests" / "cases"
IDENTITY = pack_entry(0, 16384, 0)


# CRC-32
def test_crc_check_value():
    assert crc32(b"123456789") == 0xCBF43926


def test_crc_matches_zlib():
    rng = random.Random(1)
    for length in (0, 1, 6, 192, 1040, 3000):
        data = bytes(rng.getrandbits(8) for _ in range(length))
        assert crc32(data) == zlib.crc32(data)
        assert crc32(data[length // 2:], crc32(data[:length // 2])) == zlib.crc32(data)


def test_link_packet_crc_covers_header():
    beats = encode_packet(5, 1, 2, list(range(64)))
    data = b"".join(word.to_bytes(6, "little") for _, word in beats[:-1])
    assert beats[-1][1] & 0xFFFFFFFF == zlib.crc32(data)
    assert (beats[-1][1] >> 32) & 0xFF == 0


# OFFSET AND GAIN
def test_offset_gain_corners():
    assert offset_gain(5000, 1000, 16384) == 4000
    assert offset_gain(999, 1000, 16384) == 0
    assert offset_gain(0, 0xFFFF, 0x7FFF) == 0
    assert offset_gain((1 << 20) - 1, 0, 0x7FFF) == (1 << 20) - 1
    assert offset_gain(123456, 17, 0) == 0


def test_offset_gain_rounds_half_up():
    assert offset_gain(1, 0, 8192) == 1  # 0.5 rounds up
    assert offset_gain(1, 0, 8191) == 0
    assert offset_gain(3, 0, 8192) == 2  # 1.5


# INTERPOLATION
def test_reciprocals():
    assert RECIPROCAL[1:] == [65536, 32768, 21845, 16384, 13107, 10923, 9362, 8192]


def test_interpolation_means_good_neighbours():
    neighbours = [(300, False), (600, False), None, (10 ** 6, True), (900, False), None, None, None]
    assert interpolate((77, True), neighbours) == ((1800 * 21845 + 32768) >> 16, False)
    assert interpolate((77, False), neighbours) == (77, False)


def test_interpolation_without_good_neighbour_keeps_centre():
    neighbours = [None, None, None, None, (5, True), None, (6, True), (7, True)]
    assert interpolate((1234, True), neighbours) == (1234, True)


def test_interpolation_saturates():
    neighbours = [((1 << 20) - 1, False)] * 8
    assert interpolate((0, True), neighbours) == ((1 << 20) - 1, False)


# CROSSTALK AND LINEARITY
def test_crosstalk_default_passes_centre():
    assert crosstalk(4321, [(9, False)] * 8, (16384, 0, 0, 0)) == 4321


def test_crosstalk_bad_or_missing_neighbour_takes_centre():
    k = (16384, 1024, 2048, 512)
    neighbours = [None, (100, True), (200, False), (300, False), None, (400, False), (500, False), (600, True)]
    v = 1000
    accumulator = 16384 * v + 1024 * (300 + v) + 2048 * (v + 500) + 512 * (v + 200 + 400 + v)
    assert crosstalk(v, neighbours, k) == (accumulator + 8192) >> 14


def test_crosstalk_saturates_both_ways():
    assert crosstalk(1000, [(5000, False)] * 8, (16384, 0xC000, 0, 0)) == 0
    assert crosstalk((1 << 20) - 1, [((1 << 20) - 1, False)] * 8, (0x7FFF, 0, 0, 0)) == (1 << 20) - 1


def test_linearity_default_rounds_sixteenth():
    default = (0, 16384, 0)
    assert linearity(7, default) == 0
    assert linearity(8, default) == 1
    assert linearity(40, default) == 3  # 2.5 rounds up
    assert linearity((1 << 20) - 1, default) == 0xFFFF  # 65536 saturates


def test_linearity_signed_coefficients():
    assert linearity(4000, (0xFED4, 16384, 0)) == 0  # a0 = -300
    assert linearity(50000, (0xFED4, 16384, 0)) == 3125 - 300
    x = 600000
    square = (x * x + (1 << 19)) >> 20
    expected = ((12 << 18) + 16000 * x - 150 * square + (1 << 17)) >> 18
    assert linearity(x, (12, 16000, 0x10000 - 150)) == expected


# WINDOW EDGES
def uniform_calibration():
    return [[IDENTITY] * 8192 for _ in range(CORS)]


def reading(value_of):
    samples = [[[value_of(layer, row, column) for column in range(CHIP_COLUMNS)] for row in range(ROWS)]
               for layer in range(LAYERS)]
    bad = [[[False] * CHIP_COLUMNS for _ in range(ROWS)] for _ in range(LAYERS)]
    return samples, bad


def test_window_crosses_cor_boundaries():
    samples, bad = reading(lambda layer, row, column: 1000 * column + 7 * row)
    k = (16384, 4096, 0, 0)
    output, _ = process_reading(samples, bad, uniform_calibration(), k, [(0, 16384, 0)] * 8)
    for column in (127, 128, 255, 256, 383, 384, 63, 64):
        centre = samples[0][9][column]
        x = (16384 * centre + 4096 * (samples[0][9][column - 1] + samples[0][9][column + 1]) + 8192) >> 14
        assert output[0][9][column] == (x + 8) >> 4


def test_window_outer_edges_take_centre():
    samples, bad = reading(lambda layer, row, column: 50000 + 900 * column + 3000 * row)
    k = (8192, 1024, 2048, 1024)
    output, _ = process_reading(samples, bad, uniform_calibration(), k, [(0, 16384, 0)] * 8)
    for row, column in ((0, 0), (0, 511), (31, 0), (31, 511), (0, 200), (31, 300), (17, 0), (17, 511)):
        plane = samples[1]
        v = plane[row][column]

        def at(r, c):
            return plane[r][c] if 0 <= r < ROWS and 0 <= c < CHIP_COLUMNS else v

        accumulator = (8192 * v + 1024 * (at(row, column - 1) + at(row, column + 1))
                       + 2048 * (at(row - 1, column) + at(row + 1, column))
                       + 1024 * (at(row - 1, column - 1) + at(row - 1, column + 1)
                                 + at(row + 1, column - 1) + at(row + 1, column + 1)))
        assert output[1][row][column] == (((accumulator + 8192) >> 14) + 8) >> 4


def test_bad_corner_without_good_neighbour_is_counted():
    samples, bad = reading(lambda layer, row, column: 64000)
    for row, column in ((0, 0), (0, 1), (1, 0), (1, 1)):
        bad[0][row][column] = True
    samples[0][0][0] = 16000
    output, nogood = process_reading(samples, bad, uniform_calibration(), (16384, 0, 0, 0), [(0, 16384, 0)] * 8)
    assert nogood == [1, 0, 0, 0]
    assert output[0][0][0] == 1000
    assert output[0][0][1] == 4000


# INGRESS
def packets(tag, change=None):
    stream = []
    for index in range(PASSES):
        row, layer = pass_row_layer(index)
        packet = encode_packet(row, layer, tag, [(index * 64 + c) & 0xFFFFF for c in range(64)])
        if change:
            packet = change(index, packet)
        stream.extend(packet)
    return stream


def test_ingress_accepts_clean_reading():
    ingress = LinkIngress(0, [2], {})
    part = ingress.run(packets(2))[0]
    assert ingress.errors == 0 and not any(part.marked)
    assert part.samples[10][5] == 10 * 64 + 5 and not part.bad[10][5]


def test_ingress_pads_short_packet():
    def short(index, packet):
        return packet[:19] + [(1, packet[-1][1])] if index == 12 else packet

    ingress = LinkIngress(0, [0], {})
    part = ingress.run(packets(0, short))[0]
    assert ingress.errors == 1
    assert part.marked[12] and sum(part.marked) == 1
    assert not part.bad[12][37] and part.bad[12][38] and part.samples[12][38] == 0


def test_ingress_resynchronises_after_order_error():
    stream = packets(0, lambda index, packet: [] if index == 20 else packet) + packets(1)
    ingress = LinkIngress(0, [0, 1], {})
    first, second = ingress.run(stream)
    assert ingress.errors == 1
    assert first.marked[:20] == [False] * 20 and all(first.marked[20:])
    assert all(first.bad[40]) and not any(second.marked)


def test_ingress_timeout_closure_must_be_reached():
    stream = packets(0, lambda index, packet: packet if index < 40 else [])
    ingress = LinkIngress(5, [0], {0: (40, 0)})
    part = ingress.run(stream)[0]
    assert ingress.timeouts == 1 and all(part.marked[40:]) and not any(part.marked[:40])
    with pytest.raises(ScenarioError):
        LinkIngress(5, [0], {}).run(stream)


def without_last_crc(index, packet):
    return packet[:-1] if index == PASSES - 1 else packet


@pytest.mark.parametrize("after", ["silence", "next reading", "late CRC beat"])
def test_ingress_closure_awaiting_last_crc_keeps_samples(after):
    stream = packets(0, without_last_crc)
    if after == "late CRC beat":
        stream += packets(0)[-1:]
    if after != "silence":
        stream += packets(1)
    closures = {0: (PASSES - 1, 32), 1: (0, 0)} if after == "silence" else {0: (PASSES - 1, 32)}
    ingress = LinkIngress(3, [0, 1], closures)
    first, second = ingress.run(stream)
    assert ingress.errors == 0 and ingress.timeouts == (2 if after == "silence" else 1)
    assert [i for i, marked in enumerate(first.marked) if marked] == [PASSES - 1]
    assert first.samples[PASSES - 1][63] == (PASSES - 1) * 64 + 63 and not any(first.bad[PASSES - 1])
    if after != "silence":
        assert not any(second.marked) and second.samples[0][1] == 1 and not second.bad[0][1]


# The next reading's first beat arrives where the CRC beat was due. Its header changed without
# tlast, so it starts no packet, and the link loses that reading until a closure.
def test_ingress_last_crc_lost_without_closure():
    with pytest.raises(ScenarioError):
        LinkIngress(3, [0], {}).run(packets(0, without_last_crc))
    with pytest.raises(ScenarioError):
        LinkIngress(3, [0, 1], {}).run(packets(0, without_last_crc) + packets(1))
    ingress = LinkIngress(3, [0, 1], {1: (0, 0)})
    first, second = ingress.run(packets(0, without_last_crc) + packets(1))
    assert ingress.errors == 1 and ingress.timeouts == 1
    assert [i for i, marked in enumerate(first.marked) if marked] == [PASSES - 1]
    assert all(second.marked) and all(second.bad[0])


def test_ingress_missing_tlast_on_last_pass_loses_next_reading():
    def truncated(index, packet):
        return packet[:20] if index == PASSES - 1 else packet

    stream = packets(0, truncated) + packets(1) + packets(2)
    with pytest.raises(ScenarioError):
        LinkIngress(6, [0, 1, 2], {}).run(stream)
    ingress = LinkIngress(6, [0, 1, 2], {1: (0, 0)})
    first, second, third = ingress.run(stream)
    assert ingress.errors == 1 and ingress.timeouts == 1
    assert [i for i, marked in enumerate(first.marked) if marked] == [PASSES - 1]
    assert not first.bad[PASSES - 1][39] and first.bad[PASSES - 1][40]
    assert all(second.marked) and not any(third.marked)


def test_ingress_missing_tlast_mid_reading_discards_to_next_tlast():
    def truncated(index, packet):
        return packet[:16] if index == 33 else packet

    ingress = LinkIngress(5, [0, 1], {})
    first, second = ingress.run(packets(0, truncated) + packets(1))
    assert ingress.errors == 1
    assert [i for i, marked in enumerate(first.marked) if marked] == list(range(33, PASSES))
    assert not any(second.marked)


# The CRC beat of a packet of data beats keeps bits 39:0 and has its header cleared, as from a
# module that leaves those bits unset.
def crc_header_cleared(packet):
    tlast, word = packet[-1]
    return packet[:-1] + [(tlast, word & ((1 << 40) - 1))]


def test_ingress_ignores_the_crc_beat_header():
    def changed(index, packet):
        if index == 10:
            return crc_header_cleared(packet)
        if index == 20:
            return crc_header_cleared(packet[:10] + packet[-1:])
        if index == 30:
            return crc_header_cleared(packet[:-1] + packet[29:32] + packet[-1:])
        return packet

    ingress = LinkIngress(1, [0, 1], {})
    first, second = ingress.run(packets(0, changed) + packets(1))
    assert ingress.errors == 2
    assert [i for i, marked in enumerate(first.marked) if marked] == [20, 30]
    assert first.samples[10][63] == 10 * 64 + 63 and not any(first.bad[10])
    assert not first.bad[20][19] and all(first.bad[20][20:])
    assert not any(first.bad[30]) and not any(first.bad[31]) and not any(second.marked)


def test_ingress_checks_a_lone_tlast_beat_header():
    def lone(index, packet):
        return crc_header_cleared(packet[-1:]) if index == 40 else packet

    ingress = LinkIngress(1, [0, 1], {})
    first, second = ingress.run(packets(0, lone) + packets(1))
    assert ingress.errors == 1
    assert [i for i, marked in enumerate(first.marked) if marked] == list(range(40, PASSES))
    assert not any(second.marked)


def test_ingress_closure_while_resynchronising_keeps_the_packet_open():
    fragment = [(0, word) for _, word in packets(0)[33:43]]
    stream = fragment + packets(1) + packets(2)
    with pytest.raises(ScenarioError):
        LinkIngress(1, [0, 1, 2], {0: (0, 0)}).run(stream)
    ingress = LinkIngress(1, [0, 1, 2], {0: (0, 0), 1: (0, 0)})
    first, second, third = ingress.run(stream)
    assert ingress.errors == 0 and ingress.timeouts == 2
    assert all(first.marked) and all(second.marked) and not any(third.marked)


def test_error_flags_cover_neighbour_rows():
    marked = [[False] * PASSES for _ in range(8)]
    marked[3][16] = True  # row 8, layer 0
    flags = [error_flags(marked, row, layer) for row in range(ROWS) for layer in range(LAYERS)]
    assert [i for i, value in enumerate(flags) if value] == [14, 16, 18]
    assert flags[16] == 0x08


def test_lost_last_crc_flags_rows_30_and_31_of_layer_1():
    rng = random.Random(7)
    offered = [gen_cases.reading_packets(gen_cases.image(rng), tag) for tag in (0, 1)]
    strobes = [(0x123456, False), (0x654321, False)]

    def uplink(lost):
        chip = Chip(2)
        chip.transfer(1, 0x8004, IDENTITY)
        chip.transfer(1, 0x8001, 1)
        links = []
        for link in range(8):
            own = [beat for reading in offered for packet in reading[link] for beat in packet]
            if lost and link == 3:
                del own[PASSES * 33 - 1]
            links.append([tuple(beat) for beat in own])
        beats = chip.run(links, strobes, [(0, 3, PASSES - 1, 32)] if lost else [])
        counters = [chip.transfer(2, address) for address in (0x8013, 0x801B)]
        return beats, counters

    clean, clean_counters = uplink(False)
    lost, lost_counters = uplink(True)
    assert clean_counters == [0, 0] and lost_counters == [0, 1]
    changed = sorted({index // 66 for index, (a, b) in enumerate(zip(clean, lost)) if a != b})
    assert changed == [61, 63]  # rows 30 and 31 of layer 1 in reading 0
    for packet in changed:
        header = 66 * packet
        assert lost[header][1] ^ clean[header][1] == 0x08 << 48
        assert lost[header + 1:header + 65] == clean[header + 1:header + 65]
    assert (lost[66 * 62][1] >> 48) & 0xFF == 0  # row 31, layer 0


# DELIBERATELY BROKEN INPUT
def test_corrupt_beat_is_flagged():
    def corrupt(index, packet):
        if index == 7:
            packet = list(packet)
            packet[3] = (0, packet[3][1] ^ (1 << 11))
        return packet

    ingress = LinkIngress(0, [0], {})
    part = ingress.run(packets(0, corrupt))[0]
    assert ingress.errors == 1 and part.marked[7]


def uplink_faults(lines):
    """Row packets in uplink.hex text whose mark, length or CRC beat is wrong."""
    faults = []
    for start in range(0, len(lines), 66):
        beats = [int(line, 16) for line in lines[start:start + 66]]
        words = [beat & ((1 << 128) - 1) for beat in beats]
        data = b"".join(word.to_bytes(16, "little") for word in words[:65])
        if (len(beats) != 66 or words[0] >> 112 != 0xDA5A or beats[65] >> 128 != 1
                or words[65] != zlib.crc32(data) or any(beat >> 128 for beat in beats[:65])):
            faults.append(start // 66)
    return faults


@pytest.mark.parametrize("name", ["workload", "latecrc"])
def test_case_uplink_is_consistent(name):
    lines = (CASES / name / "uplink.hex").read_text().split()
    assert len(lines) % 66 == 0 and uplink_faults(lines) == []


def test_uplink_check_catches_a_flipped_bit():
    lines = (CASES / "latecrc" / "uplink.hex").read_text().split()
    broken = list(lines)
    beat = int(broken[66 * 5 + 20], 16) ^ (1 << 77)
    broken[66 * 5 + 20] = f"{beat:033x}"
    assert uplink_faults(broken) == [5]


# CASES AND LANES
def test_outputs_do_not_depend_on_lanes():
    results = []
    for lanes in (1, 2, 3):
        case = gen_cases.latecrc(lanes)
        setup, uplink, check = gen_cases.run_model(case, lanes)
        results.append(uplink)
        assert Chip(lanes).transfer(2, ID) == 0x52440000 | lanes
    assert results[0] == results[1] == results[2]


@pytest.mark.parametrize("builder", gen_cases.CASES, ids=lambda builder: builder.__name__)
def test_committed_cases_match_generator(builder, tmp_path):
    lanes = gen_cases.package_lanes()
    case = builder(lanes)
    gen_cases.validate(case)
    gen_cases.write_case(tmp_path / case.name, case, *gen_cases.run_model(case, lanes))
    names = sorted(path.name for path in (tmp_path / case.name).iterdir())
    match, mismatch, errors = filecmp.cmpfiles(tmp_path / case.name, CASES / case.name, names, shallow=False)
    assert mismatch == [] and errors == []


def test_core_reset_keeps_calibration_and_clears_counters():
    chip = Chip(2)
    chip.transfer(1, 0x8004, IDENTITY)
    chip.transfer(1, 0x8001, 1)
    chip.transfer(1, 0x8020, 1234)
    chip.take_strobes([(5, False), (6, True)])
    chip.reset_core()
    assert chip.transfer(2, 0x1234) == IDENTITY
    assert chip.transfer(2, 0x8006) == 0 and chip.transfer(2, 0x8020) == 16384 and chip.transfer(2, 0x8001) == 0
    chip.transfer(1, 0x8001, 1)
    assert chip.take_strobes([(7, False)]) == [(0, 7, 0)]


def test_strobes_while_stopped_advance_the_tag_only():
    chip = Chip(3)
    assert chip.take_strobes([(1, False), (2, False)]) == []
    assert chip.transfer(2, 0x8006) == 0
    chip.transfer(1, 0x8001, 1)
    assert chip.take_strobes([(3, False)]) == [(2, 3, 0)]
