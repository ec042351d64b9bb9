#!/usr/bin/env python3
# Hand-off package

import argparse
import datetime
import glob
import hashlib
import json
import os
import shutil
import subprocess
import sys
import zlib

PROJECT_DIR = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
PARTITIONS = ["lbs_tile", "lbs_reorder"]
LEVELS = PARTITIONS + ["lbs_slice"]
VIEW_CORNERS = ["slow", "typical", "fast"]
SIGNOFF_CORNERS = ["SS", "TT", "FF"]
MODES = ["func", "shift"]
CHUNK = 1 << 22


class Problems:
    def __init__(self):
        self.messages = []

    def add(self, message):
        print(f"  error: {message}")
        self.messages.append(message)


def stamp(path):
    moment = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    return moment.strftime("%Y-%m-%dT%H:%M:%SZ")


hashes = {}


def sha256(path):
    if path not in hashes:
        digest = hashlib.sha256()
        with open(path, "rb") as file:
            for block in iter(lambda: file.read(CHUNK), b""):
                digest.update(block)
        hashes[path] = digest.hexdigest()
    return hashes[path]


# Name a path from the project's root where it lies inside the checkout
def shown(path):
    relative = os.path.relpath(path, PROJECT_DIR)
    return path if relative.startswith("..") else relative


def git(*args):
    return subprocess.run(["git", "-C", PROJECT_DIR, *args], capture_output=True, text=True, check=True).stdout


# Results, logs and sign-off run of one level
class Level:
    def __init__(self, source, level):
        self.name = level
        self.results = os.path.join(source, level, "results", "asap7", level, "base")
        self.logs = os.path.join(source, level, "logs", "asap7", level, "base")
        self.reports = os.path.join(source, level, "reports")
        self.run = os.path.join(source, "signoff", level)
        self.database = os.path.join(self.results, "6_final.odb")

    # Kind, source, name in the package, what made it and the target that builds it
    def files(self):
        level = self.name
        finish = f"finish-{level}"
        rows = [
            ("gds", os.path.join(self.results, "6_final.gds"), f"{level}.gds",
             ("log", os.path.join(self.logs, "6_1_merge.log")), finish),
            ("netlist", os.path.join(self.results, "6_final.v"), f"{level}.v",
             ("log", os.path.join(self.logs, "6_report.log")), finish),
        ]
        if level in PARTITIONS:
            abstract = f"abstract-{level}"
            # Every view session writes the LEF, so the last one (fast) made it
            rows.append(("lef", os.path.join(self.results, f"{level}.lef"), f"{level}.lef",
                         ("log", os.path.join(self.reports, "abstract_fast.log")), abstract))
            for corner in VIEW_CORNERS:
                rows.append(("liberty", os.path.join(self.results, f"{level}_{corner}.lib"), f"{level}_{corner}.lib",
                             ("log", os.path.join(self.reports, f"abstract_{corner}.log")), abstract))
            rows.append(("clock", os.path.join(self.results, f"{level}_clock.txt"), f"{level}_clock.txt",
                         ("log", os.path.join(self.reports, "abstract_slow.log")), abstract))
        signoff = f"signoff-{level}"
        for corner in SIGNOFF_CORNERS:
            rows.append(("spef", os.path.join(self.run, "parasitics", f"{corner}.spef"), f"{level}_{corner}.spef",
                         ("signoff", self.run), signoff))
        for mode in MODES:
            for corner in SIGNOFF_CORNERS:
                rows.append(("sdc", os.path.join(self.run, "timing", mode, corner, "effective.sdc"),
                             f"{level}_{mode}_{corner}.sdc", ("signoff", self.run), signoff))
        return rows


def read_report(run):
    with open(os.path.join(run, "report.json")) as file:
        return json.load(file)


# Compare a run's inputs with the checkout and the packaged build files
def check_inputs(problems, run, report, expected):
    inputs = report.get("inputs", {})
    compared = 0
    for name, digest in sorted(inputs.items()):
        if name.startswith("build/") or os.path.isabs(name):
            continue
        compared += 1
        path = os.path.join(PROJECT_DIR, name)
        if not os.path.isfile(path):
            problems.add(f"{run} read {name}, which this checkout does not have")
        elif sha256(path) != digest:
            problems.add(f"{run} read another {name} than this checkout holds")
    for name, (path, target, needed) in sorted(expected.items()):
        if name not in inputs:
            if needed:
                problems.add(f"{run} did not read {name}: run make {target}")
        elif os.path.isfile(path) and sha256(path) != inputs[name]:
            problems.add(f"{run} judged another {name} than the one built: run make {target}")
    return compared


