# Partition budgets generator

import argparse
import csv
import fnmatch
import json
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from generated import publish, table  # noqa: E402

PROJECT_DIR = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
COMMAND = "python3 flow/checks/partition_budgets.py"
CORNERS = ("SS", "FF")
PARTITIONS = ("lbs_tile", "lbs_reorder")

# Shares of a path along the long buses (ps)
REGISTER_TO_PIN = 180
STATION_TO_TILE = 180
FEEDTHROUGH = 120
CHANNEL = 20
CROSSBAR = 100
HOP = FEEDTHROUGH + CHANNEL


class BudgetError(Exception):
    pass


# Derived budget and its reason, by partition and group label
def derivation(level, label, available):
    lane = re.fullmatch(r"(\w+) lane (\d)", label)
    if level == "lbs_tile" and lane:
        bus, index = lane.group(1), int(lane.group(2))
        if bus == "wr_in" and index == 0:
            return STATION_TO_TILE + 3 * HOP, f"{STATION_TO_TILE} + 3 x {HOP}, at tile 3 after three feedthroughs"
        if bus == "wr_in":
            return (STATION_TO_TILE + (3 - index) * HOP,
                    f"{STATION_TO_TILE} + {3 - index} x {HOP}, at tile {3 - index}, to pass on as lane {index - 1}")
        if bus == "wr_out":
            leave = STATION_TO_TILE + (2 - index) * HOP + FEEDTHROUGH
            return available - leave, f"{available} - ({STATION_TO_TILE} + {2 - index} x {HOP} + {FEEDTHROUGH})"
        if bus == "rd_in":
            arrive = REGISTER_TO_PIN + CHANNEL + (2 - index) * HOP
            return arrive, f"{REGISTER_TO_PIN} + {CHANNEL} + {2 - index} x {HOP}, lane 3 of the tile {3 - index} to the west"
        if bus == "rd_out" and index == 3:
            return available - REGISTER_TO_PIN, f"{available} - {REGISTER_TO_PIN}, this tile's read register"
        if bus == "rd_out":
            leave = REGISTER_TO_PIN + CHANNEL + (2 - index) * HOP + FEEDTHROUGH
            return available - leave, f"{available} - ({REGISTER_TO_PIN} + {CHANNEL} + {2 - index} x {HOP} + {FEEDTHROUGH})"
    if level == "lbs_tile" and label.startswith("occupancy"):
        return available - REGISTER_TO_PIN, f"{available} - {REGISTER_TO_PIN}, the occupancy register"
    if level == "lbs_reorder" and label.startswith("rx"):
        return (REGISTER_TO_PIN + 3 * HOP + CROSSBAR,
                f"{REGISTER_TO_PIN} + 3 x {HOP} + {CROSSBAR}, tile 0's read lane through the second crossbar")
    reasons = {
        "inject_arm": "the configuration unit in the west region, up to 360 um away",
        "inject_pending": "counted by the configuration unit in the west region",
        "rst_n": "the second reset stage ``u_reset_stage2``, which drives every partition",
        "tile_id": "tied at the top, the top's budget for other inputs",
        "scan_in": "the top's scan ports on the south edge, with their 470 ps and 60 ps for the wire to the partition",
        "scan_en": "as ``scan_in``",
        "scan_out": "as ``scan_in``",
        "eg_valid": "the top's egress budget of 470 ps and 30 ps to the east strip",
        "eg_ready": "the top's 470 ps, and for output 0 the egress 0 merge",
        "credit_": "the credit station in the south strip, with 315 ps inside for the pins' distance from output 0's band",
    }
    for start, reason in reasons.items():
        if label.startswith(start):
            return None, reason
    raise BudgetError(f"no derivation for the {level} group {label}")


def read_top_clock():
    path = os.path.join(PROJECT_DIR, "constraints", "lbs_slice", "func.sdc")
    text = open(path).read()
    period = re.search(r"create_clock -name core_clk -period ([\d.]+)", text)
    uncertainty = re.search(r"set_clock_uncertainty -setup ([\d.]+)", text)
    if not period or not uncertainty:
        raise BudgetError(f"no clock period or setup uncertainty in {path}")
    return float(period.group(1)), float(uncertainty.group(1))


