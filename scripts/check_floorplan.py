#!/usr/bin/env python3
"""Holds a placed level, or the rectangular top's plan, and its flow settings to the floorplan and scan targets."""

import argparse
import collections
import fnmatch
import glob
import json
import math
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import planlib  # noqa: E402
from pins import partition_of_bits  # noqa: E402

# Targets of the specification's floorplan and scan plan
UTILIZATION = 0.54
CHANNEL_MAX_UM = 12.0
NOTCH_SHARE = 0.2
CHAIN_MAX = 1500
SRAM_ORIENTATION = {"west": "MY", "east": "R0"}
DEF_ORIENTATION = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
TOLERANCE_UM = 0.1

# The rectangular derivative: partitions in two rows of two, the lower as
# drawn and the upper mirrored about x, and its pin sides
RECT = "ambleside_acct_rect"
ROWS = 2
PER_ROW = 2
ROW_ORIENTATIONS = ["R0", "MX"]
FIFO_MACROS = 5
FIFO_ORIENTATION = "R0"
WEST_PORTS = ["desc_*", "clk", "ctl_clk", "rst_n", "ctl_rst_n"]
COLUMN_PORTS = ["s_axi_*", "irq", "scan_mode", "scan_in", "scan_out"]
CHANNEL_PORTS = ["scan_en"]
CHAIN_PORTS = ("scan_in", "scan_out")


