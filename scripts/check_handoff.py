#!/usr/bin/env python3
"""Hand-off read-back"""

import argparse
import concurrent.futures
import filecmp
import glob
import hashlib
import os
import re
import shutil
import subprocess
import sys
import tomllib

import klayout.db

CORNERS = ("slow", "typical", "fast")
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
MANIFEST_HEADER = ["file", "sha256", "bytes", "run", "commit", "tree", "source"]
IDENTIFIER = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")

results = {"pass": 0, "FAIL": 0}


def say(text):
    sys.stdout.write(f"check-handoff: {text}\n")
    sys.stdout.flush()


def record(passed, text):
    outcome = "pass" if passed else "FAIL"
    results[outcome] += 1
    sys.stdout.write(f"{outcome}: {text}\n")
    sys.stdout.flush()
    return passed


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def level_modes(level, config):
    with open(config, "rb") as handle:
        settings = tomllib.load(handle)
    blocks = [macro["name"] for macro in settings.get("macro", []) if "lef" in macro]
    return [mode["name"] for mode in settings["mode"]], blocks


def expected_files(handoff, levels):
    """List the files that a complete hand-off holds."""
    files = ["checks/crossings/crossings.txt", "checks/divider_phase_netlist/simulation.log",
             "checks/divider_phase_netlist/files.f", "runs/runs.csv"]
    for level, (modes, blocks) in levels.items():
        files += [f"{level}/{level}{suffix}" for suffix in (".gds", ".lef", ".v", ".pg.v")]
        files += [f"{level}/{level}_{corner}.spef" for corner in CORNERS]
        timed = []
        for mode in modes:
            sdc = f"{level}/{level}_{mode}.sdc"
            files.append(sdc)
            same = [other for other in timed if os.path.isfile(os.path.join(handoff, sdc))
                    and os.path.isfile(os.path.join(handoff, other))
                    and filecmp.cmp(os.path.join(handoff, sdc), os.path.join(handoff, other), shallow=False)]
            if not same:
                timed.append(sdc)
                files += [f"{level}/{level}_{mode}_{corner}.lib" for corner in CORNERS]
    return files


def check_manifest(handoff, levels):
    """Hold every file to the manifest's checksum, and the manifest to the expected views."""
    path = os.path.join(handoff, "manifest.tsv")
    if not record(os.path.isfile(path), f"{path} present"):
        return
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not record(lines and lines[0].split("\t") == MANIFEST_HEADER, f"manifest header {MANIFEST_HEADER}"):
        return
    listed = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(MANIFEST_HEADER) or not all(fields[:6]):
            record(False, f"manifest line {number} unparsed: {line}")
            continue
        listed[fields[0]] = dict(zip(MANIFEST_HEADER, fields))
    runs = {entry["run"] for entry in listed.values()}
    commits = {(entry["commit"], entry["tree"]) for entry in listed.values()}
    record(len(runs) == 1 and len(commits) == 1,
           f"manifest: {len(listed)} files of run {' '.join(sorted(runs))}, commit "
           f"{' '.join(commit + ' (' + tree + ')' for commit, tree in sorted(commits))}")

    # Every listed file present with its checksum
    bad = 0
    for name, entry in sorted(listed.items()):
        file = os.path.join(handoff, name)
        if not os.path.isfile(file):
            record(False, f"{name}: listed in the manifest, missing")
            bad += 1
        elif os.path.getsize(file) != int(entry["bytes"]) or sha256(file) != entry["sha256"]:
            record(False, f"{name}: checksum differs from the manifest")
            bad += 1
    record(bad == 0, f"{len(listed) - bad} of {len(listed)} files match their checksums")

    # Every expected view listed, and every file present listed
    for name in expected_files(handoff, levels):
        if name not in listed:
            record(False, f"{name}: expected, not in the manifest")
    present = {os.path.relpath(os.path.join(folder, name), handoff)
               for folder, names, files in os.walk(handoff) for name in files}
    unlisted = sorted(present - set(listed) - {"manifest.tsv"})
    record(not unlisted, f"files outside the manifest: {unlisted[:5] if unlisted else 'none'}")


