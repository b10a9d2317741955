#!/usr/bin/env python3
"""Figures of the integration notes"""

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time

PARTS = ("partition", "top", "checks", "handoff")
CORNERS = ("slow", "typical", "fast")
OPENROAD = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1"]
# The kit's nominal supply, which the IR drop limit is a share of
NOMINAL_SUPPLY = 1.2


class Failure(Exception):
    pass


def say(text):
    sys.stdout.write(f"measure: {text}\n")
    sys.stdout.flush()


class Figures:
    """Figures in the order they are taken, each with the file it comes from."""

    def __init__(self):
        self.rows = []
        self.keys = set()

    def add(self, key, value, source):
        if key in self.keys:
            raise Failure(f"figure {key} taken twice, the second time from {source}")
        self.keys.add(key)
        self.rows.append((key, str(value), source))
        say(f"{key} = {value}")

    def value(self, key):
        for row in self.rows:
            if row[0] == key:
                return row[1]
        raise Failure(f"figure {key} was not taken")

    def write(self, path, header):
        with open(path, "w") as handle:
            for line in header:
                handle.write(f"# {line}\n")
            handle.write("figure\tvalue\tsource\n")
            for row in self.rows:
                handle.write("\t".join(row) + "\n")


def read_lines(path):
    if not os.path.isfile(path):
        raise Failure(f"missing input: {path}")
    with open(path, errors="replace") as handle:
        return handle.read().splitlines()


def take(path, lines, marker, pattern, count=1):
    """Return the matches of the lines that begin with a marker, which must all parse. count is
    the number of such lines expected, or None for one or more."""
    found = []
    for number, line in enumerate(lines, 1):
        if not re.match(marker, line):
            continue
        match = re.fullmatch(pattern, line)
        if not match:
            raise Failure(f"{path}:{number}: cannot parse: {line}")
        found.append(match)
    if count is None and not found:
        raise Failure(f"{path}: no line begins with '{marker}'")
    if count is not None and len(found) != count:
        raise Failure(f"{path}: {len(found)} lines begin with '{marker}', expected {count}")
    return found


def run_session(name, command, environment, log):
    """Run one tool session; a failure ends the measurement after the other sessions."""
    say(f"{name}: running")
    start = time.time()
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                env={**os.environ, **environment}).returncode
    if status != 0:
        with open(log) as handle:
            sys.stdout.write("".join(handle.readlines()[-10:]))
        raise Failure(f"{name}: failed, see {log}")
    say(f"{name}: done in {time.time() - start:.0f} s")


def read_tsv(path, figures, prefix):
    """Take the figures that a tool session wrote, one 'key<TAB>value' a line."""
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split("\t")
        if len(fields) != 2 or not fields[0] or not fields[1]:
            raise Failure(f"{path}:{number}: cannot parse: {line}")
        figures.add(f"{prefix}.{fields[0]}", fields[1], path)


def require(figures, keys):
    """Fail on any figure that a session should have written and did not, or wrote as none."""
    missing = [key for key in keys if key not in figures.keys or figures.value(key) == "none"]
    if missing:
        raise Failure(f"figures not measured: {', '.join(missing)}")


def signal_layers(path, figures, prefix):
    """Count the routed segments of signal nets on each layer in the DEF's NETS section."""
    say(f"reading the routed layers of {path}")
    if not os.path.isfile(path):
        raise Failure(f"missing input: {path}")
    counts = {}
    section = False
    seen = False
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith("NETS "):
                section = seen = True
                continue
            if line.startswith("END NETS"):
                section = False
                continue
            if section:
                for layer in re.findall(r"(?:\+ (?:ROUTED|FIXED|COVER)|\bNEW) (\w+)", line):
                    counts[layer] = counts.get(layer, 0) + 1
    if not seen or not counts:
        raise Failure(f"{path}: no routed NETS section")
    order = sorted(counts, key=lambda layer: (not layer.startswith("Metal"), layer))
    figures.add(f"{prefix}.signal_layers", " ".join(f"{layer}:{counts[layer]}" for layer in order), path)


