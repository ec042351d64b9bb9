# Bus plan generator

import argparse
import collections
import csv
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import PROJECT_DIR, CheckError  # noqa: E402
from generated import publish, table  # noqa: E402

COMMAND = "openroad -no_init -python -exit flow/checks/bus_plan.py"
LEVELS = ("lbs_tile", "lbs_reorder", "lbs_slice")
TILES = ("u_tile0", "u_tile1", "u_tile2", "u_tile3")
LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
PORTS = 4


# Long buses of the top
# Terminals are partition pins (instance pattern, pin pattern), top ports (None, pattern) or the outputs of a top
# register group (prefix, None). Width is counted on the first terminal groups, one unless given. A station passes the
# bus on when it is listed under through, and ends it otherwise.
class Bus:
    def __init__(self, name, timing, terminals, source, sink, stations=(), through=(), feedthrough=None, counted=1):
        self.name = name
        self.counted = counted
        self.timing = timing
        self.terminals = terminals
        self.source = source
        self.sink = sink
        self.stations = stations
        self.through = through
        self.feedthrough = feedthrough


BUSES = [
    Bus("write lanes", ["write"],
        [("u_tile0", r"wr_in\[\d+\]"), ("u_tile[123]", r"wr_in\[\d+\]"), (r"u_tile\d", r"wr_out\[\d+\]")],
        "west station ``u_xbar_in``", "each tile's input register, lane 0 of its ``wr_in``",
        stations=("u_xbar_in.",), feedthrough=("wr_in", "wr_out")),
    Bus("read lanes", ["read"],
        [("u_reorder", r"rx\[\d+\]"), (r"u_tile\d", r"rd_in\[\d+\]"), (r"u_tile\d", r"rd_out\[\d+\]")],
        "each tile's read register, lane 3 of its ``rd_out``", "the reorder unit's input registers, through the second"
        " crossbar's gates", feedthrough=("rd_in", "rd_out")),
    Bus("occupancy", ["occupancy"], [(r"u_tile\d", r"occupancy\[\d+\]")],
        "each tile's occupancy registers", "each ingress port's occupancy compare, registered in ``occ_lower``"),
    Bus("credits", ["credits"], [("u_reorder", r"credit_\w+(\[\d+\])?")],
        "the reorder unit's credit registers", "each ingress port's credit match, registered in ``credit_hit``",
        stations=("u_credit_station.",),
        through=("u_credit_station.",)),
    Bus("configuration", ["configuration"],
        [(r"u_tile\d", r"inject_(arm|disarm|double|word\[\d+\]|bit\[\d+\])"),
         ("u_reorder", r"inject_(arm\[\d+\]|disarm\[\d+\]|double|word\[\d+\])")],
        "the configuration unit ``u_config``", "the injection registers of every partition", counted=2),
    Bus("events", ["events"],
        [(r"u_tile\d", r"(inject_pending|event_\w+)"), ("u_reorder", r"(inject_pending|event_parity)\[\d+\]"),
         ("u_egress_station.", None)],
        "every partition's event and pending registers, and the east strip's ``u_egress_station``",
        "the configuration unit's event counters", stations=("u_egress_station.",), counted=3),
    Bus("descriptor", ["descriptor_in", "descriptor_across", "descriptor_out"],
        [(None, r"desc_in\[\d+\]"), (None, r"desc_out\[\d+\]")],
        "``desc_in`` on the north edge", "``desc_out`` on the south edge",
        stations=("u_desc_stage1.", "u_desc_stage2."), through=("u_desc_stage1.", "u_desc_stage2.")),
]


def final(build, level):
    return os.path.join(build, level, "results", "asap7", level, "base", "6_final.odb")


def load(path):
    if not os.path.isfile(path):
        raise CheckError(f"no database at {path}")
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        raise CheckError(f"could not read {path}")
    return db.getChip().getBlock()


def number(value):
    return f"{value:,}"


