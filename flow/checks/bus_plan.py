# Bus plan generator

import argparse
import math
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import PROJECT_DIR, CheckError, read_settings  # noqa: E402

TOP_SETTINGS = ["WEST_REGION_UM", "TILE_CHANNEL_UM", "CROSSBAR_CHANNEL_UM", "PDN_M7_PITCH"]
COMMAND = "openroad -no_init -python -exit flow/checks/bus_plan.py"
LANE_BITS = 289
PORTS = 4

# Stations of the top, by instance name
STATIONS = [
    ("u_xbar_in", "write lanes", "west region, beside tile 0's west edge", "west station, the first crossbar's output register"),
    ("u_xbar_out", "read lanes", "second crossbar's channel", "rotation only, no register"),
    ("u_credit_station", "credits", "south strip, at the west region's edge", "one stage between the reorder unit and the ingress"),
    ("u_egress_station", "events", "east strip", "cells sent on ports 1 to 3, counted by the configuration unit"),
    ("u_desc_stage1", "descriptor", "north strip, above tile 2", "first stage of the packet processor's bus"),
    ("u_desc_stage2", "descriptor", "south strip, below tile 2", "second stage"),
    ("u_reset_stage1", "reset", "west region", "clears every ``ig<p>_ready``"),
    ("u_reset_stage2", "reset", "not placed by the plan yet", "drives every partition's ``rst_n``"),
]


def placed(level):
    return os.path.join(PROJECT_DIR, "build", level, "results", "asap7", level, "base", "3_place.odb")


def load(path):
    if not os.path.isfile(path):
        raise CheckError(f"no database at {path}")
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None:
        raise CheckError(f"could not read {path}")
    return db, db.getChip().getBlock()


def number(value):
    return f"{value:,}"


def um(block, value):
    return value / block.getDataBase().getTech().getDbUnitsPerMicron()