# Sign-off runs of a level that read its layout
def verdicts(source, level, layout):
    runs = []
    for path in sorted(glob.glob(os.path.join(source, "signoff", "*", "report.json"))):
        report = json.load(open(path))
        if report.get("name") != level:
            continue
        inputs = report.get("inputs", {})
        if not any(inputs.get(name) == digest for name, digest in layout.items()):
            continue
        checks = {}
        for check, result in report.get("checks", {}).items():
            checks.setdefault(result.get("status", "unknown"), []).append(check)
        runs.append({
            "run": shown(os.path.dirname(path)),
            "ended": stamp(path),
            "signoff_version": report.get("version"),
            "verdict": report.get("verdict"),
            "release": report.get("release"),
            "checks": checks,
            "not_run": report.get("not_run", []),
        })
    runs.sort(key=lambda run: run["ended"])
    return runs


# Copy a file with its SHA-256 and its gzip -9 size
def copy(source, target, gzip_size):
    digest = hashlib.sha256()
    compressor = zlib.compressobj(9, zlib.DEFLATED, 31) if gzip_size else None
    compressed = 0
    with open(source, "rb") as reader, open(target, "wb") as writer:
        for block in iter(lambda: reader.read(CHUNK), b""):
            digest.update(block)
            writer.write(block)
            if compressor:
                compressed += len(compressor.compress(block))
    if compressor:
        compressed += len(compressor.flush())
    return digest.hexdigest(), compressed


# Partition views that the top reads
def copy_views(problems, source, target):
    pairs = []
    for level in PARTITIONS:
        for kind, path, name, _, make_target in Level(source, level).files():
            if kind not in ("lef", "liberty"):
                continue
            if not os.path.isfile(path):
                problems.add(f"{path} is missing: run make {make_target}")
            pairs.append((path, os.path.join(target, name)))
    if problems.messages:
        return
    os.makedirs(target, exist_ok=True)
    for path, copied in pairs:
        shutil.copyfile(path, copied)
        print(f"  {copied}")


