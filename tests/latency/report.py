#!/usr/bin/env python3
"""Write the latency table from the testbench logs."""

import argparse
import os
import re
import sys
import time

LINE = re.compile(r"^LATENCY (\S+) (.*) cycles=(-?\d+) bound=(\d+)$")

PATHS = (
    ("ingress_to_write", "tile", "ingress port (first beat taken) to tile SRAM write"),
    ("read_to_reorder", "output", "tile SRAM read to reorder RAM B write"),
    ("release_to_credit", "output", "reorder release to ingress credit count updated"),
    ("desc_in_to_desc_out", None, "``desc_in`` to ``desc_out``"),
)


def fields(text):
    return dict(item.split("=") for item in text.split() if "=" in item)


def read_run(run_path, check_path):
    # Group the measurements by path and by the unit the path ends in
    with open(run_path) as handle:
        run = handle.read().splitlines()
    with open(check_path) as handle:
        check = handle.read().splitlines()
    samples = {}
    pairs = {"ingress_to_write": set(), "read_to_reorder": set()}
    for line in run:
        match = LINE.match(line)
        if not match:
            continue
        path, where, cycles, bound = match.group(1), fields(match.group(2)), int(match.group(3)), int(match.group(4))
        key = None
        for name, unit, _ in PATHS:
            if name == path:
                key = (path, f"{unit} {where[unit]}" if unit else "bus")
        samples.setdefault(key, []).append((cycles, bound))
        if path == "ingress_to_write":
            pairs[path].add((where["port"], where["tile"]))
        if path == "read_to_reorder":
            pairs[path].add((where["tile"], where["output"]))
    verdict = [line for line in run if line.startswith(("PASS", "FAIL"))]
    return {
        "samples": samples,
        "lines": [line for line in run if LINE.match(line)],
        "verdict": verdict[-1] if verdict else "none",
        "passed": bool(verdict) and verdict[-1].startswith("PASS"),
        "failures": [line for line in run if line.startswith("FAIL")],
        "missing": [f"{path}: {len(found)} of 16 pairs" for path, found in pairs.items() if len(found) != 16],
        "check_fails": [line for line in check if line.startswith("FAIL ingress_to_write")],
    }


