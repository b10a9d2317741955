"""Correlator partition

A partition has eight slots {band, channel, sub-slot}. Each running slot wipes
off its carrier, correlates with a tap line of NUM_TAPS code bits, and dumps its
24-bit accumulators at every code epoch. Dumps go, with their sign removed, into
a double-buffered long integration per band. The channel is computed in numpy
over the stretch between two code epochs, in which every oscillator word is
constant.
"""

from dataclasses import dataclass, field

import numpy as np

from codes import L1_LENGTH, L5_LENGTH, CHIP_COUNTER_SIZE, NH20, code_sequence

WORD = 1 << 32
MASK32 = WORD - 1
ACCUMULATOR_BITS = 24
DUMP_HOLD_SAMPLES = 128       # 256 clk_core cycles

COS_TABLE = np.array([2, 1, -1, -2, -2, -1, 1, 2], dtype=np.int64)
SIN_TABLE = np.array([1, 2, 2, 1, -1, -2, -2, -1], dtype=np.int64)
NH20_ARRAY = np.array(NH20, dtype=np.uint8)

CARR_FREQ = 0
CODE_FREQ = 1
CODE_PHASE = 2
CODE_SEL = 3


class ModelError(Exception):
    pass


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


@dataclass
class Dump:
    sample: int
    slot: int
    buffer: int
    i: list
    q: list


@dataclass
class ChannelState:
    """Oscillators, code generator and accumulators of one slot."""
    carr_phase: int = 0
    carr_cycles: int = 0
    code_frac: int = 0
    chip: int = 0
    lfsr_steps: int = 0
    nh: int = 0
    tapline: list = field(default_factory=list)
    acc_i: list = field(default_factory=list)
    acc_q: list = field(default_factory=list)


