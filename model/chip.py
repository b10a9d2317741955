"""Mneme-SQM reference model

Runs a sample stream and a list of bus and control events through the L5
aligner, the four partitions, the register file and the measurement engine,
and returns the result words and the values that the bus reads must return.

Time is counted in samples. A bus write takes effect at its event's sample and
an epoch's engine work happens at its mark. The model cannot know the bus or
engine latency to the sample, so the stimulus must keep every event well away
from the points at which its outcome would depend on it; the trace returned with
the results lets the case generator check that.
"""

import re
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

from align import Aligner
from engine import Engine, BandInput, s32
from partition import Partition, ModelError
import registers as reg

ENGINE_BASE = 2900            # engine time per epoch with no valid satellite-band, samples
ENGINE_PER_BAND = 150         # engine time for each satellite-band with a dump, samples
READY_SETTLE = 200            # res_ready changes at least this far before a mark
READY_RESUME = 1000           # res_ready restored at most this long after a mark
FIFO_WORDS = 8

# Event codes of the stimulus
OP_WRITE = 0x01
OP_READ = 0x02
OP_WRITE_BYTE = 0x03
OP_WRITE_HALF = 0x04
OP_WRITE_ERROR = 0x05
OP_LTI_READ = 0x06
OP_READ_SIZED = 0x07
OP_READY_LOW = 0x10
OP_READY_HIGH = 0x11
OP_DIV_SYNC = 0x20
OP_BUS_RESET = 0x30
OP_CORE_RESET = 0x31
OP_CORE_RESET_SYNC = 0x32
OP_BUS_RESET_CUT = 0x33
OP_CORE_RESET_SHORT = 0x34
OP_MARKER = 0x7F
OP_END = 0xFF


def engine_samples(bands):
    """Return the longest engine time of an epoch, in samples, with this many valid satellite-bands.

    The workload's engine takes 1,255 clk_meas cycles with no valid satellite and about 68 more
    for each satellite-band with a dump (3,409 for all 32), which is 2,510 and 136 samples. The
    figures here hold 13% or more above that."""
    return ENGINE_BASE + ENGINE_PER_BAND * bands


def package_taps(root):
    """Return NUM_TAPS from the shared SystemVerilog package."""
    text = (Path(root) / "rtl" / "common" / "sqm_pkg.sv").read_text()
    match = re.search(r"localparam\s+int\s+NUM_TAPS\s*=\s*(\d+)\s*;", text)
    if not match:
        raise ModelError("NUM_TAPS not found in sqm_pkg.sv")
    return int(match.group(1))


@dataclass
class Event:
    sample: int
    op: int
    address: int = 0
    data: int = 0


@dataclass
class Trace:
    """What the case generator needs to check the stimulus against."""
    marks: list = field(default_factory=list)
    code_epochs: dict = field(default_factory=dict)     # (partition, slot) -> [(sample, dumped, buffer)]
    sat_sets: list = field(default_factory=list)         # samples at which a STATUS bit went from 0 to 1
    engine_windows: list = field(default_factory=list)   # (first, last) samples of engine activity
    lti_counts: list = field(default_factory=list)       # dump count behind each long-integration read
    epochs: list = field(default_factory=list)           # (mark, epoch number, outcome)