# Sign-off's floor for a group, the first [[timing.port]] entry in functional mode that matches and has the key
def signoff_floor(level, label, direction):
    path = os.path.join(PROJECT_DIR, "signoff", f"{level}.toml")
    with open(path, "rb") as stream:
        entries = tomllib.load(stream).get("timing", {}).get("port", [])
    lane = re.fullmatch(r"(\w+) lane (\d)", label)
    sample = f"{lane.group(1)}[{lane.group(2)}]" if lane else label.split()[0].replace("*", "0")
    key = "input_ns" if direction == "input" else "output_ns"
    for entry in entries:
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        if "func" not in entry.get("modes", ["func"]) or key not in entry:
            continue
        if any(fnmatch.fnmatchcase(sample, name) for name in names):
            return round(1000 * entry[key][1])
    raise BudgetError(f"{path} has no entry for {sample}")


def read_run(path):
    if not os.path.isfile(path):
        raise BudgetError(f"no flat timing port groups at {path}; run make port-timing")
    groups = {}
    means = {}
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            if row["record"] == "latency":
                means[row["instance"]] = float(row["slack"])
            elif row["record"] == "group" and row["level"] in PARTITIONS:
                groups[(row["level"], int(row["group"]), row["check"])] = row
    if not groups or not means:
        raise BudgetError(f"{path} holds no port group of a partition")
    return groups, means


# Arrival at the partition's edge on the worst path: its first cell behind an input pin, its last ahead of an output
def edge_arrival(folder, row):
    path = os.path.join(folder, "port_groups", row["report"])
    if not os.path.isfile(path):
        raise BudgetError(f"the path report {path} is missing")
    checks = json.load(open(path)).get("checks", [])
    if not checks:
        raise BudgetError(f"{path} holds no path")
    worst = min(checks, key=lambda check: check["slack"])
    inside = [point for point in worst["source_path"] if point["pin"].startswith(row["instance"] + "/")]
    if not inside:
        raise BudgetError(f"the worst path in {path} does not enter {row['instance']}")
    point = inside[0] if row["direction"] == "input" else inside[-1]
    return 1e12 * point["arrival"]


# Outside delay on the worst setup path, as the budget counts it
def outside(folder, row, means, available):
    if row["slack"] == "-":
        return None
    arrival = edge_arrival(folder, row)
    mean = means[row["instance"]]
    if row["direction"] == "input":
        return arrival - mean
    return available + mean - arrival - float(row["slack"])


# Drivers that the flat run read no parasitics for, by kind
def annotation_note(folder, corner):
    path = os.path.join(folder, "annotation.rpt")
    if not os.path.isfile(path):
        raise BudgetError(f"the flat run's {path} is missing")
    text = open(path).read()
    match = re.search(r"Found (\d+) unannotated drivers\.\n(.*?)Found (\d+) partially", text, re.S)
    if not match:
        raise BudgetError(f"can't read {path}")
    names = [name.strip() for name in match.group(2).splitlines() if name.strip()]
    if len(names) != int(match.group(1)):
        raise BudgetError(f"{path} lists {len(names)} of its {match.group(1)} drivers")
    loads = sum(1 for name in names if re.search(r"(^|/)clkload\d+/Y$", name))
    srams = sum(1 for name in names if "u_macro/" in name)
    others = [name for name in names if not re.search(r"(^|/)clkload\d+/Y$", name) and "u_macro/" not in name]
    parts = [f"{loads} dummy loads of the clock trees", f"{srams} SRAM outputs"]
    if others:
        shown = [f"``{name}``" for name in others[:6]] + (["others"] if len(others) > 6 else [])
        parts.append("the outputs " + (", ".join(shown[:-1]) + " and " + shown[-1] if len(shown) > 1 else shown[0]))
    note = f"reads no parasitics for {len(names)} drivers: " + ", ".join(parts[:-1]) + f" and {parts[-1]}"
    if int(match.group(3)):
        note += f", and {match.group(3)} drivers miss some of their loads"
    return note


