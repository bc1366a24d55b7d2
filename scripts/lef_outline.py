#!/usr/bin/env python3
"""Cut a block abstract's obstructions to the block's own outline.

The router writes each obstruction layer of an abstract as one rectangle over
the whole bounding box. For an L-shaped block that also covers the notch, which
belongs to the chip. ASAP7's technology LEF has no OVERLAP layer, so the
outline can only be given by the obstructions: each rectangle that spans the
bounding box is replaced by the slabs of the die area polygon.
"""

import argparse
import re
import sys


def die_polygon(def_path):
    text = open(def_path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    area = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text)
    if not units or not area:
        sys.exit(f"lef_outline: FAIL, {def_path} has no units or die area")
    scale = int(units.group(1))
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area.group(1))]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    return points


def slabs(points):
    """Rectangles that tile a rectilinear polygon, one per band between its y values."""
    edges = [(points[i], points[(i + 1) % len(points)]) for i in range(len(points))]
    vertical = [(a[0], min(a[1], b[1]), max(a[1], b[1])) for a, b in edges if a[0] == b[0]]
    ys = sorted({y for _, y in points})
    rectangles = []
    for low, high in zip(ys, ys[1:]):
        middle = (low + high) / 2
        crossings = sorted(x for x, y0, y1 in vertical if y0 < middle < y1)
        for left, right in zip(crossings[0::2], crossings[1::2]):
            if rectangles and rectangles[-1][0] == left and rectangles[-1][2] == right and rectangles[-1][3] == low:
                rectangles[-1] = (left, rectangles[-1][1], right, high)
            else:
                rectangles.append((left, low, right, high))
    return rectangles


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="the level's final DEF")
    parser.add_argument("--lef", required=True, help="the abstract as the router wrote it")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    points = die_polygon(args.def_path)
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    box = (min(xs), min(ys), max(xs), max(ys))
    pieces = slabs(points)
    if len(pieces) == 1:
        open(args.out, "w").write(open(args.lef).read())
        print(f"lef_outline: {args.out}, rectangular outline, obstructions kept")
        return

    # A spanning rectangle may be bloated by a few nm beyond the box.
    spanning = re.compile(r"^(\s*)RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;\s*$")
    lines = []
    in_obstruction = False
    replaced = 0
    for line in open(args.lef).read().split("\n"):
        if re.match(r"^\s*OBS\b", line):
            in_obstruction = True
        elif re.match(r"^\s*END\b", line) and in_obstruction:
            in_obstruction = False
        match = spanning.match(line) if in_obstruction else None
        if match:
            x0, y0, x1, y1 = (float(value) for value in match.group(2, 3, 4, 5))
            if abs(x0 - box[0]) < 0.1 and abs(y0 - box[1]) < 0.1 and abs(x1 - box[2]) < 0.1 and abs(y1 - box[3]) < 0.1:
                for left, low, right, high in pieces:
                    low = y0 if low == box[1] else low
                    high = y1 if high == box[3] else high
                    left = x0 if left == box[0] else left
                    right = x1 if right == box[2] else right
                    lines.append(f"{match.group(1)}RECT  {left:g} {low:g} {right:g} {high:g} ;")
                replaced += 1
                continue
        lines.append(line)
    if replaced == 0:
        sys.exit(f"lef_outline: FAIL, no obstruction in {args.lef} spans the bounding box {box}")
    open(args.out, "w").write("\n".join(lines))
    print(f"lef_outline: {args.out}, {replaced} obstruction layers cut to {len(pieces)} rectangles of the outline")


if __name__ == "__main__":
    main()
