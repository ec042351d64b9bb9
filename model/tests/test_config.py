# Configuration path

import pytest

from helpers import cells, configure, make, plain_cell, requests
from lbs_model import cells as c
from lbs_model.coding import REORDER_WORDS
from lbs_model.traffic import check_flows

RESET_VALUES = {c.REG_ID: c.SLICE_ID, c.REG_WINDOW: 16, c.REG_QUEUE_LIMIT: 64, c.REG_STATUS: 0, c.REG_INJECT: 0}
COUNTER_BASES = (
    c.REG_CORRECTED, c.REG_UNCORRECTED, c.REG_FATAL, c.REG_PARITY, c.REG_FRAMING, c.REG_CELLS_IN, c.REG_CELLS_OUT,
)


def test_reset_values():
    addresses = list(RESET_VALUES) + [base + k for base in COUNTER_BASES for k in range(4)]
    model = configure(*[(c.OP_READ, address, 0) for address in addresses])
    for address, response in zip(addresses, model.responses):
        assert (response.address, response.status) == (address, c.STATUS_DONE)
        assert response.value == RESET_VALUES.get(address, 0)


def test_response_cells():
    model = configure((c.OP_READ, c.REG_ID, 0), (c.OP_WRITE, 0x0100, 5))
    for cell in model.egress[0]:
        assert (cell.config, cell.side, cell.err) == (1, 0x4, 0)
        assert cell.data >> 72 == 0
        assert cell.first_cycle % 2 == 0
    assert [r.tag for r in model.responses] == [0, 1]
    assert model.cells_in[0] == 0 and model.cells_out[0] == 0


@pytest.mark.parametrize("time", [0, 1])
def test_request_timing(time):
    model = make({0: requests((c.OP_WRITE, c.REG_QUEUE_LIMIT, 9), time=time)})
    while model.queue_limit == 64:
        model.step()
    executed = model.cycle - 1
    model.run(20)
    last_beat = time + 1
    choice = last_beat + 1 if last_beat % 2 == 0 else last_beat + 2
    assert executed == choice + 2
    assert model.egress[0][0].first_cycle == choice + 3


REFUSED = [
    ((c.OP_WRITE, c.REG_QUEUE_LIMIT, 0), c.STATUS_BAD_VALUE),
    ((c.OP_WRITE, c.REG_QUEUE_LIMIT, 65), c.STATUS_BAD_VALUE),
    ((c.OP_WRITE, c.REG_QUEUE_LIMIT, 0xFFFF_FFFF), c.STATUS_BAD_VALUE),
    ((c.OP_WRITE, c.REG_ID, 1), c.STATUS_READ_ONLY),
    ((c.OP_WRITE, c.REG_WINDOW, 12), c.STATUS_READ_ONLY),
    ((c.OP_WRITE, c.REG_CELLS_IN + 2, 0), c.STATUS_READ_ONLY),
    ((c.OP_WRITE, 0x0005, 1), c.STATUS_BAD_ADDRESS),
    ((c.OP_READ, 0x002C, 0), c.STATUS_BAD_ADDRESS),
    ((c.OP_READ, 0xFFFF, 0), c.STATUS_BAD_ADDRESS),
    ((0x00, c.REG_ID, 0), c.STATUS_BAD_OPCODE),
    ((0x03, c.REG_QUEUE_LIMIT, 8), c.STATUS_BAD_OPCODE),
    ((c.OP_WRITE, c.REG_INJECT, c.inject_value("tile", 1, 11)), c.STATUS_BAD_VALUE),
    ((c.OP_WRITE, c.REG_INJECT, c.inject_value("tile", 1, 0, bit=72)), c.STATUS_BAD_VALUE),
    ((c.OP_WRITE, c.REG_INJECT, c.inject_value("tile", 2, 8, bit=39)), c.STATUS_BAD_VALUE),
    ((c.OP_WRITE, c.REG_INJECT, c.inject_value("tile", 3, 10, bit=12)), c.STATUS_BAD_VALUE),
    ((c.OP_WRITE, c.REG_INJECT, c.inject_value("reorder", 0, REORDER_WORDS)), c.STATUS_BAD_VALUE),
]


@pytest.mark.parametrize("request_, status", REFUSED)
def test_refused_write(request_, status):
    opcode, address, _ = request_
    model = configure(request_, (c.OP_READ, c.REG_QUEUE_LIMIT, 0), (c.OP_READ, c.REG_INJECT, 0))
    refused, limit, inject = model.responses
    assert (refused.status, refused.value, refused.opcode, refused.address) == (status, 0, opcode, address)
    assert limit.value == 64
    assert inject.value == 0
    assert model.inject_armed is None


