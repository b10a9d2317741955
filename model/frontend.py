"""Front-end signal synthesis

Makes the 4-bit I and Q samples of both bands from a list of satellite
signals, Gaussian noise and a quantiser. Phases are counted in the units of the
channel's numerically controlled oscillators (2^-32 chip and 2^-32 cycle per
sample), so that a slot programmed with the same words tracks the signal.
"""

from dataclasses import dataclass, field

import numpy as np

from codes import L1_LENGTH, L5_LENGTH, NH20, code_sequence

PHASE_UNIT = float(1 << 32)


@dataclass
class BandSignal:
    """One satellite on one band, as it arrives at the antenna."""
    band: int
    init_word: int
    amplitude: float
    code_freq: int                 # code phase step per sample, 2^-32 chip
    code_phase: float              # code phase at sample 0, chips (may exceed one period)
    carr_freq: int                 # carrier phase step per sample, 2^-32 cycle
    carr_phase: float              # carrier phase at sample 0, cycles
    bits: tuple = ()               # data bits (L1), one per bit_periods code periods
    bit_periods: int = 20
    nh_offset: int = 0             # overlay index of code period 0 (L5)
    echo_amplitude: float = 0.0    # a delayed copy of the signal, relative amplitude
    echo_delay: float = 0.0        # delay of that copy, chips
    period: int = 0                # chips of a code period cut short by CODE_PHASE writes, 0 for none

    @property
    def length(self):
        if self.period:
            return self.period
        return L1_LENGTH if self.band == 0 else L5_LENGTH


def code_phase_at(signal, times):
    """Return the code phase in chips at the given (fractional) sample times."""
    return signal.code_phase + times * (signal.code_freq / PHASE_UNIT)


def chip_values(signal, phase):
    """Return the +1/-1 chip values, overlay included, at the given code phases."""
    sequence = code_sequence(signal.band, signal.init_word, signal.length)
    chip = np.floor(phase).astype(np.int64)
    period = np.floor_divide(chip, signal.length)
    values = 1.0 - 2.0 * sequence[np.mod(chip, signal.length)]

    # Apply the overlay on L5
    if signal.band == 1:
        overlay = np.array(NH20, dtype=np.float64)[np.mod(period + signal.nh_offset, 20)]
        values *= 1.0 - 2.0 * overlay

    # Apply the data bits on L1
    if signal.band == 0 and signal.bits:
        bits = np.array(signal.bits, dtype=np.float64)
        index = np.mod(np.floor_divide(period, signal.bit_periods), len(bits))
        values *= 1.0 - 2.0 * bits[index]

    return values


def band_waveform(signal, times):
    """Return the complex baseband signal of one satellite at the given sample times."""
    phase = code_phase_at(signal, times)
    waveform = chip_values(signal, phase)

    # Add the delayed copy
    if signal.echo_amplitude:
        waveform = waveform + signal.echo_amplitude * chip_values(signal, phase - signal.echo_delay)

    carrier = signal.carr_phase + times * (signal.carr_freq / PHASE_UNIT)
    return signal.amplitude * waveform * np.exp(2j * np.pi * carrier)


def quantise(values):
    """Round to 4-bit two's complement, -8..7."""
    return np.clip(np.floor(values + 0.5), -8, 7).astype(np.int64)


@dataclass
class FrontEnd:
    """Both bands of the front end for one run."""
    length: int
    noise: float = 1.5
    seed: int = 1
    signals: list = field(default_factory=list)
    l5_lead: object = None         # samples by which L5 arrives early, scalar or per sample

    def synthesise(self):
        """Return l1_i, l1_q, l5_i, l5_q as integer arrays."""
        generator = np.random.default_rng(self.seed)
        times = np.arange(self.length, dtype=np.float64)
        lead = np.zeros(self.length) if self.l5_lead is None else np.broadcast_to(self.l5_lead, (self.length,))
        bands = []
        for band in (0, 1):
            total = np.zeros(self.length, dtype=np.complex128)
            band_times = times if band == 0 else times + lead
            for signal in self.signals:
                if signal.band == band and signal.amplitude:
                    total += band_waveform(signal, band_times)
            total += self.noise * (generator.standard_normal(self.length) + 1j * generator.standard_normal(self.length))
            bands.append((quantise(total.real), quantise(total.imag)))
        return bands[0][0], bands[0][1], bands[1][0], bands[1][1]
