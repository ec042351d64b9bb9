# Traffic patterns: order, loss and throughput

import pytest

from lbs_model.slice import Parameters, Slice
from lbs_model.traffic import (
    PATTERNS, STARVED_INDEX, build, check_flows, single_flow_rate, starvation, starvation_wait, throughput,
)

SLOTS = 8000
PASSED_SLOTS = 16


@pytest.fixture(scope="module")
def runs():
    results = {}
    for name in ("frame-uniform", "random", "periodic"):
        results[name] = throughput(PATTERNS[name], Parameters(), slots=SLOTS)
        print(f"{name}: {100 * results[name]['throughput']:.2f}%")
    return results


@pytest.mark.parametrize("name", ["frame-uniform", "random", "periodic"])
def test_order_and_no_loss(runs, name):
    result = runs[name]
    assert result["drained"]
    check_flows(result["model"])


def test_frame_uniform_throughput(runs):
    assert runs["frame-uniform"]["throughput"] >= 0.99


def test_periodic_throughput(runs):
    # Rotation lock would give about one cell per slot, 25%
    assert runs["periodic"]["throughput"] >= 0.99


def test_random_throughput_reported(runs):
    # Not bound by the specification; only a collapse is caught here
    assert runs["random"]["throughput"] >= 0.90


def test_queues_within_window(runs):
    for result in runs.values():
        assert result["peak_occupancy"] <= 4 * 16


@pytest.mark.parametrize("window", [16, 12, 8])
def test_single_flow_rate(window):
    result = single_flow_rate(Parameters(window=window), slots=3000)
    print(f"W = {window}: rate {result['rate']:.4f}, RTT {result['round_trip']:.1f}")
    assert result["rate"] == pytest.approx(result["predicted"], abs=0.01)
    assert result["round_trip"] <= 28
    check_flows(result["model"], complete=False)


def test_single_flow_full_rate_at_planned_window():
    assert single_flow_rate(Parameters(window=16), slots=2000)["rate"] >= 0.999


def test_starvation_case_bounded():
    parameters = Parameters()
    result = starvation_wait(parameters, slots=2000)
    assert result["pool_slots"] is not None and result["pool_slots"] <= PASSED_SLOTS + 1

    # Pool, write, a VOQ holding every other outstanding cell of output 0, reorder and egress
    bound = (
        2 * (PASSED_SLOTS + 1) + parameters.write_delay + 1
        + 2 * 4 * 3 * parameters.window + parameters.read_delay + 1 + 2 * 4 + parameters.egress_delay + 2
    )
    assert result["egress_cycles"] is not None and result["egress_cycles"] <= bound
    check_flows(result["model"], complete=False)


class FullOutputZero(Slice):
    """Slice whose tiles all report queue 0 as 20 cells fuller than it is."""

    def reported_occupancy(self, tile):
        counts = list(self.snapshots[0][tile])
        counts[0] += 20
        return tuple(counts)


def starved_cell(parameters):
    # Hold egress 1 and 2 off first, so the pool of port 0 is full when X arrives
    model = build(starvation, parameters, egress_ready=lambda port, cycle: cycle >= 200, model_class=FullOutputZero)
    model.run(3000)
    return model.accepted[0][STARVED_INDEX]


def test_starvation_rule():
    cell = starved_cell(Parameters())
    assert cell.stamp_cycle is not None
    assert cell.passed == PASSED_SLOTS


def test_without_starvation_rule_cell_waits():
    cell = starved_cell(Parameters(starvation_slots=0))
    assert cell.stamp_cycle is None and cell.passed > 1000


def test_fifo_ingress_falls_short():
    uniform = throughput(PATTERNS["frame-uniform"], Parameters(fifo=True), slots=3000, drain=False)
    periodic = throughput(PATTERNS["periodic"], Parameters(fifo=True), slots=3000, drain=False)
    print(f"FIFO ingress: frame-uniform {uniform['throughput']:.4f}, periodic {periodic['throughput']:.4f}")
    assert uniform["throughput"] < 0.95
    assert periodic["throughput"] < 0.60


@pytest.mark.parametrize("seed", [2, 3])
def test_egress_backpressure_keeps_order(seed):
    import random

    rng = random.Random(seed)
    pattern = [[rng.random() < 0.6 for _ in range(997)] for _ in range(4)]

    def ready(port, cycle):
        return pattern[port][cycle % 997]

    model = build(PATTERNS["random"], Parameters(), seed=seed, egress_ready=ready)
    model.run(8000)
    assert model.drain()
    check_flows(model)
    assert sum(len(port) for port in model.egress) > 4000