def figure(value, signed=True):
    if value is None:
        return "no path"
    return f"{value:+.1f}" if signed else f"{value:.1f}"


def ports(label):
    lane = re.fullmatch(r"(\w+) lane (\d)", label)
    if lane:
        return f"``{lane.group(1)}`` lane {lane.group(2)}"
    return ", ".join(f"``{name}``" for name in label.split())


def write(args):
    period, uncertainty = read_top_clock()
    available = round(period - uncertainty)
    runs = {corner: read_run(getattr(args, corner.lower())) for corner in CORNERS}
    folders = {corner: os.path.dirname(getattr(args, corner.lower())) for corner in CORNERS}
    shown = {corner: os.path.relpath(path, PROJECT_DIR) if path.startswith(PROJECT_DIR + os.sep) else path
             for corner, path in ((corner, getattr(args, corner.lower())) for corner in CORNERS)}

    lines = [
        f".. Generated by flow/checks/partition_budgets.py (make partition-budgets, which runs {COMMAND}) from",
        "   constraints/lbs_tile/func.sdc,",
        "   constraints/lbs_reorder/func.sdc, signoff/lbs_tile.toml, signoff/lbs_reorder.toml and the flat timing run's",
        f"   {shown['SS']} and {shown['FF']}. Edit the generator, not this file.",
        "",
        "Partition budgets",
        "=================",
        "",
        "Each partition is timed alone against budgets at its ports. A budget is the delay outside the partition,"
        " counted from the mean clock arrival at the partition's registers, as the top's own port budgets are. The setup"
        f" uncertainty of {uncertainty:g} ps leaves {available} ps of the {period:g} ps period for a path, and the budgets"
        " split it along the long buses with these shares, which follow from the floorplan (:doc:`floorplan`) and the bus"
        " plan (:doc:`bus_plan`):",
        "",
    ]
    table(lines, ["share", "ps"], [
        ["register to partition pin, for a registered output (clock to Q, the inverter after QN, the port buffer)",
         REGISTER_TO_PIN],
        ["west station to tile 0's ``wr_in``, over the west region's edge", STATION_TO_TILE],
        ["feedthrough across a tile, pin to pin, with its one buffer", FEEDTHROUGH],
        ["channel between tiles, with its jog of one slot", CHANNEL],
        ["tile 3's ``rd_out`` through the second crossbar's gates to ``rx``", CROSSBAR],
    ], [80, 20])
    lines += [
        f"A write lane leaves the west station and crosses k tiles before its own, so lane l of ``wr_in`` arrives at"
        f" {STATION_TO_TILE} + (3 - l) x {HOP} ps at the latest, and lane 0 at tile 3 after three feedthroughs. Read lane"
        f" 3 leaves its tile at {REGISTER_TO_PIN} ps, so ``rd_in`` lane m arrives at {REGISTER_TO_PIN + CHANNEL} +"
        f" (2 - m) x {HOP} ps. An output budget is {available} ps less the time at which the signal must leave the pin."
        " The other budgets come from the places of the top's units, and every minimum delay is 0.",
        "",
        "The constraints give one budget to each lane. The sign-off configuration of each partition holds the smallest"
        " budget of a group as its floor, which the constraints must meet or exceed.",
        "",
    ]
    for level in PARTITIONS:
        groups, _ = runs["SS"]
        indices = sorted({index for (name, index, _) in groups if name == level})
        rows = []
        for index in indices:
            row = groups[(level, index, "setup")]
            budget = round(float(row["budget"]))
            derived, reason = derivation(level, row["label"], available)
            if derived is not None and derived != budget:
                reason += f" (derived {derived}, the constraints set {budget})"
            rows.append([ports(row["label"]), row["direction"], budget, signoff_floor(level, row["label"], row["direction"]),
                         reason])
        lines += [f"``{level}``", "-" * (len(level) + 4), "",
                  f"Budgets of ``constraints/{level}/func.sdc`` in functional mode, with the floor that"
                  f" ``signoff/{level}.toml`` holds.", ""]
        table(lines, ["ports", "direction", "budget (ps)", "sign-off floor (ps)", "derivation"], rows, [24, 10, 10, 10, 46])

    lines += [
        "In shift mode every port of both partitions has 4,500 ps in and out, the top's 4,000 ps and 500 ps for its"
        " wiring to the partition. Functional mode holds ``scan_en`` low and shift mode holds it high, each by case"
        " analysis. Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs carry 5 fF. Derates are 5% early and late on"
        " cells and nets, and 10% on the SRAMs, which have a typical view only.",
        "",
        "Slack on the routed slice",
        "-------------------------",
        "",
        "The flat timing run times the routed slice across its partitions at SS and FF on sign-off's final netlists and"
        f" SPEF of every level (``make port-timing``, which runs ``flow/checks/flat_timing.sh --groups``). Its databases"
        f" are those of {args.run}. For each group it takes the worst path through the group's pins on any instance of"
        " the partition, at setup and at hold. For an input, the outside delay on the worst setup path is the arrival at"
        " the partition's first cell behind the pin less the partition's mean clock arrival. For an output, it is the"
        f" output delay that would give the path its slack, which is {available} ps plus the mean clock arrival, less the"
        " arrival at the partition's last cell ahead of the pin and less the slack. What is left on the budget is the"
        " budget less the outside delay, so a negative figure means that the top takes more than the budget, and a setup"
        " miss with budget left lies inside the partition. The run reads the kit's NLDM Liberty of each corner, which"
        " sign-off reads too, apart from its own copies of the SEQ libraries (:doc:`own_checks`). The SRAM timing rests"
        " on typical-only models, so the figures are estimates.",
        "",
    ]
    notes = {corner: annotation_note(folders[corner], corner) for corner in CORNERS}
    if len(set(notes.values())) == 1:
        lines += [f"At SS and FF the run {notes['SS']}. Their nets are timed without wire.", ""]
    else:
        lines += [" ".join(f"At {corner} the run {note}." for corner, note in notes.items())
                  + " Their nets are timed without wire.", ""]
    lines += ["The mean clock arrival at each partition's flops, midway between early and late, is listed here (ps).", ""]
    instances = sorted(runs["SS"][1])
    table(lines, ["instance"] + list(CORNERS), [[f"``{name}``"] + [f"{runs[corner][1][name]:.1f}" for corner in CORNERS]
                                                 for name in instances], [40, 30, 30])

    exceeded = []
    inside = []
    holds = {}
    for level in PARTITIONS:
        groups, _ = runs["SS"]
        indices = sorted({index for (name, index, _) in groups if name == level})
        rows = []
        for index in indices:
            cells = []
            values = {}
            for corner in CORNERS:
                corner_groups, means = runs[corner]
                setup = corner_groups[(level, index, "setup")]
                hold = corner_groups[(level, index, "hold")]
                delay = outside(folders[corner], setup, means, available)
                left = None if delay is None else float(setup["budget"]) - delay
                values[corner] = (setup, hold, delay, left)
                slack = None if setup["slack"] == "-" else float(setup["slack"])
                hold_slack = None if hold["slack"] == "-" else float(hold["slack"])
                cells += [figure(delay, False), figure(left), figure(slack), figure(hold_slack)]
                if hold_slack is not None and hold_slack < 0:
                    key = (corner, hold["startpoint"], hold["endpoint"], hold_slack)
                    holds.setdefault(key, []).append(f"{ports(hold['label'])} of ``{level}``")
            setup, _, delay, left = values["SS"]
            instance = f"``{setup['instance']}``" if setup["slack"] != "-" else "no path"
            rows.append([ports(setup["label"]), round(float(setup["budget"])), instance] + cells)
            if left is not None and left < 0:
                exceeded.append((level, setup, delay, left))
            elif setup["slack"] != "-" and float(setup["slack"]) < 0:
                inside.append((level, setup, delay, left))
        lines += [f"Slack through the ports of ``{level}`` (ps), with the instance of the worst setup path at SS:", ""]
        header = ["ports", "budget", "worst at SS"]
        for corner in CORNERS:
            header += [f"outside {corner}", f"left {corner}", f"setup {corner}", f"hold {corner}"]
        table(lines, header, rows, [16, 7, 9] + [7] * 8)
    lines += ["Groups without a path are held constant in functional mode (``tile_id`` is tied, ``scan_en`` is held low"
              " and ``scan_out`` is held low outside shift). Shift mode is not timed by this run.", ""]

    lines += ["Budgets that the routed slice exceeds", "-------------------------------------", ""]
    if exceeded:
        wrong = [f"{ports(setup['label'])} of ``{level}``" for level, setup, _, _ in exceeded if float(setup["slack"]) < 0]
        lines += [f"On these groups the top takes more than the budget at SS on the worst setup path (ps).", ""]
        table(lines, ["ports", "partition", "budget", "outside", "over", "path slack", "worst path"],
              [[ports(setup["label"]), f"``{level}``", round(float(setup["budget"])), f"{delay:.1f}", f"{-left:.1f}",
                f"{float(setup['slack']):+.1f}", f"``{setup['startpoint']}`` to ``{setup['endpoint']}``"]
               for level, setup, delay, left in exceeded], [16, 10, 7, 8, 7, 8, 44])
        if wrong:
            listed = wrong[0] if len(wrong) == 1 else ", ".join(wrong[:-1]) + " and " + wrong[-1]
            lines += [f"The paths through {listed} also miss setup, so those budgets are wrong for the routed"
                      " slice by the figures above. On the other groups the partition's own part of the path is shorter"
                      " than its share, and the paths pass.", ""]
        else:
            lines += ["Every one of these paths still passes, because the partition's own part of it is shorter than its"
                      " share.", ""]
    else:
        lines += ["The top stays within every budget at SS on the worst setup paths.", ""]
    if inside:
        lines += ["These setup misses lie inside the partition, since the top leaves budget on them (ps).", ""]
        table(lines, ["ports", "partition", "budget", "outside", "left", "path slack", "worst path"],
              [[ports(setup["label"]), f"``{level}``", round(float(setup["budget"])), f"{delay:.1f}", f"{left:+.1f}",
                f"{float(setup['slack']):+.1f}", f"``{setup['startpoint']}`` to ``{setup['endpoint']}``"]
               for level, setup, delay, left in inside], [16, 10, 7, 8, 7, 8, 44])
    if holds:
        lines += ["Hold misses through the partition ports. The budgets set no minimum delay, so each is a miss of the"
                  " top's or the partition's hold repair rather than of a budget. A path that crosses several groups is"
                  " listed once.", ""]
        table(lines, ["corner", "slack (ps)", "worst path", "groups"],
              [[corner, f"{slack:+.1f}", f"``{start}`` to ``{end}``", ", ".join(names)]
               for (corner, start, end, slack), names in sorted(holds.items(), key=lambda item: item[0][3])],
              [8, 10, 46, 36])
    return "\n".join(lines).rstrip() + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write doc/partition_budgets.rst from the flat timing run.")
    default = os.path.join(PROJECT_DIR, "build", "checks", "port_timing")
    parser.add_argument("--ss", default=os.path.join(default, "SS", "port_groups.tsv"))
    parser.add_argument("--ff", default=os.path.join(default, "FF", "port_groups.tsv"))
    parser.add_argument("--run", default="", help="flow commits that built the timed databases, as the page names them")
    parser.add_argument("--output", default=os.path.join(PROJECT_DIR, "doc", "partition_budgets.rst"))
    args = parser.parse_args()
    if not args.run.strip():
        print("partition budgets: FAIL name the run that built the timed databases with --run (ROUTED_RUN)")
        return 1
    args.ss = os.path.abspath(args.ss)
    args.ff = os.path.abspath(args.ff)
    return publish("partition budgets", write, args, (BudgetError, OSError, KeyError, ValueError), PROJECT_DIR)


if __name__ == "__main__":
    sys.exit(main())