def scan_report(path, figures, prefix):
    """Take the chains that the flow stitched, from its scan chain report."""
    lines = read_lines(path)
    chains = take(path, lines, r"chain ",
                  r"chain (\d+): (\d+) registers, (\d+) lockup latches, from (\S+) to (\S+)", None)
    if len(chains) != len(lines):
        raise Failure(f"{path}: {len(lines) - len(chains)} lines are not chains")
    figures.add(f"{prefix}.scan_chains", " ".join(f"{m[1]}:{m[2]}:{m[3]}" for m in chains), path)


def sinks_file(path, figures, prefix, corner):
    """Take the registers and mean latency behind each clock pin of the partition's abstract."""
    lines = [line for line in read_lines(path) if not line.startswith("#")]
    if not lines:
        raise Failure(f"{path}: no clock pin")
    for number, line in enumerate(lines, 1):
        match = re.fullmatch(r"(\w+) (\d+) (-?\d+\.\d+)", line)
        if not match:
            raise Failure(f"{path}: cannot parse: {line}")
        figures.add(f"{prefix}.sinks.{corner}.{match[1]}", f"{float(match[3]):.3f} {match[2]}", path)


def signoff_report(folder, figures, prefix):
    """Take the verdict, figures, timed modes and corners, IR drop and notes of a sign-off run."""
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise Failure(f"missing input: {path}")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except json.JSONDecodeError as error:
        raise Failure(f"{path}: cannot parse: {error}")
    for key in ("verdict", "figures", "checks", "not_run"):
        if key not in report:
            raise Failure(f"{path}: no section '{key}'")
    checks = report["checks"]
    for name in ("slack", "ir", "drc", "antenna", "corners", "power"):
        if not isinstance(checks.get(name), dict) or not {"status", "items", "notes"} <= checks[name].keys():
            raise Failure(f"{path}: no check '{name}' with its status, items and notes")
    figures.add(f"{prefix}.verdict", report["verdict"], path)
    figures.add(f"{prefix}.not_run", " ".join(report["not_run"]) or "none", path)
    figures.add(f"{prefix}.checks", " ".join(f"{name}:{check['status']}" for name, check in sorted(checks.items())), path)

    # Figures of the whole level, and the mean clock arrivals that the constraints took
    for key in ("setup_slack_ns", "hold_slack_ns", "power_mw", "die_area_um2", "ir_drop_pct", "ir_drop_mv",
                "drc_violations", "clock_latency_ns", "clock_skew_ns", "port_skew_ns", "clock_slew_ps"):
        if key not in report["figures"]:
            raise Failure(f"{path}: no figure {key}")
        figures.add(f"{prefix}.{key}", f"{report['figures'][key]:.6g}", path)
    arrivals = 0
    for key, value in sorted(report["figures"].items()):
        match = re.fullmatch(r"clock_arrival_(\w+)_(func|shift)_(slow|typ|fast)_\w+_ns", key)
        if key.startswith("clock_arrival_") and not match:
            raise Failure(f"{path}: cannot parse the figure {key}")
        if match:
            corner = {"typ": "typical"}.get(match[3], match[3])
            figures.add(f"{prefix}.mean_arrival.{match[2]}.{corner}.{match[1]}", f"{value:.3f}", path)
            arrivals += 1
    if arrivals == 0:
        raise Failure(f"{path}: no clock_arrival figure")

    # Worst setup and hold slack of each mode and corner
    for item in checks["slack"]["items"]:
        match = re.fullmatch(r"(setup|hold)/(func|shift)/(slow|typ|fast)_\w+", item.get("name", ""))
        if not match:
            continue
        value = re.match(r"(-?\d+(?:\.\d+)?(?:e-?\d+)?) ns ", item.get("text", ""))
        if not value:
            raise Failure(f"{path}: cannot parse the slack item {item}")
        corner = {"typ": "typical"}.get(match[3], match[3])
        figures.add(f"{prefix}.slack.{match[1]}.{match[2]}.{corner}", f"{float(value[1]):.3f} {item['status']}", path)

    # Worst static IR drop of each supply
    for item in checks["ir"]["items"]:
        match = re.fullmatch(r"(-?\d+(?:\.\d+)?) % \(at most (\S+)\), (\d+(?:\.\d+)?) mV at (.+)", item.get("text", ""))
        if not match or not item.get("name", "").startswith("drop/"):
            raise Failure(f"{path}: cannot parse the IR drop item {item}")
        figures.add(f"{prefix}.ir.{item['name'][5:]}", f"{float(match[1]):.3f} {match[3]} {match[2]} {item['status']}", path)

    # Notes of what the checks left out
    for name in ("ir", "drc", "antenna", "corners", "lvs"):
        notes = checks.get(name, {}).get("notes", [])
        figures.add(f"{prefix}.notes.{name}", " | ".join(notes) or "none", path)
    return report