class Chip:
    def __init__(self, num_taps):
        self.num_taps = num_taps
        self.registers = reg.RegisterFile(num_taps)
        self.aligner = Aligner()
        self.partitions = [Partition(p, num_taps) for p in range(4)]
        self.engine = Engine(num_taps)
        self.records = []
        self.lti_words = []
        self.trace = Trace()
        self.fifo_words = 0
        self.abandoned = False

    def run(self, epoch_flags, l1_i, l1_q, l5_i, l5_q, events):
        """Run the whole stream; fills in the data of read events and returns the trace."""
        length = len(epoch_flags)
        marks = [int(j) for j in np.nonzero(epoch_flags)[0]]
        resets = [e.sample for e in events if e.op in (OP_CORE_RESET, OP_CORE_RESET_SYNC, OP_CORE_RESET_SHORT)]
        if set(marks) & set(resets):
            raise ModelError("a core reset coincides with an epoch mark")
        self.trace.marks = marks
        self.ready_low = self._ready_intervals(events, length)

        # Sort the NCO writes by slot
        nco_writes = {}
        for event in events:
            if event.op == OP_WRITE and reg.NCO_BASE <= event.address < reg.NCO_END:
                satellite, band, field_index = reg.nco_target(event.address)
                key = (satellite >> 2, (band << 2) | (satellite & 3))
                nco_writes.setdefault(key, []).append((event.sample, field_index, event.data))

        # Walk the intervals between marks and resets
        boundaries = sorted(set([0] + marks + resets + [length]))
        ordered = sorted(range(len(events)), key=lambda i: (events[i].sample, i))
        cursor = 0
        for first, last in zip(boundaries[:-1], boundaries[1:]):
            if first in resets:
                self._reset(first)
            if first in marks:
                following = [m for m in marks if m > first]
                self._mark(first, following[0] if following else length, length)

            # Align L5 and run every slot
            aligned_i, aligned_q, holds = self.aligner.run(first, last, l5_i, l5_q)
            timeline = []
            for partition in self.partitions:
                for slot in partition.slots:
                    if slot.band == 0:
                        inputs = (l1_i[first:last], l1_q[first:last])
                    else:
                        inputs = (aligned_i, aligned_q)
                    writes = [w for w in nco_writes.get((partition.index, slot.index), []) if first <= w[0] < last]
                    dumps, epochs = slot.run(first, last, inputs[0], inputs[1], writes)
                    epoch_list = self.trace.code_epochs.setdefault((partition.index, slot.index), [])
                    for sample, dumped in epochs:
                        epoch_list.append((sample, dumped, partition.buffer))
                    for dump in dumps:
                        dump.buffer = partition.buffer
                        timeline.append((dump.sample, 0, 0, partition, dump))
            for sample, bit in holds:
                timeline.append((sample, 1, 0, None, bit))

            # Take the events of this interval in order
            while cursor < len(ordered) and events[ordered[cursor]].sample < last:
                index = ordered[cursor]
                timeline.append((events[index].sample, 2, index, None, events[index]))
                cursor += 1
            for sample, kind, _, partition, item in sorted(timeline, key=lambda t: t[:3]):
                if kind == 0:
                    partition.integrate(item)
                elif kind == 1:
                    if not self.registers.sat & (1 << item):
                        self.trace.sat_sets.append(sample)
                    self.registers.sat |= 1 << item
                else:
                    self._event(item)
        return self.trace

    def _ready_intervals(self, events, length):
        intervals = []
        low = None
        for event in sorted(events, key=lambda e: e.sample):
            if event.op == OP_READY_LOW and low is None:
                low = event.sample
            elif event.op == OP_READY_HIGH and low is not None:
                intervals.append((low, event.sample))
                low = None
        if low is not None:
            intervals.append((low, length))
        return intervals

    def _reset(self, sample):
        self.registers.reset()
        self.aligner.reset(sample)
        for partition in self.partitions:
            partition.reset()
        self.engine.reset()
        self.fifo_words = 0
        self.abandoned = False

    def _mark(self, sample, next_mark, length):
        registers = self.registers
        registers.epoch_count = (registers.epoch_count + 1) & 0xFFFF
        epoch = registers.epoch_count

        # Count the epoch abandoned at this mark
        if self.abandoned:
            registers.overrun = min(255, registers.overrun + 1)
            self.abandoned = False

        # Latch the aligner and take the new rate
        registers.align_phase = self.aligner.phase
        registers.align_offset = self.aligner.k
        self.aligner.take_rate(registers.setting("ALIGN_RATE"))

        for partition in self.partitions:
            partition.mark()

        # An epoch skipped with the engine off leaves INVALID history, as an abandoned one does
        if not registers.setting("CTRL") & 1:
            for satellite in range(16):
                self.engine.abandon(epoch, satellite)
            self.trace.epochs.append((sample, epoch, "engine off"))
            return

        # Decide how far the engine gets before the next mark
        committed, window_end = self._engine_plan(sample, next_mark, length)
        self.trace.engine_windows.append((sample, window_end))
        self.trace.epochs.append((sample, epoch, "complete" if committed == 16 else "abandoned after %d" % committed))

        # Process the satellites in order
        settings = registers.settings()
        loop_error = 0
        for satellite in range(16):
            if satellite >= committed:
                self.engine.abandon(epoch, satellite)
                continue
            inputs = []
            partition = self.partitions[satellite >> 2]
            old_buffer = partition.buffer ^ 1
            for band in (0, 1):
                slot = (band << 2) | (satellite & 3)
                code, carrier, _ = partition.latched[slot]
                inputs.append(BandInput(partition.long_integration(slot, old_buffer), code, carrier,
                                        partition.counts[old_buffer][slot]))
            words, error = self.engine.satellite(epoch, satellite, inputs, settings, registers.overrun)
            self.records.extend(words)
            if words[0] & (1 << 15):
                if not registers.sat & reg.ALARM_SEEN:
                    self.trace.sat_sets.append(sample)
                registers.sat |= reg.ALARM_SEEN
            loop_error = s32(loop_error + error)

        # Close the loop: the rate is the scaled error itself, not a sum of them
        if committed == 16 and settings["CTRL"] & 2:
            rate = (s32(settings["LOOP_GAIN"]) * loop_error) >> 20
            registers.values[reg.ALIGN_RATE] = rate & 0xFFFFFFFF
        if committed < 16:
            self.abandoned = True

    def _engine_plan(self, mark, next_mark, length):
        """Return the satellites committed before the next mark and the end of the engine's activity."""
        bands = sum(1 for partition in self.partitions for slot in range(8)
                    if partition.counts[partition.buffer ^ 1][slot])
        engine = engine_samples(bands)
        end = mark + engine
        overlapping = [iv for iv in self.ready_low if iv[0] < end and iv[1] > mark]
        if not overlapping:
            if end > next_mark:
                raise ModelError("epoch at %d is shorter than the engine's time" % mark)
            self.fifo_words = 0
            return 16, end
        if len(overlapping) > 1 or overlapping[0][0] > mark - READY_SETTLE:
            raise ModelError("res_ready changes while the engine of epoch %d runs" % mark)
        low, high = overlapping[0]

        # Resumed soon after the mark: the engine only waits
        if high <= mark + READY_RESUME:
            if high + engine > next_mark:
                raise ModelError("epoch at %d is too short after res_ready returns" % mark)
            self.fifo_words = 0
            return 16, high + engine

        # Held past the next mark: what fits in the FIFO is posted
        if high >= next_mark + READY_SETTLE and next_mark < length:
            committed = (FIFO_WORDS - self.fifo_words) // 4
            self.fifo_words += 4 * committed
            return committed, next_mark
        raise ModelError("res_ready returns at %d, neither soon after the mark at %d nor after the next" % (high, mark))

    def _event(self, event):
        registers = self.registers
        op = event.op
        if op == OP_WRITE:
            if not reg.NCO_BASE <= event.address < reg.NCO_END:
                registers.write(event.address, event.data, 4)
        elif op in (OP_WRITE_BYTE, OP_WRITE_HALF):
            if reg.NCO_BASE <= (event.address & 0xFFF) < reg.NCO_END:
                raise ModelError("narrow NCO write must be op 05")
            registers.write(event.address & 0xFFF, event.data, 1 if op == OP_WRITE_BYTE else 2)
        elif op == OP_WRITE_ERROR:
            size = event.address >> 12
            if size not in (1, 2) or not reg.NCO_BASE <= (event.address & 0xFFF) < reg.NCO_END:
                raise ModelError("op 05 is only modelled for narrow NCO writes")
        elif op == OP_BUS_RESET_CUT:
            registers.write(reg.STATUS, 0, 4)
        elif op in (OP_READ, OP_READ_SIZED):
            event.data = self._read(event.address & 0xFFF)
        elif op == OP_LTI_READ:
            registers.write(reg.LTI_SEL, event.address & 0x3FF, 4)
            word = self._fetch()
            registers.read(reg.LTI_DATA_LO, word)
            self.lti_words.append(word)
            if not (event.address >> 7) & 1:
                partition = self.partitions[(event.address >> 8) & 3]
                slot = (((event.address >> 6) & 1) << 2) | ((event.address >> 3) & 3)
                buffer = (event.address >> 5) & 1
                self.trace.lti_counts.append((event.sample, partition.counts[buffer][slot]))
        elif op in (OP_CORE_RESET, OP_CORE_RESET_SYNC, OP_CORE_RESET_SHORT):
            event.data = (event.data & 0xFF) | (self._read(event.address) << 8)
            if event.data >> 32:
                raise ModelError("reset value of 0x%03x does not fit in the event" % event.address)

    def _fetch(self):
        select = self.registers.setting("LTI_SEL")
        return self.partitions[select >> 8].read(select & 0xFF)

    def _read(self, address):
        if (address & 0xFFC) == reg.LTI_DATA_LO:
            return self.registers.read(address, self._fetch())
        return self.registers.read(address)
