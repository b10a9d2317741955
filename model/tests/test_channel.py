"""Channel model against a per-sample reference

The numpy channel of the partition model is compared, dump by dump and in its
final state, with a plain loop that follows the channel rules one sample at a
time with real shift registers. Runs under pytest or as a script.
"""

import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

import codes
from partition import Slot, DUMP_HOLD_SAMPLES, to_signed

MASK32 = (1 << 32) - 1
COS = [2, 1, -1, -2, -2, -1, 1, 2]
SIN = [1, 2, 2, 1, -1, -2, -2, -1]


class ReferenceChannel:
    """One slot, one sample at a time."""

    def __init__(self, band, num_taps, fields, code_phase):
        self.band = band
        self.num_taps = num_taps
        self.length = codes.L1_LENGTH if band == 0 else codes.L5_LENGTH
        self.carr_freq, self.code_freq, _, self.code_sel = fields
        self.running = True
        self.carr_phase = 0
        self.carr_cycles = 0
        self.chip = code_phase >> 18
        self.code_frac = (code_phase & 0x3FFFF) << 14
        self.nh = ((self.code_sel >> 24) & 0x1F) % 20
        self.tapline = [0] * num_taps
        self.acc_i = [0] * num_taps
        self.acc_q = [0] * num_taps
        self.last_dump = None
        self.merges = 0
        self.pending = {}
        self.reset_registers()

        # Find the XA state that the short cycle replaces
        stages = [1] * 13
        for _ in range(codes.XA_SHORT_CYCLE):
            stages = codes.lfsr_step(stages, codes.XA_TAPS)
        self.xa_restart_state = stages

    def reset_registers(self):
        init = self.code_sel & 0x1FFF
        if self.band == 0:
            self.first = [1] * 10
            self.second = codes.word_to_stages(init & 0x3FF, 10)
        else:
            self.first = [1] * 13
            self.second = codes.word_to_stages(init, 13)

    def step_registers(self):
        if self.band == 0:
            self.first = codes.lfsr_step(self.first, codes.G1_TAPS)
            self.second = codes.lfsr_step(self.second, codes.G2_TAPS)
        else:
            self.first = codes.lfsr_step(self.first, codes.XA_TAPS)
            if self.first == self.xa_restart_state:
                self.first = [1] * 13
            self.second = codes.lfsr_step(self.second, codes.XB_TAPS)

    def code_bit(self):
        bit = self.first[-1] ^ self.second[-1]
        if self.band == 1:
            bit ^= codes.NH20[self.nh]
        return bit

    def sample(self, n, si, sq):
        """Process one sample; returns a dump (I list, Q list) or None."""
        spacing = ((self.code_sel >> 29) & 3) + 1

        # Wipe off and correlate
        octant = self.carr_phase >> 29
        wiped_i = si * COS[octant] + sq * SIN[octant]
        wiped_q = sq * COS[octant] - si * SIN[octant]
        for t in range(self.num_taps):
            sign = -1 if self.tapline[t] else 1
            self.acc_i[t] += sign * wiped_i
            self.acc_q[t] += sign * wiped_q

        # Step the carrier oscillator and its cycle count
        carr_freq = to_signed(self.carr_freq, 32)
        total = self.carr_phase + (self.carr_freq & MASK32)
        carry = total >> 32
        self.carr_phase = total & MASK32
        if carr_freq >= 0 and carry:
            self.carr_cycles = (self.carr_cycles + 1) & 0xFFFF
        if carr_freq < 0 and not carry:
            self.carr_cycles = (self.carr_cycles - 1) & 0xFFFF

        # Step the code oscillator and the generator
        total = self.code_frac + self.code_freq
        chip_tick = total >> 32
        new_frac = total & MASK32
        shift = 32 - spacing
        tap_tick = chip_tick or (new_frac >> shift) != (self.code_frac >> shift)
        code_epoch = chip_tick and self.chip == self.length - 1
        self.code_frac = new_frac
        if chip_tick:
            if code_epoch:
                self.chip = 0
                self.reset_registers()
                self.nh = (self.nh + 1) % 20
            else:
                self.chip = (self.chip + 1) & 0x3FFF
                self.step_registers()
        if tap_tick:
            self.tapline = [self.code_bit()] + self.tapline[:-1]
        if not code_epoch:
            return None

        # Dump or merge, then apply the shadow words
        dump = None
        if self.last_dump is None or n - self.last_dump >= DUMP_HOLD_SAMPLES:
            dump = ([to_signed(v, 24) for v in self.acc_i], [to_signed(v, 24) for v in self.acc_q])
            self.acc_i = [0] * self.num_taps
            self.acc_q = [0] * self.num_taps
            self.last_dump = n
        else:
            self.merges += 1
        for field_index, value in self.pending.items():
            if field_index == 0:
                self.carr_freq = value
            elif field_index == 1:
                self.code_freq = value
            elif field_index == 2:
                self.chip = value >> 18
                self.code_frac = (value & 0x3FFFF) << 14
            elif not value >> 31:
                self.running = False
        self.pending = {}
        return dump


