# Floorplan and scan check

import argparse
import os
import re
import subprocess
import sys

import odb

PROJECT_DIR = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))

# Targets of the specification
UTILISATION_BAND = 5.0
CHANNEL_LIMIT_UM = 12.0
MOUTH_DENSITY = 40.0

TARGETS = {
    "lbs_tile": {
        "utilisation": 47.0,
        "macros": {"fakeram_256x128": 5},
        "chains": 2,
        "routing": "M6",
        "channels": 2,
    },
    "lbs_reorder": {
        "utilisation": 52.0,
        "macros": {"fakeram7_64x256": 8, "fakeram7_64x28": 4},
        "chains": 4,
        "routing": "M6",
        "channels": 4,
    },
    "lbs_slice": {
        "utilisation": None,
        "macros": {"lbs_tile": 4, "lbs_reorder": 1},
        "chains": 4,
        "routing": "M7",
        "channels": 0,
    },
}

# Side that the signal pins of each SRAM face, from the floorplan
FACING = {
    "lbs_tile": [
        (r"g_sram\[0\]\.", "east"),
        (r"g_sram\[1\]\.", "west"),
        (r"g_sram\[2\]\.", "east"),
        (r"g_sram\[3\]\.", "east"),
        (r"g_sram\[4\]\.", "west"),
    ],
    "lbs_reorder": [
        (r"\.u_ram_a\.", "west"),
        (r"\.u_ram_b\.", "east"),
        (r"\.u_ram_c\.", "east"),
    ],
    "lbs_slice": [],
}

# Pin sides and layers: bus name, side, layer ("lane" follows the SRAM rows), span
PIN_RULES = {
    "lbs_tile": [
        (r"wr_in|rd_in", "west", "lane", None),
        (r"wr_out|rd_out", "east", "lane", None),
        (r"occupancy", "north", "M5", None),
        (r"clk|rst_n|tile_id|inject_\w+|event_\w+|scan_\w+", "south", "M5", None),
    ],
    "lbs_reorder": [
        (r"rx", "west", "lane", None),
        (r"inject_arm|inject_disarm|inject_pending|event_parity", "west", "lane", "output band"),
        (r"eg_\w+", "east", "M4", "output band"),
        (r"credit_\w+|clk|rst_n|inject_word|inject_double|scan_\w+", "south", "M5", None),
    ],
    "lbs_slice": [
        (r"ig[0-3]_\w+", "west", "M4", "port band"),
        (r"eg[0-3]_\w+", "east", "M4", "port band"),
        (r"desc_in", "north", "M5", "middle third"),
        (r"desc_out", "south", "M5", "middle third"),
        (r"scan_\w+", "south", "M5", None),
        (r"rst_n", "west", "M4", None),
        (r"clk", "south", "M5", "centre"),
    ],
}
CLOCK_CENTRE_UM = 2.0
LANE_EDGE_UM = 1.0

SETTINGS = {
    "common": [
        "PLATFORM", "DIE_AREA", "CORE_AREA", "MAX_ROUTING_LAYER", "SCAN_CHAINS", "SCAN_FIRST_CHAIN",
        "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y", "SHORT_ROW_UM", "PDN_M6_WIDTH",
    ],
    "lbs_tile": ["TILE_ROW_Y", "TILE_ROW_HEIGHT", "CHANNEL_UM", "CHANNEL_MOUTH_UM"],
    "lbs_reorder": ["TILE_ROW_Y", "TILE_ROW_HEIGHT", "CHANNEL_UM", "CHANNEL_MOUTH_UM"],
    "lbs_slice": ["PARTITION_ORIGIN_Y"],
}


class CheckError(Exception):
    pass


