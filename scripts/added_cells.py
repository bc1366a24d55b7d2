# Cells that the layout flow adds to one level, by kind and cause

import argparse
import collections
import json
import re
import sys
from pathlib import Path

import odb
from openroad import Design, Tech

from check_floorplan import spare_use


class InputError(Exception):
    pass


def need(path, what):
    if not Path(path).is_file():
        raise InputError(f"missing {what}: {path}")
    return path


def plain(name):
    return name.replace("\\", "")


# Synthesized netlist

MODULE = re.compile(r"^module\s+(\S+?)\s*\((.*?)^endmodule", re.S | re.M)
INSTANCE = re.compile(r"^\s+(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", re.M)
DECLARATIONS = {"input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def synthesized_cells(path, top):
    text = Path(path).read_text()
    modules = {}
    for match in MODULE.finditer(text):
        modules[match.group(1)] = [(cell, name) for cell, name in INSTANCE.findall(match.group(2))
                                   if cell not in DECLARATIONS]
    if top not in modules:
        raise InputError(f"no module {top} in {path}")
    cells = {}
    pending = [(top, "")]
    while pending:
        module, prefix = pending.pop()
        for cell, name in modules[module]:
            full = prefix + name.lstrip("\\")
            if cell in modules:
                pending.append((cell, full + "/"))
            else:
                cells[full] = cell
    return cells


def synthesis_count(path):
    for line in Path(path).read_text().splitlines():
        match = re.match(r"cells\s+(\d+)\s*$", line)
        if match:
            return int(match.group(1))
    raise InputError(f"no cell count in {path}")


def final_netlist_count(path):
    count = 0
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s+([A-Za-z_][\w$]*)\s+(\\\S+|[^\s(]+)\s*\(", line)
        if match and match.group(1) not in DECLARATIONS:
            count += 1
    if count == 0:
        raise InputError(f"no instances in {path}")
    return count


# Layout

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--def", dest="layout", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--synthesis-results", required=True)
parser.add_argument("--final-netlist", required=True)
parser.add_argument("--settings", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

try:
    for path in arguments.lef:
        need(path, "LEF")
    need(arguments.layout, "final DEF")
    need(arguments.netlist, "synthesized netlist")
    need(arguments.synthesis_results, "synthesis results")
    need(arguments.final_netlist, "final netlist")
    settings = json.loads(Path(need(arguments.settings, "flow settings")).read_text())
    # both tops are the module that the settings name
    synthesized = synthesized_cells(arguments.netlist, settings.get("module", arguments.level))
    synthesis_reported = synthesis_count(arguments.synthesis_results)
    final_reported = final_netlist_count(arguments.final_netlist)
except InputError as error:
    print(f"added_cells: FAIL {error}")
    sys.exit(1)

tech = Tech()
for path in arguments.lef:
    tech.readLef(path)
design = Design(tech)
design.readDef(arguments.layout)
block = design.getBlock()
if block is None:
    print(f"added_cells: FAIL no block read from {arguments.layout}")
    sys.exit(1)
microns = float(block.getDbUnitsPerMicron())

level = arguments.level
clock_ports = set(settings["cts"]["clock_ports"])
macro_master = settings["macros"]["master"]
partition_master = settings["floorplan"].get("partition_level")


def area(inst):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight() / microns / microns


def master_name(inst):
    return inst.getMaster().getName()


PHYSICAL = {"fill": re.compile(r"^FILLER"), "decap": re.compile(r"^DECAP"), "taps": re.compile(r"^TAPCELL")}


def physical_kind(inst):
    for kind, pattern in PHYSICAL.items():
        if pattern.match(master_name(inst)):
            return kind
    return None


physical = collections.Counter()
physical_area = collections.Counter()
macros = collections.Counter()
cells = {}
for inst in block.getInsts():
    kind = physical_kind(inst)
    if kind:
        physical[kind] += 1
        physical_area[kind] += area(inst)
    elif inst.getMaster().isBlock():
        macros[master_name(inst)] += 1
    else:
        cells[plain(inst.getName())] = inst

synthesized_macros = collections.Counter(cell for cell in synthesized.values()
                                         if cell in (macro_master, partition_master))
synthesized_cells_only = {name: cell for name, cell in synthesized.items()
                          if cell not in (macro_master, partition_master)}
added = {name: inst for name, inst in cells.items() if name not in synthesized_cells_only}
removed = [name for name in synthesized_cells_only if name not in cells]


# Connectivity

BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
FLOP = re.compile(r"^(SDF|DFF|ICG)")
TIE = re.compile(r"^TIE(HI|LO)")


def is_buffer(inst):
    return BUFFER.match(master_name(inst)) is not None


def inputs(inst):
    return [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]


def outputs(inst):
    return [iterm for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None


def is_added(inst):
    return plain(inst.getName()) in added


def endpoints(inst):
    # Loads reached from an added cell, through the buffers and inverters behind it
    found = []
    pending = [iterm.getNet() for iterm in outputs(inst)]
    seen = set()
    while pending:
        net = pending.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                found.append(("port", bterm.getName(), None))
        for iterm in net.getITerms():
            if iterm.isOutputSignal() or not iterm.isInputSignal():
                continue
            load = iterm.getInst()
            if is_buffer(load):
                pending.extend(out.getNet() for out in outputs(load))
            else:
                found.append(("pin", load, iterm.getMTerm().getName()))
    return found


def origin(inst):
    # The signal that an added cell carries: back through every buffer and
    # inverter, since synthesis also buffered the large nets
    net = inputs(inst)[0].getNet() if inputs(inst) else None
    for _ in range(256):
        if net is None:
            return None
        source = driver(net)
        if source is None:
            return None
        if isinstance(source, odb.dbBTerm):
            return ("port", source.getName(), None)
        source_inst = source.getInst()
        if is_buffer(source_inst) and inputs(source_inst):
            net = inputs(source_inst)[0].getNet()
            continue
        return ("pin", source_inst, source.getMTerm().getName())
    return None


clock_of_net = {}


def clock_root(net):
    # Clock port behind a clock net, through buffers, inverters and clock gates
    path = []
    result = None
    while net is not None:
        if net.getId() in clock_of_net:
            result = clock_of_net[net.getId()]
            break
        path.append(net.getId())
        source = driver(net)
        if source is None:
            break
        if isinstance(source, odb.dbBTerm):
            result = source.getName() if source.getName() in clock_ports else None
            break
        source_inst = source.getInst()
        name = master_name(source_inst)
        if name.startswith("ICG"):
            net = source_inst.findITerm("CLK").getNet()
        elif is_buffer(source_inst) and inputs(source_inst):
            net = inputs(source_inst)[0].getNet()
        else:
            break
    for net_id in path:
        clock_of_net[net_id] = result
    return result


CLOCK_PINS = {"CLK", "clk", "wclk", "rclk"}


def is_clock_pin(iterm):
    return iterm.getMTerm().getSigType() == "CLOCK" or iterm.getMTerm().getName() in CLOCK_PINS


def clock_pins(inst):
    return [iterm for iterm in inst.getITerms()
            if iterm.getNet() is not None and iterm.isInputSignal() and is_clock_pin(iterm)]


def domain_of(inst, pin=None):
    if inst.getMaster().isBlock() and master_name(inst) == macro_master and pin is not None:
        # a register file port belongs to the clock of its side
        side = "rclk" if pin.startswith("r") else "wclk"
        iterm = inst.findITerm(side) or inst.findITerm("clk")
        return clock_root(iterm.getNet()) if iterm is not None and iterm.getNet() is not None else None
    for iterm in clock_pins(inst):
        root = clock_root(iterm.getNet())
        if root:
            return root
    return None


def is_sequential(inst):
    return inst.getMaster().isBlock() or FLOP.match(master_name(inst)) is not None


def cone(net, local, step, memo):
    # local(net) | the values of step(net), over a combinational cone,
    # depth first without recursion
    stack = [(net, False)]
    while stack:
        current, expanded = stack.pop()
        key = current.getId()
        if expanded:
            result = set(local(current))
            for next_net in step(current):
                result |= memo.get(next_net.getId(), frozenset())
            memo[key] = frozenset(result)
        elif key not in memo:
            memo[key] = frozenset()
            stack.append((current, True))
            stack.extend((next_net, False) for next_net in step(current) if next_net.getId() not in memo)
    return memo[net.getId()]


def start_local(net):
    source = driver(net)
    if source is None:
        return set()
    if isinstance(source, odb.dbBTerm):
        return set() if source.getName() in clock_ports else {("port", source.getName())}
    source_inst = source.getInst()
    if is_sequential(source_inst):
        return {("register", domain_of(source_inst, source.getMTerm().getName()))}
    return set()


def start_step(net):
    source = driver(net)
    if source is None or isinstance(source, odb.dbBTerm) or is_sequential(source.getInst()):
        return []
    return [iterm.getNet() for iterm in inputs(source.getInst())]


def end_local(net):
    found = set()
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT":
            found.add(("port", bterm.getName()))
    for iterm in net.getITerms():
        if iterm.isOutputSignal() or not iterm.isInputSignal() or not is_sequential(iterm.getInst()):
            continue
        load = iterm.getInst()
        pin = iterm.getMTerm().getName()
        if is_clock_pin(iterm):
            continue
        if master_name(load) == macro_master:
            found.add(("macro", pin))
        elif load.getMaster().isBlock():
            found.add(("partition", pin))
        elif pin == "SI":
            found.add(("scan in", None))
        else:
            found.add(("register", domain_of(load)))
    return found


def end_step(net):
    nets = []
    for iterm in net.getITerms():
        if iterm.isOutputSignal() or not iterm.isInputSignal() or is_sequential(iterm.getInst()):
            continue
        nets.extend(out.getNet() for out in outputs(iterm.getInst()))
    return nets


start_memo = {}
end_memo = {}


def starts_of(net):
    return cone(net, start_local, start_step, start_memo)


def ends_of(inst):
    found = set()
    for iterm in outputs(inst):
        found |= cone(iterm.getNet(), end_local, end_step, end_memo)
    return found


# Net groups

at_top = partition_master is not None
RESET_DRIVER = re.compile(r"(^|/)(reset_n|out_rst_n)\$_DFF|(^|/)u_rst_sync_\w+/u_bypass$")
SOUTH_PORT = re.compile(r"^(s_axi_|irq|scan_in|scan_out|scan_mode)")
LANE_PIN = re.compile(r"^(lane_|credit)")
# the lane bus runs on through the relay stage at the top and from the input
# registers to the bank queues in the partition
LANE_REGISTER = re.compile(r"^(u_relay\d+/out_(lane|credit)|u_lane_input/lane_)")
COMMAND_REGISTER = re.compile(r"^u_lane_input/(cmd|inj)_")
RESET_PORT = {"rst_n", "ctl_rst_n"}


def net_group(inst):
    source = origin(inst)
    items = ([source] if source else []) + endpoints(inst)
    ports = {item[1] for item in items if item[0] == "port"}
    pins = {item[2] for item in items if item[0] == "pin" and at_top and master_name(item[1]) == partition_master}
    registers = {plain(item[1].getName()) for item in items if item[0] == "pin" and is_sequential(item[1])}
    source_name = plain(source[1].getName()) if source and source[0] == "pin" else ""
    if "scan_en" in ports or "scan_en" in pins:
        return "scan_en"
    if ports & RESET_PORT or "rst_n" in pins or RESET_DRIVER.search(source_name):
        return "reset trees"
    if at_top and any(SOUTH_PORT.match(name) for name in ports):
        return "south pins (AXI, irq, scan ports)"
    lane_ports = ports if not at_top else pins
    if any(LANE_PIN.match(name) for name in lane_ports) or any(LANE_REGISTER.match(name) for name in registers):
        return "lane bus and credits"
    other_ports = (ports if not at_top else pins) - clock_ports
    if other_ports or any(COMMAND_REGISTER.match(name) for name in registers):
        return "command and result buses, other partition ports"
    if at_top and any(name.startswith("desc_") for name in ports):
        return "other: descriptor pins (west)"
    if source_name in spare_state.used:
        return "other: nets from spare cells in use"
    unit = source_name.split("/")[0] if "/" in source_name else "level's own logic"
    return f"other: nets from {unit}"


def chain_root(inst):
    # the net that feeds the first added buffer of a chain
    net = inputs(inst)[0].getNet()
    for _ in range(256):
        source = driver(net)
        if source is None or isinstance(source, odb.dbBTerm):
            return net
        source_inst = source.getInst()
        if not (is_added(source_inst) and is_buffer(source_inst)):
            return net
        net = inputs(source_inst)[0].getNet()
    return net


def hold_group(inst):
    ends = ends_of(inst)
    starts = starts_of(chain_root(inst))
    groups = set()
    for kind, detail in ends:
        if kind == "macro":
            groups.add("FIFO register-file inputs" if at_top else "SRAM inputs")
        elif kind == "scan in" or (kind == "port" and detail.startswith("scan_out")) \
                or (kind == "partition" and detail.startswith("scan_in")):
            groups.add("scan chains")
        else:
            end_domain = {"register": detail, "partition": "clk"}.get(kind)
            start_domains = {domain for start_kind, domain in starts if start_kind == "register"}
            if end_domain and any(domain in clock_ports and domain != end_domain for domain in start_domains):
                groups.add("paths between clk and ctl_clk")
            elif any(start_kind == "port" for start_kind, _ in starts):
                groups.add("other: paths from input ports")
            elif kind == "port":
                groups.add("other: paths to output ports")
            elif kind == "partition":
                groups.add("other: partition inputs")
            else:
                groups.add("other: register to register")
    # A buffer shared by loads of several groups counts once, in the first
    # of these that it reaches.
    for group in ("SRAM inputs", "FIFO register-file inputs", "scan chains", "paths between clk and ctl_clk"):
        if group in groups:
            return group, len(groups) > 1
    return (sorted(groups)[0] if groups else "other: no load"), len(groups) > 1


# Kinds, from the names that the repair and clock-tree steps give

# Tie cells carry the name of the pin they were made for, so they go by master.
DELAY_NAMES = "|".join(f"{clock}_delay" for clock in settings["cts"]["matched"][0::2]) or "no_delay_buffers"
CLOCK_NAME = re.compile(rf"(^|/)(clkbuf_\w+|{DELAY_NAMES})\d*$")
HOLD_NAME = re.compile(r"(^|/)hold\d+$")
REPEATER_NAME = re.compile(r"(^|/)(load_slew|max_length|max_cap|wire|rebuffer|port_buffer|scan_en_root)\d*$")
REBUILT_NAME = re.compile(r"(^|/)remap\d+$")
# Unused spare cells and their ties are a kind of their own, so that size
# figures can be given without them. A spare keeps its name when a metal
# change wires it in, so only its connections tell that it has become logic.
SPARE_NAME = re.compile(r"(^|/)" + re.escape(settings["spares"]["prefix"]))
ISLAND_NAME = re.compile(re.escape(settings["spares"]["prefix"]) + r"(\d+)_(tie_)?\d+$")
SUPPLY = ("POWER", "GROUND")


def pin_role(iterm):
    if iterm.isOutputSignal():
        return "output"
    return "input" if iterm.isInputSignal() else "other"


def spare_entry(name, inst):
    match = ISLAND_NAME.search(name)
    directions = {mterm.getName(): mterm.getIoType() for mterm in inst.getMaster().getMTerms()
                  if mterm.getSigType() not in SUPPLY}
    return (int(match.group(1)) if match else None, master_name(inst), directions)


# Spares by connection
spares = {name: spare_entry(name, inst) for name, inst in cells.items() if SPARE_NAME.search(name)}
spare_nets = {}
for name in spares:
    for iterm in cells[name].getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in SUPPLY or plain(net.getName()) in spare_nets:
            continue
        members = [(plain(member.getInst().getName()), member.getMTerm().getName(), pin_role(member))
                   for member in net.getITerms()]
        members += [("PIN", bterm.getName(), "port") for bterm in net.getBTerms()]
        spare_nets[plain(net.getName())] = members
spare_state = spare_use(spares, spare_nets)


def classify(name, inst):
    master = master_name(inst)
    if name in spare_state.used:
        return "spare cells used as logic", master, False
    if SPARE_NAME.search(name):
        return "spare cells", master, False
    if TIE.match(master):
        loads = endpoints(inst)
        tied = "FIFO macro pins" if any(item[0] == "pin" and master_name(item[1]) == macro_master for item in loads) \
            else "logic inputs"
        return "tie cells", f"{master.split('_')[0]} on {tied}", False
    if HOLD_NAME.search(name) and is_buffer(inst):
        group, mixed = hold_group(inst)
        return "hold buffers", group, mixed
    if CLOCK_NAME.search(name) and is_buffer(inst):
        clock = clock_root(inputs(inst)[0].getNet()) or "no clock port"
        step = "root delay buffers" if re.search(DELAY_NAMES, name) else \
            "macro clock-pin buffers" if "clkbuf_macro" in name else "tree"
        return "clock tree", f"{clock}, {step}", False
    if REPEATER_NAME.search(name) and is_buffer(inst):
        return "repeaters", net_group(inst), False
    if REBUILT_NAME.search(name):
        return "logic rebuilt by setup repair", name.split("/")[0] if "/" in name else "level's own logic", False
    return "anything else", f"{master}", False


def signal_of(inst):
    # what drives the chain that a cell sits in, with bit and instance numbers folded
    if not inputs(inst):
        return "no input"
    source = driver(chain_root(inst))
    if source is None:
        return "undriven"
    name = source.getName() if isinstance(source, odb.dbBTerm) else plain(source.getInst().getName())
    return re.sub(r"\d+", "N", name)


rows = collections.defaultdict(lambda: [0, 0.0])
mixed_hold = 0
others = collections.defaultdict(list)
other_signals = collections.defaultdict(collections.Counter)
for name in sorted(added):
    inst = added[name]
    kind, group, mixed = classify(name, inst)
    rows[(kind, group)][0] += 1
    rows[(kind, group)][1] += area(inst)
    mixed_hold += mixed
    if kind == "anything else" or group.startswith("other"):
        others[(kind, group)].append(name)
        other_signals[(kind, group)][signal_of(inst)] += 1

problems = []


def master_area(name):
    master = block.getDataBase().findMaster(name)
    if master is None:
        problems.append(f"no LEF for the synthesized cell {name}")
        return 0.0
    return master.getWidth() * master.getHeight() / microns / microns


removed_area = sum(master_area(synthesized_cells_only[name]) for name in removed)


# Cells kept under their synthesized names with another master

changed = collections.defaultdict(lambda: [0, 0.0])
for name, cell in synthesized_cells_only.items():
    inst = cells.get(name)
    if inst is None or master_name(inst) == cell:
        continue
    delta = area(inst) - master_area(cell)
    reason = "scan flop swap" if cell.startswith("DFF") and master_name(inst).startswith("SDF") else \
        "threshold swap" if cell.rsplit("_", 1)[0] == master_name(inst).rsplit("_", 1)[0] else "resized"
    changed[reason][0] += 1
    changed[reason][1] += delta


# Totals against the synthesis report and the final netlist

routed_cells = len(cells)
synthesis_cells = len(synthesized_cells_only)
added_count = sum(count for count, _ in rows.values())
if len(synthesized) != synthesis_reported:
    problems.append(f"synthesized netlist holds {len(synthesized)} cells, the synthesis report {synthesis_reported}")
# the final netlist keeps taps and macros and drops fill
final_expected = routed_cells + physical["taps"] + physical["decap"] + sum(macros.values())
if final_expected != final_reported:
    problems.append(f"final DEF holds {final_expected} cells besides fill, the final netlist {final_reported}")
routed_reference = final_reported - physical["taps"] - physical["decap"] - sum(macros.values())
synthesis_reference = synthesis_reported - sum(synthesized_macros.values())
if added_count - len(removed) != routed_reference - synthesis_reference:
    problems.append(f"{added_count} added less {len(removed)} removed is {added_count - len(removed)}, "
                    f"routed less synthesized is {routed_reference - synthesis_reference}")
# The flow marks every cell it makes as placed for timing. An added cell
# without that mark is a synthesized cell of another run, so the netlist and
# the layout do not belong together.
unmarked = sorted(name for name, inst in added.items() if inst.getSourceType() != "TIMING")
if unmarked:
    problems.append(f"{len(unmarked)} cells are neither in the synthesized netlist nor marked as made by the "
                    f"flow, so the two come from different runs: {', '.join(unmarked[:4])}")
# The layout adds no registers but the spare flops, so a flop outside the
# spare names is a spare that the rule misses or a register of another run.
unnamed_flops = sorted(name for name, inst in added.items()
                       if re.match(r"(SDF|DFF)", master_name(inst)) and not SPARE_NAME.search(name))
if unnamed_flops:
    problems.append(f"{len(unnamed_flops)} flops added by the layout outside the spare names: "
                    f"{', '.join(unnamed_flops[:4])}")
spare_faults = spare_state.faults["used"] + spare_state.faults["unused"] + spare_state.faults["ties"]
if spare_faults:
    problems.append(f"spares neither unused nor fully in use, so counted as neither: {'; '.join(spare_faults[:4])}")
if macros != synthesized_macros:
    problems.append(f"macros differ: layout {dict(macros)}, synthesis {dict(synthesized_macros)}")


# Report

kind_order = ["hold buffers", "repeaters", "logic rebuilt by setup repair", "clock tree",
              "tie cells", "spare cells used as logic", "spare cells", "anything else"]
lines = [f"level {level}", f"layout {arguments.layout}", f"synthesized {arguments.netlist}", ""]
lines.append(f"{'kind':30} {'cause':52} {'cells':>7} {'um2':>9}")
kind_totals = collections.defaultdict(lambda: [0, 0.0])
for kind in kind_order:
    groups = sorted((group for row_kind, group in rows if row_kind == kind),
                    key=lambda group: (group.startswith("other"), -rows[(kind, group)][0]))
    for group in groups:
        count, cell_area = rows[(kind, group)]
        kind_totals[kind][0] += count
        kind_totals[kind][1] += cell_area
        lines.append(f"{kind:30} {group:52} {count:7d} {cell_area:9.2f}")
    if groups:
        lines.append(f"{kind:30} {'all':52} {kind_totals[kind][0]:7d} {kind_totals[kind][1]:9.2f}")
added_area = sum(cell_area for _, cell_area in rows.values())
lines.append(f"{'added':30} {'':52} {added_count:7d} {added_area:9.2f}")
lines.append(f"{'added without unused spares':30} {'':52} {added_count - kind_totals['spare cells'][0]:7d} "
             f"{added_area - kind_totals['spare cells'][1]:9.2f}")
lines.append(f"{'synthesized cells removed':30} {'':52} {-len(removed):7d} {-removed_area:9.2f}")
lines.append(f"{'net change':30} {'':52} {added_count - len(removed):7d} {added_area - removed_area:9.2f}")
lines.append("")
lines.append(f"standard cells, synthesized {synthesis_cells} (report {synthesis_reported} with "
             f"{sum(synthesized_macros.values())} macros), routed {routed_cells} (final netlist {final_reported} "
             f"with taps and macros), routed without unused spares {routed_cells - kind_totals['spare cells'][0]}")
in_use = sorted(spare_state.used, key=lambda name: [int(number) for number in re.findall(r"\d+", name)])
lines.append(f"spare cells in use, counted as logic: {len(in_use)}" + (f" ({', '.join(in_use)})" if in_use else ""))
lines.append(f"hold buffers that reach loads of more than one group: {mixed_hold}")
steps = collections.Counter(re.sub(r"\d+$", "", name.split("/")[-1]) for name, inst in added.items()
                            if REPEATER_NAME.search(name) and is_buffer(inst))
lines.append("repeaters by name: " + ", ".join(f"{step} {count}" for step, count in steps.most_common()))
for kind in ("taps", "fill", "decap"):
    lines.append(f"{kind} {physical[kind]} cells, {physical_area[kind]:.2f} um2, counted apart")
for reason, (count, delta) in sorted(changed.items()):
    lines.append(f"kept name, {reason}: {count} cells, {delta:+.2f} um2")
lines.append("")
lines.append("cells counted as other, with the signals that drive them")
for (kind, group), names in sorted(others.items()):
    shown = ", ".join(names[:4]) + (f" and {len(names) - 4} more" if len(names) > 4 else "")
    signals = ", ".join(f"{signal} {count}" for signal, count in other_signals[(kind, group)].most_common(4))
    lines.append(f"  {kind} / {group}: {shown}")
    lines.append(f"    driven by {signals}")
lines.append("")
if problems:
    for problem in problems:
        lines.append(f"added_cells: FAIL {problem}")
else:
    lines.append(f"added_cells: PASS {level}: {added_count} added less {len(removed)} removed is "
                 f"{routed_reference - synthesis_reference}, routed less synthesized")
text = "\n".join(lines) + "\n"
Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
Path(arguments.out).write_text(text)
print(text, end="")
sys.exit(1 if problems else 0)
