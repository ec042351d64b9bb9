#!/usr/bin/env python3
# Static IR drop map

import argparse
import csv
import struct
import sys
import zlib

import numpy


def read_drops(path, supply, ground, macro_pattern):
    points = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = volts if ground else supply - volts
            macro = macro_pattern and macro_pattern in row["Instance"]
            points.append((float(row["X location"]), float(row["Y location"]), 100.0 * drop / supply, macro))
    if not points:
        sys.exit(f"{path}: no voltages")
    return points


def panel(points, width_um, height_um, bin_um, macro_bins):
    columns = int(width_um / bin_um) + 1
    rows = int(height_um / bin_um) + 1
    worst = numpy.full((rows, columns), -1.0)
    for x, y, drop, macro in points:
        column = min(columns - 1, max(0, int(x / bin_um)))
        row = min(rows - 1, max(0, rows - 1 - int(y / bin_um)))
        # The solver gives a macro one node, so it is drawn as a square around it
        reach = macro_bins if macro else 0
        area = worst[max(0, row - reach):row + reach + 1, max(0, column - reach):column + reach + 1]
        numpy.maximum(area, drop, out=area)
    return worst


def colour(worst, limit):
    # Blue at no drop, through green and yellow, to red at the limit; white above it
    scale = numpy.clip(worst / limit, 0.0, 1.0)
    red = numpy.clip(2.0 * scale, 0.0, 1.0)
    green = numpy.clip(2.0 - 2.0 * scale, 0.0, 1.0) * numpy.clip(2.0 * scale, 0.0, 1.0)
    blue = numpy.clip(1.0 - 2.0 * scale, 0.0, 1.0)
    image = numpy.stack([red, green, blue], axis=-1)
    image[worst > limit] = 1.0
    image[worst < 0] = 0.0
    return (255 * image).astype(numpy.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw a static IR drop map from voltage files")
    parser.add_argument("--power", required=True, help="voltage file of the supply net")
    parser.add_argument("--ground", required=True, help="voltage file of the ground net")
    parser.add_argument("--supply", type=float, default=0.7, help="supply in V")
    parser.add_argument("--limit", type=float, default=0.5, help="drop in percent drawn red")
    parser.add_argument("--width", type=float, required=True, help="die width in um")
    parser.add_argument("--height", type=float, required=True, help="die height in um")
    parser.add_argument("--bin", type=float, default=1.08, help="pixel size in um")
    parser.add_argument("--macro-pattern", default="u_macro", help="instance names of macros")
    parser.add_argument("--macro-bins", type=int, default=2, help="half width of a macro's square in bins")
    parser.add_argument("--scale", type=int, default=3, help="pixels per bin")
    parser.add_argument("output")
    args = parser.parse_args()

    # Draw the supply on the left and the ground on the right
    panels = []
    for path, ground in ((args.power, False), (args.ground, True)):
        points = read_drops(path, args.supply, ground, args.macro_pattern)
        worst = panel(points, args.width, args.height, args.bin, args.macro_bins)
        print(f"{path}: {len(points)} nodes, worst drop {worst.max():.3f}%")
        panels.append(colour(worst, args.limit))
    gap = numpy.full((panels[0].shape[0], 8, 3), 64, dtype=numpy.uint8)
    image = numpy.concatenate([panels[0], gap, panels[1]], axis=1)
    image = image.repeat(args.scale, axis=0).repeat(args.scale, axis=1)
    write_png(args.output, image)
    print(f"Wrote {args.output} ({image.shape[1]} x {image.shape[0]} pixels)")


if __name__ == "__main__":
    main()