def judge(path, values, bound):
    return max(values) <= bound and (path != "desc_in_to_desc_out" or set(values) == {2})


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--check", required=True)
    parser.add_argument("--gates-run")
    parser.add_argument("--gates-check")
    parser.add_argument("--netlists", help="netlists.txt of the gate-level run: level, path and SHA-256 a line")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    rtl = read_run(arguments.run, arguments.check)
    gates = read_run(arguments.gates_run, arguments.gates_check) if arguments.gates_run else None
    netlists = []
    if arguments.netlists:
        with open(arguments.netlists) as handle:
            netlists = [line.split() for line in handle if line.strip()]

    # One row per path and unit, RTL and gates side by side
    rows = []
    for path, unit, label in PATHS:
        keys = sorted({key for key in rtl["samples"] if key[0] == path}
                      | {key for key in (gates["samples"] if gates else {}) if key[0] == path})
        if not keys:
            rows.append((label, "none", "0", "-", "-", "-", "-", "-", "FAIL"))
        for key in keys:
            bound_text = "exactly 2" if path == "desc_in_to_desc_out" else None
            passed = True
            columns = []
            count = "0"
            for view in (rtl, gates):
                if view is None:
                    columns += ["not run", "not run"]
                    continue
                entries = view["samples"].get(key, [])
                if not entries:
                    columns += ["none", "none"]
                    passed = False
                    continue
                values = [cycles for cycles, _ in entries]
                bound = entries[0][1]
                bound_text = bound_text or str(bound)
                passed = passed and judge(path, values, bound)
                columns += [str(min(values)), str(max(values))]
                if view is rtl:
                    count = str(len(values))
                elif len(values) != len(rtl["samples"].get(key, [])):
                    passed = False
            if gates and [c for c, _ in rtl["samples"].get(key, [])] != [c for c, _ in gates["samples"].get(key, [])]:
                passed = False
            rows.append((label, key[1], count, *columns, bound_text or "-", "pass" if passed else "FAIL"))

    # Gate-level figures must equal the RTL's, cell by cell
    differences = []
    if gates:
        for number in range(max(len(rtl["lines"]), len(gates["lines"]))):
            first = rtl["lines"][number] if number < len(rtl["lines"]) else "none"
            second = gates["lines"][number] if number < len(gates["lines"]) else "none"
            if first != second:
                differences.append((first, second))

    views = [rtl] + ([gates] if gates else [])
    ok = all(view["passed"] and not view["missing"] and view["check_fails"] for view in views)
    ok = ok and all(row[-1] == "pass" for row in rows) and not differences

    out = []
    out.append("Latency results")
    out.append("===============")
    out.append("")
    out.append("This file is generated by ``tests/latency/run.sh`` from the latency testbench. Do not edit it. It was written for")
    if gates:
        out.append(f"commit {arguments.commit}, with Verilator, on the RTL and on the final netlists below.")
    else:
        out.append(f"commit {arguments.commit}, with Verilator, on the RTL only. The gate-level columns were not run.")
    out.append("")
    out.append("Each cell is sent alone through an idle slice, so no path meets contention. Every flow (input and output) is sent")
    out.append("at each of the eight cycles of a frame of four slots, 128 cells in all, which covers every pair of ingress port and")
    out.append("tile and every pair of tile and output. A latency is the number of cycles between the cycle in which the first event")
    out.append("is seen and the cycle in which the second is seen. The probes are the first SRAM of each tile (chip enable and")
    out.append("write enable), RAM B of each reorder output, the registered release of each output and the outstanding-cell count of")
    out.append("each flow at ingress, where the update is seen in the first cycle that shows the lower count.")
    out.append("")
    out.append("The gate-level run builds the same testbench on the final netlist of the top with the final netlists of its")
    out.append("partitions, the kit's cell models read from its Liberty and the SRAM models of ``rtl/macros``. It is a zero-delay")
    out.append("functional simulation without SDF, with ``scan_en`` low. Its probes are the same SRAM macro pins and the outputs of")
    out.append("the registers that the RTL probes name (QN inverted for the kit's scan flops). Its figures are cycle counts, so they")
    out.append("do not show that the netlists meet timing at 943 ps.")
    out.append("")
    out.append(".. list-table::")
    out.append("   :header-rows: 1")
    out.append("   :widths: 30 10 6 7 7 7 7 12 8")
    out.append("")
    header = ("path", "where", "cells", "RTL min", "RTL max", "gates min", "gates max", "bound", "result")
    for row in [header] + rows:
        for column, text in enumerate(row):
            out.append(f"   {'* -' if column == 0 else '  -'} {text}")
    out.append("")

    out.append("Netlists")
    out.append("--------")
    out.append("")
    if netlists:
        out.append(".. list-table::")
        out.append("   :header-rows: 1")
        out.append("   :widths: 12 50 38")
        out.append("")
        for level, path, digest in [("level", "path and date", "SHA-256")] + netlists:
            if level != "level":
                stamp = time.strftime("%Y-%m-%d %H:%M UTC", time.gmtime(os.path.getmtime(path)))
                path = f"``{path}`` ({stamp})"
                digest = f"``{digest}``"
            out.append(f"   * - {level}")
            out.append(f"     - {path}")
            out.append(f"     - {digest}")
    else:
        out.append("No netlist was simulated. Run ``make latency-gates`` for the gate-level columns.")
    out.append("")

    out.append("Notes")
    out.append("-----")
    out.append("")
    out.append(f"Verdict of the RTL run: {rtl['verdict']}.")
    if gates:
        out.append("")
        out.append(f"Verdict of the gate-level run: {gates['verdict']}.")
        out.append("")
        if differences:
            out.append(f"The gate-level figures differ from the RTL's in {len(differences)} of {len(rtl['lines'])} measurements,")
            out.append("for example (RTL, then gates):")
            out.append("")
            for first, second in differences[:5]:
                out.append(f"- ``{first}``, ``{second}``")
        else:
            out.append(f"The gate-level figures equal the RTL's in each of the {len(rtl['lines'])} measurements.")
    for name, view in (("RTL", rtl), ("gate-level", gates)):
        if view is None:
            continue
        if view["missing"]:
            out.append("")
            out.append(f"Pairs not covered by the {name} run: {', '.join(view['missing'])}.")
        if view["failures"]:
            out.append("")
            out.append(f"Failures of the {name} run:")
            out.append("")
            for line in view["failures"][:20]:
                out.append(f"- ``{line}``")
    out.append("")
    out.append("To show that the testbench fails above a bound, the script runs each view a second time with the ingress bound")
    out.append("lowered to 6 cycles.")
    for name, view in (("RTL", rtl), ("gate-level", gates)):
        if view is None:
            continue
        out.append("")
        if view["check_fails"]:
            out.append(f"The {name} run then failed {len(view['check_fails'])} times, as it must, for example")
            out.append(f"``{view['check_fails'][0]}``.")
        else:
            out.append(f"The {name} run then did not fail, so its figures can't be trusted.")
    out.append("")
    out.append(f"Result: {'PASS' if ok else 'FAIL'}")

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    views_text = "RTL and gates" if gates else "RTL only"
    print(f"{'PASS' if ok else 'FAIL'} latency table: {len(rows)} rows, {views_text}, {len(differences)} differences")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
