#!/usr/bin/env python3
"""Build the approved ASAP7 cell list from the installed Liberty and LEF files."""

import argparse
import gzip
import os
import re
import sys
from pathlib import Path

FAMILIES = ["AO", "OA", "INVBUF", "SIMPLE", "SEQ"]
THRESHOLDS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CELL_SUFFIX = re.compile(r"^(?P<function>\w+?)x(?P<drive>p?\d+(?:p\d+)?)[A-Za-z]*_ASAP7_75t_(?P<vt>R|L|SL)$")
INVERTING_COMPOUND = re.compile(r"^(AOI|OAI)\d+$|^[AO]\d[AO]\d\w*I$")


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def cell_blocks(text):
    starts = [match for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)]
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        yield match.group(1), text[match.end():end]


def describe(body):
    inputs = 0
    for pin in re.finditer(r"\bpin\s*\(\s*\"?\w+\"?\s*\)\s*\{(.*?)\bdirection\s*:\s*\"?(\w+)", body, re.S):
        if pin.group(2) == "input":
            inputs += 1
    return {
        "inputs": inputs,
        "flop": re.search(r"^\s*ff\s*\(", body, re.M) is not None,
        "clock_gate": "clock_gating_integrated_cell" in body,
    }


def drive_strength(text):
    return float(text.replace("p", "0.", 1) if text.startswith("p") else text.replace("p", "."))


def removal_rules(name, info):
    match = CELL_SUFFIX.match(name)
    if match is None:
        raise ValueError(f"cell name {name} does not follow the kit's naming")
    function = match.group("function")
    rules = []
    if drive_strength(match.group("drive")) < 1.0:
        rules.append("fractional_drive")
    if INVERTING_COMPOUND.match(function) and info["inputs"] > 4:
        rules.append("aoi_oai_over_4_inputs")
    if function.startswith("FA") or function.startswith("MAJ"):
        rules.append("adder_majority")
    if match.group("vt") == "SL" and (info["flop"] or info["clock_gate"]):
        rules.append("slvt_sequential")
    return rules


def physical_cells(lef_dir):
    names = []
    for tag in THRESHOLDS:
        paths = sorted(lef_dir.glob(f"asap7sc7p5t_28_{tag}_1x_*.lef"))
        if len(paths) != 1:
            raise FileNotFoundError(f"expected one {tag} cell LEF in {lef_dir}, found {len(paths)}")
        macro = None
        for line in paths[0].read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:2] == ["CLASS", "CORE"] and len(words) > 2 and words[2] in ("SPACER", "WELLTAP"):
                names.append(macro)
    return sorted(set(names))


def main():
    flow_home = os.environ.get("FLOW_HOME", "")
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib-dir", type=Path, default=Path(flow_home, "platforms/asap7/lib/NLDM"))
    parser.add_argument("--lef-dir", type=Path, default=Path(flow_home, "platforms/asap7/lef"))
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    # every standard family at each threshold
    cells = {}
    for tag, flavor in THRESHOLDS.items():
        for family in FAMILIES:
            paths = sorted(args.lib_dir.glob(f"asap7sc7p5t_{family}_{flavor}_{args.corner}_nldm_*.lib*"))
            paths = [path for path in paths if "FAKE" not in path.name and "_ccs_" not in path.name]
            if len(paths) != 1:
                sys.exit(f"cell_list: expected one {family} {flavor} {args.corner} library, found {len(paths)}")
            found = 0
            for name, body in cell_blocks(read_text(paths[0])):
                cells[name] = describe(body)
                found += 1
            if found == 0:
                sys.exit(f"cell_list: no cells in {paths[0]}")

    approved = []
    removed = {}
    for name in sorted(cells):
        rules = removal_rules(name, cells[name])
        if rules:
            removed[name] = rules
        else:
            approved.append(name)

    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "approved.txt").write_text("".join(f"{name}\n" for name in approved))
    (args.out / "dont_use.txt").write_text("".join(f"{name}\n" for name in removed))
    (args.out / "removed.tsv").write_text("".join(f"{name}\t{','.join(rules)}\n" for name, rules in removed.items()))
    (args.out / "physical.txt").write_text("".join(f"{name}\n" for name in physical_cells(args.lef_dir)))

    # summary
    print(f"library cells {len(cells)}, approved {len(approved)}, removed {len(removed)}")
    for rule in ["fractional_drive", "aoi_oai_over_4_inputs", "adder_majority", "slvt_sequential"]:
        matching = [name for name, rules in removed.items() if rule in rules]
        only = [name for name, rules in removed.items() if rules == [rule]]
        print(f"  {rule:24s} {len(matching):4d} matched, {len(only):4d} by this rule alone")


if __name__ == "__main__":
    main()
