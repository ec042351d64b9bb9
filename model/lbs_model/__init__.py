# Tonbridge-LBS slice model

from .cells import Beat, EgressCell, Response, cell_beats, decode_response, inject_value, request_beats
from .slice import Parameters, Slice, Source
