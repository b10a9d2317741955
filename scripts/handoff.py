#!/usr/bin/env python3
"""Hand-off of both levels"""

import argparse
import concurrent.futures
import filecmp
import hashlib
import os
import shutil
import subprocess
import sys
import time
import tomllib

CORNERS = ("slow", "typical", "fast")
OPENROAD = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1"]


def say(text):
    sys.stdout.write(f"handoff: {text}\n")
    sys.stdout.flush()


def fail(text):
    say(text)
    say("FAIL")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*args):
    return subprocess.run(["git", *args], capture_output=True, text=True, check=True).stdout.strip()


def level_settings(level, build_root, config):
    """Return a level's sign-off configuration with the build folder filled in."""
    if not os.path.isfile(config):
        fail(f"{level}: no sign-off configuration {config}")
    say(f"{level}: files as {config} names them")
    with open(config, "rb") as handle:
        settings = tomllib.load(handle)

    def resolve(path):
        return path.replace("$build", build_root)

    files = {key: resolve(value) for key, value in settings["files"].items()}
    modes = []
    for mode in settings["mode"]:
        if len(mode["sdc"]) != 1 or mode.get("vars"):
            fail(f"{config}: mode {mode['name']} must name one SDC file and no variables")
        modes.append((mode["name"], mode["sdc"][0]))
    blocks = {}
    for macro in settings.get("macro", []):
        if "lef" in macro:
            blocks[macro["name"]] = {
                "lef": resolve(macro["lef"]),
                "gds": resolve(macro["gds"]),
                "lib": {corner: resolve(path) for corner, path in macro["lib"].items()},
            }
    return {"odb": files["odb"], "gds": files["gds"], "modes": modes, "blocks": blocks}


def drop_repeated_modes(level, modes):
    """Keep a mode only where its constraints differ from an earlier mode's."""
    kept = []
    for name, sdc in modes:
        same = [other for other, other_sdc in kept if filecmp.cmp(sdc, other_sdc, shallow=False)]
        if same:
            say(f"{level}: {name} constraints are those of {same[0]}, no timing view of their own")
            continue
        kept.append((name, sdc))
    return kept


def check_result_age(path, databases, label):
    """Fail on a check result older than a final database it was made from."""
    for database in databases:
        if os.path.getmtime(path) < os.path.getmtime(database):
            fail(f"{label}: {path} is older than {database}; run the check again")


