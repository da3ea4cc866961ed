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
    """Frame a beat stream by tlast alone.

    Returns (words, ending) with ending 'tlast' or 'end' (the stream stopped inside the packet).
    A packet starts only after a tlast beat, so a beat whose header changed without tlast
    stays in the packet it arrived in.
    """
    packets = []
    current = []
    for tlast, word in beats:
        current.append(word)
        if tlast:
            packets.append((current, "tlast"))
            current = []
    if current:
        packets.append((current, "end"))
    return packets


def header_change(words, ending):
    """Index of the first beat whose header differs from the first beat's, or None.

    The tlast beat that ends a packet of one or more data beats is its CRC beat, whose header is
    not checked.
    """
    first = beat_header(words[0])
    checked = words[:-1] if ending == "tlast" else words
    for index, word in enumerate(checked):
        if beat_header(word) != first:
            return index
    return None


class LinkIngress:
    """Ingress of one link over the readings of a scenario."""

    def __init__(self, link, tags, closures):
        self.link = link
        self.tags = tags
        self.closures = dict(closures)  # reading -> (pass, data beats of it received) at the closure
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

    def close(self):
        del self.closures[self.reading]
        self.timeouts += 1
        self.pad_rest()

    def collecting(self):
        """Applies a closure due before the next packet, and tells whether a reading is left."""
        while self.reading < len(self.tags) and self.closures.get(self.reading) == (self.expected, 0):
            self.close()
        return self.reading < len(self.tags)

    # PACKET
    def keep_samples(self, data):
        target = self.readings[self.reading]
        for j, word in enumerate(data):
            even, odd = beat_samples(word)
            target.samples[self.expected][2 * j] = even
            target.samples[self.expected][2 * j + 1] = odd
            target.bad[self.expected][2 * j] = False
            target.bad[self.expected][2 * j + 1] = False

    def take_packet(self, words, ending):
        """Returns the beats that follow a closure inside the packet, as a packet of their own."""
        tag = self.tags[self.reading]
        header = beat_header(words[0])
        if not self.in_sync:
            if header != (0, 0, tag):
                return None
            self.in_sync = True

        row, layer = pass_row_layer(self.expected)
        if header != (row, layer, tag):
            self.errors += 1
            self.pad_rest()
            return None

        # A closure while the CRC beat is due ends the packet. The beats after it start a new
        # packet, so a changed header is no missing tlast, and a late CRC beat is discarded.
        changed = header_change(words, ending)
        if self.closures.get(self.reading) == (self.expected, LINK_DATA_BEATS):
            short = len(words) < LINK_DATA_BEATS or (ending == "tlast" and len(words) == LINK_DATA_BEATS)
            if short or (changed is not None and changed < LINK_DATA_BEATS):
                raise ScenarioError(f"link {self.link} ends pass {self.expected} of reading {self.reading} "
                                    f"before the closure that awaits its CRC beat")
            self.keep_samples(words[:LINK_DATA_BEATS])
            self.close()
            rest = words[LINK_DATA_BEATS:]
            return (rest, ending) if rest else None

        # A beat whose header changed ends a packet that lacked tlast. It follows no tlast beat,
        # so it and the beats after it up to the next tlast start no packet and are discarded.
        if changed is not None:
            ending = "header"
            words = words[:changed]
        elif ending == "end":
            raise ScenarioError(f"link {self.link} stops inside pass {self.expected} of reading {self.reading}")

        data = words[:-1] if ending == "tlast" else words
        kept = data[:LINK_DATA_BEATS]
        self.keep_samples(kept)
        target = self.readings[self.reading]

        failed = ending != "tlast" or len(data) != LINK_DATA_BEATS
        if ending == "tlast" and link_crc(kept) != words[-1] & 0xFFFFFFFF:
            failed = True
        if failed:
            self.errors += 1
            target.marked[self.expected] = True

        if ending == "header":
            self.pad_rest()
            return None
        self.expected += 1
        if self.expected == PASSES:
            self.next_reading()
        return None

    def run(self, beats):
        for packet in split_packets(beats):
            while packet and self.collecting():
                packet = self.take_packet(*packet)
        if self.collecting():
            raise ScenarioError(f"link {self.link} holds reading {self.reading} at pass {self.expected}")
        if self.closures:
            raise ScenarioError(f"link {self.link} never reaches its closure {self.closures}")
        return self.readings