# A row of the clock targets' report, after its name: the value, and a limit or a budget
ROW = r"\s+(-?\d+\.\d{3})(?:  limit\s+(\d+\.\d{3})  (pass|FAIL)|  budget\s+(\d+\.\d{3})  (met|over))?"


def clock_targets(folder, figures, corner):
    """Take the clock targets' skews, latest sinks, dividers' root and insertion at one corner."""
    path = f"{folder}/{corner}.txt"
    lines = read_lines(path)
    verdict = take(f"{folder}/{corner}.log", read_lines(f"{folder}/{corner}.log"), r"(pass|FAIL): (\d+ )?clock and",
                   r"(pass|FAIL): (?:\d+ )?clock and utilization targets (?:met|missed).*")
    figures.add(f"clock_targets.{corner}.verdict", verdict[0][1], f"{folder}/{corner}.log")
    for clock in ("clk_core", "clk_smp", "clk_meas", "hclk"):
        marker = rf"skew within {clock}, \d+ sinks"
        row = take(path, lines, marker, rf"skew within {clock}, (\d+) sinks\s+(\d+\.\d{{3}})  limit\s+(\d+\.\d{{3}})  (pass|FAIL)")[0]
        below = lines[lines.index(row[0]) + 1]
        extremes = re.fullmatch(r"  earliest (-?\d+\.\d{3}) (\S+), latest (-?\d+\.\d{3}) (\S+)", below)
        if not extremes:
            raise Failure(f"{path}: cannot parse: {below}")
        figures.add(f"clock_targets.{corner}.skew.{clock}", f"{row[2]} {row[4]} {row[1]}", path)
        figures.add(f"clock_targets.{corner}.earliest.{clock}", f"{extremes[1]} {extremes[2]}", path)
        figures.add(f"clock_targets.{corner}.latest.{clock}", f"{extremes[3]} {extremes[4]}", path)
    tree = take(path, lines, r"skew within clk_core, tree sinks alone", r"skew within clk_core, tree sinks alone\s+(\d+\.\d{3})")[0]
    figures.add(f"clock_targets.{corner}.skew_tree.clk_core", tree[1], path)
    root = take(path, lines, r"registers on the dividers' clock root",
                r"registers on the dividers' clock root, (\d+), from (\d+\.\d{3}) to (\d+\.\d{3}) ns")[0]
    figures.add(f"clock_targets.{corner}.root", f"{root[1]} {root[2]} {root[3]}", path)
    for match in take(path, lines, r"insertion of \w+, ", r"insertion of (\w+), (partition registers and SRAMs|registers of sqm_top)" + ROW, None):
        where = "partitions" if match[2].startswith("partition") else "top"
        limit = f" {match[4]} {match[5]}" if match[4] else ""
        figures.add(f"clock_targets.{corner}.insertion.{where}.{match[1]}", f"{match[3]}{limit}", path)
    for level, count in (("flat", 2), ("sqm_corr alone", 1), ("sqm_top alone", None)):
        for match in take(path, lines, rf"{level}: crossing skew, ", rf"{level}: crossing skew, clk_core and (\w+)" + ROW, count):
            figures.add(f"clock_targets.{corner}.crossing_skew.{level.split()[0]}.{match[1]}",
                        f"{match[2]} {match[4]}", path)
    for match in take(path, lines, r"u_corr\d: between its two clock pins", r"(u_corr\d): between its two clock pins" + ROW, 4):
        figures.add(f"clock_targets.{corner}.clock_pins.{match[1]}", match[2], path)