def run_session(name, command, environment, log):
    say(f"{name}: running")
    start = time.time()
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                env={**os.environ, **environment}).returncode
    if status != 0:
        with open(log) as handle:
            sys.stdout.write("".join(handle.readlines()[-15:]))
        say(f"{name}: failed, see {log}")
        return False
    say(f"{name}: done in {time.time() - start:.0f} s")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build-root", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--levels", nargs="+", default=["sqm_corr", "sqm_top"])
    parser.add_argument("--crossings", required=True)
    parser.add_argument("--divider-phase", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--signoff-run", action="append", default=[], metavar="LEVEL=FOLDER",
                        help="a level's sign-off output, whose constraints as resolved are handed off")
    parser.add_argument("--config", action="append", default=[], metavar="LEVEL=FILE",
                        help="a level's sign-off configuration, signoff/LEVEL.toml by default")
    args = parser.parse_args()
    signoff_runs = dict(item.split("=", 1) for item in args.signoff_run)
    configs = dict(item.split("=", 1) for item in args.config)

    if not args.run.strip() or any(character.isspace() for character in args.run):
        fail(f"the run name '{args.run}' must be one word")
    build_root = args.build_root.rstrip("/")
    out = args.out.rstrip("/")
    partial = out + ".partial"
    work = out + ".work"

    # Collect the inputs of each level as sign-off names them
    levels = {level: level_settings(level, build_root, configs.get(level, f"signoff/{level}.toml"))
              for level in args.levels}
    inputs = []
    for level, settings in levels.items():
        build_dir = os.path.dirname(settings["odb"])
        settings["build_dir"] = build_dir
        settings["spef"] = os.path.join(build_dir, "6_final.spef")
        settings["netlist"] = os.path.join(build_dir, "6_final.v")
        inputs += [settings["odb"], settings["gds"], settings["spef"], settings["netlist"]]
        inputs += [sdc for name, sdc in settings["modes"]]
        for block in settings["blocks"].values():
            inputs += [block["lef"], block["gds"], *block["lib"].values()]
    crossing_files = sorted(os.listdir(args.crossings)) if os.path.isdir(args.crossings) else []
    inputs += [os.path.join(args.crossings, "crossings.txt")]
    divider_files = ["simulation.log", "files.f"]
    inputs += [os.path.join(args.divider_phase, name) for name in divider_files]
    inputs += ["runs/runs.csv"]

    # Constraints as sign-off resolved them at each mode and corner, with the port budgets'
    # reference pins written out, so that they read without the sign-off command's procedures
    resolved = {}
    for level, settings in levels.items():
        if level not in signoff_runs:
            fail(f"no sign-off run named for {level} (--signoff-run {level}=FOLDER)")
        for mode, sdc in settings["modes"]:
            folder = os.path.join(signoff_runs[level], "timing", mode)
            corners = sorted(os.listdir(folder)) if os.path.isdir(folder) else []
            if len(corners) != len(CORNERS):
                inputs.append(os.path.join(folder, "CORNER", "effective.sdc"))
            for corner in corners:
                path = os.path.join(folder, corner, "effective.sdc")
                inputs.append(path)
                resolved[f"{level}/{level}_{mode}_{corner}.resolved.sdc"] = path

    # Stop on any missing input, after naming every one
    missing = [path for path in dict.fromkeys(inputs) if not os.path.isfile(path)]
    for path in missing:
        say(f"missing input: {path}")
    if missing:
        fail(f"{len(missing)} inputs missing")
    say(f"{len(set(inputs))} inputs present")

    # Hold the check results to the final netlists and databases they must describe
    databases = [settings["odb"] for settings in levels.values()]
    netlists = [settings["netlist"] for settings in levels.values()]
    check_result_age(os.path.join(args.crossings, "crossings.txt"), databases, "crossings")
    check_result_age(os.path.join(args.divider_phase, "simulation.log"), netlists, "divider phase")
    with open(os.path.join(args.divider_phase, "files.f")) as handle:
        simulated = {os.path.realpath(line.strip()) for line in handle if line.strip()}
    for netlist in netlists:
        if os.path.realpath(netlist) not in simulated:
            fail(f"divider phase: {args.divider_phase}/files.f does not name {netlist}")
    with open(os.path.join(args.crossings, "crossings.txt")) as handle:
        say(f"crossings: {handle.read().strip().splitlines()[-1]}")
    with open(os.path.join(args.divider_phase, "simulation.log")) as handle:
        verdict = [line.strip() for line in handle if line.startswith("DIVIDER PHASE")]
    say(f"divider phase on the final netlists: {verdict[-1] if verdict else 'no verdict line'}")

    # Start from empty folders
    for folder in (partial, work):
        shutil.rmtree(folder, ignore_errors=True)
    if os.path.exists(out):
        say(f"removing the previous hand-off {out}")
        shutil.rmtree(out)
    os.makedirs(os.path.join(partial, "logs"))
    os.makedirs(work)

    # List the OpenROAD sessions: abstract and netlists of each level, and a timing view for
    # each mode and corner, each corner in a session of its own
    sessions = []
    for level, settings in levels.items():
        os.makedirs(os.path.join(partial, level))
        base = {"BLOCK": level, "BUILD_DIR": settings["build_dir"], "BUILD_ROOT": build_root,
                "THREADS": "1", "HANDOFF_DATABASE": settings["odb"]}
        sessions.append((f"{level} abstract", {**base, "HANDOFF_VIEW": "abstract",
                                                "HANDOFF_OUT": os.path.join(work, f"{level}.lef")}))
        sessions.append((f"{level} netlists", {**base, "HANDOFF_VIEW": "netlist",
                                                "HANDOFF_OUT": os.path.join(partial, level, level)}))
        settings["timing_modes"] = drop_repeated_modes(level, settings["modes"])
        for mode, sdc in settings["timing_modes"]:
            for corner in CORNERS:
                stage = os.path.join(work, f"{level}.{mode}.{corner}")
                os.makedirs(stage)
                os.symlink(os.path.abspath(settings["spef"]), os.path.join(stage, "6_final.spef"))
                sessions.append((f"{level} {mode} {corner}", {
                    **base, "HANDOFF_VIEW": "timing", "HANDOFF_MODE": mode, "HANDOFF_CORNER": corner,
                    "HANDOFF_SDC": sdc, "HANDOFF_SPEF": os.path.join(stage, "6_final.spef"),
                    "HANDOFF_OUT": os.path.join(partial, level, f"{level}_{mode}_{corner}.lib")}))

    # Run them, a few at a time
    say(f"{len(sessions)} OpenROAD sessions, {args.jobs} at a time")
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_session, name, OPENROAD + ["scripts/handoff.tcl"], environment,
                               os.path.join(partial, "logs", name.replace(" ", "_") + ".log"))
                   for name, environment in sessions]
        failed = sum(not future.result() for future in futures)
    if failed:
        fail(f"{failed} of {len(sessions)} sessions failed")

    # Copy the layouts and the constraints, and each level's abstract: a partition's from the
    # flow, which must be the one that its final database gives, since the top was routed
    # against it, and the top's as written here
    partitions = {name: block for settings in levels.values() for name, block in settings["blocks"].items()}
    sources = {}
    for level, settings in levels.items():
        copies = {f"{level}/{level}.gds": settings["gds"]}
        for mode, sdc in settings["modes"]:
            copies[f"{level}/{level}_{mode}.sdc"] = sdc
        written = os.path.join(work, f"{level}.lef")
        if level in partitions:
            if not filecmp.cmp(written, partitions[level]["lef"], shallow=False):
                fail(f"{partitions[level]['lef']} differs from the abstract of {settings['odb']}; "
                     f"run make {level}-abstract")
            say(f"{partitions[level]['lef']} is the abstract of {settings['odb']}")
            if os.path.realpath(partitions[level]["gds"]) != os.path.realpath(settings["gds"]):
                fail(f"the top merges {partitions[level]['gds']}, not {settings['gds']}")
            copies[f"{level}/{level}.lef"] = partitions[level]["lef"]
        else:
            shutil.copyfile(written, os.path.join(partial, level, f"{level}.lef"))
        for target, source in copies.items():
            say(f"copying {source}")
            shutil.copyfile(source, os.path.join(partial, target))
            sources[target] = source

        # Parasitics as each corner's session scaled them; where the flow kept its own copy of
        # a corner, the two must agree
        mode = settings["timing_modes"][0][0]
        for corner in CORNERS:
            scaled = os.path.join(work, f"{level}.{mode}.{corner}", f"6_final.{corner}.spef")
            kept = os.path.join(settings["build_dir"], f"6_final.{corner}.spef")
            if os.path.isfile(kept):
                if not filecmp.cmp(scaled, kept, shallow=False):
                    fail(f"{kept} differs from {settings['spef']} scaled for the {corner} corner")
                say(f"{kept} agrees with the {corner} session's parasitics")
            shutil.copyfile(scaled, os.path.join(partial, level, f"{level}_{corner}.spef"))
            sources[f"{level}/{level}_{corner}.spef"] = f"{settings['spef']} scaled for {corner}"

    # Copy the resolved constraints
    for target, source in resolved.items():
        shutil.copyfile(source, os.path.join(partial, target))
        sources[target] = source
    say(f"copied {len(resolved)} resolved constraint files")

    # Copy the check results and the run table
    for name in crossing_files:
        path = os.path.join(args.crossings, name)
        if os.path.isfile(path):
            os.makedirs(os.path.join(partial, "checks", "crossings"), exist_ok=True)
            shutil.copyfile(path, os.path.join(partial, "checks", "crossings", name))
            sources[f"checks/crossings/{name}"] = path
    os.makedirs(os.path.join(partial, "checks", "divider_phase_netlist"))
    for name in divider_files:
        path = os.path.join(args.divider_phase, name)
        shutil.copyfile(path, os.path.join(partial, "checks", "divider_phase_netlist", name))
        sources[f"checks/divider_phase_netlist/{name}"] = path
    os.makedirs(os.path.join(partial, "runs"))
    shutil.copyfile("runs/runs.csv", os.path.join(partial, "runs", "runs.csv"))
    sources["runs/runs.csv"] = "runs/runs.csv"
    say("copied the layouts, constraints, check results and run table")

    # Manifest of every file with its run, commit and checksum
    commit = git("rev-parse", "HEAD")
    tree = "dirty" if git("status", "--porcelain") else "clean"
    say(f"commit {commit}, {tree} tree")
    rows = []
    for folder, names, files in os.walk(partial):
        for name in files:
            path = os.path.join(folder, name)
            relative = os.path.relpath(path, partial)
            rows.append((relative, sha256(path), str(os.path.getsize(path)), args.run, commit, tree,
                         sources.get(relative, "written")))
    rows.sort()
    with open(os.path.join(partial, "manifest.tsv"), "w") as handle:
        handle.write("file\tsha256\tbytes\trun\tcommit\ttree\tsource\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    say(f"manifest lists {len(rows)} files")

    os.rename(partial, out)
    shutil.rmtree(work)
    say(f"hand-off {args.run} in {out}")
    say("PASS")


if __name__ == "__main__":
    main()
