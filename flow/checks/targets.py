#!/usr/bin/env python3
# Targets that sign-off does not measure

import argparse
import os
import re
import shutil
import subprocess
import sys

PROJECT_DIR = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
LEVELS = ["lbs_tile", "lbs_reorder", "lbs_slice"]
PARTITIONS = ["lbs_tile", "lbs_reorder"]

# Targets of the specification
UTILISATION = {"lbs_tile": 47.0, "lbs_reorder": 52.0}
UTILISATION_BAND = 5.0
SLVT_LIMIT = 25.0
PERIOD_PS = 943.0
SKEW_LIMIT_PS = 0.05 * PERIOD_PS
ALIGNMENT_LIMIT_PS = 0.05 * PERIOD_PS
LATENCY_BOUNDS = {"ingress": 8, "read": 10, "credit": 5, "descriptor": 2}

# Stages with a clock tree, latest first
CLOCKED_STAGES = ["6_final", "5_route", "4_cts", "4_1_cts"]

MEASURE_TCL = r"""
# Cell areas and clocks of one level at one corner
read_db $::env(TARGET_DB)
set block [ord::get_db_block]
set units [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

# Sum the areas
set cells 0
set slvt_cells 0
set cell_area 0.0
set slvt_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_SL$} [$master getName]]} {
      incr slvt_cells
      set slvt_area [expr {$slvt_area + $area}]
    }
  }
}
set core [$block getCoreArea]
puts "TARGET area cells $cells slvt_cells $slvt_cells cell_um2 $cell_area slvt_um2 $slvt_area macro_um2 $macro_area core_um2 [expr {[$core dx] * [$core dy] / $units / $units}]"
if {![info exists ::env(TARGET_CORNER)]} {
  exit 0
}

# Time the clock tree at one corner
foreach lib $::env(TARGET_LIBS) {
  read_liberty $lib
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
# Estimate clock wires on M5, as the flow's tree does
set_wire_rc -clock -layer M5
if {[info exists ::env(TARGET_SPEF)]} {
  read_spef $::env(TARGET_SPEF)
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(TARGET_SDC)
set clock [lindex [all_clocks] 0]
set_propagated_clock $clock

# Take each register's clock latency from the arrival script that the constraints source
lassign [::clock_arrival::measure [get_name $clock]] name pins means
set latencies {}
dict for {pin corners} $pins {
  dict for {corner time} $corners {
    lappend latencies [sta::time_sta_ui $time]
  }
}
if {![llength $latencies]} {
  puts "TARGET error no register has a propagated clock"
  exit 1
}
set sorted [lsort -real $latencies]
set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
puts "TARGET latency registers [llength $latencies] min [lindex $sorted 0] mean $mean max [lindex $sorted end]"

# Take the clock pin arrival of each partition
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] in {lbs_tile lbs_reorder}} {
    set pin [get_pins [$inst getName]/clk]
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    dict for {corner time} [dict get $arrival [get_name $clock]] {
      puts "TARGET partition_clock [$inst getName] [[$inst getMaster] getName] [sta::time_sta_ui $time]"
    }
  }
}

# Report skew on timed paths
foreach check {setup hold} {
  sta::redirect_string_begin
  report_clock_skew -$check -digits 1
  set text [sta::redirect_string_end]
  puts $text
  # Leave the uncertainty out of the skew
  if {[regexp {(-?[\d.]+)\s+(?:setup|hold) skew} $text -> skew]
      && [regexp {(-?[\d.]+)\s+clock uncertainty} $text -> uncertainty]} {
    puts "TARGET skew $check [expr {$skew - $uncertainty}]"
  } else {
    puts "TARGET error report_clock_skew -$check gave no skew"
  }
}
"""


class Result:
    def __init__(self):
        self.rows = []
        self.misses = []

    def add(self, item, figure, limit, passed):
        self.rows.append((item, figure, limit, "pass" if passed else "FAIL"))
        if not passed:
            self.misses.append(f"{item}: {figure} against {limit}")

    def missing(self, item, reason):
        self.rows.append((item, "-", "-", "FAIL"))
        self.misses.append(f"{item}: {reason}")


def database(level, stage):
    return os.path.join(PROJECT_DIR, "build", level, "results", "asap7", level, "base", f"{stage}.odb")


