# Bad inputs for the floorplan check

import argparse
import os
import re
import subprocess
import sys

import odb

PROJECT_DIR = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
CHECK = os.path.join(PROJECT_DIR, "flow", "checks", "check_floorplan.sh")


def sram(block, slice_index):
    for inst in block.getInsts():
        if inst.getName().replace("\\", "").startswith(f"u_memory.g_sram[{slice_index}]."):
            if inst.getMaster().isBlock():
                return inst
    raise RuntimeError(f"no SRAM of slice {slice_index}")


def scan_flop(block, index):
    flops = sorted((inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")),
                   key=lambda inst: inst.getName())
    return flops[index]


# Faults put into a copy of the database
def flip_macro(block):
    inst = sram(block, 1)
    inst.setPlacementStatus("PLACED")
    inst.setOrient("MY")
    inst.setPlacementStatus("FIRM")
    return f"{inst.getName()} turned from R0 to MY"


def move_macro(block):
    inst = sram(block, 2)
    x, y = inst.getLocation()
    inst.setPlacementStatus("PLACED")
    inst.setLocation(x + 10, y)
    inst.setPlacementStatus("FIRM")
    return f"{inst.getName()} moved 0.01 um east, off the site grid"


def move_pin(block):
    bterm = block.findBTerm("occupancy[3]")
    layer = None
    for bpin in list(bterm.getBPins()):
        layer = bpin.getBoxes()[0].getTechLayer()
        odb.dbBPin.destroy(bpin)
    bpin = odb.dbBPin.create(bterm)
    x = block.getDieArea().xMin() + 10000
    odb.dbBox.create(bpin, layer, x, block.getDieArea().yMin(), x + 24, block.getDieArea().yMin() + 84)
    bpin.setPlacementStatus("FIRM")
    return "occupancy[3] moved from the north edge to the south edge"


def drop_channel(block):
    for blockage in block.getBlockages():
        if not blockage.isSoft() and blockage.getMaxDensity() == 0:
            odb.dbBlockage.destroy(blockage)
            return "the hard blockage of one channel removed"
    raise RuntimeError("no hard blockage")


def break_chain(block):
    inst = scan_flop(block, 100)
    inst.findITerm("SI").disconnect()
    return f"{inst.getName()}/SI disconnected"


def open_scan_enable(block):
    inst = scan_flop(block, 200)
    inst.findITerm("SE").disconnect()
    return f"{inst.getName()}/SE disconnected"


def plain_flop(block):
    master = block.getDataBase().findMaster("DFFHQNx1_ASAP7_75t_L")
    inst = odb.dbInst.create(block, master, "bad_plain_flop")
    template = scan_flop(block, 0)
    inst.setLocation(*template.getLocation())
    inst.setPlacementStatus("PLACED")
    return "a DFFHQNx1 added beside the scan flops"


CASES = [
    # name, fault in the copy, settings passed, check that must fail
    ("flipped_macro", flip_macro, [], "macro orientation"),
    ("moved_macro", move_macro, [], "macro placement"),
    ("moved_pin", move_pin, [], "pin sides"),
    ("no_channel_blockage", drop_channel, [], "keep-outs"),
    ("broken_chain", break_chain, [], "scan chains"),
    ("open_scan_enable", open_scan_enable, [], "scan enable"),
    ("plain_flop", plain_flop, [], "scan flops"),
    ("routing_layer_setting", None, ["MAX_ROUTING_LAYER=M7"], "routing layers"),
    ("chain_count_setting", None, ["SCAN_CHAINS=3"], "scan chains"),
    ("die_setting", None, ["DIE_AREA=0 0 80.0 244"], "outline"),
    ("missing_setting", None, ["TILE_ROW_Y="], "input"),
    ("missing_database", "missing", [], "input"),
]


def run_check(level, path, settings):
    command = [CHECK, "--level", level, "--odb", path]
    for setting in settings:
        command += ["--set", setting]
    result = subprocess.run(command, capture_output=True, text=True, cwd=PROJECT_DIR)
    verdicts = {}
    lines = {}
    for line in result.stdout.splitlines():
        match = re.match(r"(PASS|FAIL) ([\w -]+): (.*)", line)
        if match:
            verdicts[match.group(2)] = match.group(1)
            lines[match.group(2)] = match.group(3)
    return result.returncode, verdicts, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", default="lbs_tile")
    parser.add_argument("--odb")
    parser.add_argument("--out", default=os.path.join(PROJECT_DIR, "build", "checks", "floorplan"))
    args = parser.parse_args()
    source = args.odb or os.path.join(PROJECT_DIR, "build", args.level, "results", "asap7", args.level, "base", "3_place.odb")
    os.makedirs(args.out, exist_ok=True)

    # Check the untouched database first
    if not os.path.isfile(source):
        print(f"FAIL no placed database at {source}")
        print("floorplan bad inputs: 0 passed, 1 failed")
        return 1
    print(f"Checking the placed {args.level} as it is: {source}", flush=True)
    _, baseline, _ = run_check(args.level, source, [])
    print("  " + ", ".join(f"{name} {verdict}" for name, verdict in baseline.items()), flush=True)

    passed = 0
    failed = 0
    for name, fault, settings, target in CASES:
        path = os.path.join(args.out, f"{args.level}_{name}.odb")
        what = " ".join(f"--set {setting}" for setting in settings)
        if fault == "missing":
            path = os.path.join(args.out, "missing.odb")
            if os.path.exists(path):
                os.remove(path)
            what = "a database that does not exist"
        elif fault is not None:
            db = odb.dbDatabase.create()
            odb.read_db(db, source)
            what = fault(db.getChip().getBlock())
            odb.write_db(db, path)
            db.destroy(db)
        else:
            path = source
        code, verdicts, lines = run_check(args.level, path, settings)

        # The fault must turn its own check from PASS to FAIL
        shown = code != 0 and verdicts.get(target) == "FAIL" and (target == "input" or baseline.get(target) == "PASS")
        if shown:
            passed += 1
        else:
            failed += 1
        status = "PASS" if shown else "FAIL"
        print(f"{status} {name}: {what}; exit {code}, {target} {verdicts.get(target, 'not run')}"
              f" (untouched {baseline.get(target, '-')})", flush=True)
        if target in lines:
            print(f"  {target}: {lines[target][:200]}", flush=True)

    print(f"floorplan bad inputs: {passed} passed, {failed} failed")
    return 1 if failed else 0


sys.exit(main())
