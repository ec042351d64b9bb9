# Traffic patterns and throughput runs

import random

from .cells import PORTS, cell_beats
from .slice import Parameters, Slice, Source


def data_cell(port, index, dest, time=0):
    """Cell whose data and sideband name its port and index, so every copy can be traced."""
    tag = port << 24 | index
    data = tag | tag << 256 | 0x5A << 500
    side = (tag << 3 | dest) & 0xFFFF_FFFB
    return cell_beats(data, side, time)


def cells_to(port, destinations, start=0):
    for index, dest in enumerate(destinations):
        yield data_cell(port, index, dest, start if index == 0 else 0)


def frame_uniform(port, rng):
    while True:
        frame = list(range(PORTS))
        rng.shuffle(frame)
        yield from frame


def random_destinations(port, rng):
    while True:
        yield rng.randrange(PORTS)


def periodic(port, rng):
    n = 0
    while True:
        yield (port + n) % PORTS
        n += 1


def single_flow(output):
    def pattern(port, rng):
        if port != 0:
            return
        while True:
            yield output
    return pattern


STARVED_INDEX = 200


def starvation(port, rng):
    if port != 0:
        while True:
            yield 0
    for n in range(STARVED_INDEX):
        yield 1 + n % 2
    yield 0
    while True:
        yield 1
        yield 2


PATTERNS = {
    "frame-uniform": frame_uniform,
    "random": random_destinations,
    "periodic": periodic,
    "single-flow": single_flow(1),
    "starvation": starvation,
}


def build(pattern, parameters=None, seed=1, egress_ready=None, starts=(0, 0, 0, 0), model_class=Slice):
    """Return a slice whose four ports offer the pattern at full rate from their start cycles."""
    sources = []
    for port in range(PORTS):
        rng = random.Random(seed * 101 + port)
        sources.append(Source(generator=cells_to(port, pattern(port, rng), starts[port])))
    return model_class(parameters or Parameters(), sources, egress_ready)


def delivered(model, start, end, flow=None):
    count = 0
    for port in range(PORTS):
        for cell in model.egress[port]:
            if cell.config or not start <= cell.last_cycle < end:
                continue
            if flow is None or (cell.source, port) == flow:
                count += 1
    return count


def check_flows(model, complete=True):
    """Raise AssertionError unless every flow left in order, and, when complete, without loss."""
    for port in range(PORTS):
        last = {}
        for cell in model.egress[port]:
            if cell.config:
                continue
            sent = model.accepted[cell.source][cell.index]
            assert sent.dest == port, f"cell {cell.source}.{cell.index} left on port {port}"
            assert cell.index > last.get(cell.source, -1), f"flow {cell.source}->{port} out of order at {cell.index}"
            last[cell.source] = cell.index
            assert cell.err or (cell.data, cell.side) == (sent.data, sent.side)
    if complete:
        lost = set((cell.port, cell.index) for port in model.accepted for cell in port)
        for port in range(PORTS):
            lost -= set((cell.source, cell.index) for cell in model.egress[port] if not cell.config)
        lost -= set((cell.port, cell.index) for cell in model.discarded)
        assert not lost, f"{len(lost)} cells lost, for example {sorted(lost)[:4]}"


def throughput(pattern, parameters=None, warm_slots=1000, slots=10000, seed=1, drain=True):
    """Run a pattern at full load and return its figures."""
    model = build(pattern, parameters, seed)
    start = 2 * warm_slots
    end = start + 2 * slots
    model.run_until(end)
    result = {
        "throughput": delivered(model, start, end) / (PORTS * slots),
        "slots": slots,
        "peak_occupancy": model.peak_occupancy,
    }
    trips = [t for flow in model.round_trips.values() for t in flow]
    result["round_trip"] = sum(trips) / len(trips) if trips else None
    result["round_trip_max"] = max(trips) if trips else None
    if drain:
        result["drained"] = model.drain()
        check_flows(model)
    result["model"] = model
    return result


def single_flow_rate(parameters=None, output=1, warm_slots=200, slots=4000):
    """Rate of one flow at full load, against min(1, 2W/RTT) from its own round trips."""
    parameters = parameters or Parameters()
    model = build(single_flow(output), parameters)
    start = 2 * warm_slots
    end = start + 2 * slots
    model.run_until(end)
    rate = delivered(model, start, end, (0, output)) / slots
    trips = model.round_trips[(0, output)][warm_slots // 4:]
    round_trip = sum(trips) / len(trips)
    return {
        "rate": rate,
        "round_trip": round_trip,
        "predicted": min(1.0, 2 * parameters.window / round_trip),
        "model": model,
    }


def starvation_wait(parameters=None, slots=3000, hold_cycles=400):
    """Slots that cell X of port 0 waits in its pool, and cycles from its first beat to egress.

    Egress ports 1 and 2 are held off for hold_cycles, so that the pool of port 0 fills with held
    cells and stays full once they flow. Port 0 sends X after STARVED_INDEX cells to outputs 1 and 2,
    so that X meets full queues of output 0 and younger cells beside it in the pool.
    """
    def ready(port, cycle):
        return port not in (1, 2) or cycle >= hold_cycles

    model = build(starvation, parameters, egress_ready=ready)
    model.run_until(2 * slots)
    result = {"pool_slots": None, "egress_cycles": None, "model": model}
    if len(model.accepted[0]) <= STARVED_INDEX:
        return result
    cell = model.accepted[0][STARVED_INDEX]
    if cell.stamp_cycle is not None:
        result["pool_slots"] = (cell.stamp_cycle - cell.complete_cycle) // 2
    for out in model.egress[0]:
        if out.source == 0 and out.index == STARVED_INDEX:
            result["egress_cycles"] = out.last_cycle - cell.first_cycle
    return result
