#!/usr/bin/env python3
"""Hold a gate netlist to the approved cell list and report its LVT and SLVT shares per level."""

import argparse
import collections
import re
import sys
from pathlib import Path

KEYWORDS = {
    "input", "output", "inout", "wire", "reg", "logic", "tri", "wand", "wor", "supply0", "supply1",
    "assign", "parameter", "localparam", "defparam", "genvar", "integer", "specify", "endspecify",
}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d[\w']*|'[\w]+|\"(?:\\.|[^\"])*\"|\S")


class NetlistError(Exception):
    pass


def tokens(text):
    position = 0
    length = len(text)
    while position < length:
        character = text[position]
        if character.isspace():
            position += 1
        elif text.startswith("//", position):
            end = text.find("\n", position)
            position = length if end < 0 else end
        elif text.startswith("/*", position):
            end = text.find("*/", position + 2)
            if end < 0:
                raise NetlistError("comment not closed")
            position = end + 2
        elif text.startswith("(*", position) and not text.startswith("(*)", position):
            end = text.find("*)", position + 2)
            if end < 0:
                raise NetlistError("attribute not closed")
            position = end + 2
        else:
            match = TOKEN.match(text, position)
            yield match.group(0)
            position = match.end()


def statements(words):
    current = []
    for word in words:
        if word == ";":
            yield current
            current = []
        elif word == "endmodule":
            if current:
                raise NetlistError("statement without ';' before endmodule")
            yield ["endmodule"]
        else:
            current.append(word)
    if current:
        raise NetlistError("netlist ends inside a statement")


def skip_group(statement, index):
    depth = 0
    while index < len(statement):
        if statement[index] == "(":
            depth += 1
        elif statement[index] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise NetlistError(f"unbalanced parentheses in {' '.join(statement[:4])}")


def instances_of(statement):
    cell = statement[0].lstrip("\\")
    index = 1
    if index < len(statement) and statement[index] == "#":
        index = skip_group(statement, index + 1)
    count = 0
    while index < len(statement):
        index += 1
        if index < len(statement) and statement[index] == "[":
            while statement[index] != "]":
                index += 1
            index += 1
        if index >= len(statement) or statement[index] != "(":
            raise NetlistError(f"cannot read the instance of {cell}")
        index = skip_group(statement, index)
        count += 1
        if index < len(statement):
            if statement[index] != ",":
                raise NetlistError(f"cannot read the instance of {cell}")
            index += 1
    return cell, count


def read_modules(paths):
    modules = {}
    for path in paths:
        try:
            text = path.read_text()
        except OSError as error:
            raise NetlistError(f"{path}: {error.strerror}") from error
        name = None
        for statement in statements(tokens(text)):
            head = statement[0]
            if head == "module":
                if name is not None:
                    raise NetlistError(f"{path}: module {statement[1]} inside {name}")
                name = statement[1].lstrip("\\")
                if name in modules:
                    raise NetlistError(f"{path}: module {name} defined twice")
                modules[name] = collections.Counter()
            elif head == "endmodule":
                name = None
            elif name is None:
                raise NetlistError(f"{path}: text outside a module: {' '.join(statement[:4])}")
            elif head not in KEYWORDS and not head.startswith("`"):
                cell, count = instances_of(statement)
                modules[name][cell] += count
        if name is not None:
            raise NetlistError(f"{path}: module {name} has no endmodule")
    return modules


def read_list(path):
    try:
        names = [line.strip() for line in path.read_text().splitlines() if line.strip()]
    except OSError as error:
        raise NetlistError(f"{path}: {error.strerror}") from error
    if not names:
        raise NetlistError(f"{path} is empty")
    return set(names)


def flatten(modules, name, stop, seen=()):
    if name in seen:
        raise NetlistError(f"module {name} instantiates itself")
    leaves = collections.Counter()
    for cell, count in modules[name].items():
        if cell in modules and cell not in stop:
            for leaf, number in flatten(modules, cell, stop, seen + (name,)).items():
                leaves[leaf] += number * count
        else:
            leaves[cell] += count
    return leaves


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+", type=Path)
    parser.add_argument("--approved", type=Path, required=True)
    parser.add_argument("--physical", type=Path, required=True, help="tap and filler cells, exempt")
    parser.add_argument("--macro", action="append", default=[], help="memory macro or hardened block")
    parser.add_argument("--level", action="append", default=[], help="module to report; default the top")
    parser.add_argument("--max-slvt", type=float, help="largest SLVT share in percent")
    args = parser.parse_args()

    try:
        approved = read_list(args.approved)
        physical = read_list(args.physical)
        modules = read_modules(args.netlists)
    except NetlistError as error:
        sys.exit(f"audit: FAIL, {error}")
    if not modules:
        sys.exit("audit: FAIL, no module in the netlists")

    levels = args.level
    if not levels:
        used = {cell for counts in modules.values() for cell in counts}
        levels = [name for name in modules if name not in used]
        if len(levels) != 1:
            sys.exit(f"audit: FAIL, cannot tell the top among {sorted(levels)}; name it with --level")
    missing = [level for level in levels if level not in modules]
    if missing:
        sys.exit(f"audit: FAIL, no module {', '.join(missing)} in the netlists")

    failed = False
    macros = set(args.macro)
    print(f"{'level':20s} {'cells':>8s} {'LVT':>8s} {'share':>7s} {'SLVT':>8s} {'share':>7s} {'macros':>7s} {'exempt':>7s}")
    for level in levels:
        leaves = flatten(modules, level, set(levels) - {level})
        cells = lvt = slvt = blocks = exempt = 0
        outside = collections.Counter()
        for cell, count in sorted(leaves.items()):
            if cell in physical:
                exempt += count
            elif cell in macros or cell in levels:
                blocks += count
            elif cell in approved:
                cells += count
                if cell.endswith("_SL"):
                    slvt += count
                elif cell.endswith("_L"):
                    lvt += count
            else:
                outside[cell] += count
        share = 100.0 * slvt / cells if cells else 0.0
        lvt_share = 100.0 * lvt / cells if cells else 0.0
        print(f"{level:20s} {cells:8d} {lvt:8d} {lvt_share:6.1f}% {slvt:8d} {share:6.1f}% {blocks:7d} {exempt:7d}")
        for cell, count in outside.items():
            print(f"  not approved: {cell} ({count} instances)")
            failed = True
        if cells == 0:
            print(f"  no standard cell in {level}")
            failed = True
        if args.max_slvt is not None and share > args.max_slvt:
            print(f"  SLVT share {share:.1f}% is over {args.max_slvt:g}%")
            failed = True

    print("audit: FAIL" if failed else "audit: PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
