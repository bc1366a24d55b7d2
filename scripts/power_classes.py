#!/usr/bin/env python3
"""Power of one sign-off power run by class of cell, in mW."""

import argparse
import json
import math
import re
import sys
import tomllib
from pathlib import Path

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
SRAM = "fakeram_256x128"
REGISTER_FILE = "fakeregfile_64x64"
PARTITION = "acct_partition"
TOLERANCE = 0.001

FLOP_CELL = re.compile(r"^(DFF|SDF|ASYNC|DHL)")
CLOCK_GATE_CELL = re.compile(r"^ICG")
PHYSICAL_CELL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
# Tree builder names, the SRAM feed buffers of the clock-tree stage and the
# root delay buffers that match ctl_clk to clk (ctl_clk_delay3).
CLOCK_TREE_NAME = re.compile(r"^(clkbuf_|clkinv_|clkload)|^\w*clk_delay\d*$")

# A hardened block with no charge counts with its own run, which the run
# states only in a note, rounded to 10 uW.
OWN_RUN_NOTE = re.compile(r"each (\w+) counts with the ([0-9.]+) mW of its own run")

CLASSES = [
    ("srams", "SRAMs"),
    ("register_files", "register files"),
    ("partitions", "hardened partitions"),
    ("registers", "register clock and data"),
    ("clock_tree", "clock tree"),
    ("clock_gates", "clock gates"),
    ("logic", "logic and buffers"),
    ("leakage", "leakage"),
]


class PowerError(Exception):
    pass


def substitute(text, variables):
    for name in sorted(variables, key=len, reverse=True):
        text = text.replace(f"${name}", variables[name])
    if "$" in text:
        raise PowerError(f"unknown variable in {text}")
    return text


def macro_charges(config, defines):
    """power.macro_mw of a configuration and everything it includes."""
    variables = dict(defines)
    charges = {}
    pending = [Path(config)]
    seen = set()
    while pending:
        path = pending.pop()
        if path in seen:
            continue
        seen.add(path)
        try:
            table = tomllib.loads(path.read_text())
        except FileNotFoundError:
            raise PowerError(f"{path}: missing")
        except tomllib.TOMLDecodeError as error:
            raise PowerError(f"{path}: {error}")
        # [vars] of the configuration itself, less what -D sets
        if path == Path(config):
            variables = {**table.get("vars", {}), **defines}
        for cell, milliwatts in table.get("power", {}).get("macro_mw", {}).items():
            if not isinstance(milliwatts, (int, float)):
                raise PowerError(f"{path}: power.macro_mw.{cell} is not a number")
            if cell in charges:
                raise PowerError(f"{path}: power.macro_mw.{cell} is given twice")
            charges[cell] = float(milliwatts)
        include = table.get("include", [])
        for name in [include] if isinstance(include, str) else include:
            pending.append(Path(substitute(name, variables)))
    return charges


def parse_defines(pairs):
    defines = {}
    for pair in pairs:
        name, equals, value = pair.partition("=")
        if not equals or not name:
            raise PowerError(f"-D {pair}: not NAME=VALUE")
        defines[name] = value
    return defines


