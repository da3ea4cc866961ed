from .crc import link_crc
from .geometry import LINK_DATA_BEATS, MODULE_COLUMNS, PASSES, pass_row_layer
from .link import beat_header, beat_samples


class ScenarioError(Exception):
    """Traffic whose outcome would depend on cycle timing, or that never completes."""


class LinkReading:
    """Samples one link delivers to one reading, padded until received."""

    def __init__(self):
        self.samples = [[0] * MODULE_COLUMNS for _ in range(PASSES)]
        self.bad = [[True] * MODULE_COLUMNS for _ in range(PASSES)]
        self.marked = [False] * PASSES  # pass had an error or padding


def split_packets(beats):
    """Frame a beat stream by tlast and by a change of the header bits.

    Returns (words, ending) with ending 'tlast', 'header' (the next beat changed the
    header, so tlast was missing) or 'end' (the stream stopped inside the packet).
    """
    packets = []
    current = []
    previous = None
    for tlast, word in beats:
        header = beat_header(word)
        if current and header != previous:
            packets.append((current, "header"))
            current = []
        current.append(word)
        previous = header
        if tlast:
            packets.append((current, "tlast"))
            current = []
    if current:
        packets.append((current, "end"))
    return packets


class LinkIngress:
    """Ingress of one link over the readings of a scenario."""

    def __init__(self, link, tags, closures):
        self.link = link
        self.tags = tags
        self.closures = dict(closures)  # reading -> pass where the timeout closes the link
        self.readings = [LinkReading() for _ in tags]
        self.errors = 0
        self.timeouts = 0
        self.reading = 0
        self.expected = 0
        self.in_sync = False

    # STATE CHANGES
    def pad_rest(self):
        for index in range(self.expected, PASSES):
            self.readings[self.reading].marked[index] = True
        self.next_reading()

    def next_reading(self):
        self.reading += 1
        self.expected = 0
        self.in_sync = False

    def apply_closure(self):
        while self.reading < len(self.tags) and self.closures.get(self.reading) == self.expected:
            del self.closures[self.reading]
            self.timeouts += 1
            self.pad_rest()

    # PACKET
    def take_packet(self, words, ending):
        tag = self.tags[self.reading]
        header = beat_header(words[0])
        if not self.in_sync:
            if header != (0, 0, tag):
                return
            self.in_sync = True

        row, layer = pass_row_layer(self.expected)
        if header != (row, layer, tag):
            self.errors += 1
            self.pad_rest()
            return
        if ending == "end":
            raise ScenarioError(f"link {self.link} stops inside pass {self.expected} of reading {self.reading}")

        data = words[:-1] if ending == "tlast" else words
        kept = data[:LINK_DATA_BEATS]
        target = self.readings[self.reading]
        for j, word in enumerate(kept):
            even, odd = beat_samples(word)
            target.samples[self.expected][2 * j] = even
            target.samples[self.expected][2 * j + 1] = odd
            target.bad[self.expected][2 * j] = False
            target.bad[self.expected][2 * j + 1] = False

        failed = ending != "tlast" or len(data) != LINK_DATA_BEATS
        if ending == "tlast" and link_crc(kept) != words[-1] & 0xFFFFFFFF:
            failed = True
        if failed:
            self.errors += 1
            target.marked[self.expected] = True

        if ending == "header":
            self.pad_rest()
            return
        self.expected += 1
        if self.expected == PASSES:
            self.next_reading()

    def run(self, beats):
        for words, ending in split_packets(beats):
            self.apply_closure()
            if self.reading >= len(self.tags):
                break
            self.take_packet(words, ending)
        self.apply_closure()
        if self.reading < len(self.tags):
            raise ScenarioError(f"link {self.link} holds reading {self.reading} at pass {self.expected}")
        if self.closures:
            raise ScenarioError(f"link {self.link} never reaches its closure {self.closures}")
        return self.readings
