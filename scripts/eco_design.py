#!/usr/bin/env python3
"""Design description of the ECO's source copy"""

import argparse
import json
import sys
from pathlib import Path


def fail(message):
    print("eco_design: FAIL: %s" % message)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design.json of release 2.0")
    parser.add_argument("--source", required=True, help="the copy, as a path from the project's root")
    parser.add_argument("--out", required=True)
    parser.add_argument("--plusargs", default="", help="added to every bench run")
    arguments = parser.parse_args()

    try:
        design = json.loads(Path(arguments.design).read_text())
    except (OSError, ValueError) as error:
        fail("cannot read %s: %s" % (arguments.design, error))
    source = Path(arguments.source)
    if source.is_absolute():
        fail("%s is not a path from the project's root" % source)

    # Move every list of sources into the copy
    moved = 0
    for section, key in (("", "files"), ("", "inc"), ("", "verilog"), ("bench", "files"), ("bench", "inc"),
                         ("bench", "data")):
        table = design.get(section) if section else design
        if table is None or key not in table:
            if (section, key) in (("", "files"), ("bench", "files"), ("bench", "data")):
                fail("%s has no %s" % (arguments.design, ".".join(filter(None, (section, key)))))
            continue
        entries = []
        for entry in table[key]:
            copied = source / entry
            if not copied.exists():
                fail("%s names %s, which the copy lacks" % (arguments.design, copied))
            entries.append(str(copied))
        table[key] = entries
        moved += len(entries)
        print("eco_design: %s: %d in the copy" % (".".join(filter(None, (section, key))), len(entries)))
    if design.get("model"):
        design["model"] = str(source / design["model"])
        if not Path(design["model"]).exists():
            fail("the copy lacks the model %s" % design["model"])
        moved += 1

    # Check that each bench run has its case in the copy
    runs = design["bench"].get("plusargs") or []
    for run in runs:
        for word in run.split():
            if word.startswith("+case="):
                case = Path(design["bench"]["data"][0]) / word[len("+case="):]
                if not case.is_dir():
                    fail("bench run %s has no case folder %s" % (run, case))
    if arguments.plusargs.strip():
        design["bench"]["plusargs"] = [run + " " + arguments.plusargs.strip() for run in runs]
        print("eco_design: %s added to each of %d bench runs" % (arguments.plusargs.strip(), len(runs)))

    Path(arguments.out).write_text(json.dumps(design, indent=2) + "\n")
    print("eco_design: wrote %s, %d paths into the copy, %d bench runs" % (arguments.out, moved, len(runs)))


if __name__ == "__main__":
    main()
