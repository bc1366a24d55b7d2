#!/usr/bin/env python3
"""Splices the wiring of an ECO's changed nets into its patched DEF."""

import argparse
import os
import re
import sys


class SpliceError(Exception):
    pass


def net_statements(text, path):
    """The statements of the NETS section by net name, and the text around them."""
    match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", text, re.M | re.S)
    if not match:
        raise SpliceError(f"{path}: no NETS section")
    statements = {}
    order = []
    current = []
    for line in match.group(2).splitlines(keepends=True):
        if not current and not line.startswith("    - "):
            raise SpliceError(f"{path}: net statement not understood: {line.strip()[:60]}")
        current.append(line)
        if line.rstrip().endswith(";"):
            name = current[0].split()[1]
            if name in statements:
                raise SpliceError(f"{path}: net {name} twice")
            statements[name] = "".join(current)
            order.append(name)
            current = []
    if current:
        raise SpliceError(f"{path}: NETS section ends inside a statement")
    if len(order) != int(match.group(1)):
        raise SpliceError(f"{path}: NETS declares {match.group(1)} nets but holds {len(order)}")
    return statements, order, match.span(2)


def routed(statement):
    return "+ ROUTED" in statement or "+ FIXED" in statement


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--released", required=True, help="the release's final DEF")
    parser.add_argument("--patched", required=True, help="the patched DEF, changed nets without wiring")
    parser.add_argument("--routed", required=True, help="the DEF in which only the changed nets were routed")
    parser.add_argument("--changed", required=True, help="the changed nets, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        with open(args.changed) as handle:
            changed = {line.strip() for line in handle if line.strip()}
        texts = {}
        for key in ("released", "patched", "routed"):
            with open(getattr(args, key)) as handle:
                texts[key] = handle.read()
        released, _, _ = net_statements(texts["released"], args.released)
        patched, order, span = net_statements(texts["patched"], args.patched)
        routed_nets, _, _ = net_statements(texts["routed"], args.routed)

        # the routing session held every other net as special wiring
        extra = sorted(name for name in set(routed_nets) - changed if routed(routed_nets[name]))
        if extra:
            raise SpliceError(f"{len(extra)} nets other than the changed ones have regular wiring in {args.routed}, such as {extra[0]}")
        missing = sorted(name for name in changed if name not in routed_nets or name not in patched)
        if missing:
            raise SpliceError(f"changed net {missing[0]} is missing from the patched or the routed DEF")

        # every net that stays must read as in the release, wiring and all
        differ = sorted(name for name in patched if name not in changed and released.get(name) != patched[name])
        if differ:
            raise SpliceError(f"{len(differ)} unchanged nets differ from the release, such as {differ[0]}")
        unrouted = []
        for name in sorted(changed):
            pins = len(re.findall(r"\( \S+ \S+ \)", routed_nets[name].split("+")[0]))
            if pins > 1 and not routed(routed_nets[name]):
                unrouted.append(name)
        if unrouted:
            raise SpliceError(f"changed net {unrouted[0]} was not routed")
    except (OSError, SpliceError) as error:
        print(f"eco_splice: FAIL {error}")
        return 1

    body = "".join(routed_nets[name] if name in changed else patched[name] for name in order)
    text = texts["patched"][:span[0]] + body + texts["patched"][span[1]:]
    partial = args.out + ".partial"
    with open(partial, "w") as handle:
        handle.write(text)
    os.replace(partial, args.out)
    print(f"eco_splice: {len(changed)} changed nets spliced, {len(order) - len(changed)} nets as in the release")
    return 0


if __name__ == "__main__":
    sys.exit(main())
