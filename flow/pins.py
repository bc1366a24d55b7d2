#!/usr/bin/env python3
"""Pin regions of one level: the edge stretch that each group of ports may use."""

import argparse
import fnmatch
import glob
import json
import os
import re
import sys

import planlib


def port_bits(netlist, patterns):
    names = [name for name in netlist.ports if any(fnmatch.fnmatch(name, p) for p in patterns)]
    return names, sum(netlist.ports[name][1] for name in names)


def strap_share(settings, lefs, layers, step_tracks):
    """Share of an edge that the pin placer loses to the keep-outs of the straps on these layers.

    Each keep-out also costs up to one pin step that it cuts short.
    """
    straps = settings["pdn"].get("straps", {})
    keep = settings["pins"]["strap_keep_tracks"]
    share = 0.0
    for layer in layers:
        if layer in straps:
            strap = straps[layer]
            lost = 2 * strap["width"] + strap["spacing"] + (2 * keep + step_tracks) * lefs.pitch(layer)
            share += lost / strap["pitch"]
    if share >= 1.0:
        sys.exit(f"pins: the straps on {' '.join(layers)} leave no room for pins")
    return share


def stretch_for(bits, settings, lefs, layers):
    pitch = min(lefs.pitch(layer) for layer in layers)
    step = settings["pins"]["pitch_tracks"]
    return bits * step * pitch / len(layers) / (1 - strap_share(settings, lefs, layers, step))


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


def partition_of_bits(path, master, partitions):
    """Port bits of the level that reach exactly one partition instance, with its index."""
    index = {p["instance"]: p["index"] for p in partitions}
    with open(path) as handle:
        text = handle.read()
    reached = {}
    for match in re.finditer(rf"^\s*{master}\s+\\?(\S+)\s*\((.*?)\);", text, re.S | re.M):
        if match.group(1) not in index:
            continue
        body = re.sub(r"\.\w+\(", "(", match.group(2))
        for name, bit in re.findall(r"\b([A-Za-z_]\w*)(?:\[(\d+)\])?", body):
            label = f"{name}[{bit}]" if bit else name
            reached.setdefault(label, set()).add(index[match.group(1)])
    return {label: next(iter(found)) for label, found in reached.items() if len(found) == 1}


def top_regions(settings, plan, netlist, lefs, netlist_path):
    part_w, part_h = plan["partition_size"]
    pins = settings["pins"]
    west_names, west_bits = port_bits(netlist, pins["west"])
    south_names, south_bits = port_bits(netlist, pins["south"])
    missing = set(netlist.ports) - set(west_names) - set(south_names)
    if missing:
        sys.exit(f"pins: ports in no region: {' '.join(sorted(missing))}")

    # Descriptor and clock pins along the west edge of the channel and the arm
    west = [part_h, plan["height"]]
    need = stretch_for(west_bits, settings, lefs, pins["layers"]["horizontal"])
    if need > west[1] - west[0]:
        sys.exit(f"pins: {west_bits} west pins need {need:.1f} um, the edge has {west[1] - west[0]:.1f}")
    regions = [{"edge": "left", "begin": round(west[0], 3), "end": round(west[1], 3),
                "ports": sorted(west_names), "bits": west_bits}]

    # Control and scan pins at the south ends of the channels between the
    # partitions. Their wires run north in the channel, where the rows take
    # buffers; over a partition only M7 is free and no buffer can stand.
    # A bit that reaches one partition only (a scan chain end) goes to the
    # channel beside that partition.
    channels = pins["south_channels"]
    layers = pins["layers"]["vertical"]
    boxes = {p["index"]: (p["x"], p["x"] + part_w) for p in plan["partitions"]}
    owner = partition_of_bits(netlist_path, plan["partition_master"], plan["partitions"])
    orders = [[] for _ in channels]
    for name in south_names:
        width = netlist.ports[name][1]
        for bit in range(width):
            label = f"{name}[{bit}]" if width > 1 else name
            part = owner.get(label)
            if part is not None:
                chosen = [i for i, c in enumerate(channels) if part in c["partitions"]]
            else:
                chosen = [i for i, c in enumerate(channels) if any(fnmatch.fnmatch(name, p) for p in c["ports"])]
            if not chosen:
                sys.exit(f"pins: {label} has no channel")
            channel = channels[chosen[0]]
            # west to east: the west partition's bits, the channel's own ports, the east partition's bits
            if part is None:
                rank = 1
            else:
                rank = 0 if part == channel["between"][0] else 2
            pattern = next((i for i, p in enumerate(channel["ports"]) if fnmatch.fnmatch(name, p)), 0)
            orders[chosen[0]].append(((rank, pattern, name, bit), label))
    for channel, order in zip(channels, orders):
        west_part, east_part = channel["between"]
        begin, end = boxes[west_part][1], boxes[east_part][0]
        slots = 0.0
        for layer in layers:
            pitch = lefs.pitch(layer)
            step = pins["channel_pitch_tracks"]
            free = (end - begin - 4 * pitch) * (1 - strap_share(settings, lefs, [layer], step))
            slots += free / (step * pitch)
        if len(order) > slots:
            sys.exit(f"pins: {len(order)} pins for the channel at {begin:.1f} um, which has about {slots:.0f} places")
        labels = [label for _, label in sorted(order)]
        regions.append({"edge": "bottom", "begin": round(begin, 3), "end": round(end, 3),
                        "ports": sorted({re.sub(r"\[\d+\]$", "", label) for label in labels}),
                        "bits": len(labels), "layers": layers,
                        "pitch_tracks": pins["channel_pitch_tracks"], "order": labels})
    return regions


