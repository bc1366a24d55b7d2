#!/usr/bin/env python3
"""Writes the floorplan view of a final DEF: outline, pins and the macros as fixed components."""

import argparse
import os
import re
import sys

HEADER = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA")

# Clauses of a pin statement, by where they are written
PIN_LINE = {"NET", "SPECIAL", "DIRECTION", "USE", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"}
PORT = {"PORT"}
SHAPES = {"LAYER", "POLYGON", "VIA", "PLACED", "FIXED", "COVER"}
ANTENNA = {"ANTENNAPINPARTIALMETALAREA", "ANTENNAPINPARTIALMETALSIDEAREA", "ANTENNAPINPARTIALCUTAREA",
           "ANTENNAPINDIFFAREA", "ANTENNAMODEL", "ANTENNAPINGATEAREA", "ANTENNAPINMAXAREACAR",
           "ANTENNAPINMAXSIDEAREACAR", "ANTENNAPINMAXCUTCAR"}
PLACEMENTS = {"PLACED", "FIXED", "COVER"}


class ExtractError(Exception):
    pass


def header(text):
    statements = []
    for keyword in HEADER:
        found = re.findall(rf"^\s*({keyword}\b[^;]*;)", text, re.M)
        if len(found) != 1:
            raise ExtractError(f"{len(found)} {keyword} statements, expected one")
        statements.append(" ".join(found[0].split()))
    return statements


def pin_statements(text):
    sections = re.findall(r"^PINS (\d+) ;$(.*?)^END PINS$", text, re.M | re.S)
    if len(sections) != 1:
        raise ExtractError(f"{len(sections)} PINS sections, expected one")
    count, body = int(sections[0][0]), sections[0][1]
    statements, tokens = [], []
    for token in body.split():
        if token == ";":
            statements.append(tokens)
            tokens = []
        else:
            tokens.append(token)
    if tokens:
        raise ExtractError(f"PINS section ends inside a statement: {' '.join(tokens[:8])}")
    if len(statements) != count:
        raise ExtractError(f"PINS declares {count} pins but holds {len(statements)}")
    return statements


def pin_lines(tokens):
    if len(tokens) < 2 or tokens[0] != "-":
        raise ExtractError(f"pin statement not understood: {' '.join(tokens[:8])}")
    name = tokens[1]

    # clauses, each from a plus sign to the next
    clauses = []
    for token in tokens[2:]:
        if token == "+":
            clauses.append([])
        elif not clauses:
            raise ExtractError(f"pin {name}: {token} outside a clause")
        else:
            clauses[-1].append(token)
    unknown = [clause[0] if clause else "(empty)" for clause in clauses
               if not clause or clause[0] not in PIN_LINE | PORT | SHAPES | ANTENNA]
    if unknown:
        raise ExtractError(f"pin {name}: clause {unknown[0]} not understood")

    keywords = [clause[0] for clause in clauses]
    if "NET" not in keywords or "DIRECTION" not in keywords:
        raise ExtractError(f"pin {name}: no NET or DIRECTION")
    if not {"LAYER", "POLYGON", "VIA"} & set(keywords) or not PLACEMENTS & set(keywords):
        raise ExtractError(f"pin {name}: not placed, or without a shape")

    first = f"    - {name} " + " ".join(f"+ {' '.join(clause)}" for clause in clauses if clause[0] in PIN_LINE)
    lines = [first]
    indent = "      "
    for clause in clauses:
        if clause[0] in PORT:
            lines.append(f"      + {' '.join(clause)}")
            indent = "        "
        elif clause[0] in SHAPES:
            lines.append(f"{indent}+ {' '.join(clause)}")
        elif clause[0] in ANTENNA:
            lines.append(f"      + {' '.join(clause)}")
    lines[-1] += " ;"
    return name, lines


def macro_statements(text, masters):
    """Placed components of the given masters, as fixed components."""
    sections = re.findall(r"^COMPONENTS (\d+) ;$(.*?)^END COMPONENTS$", text, re.M | re.S)
    if len(sections) != 1:
        raise ExtractError(f"{len(sections)} COMPONENTS sections, expected one")
    macros = []
    for statement in sections[0][1].split(";"):
        tokens = statement.split()
        if not tokens:
            continue
        if len(tokens) < 3 or tokens[0] != "-":
            raise ExtractError(f"component statement not understood: {' '.join(tokens[:8])}")
        if tokens[2] not in masters:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(tokens))
        if not place:
            raise ExtractError(f"macro {tokens[1]} is not placed")
        macros.append((tokens[1], f"    - {tokens[1]} {tokens[2]} + FIXED ( {place.group(1)} {place.group(2)} ) {place.group(3)} ;"))
    missing = set(masters) - {line.split()[2] for _, line in macros}
    if missing:
        raise ExtractError(f"no component of {sorted(missing)[0]}")
    return sorted(macros)


def extract(path, design, note, masters):
    with open(path) as handle:
        text = handle.read()
    statements = header(text)
    found = statements[HEADER.index("DESIGN")].split()[1]
    if found != design:
        raise ExtractError(f"the DEF is of {found}, not {design}")

    pins = sorted(pin_lines(tokens) for tokens in pin_statements(text))
    names = [name for name, _ in pins]
    if len(set(names)) != len(names):
        raise ExtractError("a pin is declared twice")

    macros = macro_statements(text, masters)

    lines = [f"# Generated by scripts/frozen_extract.py from {note}"] + statements
    lines.append(f"COMPONENTS {len(macros)} ;")
    lines += [line for _, line in macros]
    lines.append("END COMPONENTS")
    lines.append(f"PINS {len(pins)} ;")
    for _, pin in pins:
        lines += pin
    lines += ["END PINS", "END DESIGN", ""]
    return "\n".join(lines), len(pins), len(macros)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--design", required=True, help="the design that the DEF must hold")
    parser.add_argument("--release", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--macro", action="append", required=True, metavar="MASTER",
                        help="a master whose components are kept, as fixed")
    args = parser.parse_args()

    note = f"release {args.release}'s final DEF at commit {args.commit}"
    try:
        text, count, macros = extract(args.def_file, args.design, note, set(args.macro))
    except (OSError, ExtractError) as error:
        print(f"frozen_extract: FAIL {args.design}: {error}")
        return 1

    # Write beside the target and rename, so a failed run leaves the old extract.
    partial = args.out + ".partial"
    with open(partial, "w") as handle:
        handle.write(text)
    os.replace(partial, args.out)
    print(f"frozen_extract: {args.design}, {count} pins and {macros} macros, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
