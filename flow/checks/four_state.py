#!/usr/bin/env python3
# Four-state reset simulation of the slice

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty_models  # noqa: E402

PROJECT_DIR = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIB_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")
TESTBENCH = os.path.join(PROJECT_DIR, "tests", "four_state", "lbs_slice_four_state_tb.sv")
LEVELS = ["lbs_slice", "lbs_tile", "lbs_reorder"]
SRAM_MODELS = ["fakeram_256x128", "fakeram7_64x256", "fakeram7_64x28"]
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_(L|R|SL)$")

# Control outputs of the slice and their widths
CONTROL_OUTPUTS = {f"ig{port}_ready": 1 for port in range(4)}
for port in range(4):
    CONTROL_OUTPUTS.update({f"eg{port}_valid": 1, f"eg{port}_last": 1, f"eg{port}_err": 1})
CONTROL_OUTPUTS.update({"eg0_config": 1, "desc_out": 512, "scan_out": 16})

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}


def fail(message):
    print(f"FAIL four_state: {message}")
    sys.exit(1)


def run(command, log, cwd=None):
    with open(log, "w") as stream:
        result = subprocess.run(command, cwd=cwd, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        with open(log) as stream:
            tail = stream.read().splitlines()[-15:]
        print("\n".join(tail))
        fail(f"{os.path.basename(command[0])} stopped with status {result.returncode}, see {log}")


def instances(path):
    # Count the cells of each master in a yosys netlist
    with open(path) as stream:
        text = stream.read()
    modules = re.findall(r"^module\s+(\w+)", text, re.M)
    counts = {}
    for master, _ in INSTANCE.findall(text):
        if master not in KEYWORDS:
            counts[master] = counts.get(master, 0) + 1
    return modules, counts


# Cell models of the kit, from its Liberty
def cell_models(out_dir):
    print("four_state: cell models from the kit's Liberty")
    return liberty_models.cell_models(out_dir, LIB_DIR, run, fail)


def clock_gate_models(masters, out_dir):
    # read_liberty can't model the clock gate's statetable
    path = os.path.join(out_dir, "clock_gates.v")
    with open(path, "w") as stream:
        stream.write("// Clock gate models for the four-state simulation, written by flow/checks/four_state.py\n")
        for master in sorted(masters):
            stream.write(f"""
module {master} (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;

  reg enable_latched;

  // Take the enable while the clock is low
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched <= ENA | SE;

  assign GCLK = CLK & enable_latched;

  // Report an unknown enable, since a flop takes a rise to X as a clock edge
  always @(posedge CLK)
    if (enable_latched !== 1'b0 && enable_latched !== 1'b1)
      $display("four_state: unknown clock enable in cycle %0d at %m", lbs_slice_four_state_tb.cycle_now);
endmodule
""")
    return path


def read_outputs(path):
    # Parse the testbench's record into {cycle: {name: bits}}, most significant bit first
    cycles = {}
    finished = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) == 2 and words[0] == "end":
                finished = int(words[1])
            elif len(words) == 3 and words[0].isdigit():
                cycles.setdefault(int(words[0]), {})[words[1]] = words[2].lower()
    return cycles, finished


def bit_name(name, width, index):
    return name if width == 1 else f"{name}[{index}]"


def ranges(numbers):
    # Turn sorted numbers into "a to b" runs
    runs = []
    start = previous = numbers[0]
    for number in numbers[1:] + [None]:
        if number is not None and number == previous + 1:
            previous = number
            continue
        runs.append(str(start) if start == previous else f"{start} to {previous}")
        if number is not None:
            start = previous = number
    return ", ".join(runs)