def checks(build, figures):
    """Take the results of the project's own checks in the measured folder."""
    # Steps of the whole run
    path = f"{build}/checks/signoff/outcomes"
    steps = take(path, read_lines(path), r"", r"(passed|open|failed) (\S+)", None)
    figures.add("steps", " ".join(f"{m[2]}:{m[1]}" for m in steps), path)

    # Clock targets at both corners
    for corner in ("slow", "fast"):
        clock_targets(f"{build}/checks/clock_targets", figures, corner)

    # Crossing report
    path = f"{build}/checks/crossings/crossings.txt"
    verdict = take(path, read_lines(path), r"CROSSINGS ", r"CROSSINGS (PASS: \d+ endpoint rows met|FAIL: .*), skew limit (\S+) ns(?:, sessions: (\d+))?")[0]
    figures.add("crossings", f"{verdict[1]}, sessions {verdict[3]}" if verdict[3] else verdict[1], path)

    # Flat timing: the worst setup and hold over the clocks of each mode and corner
    for mode in ("func", "shift"):
        for corner in ("slow", "fast"):
            path = f"{build}/checks/flat_timing/{mode}.{corner}.txt"
            rows = take(path, read_lines(path), r"flat ",
                        rf"flat {mode} +{corner} +(\w+) +setup (?:WNS +(-?\d+\.\d+) TNS +(-?\d+\.\d+) failing +(\d+)|none)"
                        r" +hold (?:WNS +(-?\d+\.\d+) TNS +(-?\d+\.\d+) failing +(\d+)|none)", None)
            log = f"{build}/checks/flat_timing/{mode}.{corner}.log"
            verdict = take(log, read_lines(log), r"(pass|FAIL)\b", r"(pass|FAIL)\b.*", None)[-1][1]
            for check, first in (("setup", 2), ("hold", 5)):
                timed = [row for row in rows if row[first] is not None]
                if not timed:
                    raise Failure(f"{path}: no clock is timed for {check}")
                worst = min(timed, key=lambda row: float(row[first]))
                failing = sum(int(row[first + 2]) for row in timed)
                figures.add(f"flat_timing.{mode}.{corner}.{check}", f"{worst[first]} {worst[1]} failing {failing}", path)
            figures.add(f"flat_timing.{mode}.{corner}.verdict", verdict, log)

    # Divider phase on the final netlists
    path = f"{build}/checks/divider_phase_netlist/simulation.log"
    lines = read_lines(path)
    take(path, lines, r"DIVIDER PHASE ", r"DIVIDER PHASE PASS")
    summary = take(path, lines, r"divider_phase: \d+ restarts",
                   r"divider_phase: (\d+) restarts \(divider states 0\.\.3: (\d+) (\d+) (\d+) (\d+)\), (\d+) rises ignored")[0]
    restarts = take(path, lines, r"\[edge \d+\] restart at E0",
                    r"\[edge \d+\] restart at E0 = \d+ from divider state \d: first rise of clk_smp at (.+), clk_meas at (.+),"
                    r" res_phase toggle at (.+), period across it clk_smp \d+, clk_meas \d+", None)
    # A restart is shown five edges on, unless a new restart was taken on that very edge
    if not 0 < len(restarts) <= int(summary[1]):
        raise Failure(f"{path}: {len(restarts)} restart lines against {summary[1]} restarts in the summary")
    longest = take(path, lines, r"divider_phase: longest period of the run",
                   r"divider_phase: longest period of the run, clk_smp (\d+) cycles \(stated (\d+)\), clk_meas (\d+) cycles \(stated (\d+)\)")[0]
    figures.add("divider_phase.restarts", f"{summary[1]} states {summary[2]} {summary[3]} {summary[4]} {summary[5]}", path)
    figures.add("divider_phase.restarts_shown", len(restarts), path)
    figures.add("divider_phase.ignored", summary[6], path)
    figures.add("divider_phase.first_rise", " ".join(sorted({text for match in restarts for text in match.groups()})), path)
    figures.add("divider_phase.longest_period", f"clk_smp {longest[1]} clk_meas {longest[3]}", path)

    # Scan shift through every chain of the final netlists
    path = f"{build}/checks/signoff/check-scan-shift.log"
    lines = read_lines(path)
    take(path, lines, r"SCAN SHIFT ", r"SCAN SHIFT PASS")
    chains = take(path, lines, r"scan_shift: chain \d+: \d+ registers",
                  r"scan_shift: chain (\d+): (\d+) registers, (\d+) lockup latches, (\d+) reset synchronizer flops(, inverting)?", None)
    shifted = take(path, lines, r"scan_shift: chain \d+: length",
                   r"scan_shift: chain (\d+): length (\d+) measured, (\d+) traced, (\d+) mismatches, (ok|FAIL)", None)
    cycles = take(path, lines, r"scan_shift: shifting", r"scan_shift: shifting (\d+) cycles")[0]
    if len(shifted) != len(chains) or any(match[5] != "ok" for match in shifted):
        raise Failure(f"{path}: {len(shifted)} chains shifted of {len(chains)} traced, not every one ok")
    figures.add("scan_shift.chains", " ".join(f"{m[1]}:{m[2]}:{m[3]}" for m in chains), path)
    figures.add("scan_shift.cycles", cycles[1], path)


