#!/usr/bin/env python3
"""Holds the final layouts to the outline targets: partition utilization, channels, the top's L-shaped core and a frozen interface."""

import argparse
import glob
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import planlib  # noqa: E402
from frozen_extract import ExtractError, pin_statements  # noqa: E402

# Targets of the specification
PARTITION_UTILIZATION = 0.54
CHANNEL_MAX_UM = 12.0

# The final partition may sit one point off 54%. A point is about 186 um2 of
# cells, close to the 200 um2 of hold buffers in the area budget, which is the
# least certain item of that budget.
UTILIZATION_TOLERANCE = 0.01

# The top's own cells may fill at most the share of the area beside its
# partitions and macros that its global placement aims at.
TOP_FREE_DENSITY_MAX = 0.60

PARTITION_MASTER = "acct_partition"
FILL_PREFIXES = ("FILLER", "DECAP")
ROTATED = ("E", "W", "FE", "FW")

# Supply pins are compared by name and use only. Their shapes are the power
# grid's straps, which the sign-off's grid and IR checks judge.
SUPPLY_USES = ("POWER", "GROUND")

# A pin shape's offset from the pin's placement point, turned by its orientation
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class Layout:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        points = re.search(r"DIEAREA ((?:\( -?\d+ -?\d+ \) ?)+);", text)
        body = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
        if not units or not points or not body:
            raise ValueError(f"{path}: no units, DIEAREA or COMPONENTS section")
        unit = int(units.group(1))
        self.die = [(int(x) / unit, int(y) / unit) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", points.group(1))]
        if len(self.die) == 2:
            (x0, y0), (x1, y1) = self.die
            self.die = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
        self.components = []
        for statement in body.group(1).split(";"):
            if not statement.strip():
                continue
            match = re.match(r"\s*- (\S+) (\S+)", statement)
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            if not match or not place:
                raise ValueError(f"{path}: component not understood: {statement.strip()[:80]}")
            self.components.append((match.group(1).replace("\\", ""), match.group(2),
                                    int(place.group(1)) / unit, int(place.group(2)) / unit, place.group(3)))
        if not self.components:
            raise ValueError(f"{path}: no components")

    def box(self):
        xs = [x for x, _ in self.die]
        ys = [y for _, y in self.die]
        return min(xs), min(ys), max(xs), max(ys)


class Pin:
    def __init__(self, tokens, unit):
        self.name = tokens[1]
        self.direction = None
        self.use = "SIGNAL"
        clauses = []
        for token in tokens[2:]:
            if token == "+":
                clauses.append([])
            elif clauses:
                clauses[-1].append(token)
            else:
                raise ValueError(f"pin {self.name}: {token} outside a clause")

        shapes = []
        pending = []
        for words in clauses:
            if not words:
                raise ValueError(f"pin {self.name}: empty clause")
            clause = " ".join(words)
            numbers = [int(value) for point in re.findall(r"\( (-?\d+) (-?\d+) \)", clause) for value in point]
            if words[0] == "DIRECTION":
                self.direction = words[1]
            elif words[0] == "USE":
                self.use = words[1]
            elif words[0] == "LAYER" and len(numbers) == 4:
                pending.append((words[1], numbers))
            elif words[0] in ("PLACED", "FIXED", "COVER") and len(numbers) == 2 and words[-1] in ORIENTATIONS:
                turn = ORIENTATIONS[words[-1]]
                for layer, (x1, y1, x2, y2) in pending:
                    (ax, ay), (bx, by) = turn(x1, y1), turn(x2, y2)
                    box = (numbers[0] + min(ax, bx), numbers[1] + min(ay, by), numbers[0] + max(ax, bx), numbers[1] + max(ay, by))
                    shapes.append((layer, *(round(value / unit, 4) for value in box)))
                pending = []
            elif words[0] == "PORT" and pending:
                raise ValueError(f"pin {self.name}: a port with shapes but no placement")
            elif words[0] not in ("PORT", "NET", "SPECIAL") and not words[0].startswith("ANTENNA"):
                raise ValueError(f"pin {self.name}: clause not understood: {clause[:60]}")
        if pending or not shapes:
            raise ValueError(f"pin {self.name}: a shape without a placement, or no shape")
        if self.direction is None:
            raise ValueError(f"pin {self.name}: no DIRECTION")
        self.shapes = sorted(shapes)
        self.centre = ((min(s[1] for s in shapes) + max(s[3] for s in shapes)) / 2,
                       (min(s[2] for s in shapes) + max(s[4] for s in shapes)) / 2)

    def words(self):
        return " and ".join(f"{layer} {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f}" for layer, x1, y1, x2, y2 in self.shapes)


class Interface:
    """Outline, pins and fixed macros of a DEF, whole or an extract of signoff/frozen/."""

    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        points = re.search(r"^\s*DIEAREA ((?:\( -?\d+ -?\d+ \) ?)+);", text, re.M)
        if not units or not points:
            raise ValueError(f"{path}: no UNITS or DIEAREA")
        unit = int(units.group(1))
        self.die = [(int(x) / unit, int(y) / unit) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", points.group(1))]
        if len(self.die) == 2:
            (x0, y0), (x1, y1) = self.die
            self.die = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
        try:
            statements = pin_statements(text)
        except ExtractError as error:
            raise ValueError(f"{path}: {error}") from None
        self.pins = {}
        for tokens in statements:
            pin = Pin(tokens, unit)
            if pin.name in self.pins:
                raise ValueError(f"{path}: pin {pin.name} declared twice")
            self.pins[pin.name] = pin
        self.signals = {name: pin for name, pin in self.pins.items() if pin.use not in SUPPLY_USES}
        self.sides = outline_sides(self.die)

        # master, place and orientation of every component, in microns
        body = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
        self.components = {}
        for statement in body.group(1).split(";") if body else []:
            if not statement.strip():
                continue
            match = re.match(r"\s*- (\S+) (\S+)", statement)
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            if not match or not place:
                raise ValueError(f"{path}: component not understood: {statement.strip()[:80]}")
            self.components[match.group(1).replace("\\", "")] = (
                match.group(2), f"{match.group(2)} at {int(place.group(1)) / unit:.3f} {int(place.group(2)) / unit:.3f} {place.group(3)}")

    def ports(self):
        return {name: f"{pin.direction} {pin.use}" for name, pin in self.pins.items()}

    def shapes(self):
        return {name: pin.words() for name, pin in self.signals.items()}

    def side(self, x, y):
        def distance(side):
            _, vertical, at, low, high = side
            across, along = (x, y) if vertical else (y, x)
            return math.hypot(across - at, max(0.0, low - along, along - high))
        return min(self.sides, key=distance)

    def macros(self, masters):
        return {name: words for name, (master, words) in self.components.items() if master in masters}

    def pin_order(self):
        sides = {}
        for name, pin in self.signals.items():
            side = self.side(*pin.centre)
            along = pin.centre[0] if not side[1] else pin.centre[1]
            sides.setdefault(side[0], []).append((along, name))
        order = {}
        for side, pins in sides.items():
            names = [name for _, name in sorted(pins)]
            for previous, name in zip(["the corner"] + names, names):
                order[name] = f"{side} after {previous}"
        return order


def outline_sides(die):
    """Sides of a rectilinear outline as (name, vertical, coordinate, low, high), named by the way they face."""
    area = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(die, die[1:] + die[:1]))
    sides = []
    for (x0, y0), (x1, y1) in zip(die, die[1:] + die[:1]):
        if x0 != x1 and y0 != y1:
            raise ValueError(f"DIEAREA side ({x0} {y0}) to ({x1} {y1}) is not rectilinear")
        outward = (y1 - y0, x0 - x1) if area > 0 else (y0 - y1, x1 - x0)
        if x0 == x1:
            facing = "east" if outward[0] > 0 else "west"
            sides.append((f"{facing} edge at x {x0:.3f}", True, x0, min(y0, y1), max(y0, y1)))
        else:
            facing = "north" if outward[1] > 0 else "south"
            sides.append((f"{facing} edge at y {y0:.3f}", False, y0, min(x0, x1), max(x0, x1)))
    return sides


def polygon_area(points):
    area = 0.0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        area += x0 * y1 - x1 * y0
    return abs(area) / 2


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} outline {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def cell_area(layout, lefs, sizes):
    """Area of every component but fill, with the masters missing from the LEFs."""
    area = 0.0
    missing = set()
    for _, master, _, _, _ in layout.components:
        if master.startswith(FILL_PREFIXES):
            continue
        if master in sizes:
            width, height = sizes[master]
            area += width * height
        elif master in lefs.sizes:
            area += lefs.area(master)
        else:
            missing.add(master)
    return area, missing


def check_partition(report, layout, lefs):
    area, missing = cell_area(layout, lefs, {})
    core = polygon_area(layout.die)
    value = area / core
    report.item("acct_partition:masters", not missing,
                f"{len(missing)} masters without a LEF size" + (f", such as {sorted(missing)[0]}" if missing else ""))
    report.item("acct_partition:utilization", abs(value - PARTITION_UTILIZATION) <= UTILIZATION_TOLERANCE + 1e-9,
                f"{100 * value:.2f} % ({area:.0f} um2 of cells, taps and macros over {core:.0f} um2), "
                f"target {100 * PARTITION_UTILIZATION:.0f} +- {100 * UTILIZATION_TOLERANCE:.0f} %")


def check_top(report, layout, partition, lefs):
    x0, y0, x1, y1 = partition.box()
    partition_size = (x1 - x0, y1 - y0)
    blocks = []
    for name, master, x, y, orient in layout.components:
        if master == PARTITION_MASTER:
            width, height = partition_size
            if orient in ROTATED:
                width, height = height, width
            blocks.append((x, y, x + width, y + height, name))
    blocks.sort()
    report.item("ambleside_acct:partitions", len(blocks) == 4, f"{len(blocks)} {PARTITION_MASTER} instances placed")
    if not blocks:
        return

    # channels between neighbours in the row, and above the row to the notch
    for left, right in zip(blocks, blocks[1:]):
        gap = right[0] - left[2]
        report.item(f"ambleside_acct:channel {left[4]}-{right[4]}", 0 < gap <= CHANNEL_MAX_UM + 1e-6,
                    f"{gap:.3f} um, at most {CHANNEL_MAX_UM:.0f}")
    box = layout.box()
    inner = [point for point in layout.die if box[0] < point[0] < box[2] and box[1] < point[1] < box[3]]
    if len(layout.die) != 6 or len(inner) != 1:
        report.item("ambleside_acct:outline", False, f"DIEAREA has {len(layout.die)} corners, not an L")
        return
    notch_floor = inner[0][1]
    above = notch_floor - max(block[3] for block in blocks)
    report.item("ambleside_acct:channel above the partitions", 0 < above <= CHANNEL_MAX_UM + 1e-6,
                f"{above:.3f} um to the notch, at most {CHANNEL_MAX_UM:.0f}")

    # utilization over the L and over its box, partitions counted as macros
    sizes = {PARTITION_MASTER: partition_size}
    area, missing = cell_area(layout, lefs, sizes)
    report.item("ambleside_acct:masters", not missing,
                f"{len(missing)} masters without a LEF size" + (f", such as {sorted(missing)[0]}" if missing else ""))
    core = polygon_area(layout.die)
    box_area = (box[2] - box[0]) * (box[3] - box[1])
    macros = sum(partition_size[0] * partition_size[1] for _ in blocks)
    macros += sum(lefs.area(master) for _, master, _, _, _ in layout.components
                  if master != PARTITION_MASTER and lefs.is_block(master))
    free = core - macros
    own = area - macros
    bound = (macros + TOP_FREE_DENSITY_MAX * free) / core
    value = area / core
    report.item("ambleside_acct:utilization", value <= bound,
                f"{100 * value:.2f} % of the L-shaped core ({area:.0f} of {core:.0f} um2), "
                f"{100 * area / box_area:.2f} % of its bounding box ({box_area:.0f} um2); bound {100 * bound:.2f} %, "
                f"where the top's own {own:.0f} um2 would fill {100 * TOP_FREE_DENSITY_MAX:.0f} % "
                f"of the {free:.0f} um2 beside partitions and macros (now {100 * own / free:.1f} %)")


def differences(was, now):
    changes = []
    for name in sorted(was.keys() | now.keys()):
        if name not in was:
            changes.append(f"{name} (added)")
        elif name not in now:
            changes.append(f"{name} (removed)")
        elif was[name] != now[name]:
            changes.append(f"{name} (was {was[name]}, is {now[name]})")
    return changes


def check_frozen(report, level, layout, frozen, frozen_path):
    def judge(item, was, now, what):
        changes = differences(was, now)
        detail = f"{len(was)} {what} as in {frozen_path}"
        if changes:
            detail = f"{len(changes)} of {len(was.keys() | now.keys())} {what} differ: " + "; ".join(changes[:3])
            detail += f"; and {len(changes) - 3} more" if len(changes) > 3 else ""
        report.item(f"{level}:frozen {item}", not changes, detail)

    corners = [" ".join(f"({x:.3f} {y:.3f})" for x, y in sorted(interface.die)) for interface in (frozen, layout)]
    report.item(f"{level}:frozen outline", corners[0] == corners[1],
                f"DIEAREA of {len(frozen.die)} corners as in {frozen_path}" if corners[0] == corners[1]
                else f"DIEAREA was {corners[0]}, is {corners[1]}")
    judge("ports", frozen.ports(), layout.ports(), "ports")
    judge("pins", frozen.shapes(), layout.shapes(), "signal pins")
    judge("pin order", frozen.pin_order(), layout.pin_order(), "signal pins")

    # the extract's components are the macros that the floorplan fixed
    masters = {master for master, _ in frozen.components.values()}
    if not masters:
        report.item(f"{level}:frozen macros", False, f"{frozen_path} holds no macro")
        return
    judge("macros", frozen.macros(masters), layout.macros(masters), "macros")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--frozen-partition", metavar="DEF", help="outline and pins that the partition must keep")
    parser.add_argument("--frozen-top", metavar="DEF", help="outline and pins that the top must keep")
    args = parser.parse_args()

    report = Report()
    lef_paths = sorted(glob.glob(os.path.join(args.platform, "lef", "*.lef")))
    layouts = {}
    for level, path in (("acct_partition", args.partition_def), ("ambleside_acct", args.top_def)):
        try:
            layouts[level] = Layout(path)
        except (OSError, ValueError) as error:
            report.item(f"{level}:layout", False, str(error))
    if not lef_paths:
        report.item("inputs", False, f"no LEFs in {args.platform}/lef")
    if report.failed:
        print(f"OUTLINE FAIL: {report.failed} items failed, the layouts could not be read")
        return 1

    lefs = planlib.Lefs(lef_paths)
    print(f"partition layout {args.partition_def}, top layout {args.top_def}")
    check_partition(report, layouts["acct_partition"], lefs)
    check_top(report, layouts["ambleside_acct"], layouts["acct_partition"], lefs)

    # frozen interface
    for level, path, frozen_path in (("acct_partition", args.partition_def, args.frozen_partition),
                                     ("ambleside_acct", args.top_def, args.frozen_top)):
        if not frozen_path:
            continue
        try:
            check_frozen(report, level, Interface(path), Interface(frozen_path), frozen_path)
        except (OSError, ValueError) as error:
            report.item(f"{level}:frozen", False, str(error))

    if report.failed:
        print(f"OUTLINE FAIL: {report.failed} of {report.passed + report.failed} items failed")
        return 1
    print(f"OUTLINE PASS: {report.passed} items")
    return 0


if __name__ == "__main__":
    sys.exit(main())
