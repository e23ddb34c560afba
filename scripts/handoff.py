#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import shutil
import subprocess
import sys

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
MODES = ("func", "shift")


def fail(message):
    sys.exit(f"handoff: {message}")


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(chunk)
    return hasher.hexdigest()


def present(path):
    return os.path.isfile(path) and os.path.getsize(path) > 0


def collect(args):
    level = args.level
    design = args.design
    results = args.results
    signoff = args.signoff
    odb = os.path.join(results, "6_final.odb")
    report_path = os.path.join(signoff, "report.json")

    # inputs
    copies = []
    copies.append((f"{results}/6_final.gds", f"{level}.gds", "gds", {}))
    copies.append((f"{results}/6_final.v", f"{level}.v", "netlist", {}))
    if not args.chip:
        copies.append((f"{results}/{design}.lef", f"{level}.lef", "lef", {}))
        for corner in CORNERS:
            copies.append((f"{results}/{design}_{corner}.lib", f"{level}_{corner}.lib", "liberty", {"corner": corner}))
    for corner, name in CORNERS.items():
        copies.append((f"{signoff}/parasitics/{name}.spef", f"{level}_{corner}.spef", "spef", {"corner": corner}))
    for mode in MODES:
        copies.append((f"constraints/{design}_{mode}.sdc", f"{level}_{mode}.sdc", "sdc", {"mode": mode}))
    missing = [path for path in [odb, report_path] + [copy[0] for copy in copies] if not present(path)]
    if missing:
        fail(f"{level}: missing inputs\n  " + "\n  ".join(missing))

    # The flow writes the partition's views at the tree stage first and again
    # once it is routed, under the same names, so views older than the routed
    # database are the trial ones.
    for source, _, view, _ in copies:
        if view in ("gds", "lef", "liberty") and os.path.getmtime(source) < os.path.getmtime(odb):
            fail(f"{level}: {source} is older than {odb}")

    # parasitics only from a sign-off run that read this database. An ECO's
    # run also reads its [frozen] start, which has another name.
    with open(report_path) as stream:
        report = json.load(stream)
    read = [value for path, value in report.get("inputs", {}).items()
            if os.path.basename(path) == os.path.basename(odb)]
    if len(read) != 1:
        fail(f"{level}: {report_path} names {len(read)} databases called {os.path.basename(odb)}, not one")
    if read[0] != digest(odb):
        fail(f"{level}: the sign-off run in {signoff} read another database than {odb}")

    files = []
    for source, name, view, condition in copies:
        shutil.copyfile(source, os.path.join(args.out, name))
        files.append({"file": name, "level": level, "view": view, **condition, "source": source})

    # the chip's abstract and models, which handoff_views.tcl writes next
    if args.chip:
        files.append({"file": f"{level}.lef", "level": level, "view": "lef", "source": odb})
        for corner in CORNERS:
            spef = f"{args.out}/{level}_{corner}.spef"
            files.append({"file": f"{level}_{corner}.lib", "level": level, "view": "liberty", "corner": corner,
                          "source": f"{odb} {spef} constraints/{design}_func.sdc"})

    record = {"level": level, "design": design, "results": results, "signoff": signoff,
              "verdict": report.get("verdict", "unknown"), "files": files}
    os.makedirs(os.path.join(args.out, "logs"), exist_ok=True)
    with open(os.path.join(args.out, "logs", f"{level}.json"), "w") as stream:
        json.dump(record, stream, indent=1)
    print(f"handoff: {level} collected, sign-off verdict {record['verdict']} in {signoff}")


def git(*words):
    run = subprocess.run(["git", *words], capture_output=True, text=True)
    if run.returncode != 0:
        fail(f"git {' '.join(words)} failed: {run.stderr.strip()}")
    return run.stdout


def manifest(args):
    levels = []
    for level in args.levels:
        path = os.path.join(args.out, "logs", f"{level}.json")
        if not present(path):
            fail(f"{level} was not collected ({path} is missing)")
        with open(path) as stream:
            levels.append(json.load(stream))

    files = []
    for record in levels:
        for entry in record.pop("files"):
            path = os.path.join(args.out, entry["file"])
            if not present(path):
                fail(f"{path} is listed for {entry['level']} but was not written")
            files.append({**entry, "bytes": os.path.getsize(path), "sha256": digest(path)})

    # the commit and state of the checkout that made the hand-off
    commit = git("rev-parse", "HEAD").strip()
    dirty = git("status", "--porcelain") != ""
    with open(os.path.join(args.out, "manifest.json"), "w") as stream:
        json.dump({"commit": commit, "dirty": dirty, "levels": levels, "files": files}, stream, indent=1)
        stream.write("\n")

    print(f"{'file':32} {'bytes':>12}  source")
    for entry in files:
        print(f"{entry['file']:32} {entry['bytes']:>12,}  {entry['source']}")
    print(f"handoff: {len(files)} files, commit {commit}{' with local changes' if dirty else ''}")


parser = argparse.ArgumentParser()
steps = parser.add_subparsers(dest="step", required=True)
step = steps.add_parser("collect")
step.add_argument("--level", required=True)
step.add_argument("--design", required=True)
step.add_argument("--results", required=True)
step.add_argument("--signoff", required=True)
step.add_argument("--out", required=True)
step.add_argument("--chip", action="store_true")
step.set_defaults(run=collect)
step = steps.add_parser("manifest")
step.add_argument("--out", required=True)
step.add_argument("levels", nargs="+")
step.set_defaults(run=manifest)
arguments = parser.parse_args()
arguments.run(arguments)
