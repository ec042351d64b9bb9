# Command line of the slice model

import argparse
import json
import os
import sys
import time

from . import cells as c
from .slice import Parameters, Slice, Source
from .traffic import PATTERNS, single_flow_rate, starvation_wait, throughput


def number(text):
    return int(text, 0) if isinstance(text, str) else int(text)


def load_port(items):
    beats = []
    for item in items:
        moment = number(item.get("time", 0))
        if "config" in item:
            request = item["config"]
            beats += c.request_beats(
                number(request["opcode"]), number(request.get("tag", 0)),
                number(request["address"]), number(request.get("value", 0)), moment,
            )
        elif "last" in item:
            beats.append(c.Beat(number(item["last"]), number(item.get("data", 0)), number(item.get("side", 0)), moment))
        else:
            beats += c.cell_beats(number(item.get("data", 0)), number(item["side"]), moment, number(item.get("gap", 0)))
    return Source(beats)


def ready_patterns(patterns):
    def ready(port, cycle):
        pattern = patterns[port]
        return pattern[cycle % len(pattern)] == "1"
    return ready


def run_stimulus(stimulus):
    parameters = Parameters(**stimulus.get("parameters", {}))
    sources = [load_port(items) for items in stimulus["ingress"]]
    patterns = stimulus.get("egress_ready")
    model = Slice(parameters, sources, ready_patterns(patterns) if patterns else None)
    model.run(number(stimulus["cycles"]))
    egress = [
        [
            {
                "data": hex(cell.data), "side": hex(cell.side), "err": cell.err, "config": cell.config,
                "first_cycle": cell.first_cycle, "last_cycle": cell.last_cycle,
            }
            for cell in port
        ]
        for port in model.egress
    ]
    responses = [vars(response) for response in model.responses]
    registers = {hex(address): model.register(address) for address in register_addresses()}
    return {"egress": egress, "responses": responses, "registers": registers}


def register_addresses():
    addresses = [c.REG_ID, c.REG_WINDOW, c.REG_QUEUE_LIMIT, c.REG_STATUS, c.REG_INJECT]
    for base in (c.REG_CORRECTED, c.REG_UNCORRECTED, c.REG_FATAL, c.REG_PARITY, c.REG_FRAMING, c.REG_CELLS_IN, c.REG_CELLS_OUT):
        addresses += [base + k for k in range(c.PORTS)]
    return addresses


def figures(slots, seed):
    rows = []

    def note(name, value, detail):
        rows.append((name, value, detail))
        print(f"{name:<50} {value:>10}  {detail}", flush=True)

    # Throughput of the full-load patterns
    for name in ("frame-uniform", "random", "periodic"):
        result = throughput(PATTERNS[name], Parameters(), slots=slots, seed=seed)
        note(name, f"{100 * result['throughput']:.2f}%", f"mean round trip {result['round_trip']:.0f} cycles")

    # Single flow against min(1, 2W/RTT)
    for window in (16, 12, 8):
        result = single_flow_rate(Parameters(window=window))
        note(
            f"single flow, W = {window}", f"{100 * result['rate']:.2f}%",
            f"RTT {result['round_trip']:.1f} cycles, min(1, 2W/RTT) = {100 * result['predicted']:.2f}%",
        )

    # Starvation case
    result = starvation_wait()
    note("starvation, cell X", f"{result['pool_slots']} slots", f"in its pool, {result['egress_cycles']} cycles to egress")

    # Same patterns with the ingress changed
    variants = (
        ("chosen as second beat arrives", Parameters(cut_through=True)),
        ("three entries", Parameters(pool_size=3)),
        ("entry held two more cycles", Parameters(pool_hold=2)),
        ("FIFO ingress", Parameters(fifo=True)),
    )
    for label, parameters in variants:
        for name in ("frame-uniform", "periodic"):
            result = throughput(PATTERNS[name], parameters, slots=slots, seed=seed)
            note(f"{name}, {label}", f"{100 * result['throughput']:.2f}%", "")
    return rows


def main(argv=None):
    parser = argparse.ArgumentParser(prog="lbs_model")
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("run", help="predict the egress cells and responses of a stimulus file")
    run.add_argument("stimulus")
    run.add_argument("--out")
    figure = commands.add_parser("figures", help="throughput of the verification patterns")
    figure.add_argument("--slots", type=int, default=10000)
    figure.add_argument("--seed", type=int, default=1)
    figure.add_argument("--out")
    arguments = parser.parse_args(argv)

    if arguments.command == "run":
        with open(arguments.stimulus) as handle:
            result = run_stimulus(json.load(handle))
        text = json.dumps(result, indent=1)
        if arguments.out:
            with open(arguments.out, "w") as handle:
                handle.write(text + "\n")
        else:
            print(text)
        return 0

    start = time.time()
    print(f"measuring {arguments.slots} slots after 1000 slots of warm-up, seed {arguments.seed}", flush=True)
    rows = figures(arguments.slots, arguments.seed)
    print(f"done in {time.time() - start:.0f} s", flush=True)
    if arguments.out:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
        with open(arguments.out, "w") as handle:
            handle.write(f"# lbs_model figures, {arguments.slots} slots, seed {arguments.seed}\n")
            for row in rows:
                handle.write("\t".join(row) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