def main():
    parser = argparse.ArgumentParser(description="Check that no control output of the slice is unknown after reset")
    parser.add_argument("--netlist", action="append", default=[], metavar="MODULE=PATH",
                        help="take this module's netlist from PATH (default: its 1_2_yosys.v)")
    parser.add_argument("--settle", type=int, default=5,
                        help="cycles after the first edge with rst_n high before the check starts")
    parser.add_argument("--out", help="build folder (default build/checks/four_state)")
    args = parser.parse_args()

    out_dir = os.path.abspath(args.out or os.path.join(PROJECT_DIR, "build", "checks", "four_state"))
    os.makedirs(out_dir, exist_ok=True)
    cells_dir = os.path.join(PROJECT_DIR, "build", "checks", "four_state", "cells")
    os.makedirs(cells_dir, exist_ok=True)
    for tool in ("yosys", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")

    # Find the netlists
    netlists = {}
    for level in LEVELS:
        netlists[level] = os.path.join(PROJECT_DIR, "build", level, "results", "asap7", level, "base", "1_2_yosys.v")
    for item in args.netlist:
        if "=" not in item:
            fail(f"--netlist takes MODULE=PATH, not {item}")
        name, path = item.split("=", 1)
        if name not in LEVELS:
            fail(f"--netlist names {name}, which is not one of {', '.join(LEVELS)}")
        netlists[name] = os.path.abspath(path)
    masters = {}
    for level in LEVELS:
        path = netlists[level]
        if not os.path.exists(path):
            fail(f"netlist of {level} is missing: {path}")
        stamp = time.strftime("%Y-%m-%d %H:%M", time.localtime(os.path.getmtime(path)))
        print(f"four_state: {level} from {os.path.relpath(path, PROJECT_DIR)} ({stamp})")
        modules, counts = instances(path)
        if level not in modules:
            fail(f"{path} holds no module {level}")
        masters[level] = counts
    if not os.path.exists(TESTBENCH):
        fail(f"testbench {TESTBENCH} is missing")

    # The top holds the partitions as black boxes
    top_counts = masters["lbs_slice"]
    tiles = top_counts.get("lbs_tile", 0)
    reorders = top_counts.get("lbs_reorder", 0)
    if tiles != 4 or reorders != 1:
        fail(f"the top netlist holds {tiles} lbs_tile and {reorders} lbs_reorder, not 4 and 1")
    flat = {}
    for level, copies in (("lbs_slice", 1), ("lbs_tile", tiles), ("lbs_reorder", reorders)):
        for master, count in masters[level].items():
            if master not in LEVELS:
                flat[master] = flat.get(master, 0) + count * copies
    print(f"four_state: {sum(flat.values()):,} cells flat, {tiles} tiles and {reorders} reorder unit")

    # Models of every master
    cells_path = cell_models(cells_dir)
    with open(cells_path) as stream:
        modelled = set(re.findall(r"^module (\S+)\(", stream.read(), re.M))
    gates = {master for master in flat if CLOCK_GATE.match(master)}
    srams = [os.path.join(PROJECT_DIR, "rtl", "macros", f"{name}.sv") for name in SRAM_MODELS if name in flat]
    for path in srams:
        if not os.path.exists(path):
            fail(f"SRAM model {path} is missing")
    unknown = sorted(set(flat) - modelled - gates - set(SRAM_MODELS))
    if unknown:
        fail(f"no model for {', '.join(unknown[:8])}")
    sources = [cells_path, clock_gate_models(gates, out_dir)] + srams + [netlists[level] for level in LEVELS]
    sources.append(TESTBENCH)

    # Compile with Icarus
    print(f"four_state: compiling with Icarus ({len(gates)} clock gate models, {len(srams)} SRAM models)")
    started = time.time()
    image = os.path.join(out_dir, "four_state.vvp")
    compile_log = os.path.join(out_dir, "compile.log")
    run(["iverilog", "-g2012", "-o", image, "-s", "lbs_slice_four_state_tb"] + sources, compile_log)
    with open(compile_log) as stream:
        warnings = [line.strip() for line in stream if "warning" in line.lower()]
    # A port of the wrong width is padded or cut by Icarus, so the partitions would not match the top
    mismatches = [line for line in warnings if re.search(r"[Pp]ort .*(expects|padding|truncat)", line)]
    print(f"four_state: compiled in {time.time() - started:.0f} s, {len(warnings)} warnings")
    if mismatches:
        for line in mismatches[:8]:
            print(f"four_state: {line}")
        fail(f"{len(mismatches)} ports do not match between the netlists, see {compile_log}")

    # Simulate
    print("four_state: simulating reset and idle cycles")
    started = time.time()
    record = os.path.join(out_dir, "outputs.log")
    if os.path.exists(record):
        os.remove(record)
    run(["vvp", "-n", image], os.path.join(out_dir, "run.log"), cwd=out_dir)
    print(f"four_state: simulated in {time.time() - started:.0f} s")
    if not os.path.exists(record):
        fail(f"the simulation wrote no {record}")
    cycles, finished = read_outputs(record)
    if finished is None or sorted(cycles) != list(range(finished)):
        fail(f"the simulation stopped early: {len(cycles)} cycles recorded")

    # Check the record's shape
    for cycle in sorted(cycles):
        for name, width in list(CONTROL_OUTPUTS.items()) + [("rst_n", 1)]:
            value = cycles[cycle].get(name)
            if value is None or len(value) != width:
                fail(f"cycle {cycle} records {name} as {value}, not {width} bits")

    # Find the reset release and the cycles to check
    high = [cycle for cycle in sorted(cycles) if cycles[cycle]["rst_n"] == "1"]
    if not high or high[0] == 0:
        fail("the record holds no reset followed by a release")
    release = high[0]
    first_check = release + args.settle
    checked = [cycle for cycle in high if cycle >= first_check]
    if not checked:
        fail(f"no cycle is left to check after cycle {first_check}")
    print(f"four_state: rst_n low for cycles 0 to {release - 1}, high from cycle {release}")
    print(f"four_state: checking {sum(CONTROL_OUTPUTS.values())} control output bits in cycles "
          f"{checked[0]} to {checked[-1]}")

    # Collect unknown bits, grouping the bits of a bus that are unknown in the same cycles
    misses = []
    for name, width in CONTROL_OUTPUTS.items():
        groups = []
        for position in range(width):
            index = width - 1 - position
            bad = [cycle for cycle in checked if cycles[cycle][name][position] not in "01"]
            if not bad:
                continue
            if groups and groups[-1][2] == bad and groups[-1][1] == index + 1:
                groups[-1][1] = index
            else:
                groups.append([index, index, bad])
        for msb, lsb, bad in groups:
            label = bit_name(name, width, msb) if msb == lsb else f"{name}[{msb}:{lsb}]"
            values = sorted({cycles[cycle][name][width - 1 - msb] for cycle in bad})
            misses.append((label, msb - lsb + 1, bad, "/".join(values)))

    # Find the cycle from which every control output stays known, which shows how soon reset acts
    settled = None
    for cycle in sorted(cycles, reverse=True):
        if not all(re.fullmatch(r"[01]+", cycles[cycle][name]) for name in CONTROL_OUTPUTS):
            break
        settled = cycle
    if settled is not None:
        print(f"four_state: every control output is known from cycle {settled} on")

    # Clock gates whose enable is unknown at a rising edge
    with open(os.path.join(out_dir, "run.log")) as stream:
        reports = re.findall(r"^four_state: unknown clock enable in cycle (-?\d+) at (\S+)", stream.read(), re.M)
    gated = {}
    for cycle, gate in reports:
        gated.setdefault(gate.replace("lbs_slice_four_state_tb.dut.", ""), []).append(int(cycle))
    late = {gate: [cycle for cycle in found if cycle >= checked[0]] for gate, found in gated.items()}
    late = {gate: found for gate, found in late.items() if found}
    last_unknown = max((max(found) for found in gated.values()), default=None)
    print(f"four_state: {len(gated)} clock gates had an unknown enable, the last in cycle {last_unknown}"
          if gated else "four_state: no clock gate had an unknown enable")
    for gate, found in sorted(late.items())[:20]:
        print(f"four_state: clock gate {gate} has an unknown enable in cycles {ranges(found)}")

    # Verdict
    faults = []
    if misses:
        print(f"{'output':<22} {'bits':>4} {'value':>5}  unknown in cycles")
        for label, count, bad, values in misses:
            print(f"{label:<22} {count:>4} {values:>5}  {ranges(bad)}")
        total = sum(count for _, count, _, _ in misses)
        faults.append(f"{total} of {sum(CONTROL_OUTPUTS.values())} control output bits are unknown after reset")
    if late:
        faults.append(f"clock gates with an unknown enable after reset: {len(late)}")
    if faults:
        fail(", ".join(faults))
    print(f"PASS four_state: {sum(CONTROL_OUTPUTS.values())} control output bits known in every cycle from "
          f"{checked[0]} to {checked[-1]}")


if __name__ == "__main__":
    main()