def pin_table(block):
    pins = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        shapes = [shape for bpin in bterm.getBPins() for shape in bpin.getBoxes()]
        if not shapes:
            raise CheckError(f"{bterm.getName()} of {block.getName()} is not placed")
        shape = shapes[0]
        pins[bterm.getName()] = (shape.getTechLayer().getName(), (shape.xMin() + shape.xMax()) // 2,
                                 (shape.yMin() + shape.yMax()) // 2, bterm,
                                 (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return pins


def edge_of(block, pin):
    die = block.getDieArea()
    box = pin[4]
    for edge, touches in (("west", box[0] == die.xMin()), ("east", box[2] == die.xMax()),
                          ("north", box[3] == die.yMax()), ("south", box[1] == die.yMin())):
        if touches:
            return edge
    raise CheckError(f"{pin[3].getName()} of {block.getName()} is on no edge")


def strap_spans(block, layer_name, horizontal=True):
    spans = []
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia() or wire.getTechLayer().getName() != layer_name:
                    continue
                if horizontal and wire.getDX() > wire.getDY():
                    spans.append((wire.yMin(), wire.yMax()))
    return sorted(set(spans))


def free_tracks(positions, straps, half_width, spacing):
    free = []
    for position in positions:
        if not any(position - half_width < high + spacing and low - spacing < position + half_width for low, high in straps):
            free.append(position)
    return free


# Partition measurements
def measure_tile(path, settings):
    _, block = load(path)
    tech = block.getDataBase().getTech()
    dbu = tech.getDbUnitsPerMicron()
    pins = pin_table(block)

    # Pins by edge and layer
    edges = {}
    for name, pin in pins.items():
        key = (edge_of(block, pin), pin[0])
        edges[key] = edges.get(key, 0) + 1

    # M6 tracks over each SRAM row
    layer = tech.findLayer("M6")
    grid = sorted(set(block.findTrackGrid(layer).getGridY()))
    straps = strap_spans(block, "M6")
    half = layer.getWidth() // 2
    spacing = layer.getSpacing()
    height = int(round(float(settings["TILE_ROW_HEIGHT"]) * dbu))
    rows = []
    for bottom in settings["TILE_ROW_Y"].split():
        low = int(round(float(bottom) * dbu))
        high = low + height
        tracks = [y for y in grid if low <= y <= high]
        free = free_tracks(tracks, straps, half, spacing)
        through = 0
        own = 0
        clash = 0
        for name, pin in pins.items():
            bus, index = re.fullmatch(r"(\w+)\[(\d+)\]", name).groups() if "[" in name else (name, None)
            if pin[0] != "M6" or not (low - dbu <= pin[2] <= high + dbu):
                continue
            index = int(index)
            if bus == "wr_out" or bus == "rd_in":
                through += 1
            elif (bus == "wr_in" and index % 4 == 0) or (bus == "rd_out" and index % 4 == 3):
                own += 1
            else:
                continue
            if pin[2] not in free:
                clash += 1
        rows.append({"span": (um(block, low), um(block, high)), "tracks": len(tracks), "straps": len(tracks) - len(free),
                     "free": len(free), "through": through, "own": own, "clash": clash})

    # Feedthrough buffers between an input and an output pin
    buffers = 0
    for inst in block.getInsts():
        source = inst.findITerm("A")
        sink = inst.findITerm("Y")
        if source is None or sink is None or source.getNet() is None or sink.getNet() is None:
            continue
        if source.getNet().getBTerms() and sink.getNet().getBTerms() and inst.getMaster().getName().startswith("BUF"):
            buffers += 1

    feedthroughs = sum(1 for name in pins if re.fullmatch(r"(wr_out|rd_in)\[\d+\]", name))
    over_rows = sum(row["through"] for row in rows)
    width = um(block, block.getDieArea().dx())
    return {"pins": pins, "edges": edges, "rows": rows, "buffers": buffers, "feedthroughs": feedthroughs,
            "over_rows": over_rows, "width": width, "height": um(block, block.getDieArea().dy()), "block": block}


def measure_reorder(path, tile):
    _, block = load(path)
    pins = pin_table(block)
    edges = {}
    for name, pin in pins.items():
        key = (edge_of(block, pin), pin[0])
        edges[key] = edges.get(key, 0) + 1

    # The reorder unit takes each read lane at the height where tile 3 drives it
    offsets = []
    spreads = []
    for bit in range(LANE_BITS):
        heights = []
        for output in range(PORTS):
            name = f"rx[{4 * bit + output}]"
            source = f"rd_out[{4 * bit + output}]"
            if name not in pins or source not in tile["pins"]:
                raise CheckError(f"{name} or the tile's {source} is missing")
            offsets.append(abs(pins[name][2] - tile["pins"][source][2]))
            heights.append(pins[name][2])
        spreads.append(max(heights) - min(heights))
    return {"pins": pins, "edges": edges, "offset": um(block, max(offsets)), "spread": um(block, max(spreads)),
            "width": um(block, block.getDieArea().dx()), "block": block}


# Top plan, from the settings and scripts of the top
def plan_top(top_settings, tile, reorder):
    site = 0.054
    west = round(float(top_settings["WEST_REGION_UM"]) / site) * site
    tile_width = math.ceil(tile["width"] / site - 1e-6) * site
    channel = float(top_settings["TILE_CHANNEL_UM"])
    tiles = [west + k * (tile_width + channel) for k in range(PORTS)]
    reorder_x = tiles[-1] + tile_width + float(top_settings["CROSSBAR_CHANNEL_UM"])
    die = [float(v) for v in top_settings["DIE_AREA"].split()]
    south = float(top_settings["PARTITION_ORIGIN_Y"])
    north = die[3] - south - tile["height"]
    return {"tiles": tiles, "tile_width": tile_width, "reorder": reorder_x, "die": die, "south": south, "north": north,
            "channel": channel, "crossbar": float(top_settings["CROSSBAR_CHANNEL_UM"])}


def m7_budget(plan, pdn_tcl, tech):
    text = open(pdn_tcl).read()
    match = re.search(r"-grid (?:core|partitions) -layer M7 -width ([\d.]+) -spacing ([\d.]+) .*-offset ([\d.]+)", text)
    if not match:
        raise CheckError(f"no M7 straps in {pdn_tcl}")
    width, spacing, offset = (float(value) for value in match.groups())
    pitch = plan["m7_pitch"]
    layer = tech.findLayer("M7")
    dbu = tech.getDbUnitsPerMicron()
    track = layer.getPitch() / dbu
    wire = layer.getWidth() / dbu
    rule = layer.getSpacing() / dbu
    left = plan["tiles"][2]
    right = left + plan["tile_width"]
    tracks = [left + track / 2 + k * track for k in range(int(plan["tile_width"] / track))]
    straps = []
    start = left + offset - width / 2
    while start < right:
        straps.append((start, start + width))
        straps.append((start + width + spacing, start + 2 * width + spacing))
        start += pitch
    free = [x for x in tracks if not any(x - wire / 2 < high + rule and low - rule < x + wire / 2 for low, high in straps)]
    return len(tracks), len(free)


def descriptor_spans(args, plan, tech, width, top_measured):
    if top_measured:
        _, block = load(args.slice)
        pins = pin_table(block)
        spans = []
        for bus in ("desc_in", "desc_out"):
            xs = [um(block, pin[1]) for name, pin in pins.items() if name.startswith(bus + "[")]
            spans.append((min(xs), max(xs)))
        return spans

    # Planned as flow/lbs_slice/pins.tcl places them, every step-th M5 track
    script = open(os.path.join(PROJECT_DIR, "flow", "lbs_slice", "pins.tcl")).read()
    match = re.search(r"place_row_pins \[bus_bits desc_in \d+\] north \$centre (\d+)", script)
    if not match:
        raise CheckError("no desc_in row in flow/lbs_slice/pins.tcl")
    pitch = int(match.group(1)) * tech.findLayer("M5").getPitch() / tech.getDbUnitsPerMicron()
    centre = plan["tiles"][2] + plan["tile_width"] / 2
    middle = (plan["die"][0] + plan["die"][2]) / 2
    return [(centre - width * pitch / 2, centre + width * pitch / 2),
            (middle - 1.0 - width * pitch / 2, middle + 1.0 + width * pitch / 2)]


def strip_tracks(height, tech, layer_name):
    layer = tech.findLayer(layer_name)
    return int(height * tech.getDbUnitsPerMicron() // layer.getPitch())


def rtl_widths():
    path = os.path.join(PROJECT_DIR, "rtl", "lbs_slice.sv")
    text = open(path).read()
    widths = {}
    for match in re.finditer(r"\b(lbs_station|pp_desc_stage|lbs_xbar_in|lbs_xbar_out)\s*(?:#\(\s*\.WIDTH\(([^)]*)\)\s*\))?\s*(u_\w+)\s*\(", text):
        module, expression, name = match.groups()
        if module == "lbs_station":
            widths[name] = eval(expression, {"__builtins__": {}}, {"PORTS": PORTS})
        elif module == "pp_desc_stage":
            stage = open(os.path.join(PROJECT_DIR, "rtl", "top", "pp_desc_stage.sv")).read()
            widths[name] = int(re.search(r"\[(\d+):0\]\s+d\b", stage).group(1)) + 1
        else:
            widths[name] = PORTS * LANE_BITS
    return widths


def measure_stations(path):
    _, block = load(path)
    found = {}
    for inst in block.getInsts():
        name = inst.getName().replace("\\", "")
        for station, *_ in STATIONS:
            if name.startswith(station + ".") and re.match(r"^(SDF|DFF)", inst.getMaster().getName()):
                box = inst.getBBox()
                entry = found.setdefault(station, [0, 0, 0])
                entry[0] += 1
                entry[1] += (box.xMin() + box.xMax()) / 2
                entry[2] += (box.yMin() + box.yMax()) / 2
    dbu = block.getDataBase().getTech().getDbUnitsPerMicron()
    return {name: (count, x / count / dbu, y / count / dbu) for name, (count, x, y) in found.items()}


# Document
def table(lines, header, rows, widths=None, title=None):
    lines.append(".. list-table::" + (f" {title}" if title else ""))
    lines.append("   :header-rows: 1")
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + str(cell))
    lines.append("")


def write(args):
    tile_settings, _ = read_settings("lbs_tile", [])
    top_settings, _ = read_settings("lbs_slice", [], TOP_SETTINGS)
    tile = measure_tile(args.tile, tile_settings)
    reorder = measure_reorder(args.reorder, tile)
    tech = tile["block"].getDataBase().getTech()
    plan = plan_top(top_settings, tile, reorder)
    plan["m7_pitch"] = float(top_settings["PDN_M7_PITCH"])
    m7_tracks, m7_free = m7_budget(plan, os.path.join(PROJECT_DIR, "flow", "lbs_slice", "pdn.tcl"), tech)
    widths = rtl_widths()
    missing = [name for name, *_ in STATIONS if name not in widths]
    if missing:
        raise CheckError("stations not found in rtl/lbs_slice.sv: " + ", ".join(missing))
    top_measured = os.path.isfile(args.slice)
    stations = measure_stations(args.slice) if top_measured else {}
    top_source = os.path.relpath(args.slice, PROJECT_DIR) if top_measured else "planned"

    pins = tile["pins"]
    occupancy = sum(1 for name in pins if name.startswith("occupancy["))
    wr_in = sum(1 for name in pins if name.startswith("wr_in["))
    rd_out = sum(1 for name in pins if name.startswith("rd_out["))
    credit = sum(1 for name in reorder["pins"] if name.startswith("credit_"))

    # Configuration pulses and their answers
    def control(data, direction):
        return [name for name, pin in data["pins"].items()
                if name.startswith(("inject_", "event_")) and pin[3].getIoType() == direction]
    shared_names = ("inject_word", "inject_bit", "inject_double")
    shared = sum(1 for name in control(tile, "INPUT") if name.startswith(shared_names))
    tile_own = len(control(tile, "INPUT")) - shared
    reorder_own = sum(1 for name in control(reorder, "INPUT") if not name.startswith(shared_names))
    tile_events = len(control(tile, "OUTPUT"))
    reorder_events = len(control(reorder, "OUTPUT"))
    egress_events = widths["u_egress_station"]
    configuration = shared + PORTS * tile_own + reorder_own
    events = PORTS * tile_events + reorder_events + egress_events
    scan = 1 + 2 * (2 * PORTS + 4)
    desc = widths["u_desc_stage1"]
    tile_db = os.path.relpath(args.tile, PROJECT_DIR)
    reorder_db = os.path.relpath(args.reorder, PROJECT_DIR)
    lines = [
        f".. Generated by flow/checks/bus_plan.py ({COMMAND}) from {tile_db},",
        f"   {reorder_db} and the top's floorplan scripts. Edit the generator, not this file.",
        "",
        "Bus plan",
        "========",
        "",
        "The long buses of the slice run east to west between the partitions, or north to south across them. The lane buses",
        "cross every tile as feedthroughs, interleaved bit by bit so that each feedthrough leaves a tile at the height where it",
        "entered and jogs one slot lower in the channel to the next tile. The narrow buses (occupancy, credits, configuration)",
        "run in the strips north and south of the partitions, and the descriptor bus crosses tile 2 on M7. Figures marked",
        "measured are read from the placed partitions. The top is not placed yet, so its figures are planned from",
        "``flow/lbs_slice/config.mk``, ``flow/lbs_slice/pins.tcl`` and ``flow/lbs_slice/pdn.tcl``."
        if not top_measured else
        "measured are read from the placed partitions and the placed top.",
        "",
        "When you change a floorplan script or rebuild a level, regenerate this page with the command in its first lines.",
        "",
        "Buses",
        "-----",
        "",
    ]
    # East-west reach of each bus on the top, from the planned partition places
    def pin_x(data, prefix):
        xs = [pin[1] for name, pin in data["pins"].items() if name.startswith(prefix)]
        return sum(xs) / len(xs) / tech.getDbUnitsPerMicron()
    west = plan["tiles"][0]
    reach = {
        "write": plan["tiles"][3] - west,
        "read": plan["reorder"] - (plan["tiles"][0] + plan["tile_width"]),
        "occupancy": plan["tiles"][3] + pin_x(tile, "occupancy[") - west,
        "credits": plan["reorder"] + pin_x(reorder, "credit_") - west,
        "configuration": plan["reorder"] + pin_x(reorder, "inject_") - west,
        "descriptor": plan["die"][3] - plan["die"][1],
        "reset": plan["reorder"] + pin_x(reorder, "rst_n"),
    }
    rows = [
        ["write lanes", f"{number(wr_in)} ({PORTS} x {LANE_BITS})",
         "``u_xbar_in`` (west station) to each tile's input register, through the tiles west of it",
         f"{reach['write']:.0f}", "1", "M4, M6 over the SRAM rows", "measured"],
        ["read lanes", f"{number(rd_out)} ({PORTS} x {LANE_BITS})",
         "each tile's read register (``rd_out`` lane 3) through the tiles east of it and ``u_xbar_out`` to the reorder"
         " unit's input registers", f"{reach['read']:.0f}", "1", "M4, M6 over the SRAM rows", "measured"],
        ["occupancy", f"{PORTS * occupancy} ({PORTS} x {occupancy})",
         "each tile's occupancy register west along the north strip to the ingress ports", f"{reach['occupancy']:.0f}", "1",
         "M5 at the tile, M4 and M6 in the strip", "tile measured, strip planned"],
        ["credits", f"{credit}", "the reorder unit's credit register, ``u_credit_station``, the ingress credit registers",
         f"{reach['credits']:.0f}", "2", "M5 at the reorder unit, M4 and M6 in the south strip",
         "reorder measured, strip planned"],
        ["configuration and injection", f"{configuration} ({shared} shared, {tile_own} per tile, {reorder_own} to the"
         " reorder unit)", "``u_config`` in the west region along the south strip, through its output stage beside the"
         " partitions, to each partition",
         f"{reach['configuration']:.0f}", "2 through the output stage", "M5 at the partitions",
         "partitions measured, strip planned"],
        ["events and pending", f"{events} ({tile_events} per tile, {reorder_events} from the reorder unit,"
         f" {egress_events} from the east strip)", "each partition and ``u_egress_station`` back to ``u_config``",
         f"{reach['configuration']:.0f}", "1, 2 through the station", "M5 at the partitions",
         "partitions measured, strip planned"],
        ["descriptor", f"{desc}", "``desc_in`` on the north edge, ``u_desc_stage1``, across tile 2, ``u_desc_stage2``,"
         " ``desc_out`` on the south edge", f"{reach['descriptor']:.0f} north to south", "exactly 2",
         "M5 pins, M7 over tile 2", top_source],
        ["reset", "1", "``rst_n`` on the west edge, ``u_reset_stage1``, ``u_reset_stage2``, every partition's ``rst_n``",
         f"{reach['reset']:.0f}", "2 to the partitions", "M4 pin, M5 at the partitions", top_source],
    ]
    table(lines, ["bus", "bits", "path", "reach (um)", "cycles", "layers", "source"], rows, [12, 12, 34, 8, 8, 14, 12])

    lines += ["Stations", "--------", "",
              "Every station is a register of the top, placed by the floorplan. Widths are those of the RTL"
              + (" and the flop counts of the placed top." if top_measured else
                 ", and the places are planned."), ""]
    rows = []
    for name, bus, place, role in STATIONS:
        if name in stations:
            count, x, y = stations[name]
            place = f"{count} flops about x {x:.0f}, y {y:.0f} um"
        rows.append([f"``{name}``", bus, number(widths[name]), place, role])
    table(lines, ["instance", "bus", "bits", "place", "role"], rows, [18, 12, 8, 30, 32])

    lines += ["Pins at the partition edges", "---------------------------", "",
              "The lane pins take the M6 tracks over the tile's SRAM rows and M4 tracks elsewhere, and every other pin of a"
              " partition is on M5 on the north or south edge.", ""]
    rows = []
    for name, data in (("``lbs_tile``", tile), ("``lbs_reorder``", reorder)):
        for edge in ("west", "east", "north", "south"):
            counts = {layer: data["edges"].get((edge, layer), 0) for layer in ("M4", "M5", "M6")}
            if sum(counts.values()):
                rows.append([name, edge, number(counts["M4"]), number(counts["M5"]), number(counts["M6"])])
    table(lines, ["partition", "edge", "M4", "M5", "M6"], rows, [20, 20, 20, 20, 20])

    lines += ["M6 tracks over the tile SRAM rows", "---------------------------------", "",
              "Over an SRAM, M1 to M4 are blocked and M5 runs north to south, so every lane at a row's height crosses it on"
              " M6. A track is counted free when a wire on it keeps the spacing rule to both supply straps.", ""]
    rows = []
    labels = ["M6 tracks", "taken by the supply straps", "free", "feedthroughs", "own lanes (``wr_in`` lane 0, ``rd_out`` lane 3)",
              "left for the SRAM pins and local routing", "lanes on a track that a strap takes"]
    keys = ["tracks", "straps", "free", "through", "own", None, "clash"]
    for label, key in zip(labels, keys):
        row = [label]
        for data in tile["rows"]:
            value = data["free"] - data["through"] - data["own"] if key is None else data[key]
            row.append(number(value))
        rows.append(row)
    spans = [f"row at y {low:.2f} to {high:.2f} um" for low, high in (data["span"] for data in tile["rows"])]
    table(lines, ["item"] + spans, rows, [50, 25, 25])
    clashes = sum(data["clash"] for data in tile["rows"])
    if clashes:
        lines += [f"The {clashes} lanes on a strap's tracks have pins that overlap a strap or break the M6 spacing rule to"
                  " it. They must move to free tracks before routing, and the floorplan check fails until they do.", ""]

    lines += ["Feedthroughs per tile", "---------------------", "",
              f"Every tile carries {number(tile['feedthroughs'])} feedthroughs (three write and three read lanes), "
              f"{number(tile['over_rows'])} of them across the SRAM rows on M6, and {number(tile['buffers'])} buffers"
              " between an input and an output pin. Because the partition is hardened once, tile 3 carries write lanes"
              " that no tile takes and tile 0 read lanes that carry nothing yet. The top ties those inputs low.",
              ""]
    rows = []
    for k in range(PORTS):
        rows.append([f"``u_tile{k}``", f"{PORTS - 1 - k} of 3", f"{k} of 3",
                     number(LANE_BITS * 3 * 2), number(LANE_BITS * 3)])
    table(lines, ["tile", "write lanes in use", "read lanes in use", "feedthroughs", "in use"], rows, [20, 20, 20, 20, 20])

    lines += ["Second crossbar", "---------------", "",
              f"The reorder unit's ``rx`` pins stand at the heights of tile 3's ``rd_out`` pins (largest difference "
              f"{reorder['offset']:.3f} um), so the second crossbar only rotates the four read pins of each bit, which lie"
              f" within {reorder['spread']:.3f} um of each other, inside its {plan['crossbar']:g} um channel.", ""]

    lines += ["Strips and the descriptor crossing", "----------------------------------", "",
              "The strips hold the narrow buses along their length. The track counts are those of the strip's height on"
              " the horizontal layers, before the top's M6 straps.", ""]
    rows = [
        ["north strip", f"{plan['north']:.2f}", number(strip_tracks(plan["north"], tech, "M4")),
         number(strip_tracks(plan["north"], tech, "M6")), f"occupancy {PORTS * occupancy}", top_source],
        ["south strip", f"{plan['south']:.2f}", number(strip_tracks(plan["south"], tech, "M4")),
         number(strip_tracks(plan["south"], tech, "M6")),
         f"credits {credit}, configuration {configuration}, events {events}, reset 1, scan {scan}",
         top_source],
    ]
    table(lines, ["strip", "height (um)", "M4 tracks", "M6 tracks", "wires at the west end", "source"], rows,
          [16, 12, 12, 12, 36, 12])
    desc_in, desc_out = descriptor_spans(args, plan, tech, desc, top_measured)
    third = (plan["die"][2] - plan["die"][0]) / 3
    lines += [f"The ``desc_in`` pins stand over x {desc_in[0]:.1f} to {desc_in[1]:.1f} um and the ``desc_out`` pins over x"
              f" {desc_out[0]:.1f} to {desc_out[1]:.1f} um, in two halves on either side of ``clk``, both inside the middle"
              f" third (x {third:.1f} to {2 * third:.1f} um)."
              f" The descriptor bus crosses tile 2 (x {plan['tiles'][2]:.2f} to {plan['tiles'][2] + plan['tile_width']:.2f} um)"
              f" on M7 without a buffer. Of the {number(m7_tracks)} M7 tracks over the tile, the top's M7 straps leave"
              f" {number(m7_free)}, and the bus takes {desc} of them ({100 * desc / m7_free:.0f}%).", ""]
    return "\n".join(lines).rstrip() + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write doc/bus_plan.rst from the placed databases.")
    parser.add_argument("--tile", default=placed("lbs_tile"))
    parser.add_argument("--reorder", default=placed("lbs_reorder"))
    parser.add_argument("--slice", default=placed("lbs_slice"))
    parser.add_argument("--output", default=os.path.join(PROJECT_DIR, "doc", "bus_plan.rst"))
    args = parser.parse_args()
    try:
        text = write(args)
    except (CheckError, OSError) as error:
        print(f"bus plan: FAIL {error}")
        return 1
    with open(args.output, "w") as output:
        output.write(text)
    print(f"bus plan: wrote {os.path.relpath(args.output, PROJECT_DIR)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