def read_settings(level, overrides, extra=()):
    config = os.path.join(PROJECT_DIR, "flow", level, "config.mk")
    if not os.path.isfile(config):
        raise CheckError(f"no flow settings at {config}")
    names = SETTINGS["common"] + SETTINGS[level] + list(extra)
    printer = 'print-settings:\n\t@$(foreach name,$(NAMES),echo "$(name)=$($(name))";)\n'
    result = subprocess.run(
        ["make", "--no-print-directory", "-s", "-f", config, "-f", "-", "print-settings", "NAMES=" + " ".join(names)],
        input=printer, capture_output=True, text=True, cwd=PROJECT_DIR)
    if result.returncode != 0:
        raise CheckError(f"make could not read {config}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("=")
        settings[name] = value.strip()
    for override in overrides:
        name, _, value = override.partition("=")
        settings[name] = value.strip()
    missing = [name for name in names if not settings.get(name)]
    if missing:
        raise CheckError("settings not set: " + ", ".join(missing))
    return settings, config


class Design:
    def __init__(self, level, path, settings):
        self.level = level
        self.settings = settings
        self.db = odb.dbDatabase.create()
        if odb.read_db(self.db, path) is None:
            raise CheckError(f"could not read {path}")
        chip = self.db.getChip()
        if chip is None or chip.getBlock() is None:
            raise CheckError(f"{path} holds no design")
        self.block = chip.getBlock()
        self.tech = self.db.getTech()
        self.dbu = self.tech.getDbUnitsPerMicron()
        if self.block.getName() != level:
            raise CheckError(f"{path} holds {self.block.getName()}, not {level}")
        self.die = self.block.getDieArea()
        self.core = self.block.getCoreArea()
        self.insts = list(self.block.getInsts())
        self.macros = [inst for inst in self.insts if inst.getMaster().isBlock()]

    def um(self, value):
        return value / self.dbu

    def to_dbu(self, value):
        return int(round(float(value) * self.dbu))

    def setting(self, name):
        return self.settings[name]

    def number(self, name):
        return float(self.settings[name])


def box(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def plain(name):
    return name.replace("\\", "")


def bus_of(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def format_box(design, values):
    return " ".join(f"{design.um(v):g}" for v in values)


# Outline
def check_outline(design):
    faults = []
    for name, rect in (("DIE_AREA", design.die), ("CORE_AREA", design.core)):
        wanted = tuple(design.to_dbu(v) for v in design.setting(name).split())
        if len(wanted) != 4:
            raise CheckError(f"{name} is not four numbers")
        if box(rect) != wanted:
            faults.append(f"{name.lower().replace('_area', '')} {format_box(design, box(rect))} is not {design.setting(name)}")
    text = f"die {format_box(design, box(design.die))}, core {format_box(design, box(design.core))}"
    if design.level == "lbs_slice":
        ratio = design.die.dx() / design.die.dy()
        text += f", aspect {ratio:.3f}"
        if abs(ratio - 2.0) > 0.01:
            faults.append(f"die aspect {ratio:.3f} is not 2:1")
    if faults:
        return False, "; ".join(faults)
    return True, text + " as in the settings"


# Utilisation
def check_utilisation(design):
    target = TARGETS[design.level]["utilisation"]
    area = 0
    for inst in design.insts:
        master = inst.getMaster()
        area += master.getWidth() * master.getHeight()
    core_area = design.core.dx() * design.core.dy()
    if core_area <= 0:
        raise CheckError("the core area is empty")
    utilisation = 100.0 * area / core_area
    low = target - UTILISATION_BAND
    high = target + UTILISATION_BAND
    text = (f"{utilisation:.1f}% of {design.um(design.core.dx()) * design.um(design.core.dy()):.0f} um2 "
            f"(target {target:g}%, band {low:g}% to {high:g}%)")
    return low <= utilisation <= high, text


# Macro count
def check_macro_count(design):
    wanted = TARGETS[design.level]["macros"]
    found = {}
    for inst in design.macros:
        name = inst.getMaster().getName()
        found[name] = found.get(name, 0) + 1
    text = ", ".join(f"{found.get(name, 0)} x {name} (want {count})" for name, count in wanted.items())
    extra = sorted(set(found) - set(wanted))
    if extra:
        text += ", unexpected " + ", ".join(f"{found[name]} x {name}" for name in extra)
    return found == wanted, text


# Macro placement
def check_macro_placement(design):
    rows = list(design.block.getRows())
    if not rows:
        raise CheckError("the design has no rows")
    site = rows[0].getSite()
    site_width = site.getWidth()
    row_height = site.getHeight()
    core = box(design.core)
    faults = []
    for inst in design.macros:
        name = plain(inst.getName())
        x, y = inst.getLocation()
        bounds = box(inst.getBBox())
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            faults.append(f"{name} is {inst.getPlacementStatus()}, not fixed")
        if bounds[0] < core[0] or bounds[1] < core[1] or bounds[2] > core[2] or bounds[3] > core[3]:
            faults.append(f"{name} at {format_box(design, bounds)} leaves the core")
        if (x - core[0]) % site_width or (y - core[1]) % row_height:
            faults.append(f"{name} at {design.um(x):g} {design.um(y):g} is off the {design.um(site_width):g} x "
                          f"{design.um(row_height):g} um grid")
    if design.level == "lbs_slice":
        faults += partition_order(design)
    if faults:
        return False, f"{len(faults)} faults: " + "; ".join(faults[:6])
    return True, f"{len(design.macros)} macros fixed inside the core on the {design.um(site_width):g} x {design.um(row_height):g} um grid"


def partition_order(design):
    faults = []
    tiles = sorted((inst for inst in design.macros if inst.getMaster().getName() == "lbs_tile"), key=lambda i: i.getLocation()[0])
    names = [plain(inst.getName()) for inst in tiles]
    if names != [f"u_tile{k}" for k in range(len(names))]:
        faults.append("tiles west to east are " + " ".join(names))
    reorder = [inst for inst in design.macros if inst.getMaster().getName() == "lbs_reorder"]
    if tiles and reorder and reorder[0].getLocation()[0] < tiles[-1].getLocation()[0]:
        faults.append("the reorder unit is not east of the tiles")
    origin = design.to_dbu(design.number("PARTITION_ORIGIN_Y"))
    for inst in design.macros:
        if abs(inst.getLocation()[1] - origin) > 1:
            faults.append(f"{plain(inst.getName())} stands at y {design.um(inst.getLocation()[1]):g}, not {design.setting('PARTITION_ORIGIN_Y')}")
    return faults


# Macro orientation
def pin_side(design, inst):
    master = inst.getMaster()
    pins = None
    for mterm in master.getMTerms():
        if mterm.getSigType() not in ("SIGNAL", "CLOCK"):
            continue
        for mpin in mterm.getMPins():
            for shape in mpin.getGeometry():
                shape_box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
                pins = shape_box if pins is None else (min(pins[0], shape_box[0]), min(pins[1], shape_box[1]),
                                                        max(pins[2], shape_box[2]), max(pins[3], shape_box[3]))
    if pins is None:
        raise CheckError(f"{master.getName()} has no signal pin shapes")
    width = master.getWidth()
    height = master.getHeight()
    orientation = inst.getOrient()
    if orientation in ("MY", "R180"):
        pins = (width - pins[2], pins[1], width - pins[0], pins[3])
    if orientation in ("MX", "R180"):
        pins = (pins[0], height - pins[3], pins[2], height - pins[1])
    if orientation not in ("R0", "MY", "MX", "R180"):
        raise CheckError(f"{plain(inst.getName())} is turned to {orientation}")
    bounds = box(inst.getBBox())
    x, y = bounds[0], bounds[1]
    centre_x = x + (pins[0] + pins[2]) / 2
    centre_y = y + (pins[1] + pins[3]) / 2
    distances = {
        "west": centre_x - bounds[0],
        "east": bounds[2] - centre_x,
        "south": centre_y - bounds[1],
        "north": bounds[3] - centre_y,
    }
    return min(distances, key=distances.get)


def check_macro_orientation(design):
    faults = []
    counts = {}
    if design.level == "lbs_slice":
        for inst in design.macros:
            if inst.getOrient() != "R0":
                faults.append(f"{plain(inst.getName())} is {inst.getOrient()}, not R0")
        text = f"{len(design.macros)} partitions in R0"
    else:
        rules = FACING[design.level]
        for inst in design.macros:
            name = plain(inst.getName())
            wanted = [side for pattern, side in rules if re.search(pattern, name)]
            if len(wanted) != 1:
                faults.append(f"{name} has no planned side")
                continue
            side = pin_side(design, inst)
            counts[side] = counts.get(side, 0) + 1
            if side != wanted[0]:
                faults.append(f"{name} ({inst.getOrient()}) faces {side}, not {wanted[0]}")
                continue
            gap = facing_gap(design, inst, side)
            if gap < design.to_dbu(design.number("CHANNEL_UM")) - 1:
                faults.append(f"{name} faces {design.um(gap):g} um of room on the {side}")
        text = "pins face " + ", ".join(f"{side} {count}" for side, count in sorted(counts.items())) + " as planned"
    if faults:
        return False, f"{len(faults)} faults: " + "; ".join(faults[:6])
    return True, text


def facing_gap(design, inst, side):
    bounds = box(inst.getBBox())
    die = box(design.die)
    gap = {"west": bounds[0] - die[0], "east": die[2] - bounds[2],
           "south": bounds[1] - die[1], "north": die[3] - bounds[3]}[side]
    for other in design.macros:
        if other is inst:
            continue
        o = box(other.getBBox())
        if side in ("west", "east") and o[1] < bounds[3] and bounds[1] < o[3]:
            distance = bounds[0] - o[2] if side == "west" else o[0] - bounds[2]
        elif side in ("south", "north") and o[0] < bounds[2] and bounds[0] < o[2]:
            distance = bounds[1] - o[3] if side == "south" else o[1] - bounds[3]
        else:
            continue
        if distance >= 0:
            gap = min(gap, distance)
    return gap


# Keep-outs
def channels(design):
    planned = design.to_dbu(design.number("CHANNEL_UM"))
    low = planned - design.dbu // 2
    high = planned + design.dbu // 2
    found = []
    for west in design.macros:
        for east in design.macros:
            a = box(west.getBBox())
            b = box(east.getBBox())
            gap = b[0] - a[2]
            if west is east or gap < low or gap > high or not (a[1] < b[3] and b[1] < a[3]):
                continue
            found.append((west, east, a, b))
    return found


def check_keepouts(design):
    halo_x = design.to_dbu(design.number("MACRO_ROWS_HALO_X"))
    halo_y = design.to_dbu(design.number("MACRO_ROWS_HALO_Y"))
    short = design.to_dbu(design.number("SHORT_ROW_UM"))
    faults = []

    # Rows cut around every macro
    halos = []
    for inst in design.macros:
        bounds = box(inst.getBBox())
        halos.append((inst, (bounds[0] - halo_x, bounds[1] - halo_y, bounds[2] + halo_x, bounds[3] + halo_y)))
    rows = [box(row.getBBox()) for row in design.block.getRows()]
    for inst, halo in halos:
        inside = sum(1 for row in rows if overlaps(row, halo))
        if inside:
            faults.append(f"{inside} rows inside the halo of {plain(inst.getName())}")
    shortest = min(row[2] - row[0] for row in rows)
    if shortest < short:
        faults.append(f"a row of {design.um(shortest):g} um, shorter than {design.setting('SHORT_ROW_UM')}")

    # Channel blockages, hard along the channel and partial at its mouths
    hard = []
    thinned = []
    for blockage in design.block.getBlockages():
        if blockage.isSoft():
            thinned.append((box(blockage.getBBox()), "soft"))
        elif blockage.getMaxDensity() > 0:
            thinned.append((box(blockage.getBBox()), f"{blockage.getMaxDensity():g}%"))
        else:
            hard.append(box(blockage.getBBox()))
    mouth = design.to_dbu(design.number("CHANNEL_MOUTH_UM")) if design.level != "lbs_slice" else 0
    found = channels(design) if design.level != "lbs_slice" else []
    kinds = set()
    for west, east, a, b in found:
        low = max(a[1], b[1])
        high = min(a[3], b[3])
        name = f"channel {plain(west.getName())} to {plain(east.getName())}"
        covered = [h for h in hard if h[0] <= a[2] + design.dbu // 10 and h[2] >= b[0] and h[1] <= low and h[3] >= high]
        if not covered:
            faults.append(f"{name} has no hard blockage")
            continue
        channel = covered[0]
        for edge, span in (("south", (channel[1] - mouth, channel[1])), ("north", (channel[3], channel[3] + mouth))):
            match = [kind for area, kind in thinned if area == (channel[0], span[0], channel[2], span[1])
                     and (kind == "soft" or float(kind[:-1]) <= MOUTH_DENSITY)]
            if not match:
                faults.append(f"{name} has no soft or {MOUTH_DENSITY:g}% blockage over its {edge} mouth")
            kinds.update(match)
    wanted = TARGETS[design.level]["channels"]
    if len(found) != wanted:
        faults.append(f"{len(found)} channels, want {wanted}")

    # Placed cells keep out of macros, halos and hard blockages
    intruders = []
    for inst in design.insts:
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        bounds = box(inst.getBBox())
        if any(overlaps(bounds, halo) for _, halo in halos) or any(overlaps(bounds, h) for h in hard):
            intruders.append(f"{plain(inst.getName())} ({inst.getMaster().getName()})")
    if intruders:
        faults.append(f"{len(intruders)} cells inside a halo or hard blockage: " + ", ".join(intruders[:3]))

    text = (f"{len(rows)} rows clear of {len(halos)} halos of {design.setting('MACRO_ROWS_HALO_X')} x "
            f"{design.setting('MACRO_ROWS_HALO_Y')} um, shortest row {design.um(shortest):g} um, "
            + (f"{len(found)} channels blocked, mouths {'/'.join(sorted(kinds))}, " if found else "")
            + "no cell inside")
    if faults:
        return False, f"{len(faults)} faults: " + "; ".join(faults[:6])
    return True, text


# Pins
class Pin:
    def __init__(self, design, bterm):
        self.name = bterm.getName()
        self.bus, self.index = bus_of(self.name)
        self.bterm = bterm
        boxes = [shape for bpin in bterm.getBPins() for shape in bpin.getBoxes()]
        if not boxes:
            self.box = None
            self.layer = None
            return
        self.box = (min(s.xMin() for s in boxes), min(s.yMin() for s in boxes),
                    max(s.xMax() for s in boxes), max(s.yMax() for s in boxes))
        layers = {s.getTechLayer().getName() for s in boxes}
        self.layer = layers.pop() if len(layers) == 1 else "+".join(sorted(layers))
        die = box(design.die)
        self.x = (self.box[0] + self.box[2]) // 2
        self.y = (self.box[1] + self.box[3]) // 2
        self.sides = []
        if self.box[0] == die[0]:
            self.sides.append("west")
        if self.box[2] == die[2]:
            self.sides.append("east")
        if self.box[1] == die[1]:
            self.sides.append("south")
        if self.box[3] == die[3]:
            self.sides.append("north")


def signal_pins(design):
    pins = []
    for bterm in design.block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins.append(Pin(design, bterm))
    if not pins:
        raise CheckError("the design has no signal pins")
    return pins


def rule_of(design, pin):
    rules = [rule for rule in PIN_RULES[design.level] if re.fullmatch(rule[0], pin.bus)]
    return rules[0] if len(rules) == 1 else None


def check_pin_sides(design):
    faults = []
    counts = {}
    for pin in signal_pins(design):
        rule = rule_of(design, pin)
        if rule is None:
            faults.append(f"{pin.name} has no side rule")
            continue
        if pin.box is None:
            faults.append(f"{pin.name} is not placed")
            continue
        if pin.bterm.getBPins()[0].getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            faults.append(f"{pin.name} is not fixed")
        side = rule[1]
        counts[side] = counts.get(side, 0) + 1
        if side not in pin.sides:
            where = "/".join(pin.sides) or "inside"
            faults.append(f"{pin.name} at {design.um(pin.x):g} {design.um(pin.y):g} is on the {where} edge, not {side}")
    text = ", ".join(f"{side} {counts.get(side, 0)}" for side in ("west", "east", "north", "south"))
    if faults:
        return False, f"{len(faults)} faults: " + "; ".join(faults[:6])
    return True, text + " pins on their planned sides"


def check_pin_spans(design):
    pins = [pin for pin in signal_pins(design) if pin.box is not None]
    faults = []
    notes = []
    die = box(design.die)
    height = die[3] - die[1]
    width = die[2] - die[0]
    by_name = {pin.name: pin for pin in pins}

    if design.level == "lbs_slice":
        strip = design.to_dbu(design.number("PARTITION_ORIGIN_Y"))
        band = (die[3] - strip - (die[1] + strip)) / 4
        low_third = die[0] + width / 3
        high_third = die[0] + 2 * width / 3
        for pin in pins:
            rule = rule_of(design, pin)
            if rule is None or rule[3] is None:
                continue
            if rule[3] == "port band":
                port = int(pin.bus[2])
                top = die[3] - strip - port * band
                if not (top - band <= pin.y <= top):
                    faults.append(f"{pin.name} at y {design.um(pin.y):g} is outside the band of port {port}")
            elif rule[3] == "middle third" and not (low_third <= pin.x <= high_third):
                faults.append(f"{pin.name} at x {design.um(pin.x):g} is outside the middle third")
            elif rule[3] == "centre" and abs(pin.x - (die[0] + width / 2)) > design.to_dbu(CLOCK_CENTRE_UM):
                faults.append(f"{pin.name} at x {design.um(pin.x):g} is more than {CLOCK_CENTRE_UM:g} um from the centre")
        notes.append("ports in their bands, port 0 north")
        notes.append(f"descriptor bus within x {design.um(low_third):.1f} to {design.um(high_third):.1f}")
        notes.append("clk at the south centre")
    else:
        slots = lane_slots(design, by_name, faults)
        ys = [pin.y for pin in slots]
        if any(b <= a for a, b in zip(ys, ys[1:])):
            faults.append("lane slots are not in order bottom to top")
        notes.append(f"{len(slots)} lane slots in order")
        if design.level == "lbs_tile":
            pairs = 0
            for bit in range(289):
                for lane in range(1, 4):
                    pairs += same_height(by_name, f"wr_in[{4 * bit + lane}]", f"wr_out[{3 * bit + lane - 1}]", faults)
                for lane in range(3):
                    pairs += same_height(by_name, f"rd_in[{3 * bit + lane}]", f"rd_out[{4 * bit + lane}]", faults)
            notes.append(f"{pairs} feedthrough pairs level")
        else:
            band = height / 4
            for pin in pins:
                rule = rule_of(design, pin)
                if rule is not None and rule[3] == "output band":
                    output = output_of(pin)
                    top = die[3] - output * band
                    if not (top - band <= pin.y <= top):
                        faults.append(f"{pin.name} at y {design.um(pin.y):g} is outside the band of output {output}")
            notes.append("egress links, injection and event pins in their bands, output 0 north")
    if faults:
        return False, f"{len(faults)} faults: " + "; ".join(faults[:6])
    return True, ", ".join(notes)


def output_of(pin):
    width = {"eg_data": 256, "eg_side": 32}.get(pin.bus, 1)
    return pin.index // width


def lane_slots(design, by_name, faults):
    slots = []
    for bit in range(289):
        for slot in range(8):
            lane = slot % 4
            if design.level == "lbs_tile":
                name = f"wr_in[{4 * bit + lane}]" if slot < 4 else f"rd_out[{4 * bit + lane}]"
            elif slot < 4:
                continue
            else:
                name = f"rx[{4 * bit + lane}]"
            if name not in by_name:
                faults.append(f"{name} is missing")
                continue
            slots.append(by_name[name])
    return slots


def same_height(by_name, first, second, faults):
    a = by_name.get(first)
    b = by_name.get(second)
    if a is None or b is None:
        faults.append(f"{first} or {second} is missing")
        return 0
    if a.y != b.y or a.layer != b.layer:
        faults.append(f"{first} and {second} differ ({a.layer} {a.y}, {b.layer} {b.y})")
        return 0
    return 1


def check_pin_layers(design):
    faults = []
    counts = {}
    spans = []
    if design.level != "lbs_slice":
        height = design.to_dbu(design.number("TILE_ROW_HEIGHT"))
        for bottom in design.setting("TILE_ROW_Y").split():
            spans.append((design.to_dbu(bottom), design.to_dbu(bottom) + height))
    edge = design.to_dbu(LANE_EDGE_UM)
    straps = supply_straps(design, "M6")
    m6 = design.tech.findLayer("M6")
    spacing = m6.getSpacing()
    m4_spacing = design.tech.findLayer("M4").getSpacing()
    shorts = []
    crowded = []
    for pin in signal_pins(design):
        rule = rule_of(design, pin)
        if rule is None or pin.box is None:
            continue
        counts[pin.layer] = counts.get(pin.layer, 0) + 1
        wanted = rule[2]
        if wanted == "lane":
            # An M4 lane must pass the SRAM rows with the M4 spacing, and an M6 lane stands at
            # their heights, give or take the strap gaps that push a pin past a row's edge.
            if pin.layer == "M4":
                if any(pin.box[1] - m4_spacing < high and low < pin.box[3] + m4_spacing for low, high in spans):
                    faults.append(f"{pin.name} at y {design.um(pin.y):g} is on M4 closer than the M4 spacing to an SRAM row")
            elif pin.layer == "M6":
                if not any(low - edge <= pin.y <= high + edge for low, high in spans):
                    faults.append(f"{pin.name} at y {design.um(pin.y):g} is on M6 beside the SRAM rows")
            else:
                faults.append(f"{pin.name} is on {pin.layer}")
        elif pin.layer != wanted:
            faults.append(f"{pin.name} is on {pin.layer}, not {wanted}")
        if pin.layer == "M6":
            for low, high in straps:
                if pin.box[1] < high and low < pin.box[3]:
                    shorts.append(f"{pin.name} at y {design.um(pin.y):g}")
                    break
                if pin.box[1] < high + spacing and low - spacing < pin.box[3]:
                    crowded.append(f"{pin.name} at y {design.um(pin.y):g}")
                    break
    if shorts:
        faults.insert(0, f"{len(shorts)} M6 pins overlap a supply strap ({', '.join(shorts[:3])})")
    if crowded:
        faults.insert(0, f"{len(crowded)} M6 pins closer than {design.um(spacing):g} um to a supply strap ({', '.join(crowded[:3])})")
    text = ", ".join(f"{layer} {count}" for layer, count in sorted(counts.items()))
    if faults:
        return False, f"{len(faults)} faults: " + "; ".join(faults[:6])
    return True, text + (", lane pins on M6 over the SRAM rows, M6 pins clear of the straps" if spans else "")


def supply_straps(design, layer_name):
    straps = []
    for net in design.block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia() or wire.getTechLayer().getName() != layer_name:
                    continue
                if wire.getDX() > wire.getDY():
                    straps.append((wire.yMin(), wire.yMax()))
    return sorted(set(straps))


# Routing layers
def check_routing_layers(design):
    wanted = TARGETS[design.level]["routing"]
    setting = design.setting("MAX_ROUTING_LAYER")
    faults = []
    if setting != wanted:
        faults.append(f"MAX_ROUTING_LAYER is {setting}, the specification gives {wanted}")
    limit = design.tech.findLayer(wanted)
    if limit is None:
        raise CheckError(f"the technology has no layer {wanted}")
    top = limit.getRoutingLevel()
    high_pins = [pin.name for pin in signal_pins(design)
                 if pin.box is not None and any(design.tech.findLayer(layer).getRoutingLevel() > top for layer in pin.layer.split("+"))]
    if high_pins:
        faults.append(f"{len(high_pins)} signal pins above {wanted} ({high_pins[0]})")
    supply_layers = set()
    for net in design.block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for wire in swire.getWires():
                    if not wire.isVia():
                        supply_layers.add(wire.getTechLayer().getName())
    text = f"MAX_ROUTING_LAYER {setting}, signal pins up to {wanted}"
    if design.level != "lbs_slice":
        above = sorted(layer for layer in supply_layers if design.tech.findLayer(layer).getRoutingLevel() > top)
        if above:
            faults.append("supply wires on " + ", ".join(above))
        supply_pins = set()
        for bterm in design.block.getBTerms():
            if bterm.getSigType() in ("POWER", "GROUND"):
                for bpin in bterm.getBPins():
                    supply_pins |= {shape.getTechLayer().getName() for shape in bpin.getBoxes()}
        if "M6" not in supply_pins:
            faults.append("no supply pins on M6")
        text += ", supply wires up to " + max(supply_layers, key=lambda l: design.tech.findLayer(l).getRoutingLevel())
        text += ", supply pins on " + ", ".join(sorted(supply_pins))
    if faults:
        return False, "; ".join(faults)
    return True, text


# Channels between partitions
def check_channels(design):
    partitions = sorted(design.macros, key=lambda inst: inst.getLocation()[0])
    if len(partitions) < 2:
        raise CheckError("fewer than two partitions")
    limit = design.to_dbu(CHANNEL_LIMIT_UM)
    gaps = []
    faults = []
    for west, east in zip(partitions, partitions[1:]):
        gap = east.getBBox().xMin() - west.getBBox().xMax()
        gaps.append(gap)
        if gap <= 0 or gap > limit:
            faults.append(f"{plain(west.getName())} to {plain(east.getName())} is {design.um(gap):g} um")
    text = "channels " + ", ".join(f"{design.um(gap):g}" for gap in gaps) + f" um (at most {CHANNEL_LIMIT_UM:g})"
    if faults:
        return False, text + ": " + "; ".join(faults)
    return True, text


# Rows in the top's own regions
def check_top_regions(design):
    partitions = sorted(design.macros, key=lambda inst: inst.getLocation()[0])
    tiles = [inst for inst in partitions if inst.getMaster().getName() == "lbs_tile"]
    reorder = [inst for inst in partitions if inst.getMaster().getName() == "lbs_reorder"]
    if not tiles or not reorder:
        raise CheckError("the partitions are missing")
    die = box(design.die)
    low = min(inst.getBBox().yMin() for inst in partitions)
    high = max(inst.getBBox().yMax() for inst in partitions)
    regions = [
        ("west region", (die[0], low, partitions[0].getBBox().xMin(), high)),
        ("second crossbar channel", (tiles[-1].getBBox().xMax(), low, reorder[0].getBBox().xMin(), high)),
        ("east strip", (reorder[0].getBBox().xMax(), low, die[2], high)),
        ("north strip", (die[0], high, die[2], die[3])),
        ("south strip", (die[0], die[1], die[2], low)),
    ]
    rows = [box(row.getBBox()) for row in design.block.getRows()]
    figures = []
    faults = []
    for name, region in regions:
        area = 0
        for row in rows:
            width = min(row[2], region[2]) - max(row[0], region[0])
            height = min(row[3], region[3]) - max(row[1], region[1])
            if width > 0 and height > 0:
                area += width * height
        total = (region[2] - region[0]) * (region[3] - region[1])
        share = 100.0 * area / total if total > 0 else 0.0
        figures.append(f"{name} {share:.0f}%")
        if area == 0:
            faults.append(f"the {name} ({design.um(region[2] - region[0]):g} um wide) has no rows")
    text = "row cover: " + ", ".join(figures)
    if faults:
        return False, "; ".join(faults) + "; " + text
    return True, text


# Scan
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
SCAN_FLOP = re.compile(r"^SDFH")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
# A lockup latch passes its D, and the gate that holds scan_out low outside shift passes the chain on
# either input: the resizer swaps its inputs (on the top's chain 12, the chain came to B and scan_en to A)
LOCKUP_LATCH = re.compile(r"^DLL")
SCAN_OUT_GATE = re.compile(r"^scan_out_gate_\d+$")


def check_scan_flops(design):
    flops = [inst for inst in design.insts if SEQUENTIAL.match(inst.getMaster().getName())]
    other = [inst for inst in flops if not SCAN_FLOP.match(inst.getMaster().getName())]
    if not flops:
        return False, "no flops found"
    if other:
        names = ", ".join(f"{plain(inst.getName())} ({inst.getMaster().getName()})" for inst in other[:4])
        return False, f"{len(other)} of {len(flops)} flops are not SDFH: {names}"
    return True, f"all {len(flops)} flops are SDFH"


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


def chain_targets(net):
    # Scan inputs, partition scan_in pins and scan_out ports that a net reaches through buffers, inverters,
    # lockup latches and the scan_out gates
    targets = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        current, inversions = stack.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                targets.append(("port", bterm.getName(), inversions))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            pin = iterm.getMTerm().getName()
            if SCAN_FLOP.match(master.getName()) and pin == "SI":
                targets.append(("flop", inst, inversions))
            elif master.isBlock() and bus_of(pin)[0] == "scan_in":
                targets.append(("partition", (inst, pin), inversions))
            elif BUFFER.match(master.getName()):
                stack.append((output_net(inst), inversions))
            elif pin == "D" and LOCKUP_LATCH.match(master.getName()):
                stack.append((output_net(inst), inversions))
            elif pin in ("A", "B") and SCAN_OUT_GATE.match(plain(inst.getName())):
                stack.append((output_net(inst), inversions))
            elif INVERTER.match(master.getName()):
                stack.append((output_net(inst), inversions + 1))
    return targets


def trace_chain(design, index, flops_seen):
    start = design.block.findBTerm(f"scan_in[{index}]")
    end = f"scan_out[{index}]"
    if start is None or design.block.findBTerm(end) is None:
        return None, f"scan_in[{index}] or {end} is missing"
    net = start.getNet()
    length = 0
    inversions = 0
    partitions = []
    while True:
        targets = [t for t in chain_targets(net) if t[0] != "port" or bus_of(t[1])[0] == "scan_out"]
        if len(targets) != 1:
            found = ", ".join(describe(t) for t in targets[:3]) or "nothing"
            return None, f"chain {index} forks or ends after {length} flops at {found}"
        kind, target, flips = targets[0]
        inversions += flips
        if kind == "port":
            if target != end:
                return None, f"chain {index} ends at {target}"
            return (length, inversions, partitions), None
        if kind == "partition":
            inst, pin = target
            out_pin = pin.replace("scan_in", "scan_out")
            iterm = inst.findITerm(out_pin)
            if iterm is None or iterm.getNet() is None:
                return None, f"chain {index} enters {plain(inst.getName())}/{pin} but {out_pin} is not connected"
            partitions.append(f"{plain(inst.getName())}/{pin}")
            net = iterm.getNet()
            continue
        if target.getId() in flops_seen:
            return None, f"chain {index} passes {plain(target.getName())} twice"
        flops_seen.add(target.getId())
        length += 1
        inversions += 1
        qn = target.findITerm("QN")
        if qn is None or qn.getNet() is None:
            return None, f"chain {index} stops at {plain(target.getName())}, whose QN is open"
        net = qn.getNet()


def describe(target):
    kind, obj, _ = target
    if kind == "flop":
        return plain(obj.getName()) + "/SI"
    if kind == "partition":
        return plain(obj[0].getName()) + "/" + obj[1]
    return obj


def check_scan_chains(design):
    wanted = TARGETS[design.level]["chains"]
    chains = int(design.setting("SCAN_CHAINS"))
    first = int(design.setting("SCAN_FIRST_CHAIN"))
    faults = []
    if chains != wanted:
        faults.append(f"SCAN_CHAINS is {chains}, the specification gives {wanted}")
    ports = sorted(pin.index for pin in signal_pins(design) if pin.bus == "scan_in")
    flops = [inst for inst in design.insts if SCAN_FLOP.match(inst.getMaster().getName())]
    seen = set()
    own = []
    through = []
    for index in ports:
        result, fault = trace_chain(design, index, seen)
        if fault:
            faults.append(fault)
            continue
        length, inversions, partitions = result
        if inversions % 2:
            faults.append(f"chain {index} inverts scan_in")
        if partitions:
            through.append(index)
            if length:
                faults.append(f"chain {index} also passes {length} top flops")
        else:
            own.append((index, length))
    own_indices = [index for index, _ in own]
    if own_indices != list(range(first, first + chains)):
        faults.append(f"own chains on scan_in {own_indices}, want {first} to {first + chains - 1}")
    if len(seen) != len(flops):
        faults.append(f"{len(flops) - len(seen)} of {len(flops)} scan flops in no chain")
    lengths = [length for _, length in own]
    if lengths and max(lengths) - min(lengths) > 1:
        faults.append(f"chain lengths {lengths} differ by more than one flop")
    text = f"{len(own)} chains of " + "/".join(str(length) for length in lengths) + " flops"
    if through:
        text += f", {len(through)} through the partitions"
    text += ", each from scan_in to scan_out through SI and QN, even inversions"
    if faults:
        return False, f"{len(faults)} faults: " + "; ".join(faults[:6])
    return True, text


def check_scan_enable(design):
    port = design.block.findBTerm("scan_en")
    if port is None or port.getNet() is None:
        return False, "no scan_en port net"
    reached = {}

    def from_scan_en(net, depth=0):
        if net is None or depth > 64:
            return False
        if net.getId() in reached:
            return reached[net.getId()]
        result = False
        if any(bterm.getName() == "scan_en" for bterm in net.getBTerms()):
            result = True
        else:
            for iterm in net.getITerms():
                if iterm.isOutputSignal() and BUFFER.match(iterm.getInst().getMaster().getName()):
                    source = iterm.getInst().findITerm("A")
                    result = source is not None and from_scan_en(source.getNet(), depth + 1)
        reached[net.getId()] = result
        return result

    pins = 0
    faults = []
    for inst in design.insts:
        master = inst.getMaster()
        name = master.getName()
        if SCAN_FLOP.match(name) or CLOCK_GATE.match(name):
            pin = "SE"
        elif master.isBlock() and master.findMTerm("scan_en") is not None:
            pin = "scan_en"
        else:
            continue
        pins += 1
        iterm = inst.findITerm(pin)
        if iterm is None or not from_scan_en(iterm.getNet()):
            faults.append(f"{plain(inst.getName())}/{pin}")
    if faults:
        return False, f"{len(faults)} of {pins} scan enables not on scan_en: " + ", ".join(faults[:5])
    return True, f"{pins} scan enables (flops, clock gates, partitions) on scan_en"


CHECKS = {
    "lbs_tile": [
        ("outline", check_outline),
        ("utilisation", check_utilisation),
        ("macro count", check_macro_count),
        ("macro placement", check_macro_placement),
        ("macro orientation", check_macro_orientation),
        ("keep-outs", check_keepouts),
        ("pin sides", check_pin_sides),
        ("pin spans", check_pin_spans),
        ("pin layers", check_pin_layers),
        ("routing layers", check_routing_layers),
        ("scan flops", check_scan_flops),
        ("scan chains", check_scan_chains),
        ("scan enable", check_scan_enable),
    ],
}
CHECKS["lbs_reorder"] = CHECKS["lbs_tile"]
CHECKS["lbs_slice"] = [check for check in CHECKS["lbs_tile"] if check[0] != "utilisation"]
CHECKS["lbs_slice"].insert(9, ("channels", check_channels))
CHECKS["lbs_slice"].insert(10, ("top regions", check_top_regions))


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to its floorplan and scan targets.")
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--odb", required=True)
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                        help="replace a flow setting")
    args = parser.parse_args()

    print(f"Checking {args.level} in {args.odb}", flush=True)
    passed = 0
    failed = 0

    def report(ok, name, text):
        nonlocal passed, failed
        if ok:
            passed += 1
        else:
            failed += 1
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}", flush=True)

    try:
        settings, config = read_settings(args.level, args.set)
        report(True, "settings", f"{len(settings)} read from {os.path.relpath(config, PROJECT_DIR)}"
               + (f", {len(args.set)} replaced" if args.set else ""))
        if not os.path.isfile(args.odb):
            raise CheckError(f"no database at {args.odb}")
        design = Design(args.level, args.odb, settings)
    except CheckError as error:
        report(False, "input", str(error))
        print(f"{args.level}: {passed} passed, {failed} failed", flush=True)
        return 1

    for name, check in CHECKS[args.level]:
        try:
            ok, text = check(design)
        except (CheckError, KeyError, ValueError, AttributeError, TypeError) as error:
            ok, text = False, f"could not check: {type(error).__name__} {error}"
        report(ok, name, text)

    print(f"{args.level}: {passed} passed, {failed} failed", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
