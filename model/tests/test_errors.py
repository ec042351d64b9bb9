# Injected errors and their outcomes

import pytest

from helpers import cells, make, requests
from lbs_model import cells as c
from lbs_model.traffic import check_flows

TILE = 2
PORT = 1
OUTPUT = 3


def injected(value, count=12, damage=None):
    """Arm an injection, then send cells from PORT to OUTPUT; return the model and the damaged cell."""
    model = make({0: requests((c.OP_WRITE, c.REG_INJECT, value))})
    model.run(30)
    assert model.responses[0].status == c.STATUS_DONE
    if damage:
        model.damage_next_cell(TILE, damage)
    model.sources[PORT].beats.extend(cells(PORT, [OUTPUT] * count, time=model.cycle))
    assert model.finish()
    hit = [cell for cell in model.accepted[PORT] if cell.damages or cell.parity_bad]
    assert len(hit) == 1
    return model, hit[0]


def delivered(model, cell):
    found = [out for out in model.egress[OUTPUT] if (out.source, out.index) == (PORT, cell.index)]
    assert len(found) == 1
    return found[0]


def original(cell):
    data = PORT << 24 | cell.index
    return data | data << 256 | 0x5A << 500


def others_intact(model, cell):
    for out in model.egress[OUTPUT]:
        if out.index != cell.index:
            assert out.err == 0


@pytest.mark.parametrize("word, bit", [(0, 0), (3, 63), (5, 70), (8, 5), (8, 36), (9, 2), (10, 11)])
def test_single_error_corrected(word, bit):
    model, cell = injected(c.inject_value("tile", TILE, word, bit))
    out = delivered(model, cell)
    assert (out.data, out.err) == (original(cell), 0)
    assert model.corrected[TILE] == 1 and model.uncorrected[TILE] == 0
    others_intact(model, cell)
    check_flows(model)


@pytest.mark.parametrize("word, bit, flipped", [
    (0, 10, [10, 11]),
    (2, 63, [128 + 63]),
    (7, 71, [448]),
    (4, 64, []),
])
def test_double_error_in_data_word(word, bit, flipped):
    model, cell = injected(c.inject_value("tile", TILE, word, bit, double=True))
    out = delivered(model, cell)
    expected = original(cell)
    for position in flipped:
        expected ^= 1 << position
    assert (out.data, out.err) == (expected, 1)
    assert model.uncorrected[TILE] == 1 and model.corrected[TILE] == 0
    others_intact(model, cell)
    check_flows(model)


@pytest.mark.parametrize("bit, flipped", [(4, [4, 5]), (31, [31]), (38, [0])])
def test_double_error_in_sideband_word(bit, flipped):
    model, cell = injected(c.inject_value("tile", TILE, 8, bit, double=True))
    out = delivered(model, cell)
    expected = cell.side
    for position in flipped:
        expected ^= 1 << position
    assert (out.side, out.data, out.err) == (expected, original(cell), 1)
    assert model.uncorrected[TILE] == 1


@pytest.mark.parametrize("word", [9, 10])
def test_double_error_in_one_metadata_copy(word):
    model, cell = injected(c.inject_value("tile", TILE, word, 5, double=True))
    out = delivered(model, cell)
    assert (out.data, out.err) == (original(cell), 1)
    assert model.uncorrected[TILE] == 1 and model.fatal[TILE] == 0
    check_flows(model)
    assert len(model.egress[OUTPUT]) == 12


def test_double_error_in_both_metadata_copies_is_fatal():
    disarmed = c.inject_value("tile", TILE, 0, arm=False)
    model = make({0: requests((c.OP_WRITE, c.REG_INJECT, disarmed))})
    model.run(30)
    model.damage_next_cell(TILE, [(9, 0, 1), (10, 7, 1)])
    model.sources[PORT].beats.extend(cells(PORT, [OUTPUT] * 12, time=model.cycle))
    model.sources[2].beats.extend(cells(2, [OUTPUT] * 12, time=model.cycle))
    model.run(2000)

    # The cell is discarded and its flow stops behind it
    assert len(model.discarded) == 1
    lost = model.discarded[0]
    assert model.fatal[TILE] == 1 and model.status == 1 << TILE
    other = PORT + 2 - lost.port
    stalled = [out.index for out in model.egress[OUTPUT] if out.source == lost.port]
    assert stalled == list(range(lost.index))
    assert len([out for out in model.egress[OUTPUT] if out.source == other]) == 12
    check_flows(model, complete=False)

    model.sources[0].beats.extend(requests((c.OP_READ, c.REG_STATUS, 0), (c.OP_READ, c.REG_FATAL + TILE, 0)))
    model.run(100)
    assert [r.value for r in model.responses[1:]] == [1 << TILE, 1]


@pytest.mark.parametrize("word, double", [(0, 0), (4, 1), (8, 0), (8, 1)])
def test_reorder_parity_error(word, double):
    model, cell = injected(c.inject_value("reorder", OUTPUT, word, double=bool(double)))
    out = delivered(model, cell)
    assert (out.data, out.err) == (original(cell), 1)
    assert model.parity[OUTPUT] == 1
    assert sum(model.corrected + model.uncorrected) == 0
    others_intact(model, cell)
    check_flows(model)


def test_injection_waits_for_its_place():
    value = c.inject_value("reorder", 0, 1)
    model = make({0: requests((c.OP_WRITE, c.REG_INJECT, value))})
    model.sources[PORT].beats.extend(cells(PORT, [OUTPUT] * 6, time=40))
    assert model.finish()
    assert model.parity == [0, 0, 0, 0]
    assert model.inject_armed is not None

    model.sources[0].beats.extend(requests((c.OP_READ, c.REG_INJECT, 0)))
    assert model.finish()
    assert model.responses[-1].value == value


def test_disarmed_injection_damages_nothing():
    value = c.inject_value("tile", TILE, 3, 7, double=True)
    disarm = c.inject_value("tile", TILE, 0, 0, arm=False)
    model = make({0: requests((c.OP_WRITE, c.REG_INJECT, value), (c.OP_WRITE, c.REG_INJECT, disarm))})
    model.run(40)
    model.sources[PORT].beats.extend(cells(PORT, [OUTPUT] * 12, time=model.cycle))
    assert model.finish()
    assert all(out.err == 0 for out in model.egress[OUTPUT])


def test_disarm_elsewhere_keeps_injection():
    value = c.inject_value("tile", TILE, 3, 7, double=True)
    disarm = c.inject_value("tile", (TILE + 1) % 4, 0, 0, arm=False)
    model = make({0: requests((c.OP_WRITE, c.REG_INJECT, value), (c.OP_WRITE, c.REG_INJECT, disarm))})
    model.run(40)
    assert model.inject_armed is not None
    assert model.register(c.REG_INJECT) & 1
    assert model.uncorrected == [0, 0, 0, 0]
