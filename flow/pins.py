#!/usr/bin/env python3
"""Pin regions of one level: the edge stretch that each group of ports may use."""

import argparse
import fnmatch
import glob
import json
import os
import sys

import planlib


def port_bits(netlist, patterns):
    names = [name for name in netlist.ports if any(fnmatch.fnmatch(name, p) for p in patterns)]
    return names, sum(netlist.ports[name][1] for name in names)


def stretch_for(bits, settings, lefs, layers):
    pitch = min(lefs.pitch(layer) for layer in layers)
    return bits * settings["pins"]["pitch_tracks"] * pitch / len(layers)


def partition_regions(settings, plan, netlist, lefs):
    layers = settings["pins"]["layers"]["vertical"]
    names, bits = port_bits(netlist, settings["pins"]["north_middle"])
    length = stretch_for(bits, settings, lefs, layers)
    middle = plan["width"] / 2
    # Lane inputs, clock, commands, responses and scan pins all meet the
    # logic between the SRAM columns, so they share the middle of the north edge.
    if length > plan["width"] - 2 * (plan["macros"][0]["hold_room"][2]):
        sys.exit(f"pins: {bits} pins need {length:.1f} um, more than the edge between the SRAM columns")
    return [{
        "edge": "top",
        "begin": round(middle - length / 2, 3),
        "end": round(middle + length / 2, 3),
        "ports": sorted(names),
        "bits": bits,
    }]


def top_regions(settings, plan, netlist, lefs, platform):
    part_w, part_h = plan["partition_size"]
    pins = settings["pins"]
    west_names, west_bits = port_bits(netlist, pins["west"])
    south_names, south_bits = port_bits(netlist, pins["south"])
    missing = set(netlist.ports) - set(west_names) - set(south_names)
    if missing:
        sys.exit(f"pins: ports in no region: {' '.join(sorted(missing))}")

    # Descriptor and clock pins along the west edge of the channel and the
    # arm; control and scan pins under the first partition, whose wires
    # cross it on the only layer that the top may use there.
    west = [part_h, plan["height"]]
    south = [0.0, part_w]
    for name, bits, span, layers in (("west", west_bits, west, pins["layers"]["horizontal"]),
                                     ("south", south_bits, south, pins["layers"]["vertical"])):
        need = stretch_for(bits, settings, lefs, layers)
        if need > span[1] - span[0]:
            sys.exit(f"pins: {bits} {name} pins need {need:.1f} um, the edge has {span[1] - span[0]:.1f}")
    # The pin placer takes the edge under a partition as blocked on every
    # layer, so these pins get their places here, one M7 track group apart,
    # interface by interface along the middle of the stretch.
    layer = pins["layers"]["vertical"][0]
    pitch = lefs.pitch(layer)
    step = pins["pitch_tracks"] * pitch
    offset = planlib.track_offsets(os.path.join(platform, "openRoad", "make_tracks.tcl"))[layer]
    start = (south[0] + south[1]) / 2 - south_bits * step / 2
    start = offset + round((start - offset) / pitch) * pitch
    positions = []
    for name in south_order(south_names, pins["south"]):
        for bit in range(netlist.ports[name][1]):
            label = f"{name}[{bit}]" if netlist.ports[name][1] > 1 else name
            positions.append([label, round(start + len(positions) * step, 3)])
    return [
        {"edge": "left", "begin": round(west[0], 3), "end": round(west[1], 3),
         "ports": sorted(west_names), "bits": west_bits},
        {"edge": "bottom", "begin": round(south[0], 3), "end": round(south[1], 3),
         "ports": sorted(south_names), "bits": south_bits, "layer": layer, "positions": positions},
    ]


def south_order(names, patterns):
    ordered = []
    for pattern in patterns:
        ordered += sorted(name for name in names if fnmatch.fnmatch(name, pattern) and name not in ordered)
    return ordered


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--plan", required=True, help="plan.json of the level")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    parser.add_argument("--out", required=True, help="folder for pins.json and pins.tcl")
    args = parser.parse_args()

    with open(args.settings) as handle:
        settings = json.load(handle)
    with open(args.plan) as handle:
        plan = json.load(handle)
    lefs = planlib.Lefs(sorted(glob.glob(os.path.join(args.platform, "lef", "*.lef"))))
    netlist = planlib.Netlist(args.netlist, settings["level"])

    if "partition_size" in plan:
        regions = top_regions(settings, plan, netlist, lefs, args.platform)
    else:
        regions = partition_regions(settings, plan, netlist, lefs)
    result = {
        "regions": regions,
        "horizontal_layers": settings["pins"]["layers"]["horizontal"],
        "vertical_layers": settings["pins"]["layers"]["vertical"],
        "pitch_tracks": settings["pins"]["pitch_tracks"],
    }

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "pins.json"), "w") as handle:
        json.dump(result, handle, indent=2)
    with open(os.path.join(args.out, "pins.tcl"), "w") as handle:
        handle.write(planlib.tcl_dict("pin_plan", result))
    for region in regions:
        print(f"{region['edge']} {region['begin']}-{region['end']}: {region['bits']} pins")


if __name__ == "__main__":
    main()
