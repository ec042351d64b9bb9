# Slice model, cycle by cycle

from collections import deque
from dataclasses import dataclass

from . import cells as c
from .coding import inject_fields, inject_valid, tile_outcome

PORTS = c.PORTS
COUNTER_MAX = 0xFFFF_FFFF
INJECT_MASK = 0x007F_0F1F


@dataclass
class Parameters:
    window: int = 16
    pool_size: int = 4
    starvation_slots: int = 16
    fifo: bool = False
    cut_through: bool = False
    pool_hold: int = 0
    voq_cells: int = 64
    queue_limit: int = 64
    occupancy_age: int = 3
    write_delay: int = 5
    read_delay: int = 5
    credit_delay: int = 4
    egress_delay: int = 2
    egress_cells: int = 2


class Cell:
    __slots__ = (
        "port", "index", "data", "side", "dest", "config", "first_cycle", "complete_cycle", "passed",
        "seq", "stamp_cycle", "damages", "parity_bad", "err", "tile", "output",
    )

    def __init__(self, port, beat, cycle):
        self.port = port
        self.index = -1
        self.data = beat.data
        self.side = beat.side
        self.dest = beat.side & 3
        self.config = port == 0 and bool(beat.side & c.CONFIG_BIT)
        self.first_cycle = cycle
        self.complete_cycle = None
        self.passed = 0
        self.seq = None
        self.stamp_cycle = None
        self.damages = []
        self.parity_bad = False
        self.err = 0
        self.tile = None
        self.output = None


class Source:
    """Beats offered on one ingress port, from a list and then from a generator of cells."""

    def __init__(self, beats=(), generator=None):
        self.beats = deque(beats)
        self.generator = generator

    def peek(self):
        if not self.beats and self.generator is not None:
            cell = next(self.generator, None)
            if cell is None:
                self.generator = None
            else:
                self.beats.extend(cell)
        return self.beats[0] if self.beats else None

    def pop(self):
        return self.beats.popleft()

    def stop(self):
        # Keep the second beat of a cell already started, so no framing error is made
        self.generator = None
        if self.beats and self.beats[0].last:
            self.beats = deque([self.beats[0]])
        else:
            self.beats.clear()


def always_ready(port, cycle):
    return True


