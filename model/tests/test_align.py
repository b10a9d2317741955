"""Aligner model against a per-sample reference

The numpy aligner is compared with a loop that forms each output from a
five-sample history and steps the phase with the carry XOR sign rule, across
rates that wrap both ways, hold at both ends, and the -21 rate from 0x8000_0000.
Runs under pytest or as a script.
"""

import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from align import Aligner

MASK32 = (1 << 32) - 1


def reference(l5, marks, rates, start_phase=0):
    """Return the aligned samples, and the (sample, bit) of every held step."""
    phase, k, rate = start_phase, 0, 0
    history = [0] * 6
    out = []
    holds = []
    for n in range(len(l5) + 1):

        # Shift in front-end sample n (samples past the end read 0)
        history = [int(l5[n]) if n < len(l5) else 0] + history[:-1]
        if n == 0:
            continue
        j = n - 1
        b = 1 + k
        mu = phase >> 28
        out.append(((16 - mu) * history[b] + mu * history[b + 1] + 8) >> 4)

        # Take the rate on a mark, then step
        if j in marks:
            rate = rates[marks.index(j)]
        total = phase + (rate & MASK32)
        carry = total >> 32
        wrap = carry ^ (1 if rate < 0 else 0)
        if wrap and rate >= 0:
            if k == 2:
                holds.append((j, 9))
            else:
                phase, k = total & MASK32, k + 1
        elif wrap and rate < 0:
            if k == -1:
                holds.append((j, 8))
            else:
                phase, k = total & MASK32, k - 1
        else:
            phase = total & MASK32
    return np.array(out), holds


def model(l5, marks, rates, start_phase=0):
    aligner = Aligner()
    aligner.phase = start_phase
    zeros = np.zeros(len(l5), dtype=np.int64)
    out = []
    holds = []
    bounds = [0] + marks + [len(l5)]
    for first, last in zip(bounds[:-1], bounds[1:]):
        if first in marks:
            aligner.take_rate(rates[marks.index(first)] & MASK32)
        aligned, _, held = aligner.run(first, last, l5, zeros)
        out.append(aligned)
        holds.extend(held)
    return np.concatenate(out), holds


def check(marks, rates, start_phase=0, seed=1):
    l5 = np.random.default_rng(seed).integers(-8, 8, 6000).astype(np.int64)
    expected, expected_holds = reference(l5, marks, rates, start_phase)
    got, got_holds = model(l5, marks, rates, start_phase)
    assert np.array_equal(got, expected), "aligned samples differ"

    # The model reports the first held step of each run of holds
    firsts = [h for i, h in enumerate(expected_holds) if i == 0 or expected_holds[i - 1][0] != h[0] - 1]
    assert got_holds == firsts, "holds differ: %s against %s" % (got_holds[:4], firsts[:4])


def test_wraps_both_ways():
    check([100, 2100, 4100], [3_000_000, -4_500_000, 2_000_000])


def test_hold_high_then_low():
    check([10, 1500, 3000], [0x7FFFFFF0, -0x7FFFFFF0, 0])


def test_negative_rate_from_half():
    check([5], [-21], start_phase=0x80000000)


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
