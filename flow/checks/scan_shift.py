#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import random
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty_models  # noqa: E402

PROJECT_DIR = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIB_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")

# Chains of each level, from the specification
CHAINS = {"lbs_tile": 2, "lbs_reorder": 4, "lbs_slice": 16}
PARTITIONS = {"lbs_tile": [], "lbs_reorder": [], "lbs_slice": ["lbs_tile", "lbs_reorder"]}
SRAM_MODELS = ["fakeram_256x128", "fakeram7_64x256", "fakeram7_64x28"]

# Cell groups of the kit, by master name
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(L|R|SL)$")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)\w*_ASAP7_75t_(L|R|SL)$")
BUFFER = re.compile(r"^(BUF|HB\d)\w*_ASAP7_75t_(L|R|SL)$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(L|R|SL)$")
# Cells that the flow's scan stitching adds on the chains (flow/scripts/scan_stitch.tcl)
SCAN_OUT_GATE = re.compile(r"(^|/)\\?scan_out_gate_\d+$")
LOCKUP = re.compile(r"(^|/)\\?scan_lockup_\d+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_(L|R|SL)$")

# Margin of shift cycles after the longest chain
MARGIN = 200


def fail(message):
    print(f"FAIL scan_shift: {message}")
    sys.exit(1)


