#!/usr/bin/env python3
"""Die, core, macro slots and keep-outs of one level, from its netlist and settings."""

import argparse
import glob
import json
import math
import os
import re
import sys

import planlib


def frozen_size(path):
    """Width and height in um of a rectangular DIEAREA in a DEF."""
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", text, re.M)
    if not units or not die:
        sys.exit(f"floorplan: {path} has no rectangular DIEAREA from the origin")
    return int(die.group(1)) / int(units.group(1)), int(die.group(2)) / int(units.group(1))


def partition_plan(settings, netlist, lefs):
    floor = settings["floorplan"]
    macro = settings["macros"]
    site_w, row_h = lefs.site
    sram_w, sram_h = lefs.size(macro["master"])

    area = netlist.cell_area(lefs, settings["scan"]["exclude_pattern"])
    banks = netlist.banks(macro["master"], macro["bank_pattern"])
    if not banks:
        sys.exit(f"floorplan: no {macro['master']} instance in the netlist")

    # Two SRAMs stacked in each edge column, the logic band between the rows.
    # The height is the row count nearest the target at which the upper SRAMs,
    # flush with the north edge, keep their M4 pins on the tracks.
    target = (floor["sram_rows"] * sram_h + floor["sram_stack_margin_um"]) / row_h
    track = round(lefs.pitch("M4") * 1000)
    fits = [m for m in range(int(target) - 16, int(target) + 17)
            if round(m * row_h * 1000 - sram_h * 1000) % track == 0]
    rows = min(fits, key=lambda m: abs(m - target))
    height = rows * row_h

    halo = macro["halo_um"]
    room = planlib.hold_room(lefs, macro, sram_h)
    cells = (area["std"] + area["scan_delta"]) * (1 + floor["cell_growth"]) + floor["hold_buffer_um2"]
    macros = len(banks) * sram_w * sram_h

    # Partition edges must stay on the site grid and on the M5 pin tracks, so
    # that every copy at the top keeps its pins on the top's tracks.
    unit = planlib.lcm_um(site_w, lefs.pitch("M5"))
    width = 0.0
    taps = 0.0
    for _ in range(4):
        inner = max(width - 2 * (sram_w + halo), 0.0)
        band_rows = rows - math.ceil(floor["sram_rows"] * sram_h / row_h)
        taps = planlib.tap_area(lefs, settings["taps"],
                                [(inner, rows - band_rows), (width, band_rows)])
        core = (cells + taps + macros) / floor["utilization"]
        width = math.ceil(core / height / unit) * unit

    # The outline is fixed at RTL freeze. With a frozen extract its die
    # stands, and the area above only gives the utilization estimate.
    frozen = settings["pins"].get("frozen")
    if frozen:
        frozen_w, frozen_h = frozen_size(frozen)
        if abs(frozen_h - height) > 1e-6:
            sys.exit(f"floorplan: {rows} rows give {height:.3f} um, the frozen outline {frozen_h:.3f} um")
        if abs(frozen_w / unit - round(frozen_w / unit)) > 1e-6:
            sys.exit(f"floorplan: the frozen width {frozen_w:.3f} um is off the {unit:.3f} um grid")
        print(f"floorplan: frozen width {frozen_w:.3f} um, {width:.3f} um by the area estimate")
        width = frozen_w

    slots = []
    for bank in sorted(banks):
        column = bank % 2
        row = bank // 2
        west = column == 0
        x = 0.0 if west else width - sram_w
        y = height - sram_h - row * (height - sram_h)
        pin_x = x + sram_w if west else x
        room_box = ([pin_x + halo, y, pin_x + halo + room, y + sram_h] if west
                    else [pin_x - halo - room, y, pin_x - halo, y + sram_h])
        # Each bank's queue and read-modify-write logic stays in the quadrant
        # of its own SRAM. The placer keeps other cells out of these regions,
        # so the band between the SRAM rows and a middle strip stay for the
        # lane inputs, the response logic and the buffers.
        shared = floor["shared_strip_share"] * width / 2
        region = [0.0 if west else width / 2 + shared, 0.0 if row else height - sram_h,
                  width / 2 - shared if west else width, sram_h if row else height]
        slots.append({
            "instance": banks[bank],
            "bank": bank,
            "region": [round(v, 3) for v in region],
            "x": round(x, 3),
            "y": round(y, 3),
            "orientation": macro["west_orientation"] if west else macro["east_orientation"],
            "side": "west" if west else "east",
            "pin_edge": "east" if west else "west",
            "hold_room": [round(v, 3) for v in room_box],
        })

    return {
        "level": settings["level"],
        "die": [[0.0, 0.0], [width, 0.0], [width, height], [0.0, height]],
        "width": round(width, 3),
        "height": round(height, 3),
        "rows": rows,
        "macro_master": macro["master"],
        "macros": slots,
        "halo_um": halo,
        "area": {
            "std_synth_um2": round(area["std"], 1),
            "scan_swap_um2": round(area["scan_delta"], 1),
            "cells_estimate_um2": round(cells, 1),
            "taps_estimate_um2": round(taps, 1),
            "macros_um2": round(macros, 1),
            "core_um2": round(width * height, 1),
            "utilization_estimate": round((cells + taps + macros) / (width * height), 4),
        },
    }