@pytest.mark.parametrize("value", [1, 17, 64])
def test_queue_limit_write(value):
    model = configure((c.OP_WRITE, c.REG_QUEUE_LIMIT, value), (c.OP_READ, c.REG_QUEUE_LIMIT, 0))
    assert [(r.status, r.value) for r in model.responses] == [(0, value), (0, value)]


def test_inject_reads_pending_until_used():
    armed = c.inject_value("reorder", 2, 5)
    model = configure((c.OP_WRITE, c.REG_INJECT, armed), (c.OP_READ, c.REG_INJECT, 0))
    assert [r.value for r in model.responses] == [armed, armed]

    # Disarm with bit 0 clear
    model = configure((c.OP_WRITE, c.REG_INJECT, armed), (c.OP_WRITE, c.REG_INJECT, armed & ~1), (c.OP_READ, c.REG_INJECT, 0))
    assert [r.value & 1 for r in model.responses] == [1, 0, 0]
    assert model.inject_armed is None


def test_stalled_egress_zero_holds_requests_not_data():
    release = 600
    reads = [(c.OP_READ, c.REG_ID, 0), (c.OP_READ, c.REG_WINDOW, 0), (c.OP_READ, c.REG_QUEUE_LIMIT, 0)]
    model = make({0: requests(*reads) + cells(0, [1] * 10)}, ready=lambda port, cycle: port != 0 or cycle >= release)
    model.run_until(release)

    # One request is answered and waits, two are held in the pool, data passes them
    assert model.responses == []
    assert len(model.egress[1]) == 10
    assert sum(cell.config for cell in model.pool[0]) == 2

    assert model.finish()
    assert [(r.tag, r.value) for r in model.responses] == [(0, c.SLICE_ID), (1, 16), (2, 64)]
    assert all(cell.first_cycle % 2 == 0 for cell in model.egress[0])


def test_responses_merge_with_data_on_egress_zero():
    reads = [(c.OP_READ, c.REG_ID, 0)] * 6
    model = make({0: requests(*reads, time=100), 1: cells(1, [0] * 200), 2: cells(2, [0] * 200)})
    assert model.finish()
    check_flows(model)
    assert len(model.responses) == 6
    responses = [cell for cell in model.egress[0] if cell.config]
    assert all(cell.first_cycle % 2 == 0 for cell in responses)
    data = [cell for cell in model.egress[0] if not cell.config]
    assert len(data) == 400
    assert responses[0].first_cycle < data[-1].first_cycle


def test_counters_after_traffic():
    model = make({0: cells(0, [0, 1, 2, 3] * 5), 1: cells(1, [2] * 7), 3: cells(3, [0, 3] * 4)})
    assert model.finish()
    model.sources[0].beats.extend(requests(*[(c.OP_READ, c.REG_CELLS_IN + k, 0) for k in range(4)]
                                            + [(c.OP_READ, c.REG_CELLS_OUT + k, 0) for k in range(4)]))
    assert model.finish()
    values = [r.value for r in model.responses]
    assert values[:4] == [20, 7, 0, 8]
    assert values[4:] == [5 + 4, 5, 5 + 7, 5 + 4]


def test_framing_errors():
    port1 = plain_cell(1, 0x2)[:1] + plain_cell(2, 0x2) + plain_cell(3, 0x2)[1:] + plain_cell(4, 0x3)
    model = make({1: port1})
    assert model.finish()
    assert model.framing[1] == 2
    assert [(cell.data, cell.side) for cell in model.egress[2]] == [(2, 0x2)]
    assert [(cell.data, cell.side) for cell in model.egress[3]] == [(4, 0x3)]
    model.sources[0].beats.extend(requests((c.OP_READ, c.REG_FRAMING + 1, 0), (c.OP_READ, c.REG_CELLS_IN + 1, 0)))
    assert model.finish()
    assert [r.value for r in model.responses] == [2, 2]


def test_bit_two_is_data_on_ports_one_to_three():
    ports = {port: plain_cell(0xABC0 + port, 0x1234_5674 | (port ^ 1)) for port in (1, 2, 3)}
    model = make(ports)
    assert model.finish()
    for port in (1, 2, 3):
        dest = port ^ 1
        assert [(cell.data, cell.side, cell.config) for cell in model.egress[dest]] == [(0xABC0 + port, 0x1234_5674 | dest, 0)]
