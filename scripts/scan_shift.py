#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import os
import random
import re
import subprocess
import sys
import time
from collections import defaultdict

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
LIBERTY = os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
SRAM_MODELS = [
    os.path.join(KIT, "sg13g2_sram", "verilog", name)
    for name in (
        "RM_IHPSG13_1P_64x64_c2_bm_bist.v",
        "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
        "RM_IHPSG13_1P_512x32_c2_bm_bist.v",
        "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    )
]
CLOCK_GATE_MODEL = "tb/cells/sg13g2_slgcp_1.sv"
BENCH = "tb/scan_shift_tb.sv"
PARTITION = "sqm_corr"
PARTITION_CHAINS = 4
TOP_CHAINS = 20

# A flop of a reset synchronizer or of the reset release beside a partition, by its instance name
RESET_SYNC = re.compile(r"(^|\.)(u_\w*reset\.(first|second)_stage|rst_retimed_n)")

# Cells that pass the chain on, by name, with whether they invert
PASS_CELLS = [(re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$"), False), (re.compile(r"sg13g2_inv_\d+$"), True)]


def say(text):
    print(f"scan_shift: {text}", flush=True)


def run(command, log):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode


def write_netlist(odb, netlist, out):
    """Write a database's netlist with OpenROAD."""
    script = os.path.join(out, os.path.basename(netlist) + ".tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {odb}\nwrite_verilog {netlist}\n")
    say(f"writing {netlist} from {odb}")
    if run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", script], netlist + ".log") != 0:
        raise SystemExit(f"openroad could not write {netlist}")


def bit_name(text):
    """Normalise a net reference: drop escapes and spaces."""
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def split_concatenation(text):
    """Return the bits of a connection, most significant first."""
    text = text.strip()
    if text.startswith("{"):
        return [bit_name(part) for part in text[1:-1].split(",")]
    return [bit_name(text)]


def read_netlist(path):
    """Read the modules of a structural netlist: ports and instances with their connections."""
    with open(path) as handle:
        source = handle.read()
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", source, re.S):
        name, body = match.group(1), match.group(3)
        ports = {}
        instances = {}
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
            if declaration:
                direction, _, high, low, port = declaration.groups()
                if high is None:
                    ports[port] = direction
                else:
                    for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{port}[{index}]"] = direction
                continue
            if statement.startswith(("wire", "assign", "supply", "reg")):
                continue
            instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not instance:
                continue
            cell, instance_name, connections = instance.groups()
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", connections):
                if pin.group(2):
                    pins[pin.group(1)] = split_concatenation(pin.group(2))
            instances[bit_name(instance_name)] = (cell, pins)
        modules[name] = (ports, instances)
    return modules


def net_loads(instances):
    """Map each net to the (instance, pin, bit) that read it."""
    loads = defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, bits in pins.items():
            for position, net in enumerate(bits):
                loads[net].append((name, pin, len(bits) - 1 - position))
    return loads


def passes(cell):
    for pattern, inverts in PASS_CELLS:
        if pattern.match(cell):
            return inverts
    return None


def trace_chain(module, start, end, partition_chains, prefix):
    """Follow a chain from input port start to output port end.

    Returns the ordered elements (flop names, with partition chains spliced in), the
    number of lockup latches and the inversion parity; raises ValueError when broken."""
    ports, instances = module
    loads = net_loads(instances)
    elements = []
    lockups = 0
    inverted = False
    net = start
    while True:
        # Search forward through buffers to the next chain element
        found = []
        frontier = [(net, inverted)]
        seen = set()
        while frontier:
            current, parity = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            if current == end:
                found.append(("port", current, None, parity))
            for name, pin, bit in loads.get(current, []):
                cell, pins = instances[name]
                if pin == "SCD" or (cell.startswith("sg13g2_dllrq") and pin == "D"):
                    found.append((cell, name, pin, parity))
                elif cell == PARTITION and pin == "scan_in":
                    found.append((cell, name, bit, parity))
                elif pin == "A" and passes(cell) is not None:
                    output = pins.get("X") or pins.get("Y")
                    if output:
                        frontier.append((output[0], parity ^ passes(cell)))
        if len(found) != 1:
            what = ", ".join(f"{kind} {name}" for kind, name, _, _ in found) or "nothing"
            raise ValueError(f"after {len(elements)} registers, net {net} leads to {what}")
        kind, name, pin, inverted = found[0]
        if kind == "port":
            return elements, lockups, inverted
        _, pins = instances[name]
        if kind == PARTITION:
            inner, inner_lockups, inner_inverted = partition_chains[pin]
            elements.extend(f"{name}.{element}" for element in inner)
            lockups += inner_lockups
            inverted ^= inner_inverted
            net = pins["scan_out"][len(pins["scan_out"]) - 1 - pin]
        elif kind.startswith("sg13g2_dllrq"):
            lockups += 1
            net = pins["Q"][0]
        else:
            elements.append(prefix + name)
            net = pins["Q"][0]
        if len(elements) > 100000:
            raise ValueError("chain does not end")


def scan_flops(module):
    return {name for name, (cell, pins) in module[1].items() if "SCD" in pins}


def trace_level(module, chains, partition_chains, label):
    """Trace every chain of a level and check that each scan flop is on exactly one."""
    traced = []
    on_chain = defaultdict(int)
    problems = []
    for chain in range(chains):
        try:
            elements, lockups, inverted = trace_chain(module, f"scan_in[{chain}]", f"scan_out[{chain}]",
                                                      partition_chains, "")
        except ValueError as error:
            problems.append(f"{label} chain {chain}: {error}")
            traced.append(None)
            continue
        for element in elements:
            on_chain[element] += 1
        traced.append((elements, lockups, inverted))
    local = scan_flops(module)
    missing = [name for name in local if on_chain.get(name, 0) == 0]
    repeated = [name for name, count in on_chain.items() if count > 1]
    if missing and not problems:
        problems.append(f"{label}: {len(missing)} scan registers on no chain, such as {missing[0]}")
    if repeated:
        problems.append(f"{label}: {len(repeated)} registers on several chains, such as {repeated[0]}")
    return traced, problems


def build_tables(lengths, sync_positions, inverted, out, seed=1):
    """Write the stimulus, expected response and mask, and return the cycle marks."""
    chains = len(lengths)
    longest = max(lengths)
    streams = [[] for _ in range(chains)]
    phases = []
    generator = random.Random(seed)

    def extend(name, count, bit_of):
        phases.append((name, len(streams[0]), count))
        for chain in range(chains):
            streams[chain].extend(bit_of(chain, index) for index in range(count))

    extend("zeros", longest + 8, lambda chain, index: 0)
    marker = len(streams[0])
    extend("marker", longest + 8, lambda chain, index: 1 if index == 0 else 0)
    extend("flush 0011", 2 * longest + 8, lambda chain, index: (index >> 1) & 1)
    extend("ones", longest + 8, lambda chain, index: 1)

    # Load 0 into every reset synchronizer flop and 1 elsewhere, all chains ending together
    def synchronizer_load(chain, index):
        position = longest - 1 - index
        if position >= lengths[chain]:
            return 1
        return 0 if position in sync_positions[chain] else 1

    extend("zeros in synchronizers", longest, synchronizer_load)
    pause = len(streams[0]) - 1
    extend("ones", longest + 8, lambda chain, index: 1)
    extend("random", 2 * longest, lambda chain, index: generator.getrandbits(1))
    extend("zeros", longest + 8, lambda chain, index: 0)

    cycles = len(streams[0])
    digits = (chains + 3) // 4
    with open(os.path.join(out, "stimulus.hex"), "w") as stimulus, \
            open(os.path.join(out, "expected.hex"), "w") as expected, \
            open(os.path.join(out, "mask.hex"), "w") as mask:
        for cycle in range(cycles):
            word_in = word_expected = word_mask = 0
            for chain in range(chains):
                word_in |= streams[chain][cycle] << chain
                source = cycle - lengths[chain] + 1
                if source >= 0:
                    word_expected |= (streams[chain][source] ^ int(inverted[chain])) << chain
                    word_mask |= 1 << chain
            stimulus.write(f"{word_in:0{digits}x}\n")
            expected.write(f"{word_expected:0{digits}x}\n")
            mask.write(f"{word_mask:0{digits}x}\n")
    return cycles, marker, pause, phases


def main():
    parser = argparse.ArgumentParser(
        description="Trace every scan chain of the placed netlists, shift patterns through them in "
        "Verilator in shift mode, and compare what comes out.")
    parser.add_argument("--level", choices=("top", "partition"), default="top")
    parser.add_argument("--top-odb", default="build/sqm_top/3_place.odb")
    parser.add_argument("--top-netlist")
    parser.add_argument("--partition-odb", default="build/sqm_corr/3_place.odb")
    parser.add_argument("--partition-netlist")
    parser.add_argument("--out", default="build/checks/scan_shift")
    parser.add_argument("--source", default=".", help="folder that holds the bench, the checkout by default")
    arguments = parser.parse_args()

    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
    out = arguments.out
    os.makedirs(out, exist_ok=True)
    start = time.time()
    bench, clock_gate_model = (os.path.normpath(os.path.join(arguments.source, path))
                               for path in (BENCH, CLOCK_GATE_MODEL))
    for path in (bench, clock_gate_model):
        if not os.path.isfile(path):
            say(f"FAIL {path} missing")
            print("SCAN SHIFT FAIL")
            return 1
    say(f"bench {bench}")

    # Write the netlists
    partition_netlist = arguments.partition_netlist
    if not partition_netlist:
        partition_netlist = os.path.join(out, "sqm_corr.v")
        write_netlist(arguments.partition_odb, partition_netlist, out)
    files = [partition_netlist]
    if arguments.level == "top":
        top_netlist = arguments.top_netlist
        if not top_netlist:
            top_netlist = os.path.join(out, "sqm_top.v")
            write_netlist(arguments.top_odb, top_netlist, out)
        files.append(top_netlist)
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        say(f"FAIL {', '.join(missing)} missing")
        print("SCAN SHIFT FAIL")
        return 1

    # Trace the chains, the partition's first
    say(f"tracing chains in {', '.join(files)}")
    partition_module = read_netlist(partition_netlist)[PARTITION]
    partition_traced, problems = trace_level(partition_module, PARTITION_CHAINS, {}, PARTITION)
    if arguments.level == "top":
        partition_chains = {index: chain for index, chain in enumerate(partition_traced) if chain}
        top_module = read_netlist(top_netlist)["sqm_top"]
        traced, top_problems = trace_level(top_module, TOP_CHAINS, partition_chains, "sqm_top")
        problems += top_problems
    else:
        traced = partition_traced
    for problem in problems:
        say(f"FAIL {problem}")

    lengths = []
    sync_positions = []
    inverted = []
    for chain, result in enumerate(traced):
        if result is None:
            lengths.append(0)
            sync_positions.append(set())
            inverted.append(False)
            continue
        elements, lockups, parity = result
        positions = {position for position, name in enumerate(elements) if RESET_SYNC.search(name)}
        lengths.append(len(elements))
        sync_positions.append(positions)
        inverted.append(parity)
        say(f"chain {chain}: {len(elements)} registers, {lockups} lockup latches, "
            f"{len(positions)} reset synchronizer flops{', inverting' if parity else ''}")
    if problems or min(lengths) == 0:
        say(f"{time.time() - start:.0f} s")
        print("SCAN SHIFT FAIL")
        return 1

    # Write the tables
    cycles, marker, pause, phases = build_tables(lengths, sync_positions, inverted, out)
    for name, first, count in phases:
        say(f"phase {name}: cycles {first} to {first + count - 1}")

    # Build the cell models from the Liberty file, leaving out the clock gate
    cells = os.path.join(out, "cells.v")
    if not os.path.exists(cells):
        say("writing cell models from the Liberty file")
        if run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {LIBERTY}; write_verilog -noattr {cells}"],
               os.path.join(out, "cells.log")) != 0:
            print("SCAN SHIFT FAIL")
            return 1

    # Build the bench in Verilator
    say("building the bench in Verilator")
    build_start = time.time()
    defines = ["-DPARTITION"] if arguments.level == "partition" else []
    objects = os.path.join(out, f"obj_{arguments.level}")
    command = ["verilator", "--binary", "--timing", "-j", "4", "--threads", "1", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-TIMESCALEMOD", "-Wno-SPECIFYIGN", "-Wno-MULTIDRIVEN", "-Wno-LATCH",
               "-Wno-COMBDLY", "-Wno-UNOPTFLAT", "-CFLAGS", "-O1", "--top-module", "scan_shift_tb",
               "-Mdir", objects] + defines + [bench, clock_gate_model, cells] + SRAM_MODELS + files
    if run(command, os.path.join(out, f"verilator_{arguments.level}.log")) != 0:
        say(f"Verilator failed, see {out}/verilator_{arguments.level}.log")
        print("SCAN SHIFT FAIL")
        return 1
    say(f"built in {time.time() - build_start:.0f} s")

    # Shift
    say(f"shifting {cycles} cycles")
    simulation_start = time.time()
    log = os.path.join(out, f"simulation_{arguments.level}.log")
    run([os.path.join(objects, "Vscan_shift_tb"), f"+folder={out}", f"+cycles={cycles}", f"+marker={marker}",
         f"+pause={pause}", "+pause_cycles=20"], log)
    with open(log) as handle:
        lines = handle.read().splitlines()
    say(f"simulated in {time.time() - simulation_start:.0f} s")

    # Compare measured lengths with the traced ones and place each mismatch in its phase
    failed = not any(line == "SCAN SHIFT PASS" for line in lines)
    for line in lines:
        chain_line = re.match(r"CHAIN (\d+) length (-?\d+) mismatches (\d+)", line)
        mismatch = re.match(r"MISMATCH cycle (\d+) chain (\d+)", line)
        if chain_line:
            chain, length, count = (int(value) for value in chain_line.groups())
            verdict = "ok" if length == lengths[chain] and count == 0 else "FAIL"
            failed |= verdict != "ok"
            say(f"chain {chain}: length {length} measured, {lengths[chain]} traced, {count} mismatches, {verdict}")
        elif mismatch:
            cycle, chain = int(mismatch.group(1)), int(mismatch.group(2))
            name = [phase for phase, first, count in phases if first <= cycle - lengths[chain] + 1 < first + count]
            say(f"{line} (bit shifted in during {name[0] if name else 'the start'})")
        elif line.startswith("scan_shift:"):
            print(line)
    say(f"{time.time() - start:.0f} s")
    print("SCAN SHIFT FAIL" if failed else "SCAN SHIFT PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