def manifest(folder, figures):
    """Take the hand-off's run, commits, tree state and file count from its manifest."""
    path = f"{folder}/manifest.tsv"
    lines = read_lines(path)
    if not lines or lines[0].split("\t") != ["file", "sha256", "bytes", "run", "commit", "tree", "source"]:
        raise Failure(f"{path}: no manifest header")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 7 or not re.fullmatch(r"[0-9a-f]{64}", fields[1]):
            raise Failure(f"{path}:{number}: cannot parse: {line}")
        rows.append(fields)
    if not rows:
        raise Failure(f"{path}: no file listed")
    figures.add("handoff.files", len(rows), path)
    figures.add("handoff.run", " ".join(sorted({row[3] for row in rows})), path)
    figures.add("handoff.commit", " ".join(sorted({row[4] for row in rows})), path)
    figures.add("handoff.tree", " ".join(sorted({row[5] for row in rows})), path)


def strap_estimate(figures):
    """Estimate the drop along the top's supply pin straps fed from their two ends alone: each
    strap carries its share of the block's power as a load spread evenly along it, whose drop
    at the middle is I R / 8."""
    power = float(figures.value("sqm_top.signoff.power_mw")) / 1000
    for net in ("VDD", "VSS"):
        shapes = int(figures.value(f"sqm_top.supply.{net}.shapes"))
        start, end = (float(x) for x in figures.value(f"sqm_top.supply.{net}.extent_um").split())
        width = float(figures.value(f"sqm_top.supply.{net}.width_um"))
        per_square = float(figures.value(f"sqm_top.supply.{net}.ohms_per_square"))
        current = power / NOMINAL_SUPPLY
        resistance = per_square * (end - start) / width
        drop = current / shapes * resistance / 8
        figures.add(f"estimate.strap_drop.{net}", f"{1000 * drop:.0f} mV {100 * drop / NOMINAL_SUPPLY:.1f}% "
                    f"{1000 * current:.0f} mA {resistance:.1f} ohm", "sqm_top.power_mw and sqm_top.supply figures")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build-root", required=True, help="the build folder measured, read only")
    parser.add_argument("--out", required=True, help="folder for the figures and the sessions' logs")
    parser.add_argument("--run", required=True, help="the name of the run that made the build folder")
    parser.add_argument("--partition-run", help="the partition's sign-off output (BUILD/signoff/sqm_corr.full)")
    parser.add_argument("--top-run", help="the top's sign-off output (BUILD/signoff/sqm_top.full)")
    parser.add_argument("--handoff", help="the hand-off folder (BUILD/handoff)")
    parser.add_argument("--parts", nargs="+", default=list(PARTS), choices=PARTS)
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()

    build = args.build_root.rstrip("/")
    out = args.out.rstrip("/")
    partition_run = args.partition_run or f"{build}/signoff/sqm_corr.full"
    top_run = args.top_run or f"{build}/signoff/sqm_top.full"
    handoff = args.handoff or f"{build}/handoff"
    os.makedirs(out, exist_ok=True)
    figures = Figures()
    start = time.time()
    say(f"measuring {build} as run {args.run}: {', '.join(args.parts)}")

    # Stop on any missing input, after naming every one
    inputs = []
    for part, level, run in (("partition", "sqm_corr", partition_run), ("top", "sqm_top", top_run)):
        if part in args.parts:
            inputs += [f"{build}/{level}/6_final.odb", f"{build}/{level}/6_final.def",
                       f"{build}/{level}/reports/scan_chains.txt", f"{run}/report.json"]
    if "partition" in args.parts:
        inputs += [f"{build}/sqm_corr/sqm_corr_{corner}.sinks" for corner in CORNERS]
    if "checks" in args.parts:
        checks_dir = f"{build}/checks"
        inputs += [f"{checks_dir}/signoff/outcomes", f"{checks_dir}/signoff/check-scan-shift.log",
                   f"{checks_dir}/crossings/crossings.txt", f"{checks_dir}/divider_phase_netlist/simulation.log"]
        inputs += [f"{checks_dir}/clock_targets/{corner}.{kind}" for corner in ("slow", "fast") for kind in ("txt", "log")]
        inputs += [f"{checks_dir}/flat_timing/{mode}.{corner}.{kind}" for mode in ("func", "shift")
                   for corner in ("slow", "fast") for kind in ("txt", "log")]
    if "handoff" in args.parts:
        inputs.append(f"{handoff}/manifest.tsv")
    missing = [path for path in inputs if not os.path.isfile(path)]
    for path in missing:
        say(f"missing input: {path}")
    if missing:
        raise Failure(f"{len(missing)} of {len(inputs)} inputs missing")
    say(f"{len(inputs)} inputs present")

    # List the tool sessions of each part
    sessions = []
    levels = []
    if "partition" in args.parts:
        levels.append(("sqm_corr", "clk_core clk_meas"))
    if "top" in args.parts:
        levels.append(("sqm_top", "clk_core hclk scan_clk"))
    for level, ports in levels:
        sessions.append((f"{level} layout", OPENROAD + ["scripts/measure_layout.tcl"],
                         {"MEASURE_DATABASE": f"{build}/{level}/6_final.odb", "MEASURE_PORTS": ports,
                          "MEASURE_OUT": f"{out}/{level}.layout.tsv"}, f"{out}/{level}.layout.log"))

    # Run them side by side, and report every failure before stopping
    for name, command, environment, log in sessions:
        if os.path.exists(environment["MEASURE_OUT"]):
            os.remove(environment["MEASURE_OUT"])
    failures = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for future in [pool.submit(run_session, *session) for session in sessions]:
            try:
                future.result()
            except Failure as error:
                failures.append(str(error))
    if failures:
        for text in failures:
            say(text)
        raise Failure(f"{len(failures)} of {len(sessions)} sessions failed")

    # Layout and clock arrivals of each level, as the sessions wrote them
    for level, ports in levels:
        read_tsv(f"{out}/{level}.layout.tsv", figures, level)
        signal_layers(f"{build}/{level}/6_final.def", figures, level)
        scan_report(f"{build}/{level}/reports/scan_chains.txt", figures, level)
    for level, ports in levels:
        require(figures, [f"{level}.{key}" for key in ("outline_um", "core_um", "pins.north.count", "supply.VDD.shapes",
                                                        "supply.VSS.shapes", "sram_gap_pin_side_um", "sram_gap_other_sides_um")]
                + [f"{level}.port.{port}" for port in ports.split()])
    if "top" in args.parts:
        require(figures, ["sqm_top.north_pin_gap_um", "sqm_top.channels_um"])

    # Partition: the abstract's sinks and its sign-off
    if "partition" in args.parts:
        for corner in CORNERS:
            sinks_file(f"{build}/sqm_corr/sqm_corr_{corner}.sinks", figures, "sqm_corr", corner)
        signoff_report(partition_run, figures, "sqm_corr.signoff")

    # Top: its sign-off
    if "top" in args.parts:
        signoff_report(top_run, figures, "sqm_top.signoff")
        strap_estimate(figures)

    # The project's own checks and the hand-off
    if "checks" in args.parts:
        checks(build, figures)
    if "handoff" in args.parts:
        manifest(handoff, figures)

    figures.write(f"{out}/figures.tsv", [f"run {args.run}", f"build folder {build}",
                                          f"parts {' '.join(args.parts)}",
                                          "written by scripts/measure_integration.py"])
    say(f"{len(figures.rows)} figures in {out}/figures.tsv, {time.time() - start:.0f} s")
    say("PASS")


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        say(str(error))
        say("FAIL")
        sys.exit(1)