def main():
    parser = argparse.ArgumentParser(description="Collect the hand-off package of every level")
    parser.add_argument("--source", default=os.path.join(PROJECT_DIR, "build"),
                        help="build folder to package; it is only read")
    parser.add_argument("--out", default=os.path.join(PROJECT_DIR, "build", "handoff"))
    parser.add_argument("--check", action="store_true", help="check the inputs and write nothing")
    parser.add_argument("--views", metavar="DIR", help="only copy the partitions' LEF and Liberty views into DIR")
    args = parser.parse_args()
    source = os.path.abspath(args.source)
    problems = Problems()

    # Copy the committed views only
    if args.views:
        print(f"handoff: views of {', '.join(PARTITIONS)} from {source}")
        copy_views(problems, source, args.views)
        if problems.messages:
            print(f"FAIL handoff: {len(problems.messages)} problems, no view copied")
            sys.exit(1)
        print(f"PASS handoff: views copied to {args.views}")
        return

    # Record the checkout
    print(f"handoff: checkout {PROJECT_DIR}")
    commit = git("rev-parse", "HEAD").strip()
    dirty = [line[3:] for line in git("status", "--porcelain", "--untracked-files=no").splitlines()]
    print(f"  commit {commit}")
    for name in dirty:
        problems.add(f"{name} differs from commit {commit[:7]}: commit it before the hand-off")

    # Check every level's files and runs
    levels = {level: Level(source, level) for level in LEVELS}
    rows = []
    summary = {}
    for level, paths in levels.items():
        print(f"handoff: {level} from {source}")
        for kind, path, name, made_by, target in paths.files():
            if not os.path.isfile(path):
                problems.add(f"{path} is missing: run make {target}")
                continue
            if made_by[0] == "log" and not os.path.isfile(made_by[1]):
                problems.add(f"{made_by[1]}, the log that names the run of {path}, is missing: run make {target}")
                continue
            rows.append((level, kind, path, name, made_by))
        report_path = os.path.join(paths.run, "report.json")
        if not os.path.isfile(report_path):
            problems.add(f"{report_path} is missing: run make signoff-{level}")
            continue
        if not os.path.isfile(paths.database):
            problems.add(f"{paths.database} is missing: run make finish-{level}")
            continue
        report = read_report(paths.run)

        # The run judged this layout
        prefix = f"build/{level}/results/asap7/{level}/base"
        expected = {
            f"{prefix}/6_final.odb": (paths.database, f"signoff-{level}", True),
            f"{prefix}/6_final.gds": (os.path.join(paths.results, "6_final.gds"), f"signoff-{level}", False),
        }

        # The top was judged on the partitions' views and layouts that are packaged
        if level == "lbs_slice":
            for block in PARTITIONS:
                block_prefix = f"build/{block}/results/asap7/{block}/base"
                block_results = levels[block].results
                expected[f"{block_prefix}/6_final.gds"] = (os.path.join(block_results, "6_final.gds"), "signoff-lbs_slice", True)
                for view in [".lef"] + [f"_{corner}.lib" for corner in VIEW_CORNERS]:
                    expected[f"{block_prefix}/{block}{view}"] = (os.path.join(block_results, f"{block}{view}"), "signoff-lbs_slice", True)
        sources_checked = check_inputs(problems, paths.run, report, expected)

        # The views come from the routed partition
        if level in PARTITIONS:
            clock = os.path.join(paths.results, f"{level}_clock.txt")
            if os.path.isfile(clock):
                with open(clock) as file:
                    origin = [line.split()[1].rstrip(",") for line in file if line.startswith("source ")]
                if origin != ["6_final"]:
                    problems.add(f"{clock} names the views' source {origin or 'nowhere'}, not 6_final: run make abstract-{level}")
            for corner in VIEW_CORNERS:
                view = os.path.join(paths.results, f"{level}_{corner}.lib")
                if os.path.isfile(view) and os.path.getmtime(view) < os.path.getmtime(paths.database):
                    problems.add(f"{view} is older than {paths.database}: run make abstract-{level}")

        # Every run of this level on this layout
        layout = {f"{prefix}/6_final.odb": sha256(paths.database)}
        gds = os.path.join(paths.results, "6_final.gds")
        if os.path.isfile(gds):
            layout[f"{prefix}/6_final.gds"] = sha256(gds)
        runs = verdicts(source, level, layout)
        for run in runs:
            print(f"  {run['run']}: {run['verdict']}")
        first_log = os.path.join(paths.logs, "1_1_yosys_canonicalize.log")
        last_log = os.path.join(paths.logs, "6_report.log")
        summary[level] = {
            "flow": {
                "logs": shown(paths.logs),
                "started": stamp(first_log) if os.path.isfile(first_log) else None,
                "ended": stamp(last_log) if os.path.isfile(last_log) else None,
            },
            "database": {"path": shown(paths.database), "sha256": sha256(paths.database)},
            "sources_checked": sources_checked,
            "signoff": runs,
        }

    if problems.messages:
        print(f"FAIL handoff: {len(problems.messages)} problems, nothing written")
        sys.exit(1)
    if args.check:
        print(f"PASS handoff: {len(rows)} files of {len(LEVELS)} levels are ready, nothing written (--check)")
        return

    # Start from an empty package
    out = os.path.abspath(args.out)
    if os.path.exists(out):
        if os.listdir(out) and not os.path.isfile(os.path.join(out, "manifest.json")):
            print(f"FAIL handoff: {out} holds files but no manifest.json, so it is left as it is")
            sys.exit(1)
        shutil.rmtree(out)
    os.makedirs(out)

    # Copy and record each file
    entries = []
    for level, kind, path, name, made_by in rows:
        os.makedirs(os.path.join(out, level), exist_ok=True)
        target = os.path.join(out, level, name)
        digest, compressed = copy(path, target, kind == "gds")
        if digest != sha256(path):
            print(f"FAIL handoff: {path} changed while it was copied")
            sys.exit(1)
        if made_by[0] == "log":
            run = {"log": shown(made_by[1]), "ended": stamp(made_by[1])}
        else:
            report = read_report(made_by[1])
            run = {"signoff": shown(made_by[1]), "signoff_version": report.get("version"),
                   "verdict": report.get("verdict"), "ended": stamp(os.path.join(made_by[1], "report.json"))}
        entry = {"path": f"{level}/{name}", "level": level, "kind": kind, "size": os.path.getsize(target),
                 "sha256": digest, "commit": commit, "source": shown(path), "made_by": run}
        if kind == "gds":
            entry["gzip9_size"] = compressed
            summary[level]["gds_gzip9_size"] = compressed
        entries.append(entry)
        print(f"  {entry['path']}: {entry['size']} bytes")

    # Write the manifest and the checksums
    manifest = {
        "generator": "flow/scripts/handoff.py, run by make handoff; do not edit",
        "commit": commit,
        "created": datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%dT%H:%M:%SZ"),
        "source": shown(source),
        "levels": summary,
        "files": entries,
    }
    with open(os.path.join(out, "manifest.json"), "w") as file:
        json.dump(manifest, file, indent=2)
        file.write("\n")
    with open(os.path.join(out, "SHA256SUMS"), "w") as file:
        for entry in entries:
            file.write(f"{entry['sha256']}  {entry['path']}\n")
    total = sum(entry["size"] for entry in entries)
    compressed = sum(entry.get("gzip9_size", 0) for entry in entries)
    print(f"handoff: GDS of the three levels {compressed} bytes with gzip -9")
    print(f"PASS handoff: {len(entries)} files, {total} bytes, in {out} (commit {commit[:7]})")


if __name__ == "__main__":
    main()