class Slot:
    def __init__(self, index, num_taps):
        self.index = index
        self.band = index >> 2
        self.length = L1_LENGTH if self.band == 0 else L5_LENGTH
        self.num_taps = num_taps
        self.reset()

    def reset(self):
        self.running = False
        self.fields = [0, 0, 0, 0]
        self.pending = {}
        self.state = ChannelState(tapline=[0] * self.num_taps, acc_i=[0] * self.num_taps, acc_q=[0] * self.num_taps)
        self.last_dump = None
        self.merge_count = 0

    # Decode the active CODE_SEL word
    @property
    def spacing(self):
        return ((self.fields[CODE_SEL] >> 29) & 3) + 1

    @property
    def init_word(self):
        return self.fields[CODE_SEL] & 0x1FFF

    def write(self, field_index, value):
        """Take a word into the shadow copy; the last write before application wins."""
        self.pending[field_index] = value & MASK32

    def code_meas(self):
        return ((self.state.chip & 0x3FFF) << 18) | (self.state.code_frac >> 14)

    def carrier_meas(self):
        return ((self.state.carr_cycles & 0xFFFF) << 16) | (self.state.carr_phase >> 16)

    def start_on_mark(self):
        """Apply the shadow words of an idle slot on an epoch mark, and start it if enabled."""
        if self.running or not self.pending:
            return
        code_phase = self.pending.get(CODE_PHASE)
        for field_index, value in self.pending.items():
            self.fields[field_index] = value
        self.pending = {}
        if not self.fields[CODE_SEL] >> 31:
            return

        # Start from a cleared channel
        self.running = True
        state = ChannelState(tapline=[0] * self.num_taps, acc_i=[0] * self.num_taps, acc_q=[0] * self.num_taps)
        state.nh = ((self.fields[CODE_SEL] >> 24) & 0x1F) % 20
        if code_phase is not None:
            state.chip = code_phase >> 18
            state.code_frac = (code_phase & 0x3FFFF) << 14
        self.state = state

    def apply_on_code_epoch(self):
        """Apply the shadow words of a running slot after its code epoch's dump."""
        for field_index, value in self.pending.items():
            if field_index == CODE_SEL:
                if value >> 31:
                    raise ModelError("slot %d: CODE_SEL with enable 1 reached a running slot" % self.index)
                self.running = False
            elif field_index == CODE_PHASE:
                self.state.chip = value >> 18
                self.state.code_frac = (value & 0x3FFFF) << 14
            self.fields[field_index] = value
        self.pending = {}

    def samples_to_code_epoch(self):
        """Return the step index, from now, of the next code epoch, or None."""
        code_freq = self.fields[CODE_FREQ]
        if code_freq == 0:
            return None
        ticks = ((self.length - 1 - self.state.chip) % CHIP_COUNTER_SIZE) + 1
        return -(-(ticks * WORD - self.state.code_frac) // code_freq) - 1

    def run(self, first, last, samples_i, samples_q, writes):
        """Run the slot over partition samples first..last-1.

        samples_i and samples_q hold the band's samples of that stretch, and
        writes the (sample, field, value) NCO writes that reach the slot in it.
        Returns the dumps and the (sample, dumped) pairs of its code epochs.
        """
        dumps = []
        epochs = []
        position = first
        writes = list(writes)
        while position < last:

            # Take writes that reached the shadow before this point
            while writes and writes[0][0] < position:
                _, field_index, value = writes.pop(0)
                self.write(field_index, value)
            if not self.running:
                break

            # Run to the next code epoch or the end of the stretch
            to_epoch = self.samples_to_code_epoch()
            if to_epoch is not None and position + to_epoch < last:
                end = position + to_epoch + 1
                epoch = True
            else:
                end = last
                epoch = False
            self._correlate(samples_i[position - first:end - first], samples_q[position - first:end - first], epoch)
            position = end
            if not epoch:
                break

            # Dump unless the dump register is still busy, then apply the shadow
            sample = end - 1
            while writes and writes[0][0] < sample:
                _, field_index, value = writes.pop(0)
                self.write(field_index, value)
            dumped = self.last_dump is None or sample - self.last_dump >= DUMP_HOLD_SAMPLES
            epochs.append((sample, dumped))
            if dumped:
                dumps.append(Dump(sample, self.index, None,
                                  [to_signed(v, ACCUMULATOR_BITS) for v in self.state.acc_i],
                                  [to_signed(v, ACCUMULATOR_BITS) for v in self.state.acc_q]))
                self.state.acc_i = [0] * self.num_taps
                self.state.acc_q = [0] * self.num_taps
                self.last_dump = sample
            else:
                self.merge_count = min(255, self.merge_count + 1)
            self.apply_on_code_epoch()

        # Keep later writes in the shadow
        for _, field_index, value in writes:
            self.write(field_index, value)
        return dumps, epochs

    def _correlate(self, samples_i, samples_q, ends_with_epoch):
        """Process a stretch in which only its last step may end the code period."""
        state = self.state
        count = len(samples_i)
        steps = np.arange(count, dtype=np.int64)
        carr_freq = to_signed(self.fields[CARR_FREQ], 32)
        code_freq = self.fields[CODE_FREQ]

        # Wipe off the carrier
        carrier = (state.carr_phase + steps * carr_freq) & MASK32
        octant = carrier >> 29
        cosine = COS_TABLE[octant]
        sine = SIN_TABLE[octant]
        wiped_i = samples_i * cosine + samples_q * sine
        wiped_q = samples_q * cosine - samples_i * sine

        # Count chip and tap ticks of each step
        before = state.code_frac + steps * code_freq
        after = before + code_freq
        chips_after = after >> 32
        shift = 32 - self.spacing
        tap_tick = (after >> shift) != (before >> shift)

        # Generator output after each step's chip update
        sequence = code_sequence(self.band, self.init_word)
        code_bits = sequence[state.lfsr_steps + chips_after]
        if self.band == 1:
            code_bits = code_bits ^ NH20_ARRAY[state.nh]
        if ends_with_epoch:
            last_bit = int(sequence[0])
            if self.band == 1:
                last_bit ^= int(NH20[(state.nh + 1) % 20])
            code_bits[-1] = last_bit

        # Tap t at step s holds the code bit of the tick t ticks before s
        history = np.concatenate([np.array(state.tapline[::-1], dtype=np.uint8), code_bits[tap_tick]])
        ticks_before = np.concatenate([[0], np.cumsum(tap_tick)[:-1]]).astype(np.int64)
        newest = self.num_taps - 1 + ticks_before
        for tap in range(self.num_taps):
            signs = 1 - 2 * history[newest - tap].astype(np.int64)
            state.acc_i[tap] += int(np.dot(signs, wiped_i))
            state.acc_q[tap] += int(np.dot(signs, wiped_q))

        # Advance the oscillators and the generator
        carrier_total = state.carr_phase + count * carr_freq
        state.carr_phase = carrier_total & MASK32
        state.carr_cycles = (state.carr_cycles + (carrier_total >> 32)) & 0xFFFF
        code_total = state.code_frac + count * code_freq
        state.code_frac = code_total & MASK32
        if ends_with_epoch:
            state.chip = 0
            state.lfsr_steps = 0
            state.nh = (state.nh + 1) % 20
        else:
            state.chip = (state.chip + (code_total >> 32)) % CHIP_COUNTER_SIZE
            state.lfsr_steps += code_total >> 32
        state.tapline = [int(history[len(history) - 1 - t]) for t in range(self.num_taps)]


class Partition:
    def __init__(self, index, num_taps):
        self.index = index
        self.num_taps = num_taps
        self.slots = [Slot(s, num_taps) for s in range(8)]
        self.sram = [[[0, 0] for _ in range(64)] for _ in range(2)]
        self.reset()

    def reset(self):
        """Clear everything under rst_n; the SRAM keeps its contents."""
        for slot in self.slots:
            slot.reset()
        self.buffer = 0
        self.counts = [[0] * 8 for _ in range(2)]
        self.latched = [(0, 0, 0)] * 8

    def mark(self):
        """Latch the measurements, flip the buffer and start idle slots."""
        self.latched = [(slot.code_meas(), slot.carrier_meas(), slot.merge_count) for slot in self.slots]
        for slot in self.slots:
            slot.merge_count = 0
        self.buffer ^= 1
        self.counts[self.buffer] = [0] * 8
        for slot in self.slots:
            slot.start_on_mark()

    def integrate(self, dump):
        """Add a dump, its sign removed, into the long integration of its buffer."""
        slot = self.slots[dump.slot]
        band = slot.band
        prompt = self.num_taps // 2
        negate = dump.i[prompt] < 0
        first = self.counts[dump.buffer][dump.slot] == 0
        for tap in range(self.num_taps):
            address = (dump.buffer << 5) | ((dump.slot & 3) << 3) | tap
            values = []
            for value in (dump.i[tap], dump.q[tap]):
                if negate:
                    value = to_signed(-value, ACCUMULATOR_BITS)
                values.append(value & MASK32)
            if first:
                self.sram[band][address] = values
            else:
                old = self.sram[band][address]
                self.sram[band][address] = [(old[0] + values[0]) & MASK32, (old[1] + values[1]) & MASK32]
        self.counts[dump.buffer][dump.slot] = min(255, self.counts[dump.buffer][dump.slot] + 1)

    def read(self, address):
        """Return the 64-bit word of the read port at an lti_addr."""
        band = (address >> 6) & 1
        if address >> 7 == 0:
            word = self.sram[band][address & 0x3F]
            return (word[0] << 32) | word[1]
        slot = (band << 2) | ((address >> 2) & 3)
        if address & 0x32:
            return 0
        code, carrier, merges = self.latched[slot]
        if address & 1:
            return (merges << 8) | self.counts[self.buffer ^ 1][slot]
        return (code << 32) | carrier

    def long_integration(self, slot, buffer):
        """Return the (I, Q) pairs of every tap of a slot's long integration as signed words."""
        band = slot >> 2
        words = []
        for tap in range(self.num_taps):
            value = self.sram[band][(buffer << 5) | ((slot & 3) << 3) | tap]
            words.append((to_signed(value[0], 32), to_signed(value[1], 32)))
        return words
