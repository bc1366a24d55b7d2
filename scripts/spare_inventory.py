#!/usr/bin/env python3
"""Spare-cell islands of a level's DEF, held to the level's spare settings."""

import argparse
import collections
import glob
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import planlib  # noqa: E402
from check_floorplan import Def, Report, box_of, spare_cells  # noqa: E402

PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
# The share is about 1% of the level's cells. It may run a quarter either way,
# since the islands are fixed at the spares stage and the cells grow after it.
SHARE_BAND = (0.75, 1.25)


def centre(box):
    x0, y0, x1, y1 = box
    return ((x0 + x1) / 2, (y0 + y1) / 2)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["acct_partition", "ambleside_acct", "ambleside_acct_rect"])
    parser.add_argument("--settings", help="default flow/LEVEL.json")
    parser.add_argument("--build", help="default build/LEVEL")
    parser.add_argument("--def", dest="def_path", help="default BUILD/final.def")
    parser.add_argument("--partition-lef", default="build/acct_partition/acct_partition.lef")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    args = parser.parse_args()

    level = args.level
    build = args.build or f"build/{level}"
    paths = {
        "settings": args.settings or f"flow/{level}.json",
        "plan": os.path.join(build, "plan.json"),
        "def": args.def_path or os.path.join(build, "final.def"),
    }
    lef_paths = sorted(glob.glob(os.path.join(args.platform, "lef", "*.lef")))
    if level != "acct_partition":
        paths["partition LEF"] = args.partition_lef
        lef_paths.append(args.partition_lef)
    missing = [f"{what} ({path})" for what, path in paths.items() if not os.path.isfile(path)]
    if not lef_paths or missing:
        print("FAIL inputs: missing " + ", ".join(missing or ["platform LEFs"]))
        return 1

    with open(paths["settings"]) as handle:
        spares = json.load(handle)["spares"]
    with open(paths["plan"]) as handle:
        core = json.load(handle)["area"]["core_um2"]
    lefs = planlib.Lefs(lef_paths)
    design = Def(paths["def"])
    report = Report()
    print(f"level {level}, {paths['def']}")

    # Spares by island
    prefix = spares["prefix"]
    rule = re.compile(r"(^|/)" + re.escape(prefix))
    island_name = re.compile(re.escape(prefix) + r"(\d+)_(tie_)?\d+$")
    islands = collections.defaultdict(list)
    odd_names = []
    for name, component in design.components.items():
        if not rule.search(name):
            continue
        match = island_name.search(name)
        if match:
            islands[int(match.group(1))].append((name, component))
        else:
            odd_names.append(name)
    count = sum(len(members) for members in islands.values())
    if not count:
        report.check("spares:present", False, f"no instance under the prefix {prefix}")
        print(f"{report.passed} passed, {report.failed} failed")
        return 1
    report.check("spares:names", not odd_names, f"{count} spares named {prefix}ISLAND_N or {prefix}ISLAND_tie_N"
                 + (f", {odd_names[0]} is not" if odd_names else ""))

    mix = collections.Counter({entry["master"]: entry["count"] for entry in spares["mix"]})
    centres = {}
    wrong_mix = []
    print(f"{'island':>6} {'x um':>8} {'y um':>8} {'cells':>6} {'ties':>5}  mix")
    for island in sorted(islands):
        members = islands[island]
        boxes = [box_of(component, lefs) for _, component in members]
        centres[island] = centre((min(b[0] for b in boxes), min(b[1] for b in boxes),
                                  max(b[2] for b in boxes), max(b[3] for b in boxes)))
        masters = collections.Counter(component[0] for _, component in members)
        ties = masters.pop(spares["tie"], 0)
        if masters != mix or not ties:
            wrong_mix.append(island)
        shown = ", ".join(f"{master.split('_')[0]} {number}" for master, number in sorted(masters.items()))
        print(f"{island:6d} {centres[island][0]:8.2f} {centres[island][1]:8.2f} {sum(masters.values()):6d} {ties:5d}  {shown}")
    report.check("spares:islands", len(islands) == spares["islands"], f"{len(islands)} islands, the settings ask for {spares['islands']}")
    report.check("spares:mix", not wrong_mix, f"every island holds {sum(mix.values())} cells of the settings' mix and its ties"
                 + (f", island {wrong_mix[0]} does not" if wrong_mix else ""))
    loose = sorted(name for island in islands.values() for name, component in island if component[1] != "FIXED")
    report.check("spares:fixed", not loose, f"{count - len(loose)} of {count} fixed" + (f", {loose[0]} is not" if loose else ""))

    # Used and unused by connection
    spare_names = {name for island in islands.values() for name, _ in island}
    _, use = spare_cells(design, lefs, prefix)
    unused = use.unused & spare_names
    tie_cells = sum(1 for name in unused if design.components[name][0] == spares["tie"])
    report.check("spares:unused", not use.faults["unused"],
                 f"{len(unused) - tie_cells} unused spares besides {tie_cells} ties, each with every input on its "
                 f"island's tie net and its outputs open"
                 + (f", {use.faults['unused'][0]}" if use.faults["unused"] else ""))
    in_use = f"{len(use.used)} spares in use, none with an input on a tie net, each driving a load" if use.used \
        else "no spare in use"
    report.check("spares:used", not use.faults["used"], in_use
                 + (f", {use.faults['used'][0]}" if use.faults["used"] else ""))
    report.check("spares:ties", not use.faults["ties"], "every tie net reaches only unused spare inputs of its own island"
                 + (f", {use.faults['ties'][0]}" if use.faults["ties"] else ""))
    for fault in use.faults["unused"][1:] + use.faults["used"][1:] + use.faults["ties"][1:]:
        print(f"  also {fault}")

    if use.used:
        print(f"used spares: {len(use.used)}")
        print(f"{'island':>6} {'spare':14} {'master':10} pins")
        island_of = {name: island for island, members in islands.items() for name, _ in members}
        for name in sorted(use.used, key=lambda name: (island_of.get(name, -1), [int(x) for x in re.findall(r"\d+", name)])):
            pins = ", ".join(f"{pin} {net or 'open'}" + ("" if loads is None else f" ({loads} load{'s' * (loads != 1)})")
                             for pin, net, loads in use.used[name])
            print(f"{island_of.get(name, -1):6d} {name:14} {design.components[name][0].split('_')[0]:10} {pins}")

    # Share of the level's placed cells
    placed = [name for name, component in design.components.items()
              if not component[0].startswith(PHYSICAL) and not lefs.is_block(component[0]) and name not in spare_names]
    share = count / len(placed)
    low, high = (spares["share"] * limit for limit in SHARE_BAND)
    report.check("spares:share", low <= share <= high,
                 f"{count} spares ({len(use.used)} in use) against {len(placed)} placed cells without them, "
                 f"{100 * share:.2f} %, {100 * low:.2f} to {100 * high:.2f} % allowed")

    # Reach from every other standard cell to its nearest island
    worst = 0.0
    worst_cell = None
    for name in placed:
        x, y = centre(box_of(design.components[name], lefs))
        reach = min(math.hypot(x - cx, y - cy) for cx, cy in centres.values())
        if reach > worst:
            worst, worst_cell = reach, (name, x, y)
    report.check("spares:reach", worst <= spares["reach_um"],
                 f"farthest cell {worst:.1f} um from an island ({worst_cell[0]} at {worst_cell[1]:.1f} {worst_cell[2]:.1f}), "
                 f"at most {spares['reach_um']:.1f} um")

    # Utilization as the flow counts it, macros and taps in, fill out
    area = sum(lefs.area(component[0]) for component in design.components.values()
               if not component[0].startswith(("FILLER", "DECAP")))
    spare_area = sum(lefs.area(design.components[name][0]) for name in unused)
    used_area = sum(lefs.area(design.components[name][0]) for name in use.used)
    print(f"utilization {100 * area / core:.2f} % with spares, {100 * (area - spare_area) / core:.2f} % without the "
          f"unused ones ({spare_area:.2f} um2 of unused spares in a core of {core:.1f} um2, "
          f"{used_area:.2f} um2 of used spares counted as logic)")
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