class Slice:
    def __init__(self, parameters=None, sources=None, egress_ready=None):
        self.parameters = parameters or Parameters()
        p = self.parameters
        self.cycle = 0
        self.sources = list(sources) if sources else [Source() for _ in range(PORTS)]
        self.egress_ready = egress_ready or always_ready
        self.sequences = 2 * p.window

        # Ingress
        self.pool = [[] for _ in range(PORTS)]
        self.open = [None] * PORTS
        self.leaving = [deque() for _ in range(PORTS)]
        self.next_seq = [[0] * PORTS for _ in range(PORTS)]
        self.outstanding = [[0] * PORTS for _ in range(PORTS)]
        self.credits = deque()
        self.accepted = [[] for _ in range(PORTS)]
        self.departures = []
        self.window_holds = 0
        self.limit_holds = 0

        # Tiles
        self.voq = [[deque() for _ in range(PORTS)] for _ in range(PORTS)]
        self.snapshots = deque(
            [tuple((0,) * PORTS for _ in range(PORTS))] * (p.occupancy_age + 1), maxlen=p.occupancy_age + 1
        )
        self.tile_writes = {}
        self.extra_damage = {}
        self.discarded = []
        self.peak_occupancy = 0

        # Reorder unit
        self.buffer = [dict() for _ in range(PORTS)]
        self.expected = [[0] * PORTS for _ in range(PORTS)]
        self.pointer = [0] * PORTS
        self.reorder_writes = {}
        self.round_trips = {}

        # Egress
        self.egress_queue = [deque() for _ in range(PORTS)]
        self.inflight = [0] * PORTS
        self.presenting = [None] * PORTS
        self.egress = [[] for _ in range(PORTS)]
        self.responses = []

        # Configuration unit and registers
        self.queue_limit = p.queue_limit
        self.config_job = None
        self.config_busy = False
        self.config_free_cycle = 0
        self.response = None
        self.inject_register = 0
        self.inject_waiting = {}
        self.status = 0
        self.corrected = [0] * PORTS
        self.uncorrected = [0] * PORTS
        self.fatal = [0] * PORTS
        self.parity = [0] * PORTS
        self.framing = [0] * PORTS
        self.cells_in = [0] * PORTS
        self.cells_out = [0] * PORTS

    # Run control

    def run(self, cycles):
        for _ in range(cycles):
            self.step()

    def run_until(self, cycle):
        while self.cycle < cycle:
            self.step()

    def idle(self):
        return (
            not any(self.pool) and not any(x is not None for x in self.open)
            and not self.tile_writes and not any(q for tile in self.voq for q in tile)
            and not self.reorder_writes and not any(self.buffer)
            and not any(self.egress_queue) and not any(x is not None for x in self.presenting)
            and self.response is None and self.config_job is None
        )

    def drain(self, limit=100000):
        """Stop every source after its current cell and run until the slice is empty."""
        for source in self.sources:
            source.stop()
        return self.finish(limit)

    def finish(self, limit=100000):
        """Run until every source is spent and the slice is empty."""
        end = self.cycle + limit
        while self.cycle < end:
            self.step()
            if self.idle() and not any(s.peek() for s in self.sources):
                return True
        return False

    def damage_next_cell(self, tile, damages):
        """Damage the next cell written to a tile with several (word, bit, double) errors."""
        self.extra_damage[tile] = list(damages)

    # One cycle

    def step(self):
        n = self.cycle
        p = self.parameters

        # Apply credits that reach the ingress counters
        while self.credits and self.credits[0][0] <= n:
            _, port, output = self.credits.popleft()
            self.outstanding[port][output] -= 1

        # Record the occupancy registers as seen at the start of the cycle
        self.snapshots.append(tuple(tuple(len(q) for q in tile) for tile in self.voq))

        for port in range(PORTS):
            self.ingress_link(port, n)

        # Choose in the second cycle of each slot
        if n % 2 == 1:
            for port in range(PORTS):
                self.choose(port, n)
            self.take_request(n)

        writes = self.tile_writes.pop(n, None)
        if writes:
            for tile, cell in writes:
                self.tile_write(tile, cell, n)

        if n % 2 == 1:
            for tile in range(PORTS):
                self.tile_read(tile, n)

        # Release before this cycle's RAM writes, which are visible from the next cycle
        if n % 2 == 0:
            for output in range(PORTS):
                self.release(output, n)

        writes = self.reorder_writes.pop(n, None)
        if writes:
            for output, cell in writes:
                self.reorder_write(output, cell, n)

        for port in range(PORTS):
            self.egress_link(port, n)

        if self.config_job is not None and self.config_job[0] == n:
            self.execute(self.config_job[1], n)
            self.config_job = None

        self.cycle = n + 1

    # Ingress

    def ingress_ready(self, port):
        leaving = self.leaving[port]
        while leaving and leaving[0] <= self.cycle:
            leaving.popleft()
        used = len(self.pool[port]) + len(leaving)
        return self.open[port] is not None or used < self.parameters.pool_size

    def ingress_link(self, port, n):
        source = self.sources[port]
        beat = source.peek()
        if beat is None or beat.time > n or not self.ingress_ready(port):
            return
        source.pop()
        pool = self.pool[port]
        cell = self.open[port]

        # Start a new cell, dropping an unfinished one
        if not beat.last:
            if cell is not None:
                pool.remove(cell)
                self.framing[port] = min(self.framing[port] + 1, COUNTER_MAX)
            cell = Cell(port, beat, n)
            pool.append(cell)
            self.open[port] = cell
            return

        # Complete the open cell, or drop a stray second beat
        if cell is None:
            self.framing[port] = min(self.framing[port] + 1, COUNTER_MAX)
            return
        cell.data |= beat.data << c.BEAT_BITS
        cell.complete_cycle = n
        self.open[port] = None
        if not cell.config:
            cell.index = len(self.accepted[port])
            self.accepted[port].append(cell)
            self.cells_in[port] = min(self.cells_in[port] + 1, COUNTER_MAX)

    def choose(self, port, n):
        p = self.parameters
        write_cycle = n + p.write_delay
        tile = (port + write_cycle // 2) % PORTS
        reported = self.reported_occupancy(tile)
        outstanding = self.outstanding[port]
        last_beat = n if p.cut_through else n - 1

        # Collect the oldest complete cell of each flow that is not held
        cells = self.pool[port]
        if p.fifo:
            cells = [cell for cell in cells if not cell.config][:1]
        candidates = []
        flows = set()
        for cell in cells:
            if cell.config or cell.complete_cycle is None or cell.complete_cycle > last_beat:
                continue
            if cell.dest in flows:
                continue
            flows.add(cell.dest)
            if outstanding[cell.dest] >= p.window:
                self.window_holds += 1
                continue
            if reported[cell.dest] >= self.queue_limit:
                self.limit_holds += 1
                continue
            candidates.append(cell)
        if not candidates:
            return

        # Starved cells first, then the lowest reported occupancy, oldest on a tie
        starved = [cell for cell in candidates if p.starvation_slots and cell.passed >= p.starvation_slots]
        if starved:
            chosen = starved[0]
        else:
            chosen = min(candidates, key=lambda cell: reported[cell.dest])
        for cell in candidates:
            if cell is not chosen:
                cell.passed += 1

        # Stamp and send
        self.pool[port].remove(chosen)
        if p.pool_hold:
            self.leaving[port].append(n + 1 + p.pool_hold)
        chosen.seq = self.next_seq[port][chosen.dest]
        self.next_seq[port][chosen.dest] = (chosen.seq + 1) % self.sequences
        outstanding[chosen.dest] += 1
        chosen.stamp_cycle = n
        chosen.tile = tile
        self.departures.append((n, port, chosen.dest, chosen.index))
        self.tile_writes.setdefault(write_cycle, []).append((tile, chosen))

    # Tiles

    def reported_occupancy(self, tile):
        return self.snapshots[0][tile]

    def tile_write(self, tile, cell, n):
        queue = self.voq[tile][cell.dest]
        if len(queue) >= self.parameters.voq_cells:
            raise AssertionError(f"VOQ {cell.dest} of tile {tile} overflows in cycle {n}")
        armed = self.inject_waiting.get((False, tile))
        if armed and armed["cycle"] < n:
            cell.damages.append((armed["word"], armed["bit"], armed["double"]))
            del self.inject_waiting[(False, tile)]
        if tile in self.extra_damage:
            cell.damages.extend(self.extra_damage.pop(tile))
        queue.append(cell)
        self.peak_occupancy = max(self.peak_occupancy, len(queue))

    def tile_read(self, tile, n):
        # The read lane carries the cell three cycles after the SRAM read
        queue_number = (tile + (n + 3) // 2) % PORTS
        queue = self.voq[tile][queue_number]
        if not queue:
            return
        cell = queue.popleft()

        # Correct or flag damaged words
        if cell.damages:
            data, side, err, corrected, kind = tile_outcome(cell.data, cell.side, cell.damages)
            self.corrected[tile] = min(self.corrected[tile] + corrected, COUNTER_MAX)
            if kind == "fatal":
                self.fatal[tile] = min(self.fatal[tile] + 1, COUNTER_MAX)
                self.status |= 1 << tile
                self.discarded.append(cell)
                return
            if kind == "uncorrected":
                self.uncorrected[tile] = min(self.uncorrected[tile] + 1, COUNTER_MAX)
            cell.output = (data, side)
            cell.err = err
        self.reorder_writes.setdefault(n + self.parameters.read_delay, []).append((queue_number, cell))

    # Reorder unit

    def reorder_write(self, output, cell, n):
        key = (cell.port, cell.seq % self.parameters.window)
        if key in self.buffer[output]:
            raise AssertionError(f"reorder slot {key} of output {output} taken in cycle {n}")
        armed = self.inject_waiting.get((True, output))
        if armed and armed["cycle"] < n:
            cell.parity_bad = True
            del self.inject_waiting[(True, output)]
        self.buffer[output][key] = cell

    def release(self, output, n):
        p = self.parameters
        if self.inflight[output] >= p.egress_cells:
            return
        buffer = self.buffer[output]
        expected = self.expected[output]
        for step in range(PORTS):
            source = (self.pointer[output] + step) % PORTS
            key = (source, expected[source] % p.window)
            cell = buffer.get(key)
            if cell is None or cell.seq != expected[source]:
                continue

            del buffer[key]
            expected[source] = (cell.seq + 1) % self.sequences
            self.pointer[output] = (source + 1) % PORTS
            if cell.parity_bad:
                self.parity[output] = min(self.parity[output] + 1, COUNTER_MAX)
                cell.err = 1
            credit_cycle = n + p.credit_delay
            self.credits.append((credit_cycle, source, output))

            # Count the round trip up to the first choice that can use the credit
            usable = credit_cycle | 1
            self.round_trips.setdefault((source, output), []).append(usable - cell.stamp_cycle)
            self.egress_queue[output].append((n + p.egress_delay, cell))
            self.inflight[output] += 1
            return

    # Egress and the response merge on port 0

    def egress_link(self, port, n):
        current = self.presenting[port]
        if current is None:
            if port == 0 and self.response is not None and self.response[0] <= n:
                # A response starts only on a slot boundary, and no data cell starts while it waits
                if n % 2 == 1:
                    return
                current = ["response", self.response[1], 0, n]
                self.response = None
            elif self.egress_queue[port] and self.egress_queue[port][0][0] <= n:
                current = ["data", self.egress_queue[port].popleft()[1], 0, n]
            else:
                return
            self.presenting[port] = current

        if not self.egress_ready(port, n):
            return
        if current[2] == 0:
            current[2] = 1
            current[3] = n
            return

        # Second beat taken, so the cell is complete
        self.presenting[port] = None
        kind, item, _, first = current
        if kind == "response":
            cell = c.EgressCell(port, item, c.CONFIG_BIT, 0, 1, first, n)
            self.egress[port].append(cell)
            self.responses.append(c.decode_response(cell))
            self.config_busy = False
            self.config_free_cycle = n + 2
            return
        self.inflight[port] -= 1
        self.cells_out[port] = min(self.cells_out[port] + 1, COUNTER_MAX)
        data, side = item.output or (item.data, item.side)
        self.egress[port].append(c.EgressCell(port, data, side, item.err, 0, first, n, item.port, item.index))

    # Configuration

    def take_request(self, n):
        if self.config_busy or n < self.config_free_cycle:
            return
        for cell in self.pool[0]:
            if cell.config and cell.complete_cycle is not None and cell.complete_cycle < n:
                self.pool[0].remove(cell)
                self.config_busy = True
                self.config_job = (n + 2, cell)
                return

    def execute(self, request, n):
        data = request.data
        opcode = data & 0xFF
        tag = (data >> 8) & 0xFF
        address = (data >> 16) & 0xFFFF
        value = (data >> 32) & 0xFFFF_FFFF
        status = self.access(opcode, address, value, n)
        result = self.register(address) if status == c.STATUS_DONE else 0
        self.response = (n + 1, c.response_data(opcode, tag, address, result, status))

    def access(self, opcode, address, value, n):
        if opcode not in (c.OP_READ, c.OP_WRITE):
            return c.STATUS_BAD_OPCODE
        if self.register(address) is None:
            return c.STATUS_BAD_ADDRESS
        if opcode == c.OP_READ:
            return c.STATUS_DONE
        if address == c.REG_QUEUE_LIMIT:
            if not 1 <= value <= self.parameters.voq_cells:
                return c.STATUS_BAD_VALUE
            self.queue_limit = value
            return c.STATUS_DONE
        if address == c.REG_INJECT:
            fields = inject_fields(value)
            place = (fields["reorder"], fields["number"])
            if not fields["arm"]:
                self.inject_waiting.pop(place, None)
                self.inject_register = value & INJECT_MASK
                return c.STATUS_DONE
            if not inject_valid(fields):
                return c.STATUS_BAD_VALUE
            fields["cycle"] = n
            self.inject_waiting.pop(place, None)
            self.inject_waiting[place] = fields
            self.inject_register = value & INJECT_MASK
            return c.STATUS_DONE
        return c.STATUS_READ_ONLY

    @property
    def inject_armed(self):
        """The injection armed last among those still waiting, or None."""
        return next(reversed(self.inject_waiting.values()), None)

    def register(self, address):
        if address == c.REG_ID:
            return c.SLICE_ID
        if address == c.REG_WINDOW:
            return self.parameters.window
        if address == c.REG_QUEUE_LIMIT:
            return self.queue_limit
        if address == c.REG_STATUS:
            return self.status
        if address == c.REG_INJECT:
            return (self.inject_register & ~1) | int(bool(self.inject_waiting))
        banks = (
            (c.REG_CORRECTED, self.corrected),
            (c.REG_UNCORRECTED, self.uncorrected),
            (c.REG_FATAL, self.fatal),
            (c.REG_PARITY, self.parity),
            (c.REG_FRAMING, self.framing),
            (c.REG_CELLS_IN, self.cells_in),
            (c.REG_CELLS_OUT, self.cells_out),
        )
        for base, counters in banks:
            if base <= address < base + PORTS:
                return counters[address - base]
        return None