class Def:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.unit = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        points = re.search(r"DIEAREA ((?:\( -?\d+ -?\d+ \) ?)+);", text).group(1)
        self.die = [(int(x) / self.unit, int(y) / self.unit) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", points)]
        if len(self.die) == 2:
            (x0, y0), (x1, y1) = self.die
            self.die = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
        self.components = {}
        for name, master, status, x, y, orient in re.findall(
                r"^\s*- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)",
                section(text, "COMPONENTS"), re.M):
            self.components[unescape(name)] = (master, status, int(x) / self.unit, int(y) / self.unit, orient)
        self.pins = {}
        for statement in section(text, "PINS").split(";"):
            match = re.search(r"- (\S+) \+ NET (\S+)", statement)
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            if not match or not place:
                continue
            layers = re.findall(r"\+ LAYER (\S+)", statement)
            use = re.search(r"\+ USE (\w+)", statement)
            self.pins[unescape(match.group(1))] = {
                "x": int(place.group(1)) / self.unit,
                "y": int(place.group(2)) / self.unit,
                "layers": layers,
                "use": use.group(1) if use else "SIGNAL",
            }
        self.nets = {}
        for statement in section(text, "NETS").split(";"):
            match = re.match(r"\s*- (\S+)", statement)
            if match:
                pairs = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
                self.nets[unescape(match.group(1))] = [(unescape(a), b) for a, b in pairs]
        special = section(text, "SPECIALNETS")
        self.supply_layers = set(re.findall(r"(?:ROUTED|NEW) (\w+)", special))
        self.supply_points = [(int(x) / self.unit, int(y) / self.unit)
                              for x, y in re.findall(r"\( (-?\d+) (-?\d+)", special)]


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def unescape(name):
    return name.replace("\\", "")


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


# Spare cells, told apart by their connections

TIE_MASTER = re.compile(r"^TIE(HI|LO)")


class SpareUse:
    def __init__(self):
        self.used = {}
        self.unused = set()
        self.faults = {"unused": [], "used": [], "ties": []}


def spare_use(spares, nets):
    """Unused and used spares, judged by connection alone.

    spares maps each cell under the spare prefix to (island, master, pin
    directions), and nets maps each net on one of them to its (instance, pin,
    role) members, with the role "input", "output" or "port".
    """
    use = SpareUse()
    net_of = collections.defaultdict(dict)
    for net, members in nets.items():
        for inst, pin, _ in members:
            if inst in spares:
                net_of[inst][pin] = net

    tie_island = {}
    for net, members in nets.items():
        for inst, _, role in members:
            if role == "output" and inst in spares and TIE_MASTER.match(spares[inst][1]):
                tie_island.setdefault(net, spares[inst][0])

    def loads(name, net):
        if net is None:
            return 0
        return sum(1 for inst, _, role in nets[net] if inst != name and role in ("input", "port"))

    for name, (island, master, directions) in sorted(spares.items()):
        if TIE_MASTER.match(master):
            use.unused.add(name)
            continue
        pins = [(pin, net_of[name].get(pin), direction) for pin, direction in sorted(directions.items())
                if direction in ("INPUT", "OUTPUT")]
        inputs = [(pin, net) for pin, net, direction in pins if direction == "INPUT"]
        outputs = [(pin, net) for pin, net, direction in pins if direction == "OUTPUT"]
        driving = [pin for pin, net in outputs if loads(name, net)]
        on_signal = [pin for pin, net in inputs if net is not None and net not in tie_island]
        if driving or on_signal:
            use.used[name] = [(pin, net, loads(name, net) if direction == "OUTPUT" else None)
                              for pin, net, direction in pins]
            # A pin left on a tie net would short the new signal to the tie.
            for pin, net in inputs:
                if net is None:
                    use.faults["used"].append(f"{name} is in use with {pin} open")
                elif net in tie_island:
                    use.faults["used"].append(f"{name} is in use with {pin} still on the tie net {net}")
            if not driving:
                use.faults["used"].append(f"{name} is in use but drives no load")
            continue
        use.unused.add(name)
        for pin, net in inputs:
            if net is None or tie_island[net] != island:
                where = "open" if net is None else f"on {net}"
                use.faults["unused"].append(f"{name} has {pin} {where}, not on its island's tie net")
        for pin, net in outputs:
            if net is not None and len(nets[net]) > 1:
                use.faults["unused"].append(f"{name} has {pin} on {net}, not open")

    for net, island in sorted(tie_island.items()):
        stray = [f"{inst}/{pin}" for inst, pin, role in nets[net]
                 if not (role == "output" and inst in spares and TIE_MASTER.match(spares[inst][1]))
                 and not (role == "input" and inst in use.unused and spares[inst][0] == island)]
        if stray:
            use.faults["ties"].append(f"{net} reaches {', '.join(stray[:3])}"
                                      + (f" and {len(stray) - 3} more" if len(stray) > 3 else ""))
    return use


def spare_cells(design, lefs, prefix):
    """The level's spare cells by island, with their use."""
    under_prefix = re.compile(r"(^|/)" + re.escape(prefix))
    island_name = re.compile(re.escape(prefix) + r"(\d+)_(tie_)?\d+$")
    spares = {}
    for name, component in design.components.items():
        if under_prefix.search(name):
            match = island_name.search(name)
            spares[name] = (int(match.group(1)) if match else None, component[0],
                            lefs.directions.get(component[0], {}))

    def role(inst, pin):
        if inst == "PIN":
            return "port"
        master = design.components.get(inst, ("unknown",))[0]
        return {"INPUT": "input", "OUTPUT": "output"}.get(lefs.directions.get(master, {}).get(pin), "other")

    nets = {net: [(inst, pin, role(inst, pin)) for inst, pin in pairs]
            for net, pairs in design.nets.items() if any(inst in spares for inst, _ in pairs)}
    return spares, spare_use(spares, nets)


def polygon_area(points):
    area = 0.0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        area += x0 * y1 - x1 * y0
    return abs(area) / 2


def box_of(component, lefs):
    master, _, x, y, orient = component
    width, height = lefs.size(master)
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def inside(point, box):
    return box[0] + 1e-6 < point[0] < box[2] - 1e-6 and box[1] + 1e-6 < point[1] < box[3] - 1e-6


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else 0


def package_value(path, name):
    with open(path) as handle:
        match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", handle.read())
    if not match:
        raise SystemExit(f"check_floorplan: no {name} in {path}")
    return int(match.group(1))


def check_settings(report, settings, limits, level):
    macros = settings["macros"]
    if level == "acct_partition":
        for side, target in SRAM_ORIENTATION.items():
            value = macros[f"{side}_orientation"]
            report.check(f"settings:{side}_orientation", value == target,
                         f"{value}, the {side} SRAM column needs {target} so that its pins face the middle")
        value = settings["floorplan"]["utilization"]
        report.check("settings:utilization", abs(value - UTILIZATION) < 1e-6, f"{value} against {UTILIZATION}")
    elif level == RECT:
        floor = settings["floorplan"]
        report.check("settings:row_orientations", floor["row_orientations"] == ROW_ORIENTATIONS,
                     f"{' '.join(floor['row_orientations'])} against {' '.join(ROW_ORIENTATIONS)}")
        report.check("settings:channel", floor["channel_um"] <= CHANNEL_MAX_UM,
                     f"{floor['channel_um']} um against at most {CHANNEL_MAX_UM}")
        report.check("settings:fifo_orientation", macros["orientation"] == FIFO_ORIENTATION,
                     f"{macros['orientation']} against {FIFO_ORIENTATION}, the FIFO pins must face west")
    else:
        floor = settings["floorplan"]
        report.check("settings:partition_orientation", floor["partition_orientation"] == "R0",
                     f"{floor['partition_orientation']} against R0")
        report.check("settings:channel", floor["channel_um"] <= CHANNEL_MAX_UM,
                     f"{floor['channel_um']} um against at most {CHANNEL_MAX_UM}")
        report.check("settings:fifo_orientation", macros["orientation"] in ("R0", "MX"),
                     f"{macros['orientation']}, the FIFO pins must face west")
    top = limits["routing"]["top_layer"]
    signal_top = settings["routing"]["signal_layers"].split("-")[1]
    report.check("settings:signal_layers", signal_top == top,
                 f"{settings['routing']['signal_layers']}, the top routing layer is {top}")
    pin_layers = settings["pins"]["layers"]["horizontal"] + settings["pins"]["layers"]["vertical"]
    report.check("settings:pin_layers", all(layer_number(x) <= layer_number(top) for x in pin_layers),
                 f"{' '.join(pin_layers)} at or under {top}")


def check_partition(report, design, plan, settings, lefs):
    width, height = plan["width"], plan["height"]
    halo = settings["macros"]["halo_um"]
    master = settings["macros"]["master"]
    srams = {name: c for name, c in design.components.items() if c[0] == master}
    report.check("macros:count", len(srams) == len(plan["macros"]), f"{len(srams)} {master}")
    for name, component in sorted(srams.items()):
        x0, y0, x1, y1 = box_of(component, lefs)
        side = "west" if (x0 + x1) / 2 < width / 2 else "east"
        orient = DEF_ORIENTATION[component[4]]
        flush_x = abs(x0) < TOLERANCE_UM if side == "west" else abs(x1 - width) < TOLERANCE_UM
        flush_y = abs(y0) < TOLERANCE_UM or abs(y1 - height) < TOLERANCE_UM
        report.check(f"macros:orientation:{name}", orient == SRAM_ORIENTATION[side],
                     f"{orient} in the {side} column, pins {'to the middle' if orient == SRAM_ORIENTATION[side] else 'to the edge'}")
        report.check(f"macros:flush:{name}", flush_x and flush_y,
                     f"at {x0:.3f} {y0:.3f} to {x1:.3f} {y1:.3f} in a {width} x {height} core")
        check_keepout(report, design, lefs, name, (x0, y0, x1, y1), halo)


def check_keepout(report, design, lefs, name, box, halo):
    grown = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
    intruders = [other for other, component in design.components.items()
                 if other != name and overlaps(grown, box_of(component, lefs))]
    report.check(f"keepout:{name}", not intruders,
                 f"{len(intruders)} cells within {halo} um" + (f", such as {intruders[0]}" if intruders else ""))


def check_top(report, design, plan, settings, lefs):
    part_w, part_h = plan["partition_size"]
    notch = plan["notch"]
    die = design.die
    expected = [tuple(point) for point in plan["die"]]
    same = len(die) == len(expected) and all(
        any(abs(x - ex) < 1e-3 and abs(y - ey) < 1e-3 for ex, ey in expected) for x, y in die)
    report.check("outline:polygon", same, f"DIEAREA has {len(die)} corners, the plan's L has {len(expected)}")
    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    box_area = (max(xs) - min(xs)) * (max(ys) - min(ys))
    share = 1 - polygon_area(die) / box_area
    report.check("outline:notch_share", abs(share - NOTCH_SHARE) < 0.01, f"{share:.3f} of the box, target {NOTCH_SHARE}")

    blocks = {name: c for name, c in design.components.items() if c[0] == plan["partition_master"]}
    report.check("partitions:count", len(blocks) == len(plan["partitions"]), f"{len(blocks)} placed")
    boxes = sorted(box_of(c, lefs) for c in blocks.values())
    for name, component in sorted(blocks.items()):
        orient = DEF_ORIENTATION[component[4]]
        report.check(f"partitions:orientation:{name}", orient == "R0", orient)
        box = box_of(component, lefs)
        report.check(f"partitions:row:{name}", abs(box[1]) < TOLERANCE_UM, f"south edge at {box[1]:.3f}")
        check_keepout(report, design, lefs, name, box, 0.0)
    gaps = [b[0] - a[2] for a, b in zip(boxes, boxes[1:])]
    report.check("partitions:channels", all(0 < gap <= CHANNEL_MAX_UM + 1e-6 for gap in gaps),
                 "channels " + " ".join(f"{gap:.3f}" for gap in gaps) + f" um, at most {CHANNEL_MAX_UM}")
    above = plan["notch"][1] - part_h
    report.check("partitions:channel_above", 0 < above <= CHANNEL_MAX_UM + 1e-6, f"{above:.3f} um")

    master = settings["macros"]["master"]
    fifo = {name: c for name, c in design.components.items() if c[0] == master}
    report.check("macros:count", len(fifo) == len(plan["macros"]), f"{len(fifo)} {master}")
    for name, component in sorted(fifo.items()):
        box = box_of(component, lefs)
        orient = DEF_ORIENTATION[component[4]]
        report.check(f"macros:orientation:{name}", orient in ("R0", "MX"), f"{orient}, pins to the west")
        report.check(f"macros:north_edge:{name}", max(ys) - box[3] < TOLERANCE_UM and box[2] <= notch[0] + 1e-6,
                     f"top at {box[3]:.3f}, east side at {box[2]:.3f}")
        check_keepout(report, design, lefs, name, box, settings["macros"]["halo_um"])

    in_notch = [name for name, c in design.components.items() if overlaps(box_of(c, lefs), notch)]
    report.check("notch:cells", not in_notch, f"{len(in_notch)} cells in the notch")
    pins_in = [name for name, pin in design.pins.items() if inside((pin["x"], pin["y"]), notch)
               or (abs(pin["x"] - notch[0]) < 1e-3 and pin["y"] > notch[1]) or (abs(pin["y"] - notch[1]) < 1e-3 and pin["x"] > notch[0])]
    report.check("notch:pins", not pins_in, f"{len(pins_in)} pins in the notch or on its edges")
    wires = [point for point in design.supply_points if inside(point, notch)]
    report.check("notch:supply", not wires, f"{len(wires)} supply wire points in the notch")


def check_pins(report, design, plan, settings, level):
    pins = [(name, pin) for name, pin in design.pins.items() if pin["use"] not in ("POWER", "GROUND")]
    top_layer = settings["routing"]["signal_layers"].split("-")[1]
    allowed = settings["pins"]["layers"]["horizontal"] + settings["pins"]["layers"]["vertical"]
    wrong_layer = [name for name, pin in pins if not set(pin["layers"]) <= set(allowed)]
    report.check("pins:layers", not wrong_layer, f"{len(wrong_layer)} pins off {' '.join(allowed)}")
    report.check("pins:top_layer", all(layer_number(layer) <= layer_number(top_layer) for _, p in pins for layer in p["layers"]),
                 f"every pin at or under {top_layer}")
    width, height = plan["width"], plan["height"]
    if level == "acct_partition":
        stray = [name for name, pin in pins
                 if abs(pin["y"] - height) > TOLERANCE_UM or not width / 4 <= pin["x"] <= 3 * width / 4]
        report.check("pins:north_middle", not stray,
                     f"{len(pins) - len(stray)} of {len(pins)} in the middle half of the north edge"
                     + (f", {stray[0]} is not" if stray else ""))
        return
    part_w, part_h = plan["partition_size"]
    rules = settings["pins"]
    # South pins stand at the south ends of the channels, never under a
    # partition, so that their wires can be buffered.
    under = [(p["x"], p["x"] + part_w) for p in plan["partitions"]]
    stray = []
    covered = []
    for name, pin in pins:
        port = re.sub(r"\[\d+\]$", "", name)
        if any(fnmatch.fnmatch(port, p) for p in rules["west"]):
            ok = abs(pin["x"]) < TOLERANCE_UM and pin["y"] >= part_h - TOLERANCE_UM
        elif any(fnmatch.fnmatch(port, p) for p in rules["south"]):
            ok = abs(pin["y"]) < TOLERANCE_UM and set(pin["layers"]) <= set(rules["layers"]["vertical"])
            if any(x0 - TOLERANCE_UM <= pin["x"] <= x1 + TOLERANCE_UM for x0, x1 in under):
                covered.append(name)
        else:
            ok = False
        if not ok:
            stray.append(name)
    report.check("pins:sides", not stray, f"{len(pins) - len(stray)} of {len(pins)} on their edge"
                 + (f", {stray[0]} is not" if stray else ""))
    report.check("pins:channels", not covered, f"{len(covered)} south pins under a partition"
                 + (f", such as {covered[0]}" if covered else ""))


def check_supplies(report, design, settings, limits):
    pin_layer = settings["pdn"]["pin_layer"]
    supply_pins = [pin for pin in design.pins.values() if pin["use"] in ("POWER", "GROUND")]
    report.check("pdn:pins", supply_pins and all(pin_layer in pin["layers"] for pin in supply_pins),
                 f"{len(supply_pins)} supply pins on {pin_layer}")
    top = limits["routing"]["top_supply_layer"]
    above = sorted(layer for layer in design.supply_layers if layer_number(layer) > layer_number(top))
    report.check("pdn:layers", not above, f"grid on {' '.join(sorted(design.supply_layers))}, at most {top}")


def check_utilization(report, design, plan, lefs, level, spares):
    # Unused spares serve no function, so the target holds the level without
    # them. A spare that a metal change has wired in is logic like any other.
    areas = {name: lefs.area(c[0]) for name, c in design.components.items()
             if not c[0].startswith(("FILLER", "DECAP"))}
    spare_area = sum(area for name, area in areas.items() if name in spares.unused)
    used_area = sum(area for name, area in areas.items() if name in spares.used)
    area = sum(areas.values()) - spare_area
    core = plan["area"]["core_um2"]
    value = area / core
    used = f"{len(spares.used)} used spares ({used_area:.2f} um2) counted as logic"
    if level == "acct_partition":
        report.check("utilization", value <= UTILIZATION + 0.005,
                     f"{100 * value:.1f} % placed without unused spares ({100 * (area + spare_area) / core:.1f} % with them), "
                     f"{used}, {100 * plan['area']['utilization_estimate']:.1f} % planned after tree and hold, "
                     f"target {100 * UTILIZATION:.0f} %")
    else:
        shape = "rectangular" if level == RECT else "L-shaped"
        report.check("utilization", value < 1.0,
                     f"{100 * value:.1f} % of the {shape} core without unused spares, partitions counted as macros, {used}")


def check_chains(report, design, settings, lefs, package, spares):
    scan = settings["scan"]
    exclude = scan["exclude_pattern"]
    scan_flops = {name for name, c in design.components.items() if c[0].startswith("SDFH")}
    kept = {name for name, c in design.components.items() if re.search(exclude, name) and c[0].startswith(("DFF", "SDFH"))}
    report.check("scan:synchronizers", not (kept & scan_flops), f"{len(kept)} synchronizer flops, none swapped")
    # Every flop but the synchronizers must be on a chain. Unused spare flops
    # are left out, because their clocks stay tied. A spare flop that a metal
    # change has wired in is a register off the chains, so it must fail here.
    idle = {name for name, c in design.components.items() if name in spares.unused and c[0].startswith(("DFF", "SDFH"))}
    flops = {name for name, c in design.components.items() if c[0].startswith(("DFF", "SDFH"))} - kept - idle

    driver = {}
    loads = {}
    for net, pairs in design.nets.items():
        for inst, pin in pairs:
            if inst == "PIN":
                port = design.pins.get(pin)
                if pin.startswith("scan_in") or pin.startswith("clk") or pin.startswith("ctl_clk") or port is None:
                    driver.setdefault(net, ("PIN", pin))
                loads.setdefault(net, []).append(("PIN", pin))
                continue
            master = design.components.get(inst, (None,))[0]
            direction = lefs.directions.get(master, {}).get(pin)
            if direction == "OUTPUT":
                driver[net] = (inst, pin)
            else:
                loads.setdefault(net, []).append((inst, pin))
    net_of = {}
    for net, pairs in design.nets.items():
        for inst, pin in pairs:
            net_of[(inst, pin)] = net

    def source(inst, pin):
        """Flop or port behind an input pin, through buffers and inverters."""
        for _ in range(64):
            net = net_of.get((inst, pin))
            if net is None or net not in driver:
                return None
            inst, pin = driver[net]
            if inst == "PIN":
                return ("PIN", pin)
            master = design.components[inst][0]
            if re.match(r"(BUF|INV|HB)", master):
                pin = "A"
                continue
            if master.startswith("ICG"):
                pin = "CLK"
                continue
            return (inst, pin)
        return None

    previous = {flop: source(flop, "SI") for flop in flops}
    following = {}
    for flop, before in previous.items():
        if before and before[0] != "PIN":
            following.setdefault(before[0], []).append(flop)
    starts = sorted((before[1], flop) for flop, before in previous.items() if before and before[0] == "PIN")
    domains = scan["domains"]
    expected = sum(package_value(package, parameter) for parameter in domains.values())
    report.check("scan:chains", len(starts) == expected, f"{len(starts)} chains, the package asks for {expected}")

    seen = set()
    worst = 0
    mixed = []
    for port, first in starts:
        chain = [first]
        while len(following.get(chain[-1], [])) == 1 and len(chain) <= len(flops):
            chain.append(following[chain[-1]][0])
        seen.update(chain)
        worst = max(worst, len(chain))
        clocks = {source(flop, "CLK") for flop in chain}
        if len(clocks) != 1:
            mixed.append(port)
    report.check("scan:length", worst <= min(CHAIN_MAX, scan["max_length"]), f"longest chain {worst} flops, at most {CHAIN_MAX}")
    missing = sorted(flops - seen)
    report.check("scan:coverage", not missing, f"{len(flops) - len(missing)} of {len(flops)} flops on a chain, "
                 f"{len(idle)} unused spare flops left out" + (f", {missing[0]} on none" if missing else ""))
    report.check("scan:domains", not mixed, "each chain on one clock" + (f", {mixed[0]} mixes clocks" if mixed else ""))
    on_chain = {flop for flop in seen if re.search(exclude, flop)}
    report.check("scan:exclusions", not on_chain, f"{len(on_chain)} synchronizer flops on chains")


# The rectangular derivative

def goal_max(limits, figure):
    for goal in limits.get("goal", []):
        if goal.get("figure") == figure and "max" in goal:
            return goal["max"]
    return None


def on_grid(value, unit):
    return abs(value / unit - round(value / unit)) < 1e-6


def plan_boxes(plan, lefs):
    """Partitions and FIFO macros as (x0, y0, x1, y1, orientation) from the plan."""
    part_w, part_h = plan["partition_size"]
    partitions = {p["instance"]: (p["x"], p["y"], p["x"] + part_w, p["y"] + part_h, p["orientation"])
                  for p in plan["partitions"]}
    rf_w, rf_h = lefs.size(plan["macro_master"])
    macros = {m["instance"]: (m["x"], m["y"], m["x"] + rf_w, m["y"] + rf_h, m["orientation"])
              for m in plan["macros"]}
    return partitions, macros


def def_boxes(design, lefs, master):
    return {name: box_of(c, lefs) + (DEF_ORIENTATION.get(c[4], c[4]),)
            for name, c in design.components.items() if c[0] == master}


def port_labels(ports):
    labels = []
    for name, (_, width) in ports.items():
        labels += [f"{name}[{bit}]" for bit in range(width)] if width > 1 else [name]
    return labels


def pin_group(label, owner):
    """The specification's place for one port bit: west, column or channel."""
    port = re.sub(r"\[\d+\]$", "", label)
    if port in CHAIN_PORTS and label in owner or any(fnmatch.fnmatch(port, p) for p in CHANNEL_PORTS):
        return "channel"
    if any(fnmatch.fnmatch(port, p) for p in WEST_PORTS):
        return "west"
    if any(fnmatch.fnmatch(port, p) for p in COLUMN_PORTS):
        return "column"
    return None


def pin_groups(report, labels, owner):
    groups = collections.defaultdict(list)
    for label in labels:
        groups[pin_group(label, owner)].append(label)
    stray = groups.pop(None, [])
    report.check("pins:groups", not stray, f"{len(labels) - len(stray)} of {len(labels)} port bits in a group of the pin plan"
                 + (f", {stray[0]} in none" if stray else ""))
    return groups


class Rect:
    """Outline and placement of the rectangular top, from its plan or its DEF."""

    def __init__(self, die, partitions, macros):
        xs = [x for x, _ in die]
        ys = [y for _, y in die]
        self.die = die
        self.width = max(xs) - min(xs)
        self.height = max(ys) - min(ys)
        self.partitions = partitions
        self.macros = macros
        self.lower = sorted((b for b in partitions.values() if (b[1] + b[3]) / 2 < self.height / 2), key=lambda b: b[0])
        self.upper = sorted((b for b in partitions.values() if (b[1] + b[3]) / 2 >= self.height / 2), key=lambda b: b[0])
        self.column = min(b[0] for b in partitions.values()) if partitions else None

    def channel_foot(self):
        """West and east x of the gap between the two lower partitions."""
        if len(self.lower) != PER_ROW:
            return None
        return self.lower[0][2], self.lower[1][0]


def check_rect(report, rect, plan, settings, limits, lefs):
    site_w, row_h = lefs.site
    unit = planlib.lcm_um(site_w, lefs.pitch("M5"))
    part_w, part_h = plan["partition_size"]
    middle_target = plan["channel_above_um"]

    # Outline
    die = rect.die
    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    box_area = rect.width * rect.height
    notched = box_area - polygon_area(die)
    report.check("outline:rectangle", len(die) == 4 and notched < 1e-3 and abs(min(xs)) < 1e-6 and abs(min(ys)) < 1e-6,
                 f"{len(die)} corners from {min(xs):.3f} {min(ys):.3f}, {rect.width:.3f} x {rect.height:.3f} um, "
                 f"{notched:.1f} um2 notched out")
    goal = goal_max(limits, "die_area_um2")
    if goal is None:
        report.check("outline:area", False, "the limits file has no die_area_um2 goal")
    else:
        report.check("outline:area", polygon_area(die) <= goal, f"{polygon_area(die):.1f} um2, at most {goal}")
    height = 2 * part_h + middle_target
    report.check("outline:height", abs(rect.height - height) < 1e-3,
                 f"{rect.height:.3f} um, two partitions and the middle channel give 2 x {part_h} + {middle_target} = {height:.3f}")

    # Partitions
    master = plan["partition_master"]
    count = ROWS * PER_ROW
    report.check("partitions:count", len(rect.partitions) == count, f"{len(rect.partitions)} {master}, {count} wanted")
    if not rect.partitions:
        return
    lower_y = {round(b[1], 3) for b in rect.lower}
    upper_top = {round(b[3], 3) for b in rect.upper}
    rows_ok = (len(rect.lower) == PER_ROW and len(rect.upper) == PER_ROW and lower_y == {0.0}
               and upper_top == {round(rect.height, 3)} and len({round(b[1], 3) for b in rect.upper}) == 1)
    report.check("partitions:rows", rows_ok,
                 f"{len(rect.lower)} in the lower row at y {' '.join(f'{y:.3f}' for y in sorted(lower_y))}, "
                 f"{len(rect.upper)} in the upper row up to y {' '.join(f'{y:.3f}' for y in sorted(upper_top))}")
    for name, box in sorted(rect.partitions.items()):
        row = 0 if box in rect.lower else 1
        orient = box[4]
        report.check(f"partitions:orientation:{name}", orient == ROW_ORIENTATIONS[row],
                     f"{orient} in the {'lower' if row == 0 else 'upper'} row, target {ROW_ORIENTATIONS[row]}")
        report.check(f"partitions:grid:{name}", on_grid(box[0], unit) and on_grid(box[1], row_h),
                     f"origin {box[0]:.3f} {box[1]:.3f}, x on the {unit:.3f} um grid, y on the {row_h:.3f} um rows")

    gaps = [east[0] - west[2] for row in (rect.lower, rect.upper) for west, east in zip(row, row[1:])]
    report.check("partitions:channels", len(gaps) == ROWS * (PER_ROW - 1) and all(0 < gap <= CHANNEL_MAX_UM + 1e-6 for gap in gaps),
                 "vertical channels " + " ".join(f"{gap:.3f}" for gap in gaps) + f" um, at most {CHANNEL_MAX_UM}")
    if rect.lower and rect.upper:
        middle = min(b[1] for b in rect.upper) - max(b[3] for b in rect.lower)
        report.check("partitions:middle_channel", 0 < middle <= CHANNEL_MAX_UM + 1e-6,
                     f"{middle:.3f} um between the rows, at most {CHANNEL_MAX_UM}")
    else:
        report.check("partitions:middle_channel", False, "no channel without two rows")

    # Top column
    column = rect.column
    span = max(b[2] for b in rect.partitions.values()) - column
    bound = 0.0 if goal is None else math.floor((goal / rect.height - span) / unit + 1e-6) * unit
    report.check("column:grid", on_grid(column, unit), f"{column:.3f} um wide, on the {unit:.3f} um grid")
    report.check("column:bound", goal is not None and column <= bound + 1e-6,
                 f"{column:.3f} um, the area bound leaves {bound:.3f} um beside {span:.3f} um of partitions and channel")

    # FIFO macros in the column's east strip
    halo = settings["macros"]["halo_um"]
    report.check("macros:count", len(rect.macros) == FIFO_MACROS, f"{len(rect.macros)} {settings['macros']['master']}, {FIFO_MACROS} wanted")
    for name, box in sorted(rect.macros.items()):
        report.check(f"macros:orientation:{name}", box[4] == FIFO_ORIENTATION,
                     f"{box[4]}, target {FIFO_ORIENTATION} with the pins on the west edge")
        strip = box[0] >= -1e-6 and box[2] <= column + 1e-6 and column - box[2] <= halo + TOLERANCE_UM
        report.check(f"macros:east_strip:{name}", strip,
                     f"x {box[0]:.3f} to {box[2]:.3f}, {column - box[2]:.3f} um from the column's east edge, at most {halo}")


def check_rect_regions(report, rect, regions, ports, owner):
    """Pin regions of the plan by edge."""
    where = collections.defaultdict(list)
    for number, region in enumerate(regions):
        if "order" in region:
            labels = region["order"]
        elif "pins" in region:
            labels = region["pins"]
        else:
            labels = port_labels({name: ports.get(name, ("", 1)) for name in region["ports"]})
        for label in labels:
            where[label].append(number)
    labels = port_labels(ports)
    placed = [label for label in labels if len(where.get(label, [])) == 1]
    extra = sorted(set(where) - set(labels))
    report.check("pins:coverage", labels and len(placed) == len(labels) and not extra,
                 f"{len(placed)} of {len(labels)} port bits in exactly one region"
                 + (f", {next(label for label in labels if label not in placed)} is not" if len(placed) < len(labels) else "")
                 + (f", {extra[0]} is no port" if extra else ""))

    foot = rect.channel_foot()
    spans = {
        "west": ("left", 0.0, rect.height, "on the west edge"),
        "column": ("bottom", 0.0, rect.column, f"on the south edge under the column (x 0 to {rect.column:.3f})"),
        "channel": ("bottom", foot[0], foot[1], f"on the south edge between the lower partitions (x {foot[0]:.3f} to {foot[1]:.3f})")
        if foot else None,
    }
    groups = pin_groups(report, labels, owner)
    for group in ("west", "column", "channel"):
        members = groups.get(group, [])
        if spans[group] is None:
            report.check(f"pins:{group}", False, "no channel between two lower partitions")
            continue
        edge, low, high, text = spans[group]
        stray = [label for label in members if len(where.get(label, [])) != 1
                 or regions[where[label][0]]["edge"] != edge
                 or regions[where[label][0]]["begin"] < low - 1e-6 or regions[where[label][0]]["end"] > high + 1e-6]
        report.check(f"pins:{group}", members and not stray, f"{len(members) - len(stray)} of {len(members)} {text}"
                     + (f", {stray[0]} is not" if stray else ""))
    far = [f"{region['edge']} {region['begin']}-{region['end']}" for region in regions if region["edge"] in ("top", "right")]
    report.check("pins:north_east", not far, f"{len(far)} regions on the north or east edge" + (f", {far[0]}" if far else ""))


def check_rect_pins(report, rect, design, settings, limits, ports, owner):
    """Placed pins of the DEF by edge."""
    pins = {name: pin for name, pin in design.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    top_layer = limits["routing"]["top_layer"]
    allowed = settings["pins"]["layers"]["horizontal"] + settings["pins"]["layers"]["vertical"]
    wrong_layer = [name for name, pin in pins.items() if not pin["layers"] or not set(pin["layers"]) <= set(allowed)]
    report.check("pins:layers", not wrong_layer, f"{len(wrong_layer)} pins off {' '.join(allowed)}")
    report.check("pins:top_layer", all(layer_number(layer) <= layer_number(top_layer) for p in pins.values() for layer in p["layers"]),
                 f"every pin at or under {top_layer}")

    labels = port_labels(ports)
    missing = [label for label in labels if label not in pins]
    extra = sorted(set(pins) - set(labels))
    report.check("pins:coverage", labels and not missing and not extra,
                 f"{len(labels) - len(missing)} of {len(labels)} port bits with a placed pin"
                 + (f", {missing[0]} has none" if missing else "") + (f", {extra[0]} is no port" if extra else ""))

    foot = rect.channel_foot()

    def west(pin):
        return abs(pin["x"]) < TOLERANCE_UM and -TOLERANCE_UM <= pin["y"] <= rect.height + TOLERANCE_UM

    def south(pin, low, high):
        return abs(pin["y"]) < TOLERANCE_UM and low - TOLERANCE_UM <= pin["x"] <= high + TOLERANCE_UM

    spans = {
        "west": (west, "on the west edge"),
        "column": (lambda pin: south(pin, 0.0, rect.column), f"on the south edge under the column (x 0 to {rect.column:.3f})"),
        "channel": ((lambda pin: south(pin, *foot)),
                    f"on the south edge between the lower partitions (x {foot[0]:.3f} to {foot[1]:.3f})") if foot else None,
    }
    groups = pin_groups(report, labels, owner)
    for group in ("west", "column", "channel"):
        members = groups.get(group, [])
        if spans[group] is None:
            report.check(f"pins:{group}", False, "no channel between two lower partitions")
            continue
        test, text = spans[group]
        stray = [label for label in members if label not in pins or not test(pins[label])]
        report.check(f"pins:{group}", members and not stray, f"{len(members) - len(stray)} of {len(members)} {text}"
                     + (f", {stray[0]} is not" if stray else ""))
    far = [name for name, pin in pins.items()
           if abs(pin["y"] - rect.height) < TOLERANCE_UM or abs(pin["x"] - rect.width) < TOLERANCE_UM]
    report.check("pins:north_east", not far, f"{len(far)} pins on the north or east edge" + (f", such as {far[0]}" if far else ""))


def main_rect(args):
    level = args.level
    build = args.build or f"build/{level}"
    paths = {
        "settings": args.settings or f"flow/{level}.json",
        "plan": os.path.join(build, "plan.json"),
        "limits": args.limits or f"signoff/{level}.limits.toml",
        "netlist": args.netlist or "build/ambleside_acct/synth/netlist.v",
    }
    if args.plan_only:
        paths["pins"] = os.path.join(build, "pins.json")
    else:
        paths["def"] = args.def_path or os.path.join(build, "place.def")
        paths["package"] = args.package
        paths["partition LEF"] = args.partition_lef
    lef_paths = sorted(glob.glob(os.path.join(args.platform, "lef", "*.lef")))
    missing = [f"{what} ({path})" for what, path in paths.items() if not os.path.isfile(path)]
    if not lef_paths or missing:
        print("FAIL inputs: missing " + ", ".join(missing or ["platform LEFs"]))
        print("0 passed, 1 failed")
        return 1

    # Anything that can't be read or lacks a field fails the check.
    report = Report()
    step = "settings"
    try:
        with open(paths["settings"]) as handle:
            settings = json.load(handle)
        step = "plan"
        with open(paths["plan"]) as handle:
            plan = json.load(handle)
        step = "limits"
        with open(paths["limits"], "rb") as handle:
            limits = tomllib.load(handle)
        step = "LEFs"
        if not args.plan_only:
            lef_paths.append(paths["partition LEF"])
        lefs = planlib.Lefs(lef_paths)
        step = "netlist"
        netlist = planlib.Netlist(paths["netlist"], settings["module"])
        master = plan["partition_master"]
        instances = [{"instance": name, "index": name} for name, cell in netlist.instances.items() if cell == master]
        owner = {label: part for label, part in partition_of_bits(paths["netlist"], master, instances).items()
                 if re.sub(r"\[\d+\]$", "", label) in CHAIN_PORTS}

        step = "checks"
        check_settings(report, settings, limits, level)
        if args.plan_only:
            step = "pins"
            with open(paths["pins"]) as handle:
                regions = json.load(handle)["regions"]
            step = "checks"
            partitions, macros = plan_boxes(plan, lefs)
            rect = Rect([tuple(point) for point in plan["die"]], partitions, macros)
            check_rect(report, rect, plan, settings, limits, lefs)
            if rect.partitions:
                check_rect_regions(report, rect, regions, netlist.ports, owner)
        else:
            step = "DEF"
            design = Def(paths["def"])
            step = "checks"
            rect = Rect(design.die, def_boxes(design, lefs, master), def_boxes(design, lefs, settings["macros"]["master"]))
            size = lefs.size(master)
            report.check("partitions:size", abs(size[0] - plan["partition_size"][0]) < 1e-3 and abs(size[1] - plan["partition_size"][1]) < 1e-3,
                         f"{size[0]} x {size[1]} um in the LEF, {plan['partition_size'][0]} x {plan['partition_size'][1]} um in the plan")
            check_rect(report, rect, plan, settings, limits, lefs)
            if rect.partitions:
                for name, component in sorted(design.components.items()):
                    if component[0] == master:
                        check_keepout(report, design, lefs, name, box_of(component, lefs), 0.0)
                    elif component[0] == settings["macros"]["master"]:
                        check_keepout(report, design, lefs, name, box_of(component, lefs), settings["macros"]["halo_um"])
                check_rect_pins(report, rect, design, settings, limits, netlist.ports, owner)
            check_supplies(report, design, settings, limits)
            _, spares = spare_cells(design, lefs, settings["spares"]["prefix"])
            check_utilization(report, design, plan, lefs, level, spares)
            check_chains(report, design, settings, lefs, paths["package"], spares)
    except (OSError, ValueError, KeyError, IndexError, TypeError, AttributeError, SystemExit) as error:
        where = "the checks stopped" if step == "checks" else f"cannot read the {step}"
        report.check("inputs", False, f"{where}: {type(error).__name__} {error}")
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["acct_partition", "ambleside_acct", RECT])
    parser.add_argument("--settings", help="default flow/LEVEL.json")
    parser.add_argument("--build", help="default build/LEVEL")
    parser.add_argument("--def", dest="def_path", help="default BUILD/place.def")
    parser.add_argument("--limits", help="default signoff/LEVEL.limits.toml")
    parser.add_argument("--package", default="rtl/acct_pkg.sv")
    parser.add_argument("--partition-lef", default="build/acct_partition/acct_partition.lef")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--plan-only", action="store_true",
                        help=f"{RECT} only: check plan.json and pins.json of BUILD, no layout")
    parser.add_argument("--netlist", help=f"{RECT} only: default build/ambleside_acct/synth/netlist.v")
    args = parser.parse_args()
    if args.level == RECT:
        return main_rect(args)
    if args.plan_only or args.netlist:
        parser.error(f"--plan-only and --netlist apply to {RECT} only")

    level = args.level
    build = args.build or f"build/{level}"
    paths = {
        "settings": args.settings or f"flow/{level}.json",
        "plan": os.path.join(build, "plan.json"),
        "def": args.def_path or os.path.join(build, "place.def"),
        "limits": args.limits or f"signoff/{level}.limits.toml",
        "package": args.package,
    }
    lef_paths = sorted(glob.glob(os.path.join(args.platform, "lef", "*.lef")))
    if level == "ambleside_acct":
        paths["partition LEF"] = args.partition_lef
        lef_paths.append(args.partition_lef)
    missing = [f"{what} ({path})" for what, path in paths.items() if not os.path.isfile(path)]
    if not lef_paths or missing:
        print("FAIL inputs: missing " + ", ".join(missing or ["platform LEFs"]))
        print("0 passed, 1 failed")
        return 1

    with open(paths["settings"]) as handle:
        settings = json.load(handle)
    with open(paths["plan"]) as handle:
        plan = json.load(handle)
    with open(paths["limits"], "rb") as handle:
        limits = tomllib.load(handle)
    lefs = planlib.Lefs(lef_paths)
    design = Def(paths["def"])

    report = Report()
    check_settings(report, settings, limits, level)
    if level == "acct_partition":
        check_partition(report, design, plan, settings, lefs)
    else:
        check_top(report, design, plan, settings, lefs)
    check_pins(report, design, plan, settings, level)
    check_supplies(report, design, settings, limits)
    _, spares = spare_cells(design, lefs, settings["spares"]["prefix"])
    check_utilization(report, design, plan, lefs, level, spares)
    check_chains(report, design, settings, lefs, paths["package"], spares)
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
