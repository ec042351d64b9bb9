# Stimulus helpers

from lbs_model.cells import cell_beats, request_beats
from lbs_model.slice import Parameters, Slice, Source
from lbs_model.traffic import data_cell


def requests(*items, time=0):
    """Beats of configuration requests given as (opcode, address, value), tagged 0, 1, 2 and so on."""
    beats = []
    for tag, (opcode, address, value) in enumerate(items):
        beats += request_beats(opcode, tag, address, value, time if tag == 0 else 0)
    return beats


def cells(port, destinations, time=0, first_index=0):
    beats = []
    for number, dest in enumerate(destinations):
        beats += data_cell(port, first_index + number, dest, time if number == 0 else 0)
    return beats


def plain_cell(data, side, time=0):
    return cell_beats(data, side, time)


def make(ports=(), ready=None, parameters=None):
    """Slice with beats per port, given as a dict or a sequence of four lists."""
    if isinstance(ports, dict):
        ports = [ports.get(port, []) for port in range(4)]
    ports = list(ports) + [[]] * (4 - len(ports))
    return Slice(parameters or Parameters(), [Source(beats) for beats in ports], ready)


def configure(*items, cycles=None):
    """Run requests alone and return the model with its responses."""
    model = make({0: requests(*items)})
    model.run(cycles or 20 * len(items) + 40)
    assert len(model.responses) == len(items)
    return model
