#!/usr/bin/env python3
"""Testbench case generator

Builds every case of the top-level testbench, runs it through the reference
model, checks its timing rules and writes tests/cases/NAME/. The format is
described in cases.py. Run from anywhere: python3 model/gen_cases.py
"""

import sys
import time
from pathlib import Path

MODEL = Path(__file__).resolve().parent
ROOT = MODEL.parent
sys.path.insert(0, str(MODEL))

from cases import CASES, CaseError, run_case, write_case
from chip import package_taps


def summary(outcome):
    """Return a line of figures and the epoch outcomes of a case."""
    case = outcome.case
    records = len(outcome.records) // 4
    valid = sum(1 for i in range(0, len(outcome.records), 4) if outcome.records[i] & 3 == 3)
    flags = 0
    for i in range(0, len(outcome.records), 4):
        flags |= outcome.records[i] & 0xFFFF
    epochs = ", ".join("%d %s" % (number, result) for _, number, result in outcome.trace.epochs)
    return ("%-15s %6d samples %4d events %4d results (%d valid on both bands, flags seen %04X) "
            "%4d LTI words\n%17sepochs: %s" % (case.name, case.length, len(outcome.events), records, valid,
                                                flags, len(outcome.lti_words), "", epochs))


def main():
    num_taps = package_taps(ROOT)
    print("NUM_TAPS %d from rtl/common/sqm_pkg.sv" % num_taps)
    started = time.time()
    failed = 0
    for build in CASES:
        begun = time.time()
        case = build(num_taps)
        try:
            outcome = run_case(case)
        except CaseError as error:
            print("case %s failed its timing rules:\n%s" % (case.name, error))
            failed += 1
            continue
        write_case(outcome, ROOT / "tests" / "cases" / case.name)
        print(summary(outcome) + "  (%.1f s)" % (time.time() - begun))
    print("%d cases written in %.1f s, %d failed" % (len(CASES) - failed, time.time() - started, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