def top_plan(settings, netlist, lefs, partition):
    floor = settings["floorplan"]
    macro = settings["macros"]
    site_w, row_h = lefs.site
    part_w = partition["width"]
    part_h = partition["height"]
    count = floor["partitions"]
    # Channels are as wide as the specification allows, stepped down to
    # the site and M5 grid between partitions and to the rows above them.
    unit = planlib.lcm_um(site_w, lefs.pitch("M5"))
    channel = math.floor(floor["channel_um"] / unit) * unit
    channel_above = math.floor(floor["channel_um"] / row_h) * row_h
    share = floor["notch_share"]

    # Partitions in one row along the south edge, a channel above them, and
    # the top's own logic in the arm over the first partition and channel.
    box_w = count * part_w + (count - 1) * channel
    row_top = part_h + channel_above
    arm_w = part_w + channel
    arm_h = share * box_w * row_top / (box_w - arm_w - share * box_w)
    box_h = math.ceil((row_top + arm_h) / row_h) * row_h
    arm_h = box_h - row_top
    die = [[0.0, 0.0], [box_w, 0.0], [box_w, row_top], [arm_w, row_top],
           [arm_w, box_h], [0.0, box_h]]
    die = [[round(x, 3), round(y, 3)] for x, y in die]
    # The core stops one row short of the notch: a rail on the notch edge
    # itself is trimmed away, and the cells of that row lose their supply.
    # It also stops one site short of the notch's west edge, because the end
    # of the rail at the inner corner otherwise keeps its end-of-line room in
    # the notch, which the router marks.
    core = [list(point) for point in die]
    core[2][1] = core[3][1] = round(row_top - row_h, 3)
    core[3][0] = core[4][0] = round(arm_w - site_w, 3)
    core_area = box_w * box_h - (box_w - arm_w) * arm_h

    blocks = netlist.instances_of(partition["level"], floor["partition_pattern"])
    if len(blocks) != count:
        sys.exit(f"floorplan: {len(blocks)} partition instances, expected {count}")
    slots = []
    for index in sorted(blocks):
        slots.append({
            "instance": blocks[index],
            "index": index,
            "x": round(index * (part_w + channel), 3),
            "y": 0.0,
            "orientation": floor["partition_orientation"],
        })

    # FIFO macros along the arm's north edge, pins west towards the input
    # registers; each keeps a strip in front of its pins for hold buffers.
    rf_w, rf_h = lefs.size(macro["master"])
    halo = macro["halo_um"]
    room = planlib.hold_room(lefs, macro, rf_h)
    step = rf_w + 2 * halo + room
    fifo = netlist.instances_of(macro["master"], macro["index_pattern"])
    if not fifo:
        sys.exit(f"floorplan: no {macro['master']} instance in the netlist")
    regfiles = []
    first_x = arm_w - halo - rf_w - (len(fifo) - 1) * step
    for position, index in enumerate(sorted(fifo)):
        x = first_x + position * step
        # just under the north edge, on the grid that keeps M4 pins on track
        y = math.floor((box_h - rf_h) / lefs.pitch("M4")) * lefs.pitch("M4")
        regfiles.append({
            "instance": fifo[index],
            "index": index,
            "x": round(x, 3),
            "y": round(y, 3),
            "orientation": macro["orientation"],
            "side": "north",
            "pin_edge": "west",
            "hold_room": [round(x - halo - room, 3), round(y, 3), round(x - halo, 3), round(box_h, 3)],
        })

    channels = [[slots[i]["x"] + part_w, 0.0, slots[i + 1]["x"], part_h] for i in range(count - 1)]

    area = netlist.cell_area(lefs, settings["scan"]["exclude_pattern"])
    macros = count * part_w * part_h + len(regfiles) * rf_w * rf_h
    taps = planlib.tap_area(lefs, settings["taps"], [(box_w, round(channel_above / row_h)), (arm_w, round(arm_h / row_h))])
    return {
        "level": settings["level"],
        "die": die,
        "core": core,
        "width": round(box_w, 3),
        "height": round(box_h, 3),
        "notch": [round(arm_w, 3), round(row_top, 3), round(box_w, 3), round(box_h, 3)],
        "arm": [0.0, round(row_top, 3), round(arm_w, 3), round(box_h, 3)],
        "channel_um": round(channel, 3),
        "channel_above_um": round(channel_above, 3),
        "partition_size": [part_w, part_h],
        "partition_master": partition["level"],
        "partitions": slots,
        "channels": [[round(v, 3) for v in box] for box in channels],
        "macro_master": macro["master"],
        "macros": regfiles,
        "halo_um": halo,
        "area": {
            "std_synth_um2": round(area["std"], 1),
            "scan_swap_um2": round(area["scan_delta"], 1),
            "macros_um2": round(macros, 1),
            "core_um2": round(core_area, 1),
            "notch_share": round((box_w - arm_w) * arm_h / (box_w * box_h), 4),
            "utilization_estimate": round((area["std"] + area["scan_delta"] + taps + macros) / core_area, 4),
        },
    }