def run(command, log, cwd=None):
    with open(log, "w") as stream:
        result = subprocess.run(command, cwd=cwd, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        with open(log) as stream:
            tail = stream.read().splitlines()[-15:]
        print("\n".join(tail))
        fail(f"{command[0]} stopped with status {result.returncode}, see {log}")


# Netlist reader for openroad's write_verilog
TOKEN = re.compile(r"\\\S+|\d+'[bhdBHD][0-9a-fA-FxXzZ_]+|[A-Za-z_][A-Za-z0-9_$]*|\d+|[()\[\]{}:;,.=]|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.width:
            return [name]
        msb, lsb = self.width[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def tokens(path):
    with open(path) as stream:
        text = COMMENT.sub(" ", stream.read())
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


def read_netlist(path):
    modules = {}
    stream = tokens(path)
    for token in stream:
        if token == "module":
            module = Module(next(stream))
            read_module(module, stream)
            modules[module.name] = module
    return modules


def take(stream, expected):
    token = next(stream)
    if token != expected:
        raise ValueError(f"expected '{expected}', found '{token}'")


def read_until(stream, end):
    found = []
    for token in stream:
        if token == end:
            return found
        found.append(token)
    raise ValueError(f"no '{end}' before the end of the file")


def read_expression(module, words, position):
    # Return the bits of one expression, most significant first, and the next position
    word = words[position]
    if word == "{":
        bits = []
        position += 1
        while words[position] != "}":
            part, position = read_expression(module, words, position)
            bits.extend(part)
            if words[position] == ",":
                position += 1
        return bits, position + 1
    constant = re.match(r"(\d+)'([bB])([01xXzZ_]+)$", word)
    if constant:
        digits = constant.group(3).replace("_", "").rjust(int(constant.group(1)), "0")
        return [f"1'b{digit.lower()}" for digit in digits], position + 1
    if re.match(r"\d+'", word):
        raise ValueError(f"constant {word} is not binary")
    if position + 1 < len(words) and words[position + 1] == "[":
        if words[position + 3] == ":":
            msb, lsb = int(words[position + 2]), int(words[position + 4])
            step = -1 if msb >= lsb else 1
            return [f"{word}[{index}]" for index in range(msb, lsb + step, step)], position + 6
        return [f"{word}[{words[position + 2]}]"], position + 4
    return module.bits(word), position + 1


def read_module(module, stream):
    take(stream, "(")
    module.ports = [word for word in read_until(stream, ")") if word != ","]
    take(stream, ";")
    for token in stream:
        if token == "endmodule":
            return
        words = read_until(stream, ";")
        if token in ("input", "output", "inout", "wire"):
            if words and words[0] == "[":
                module_range = (int(words[1]), int(words[3]))
                names = [word for word in words[5:] if word != ","]
            else:
                module_range = None
                names = [word for word in words if word != ","]
            for name in names:
                if module_range:
                    module.width[name] = module_range
                if token != "wire":
                    module.direction[name] = token
        elif token == "assign":
            equals = words.index("=")
            left, _ = read_expression(module, words, 0)
            right, _ = read_expression(module, words, equals + 1)
            module.assigns.extend(zip(left, right))
        else:
            name = words[0]
            pins = {}
            position = 2
            while position < len(words) and words[position] == ".":
                pin = words[position + 1]
                position += 3
                if words[position] == ")":
                    bits = []
                else:
                    bits, position = read_expression(module, words, position)
                pins[pin] = bits
                position += 1
                if position < len(words) and words[position] == ",":
                    position += 1
            module.instances.append((token, name, pins))


# Flat connectivity by union of net bits
class Nets:
    def __init__(self):
        self.parent = {}

    def find(self, name):
        root = self.parent.setdefault(name, name)
        while self.parent[root] != root:
            root = self.parent[root]
        while name != root:
            name, self.parent[name] = self.parent[name], root
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if second.startswith("1'b"):
                first, second = second, first
            self.parent[second] = first


def flatten(modules, top):
    nets = Nets()
    cells = []

    def walk(module, prefix):
        def net(bit):
            return bit if bit.startswith("1'b") else prefix + bit

        for left, right in module.assigns:
            nets.join(net(left), net(right))
        for master, name, pins in module.instances:
            if master in modules:
                child = modules[master]
                child_prefix = f"{prefix}{name}/"
                for pin, bits in pins.items():
                    port_bits = child.bits(pin)
                    for port_bit, bit in zip(port_bits[::-1], bits[::-1]):
                        nets.join(child_prefix + port_bit, net(bit))
                walk(child, child_prefix)
            else:
                cells.append((master, prefix + name, {pin: net(bits[0]) for pin, bits in pins.items() if len(bits) == 1}))

    walk(modules[top], "")
    return nets, cells


# Trace every chain from its scan_in port through flops and port buffers
def trace_chains(nets, cells, top_module, count):
    loads = {}
    outputs = {}
    for master, name, pins in cells:
        if SCAN_FLOP.match(master) and "SI" in pins:
            loads.setdefault(nets.find(pins["SI"]), []).append(("flop", name))
            outputs[name] = nets.find(pins["QN"]) if "QN" in pins else None
        elif (BUFFER.match(master) or INVERTER.match(master)) and "A" in pins and "Y" in pins:
            kind = "inverter" if INVERTER.match(master) else "buffer"
            loads.setdefault(nets.find(pins["A"]), []).append((kind, name))
            outputs[name] = nets.find(pins["Y"])
        elif SCAN_OUT_GATE.search(name) and "A" in pins and "B" in pins and "Y" in pins:
            # The AND gate that holds scan_out low outside shift passes the chain while scan_en is high.
            # The resizer may swap its inputs, so the chain can reach either; the other is scan_en.
            for pin in ("A", "B"):
                loads.setdefault(nets.find(pins[pin]), []).append(("buffer", name))
            outputs[name] = nets.find(pins["Y"])
        elif LOCKUP.search(name) and "D" in pins and "Q" in pins:
            # A lockup latch between clock regions passes D to Q, a half cycle later
            loads.setdefault(nets.find(pins["D"]), []).append(("buffer", name))
            outputs[name] = nets.find(pins["Q"])
    ends = {}
    for index, bit in enumerate(top_module.bits("scan_out")[::-1]):
        ends.setdefault(nets.find(bit), []).append(index)

    def next_element(root):
        # Follow buffers and inverters to the scan inputs and scan_out ports they reach
        found = []
        stack = [(root, 0)]
        seen = set()
        while stack:
            node, inversions = stack.pop()
            if (node, inversions % 2) in seen or len(seen) > 10000:
                continue
            seen.add((node, inversions % 2))
            for index in ends.get(node, []):
                found.append(("port", index, inversions))
            for kind, name in loads.get(node, []):
                if kind == "flop":
                    found.append(("flop", name, inversions))
                elif outputs[name] is not None:
                    stack.append((outputs[name], inversions + (kind == "inverter")))
        return found

    chains = []
    on_chain = set()
    errors = []
    for index, bit in enumerate(top_module.bits("scan_in")[::-1][:count]):
        flops = []
        inversions = 0
        node = nets.find(bit)
        while True:
            found = next_element(node)
            where = f"after {flops[-1]}" if flops else "at its scan_in"
            if not found:
                errors.append(f"chain {index} is cut {where}: no scan flop or scan_out follows")
                break
            if len(found) > 1:
                names = ", ".join(str(item[1]) for item in found[:4])
                errors.append(f"chain {index} branches {where} into {len(found)} elements ({names})")
                break
            kind, name, steps = found[0]
            inversions += steps
            if kind == "port":
                if name != index:
                    errors.append(f"chain {index} ends on scan_out[{name}]")
                break
            if name in on_chain:
                errors.append(f"chain {index} reaches {name} a second time")
                break
            on_chain.add(name)
            flops.append(name)
            inversions += 1
            if outputs[name] is None:
                errors.append(f"chain {index} stops at {name}, whose QN is open")
                break
            node = outputs[name]
        chains.append({"index": index, "flops": flops, "inverting": inversions % 2 == 1,
                       "inverters": inversions - len(flops)})
    return chains, on_chain, errors


# Cell models of the kit, from its Liberty
def cell_models(out_dir):
    return liberty_models.cell_models(out_dir, LIB_DIR, run, fail)


def extra_models(masters, physical, out_dir):
    path = os.path.join(out_dir, "extra_cells.sv")
    with open(path, "w") as stream:
        stream.write("// Clock gate and physical cell models for the scan shift simulation\n")
        # Taps, fillers and decaps have no signal pins
        for master in sorted(physical):
            stream.write(f"\nmodule {master} ();\nendmodule\n")
        for master in sorted(masters):
            stream.write(f"""
module {master} (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  // Take the enable while the clock is low
  always_latch begin
    if (!CLK) begin
      enable_latched = ENA || SE;
    end
  end

  assign GCLK = CLK && enable_latched;

endmodule
""")
    return path


def testbench(top_module, cycles, out_dir):
    path = os.path.join(out_dir, "scan_shift_tb.sv")
    width = len(top_module.bits("scan_in"))
    connections = []
    for port in top_module.ports:
        direction = top_module.direction.get(port)
        if port == "clk":
            connections.append(".clk(clk)")
        elif port == "scan_en":
            connections.append(".scan_en(1'b1)")
        elif port in ("scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif port == "rst_n":
            connections.append(".rst_n(1'b1)")
        elif direction == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    joined = ",\n    ".join(connections)
    with open(path, "w") as stream:
        stream.write(f"""// Scan shift testbench of {top_module.name}
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CYCLES = {cycles};

  logic clk = 1'b0;
  logic [{width - 1}:0] scan_in = '0;
  wire [{width - 1}:0] scan_out;
  logic [{width - 1}:0] stimulus [CYCLES];
  int response;

  {top_module.name} dut (
    {joined}
  );

  // Shift at 100 MHz and record scan_out after each rising edge
  initial begin
    $readmemh("stimulus.hex", stimulus);
    response = $fopen("response.hex", "w");
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = stimulus[cycle];
      #5 clk = 1'b1;
      #5 clk = 1'b0;
      $fwrite(response, "%h\\n", scan_out);
    end
    $fclose(response);
    $display("scan_shift_tb: %0d cycles shifted", CYCLES);
    $finish;
  end

endmodule
""")
    return path


def write_placed_netlists(levels, out_dir):
    # Write each level's netlist from its placed database
    paths = {}
    for level in levels:
        odb = os.path.join(PROJECT_DIR, "build", level, "results", "asap7", level, "base", "3_place.odb")
        path = os.path.join(out_dir, f"{level}.v")
        paths[level] = path
        if not os.path.exists(odb):
            fail(f"{odb} is missing")
        if os.path.exists(path) and os.path.getmtime(path) > os.path.getmtime(odb):
            continue
        script = os.path.join(out_dir, f"write_{level}.tcl")
        with open(script, "w") as stream:
            stream.write(f"read_db {odb}\nwrite_verilog {path}.new\n")
        print(f"scan_shift: writing {level}.v from {odb}")
        run(["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", script],
            os.path.join(out_dir, f"write_{level}.log"))
        os.replace(f"{path}.new", path)
    return paths


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a level's netlist")
    parser.add_argument("--level", required=True, choices=sorted(CHAINS))
    parser.add_argument("--source", choices=["final", "placed"], default="final",
                        help="sign-off's final netlists (default) or netlists written from 3_place.odb")
    parser.add_argument("--netlist", action="append", default=[], metavar="MODULE=PATH",
                        help="take this module's netlist from PATH")
    parser.add_argument("--out", help="build folder (default build/checks/scan/<level>)")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    level = args.level
    out_dir = os.path.abspath(args.out or os.path.join(PROJECT_DIR, "build", "checks", "scan", level))
    os.makedirs(out_dir, exist_ok=True)
    cells_dir = os.path.join(PROJECT_DIR, "build", "checks", "scan", "cells")
    os.makedirs(cells_dir, exist_ok=True)
    for tool in ("yosys", "verilator"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")

    # Find the netlists
    levels = [level] + PARTITIONS[level]
    overrides = dict(item.split("=", 1) for item in args.netlist)
    netlists = {}
    if args.source == "placed":
        missing = [name for name in levels if name not in overrides]
        placed_dir = os.path.join(PROJECT_DIR, "build", "checks", "scan", "placed")
        os.makedirs(placed_dir, exist_ok=True)
        netlists.update(write_placed_netlists(missing, placed_dir))
    else:
        for name in levels:
            netlists[name] = os.path.join(PROJECT_DIR, "build", "signoff", name, "layout", "final.v")
    netlists.update({name: os.path.abspath(path) for name, path in overrides.items()})
    for name in levels:
        if not os.path.exists(netlists[name]):
            fail(f"netlist of {name} is missing: {netlists[name]}")
        print(f"scan_shift: {name} from {os.path.relpath(netlists[name], PROJECT_DIR)}")

    # Read and flatten them
    modules = {}
    for name in levels:
        try:
            found = read_netlist(netlists[name])
        except (ValueError, StopIteration, IndexError) as error:
            fail(f"can't read {netlists[name]}: {error}")
        if name not in found:
            fail(f"{netlists[name]} holds no module {name}")
        modules.update(found)
    top = modules[level]
    for port in ("clk", "scan_en", "scan_in", "scan_out"):
        if port not in top.ports:
            fail(f"{level} has no port {port}")
    count = len(top.bits("scan_in"))
    if count != CHAINS[level] or len(top.bits("scan_out")) != CHAINS[level]:
        fail(f"{level} has {count} scan_in and {len(top.bits('scan_out'))} scan_out bits, not {CHAINS[level]}")
    nets, cells = flatten(modules, level)
    masters = {master for master, _, _ in cells}
    scan_flops = [name for master, name, _ in cells if SCAN_FLOP.match(master)]
    plain_flops = [f"{name} ({master})" for master, name, _ in cells
                   if PLAIN_FLOP.match(master) and not LOCKUP.search(name)]
    print(f"scan_shift: {len(cells)} cells, {len(scan_flops)} scan flops, {len(plain_flops)} other flops and latches")

    # Trace the chains
    errors = []
    chains, on_chain, trace_errors = trace_chains(nets, cells, top, count)
    errors.extend(trace_errors)
    if plain_flops:
        errors.append(f"{len(plain_flops)} flops or latches are not scan flops, for example {plain_flops[0]}")
    off_chain = [name for name in scan_flops if name not in on_chain]
    if off_chain:
        errors.append(f"{len(off_chain)} scan flops are on no chain, for example {off_chain[0]}")
    for chain in chains:
        if chain["inverting"]:
            errors.append(f"chain {chain['index']} inverts: scan_out must repeat scan_in")
    if trace_errors:
        for error in errors:
            print(f"scan_shift: {error}")
        fail(f"{len(errors)} faults in the chains of {level}")

    # Build the simulation
    cells_path = cell_models(cells_dir)
    with open(cells_path) as stream:
        modelled = set(re.findall(r"^module (\S+)\(", stream.read(), re.M))
    gates = {master for master in masters if CLOCK_GATE.match(master)}
    srams = [os.path.join(PROJECT_DIR, "rtl", "macros", f"{name}.sv") for name in SRAM_MODELS if name in masters]
    connected = {master for master, _, pins in cells if pins}
    physical = masters - connected - modelled
    unknown = sorted(masters - modelled - gates - physical - set(SRAM_MODELS) - set(modules))
    if unknown:
        fail(f"no model for {', '.join(unknown[:8])}")
    longest = max(len(chain["flops"]) for chain in chains)
    cycles = longest + MARGIN
    generator = random.Random(args.seed)
    stimulus = [[generator.getrandbits(1) for _ in range(count)] for _ in range(cycles)]
    digits = (count + 3) // 4
    with open(os.path.join(out_dir, "stimulus.hex"), "w") as stream:
        for row in stimulus:
            value = sum(bit << index for index, bit in enumerate(row))
            stream.write(f"{value:0{digits}x}\n")
    sources = [cells_path, extra_models(gates, physical, out_dir)] + srams + [netlists[name] for name in levels]
    sources.append(testbench(top, cycles, out_dir))
    print(f"scan_shift: building the simulation of {len(cells)} cells with Verilator")
    obj_dir = os.path.join(out_dir, "obj")
    run(["verilator", "--binary", "--timing", "-j", "2", "--build-jobs", "2", "-Wno-fatal", "-Wno-lint",
         "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "-Wno-COMBDLY", "--x-initial", "unique",
         "--top-module", "scan_shift_tb", "-Mdir", obj_dir, "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0"] + sources,
        os.path.join(out_dir, "build.log"))

    # Shift and compare
    response_path = os.path.join(out_dir, "response.hex")
    if os.path.exists(response_path):
        os.remove(response_path)
    print(f"scan_shift: shifting {cycles} cycles with scan_en high")
    run([os.path.join(obj_dir, "Vscan_shift_tb"), f"+verilator+seed+{args.seed}"],
        os.path.join(out_dir, "run.log"), cwd=out_dir)
    with open(response_path) as stream:
        lines = [line.strip() for line in stream if line.strip()]
    if len(lines) != cycles:
        fail(f"the simulation recorded {len(lines)} cycles, not {cycles}")
    response = []
    for line in lines:
        if re.search(r"[^0-9a-fA-F]", line):
            fail(f"scan_out is unknown in the response: {line}")
        value = int(line, 16)
        response.append([(value >> index) & 1 for index in range(count)])

    # scan_out after edge c shows the bit shifted in before edge c - length + 1
    print(f"{'chain':>5} {'flops':>6} {'inverters':>9} {'first flop':<44} result")
    for chain in chains:
        index = chain["index"]
        length = len(chain["flops"])
        flip = 1 if chain["inverting"] else 0
        wrong = [cycle for cycle in range(length - 1, cycles)
                 if response[cycle][index] != stimulus[cycle - length + 1][index] ^ flip]
        if wrong:
            measured = None
            for delay in range(1, cycles - 16):
                for polarity in (0, 1):
                    if all(response[cycle][index] == stimulus[cycle - delay + 1][index] ^ polarity
                           for cycle in range(delay - 1, cycles)):
                        measured = (delay, polarity)
            seen = f", scan_out follows scan_in after {measured[0]} cycles" if measured else ", scan_out never follows scan_in"
            errors.append(f"chain {index}: {len(wrong)} of {cycles - length + 1} bits wrong after {length} cycles, "
                          f"first at cycle {wrong[0]}{seen}")
        result = "FAIL" if wrong else "pass"
        print(f"{index:>5} {length:>6} {chain['inverters']:>9} {chain['flops'][0] if chain['flops'] else '-':<44} {result}")
    lengths = [len(chain["flops"]) for chain in chains]
    print(f"scan_shift: {len(chains)} chains, {sum(lengths)} flops, lengths {min(lengths)} to {max(lengths)}")
    for error in errors:
        print(f"scan_shift: {error}")
    if errors:
        fail(f"{len(errors)} faults in the chains of {level}")
    print(f"PASS scan_shift {level}: {len(chains)} chains shift {cycles} cycles, {sum(lengths)} flops")


if __name__ == "__main__":
    main()