def check_reference(handoff, reference, levels):
    """Hold the files of levels handed off unchanged to the checksums of an earlier hand-off."""
    rows = {}
    for name, path in (("this hand-off", os.path.join(handoff, "manifest.tsv")), ("the reference", reference)):
        if not record(os.path.isfile(path), f"{name}: manifest {path} present"):
            return
        with open(path) as handle:
            lines = handle.read().splitlines()
        if not record(lines and lines[0].split("\t") == MANIFEST_HEADER, f"{path}: manifest header"):
            return
        rows[name] = {fields[0]: fields for fields in (line.split("\t") for line in lines[1:])
                      if len(fields) == len(MANIFEST_HEADER)}
    ours, theirs = rows["this hand-off"], rows["the reference"]
    reference_run = " ".join(sorted({fields[3] for fields in theirs.values()}))
    for level in levels:
        names = sorted(name for name in set(ours) | set(theirs) if name.startswith(f"{level}/"))
        if not record(bool(names), f"{level}: files in the manifests"):
            continue
        equal = 0
        for name in names:
            if name not in theirs:
                record(False, f"{name}: not in the reference {reference}")
            elif name not in ours:
                record(False, f"{name}: in the reference, not handed off")
            elif ours[name][1] != theirs[name][1]:
                record(False, f"{name}: checksum {ours[name][1][:12]} differs from the reference's "
                       f"{theirs[name][1][:12]}")
            else:
                equal += 1
        record(equal == len(names), f"{level}: {equal} of {len(names)} files equal to run {reference_run} "
               f"by checksum")


def lef_macros(paths):
    """Return {macro: (size, [(pin, direction, use)])} from LEF files."""
    macros = {}
    for path in paths:
        macro = pin = None
        with open(path, errors="replace") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                    macros[macro] = [None, []]
                elif macro and words[0] == "SIZE" and pin is None and len(words) >= 4:
                    macros[macro][0] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN" and len(words) > 1:
                    pin = [words[1], "INOUT", "SIGNAL"]
                    macros[macro][1].append(pin)
                elif pin and words[0] == "DIRECTION" and len(words) > 1:
                    pin[1] = words[1]
                elif pin and words[0] == "USE" and len(words) > 1:
                    pin[2] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if pin and words[1] == pin[0]:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return macros


def verilog_name(name):
    return name if IDENTIFIER.match(name) else "\\" + name + " "


def write_stubs(macros, path):
    """Write an empty module for each LEF macro, with its pins and buses."""
    with open(path, "w") as handle:
        for macro, (size, pins) in sorted(macros.items()):
            ports = {}
            for name, direction, use in pins:
                match = re.match(r"^(.+)\[(\d+)\]$", name)
                base, index = (match.group(1), int(match.group(2))) if match else (name, None)
                kind = {"INPUT": "input", "OUTPUT": "output"}.get(direction, "inout")
                ports.setdefault(base, [kind, []])[1].append(index)
            handle.write(f"module {macro} ({', '.join(verilog_name(name) for name in ports)});\n")
            for name, (kind, indices) in ports.items():
                width = f" [{max(indices)}:{min(indices)}]" if indices[0] is not None else ""
                handle.write(f"  {kind}{width} {verilog_name(name)};\n")
            handle.write("endmodule\n\n")


def netlist_instances(path):
    """Return {instance: (master, {pin: net})} of a flat netlist as OpenROAD writes it."""
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(");") + 2:]
    instances = {}
    statement = re.compile(r"^\s*([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\\\S+|[\w$]+)\s*\(([^()]*)\)")
    for match in statement.finditer(body):
        master, name, pins = match.groups()
        if master in ("module", "assign"):
            continue
        instances[name.lstrip("\\")] = (master, {pin.lstrip("\\").strip(): net.strip()
                                                 for pin, net in connection.findall(pins)})
    return instances


