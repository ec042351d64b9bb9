# Window, queue-limit and back-pressure holds

from helpers import cells, make, requests
from lbs_model.cells import OP_READ, OP_WRITE, REG_QUEUE_LIMIT
from lbs_model.slice import Parameters
from lbs_model.traffic import PATTERNS, build, check_flows

W = 16


def test_window_hold():
    release = 1000
    model = make({0: cells(0, [1] * 40)}, ready=lambda port, cycle: port != 1 or cycle >= release)
    model.run_until(release)

    # The window and the two-cell egress buffer are full, then the pool
    sent = [d for d in model.departures if d[1] == 0]
    assert len(sent) == W + model.parameters.egress_cells
    assert len(model.accepted[0]) == len(sent) + model.parameters.pool_size
    assert model.egress[1] == []
    assert model.window_holds > 0

    assert model.finish()
    check_flows(model)
    assert len(model.egress[1]) == 40


def test_held_flow_does_not_block_others_while_pool_has_room():
    release = 2000
    held = W + 2
    destinations = [1] * (held + 2) + [2] * 10 + [1] * 2 + [2] * 5
    model = make({0: cells(0, destinations)}, ready=lambda port, cycle: port != 1 or cycle >= release)
    model.run_until(release)

    # Ten cells pass the two held ones, then the third and fourth held cells fill the pool
    assert len(model.egress[2]) == 10
    assert len(model.accepted[0]) == held + 2 + 10 + 2
    assert [cell.dest for cell in model.pool[0]] == [1] * model.parameters.pool_size
    assert model.ingress_ready(0) is False

    assert model.finish()
    check_flows(model)


def test_stalled_egress_blocks_every_port_once_pools_fill():
    release = 3000
    model = build(PATTERNS["frame-uniform"], Parameters(), egress_ready=lambda port, cycle: port != 2 or cycle >= release)
    model.run_until(release)
    for port in range(4):
        assert [cell.dest for cell in model.pool[port]] == [2] * model.parameters.pool_size
        assert not model.ingress_ready(port)
    delivered = sum(len(model.egress[port]) for port in (0, 1, 3))
    model.run(200)
    assert sum(len(model.egress[port]) for port in (0, 1, 3)) > delivered
    assert model.drain()
    check_flows(model)


def limited_run(limit):
    start = 200
    ports = {port: cells(port, [3] * 300, time=start) for port in range(1, 4)}
    ports[0] = requests((OP_WRITE, REG_QUEUE_LIMIT, limit), (OP_READ, REG_QUEUE_LIMIT, 0)) + cells(0, [3] * 300, time=start)
    model = make(ports)
    model.run_until(start)
    assert [r.value for r in model.responses] == [limit, limit]
    model.peak_occupancy = 0
    assert model.finish()
    check_flows(model)
    return model


def test_queue_limit_hold():
    limit = 2
    model = limited_run(limit)
    assert model.limit_holds > 0
    assert model.peak_occupancy <= limit + 5
    print(f"limit {limit}: peak occupancy {model.peak_occupancy}")


def test_queue_limit_at_reset_value_does_not_hold():
    model = limited_run(64)
    assert model.limit_holds == 0
    assert model.peak_occupancy > 2 + 5