def run_reference(band, num_taps, fields, code_phase, samples_i, samples_q, writes):
    channel = ReferenceChannel(band, num_taps, fields, code_phase)
    dumps = []
    pending_writes = list(writes)
    for n in range(len(samples_i)):
        while pending_writes and pending_writes[0][0] < n:
            _, field_index, value = pending_writes.pop(0)
            channel.pending[field_index] = value
        if not channel.running:
            break
        dump = channel.sample(n, int(samples_i[n]), int(samples_q[n]))
        if dump is not None:
            dumps.append((n, dump[0], dump[1]))
    return channel, dumps


def run_model(band, num_taps, fields, code_phase, samples_i, samples_q, writes, cuts):
    slot = Slot(band << 2, num_taps)
    for field_index, value in enumerate(fields):
        if field_index == 2:
            value = code_phase
        slot.write(field_index, value)
    slot.start_on_mark()
    dumps = []
    bounds = [0] + list(cuts) + [len(samples_i)]
    for first, last in zip(bounds[:-1], bounds[1:]):
        stretch = [w for w in writes if first <= w[0] < last]
        found, _ = slot.run(first, last, samples_i[first:last], samples_q[first:last], stretch)
        dumps.extend((d.sample, d.i, d.q) for d in found)
    return slot, dumps


CONFIGURATIONS = [
    # band, spacing, carr_freq, code_freq, code_phase (chip, fraction), writes, cuts, samples
    (0, 1, -1_234_567, (1 << 31) - 801, (700, 0.3), [(2500, 2, (1022 << 18) | 209715)], [1000, 3001], 6000),
    (0, 2, 2_345_678, (1 << 30) - 17, (10, 0.9), [(1500, 0, 99_999), (1600, 2, (1022 << 18) | 250000)], [777], 6000),
    (0, 4, -98_765, (1 << 28) - 5, (1000, 0.5), [(200, 2, 1010 << 18), (500, 3, 0)], [368, 369, 2049], 3000),
    (1, 1, 654_321, (1 << 31) - 3, (10226, 0.1), [(4, 2, (10229 << 18) | 200000), (4100, 1, (1 << 31) - 9)], [4000], 12000),
    (1, 1, -7_777_777, 1 << 31, (0, 0.0), [], [3000, 9000], 24000),
]


def configuration_case(index):
    band, spacing, carr_freq, code_freq, (chip, fraction), writes, cuts, count = CONFIGURATIONS[index]
    generator = np.random.default_rng(100 + index)
    samples_i = generator.integers(-8, 8, count).astype(np.int64)
    samples_q = generator.integers(-8, 8, count).astype(np.int64)
    init = codes.ca_init(index) if band == 0 else codes.l5_pilot_init(index)
    code_sel = (1 << 31) | ((spacing - 1) << 29) | ((7 + index) << 24) | init
    fields = (carr_freq & MASK32, code_freq, 0, code_sel)
    code_phase = (chip << 18) | int(fraction * (1 << 18))
    reference, reference_dumps = run_reference(band, 7, fields, code_phase, samples_i, samples_q, writes)
    slot, model_dumps = run_model(band, 7, fields, code_phase, samples_i, samples_q, writes, cuts)
    return reference, reference_dumps, slot, model_dumps


def check_configuration(index):
    reference, reference_dumps, slot, model_dumps = configuration_case(index)
    assert len(reference_dumps) > 0
    assert model_dumps == reference_dumps, "dumps differ in configuration %d" % index
    state = slot.state
    assert state.carr_phase == reference.carr_phase
    assert state.carr_cycles == reference.carr_cycles
    assert state.code_frac == reference.code_frac
    assert state.chip == reference.chip
    assert state.nh == reference.nh
    assert state.tapline == reference.tapline
    assert [to_signed(v, 24) for v in state.acc_i] == [to_signed(v, 24) for v in reference.acc_i]
    assert [to_signed(v, 24) for v in state.acc_q] == [to_signed(v, 24) for v in reference.acc_q]
    assert slot.running == reference.running
    assert slot.merge_count == reference.merges


def test_l1_half_chip_with_merge():
    check_configuration(0)


def test_l1_quarter_chip_with_writes():
    check_configuration(1)


def test_l1_sixteenth_chip_then_disable():
    check_configuration(2)


def test_l5_short_period_and_merge():
    check_configuration(3)


def test_l5_full_rate():
    check_configuration(4)


def test_ca_first_chips():
    for satellite in range(16):
        sequence = codes.code_sequence(0, codes.ca_init(satellite))
        first = 0
        for chip in sequence[:10]:
            first = (first << 1) | int(chip)
        assert first == codes.CA_FIRST_CHIPS_OCTAL[satellite], "PRN %d" % (satellite + 1)


if __name__ == "__main__":
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
            print("PASS", test.__name__)
        except AssertionError as error:
            failed += 1
            print("FAIL", test.__name__, error)
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    sys.exit(1 if failed else 0)