def clean(name):
    return name.replace("\\", "")


# Cells by kind
def is_buffer(inst):
    return re.match(r"(BUF|INV|HB\d)", inst.getMaster().getName()) is not None


def is_tie(inst):
    return inst.getMaster().getName().startswith("TIE")


def is_flop(inst):
    return re.match(r"(SDF|DFF)", inst.getMaster().getName()) is not None


def signal_iterms(net):
    return [iterm for iterm in net.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")]


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def input_net(inst, pin="A"):
    iterm = inst.findITerm(pin)
    return iterm.getNet() if iterm is not None else None


# Routed length per layer from a net's wire, in um
def wire_lengths(net, dbu):
    lengths = collections.Counter()
    wire = net.getWire()
    if wire is None:
        return lengths
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    previous = None
    while True:
        step = decoder.next()
        if step == odb.dbWireDecoder.END_DECODE:
            break
        if step in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                    odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer().getName()
            previous = None
        elif step in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()
            if previous is not None:
                lengths[layer] += (abs(point[0] - previous[0]) + abs(point[1] - previous[1])) / dbu
            previous = point
        elif step in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            layer = decoder.getLayer().getName()
    return lengths


# Trace one bus through the top's buffers and stations
class Trace:
    def __init__(self, block, bus):
        self.block = block
        self.bus = bus
        self.nets = {}
        self.stations = {}
        self.sinks = collections.Counter()
        self.origins = {}
        self.tied = 0
        self.unloaded = 0

    def station(self, inst, prefixes):
        name = clean(inst.getName())
        return is_flop(inst) and any(name.startswith(prefix) for prefix in prefixes)

    # Walk back through buffers and stations that pass the bus on, to the net's first driver
    def origin(self, net):
        seen = set()
        while net.getId() not in seen:
            seen.add(net.getId())
            drivers = [iterm for iterm in signal_iterms(net) if iterm.isOutputSignal()]
            if len(drivers) != 1:
                return net, None
            inst = drivers[0].getInst()
            if inst.getMaster().isBlock():
                return net, drivers[0]
            if is_buffer(inst) and input_net(inst) is not None:
                net = input_net(inst)
            elif self.station(inst, self.bus.through) and input_net(inst, "D") is not None:
                self.stations[inst.getId()] = inst
                net = input_net(inst, "D")
            else:
                return net, drivers[0]
        return net, None

    # Walk forward, keeping only the branches that reach a load
    def forward(self, net, seen):
        if net.getId() in seen:
            return True
        seen.add(net.getId())
        kept = False
        loads = collections.Counter()
        for iterm in signal_iterms(net):
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if inst.getMaster().isBlock():
                loads[partition_pin(inst, pin)] += 1
                kept = True
            elif pin in ("SI", "SE"):
                continue
            elif is_buffer(inst) and pin == "A":
                following = output_net(inst)
                if following is not None and self.forward(following, seen):
                    kept = True
            elif self.station(inst, self.bus.through) and pin == "D":
                self.stations[inst.getId()] = inst
                following = output_net(inst)
                if following is not None and self.forward(following, seen):
                    kept = True
            else:
                if self.station(inst, self.bus.stations):
                    self.stations[inst.getId()] = inst
                loads[register_group(inst)] += 1
                kept = True
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                loads[re.sub(r"\[\d+\]", "", bterm.getName())] += 1
                kept = True
        if kept:
            self.nets[net.getId()] = net
            self.sinks.update(loads)
        return kept

    def add(self, net):
        start, driver = self.origin(net)
        if start.getId() in self.origins:
            return
        if driver is not None and is_tie(driver.getInst()):
            self.tied += 1
            self.origins[start.getId()] = "tied"
            return
        if driver is not None and self.station(driver.getInst(), self.bus.stations):
            self.stations[driver.getInst().getId()] = driver.getInst()
        if self.forward(start, set()):
            self.origins[start.getId()] = describe_driver(start, driver)
        else:
            self.unloaded += 1
            self.origins[start.getId()] = "unloaded"


def register_group(inst):
    name = clean(inst.getName())
    if not re.match(r"u_\w", name):
        return "gates"
    name = re.sub(r"\$.*$", "", name)
    name = re.sub(r"\[\d+\]", "", name)
    return re.sub(r"^(u_[a-z_]+)\d+", r"\1<k>", name)


def partition_pin(inst, pin):
    return re.sub(r"[0-9]+$", "<k>", inst.getName()) + "/" + re.sub(r"\[\d+\]", "", pin)


def describe_driver(net, driver):
    if driver is None:
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        return re.sub(r"\[\d+\]", "", ports[0]) if ports else "undriven"
    inst = driver.getInst()
    if inst.getMaster().isBlock():
        return partition_pin(inst, driver.getMTerm().getName())
    return register_group(inst)


def terminal_nets(block, pattern):
    instances, pin = pattern
    nets = []
    if instances is None:
        for bterm in block.getBTerms():
            if re.fullmatch(pin, bterm.getName()) and bterm.getNet() is not None:
                nets.append(bterm.getNet())
        return nets
    if pin is None:
        for inst in block.getInsts():
            if clean(inst.getName()).startswith(instances) and is_flop(inst):
                net = output_net(inst)
                if net is not None:
                    nets.append(net)
        return nets
    for inst in block.getInsts():
        if not inst.getMaster().isBlock() or not re.fullmatch(instances, inst.getName()):
            continue
        for iterm in inst.getITerms():
            if re.fullmatch(pin, iterm.getMTerm().getName()) and iterm.getNet() is not None:
                nets.append(iterm.getNet())
    return nets


def measure_bus(block, bus):
    dbu = block.getDataBase().getTech().getDbUnitsPerMicron()
    trace = Trace(block, bus)
    counted = {}
    for index, pattern in enumerate(bus.terminals):
        nets = terminal_nets(block, pattern)
        if not nets:
            shown = [part.replace(r"\[\d+\]", "[n]").replace(r"\d", "n").replace("\\", "") if part else part
                     for part in pattern]
            raise CheckError(f"{bus.name}: no net at {shown[0] or 'the top'} {shown[1] or 'outputs'}")
        for net in nets:
            trace.add(net)
            if index < bus.counted:
                counted[net.getId()] = trace.origin(net)[0].getId()
    width = sum(1 for start in set(counted.values()) if trace.origins[start] not in ("tied", "unloaded"))
    if not trace.nets or not width:
        raise CheckError(f"{bus.name}: no routed net reaches a load")
    lengths = collections.Counter()
    unrouted = 0
    for net in trace.nets.values():
        net_lengths = wire_lengths(net, dbu)
        if not net_lengths and len(signal_iterms(net)) + len(list(net.getBTerms())) > 1:
            unrouted += 1
        lengths.update(net_lengths)
    if unrouted:
        raise CheckError(f"{bus.name}: {unrouted} nets have no routed wire")
    for prefix in bus.stations:
        if not any(clean(inst.getName()).startswith(prefix) for inst in trace.stations.values()):
            raise CheckError(f"{bus.name}: no station {prefix.rstrip('.')} on the bus")
    sources = collections.Counter(value for value in trace.origins.values() if value not in ("tied", "unloaded"))
    return {"width": width, "nets": len(trace.nets), "lengths": lengths, "stations": list(trace.stations.values()),
            "sources": sources, "sinks": trace.sinks, "tied": trace.tied, "unloaded": trace.unloaded}


# Feedthroughs of a tile, from its own database
def measure_feedthroughs(tile, bus):
    dbu = tile.getDataBase().getTech().getDbUnitsPerMicron()
    source, sink = bus.feedthrough
    found = {}
    lengths = collections.Counter()
    buffers = 0
    for bterm in tile.getBTerms():
        match = re.fullmatch(rf"{source}\[(\d+)\]", bterm.getName())
        if not match or bterm.getNet() is None:
            continue
        net = bterm.getNet()
        path = [net]
        chain = 0
        while True:
            outputs = [out.getName() for out in net.getBTerms() if out.getIoType() == "OUTPUT"]
            if outputs:
                break
            cells = [iterm.getInst() for iterm in signal_iterms(net)
                     if iterm.isInputSignal() and is_buffer(iterm.getInst())]
            if len(cells) != 1 or len(signal_iterms(net)) != 1:
                outputs = []
                break
            net = output_net(cells[0])
            chain += 1
            path.append(net)
        if not outputs:
            continue
        found[bterm.getName()] = outputs[0]
        buffers += chain
        for step in path:
            lengths.update(wire_lengths(step, dbu))
    if not found:
        raise CheckError(f"{bus.name}: the tile has no feedthrough from {source} to {sink}")
    return {"pairs": found, "lengths": lengths, "buffers": buffers}


# Use of each tile's feedthroughs on the top
# A feedthrough is in use when its data comes from a register, through any feedthroughs before it, and reaches one.
class Chain:
    def __init__(self, block, pairs):
        self.block = block
        self.pairs = pairs
        self.sources = {sink: source for source, sink in pairs.items()}
        self.live = {}
        self.loaded = {}

    def iterm(self, tile, pin):
        inst = self.block.findInst(tile)
        if inst is None or inst.findITerm(pin) is None:
            raise CheckError(f"the top has no pin {tile}/{pin}")
        return inst.findITerm(pin)

    def driven(self, tile, pin):
        key = (tile, pin)
        if key not in self.live:
            self.live[key] = False
            net = self.iterm(tile, pin).getNet()
            driver = None
            while net is not None:
                drivers = [iterm for iterm in signal_iterms(net) if iterm.isOutputSignal()]
                if len(drivers) != 1:
                    driver = None
                    break
                driver = drivers[0]
                if not is_buffer(driver.getInst()):
                    break
                net = input_net(driver.getInst())
            if net is None or (driver is None and not net.getBTerms()):
                live = False
            elif driver is None:
                live = True
            elif is_tie(driver.getInst()):
                live = False
            elif driver.getInst().getMaster().isBlock() and driver.getMTerm().getName() in self.sources:
                live = self.driven(driver.getInst().getName(), self.sources[driver.getMTerm().getName()])
            else:
                live = True
            self.live[key] = live
        return self.live[key]

    def used(self, tile, pin):
        key = (tile, pin)
        if key not in self.loaded:
            self.loaded[key] = False
            nets = [self.iterm(tile, pin).getNet()]
            found = False
            while nets and not found:
                net = nets.pop()
                if net is None:
                    continue
                if any(bterm.getIoType() == "OUTPUT" for bterm in net.getBTerms()):
                    found = True
                for load in signal_iterms(net):
                    inst = load.getInst()
                    if load.isOutputSignal() or load.getMTerm().getName() in ("SI", "SE"):
                        continue
                    if is_buffer(inst):
                        nets.append(output_net(inst))
                    elif inst.getMaster().isBlock() and load.getMTerm().getName() in self.pairs:
                        found = found or self.used(inst.getName(), self.pairs[load.getMTerm().getName()])
                    else:
                        found = True
            self.loaded[key] = found
        return self.loaded[key]

    def in_use(self, tile):
        return sum(1 for source, sink in self.pairs.items() if self.driven(tile, source) and self.used(tile, sink))


# Pins at the partition edges
def pin_sides(block):
    die = block.getDieArea()
    sides = collections.Counter()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            raise CheckError(f"{bterm.getName()} of {block.getName()} has no pin")
        box = boxes[0]
        for side, touches in (("west", box.xMin() == die.xMin()), ("east", box.xMax() == die.xMax()),
                              ("north", box.yMax() == die.yMax()), ("south", box.yMin() == die.yMin())):
            if touches:
                sides[(side, box.getTechLayer().getName())] += 1
                break
        else:
            raise CheckError(f"{bterm.getName()} of {block.getName()} is on no edge")
    return sides


# Slack of each bus from the flat run's port groups
def read_timing(path):
    if not os.path.isfile(path):
        raise CheckError(f"no flat timing port groups at {path}; run make port-timing")
    slacks = {}
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            if row["record"] == "group" and row["level"] == "lbs_slice" and row["check"] == "setup":
                slacks[row["group"]] = row
    return slacks


def bus_slack(slacks, bus):
    rows = []
    for group in bus.timing:
        if group not in slacks:
            raise CheckError(f"{bus.name}: the flat run has no group {group}")
        if slacks[group]["slack"] == "-":
            raise CheckError(f"{bus.name}: the flat run found no path for {group}")
        rows.append(slacks[group])
    return min(rows, key=lambda row: float(row["slack"])), rows


def summary(counter):
    return ", ".join(f"``{name}`` ({number(count)})" for name, count in sorted(counter.items(), key=lambda item: -item[1]))


def place(stations, dbu):
    xs = [(inst.getBBox().xMin() + inst.getBBox().xMax()) / 2 / dbu for inst in stations]
    ys = [(inst.getBBox().yMin() + inst.getBBox().yMax()) / 2 / dbu for inst in stations]
    return f"x {min(xs):.1f} to {max(xs):.1f}, y {min(ys):.1f} to {max(ys):.1f}"


def station_groups(stations):
    groups = collections.defaultdict(list)
    for inst in stations:
        name = clean(inst.getName())
        key = re.sub(r"\$.*$", "", name)
        key = re.sub(r"\[\d+\]$", "", key)
        key = re.sub(r"\[\d+\]$", "", key)
        groups[key].append(inst)
    return groups


def write(args):
    databases = {level: getattr(args, level.split("_")[1]) for level in LEVELS}
    top = load(databases["lbs_slice"])
    tile = load(databases["lbs_tile"])
    reorder = load(databases["lbs_reorder"])
    dbu = top.getDataBase().getTech().getDbUnitsPerMicron()
    slacks = read_timing(args.timing)
    measured = {bus.name: measure_bus(top, bus) for bus in BUSES}
    feedthroughs = {bus.name: measure_feedthroughs(tile, bus) for bus in BUSES if bus.feedthrough}
    for bus in BUSES:
        print(f"bus plan: {bus.name}, {number(measured[bus.name]['width'])} bits, {number(measured[bus.name]['nets'])} top nets")

    def shown(path):
        path = os.path.abspath(path)
        for folder, name in ((args.build, "build"), (os.path.join(PROJECT_DIR, "build"), "build"), (PROJECT_DIR, "")):
            if path.startswith(folder + os.sep):
                return os.path.join(name, os.path.relpath(path, folder))
        return path

    lines = [
        f".. Generated by flow/checks/bus_plan.py (make bus-plan, which runs {COMMAND}) from",
        f"   {shown(databases['lbs_slice'])},",
        f"   {shown(databases['lbs_tile'])},",
        f"   {shown(databases['lbs_reorder'])}",
        f"   and the flat timing run's {shown(args.timing)}. Edit the generator, not this file.",
        "",
        "Bus plan",
        "========",
        "",
        "The long buses of the slice run east to west between the partitions, or north to south across them. The lane buses"
        " cross every tile as feedthroughs, interleaved bit by bit, so that each feedthrough leaves a tile at the height where"
        " it entered and jogs one slot lower in the channel to the next tile. The narrow buses run in the strips north and"
        " south of the partitions, and the descriptor bus crosses tile 2 on M7. Every figure on this page is measured on"
        f" the routed databases of {args.run}. The slacks come from the flat timing run of the slice at SS on sign-off's"
        " netlists and SPEF of the same databases (``make port-timing``). Their SRAM timing rests on typical-only models,"
        " so they are estimates.",
        "",
        "When you rebuild a level or run the flat timing again, regenerate this page with ``make bus-plan``.",
        "",
        "Buses",
        "-----",
        "",
        "A bus is traced on the routed top from its partition pins or ports through buffers, inverters and the stations"
        " that pass it on, to the registers, gates or pins where it ends. Tied inputs and outputs that drive nothing are"
        " left out. The slack is the worst setup slack at SS of the paths through the bus. The drivers that the flat run"
        " reads no parasitics for are listed in :doc:`partition_budgets`.",
        "",
    ]
    rows = []
    for bus in BUSES:
        data = measured[bus.name]
        worst, _ = bus_slack(slacks, bus)
        rows.append([bus.name, number(data["width"]), bus.source, bus.sink,
                     f"{float(worst['slack']):+.1f}", f"``{worst['startpoint']}`` to ``{worst['endpoint']}``"])
    table(lines, ["bus", "bits", "source", "sink", "setup slack at SS (ps)", "worst path"], rows, [10, 7, 20, 20, 9, 34])

    _, legs = bus_slack(slacks, next(bus for bus in BUSES if bus.name == "descriptor"))
    names = {"descriptor_in": "``desc_in`` to stage 1", "descriptor_across": "stage 1 to stage 2 across tile 2",
             "descriptor_out": "stage 2 to ``desc_out``"}
    lines += ["The descriptor bus has three legs: " + ", ".join(
        f"{names[leg['group']]} {float(leg['slack']):+.1f} ps" for leg in legs) + ".", ""]

    lines += ["Ends of each bus", "----------------", "",
              "The drivers and loads that each trace found, by register group, partition pin or port, with their count."
              " ``<k>`` stands for the index of the tile or ingress port, and gates are cells without a register name.", ""]
    rows = []
    for bus in BUSES:
        data = measured[bus.name]
        rows.append([bus.name, summary(data["sources"]), summary(data["sinks"]),
                     f"{number(data['tied'])} tied, {number(data['unloaded'])} unloaded"])
    table(lines, ["bus", "drivers", "loads", "left out"], rows, [12, 36, 36, 16])

    lines += ["Routed layers", "-------------", "",
              "The length is that of the routed wires' centre lines, per layer, on the top's nets of the bus and inside the"
              " four tiles on the feedthroughs (the tile's own database counted four times, in use or not). The shares are"
              " of the bus's whole length.", ""]
    rows = []
    for bus in BUSES:
        data = measured[bus.name]
        inside = collections.Counter()
        if bus.feedthrough:
            for layer, length in feedthroughs[bus.name]["lengths"].items():
                inside[layer] = PORTS * length
        total = collections.Counter(data["lengths"])
        total.update(inside)
        whole = sum(total.values())
        unknown = [layer for layer in total if layer not in LAYERS]
        if unknown:
            raise CheckError(f"{bus.name}: wires on {', '.join(unknown)}, which the top must not route on")
        rows.append([bus.name, number(round(sum(data["lengths"].values()))), number(round(sum(inside.values()))),
                     number(round(whole))] + [f"{100 * total[layer] / whole:.1f}" if total[layer] else "0"
                                              for layer in LAYERS])
    table(lines, ["bus", "top (um)", "tiles (um)", "total (um)"] + [f"{layer} (%)" for layer in LAYERS], rows,
          [12, 9, 9, 9] + [7] * len(LAYERS))

    lines += ["Stations", "--------", "",
              "A station is a register of the top on the bus. Each row is one register group, with its flops, their cells"
              " and the span of their centres in um.", ""]
    rows = []
    for bus in BUSES:
        for key, group in sorted(station_groups(measured[bus.name]["stations"]).items()):
            masters = collections.Counter(inst.getMaster().getName().replace("_ASAP7_75t", "") for inst in group)
            rows.append([bus.name, f"``{key}``", number(len(group)),
                         ", ".join(f"{name} ({number(count)})" for name, count in sorted(masters.items())),
                         place(group, dbu)])
    table(lines, ["bus", "register group", "flops", "cells", "place"], rows, [12, 30, 8, 25, 25])

    write_data = feedthroughs["write lanes"]
    read_data = feedthroughs["read lanes"]
    lines += ["Feedthroughs", "------------", "",
              f"Each tile carries {number(len(write_data['pairs']))} write-lane and {number(len(read_data['pairs']))}"
              f" read-lane feedthroughs, pin to pin through {number(write_data['buffers'] + read_data['buffers'])} buffers"
              " in all, counted on the tile's own database. Because the partition is hardened once, tile 3 carries write"
              " lanes that no tile takes, and tile 0 read lanes that carry nothing. A feedthrough is in use when its data"
              " comes from a register of the top or a tile, through any feedthroughs before it, and reaches a load.", ""]
    chains = {bus.name: Chain(top, feedthroughs[bus.name]["pairs"]) for bus in BUSES if bus.feedthrough}
    rows = []
    for name in TILES:
        rows.append([f"``{name}``", number(len(write_data["pairs"])), number(chains["write lanes"].in_use(name)),
                     number(len(read_data["pairs"])), number(chains["read lanes"].in_use(name))])
    table(lines, ["tile", "write-lane feedthroughs", "in use", "read-lane feedthroughs", "in use"], rows,
          [20, 20, 20, 20, 20])
    rows = []
    for bus in BUSES:
        if not bus.feedthrough:
            continue
        lengths = feedthroughs[bus.name]["lengths"]
        whole = sum(lengths.values())
        rows.append([bus.name, number(round(whole))] + [f"{100 * lengths[layer] / whole:.1f}" if lengths[layer] else "0"
                                                        for layer in LAYERS[:6]])
    lines += ["Inside one tile, the feedthrough wires use these layers.", ""]
    table(lines, ["bus", "length (um)"] + [f"{layer} (%)" for layer in LAYERS[:6]], rows, [20, 14] + [11] * 6)

    lines += ["Pins at the partition edges", "---------------------------", "",
              "The pins of each routed partition by edge and layer.", ""]
    rows = []
    for name, block in (("``lbs_tile``", tile), ("``lbs_reorder``", reorder)):
        sides = pin_sides(block)
        for side in ("west", "east", "north", "south"):
            counts = {layer: sides.get((side, layer), 0) for layer in ("M4", "M5", "M6")}
            if sum(counts.values()):
                rows.append([name, side, number(counts["M4"]), number(counts["M5"]), number(counts["M6"])])
    table(lines, ["partition", "edge", "M4", "M5", "M6"], rows, [20, 20, 20, 20, 20])
    return "\n".join(lines).rstrip() + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write doc/bus_plan.rst from the routed databases.")
    parser.add_argument("--build", default=os.path.join(PROJECT_DIR, "build"),
                        help="build folder that holds the routed levels")
    parser.add_argument("--tile")
    parser.add_argument("--reorder")
    parser.add_argument("--slice")
    parser.add_argument("--timing", default=os.path.join(PROJECT_DIR, "build", "checks", "port_timing", "SS",
                                                         "port_groups.tsv"))
    parser.add_argument("--run", default="", help="flow commits that built the databases, as the page names them")
    parser.add_argument("--output", default=os.path.join(PROJECT_DIR, "doc", "bus_plan.rst"))
    args = parser.parse_args(sys.argv[1:])
    if not args.run.strip():
        print("bus plan: FAIL name the run that built the databases with --run (ROUTED_RUN)")
        return 1
    build = os.path.abspath(args.build)
    args.build = build
    for level in LEVELS:
        key = level.split("_")[1]
        if getattr(args, key) is None:
            setattr(args, key, final(build, level))
    return publish("bus plan", write, args, (CheckError, OSError), PROJECT_DIR)


if __name__ == "__main__":
    sys.exit(main())
