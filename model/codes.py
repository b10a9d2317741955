"""Ranging code generators

The L1 C/A generators follow IS-GPS-200, section 3.3.2.3, and the L5 pilot
generators with the Neuman-Hofman overlay follow IS-GPS-705, section 3.3.2.
Shift register stages are numbered 1..n. A step shifts stage i into stage i+1
and the feedback into stage 1, and the output is stage n. A code bit of 0 means
+1 in the correlator and 1 means -1.
"""

import numpy as np

L1_LENGTH = 1023
L5_LENGTH = 10230
CHIP_COUNTER_SIZE = 1 << 14

# Feedback stages of each register
G1_TAPS = (3, 10)
G2_TAPS = (2, 3, 6, 8, 9, 10)
XA_TAPS = (9, 10, 12, 13)
XB_TAPS = (1, 3, 4, 6, 7, 8, 12, 13)

# XA restarts after this many chips
XA_SHORT_CYCLE = 8190

# Neuman-Hofman 20-bit overlay of the L5 pilot, first bit first
NH20 = (0, 0, 0, 0, 0, 1, 0, 0, 1, 1, 0, 1, 0, 1, 0, 0, 1, 1, 1, 0)

# G2 delays in chips of PRN 1 to 16, IS-GPS-200, section 3.3.2.3
G2_DELAY = (5, 6, 7, 8, 17, 18, 139, 140, 141, 251, 252, 254, 255, 256, 257, 258)

# First ten C/A chips of PRN 1 to 16 in octal, first chip as the leading bit
CA_FIRST_CHIPS_OCTAL = (0o1440, 0o1620, 0o1710, 0o1744, 0o1133, 0o1455, 0o1131, 0o1454,
                        0o1626, 0o1504, 0o1642, 0o1750, 0o1764, 0o1772, 0o1775, 0o1776)

# XB code advances of the pilot codes of PRN 1 to 16, IS-GPS-705, section 3.3.2
XB_PILOT_ADVANCE = (1701, 323, 5292, 2020, 5429, 7136, 1041, 5947,
                    4315, 148, 535, 1939, 5206, 5910, 3595, 5135)


def word_to_stages(word, size):
    """Return stage bits 1..size of an initial state word (bit 0 is stage 1)."""
    return [(word >> i) & 1 for i in range(size)]


def stages_to_word(stages):
    return sum(bit << i for i, bit in enumerate(stages))


def lfsr_step(stages, taps):
    feedback = 0
    for tap in taps:
        feedback ^= stages[tap - 1]
    return [feedback] + stages[:-1]


def lfsr_states(word, size, taps, count):
    """Return the state words after 0..count-1 steps."""
    stages = word_to_stages(word, size)
    words = []
    for _ in range(count):
        words.append(stages_to_word(stages))
        stages = lfsr_step(stages, taps)
    return words


def lfsr_outputs(word, size, taps, count):
    """Return stage n after 0..count-1 steps."""
    stages = word_to_stages(word, size)
    out = np.zeros(count, dtype=np.uint8)
    for i in range(count):
        out[i] = stages[size - 1]
        stages = lfsr_step(stages, taps)
    return out


def g2_init_for_delay(delay):
    """Return the G2 initial state word whose output is the all-ones sequence delayed by delay chips."""
    states = lfsr_states(0x3FF, 10, G2_TAPS, L1_LENGTH)
    return states[(L1_LENGTH - delay) % L1_LENGTH]


def xb_init_for_advance(advance):
    """Return the XB state word reached from all ones after advance steps."""
    return lfsr_states(0x1FFF, 13, XB_TAPS, advance + 1)[advance]


_sequence_cache = {}


def code_sequence(band, init_word, steps=CHIP_COUNTER_SIZE + L5_LENGTH + 2):
    """Return the generator output after 0..steps-1 steps since the last reset.

    For L1 that is G1 xor G2. For L5 it is XA xor XB, with XA restarting after
    8190 steps and XB running on freely.
    """
    key = (band, init_word, steps)
    if key in _sequence_cache:
        return _sequence_cache[key]

    # Build L1 from one period of each register
    if band == 0:
        g1 = lfsr_outputs(0x3FF, 10, G1_TAPS, L1_LENGTH)
        g2 = lfsr_outputs(init_word & 0x3FF, 10, G2_TAPS, L1_LENGTH)
        period = g1 ^ g2
        sequence = np.resize(period, steps)

    # Build L5 with the XA short cycle
    else:
        xa = lfsr_outputs(0x1FFF, 13, XA_TAPS, XA_SHORT_CYCLE)
        xb = lfsr_outputs(init_word & 0x1FFF, 13, XB_TAPS, steps)
        sequence = np.resize(xa, steps) ^ xb

    sequence = sequence.astype(np.uint8)
    _sequence_cache[key] = sequence
    return sequence


def ca_init(satellite):
    """Return the G2 initial state word of the C/A code used for a satellite (PRN satellite+1)."""
    return g2_init_for_delay(G2_DELAY[satellite])


def l5_pilot_init(satellite):
    """Return the XB initial state word of the L5 pilot code used for a satellite (PRN satellite+1)."""
    return xb_init_for_advance(XB_PILOT_ADVANCE[satellite])
