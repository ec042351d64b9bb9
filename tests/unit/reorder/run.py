#!/usr/bin/env python3
"""Lint the reorder partition and run its smoke testbench."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
BUILD = ROOT / "build" / "unit_reorder"
THREADS = 2

PACKAGE = ["rtl/lbs_pkg.sv"]
DESIGN = [
    "rtl/lbs_clock_gate.sv",
    "rtl/lbs_sram_64x256.sv",
    "rtl/lbs_sram_64x28.sv",
    *sorted(str(p.relative_to(ROOT)) for p in (ROOT / "rtl" / "reorder").glob("*.sv")),
    "rtl/lbs_reorder.sv",
]
MODELS = [
    "rtl/macros/ICGx1_ASAP7_75t_R.sv",
    "rtl/macros/fakeram7_64x256.sv",
    "rtl/macros/fakeram7_64x28.sv",
]
BENCH = ["tests/unit/reorder/tb_lbs_reorder.sv"]


def run(command, log=None):
    print("run:", " ".join(command), flush=True)
    result = subprocess.run(command, cwd=ROOT, text=True, capture_output=True)
    output = result.stdout + result.stderr
    if log:
        log.write_text(output)
    return result.returncode, output


def lint():
    # Unused package constants belong to other units, so only that warning is filtered
    code, output = run(["verilator", "--lint-only", "-Wall", "--top-module", "lbs_reorder",
                        *PACKAGE, *MODELS, *DESIGN], BUILD / "lint.log")
    warnings = [line for line in output.splitlines()
                if line.startswith("%") and not line.startswith(f"%Warning-UNUSEDPARAM: {PACKAGE[0]}:")
                and not line.startswith("%Error: Exiting due to")]
    for line in warnings:
        print(line)
    print(f"lint: {len(warnings)} findings")
    return not warnings


def simulate(seeds):
    code, output = run(["verilator", "--binary", "--timing", "-j", str(THREADS), "--threads", "1",
                        "-Wno-fatal", "--assert", "--top-module", "tb_lbs_reorder",
                        "--Mdir", str(BUILD / "obj"), "-o", "tb_lbs_reorder",
                        *PACKAGE, *MODELS, *DESIGN, *BENCH], BUILD / "build.log")
    if code != 0:
        print(output[-3000:])
        print("build: FAIL")
        return False
    passed = True
    for seed in seeds:
        log = BUILD / f"sim_seed{seed}.log"
        code, output = run([str(BUILD / "obj" / "tb_lbs_reorder"), f"+seed={seed}",
                            "+verilator+error+limit+20"], log)
        print(output.strip())
        if code != 0 or "reorder smoke: PASS" not in output:
            passed = False
    return passed


def count():
    kit = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "verilog"
    stubs = [str(kit / "fakeram7_64x256.sv"), str(kit / "fakeram7_64x28.sv")]
    script = (f"read_slang {' '.join(PACKAGE + ['rtl/macros/ICGx1_ASAP7_75t_R.sv'] + stubs + DESIGN)} "
              "--top lbs_reorder --blackboxed-module ICGx1_ASAP7_75t_R --empty-blackboxes; "
              "synth -top lbs_reorder -flatten; "
              f"tee -o {BUILD / 'stat.txt'} stat")
    code, output = run(["yosys", "-q", "-p", script], BUILD / "yosys.log")
    if code != 0:
        print(output[-3000:])
        print("count: FAIL")
        return False
    for line in (BUILD / "stat.txt").read_text().splitlines():
        if line.strip().endswith("cells") or "$_" in line or "fakeram" in line or "ICG" in line:
            print(line)
    return True


def use_window(window):
    # Build against a copy of the package with another window, which the architects allow from 12 to 16
    global BUILD
    BUILD = BUILD / f"window{window}"
    BUILD.mkdir(parents=True, exist_ok=True)
    text = (ROOT / "rtl" / "lbs_pkg.sv").read_text()
    changed = re.sub(r"localparam int WINDOW = \d+;", f"localparam int WINDOW = {window};", text)
    if changed == text:
        sys.exit("window: WINDOW not found in the package")
    copy = BUILD / "lbs_pkg.sv"
    copy.write_text(changed)
    PACKAGE[:] = [str(copy)]
    print(f"window: {window}, package copy {copy}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3])
    parser.add_argument("--window", type=int, help="override WINDOW in a copy of the package")
    parser.add_argument("--count", action="store_true", help="also count generic cells with Yosys")
    args = parser.parse_args()
    BUILD.mkdir(parents=True, exist_ok=True)
    if args.window:
        use_window(args.window)

    results = {"lint": lint(), "smoke": simulate(args.seeds)}
    if args.count:
        results["count"] = count()
    for name, passed in results.items():
        print(f"{name}: {'PASS' if passed else 'FAIL'}")
    sys.exit(0 if all(results.values()) else 1)


if __name__ == "__main__":
    main()
