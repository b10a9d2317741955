"""Register file

Holds every setting in the measurement domain, with its reset value and the
bits that exist. Byte and halfword writes change only their lanes.
"""

ID = 0x000
CTRL = 0x004
STATUS = 0x008
ALIGN_RATE = 0x00C
ALIGN_PHASE = 0x010
ALIGN_OFFSET = 0x014
LTI_SEL = 0x060
LTI_DATA_LO = 0x064
LTI_DATA_HI = 0x068
NCO_BASE = 0x100
NCO_END = 0x300

# Read-write settings: name, address, reset value, implemented bits
SETTINGS = (
    ("CTRL", CTRL, 0, 0x3),
    ("ALIGN_RATE", ALIGN_RATE, 0, 0xFFFFFFFF),
    ("SMOOTH_SHIFT", 0x020, 7, 0xF),
    ("DIV_SHIFT", 0x024, 4, 0xF),
    ("DIV_THRESH", 0x028, 2000, 0xFFFFFFFF),
    ("GRAD_THRESH", 0x02C, 5000, 0xFFFFFFFF),
    ("DEF_THRESH", 0x030, 400, 0xFFFFFFFF),
    ("RATIO_NOM_L1", 0x034, 4096, 0xFFFFFFFF),
    ("RATIO_NOM_L5", 0x038, 4096, 0xFFFFFFFF),
    ("RATIO_THRESH", 0x03C, 1024, 0xFFFFFFFF),
    ("CODE_SCALE_L1", 0x040, 293052, 0xFFFFFFFF),
    ("CODE_SCALE_L5", 0x044, 29305, 0xFFFFFFFF),
    ("LAMBDA_L1", 0x048, 48715, 0xFFFFFFFF),
    ("LAMBDA_L5", 0x04C, 65236, 0xFFFFFFFF),
    ("CODE_PERIOD", 0x050, 299792458, 0xFFFFFFFF),
    ("IF_K1", 0x054, 148150, 0xFFFFFFFF),
    ("IF_K5", 0x058, 82614, 0xFFFFFFFF),
    ("LOOP_GAIN", 0x05C, 0, 0xFFFFFFFF),
    ("LTI_SEL", LTI_SEL, 0, 0x3FF),
)
ADDRESS = {name: address for name, address, _, _ in SETTINGS}
NAME = {address: name for name, address, _, _ in SETTINGS}
ENGINE_SETTINGS = {address for name, address, _, _ in SETTINGS if 0x020 <= address <= 0x05C}

SAT_LO = 1 << 8
SAT_HI = 1 << 9
ALARM_SEEN = 1 << 11
REVISION = 0x02


def lane_mask(address, size):
    """Return the byte-lane mask of a write of 1, 2 or 4 bytes."""
    if size == 4:
        return 0xFFFFFFFF
    if size == 2:
        return 0xFFFF << (8 * (address & 2))
    return 0xFF << (8 * (address & 3))


def nco_target(address):
    """Return (satellite, band, field) of an NCO address."""
    offset = address - NCO_BASE
    return (offset >> 4) & 0xF, offset >> 8, (offset >> 2) & 3


class RegisterFile:
    def __init__(self, num_taps):
        self.num_taps = num_taps
        self.reset()

    def reset(self):
        self.values = {address: value for _, address, value, _ in SETTINGS}
        self.sat = 0
        self.overrun = 0
        self.epoch_count = 0
        self.align_phase = 0
        self.align_offset = 0
        self.lti_high = 0

    def setting(self, name):
        return self.values[ADDRESS[name]]

    def settings(self):
        return {name: self.values[address] for name, address, _, _ in SETTINGS}

    def write(self, address, data, size):
        """Write the lanes of a register; NCO writes are the caller's."""
        mask = lane_mask(address, size)
        address &= 0xFFC
        if address in NAME:
            bits = next(b for _, a, _, b in SETTINGS if a == address)
            old = self.values[address]
            self.values[address] = ((old & ~mask) | (data & mask)) & bits
        elif address == STATUS:
            self.sat &= ~(data & mask & (SAT_LO | SAT_HI | ALARM_SEEN))

    def read(self, address, lti_word=None):
        """Return a register's value; an LTI_DATA_LO read takes the fetched word."""
        address &= 0xFFC
        if address == ID:
            return 0x53510000 | (REVISION << 8) | (self.num_taps & 0xF)
        if address == STATUS:
            return (self.epoch_count << 16) | self.sat | self.overrun
        if address == ALIGN_PHASE:
            return self.align_phase
        if address == ALIGN_OFFSET:
            return self.align_offset & 7
        if address == LTI_DATA_LO:
            self.lti_high = lti_word >> 32
            return lti_word & 0xFFFFFFFF
        if address == LTI_DATA_HI:
            return self.lti_high
        return self.values.get(address, 0)