def read_instances(path):
    """Rows of power/instances.tsv as (instance, cell, internal, switching, leakage, total) in W."""
    path = Path(path)
    if not path.is_file():
        raise PowerError(f"{path}: missing")
    rows = []
    with path.open() as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise PowerError(f"{path}: columns {header}, expected {COLUMNS}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS) or not fields[0] or not fields[1]:
                raise PowerError(f"{path}:{number}: can't parse {line.strip()!r}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise PowerError(f"{path}:{number}: can't parse {line.strip()!r}")
            if not all(math.isfinite(value) for value in values):
                raise PowerError(f"{path}:{number}: not a finite power: {line.strip()!r}")
            rows.append((fields[0], fields[1], *values))
    if not rows:
        raise PowerError(f"{path}: no instance")
    return rows


def classify(instance, cell):
    name = instance.rsplit("/", 1)[-1]
    if cell == SRAM:
        return "srams"
    if cell == REGISTER_FILE:
        return "register_files"
    if cell == PARTITION:
        return "partitions"
    if FLOP_CELL.match(cell):
        return "registers"
    if CLOCK_GATE_CELL.match(cell):
        return "clock_gates"
    if CLOCK_TREE_NAME.search(name):
        return "clock_tree"
    return "logic"


def power_classes(rows, charges):
    """mW and cell count of each class, the macro charges apart."""
    milliwatts = {key: 0.0 for key, _ in CLASSES}
    cells = {key: 0 for key, _ in CLASSES}
    instances_of = {}
    for instance, cell, internal, switching, leakage, _ in rows:
        instances_of[cell] = instances_of.get(cell, 0) + 1
        if PHYSICAL_CELL.match(cell):
            continue
        key = classify(instance, cell)
        cells[key] += 1
        # Flip-flops keep their internal power. Their output nets switch
        # logic, so that power goes with the logic and buffers.
        if key == "registers":
            milliwatts["registers"] += internal * 1e3
            milliwatts["logic"] += switching * 1e3
        else:
            milliwatts[key] += (internal + switching) * 1e3
        milliwatts["leakage"] += leakage * 1e3
    charged = {}
    for cell, each in charges.items():
        count = instances_of.get(cell, 0)
        if count:
            charged[cell] = (count, each, count * each)
    return milliwatts, cells, charged


def report_figures(path):
    path = Path(path)
    if not path.is_file():
        raise PowerError(f"{path}: missing")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise PowerError(f"{path}: {error}")
    figures = report.get("figures", {})
    if not isinstance(figures.get("power_mw"), (int, float)):
        raise PowerError(f"{path}: no figure power_mw")
    power = report.get("checks", {}).get("power", {})
    total_items = [item.get("text", "") for item in power.get("items", []) if item.get("name") == "total"]
    if not total_items:
        raise PowerError(f"{path}: the power check has no total")
    own_runs = {}
    for note in power.get("notes", []):
        found = OWN_RUN_NOTE.match(note)
        if found:
            own_runs[found.group(1)] = float(found.group(2))
    return report.get("name", "?"), figures, total_items[0], own_runs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="the run's --out folder")
    parser.add_argument("--config", required=True, help="the configuration that the run used")
    parser.add_argument("-D", dest="defines", action="append", default=[], metavar="NAME=VALUE",
                        help="an entry of [vars], as given to the run")
    args = parser.parse_args()

    try:
        charges = macro_charges(args.config, parse_defines(args.defines))
        rows = read_instances(Path(args.run) / "power" / "instances.tsv")
        name, figures, total_item, own_runs = report_figures(Path(args.run) / "report.json")
    except PowerError as error:
        print(f"power_classes: FAIL {error}")
        return 1

    milliwatts, cells, charged = power_classes(rows, charges)

    # A hardened block's charge takes the place of its own run. Other
    # macros' charges add to their Liberty power, and stand apart here.
    if PARTITION in charged:
        milliwatts["partitions"] = charged[PARTITION][2]
    elif cells["partitions"] and PARTITION in own_runs:
        milliwatts["partitions"] = cells["partitions"] * own_runs[PARTITION]
    macro_charged = {cell: value for cell, value in charged.items() if cell != PARTITION}
    total = sum(milliwatts.values()) + sum(sum_mw for _, _, sum_mw in macro_charged.values())

    print(f"{name}: {args.run}")
    print(f"{'class':<34} {'cells':>7} {'mW':>9}")
    for key, label in CLASSES:
        count = "" if key == "leakage" else cells[key]
        print(f"{label:<34} {count:>7} {milliwatts[key]:9.3f}")
    for cell, (count, _, sum_mw) in sorted(macro_charged.items()):
        print(f"{cell + ' charge':<34} {count:>7} {sum_mw:9.3f}")
    print(f"{'total':<34} {'':>7} {total:9.3f}")
    if REGISTER_FILE in macro_charged:
        without = total - macro_charged[REGISTER_FILE][2]
        print(f"total without the register files' IR charge: {without:.3f} mW")
    for cell, (count, each, sum_mw) in sorted(charged.items()):
        print(f"charged by power.macro_mw: {cell} {each:g} mW on each of {count}, {sum_mw:.3f} mW in all")
    print(f"report: {total_item}")

    reported = figures["power_mw"]
    apart = abs(total - reported) / reported if reported else math.inf
    if apart > TOLERANCE:
        print(f"power_classes: FAIL the classes add up to {total:.3f} mW, the report says "
              f"{reported:.3f} mW ({apart:.2%} apart, at most {TOLERANCE:.1%})")
        return 1
    print(f"power_classes: PASS the classes add up to the report's {reported:.3f} mW ({apart:.3%} apart)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