def rows_regions(settings, plan, netlist, lefs, netlist_path):
    pins = settings["pins"]
    west_names, west_bits = port_bits(netlist, pins["west"])
    south_names, _ = port_bits(netlist, pins["south"])
    missing = set(netlist.ports) - set(west_names) - set(south_names)
    if missing:
        sys.exit(f"pins: ports in no region: {' '.join(sorted(missing))}")

    # Descriptor, clock and reset pins on the west edge, centred on the
    # middle channel, where the input registers and the compactor stand
    _, low, _, high = plan["middle_channel"]
    need = stretch_for(west_bits, settings, lefs, pins["layers"]["horizontal"]) * pins["west_spread"]
    begin = max(0.0, (low + high) / 2 - need / 2)
    end = min(plan["height"], begin + need)
    regions = [{"edge": "left", "begin": round(begin, 3), "end": round(end, 3),
                "ports": sorted(west_names), "bits": west_bits}]

    # South pins: a bit that reaches one partition only (a chain end) goes to
    # the foot of the channel that lists that partition; the top's own pins
    # (control, interrupt, test mode and the top's chain ends) go under the
    # column, below the control port.
    channels = pins["south_channels"]
    layers = pins["layers"]["vertical"]
    owner = partition_of_bits(netlist_path, plan["partition_master"], plan["partitions"])
    place_x = {p["index"]: p["x"] + plan["partition_size"][0] / 2 for p in plan["partitions"]}
    orders = [[] for _ in channels]
    column = []
    for name in south_names:
        width = netlist.ports[name][1]
        for bit in range(width):
            label = f"{name}[{bit}]" if width > 1 else name
            part = owner.get(label)
            if part is not None:
                chosen = [i for i, c in enumerate(channels) if part in c["partitions"]]
            else:
                chosen = [i for i, c in enumerate(channels) if any(fnmatch.fnmatch(name, p) for p in c["ports"])]
            if not chosen:
                column.append(label)
                continue
            channel = channels[chosen[0]]
            # west to east: bits of the partitions west of the channel, the
            # channel's own ports, bits of those east of it
            box = channel_box(plan, channel)
            if part is None:
                rank = 1
            else:
                rank = 0 if place_x[part] < (box[0] + box[1]) / 2 else 2
            pattern = next((i for i, p in enumerate(channel["ports"]) if fnmatch.fnmatch(name, p)), 0)
            orders[chosen[0]].append(((rank, pattern, name, bit), label))

    _, _, column_x, _ = plan["column"]
    need = stretch_for(len(column), settings, lefs, layers)
    if need > column_x:
        sys.exit(f"pins: {len(column)} pins under the column need {need:.1f} um, it has {column_x:.1f}")
    regions.append({"edge": "bottom", "begin": 0.0, "end": round(column_x, 3),
                    "ports": sorted({re.sub(r"\[\d+\]$", "", label) for label in column}),
                    "bits": len(column), "pins": sorted(column)})

    for channel, order in zip(channels, orders):
        begin, end = channel_box(plan, channel)
        slots = 0.0
        for layer in layers:
            pitch = lefs.pitch(layer)
            step = pins["channel_pitch_tracks"]
            free = (end - begin - 4 * pitch) * (1 - strap_share(settings, lefs, [layer], step))
            slots += free / (step * pitch)
        if len(order) > slots:
            sys.exit(f"pins: {len(order)} pins for the channel at {begin:.1f} um, which has about {slots:.0f} places")
        labels = [label for _, label in sorted(order)]
        regions.append({"edge": "bottom", "begin": round(begin, 3), "end": round(end, 3),
                        "ports": sorted({re.sub(r"\[\d+\]$", "", label) for label in labels}),
                        "bits": len(labels), "layers": layers,
                        "pitch_tracks": pins["channel_pitch_tracks"], "order": labels})
    return regions


def channel_box(plan, channel):
    """West and east x of the gap between two partitions of the lower row."""
    part_w = plan["partition_size"][0]
    places = {p["index"]: p for p in plan["partitions"]}
    west, east = (places[index] for index in channel["between"])
    if west["y"] != 0.0 or east["y"] != 0.0:
        sys.exit("pins: a south channel must lie between partitions of the lower row")
    return west["x"] + part_w, east["x"]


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
    netlist = planlib.Netlist(args.netlist, settings.get("module", settings["level"]))

    if "column" in plan:
        regions = rows_regions(settings, plan, netlist, lefs, args.netlist)
    elif "partition_size" in plan:
        regions = top_regions(settings, plan, netlist, lefs, args.netlist)
    else:
        regions = partition_regions(settings, plan, netlist, lefs)
    result = {
        "regions": regions,
        "horizontal_layers": settings["pins"]["layers"]["horizontal"],
        "vertical_layers": settings["pins"]["layers"]["vertical"],
        "pitch_tracks": settings["pins"]["pitch_tracks"],
        "strap_keep_tracks": settings["pins"]["strap_keep_tracks"],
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