def rows_plan(settings, netlist, lefs, partition):
    """The rectangular top: the top's column on the west, and the partitions
    in two rows of two facing a middle channel."""
    floor = settings["floorplan"]
    macro = settings["macros"]
    site_w, row_h = lefs.site
    part_w = partition["width"]
    part_h = partition["height"]
    unit = planlib.lcm_um(site_w, lefs.pitch("M5"))
    channel = math.floor(floor["channel_um"] / unit) * unit
    middle = math.floor(floor["channel_um"] / row_h) * row_h

    # The column width is a setting on the site and M5 grid, so that every
    # partition origin keeps its M5 pins on the top's tracks.
    column = floor["column_um"]
    if abs(column / unit - round(column / unit)) > 1e-6:
        sys.exit(f"floorplan: the column width {column:.3f} um is off the {unit:.3f} um grid")
    width = column + 2 * part_w + channel
    height = 2 * part_h + middle
    die = [[0.0, 0.0], [round(width, 3), 0.0], [round(width, 3), round(height, 3)], [0.0, round(height, 3)]]

    # The lower row as drawn, pins north; the upper row mirrored about x,
    # pins south, both onto the middle channel.
    blocks = netlist.instances_of(partition["level"], floor["partition_pattern"])
    places = floor["partition_places"]
    if sorted(blocks) != sorted(int(key) for key in places):
        sys.exit(f"floorplan: partitions {sorted(blocks)}, places given for {sorted(places)}")
    slots = []
    for index in sorted(blocks):
        column_index, row = places[str(index)]
        slots.append({
            "instance": blocks[index],
            "index": index,
            "x": round(column + column_index * (part_w + channel), 3),
            "y": round(row * (part_h + middle), 3),
            "orientation": floor["row_orientations"][row],
            "row": row,
        })

    # FIFO macros in the column's east strip, pins west to the input
    # registers, each centred on a row of VSS bumps; in front of the pins a
    # strip for hold buffers.
    rf_w, rf_h = lefs.size(macro["master"])
    halo = macro["halo_um"]
    room = planlib.hold_room(lefs, macro, rf_h)
    fifo = netlist.instances_of(macro["master"], macro["index_pattern"])
    centres = macro["centres_y_um"]
    if len(centres) != len(fifo):
        sys.exit(f"floorplan: {len(fifo)} {macro['master']} instances, {len(centres)} places")
    pitch = lefs.pitch("M4")
    x = column - halo - rf_w
    regfiles = []
    for position, index in enumerate(sorted(fifo)):
        y = round(round((centres[position] - rf_h / 2) / pitch) * pitch, 3)
        regfiles.append({
            "instance": fifo[index],
            "index": index,
            "x": round(x, 3),
            "y": y,
            "orientation": macro["orientation"],
            "side": "east",
            "pin_edge": "west",
            "hold_room": [round(x - halo - room, 3), y, round(x - halo, 3), round(y + rf_h, 3)],
        })

    # Vertical channels between the partitions of each row
    channels = []
    for row in (0, 1):
        members = sorted((s for s in slots if s["row"] == row), key=lambda s: s["x"])
        for west, east in zip(members, members[1:]):
            channels.append([round(west["x"] + part_w, 3), west["y"], east["x"], round(west["y"] + part_h, 3)])

    area = netlist.cell_area(lefs, settings["scan"]["exclude_pattern"])
    macros = len(slots) * part_w * part_h + len(regfiles) * rf_w * rf_h
    core_area = width * height
    taps = planlib.tap_area(lefs, settings["taps"], [(width, round(middle / row_h)), (column, round(2 * part_h / row_h))])
    return {
        "level": settings["level"],
        "die": die,
        "width": round(width, 3),
        "height": round(height, 3),
        "column": [0.0, 0.0, round(column, 3), round(height, 3)],
        "middle_channel": [round(column, 3), round(part_h, 3), round(width, 3), round(part_h + middle, 3)],
        "channel_um": round(channel, 3),
        "channel_above_um": round(middle, 3),
        "partition_size": [part_w, part_h],
        "partition_master": partition["level"],
        "partitions": slots,
        "channels": channels,
        "macro_master": macro["master"],
        "macros": regfiles,
        "halo_um": halo,
        "area": {
            "std_synth_um2": round(area["std"], 1),
            "scan_swap_um2": round(area["scan_delta"], 1),
            "macros_um2": round(macros, 1),
            "core_um2": round(core_area, 1),
            "die_um2": round(width * height, 1),
            "utilization_estimate": round((area["std"] + area["scan_delta"] + taps + macros) / core_area, 4),
        },
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    parser.add_argument("--partition-plan", help="plan.json of the partition, for the top")
    parser.add_argument("--out", required=True, help="folder for plan.json and plan.tcl")
    args = parser.parse_args()

    with open(args.settings) as handle:
        settings = json.load(handle)
    lefs = planlib.Lefs(sorted(glob.glob(os.path.join(args.platform, "lef", "*.lef"))))
    netlist = planlib.Netlist(args.netlist, settings.get("module", settings["level"]))

    if "partition_level" in settings["floorplan"]:
        if not args.partition_plan:
            sys.exit("floorplan: the top needs --partition-plan")
        with open(args.partition_plan) as handle:
            partition = json.load(handle)
        if settings["floorplan"].get("arrangement") == "rows":
            plan = rows_plan(settings, netlist, lefs, partition)
        else:
            plan = top_plan(settings, netlist, lefs, partition)
    else:
        plan = partition_plan(settings, netlist, lefs)

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "plan.json"), "w") as handle:
        json.dump(plan, handle, indent=2)
    with open(os.path.join(args.out, "plan.tcl"), "w") as handle:
        handle.write(planlib.tcl_dict("plan", plan))
        handle.write(planlib.tcl_dict("settings", settings))
    print(json.dumps(plan["area"]))


if __name__ == "__main__":
    main()