def corner_libs(level, corner):
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    libs = []
    for vt in ("LVT", "RVT", "SLVT"):
        for group, stamp in (("AO", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"), ("OA", "211120.lib.gz"),
                             ("SEQ", "220123.lib"), ("SIMPLE", "211120.lib.gz")):
            libs.append(os.path.join(platform, "lib", "NLDM", f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_{stamp}"))
    for sram in ("fakeram_256x128", "fakeram7_64x256", "fakeram7_64x28"):
        libs.append(os.path.join(platform, "lib", "NLDM", f"{sram}.lib"))
    if level == "lbs_slice":
        view = "slow" if corner == "SS" else "fast"
        for partition in PARTITIONS:
            libs.append(database(partition, f"{partition}_{view}").replace(".odb", ".lib"))
    return libs


def measure(level, db, corner, out_dir):
    # Run one openroad session and return its TARGET lines
    script = os.path.join(out_dir, "measure.tcl")
    with open(script, "w") as stream:
        stream.write(MEASURE_TCL)
    environment = dict(os.environ, TARGET_DB=db)
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    tag = "area"
    if corner:
        tag = corner
        libs = corner_libs(level, corner)
        absent = [lib for lib in libs if not os.path.exists(lib)]
        if absent:
            return None, f"{absent[0]} is missing"
        environment.update(TARGET_CORNER=corner, TARGET_LIBS=" ".join(libs),
                           TARGET_SDC=os.path.join(PROJECT_DIR, "constraints", level, "func.sdc"))
        spef = os.path.join(PROJECT_DIR, "build", "signoff", level, "parasitics", f"{corner}.spef")
        if db.endswith("6_final.odb") and os.path.exists(spef):
            environment["TARGET_SPEF"] = spef
    log = os.path.join(out_dir, f"{level}_{tag}.log")
    print(f"targets: {level} {tag} from {os.path.relpath(db, PROJECT_DIR)}")
    with open(log, "w") as stream:
        status = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", script],
                                env=environment, stdout=stream, stderr=subprocess.STDOUT).returncode
    lines = {}
    with open(log) as stream:
        for line in stream:
            if line.startswith("TARGET "):
                words = line.split()
                lines.setdefault(words[1], []).append(words[2:])
    if status != 0 or "error" in lines:
        reason = " ".join(lines["error"][0]) if "error" in lines else f"openroad stopped with status {status}"
        return None, f"{reason}, see {log}"
    return lines, None


def pairs(words):
    return {words[index]: float(words[index + 1]) for index in range(0, len(words) - 1, 2)}


def check_areas(result, out_dir, sources):
    for level in LEVELS:
        # Take the starting utilisation from the floorplan, before taps and repair buffers
        if level in UTILISATION:
            db = sources.get((level, "floorplan"), database(level, "2_1_floorplan"))
            if not os.path.exists(db):
                result.missing(f"{level} starting utilisation", f"{db} is missing")
            else:
                lines, error = measure(level, db, None, out_dir)
                if error:
                    result.missing(f"{level} starting utilisation", error)
                else:
                    # The plan sizes each outline from its cells and SRAMs together
                    area = pairs(lines["area"][0])
                    used = area["cell_um2"] + area["macro_um2"]
                    utilisation = 100.0 * used / area["core_um2"]
                    target = UTILISATION[level]
                    result.add(f"{level} starting utilisation (2_1_floorplan)",
                               f"{utilisation:.1f}% ({used:.0f} of {area['core_um2']:.0f} um2)",
                               f"{target:g}% +- {UTILISATION_BAND:g}",
                               abs(utilisation - target) <= UTILISATION_BAND)

        # Take the share of SLVT and the utilisation of the latest stage
        stage = latest_stage(level)
        db = sources.get((level, "latest"), database(level, stage) if stage else None)
        if db is None or not os.path.exists(db):
            result.missing(f"{level} SLVT share", "no placed database")
            continue
        lines, error = measure(level, db, None, out_dir)
        if error:
            result.missing(f"{level} SLVT share", error)
            continue
        area = pairs(lines["area"][0])
        name = os.path.basename(db)[:-4]
        cell_share = 100.0 * area["slvt_cells"] / area["cells"]
        area_share = 100.0 * area["slvt_um2"] / area["cell_um2"]
        result.add(f"{level} SLVT cells ({name})", f"{cell_share:.1f}% ({area['slvt_cells']:.0f} of {area['cells']:.0f})",
                   f"<= {SLVT_LIMIT:g}%", cell_share <= SLVT_LIMIT)
        result.add(f"{level} SLVT area ({name})", f"{area_share:.1f}% ({area['slvt_um2']:.0f} of {area['cell_um2']:.0f} um2)",
                   f"<= {SLVT_LIMIT:g}%", area_share <= SLVT_LIMIT)
        if level in UTILISATION:
            used = area["cell_um2"] + area["macro_um2"]
            result.rows.append((f"{level} utilisation ({name})", f"{100.0 * used / area['core_um2']:.1f}%", "reported", "-"))


def latest_stage(level):
    # A later stage older than the placement is from an earlier run
    placed = database(level, "3_place")
    if not os.path.exists(placed):
        return None
    for stage in ["6_final", "5_route", "4_cts"]:
        db = database(level, stage)
        if os.path.exists(db) and os.path.getmtime(db) >= os.path.getmtime(placed):
            return stage
    return "3_place"


def clock_stage(level):
    # A clock tree older than the placement is from an earlier run
    placed = database(level, "3_place")
    for stage in CLOCKED_STAGES:
        db = database(level, stage)
        if os.path.exists(db) and (not os.path.exists(placed) or os.path.getmtime(db) >= os.path.getmtime(placed)):
            return db
    return None


def check_clocks(result, out_dir, sources, corners):
    insertion = {}
    for level in LEVELS:
        db = sources.get((level, "clock"), clock_stage(level))
        if db is None:
            result.missing(f"{level} clock tree", "no clock tree database newer than 3_place.odb")
            continue
        if not os.path.exists(db):
            result.missing(f"{level} clock tree", f"{db} is missing")
            continue
        name = os.path.basename(db)[:-4]
        for corner in corners:
            lines, error = measure(level, db, corner, out_dir)
            if error:
                result.missing(f"{level} clock at {corner}", error)
                continue
            latency = pairs(lines["latency"][0])
            insertion[(level, corner)] = latency["mean"]
            for check, value in lines.get("skew", []):
                skew = abs(float(value))
                result.add(f"{level} {check} skew at {corner} ({name})", f"{skew:.1f} ps", f"<= {SKEW_LIMIT_PS:.0f} ps",
                           skew <= SKEW_LIMIT_PS)
            result.rows.append((f"{level} insertion at {corner} ({name})",
                                f"{latency['min']:.1f} / {latency['mean']:.1f} / {latency['max']:.1f} ps",
                                "min / mean / max", "-"))
            for words in lines.get("partition_clock", []):
                instance, partition, arrival = words[0], words[1], float(words[2])
                insertion[(instance, partition, corner)] = arrival

    # The top's registers must be balanced to each partition's registers
    for key, arrival in sorted(insertion.items()):
        if len(key) != 3:
            continue
        instance, partition, corner = key
        if (partition, corner) not in insertion or ("lbs_slice", corner) not in insertion:
            continue
        partition_mean = arrival + insertion[(partition, corner)]
        offset = partition_mean - insertion[("lbs_slice", corner)]
        result.add(f"{instance} registers against the top's at {corner}", f"{offset:+.1f} ps",
                   f"within {ALIGNMENT_LIMIT_PS:.0f} ps", abs(offset) <= ALIGNMENT_LIMIT_PS)


def check_latency(result, path):
    if not os.path.exists(path):
        result.missing("latency results", f"{path} is missing")
        return
    with open(path) as stream:
        text = stream.read()
    # Rows give the RTL's and the gate-level run's least and greatest latency side by side
    rows = re.findall(r"^\s*\* - (.+)\n\s+- (.+)\n\s+- (\d+)\n\s+- (\d+)\n\s+- (\d+)\n\s+- (.+)\n\s+- (.+)\n\s+- (.+)\n"
                      r"\s+- (\w+)", text, re.M)
    kinds = {"ingress": r"ingress port", "read": r"tile SRAM read", "credit": r"release to ingress credit",
             "descriptor": r"desc_in"}
    found = {kind: [] for kind in kinds}
    for path_name, where, cells, low, high, gate_low, gate_high, bound, verdict in rows:
        for kind, pattern in kinds.items():
            if re.search(pattern, path_name):
                found[kind].append((where, int(low), int(high), gate_low, gate_high, verdict))
    for kind, entries in found.items():
        bound = LATENCY_BOUNDS[kind]
        if not entries:
            result.missing(f"latency {kind}", f"no row in {os.path.relpath(path, PROJECT_DIR)}")
            continue
        unrun = [where for where, _, _, gate_low, gate_high, _ in entries
                 if not gate_low.isdigit() or not gate_high.isdigit()]
        if unrun:
            result.missing(f"latency {kind} on the final netlists", f"no gate-level figure for {', '.join(unrun)}")
            continue
        worst = max(max(high, int(gate_high)) for _, _, high, _, gate_high, _ in entries)
        least = min(min(low, int(gate_low)) for _, low, _, gate_low, _, _ in entries)
        if kind == "descriptor":
            passed = least == bound and worst == bound
            limit = f"exactly {bound}"
        else:
            passed = worst <= bound
            limit = f"<= {bound}"
        passed = passed and all(entry[-1] == "pass" for entry in entries)
        result.add(f"latency {kind} ({len(entries)} rows, RTL and gates)", f"{least} to {worst} cycles", limit, passed)
    verdict = re.search(r"^Result: (\w+)", text, re.M)
    if not verdict or verdict.group(1) != "PASS":
        result.missing("latency run", "the results do not end in Result: PASS")

    # The results must describe the RTL as it stands
    commit = re.search(r"written\s+for\s+commit\s+(\w+)", text)
    if not commit:
        result.missing("latency run", "the results name no commit")
        return
    changes = subprocess.run(["git", "log", "--format=%h", f"{commit.group(1)}..HEAD", "--", "rtl"],
                             cwd=PROJECT_DIR, capture_output=True, text=True)
    later = changes.stdout.split()
    if changes.returncode != 0:
        result.missing("latency run", f"git can't compare commit {commit.group(1)} with HEAD")
    else:
        result.add("latency run against the RTL", f"commit {commit.group(1)}, {len(later)} RTL commits since",
                   "none since", not later)


def main():
    parser = argparse.ArgumentParser(description="Check the targets that sign-off does not measure")
    parser.add_argument("--only", choices=["areas", "clocks", "latency"], action="append")
    parser.add_argument("--db", action="append", default=[], metavar="LEVEL:KIND=PATH",
                        help="take a database (KIND floorplan, latest or clock) from PATH")
    parser.add_argument("--corner", action="append", choices=["SS", "FF"])
    parser.add_argument("--latency", default=os.path.join(PROJECT_DIR, "tests", "latency", "results.rst"))
    parser.add_argument("--out", default=os.path.join(PROJECT_DIR, "build", "checks", "targets"))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    sources = {}
    for item in args.db:
        key, path = item.split("=", 1)
        level, kind = key.split(":", 1)
        sources[(level, kind)] = os.path.abspath(path)
    groups = args.only or ["areas", "clocks", "latency"]
    if {"areas", "clocks"} & set(groups) and shutil.which("openroad") is None:
        print("FAIL targets: openroad is not installed")
        sys.exit(1)

    result = Result()
    if "latency" in groups:
        check_latency(result, os.path.abspath(args.latency))
    if "areas" in groups:
        check_areas(result, args.out, sources)
    if "clocks" in groups:
        check_clocks(result, args.out, sources, args.corner or ["SS", "FF"])

    width = max(len(row[0]) for row in result.rows)
    print(f"{'target':<{width}}  {'measured':<36} {'limit':<20} result")
    for item, figure, limit, verdict in result.rows:
        print(f"{item:<{width}}  {figure:<36} {limit:<20} {verdict}")
    for miss in result.misses:
        print(f"targets: miss: {miss}")
    if result.misses:
        print(f"FAIL targets: {len(result.misses)} of {len(result.rows)} items missed")
        sys.exit(1)
    print(f"PASS targets: {len(result.rows)} items")


if __name__ == "__main__":
    main()
