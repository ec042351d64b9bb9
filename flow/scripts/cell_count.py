#!/usr/bin/env python3
"""Cell count of a synthesized level, from the Yosys statistics report."""

import re
import sys
from collections import Counter


def read_cells(path):
    cells = Counter()
    areas = Counter()
    row = re.compile(r"^\s+(\d+)\s+([\d.Ee+-]+|-)\s+(\S+)$")
    with open(path) as report:
        for line in report:
            match = row.match(line)
            if match and match.group(3) not in ("cells", "wires", "ports", "memories", "processes"):
                cells[match.group(3)] += int(match.group(1))
                if match.group(2) != "-":
                    areas[match.group(3)] += float(match.group(2))
    return cells, areas


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: cell_count.py synth_stat.txt")
    cells, areas = read_cells(sys.argv[1])
    if not cells:
        sys.exit(f"no cells found in {sys.argv[1]}")

    vt = Counter()
    standard = 0
    standard_area = 0.0
    macros = Counter()
    flops = 0
    buffers = 0
    for name, count in cells.items():
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", name)
        if not match:
            macros[name] += count
            continue
        vt[match.group(1)] += count
        standard += count
        standard_area += areas[name]
        if name.startswith(("DFF", "SDF")):
            flops += count
        if name.startswith("BUF"):
            buffers += count

    print(f"cells            {standard + sum(macros.values())}")
    print(f"standard cells   {standard} ({standard_area:.1f} um2)")
    print(f"flops            {flops}")
    print(f"buffers          {buffers}")
    for name, count in sorted(macros.items()):
        print(f"macro            {count} x {name}")
    for flavour in ("L", "R", "SL"):
        print(f"Vt {flavour:<13} {vt[flavour]} ({100.0 * vt[flavour] / standard:.1f}%)")


if __name__ == "__main__":
    main()
