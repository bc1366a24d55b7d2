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
from check_floorplan import Def, Report, box_of  # noqa: E402

PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
# The share is about 1% of the level's cells. It may run a quarter either way,
# since the islands are fixed at the spares stage and the cells grow after it.
SHARE_BAND = (0.75, 1.25)


def centre(box):
    x0, y0, x1, y1 = box
    return ((x0 + x1) / 2, (y0 + y1) / 2)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["acct_partition", "ambleside_acct"])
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
    if level == "ambleside_acct":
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

    # Inputs on ties and outputs open
    spare_names = {name for island in islands.values() for name, _ in island}
    bad_nets = []
    for net, pairs in design.nets.items():
        insts = [inst for inst, _ in pairs]
        if not spare_names.intersection(insts):
            continue
        masters = {inst: design.components.get(inst, ("unknown",))[0] for inst in insts}
        drivers = [inst for inst, pin in pairs if lefs.directions.get(masters[inst], {}).get(pin) == "OUTPUT"]
        tied = len(drivers) == 1 and masters[drivers[0]] == spares["tie"]
        if not tied or not spare_names.issuperset(insts):
            bad_nets.append(net)
    report.check("spares:ties", not bad_nets, "every spare net runs from a tie cell to spare inputs only"
                 + (f", {bad_nets[0]} does not" if bad_nets else ""))

    # Share of the level's placed cells
    placed = [name for name, component in design.components.items()
              if not component[0].startswith(PHYSICAL) and not lefs.is_block(component[0]) and name not in spare_names]
    share = count / len(placed)
    low, high = (spares["share"] * limit for limit in SHARE_BAND)
    report.check("spares:share", low <= share <= high,
                 f"{count} spares against {len(placed)} placed cells without them, {100 * share:.2f} %, "
                 f"{100 * low:.2f} to {100 * high:.2f} % allowed")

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
    spare_area = sum(lefs.area(design.components[name][0]) for name in spare_names)
    print(f"utilization {100 * area / core:.2f} % with spares, {100 * (area - spare_area) / core:.2f} % without "
          f"({spare_area:.2f} um2 of spares in a core of {core:.1f} um2)")
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
