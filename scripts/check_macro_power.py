#!/usr/bin/env python3
"""Holds each SRAM and register file of a power run to the IR figures of the specification."""

import argparse
import sys

from power_classes import PowerError, macro_charges, parse_defines, read_instances

# Specification, floorplan requirements: each macro taken as active every cycle
MINIMUM_MW = {
    "fakeram_256x128": 3.0,
    "fakeregfile_64x64": 1.0,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="power/instances.tsv of the run")
    parser.add_argument("--config", help="the configuration that the run used, for its power.macro_mw")
    parser.add_argument("-D", dest="defines", action="append", default=[], metavar="NAME=VALUE",
                        help="an entry of [vars], as given to the run")
    args = parser.parse_args()

    try:
        charges = macro_charges(args.config, parse_defines(args.defines)) if args.config else {}
        rows = read_instances(args.instances)
    except PowerError as error:
        print(f"check_macro_power: FAIL {error}")
        return 1

    failed = 0
    checked = 0
    for instance, cell, _, _, _, total in rows:
        if cell not in MINIMUM_MW:
            continue
        checked += 1
        # power.macro_mw adds to the macro's Liberty power
        charge = charges.get(cell, 0.0)
        milliwatts = total * 1e3 + charge
        how = f"Liberty {total * 1e3:.3f} + power.macro_mw {charge:g}" if charge else "Liberty"
        if milliwatts < MINIMUM_MW[cell]:
            failed += 1
            print(f"FAIL {instance} {cell} {milliwatts:.3f} mW ({how}), below {MINIMUM_MW[cell]:g} mW")
        else:
            print(f"{instance} {cell} {milliwatts:.3f} mW ({how}), at least {MINIMUM_MW[cell]:g} mW")

    if not checked:
        print(f"check_macro_power: FAIL no {' or '.join(MINIMUM_MW)} in {args.instances}")
        return 1
    if failed:
        print(f"check_macro_power: FAIL {failed} of {checked} macros charged below the IR figures")
        return 1
    print(f"check_macro_power: PASS {checked} macros at or above the IR figures")
    return 0


if __name__ == "__main__":
    sys.exit(main())
