from .geometry import CORS, MODULES

# REGISTER ADDRESSES
CALIBRATION_END = 0x8000
ID = 0x8000
CTRL = 0x8001
TIMEOUT = 0x8002
STATUS = 0x8003
CAL_FILL = 0x8004
READINGS = 0x8005
STROBE_DROPS = 0x8006
NOGOOD = 0x8007
LINK_ERRORS = 0x8010
LINK_TIMEOUTS = 0x8018
XT_K = 0x8020
LIN = 0x8030

COUNTER_MAX = 0xFFFF
TIMEOUT_RESET = 4096
XT_RESET = (16384, 0, 0, 0)
LIN_RESET = (0, 16384, 0)


def lin_address(module, index):
    return LIN + 4 * module + index


def calibration_address(cor, pixel):
    return cor << 13 | pixel


def count_up(value, amount=1):
    return min(COUNTER_MAX, value + amount)


class RegisterFile:
    """Register map as seen from the register port."""

    def __init__(self, lanes):
        self.lanes = lanes
        self.calibration = [[None] * 8192 for _ in range(CORS)]  # SRAM contents are unknown after power-up
        self.reset_core()

    def reset_core(self):
        self.run = 0
        self.timeout = TIMEOUT_RESET
        self.fill_value = 0
        self.readings = 0
        self.strobe_drops = 0
        self.nogood = [0] * CORS
        self.link_errors = [0] * MODULES
        self.link_timeouts = [0] * MODULES
        self.crosstalk = list(XT_RESET)
        self.lin = [list(LIN_RESET) for _ in range(MODULES)]

    # READ
    def read(self, address):
        if address < CALIBRATION_END:
            value = self.calibration[(address >> 13) & 3][address & 0x1FFF]
            if value is None:
                raise ValueError(f"calibration entry {address:#06x} read before it was written")
            return value
        if address == ID:
            return 0x52440000 | self.lanes
        if address == CTRL:
            return self.run
        if address == TIMEOUT:
            return self.timeout
        if address == STATUS:
            return 0  # idle between scenarios: no reading open, nothing queued, no fill
        if address == CAL_FILL:
            return self.fill_value
        if address == READINGS:
            return self.readings
        if address == STROBE_DROPS:
            return self.strobe_drops
        if address == NOGOOD:
            return min(COUNTER_MAX, sum(self.nogood))
        if LINK_ERRORS <= address < LINK_ERRORS + MODULES:
            return self.link_errors[address - LINK_ERRORS]
        if LINK_TIMEOUTS <= address < LINK_TIMEOUTS + MODULES:
            return self.link_timeouts[address - LINK_TIMEOUTS]
        if XT_K <= address < XT_K + 4:
            return self.crosstalk[address - XT_K]
        if LIN <= address < LIN + 4 * MODULES and (address - LIN) % 4 < 3:
            return self.lin[(address - LIN) // 4][(address - LIN) % 4]
        return 0

    # WRITE
    def write(self, address, data):
        data &= 0xFFFFFFFF
        if address < CALIBRATION_END:
            self.calibration[(address >> 13) & 3][address & 0x1FFF] = data
        elif address == CTRL:
            self.run = data & 1
        elif address == TIMEOUT:
            self.timeout = data & 0xFFFFFF
        elif address == CAL_FILL:
            self.fill_value = data
            for entries in self.calibration:
                entries[:] = [data] * len(entries)
        elif address == STROBE_DROPS:
            self.strobe_drops = 0
        elif address == NOGOOD:
            self.nogood = [0] * CORS
        elif LINK_ERRORS <= address < LINK_ERRORS + MODULES:
            self.link_errors[address - LINK_ERRORS] = 0
        elif LINK_TIMEOUTS <= address < LINK_TIMEOUTS + MODULES:
            self.link_timeouts[address - LINK_TIMEOUTS] = 0
        elif XT_K <= address < XT_K + 4:
            self.crosstalk[address - XT_K] = data & 0xFFFF
        elif LIN <= address < LIN + 4 * MODULES and (address - LIN) % 4 < 3:
            self.lin[(address - LIN) // 4][(address - LIN) % 4] = data & 0xFFFF