def check_supply_netlist(handoff, level, blocks, out):
    """Read the netlist with supplies in Yosys against stubs of every LEF macro, and hold each
    instance's supply pins to the level's own supply ports."""
    netlist = os.path.join(handoff, level, f"{level}.pg.v")
    lefs = [os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
    lefs += sorted(glob.glob(os.path.join(KIT, "sg13g2_sram", "lef", "*.lef")))
    lefs += [os.path.join(handoff, block, f"{block}.lef") for block in blocks]
    level_lef = os.path.join(handoff, level, f"{level}.lef")
    for path in lefs + [level_lef, netlist, os.path.join(handoff, level, f"{level}.v")]:
        if not os.path.isfile(path):
            record(False, f"{level} supply netlist: {path} missing")
            return
    macros = lef_macros(lefs)
    stubs = os.path.join(out, f"{level}.stubs.v")
    write_stubs(macros, stubs)
    log = os.path.join(out, f"{level}.supply_netlist.log")
    script = f"read_verilog -lib {stubs}; read_verilog {netlist}; hierarchy -check -top {level}; stat"
    with open(log, "w") as handle:
        status = subprocess.run(["yosys", "-p", script], stdout=handle, stderr=subprocess.STDOUT).returncode
    with open(log) as handle:
        errors = [line.strip() for line in handle if re.match(r"^(ERROR|Warning)", line)]
    if not record(status == 0 and not errors, f"{netlist}: Yosys links it against the LEF macros"
                  + (f", {errors[0] if errors else 'exit ' + str(status)}" if status or errors else "")):
        return

    # Supply pins of every instance on the level's supply ports
    supplies = {name for name, direction, use in lef_macros([level_lef]).get(level, [None, []])[1]
                if use in ("POWER", "GROUND")}
    instances = netlist_instances(netlist)
    open_pins = []
    for name, (master, pins) in instances.items():
        for pin, direction, use in macros.get(master, [None, []])[1]:
            if use in ("POWER", "GROUND") and pins.get(pin) not in supplies:
                open_pins.append(f"{name}/{pin}")
    record(bool(supplies) and not open_pins,
           f"{netlist}: {len(instances)} instances, {len(open_pins)} supply pins off {' and '.join(sorted(supplies))} "
           f"{open_pins[:3] if open_pins else ''}".rstrip())
    plain = netlist_instances(os.path.join(handoff, level, f"{level}.v"))
    record(set(plain) == set(instances), f"{level}.v and {level}.pg.v: {len(plain)} and {len(instances)} instances")


def check_layout(handoff, level, blocks):
    """Read a level's GDS in KLayout: its top cell, layers and outline, and the partitions in it."""
    path = os.path.join(handoff, level, f"{level}.gds")
    layout = klayout.db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        record(False, f"{path}: KLayout cannot read it: {str(error).splitlines()[0]}")
        return
    tops = [cell.name for cell in layout.top_cells()]
    if not record(tops == [level] and layout.layers() > 0,
                  f"{path}: top cells {tops}, {layout.layers()} layers, {layout.cells()} cells"):
        return
    box = layout.cell(level).dbbox()
    size = lef_macros([os.path.join(handoff, level, f"{level}.lef")]).get(level, [None])[0] \
        if os.path.isfile(os.path.join(handoff, level, f"{level}.lef")) else None
    record(size is not None and abs(box.width() - size[0]) < 1e-3 and abs(box.height() - size[1]) < 1e-3,
           f"{path}: outline {box.width():.2f} x {box.height():.2f} um, LEF size {size}")
    for block in blocks:
        cell = layout.cell(block)
        count = 0 if cell is None else sum(1 for instance in layout.cell(level).each_inst()
                                           if instance.cell_index == cell.cell_index())
        partition = klayout.db.Layout()
        try:
            partition.read(os.path.join(handoff, block, f"{block}.gds"))
            expected = partition.cell(block).dbbox() if partition.cell(block) else None
        except Exception:
            expected = None
        record(count > 0 and expected is not None and cell.dbbox() == expected,
               f"{path}: {count} instances of {block}, outline {cell.dbbox() if cell else None}, "
               f"{block}.gds {expected}")


def run_session(name, command, environment, log):
    """Run one read-back session and count its pass and FAIL lines."""
    say(f"{name}: running")
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                env={**os.environ, **environment}).returncode
    with open(log) as handle:
        lines = [line.rstrip() for line in handle if re.match(r"^(pass|FAIL): ", line)]
    return name, status, lines, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--levels", nargs="+", default=["sqm_corr", "sqm_top"])
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--config", action="append", default=[], metavar="LEVEL=FILE",
                        help="a level's sign-off configuration, signoff/LEVEL.toml by default")
    parser.add_argument("--reference", help="manifest of an earlier hand-off")
    parser.add_argument("--same", nargs="+", default=[], metavar="LEVEL",
                        help="levels whose files must equal the reference's")
    args = parser.parse_args()
    configs = dict(item.split("=", 1) for item in args.config)
    handoff = args.handoff.rstrip("/")
    shutil.rmtree(args.out, ignore_errors=True)
    os.makedirs(args.out)
    if not os.path.isdir(handoff):
        record(False, f"{handoff}: no hand-off folder")
        say("CHECK-HANDOFF FAIL")
        sys.exit(1)
    levels = {level: level_modes(level, configs.get(level, f"signoff/{level}.toml")) for level in args.levels}

    # Manifest and checksums, and the levels handed off unchanged against the reference's
    say(f"manifest of {handoff}")
    check_manifest(handoff, levels)
    if args.same:
        say(f"{' '.join(args.same)} against {args.reference}")
        if record(bool(args.reference), "a reference manifest for the levels handed off unchanged"):
            check_reference(handoff, args.reference, args.same)

    # Layouts in KLayout
    for level, (modes, blocks) in levels.items():
        say(f"{level}: layout in KLayout")
        check_layout(handoff, level, blocks)

    # Abstracts and timing views in OpenROAD and OpenSTA, and each level's netlist with its
    # parasitics and constraints in OpenSTA, one session for each mode and corner
    base = {"CHECK_HANDOFF": handoff, "CHECK_LEVELS": " ".join(levels)}
    openroad = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", "scripts/check_handoff.tcl"]
    sta = ["sta", "-no_init", "-exit", "-threads", "1", "scripts/check_handoff.tcl"]
    sessions = [("abstracts in OpenROAD", openroad, {**base, "CHECK_VIEW": "abstract"})]
    for level, (modes, blocks) in levels.items():
        views = sorted(glob.glob(os.path.join(handoff, level, f"{level}_*_*.lib")))
        record(bool(views), f"{level}: {len(views)} timing views")
        for view in views:
            for tool, command in (("OpenROAD", openroad), ("OpenSTA", sta)):
                sessions.append((f"{os.path.basename(view)} in {tool}", command,
                                 {**base, "CHECK_VIEW": "liberty", "CHECK_LIBERTY": view}))
    for level, (modes, blocks) in levels.items():
        for mode in modes:
            for corner in CORNERS:
                sessions.append((f"{level} {mode} {corner} in OpenSTA", sta, {
                    **base, "CHECK_VIEW": "timing", "CHECK_LEVEL": level, "CHECK_MODE": mode,
                    "CHECK_CORNER": corner, "CHECK_BLOCKS": " ".join(blocks)}))
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_session, name, command, environment,
                               os.path.join(args.out, re.sub(r"\W+", "_", name) + ".log"))
                   for name, command, environment in sessions]
        supply_checks = [pool.submit(check_supply_netlist, handoff, level, blocks, args.out)
                         for level, (modes, blocks) in levels.items()]
        for future in futures:
            name, status, lines, log = future.result()
            say(f"{name}: exit {status}, log {log}")
            for line in lines:
                outcome, text = line.split(": ", 1)
                record(outcome == "pass", text)
            if status != 0 and not any(line.startswith("FAIL") for line in lines):
                record(False, f"{name}: ended with exit {status} and no verdict, see {log}")
            if not lines:
                record(False, f"{name}: checked nothing, see {log}")
        for future in supply_checks:
            future.result()

    say(f"{results['pass']} passed, {results['FAIL']} failed")
    say("CHECK-HANDOFF " + ("FAIL" if results["FAIL"] else "PASS"))
    sys.exit(1 if results["FAIL"] else 0)


if __name__ == "__main__":
    main()
