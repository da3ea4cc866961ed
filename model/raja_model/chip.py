from .datapath import process_reading
from .geometry import CHIP_COLUMNS, CORS, LAYERS, MODULE_COLUMNS, MODULES, ROWS, pass_index
from .ingress import LinkIngress
from .packer import error_flags, header_beat, row_packet
from .registers import RegisterFile, count_up

OP_WRITE = 1
OP_READ = 2
OP_WAIT_FILL = 3


class Chip:
    """Raja-DAS at the sample level: register state, readings and the uplink they produce."""

    def __init__(self, lanes=2):
        self.registers = RegisterFile(lanes)
        self.strobe_count = 0
        self.readings_started = 0

    def reset_core(self):
        self.registers.reset_core()
        self.strobe_count = 0
        self.readings_started = 0

    # REGISTER PORT
    def transfer(self, op, address, data=0):
        """Returns the read data for a read, None otherwise."""
        if op == OP_WRITE:
            self.registers.write(address, data)
            return None
        if op == OP_READ:
            return self.registers.read(address)
        if op == OP_WAIT_FILL:
            return None
        raise ValueError(f"unknown transfer op {op}")

    # STROBES
    def take_strobes(self, strobes):
        """Readings (tag, angle, number) of the strobes (angle, dropped)."""
        registers = self.registers
        readings = []
        for angle, dropped in strobes:
            tag = self.strobe_count & 3
            self.strobe_count += 1
            if not registers.run:
                continue
            if dropped:
                registers.strobe_drops = count_up(registers.strobe_drops)
                continue
            readings.append((tag, angle & 0xFFFFFF, self.readings_started & 0xFFFF))
            self.readings_started += 1
        return readings

    # TRAFFIC
    def run(self, links, strobes, closures=()):
        """Uplink beats (tlast, tdata) for link beats (tlast, tdata) per link.

        closures holds (reading, link, pass, data beats) for each link the timeout closes, with
        data beats 0 for a closure before the pass or 32 for one while its CRC beat is due.
        """
        registers = self.registers
        readings = self.take_strobes(strobes)
        tags = [tag for tag, _, _ in readings]

        by_link = []
        for link in range(MODULES):
            own = {reading: (first, beats) for reading, other, first, beats in closures if other == link}
            ingress = LinkIngress(link, tags, own)
            by_link.append(ingress.run(links[link]))
            registers.link_errors[link] = count_up(registers.link_errors[link], ingress.errors)
            registers.link_timeouts[link] = count_up(registers.link_timeouts[link], ingress.timeouts)

        beats = []
        for k, (tag, angle, number) in enumerate(readings):
            parts = [by_link[link][k] for link in range(MODULES)]
            samples, bad = assemble(parts)
            output, nogood = process_reading(samples, bad, registers.calibration, registers.crosstalk, registers.lin)
            for cor in range(CORS):
                registers.nogood[cor] = count_up(registers.nogood[cor], nogood[cor])
            marked = [part.marked for part in parts]
            for row in range(ROWS):
                for layer in range(LAYERS):
                    header = header_beat(number, angle, row, layer, tag, error_flags(marked, row, layer))
                    beats.extend(row_packet(header, output[layer][row]))
            registers.readings = count_up(registers.readings)
        return beats


def assemble(parts):
    """Chip samples[layer][row][column] and ingress bad flags from the links' passes."""
    samples = [[[0] * CHIP_COLUMNS for _ in range(ROWS)] for _ in range(LAYERS)]
    bad = [[[True] * CHIP_COLUMNS for _ in range(ROWS)] for _ in range(LAYERS)]
    for link, part in enumerate(parts):
        base = link * MODULE_COLUMNS
        for layer in range(LAYERS):
            for row in range(ROWS):
                index = pass_index(row, layer)
                samples[layer][row][base:base + MODULE_COLUMNS] = part.samples[index]
                bad[layer][row][base:base + MODULE_COLUMNS] = part.bad[index]
    return samples, bad
