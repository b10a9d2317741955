"""L5 alignment

The aligner delays L5 by a whole offset k (-1..2) and a fraction mu/16 of a
sample, and L1 by one sample, the centre of the interpolator window. Its phase
steps once per sample by a signed rate. A wrap is the carry of the unsigned add
XOR the rate's sign: an overflow raises k (a sample is repeated) and an
underflow lowers it (a sample is skipped). At either end of the range the phase
holds and the saturation flag of that end is set.

Time is counted in partition samples j. Partition sample j carries L1 sample j,
and the aligner forms it on the step of front-end sample j+1.
"""

import numpy as np

K_MIN = -1
K_MAX = 2
WORD = 1 << 32


def to_signed32(value):
    value &= 0xFFFFFFFF
    return value - WORD if value & 0x80000000 else value


class Aligner:
    def __init__(self):
        self.reset(0)

    def reset(self, start):
        """Clear the state; front-end samples before start read as 0."""
        self.phase = 0
        self.k = 0
        self.rate = 0
        self.start = start

    def take_rate(self, register_value):
        """Load the rate on an epoch mark; the mark's own step uses it."""
        self.rate = to_signed32(register_value)

    def steps(self, first, count):
        """Step over count partition samples from first.

        Returns the whole offsets and phases that each sample is formed with,
        and the (sample, bit) of a step that held at an end (bit 8 for the low
        end, 9 for the high end).
        """
        steps = np.arange(count + 1, dtype=np.int64)

        # Follow the unbounded phase; its whole part counts the wraps
        unbounded = self.phase + steps * self.rate
        wraps = unbounded >> 32
        offsets = self.k + wraps
        phases = unbounded & 0xFFFFFFFF

        # Freeze at the first step that would leave the range
        holds = []
        if self.rate > 0:
            outside = np.nonzero(offsets > K_MAX)[0]
            sat_bit = 9
        else:
            outside = np.nonzero(offsets < K_MIN)[0]
            sat_bit = 8
        if self.rate != 0 and len(outside):
            frozen = int(outside[0])
            phases[frozen:] = phases[frozen - 1]
            offsets[frozen:] = offsets[frozen - 1]
            holds.append((first + frozen - 1, sat_bit))

        self.phase = int(phases[count])
        self.k = int(offsets[count])
        return offsets[:count], phases[:count], holds

    def run(self, first, last, l5_i, l5_q):
        """Form the aligned L5 samples of partition samples first..last-1.

        Returns the aligned I and Q arrays and the holds of steps().
        """
        k, phases, holds = self.steps(first, last - first)

        # Interpolate between L5 samples j-k and j-k-1
        j = np.arange(first, last, dtype=np.int64)
        mu = phases >> 28
        newer = j - k
        older = newer - 1
        aligned = []
        for samples in (l5_i, l5_q):
            values_newer = self._fetch(samples, newer)
            values_older = self._fetch(samples, older)
            aligned.append(((16 - mu) * values_newer + mu * values_older + 8) >> 4)
        return aligned[0], aligned[1], holds

    def _fetch(self, samples, index):
        valid = (index >= self.start) & (index < len(samples))
        values = np.zeros(len(index), dtype=np.int64)
        values[valid] = samples[index[valid]]
        return values
