#!/usr/bin/env python3
"""Draw a level's static IR drop from the sign-off's voltage table as a picture."""
import argparse
import csv
import subprocess
import sys
import tempfile

import numpy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--voltages", required=True, help="NET.voltage.csv of the sign-off's ir check")
    parser.add_argument("--supply", type=float, default=0.7, help="nominal supply, V")
    parser.add_argument("--ground", action="store_true", help="the net is a ground, so the drop is its rise")
    parser.add_argument("--bin", type=float, default=2.0, help="bin size, um")
    parser.add_argument("--out", required=True, help="PNG to write")
    args = parser.parse_args()

    xs, ys, drops = [], [], []
    with open(args.voltages) as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            drops.append(volts if args.ground else args.supply - volts)
    if not drops:
        sys.exit(f"ir_map: FAIL, {args.voltages} holds no voltage")

    # worst drop in each bin
    x = numpy.array(xs)
    y = numpy.array(ys)
    drop = numpy.array(drops) * 1000.0
    columns = int(x.max() // args.bin) + 1
    rows = int(y.max() // args.bin) + 1
    grid = numpy.full((rows, columns), numpy.nan)
    for column, row, value in zip((x // args.bin).astype(int), (y // args.bin).astype(int), drop):
        if numpy.isnan(grid[row, column]) or value > grid[row, column]:
            grid[row, column] = value

    # blue for no drop, green at half the worst, red at the worst bin, black where no cell is
    worst = numpy.nanmax(grid)
    scale = numpy.nan_to_num(grid / worst if worst > 0 else grid * 0.0, nan=-1.0)
    present = scale >= 0
    red = numpy.clip(2.0 * scale - 1.0, 0.0, 1.0) * present
    green = (1.0 - numpy.abs(2.0 * scale - 1.0)) * present
    blue = numpy.clip(1.0 - 2.0 * scale, 0.0, 1.0) * present
    picture = (numpy.stack([red, green, blue], axis=2)[::-1] * 255).astype(numpy.uint8)

    with tempfile.NamedTemporaryFile(suffix=".ppm") as handle:
        handle.write(f"P6 {columns} {rows} 255\n".encode())
        handle.write(picture.tobytes())
        handle.flush()
        subprocess.run(["convert", handle.name, "-scale", "400%", args.out], check=True)
    print(f"ir_map: {args.out}, {rows} x {columns} bins of {args.bin} um, worst drop {worst:.2f} mV")


if __name__ == "__main__":
    main()
