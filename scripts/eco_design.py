#!/usr/bin/env python3
"""Point a copied design file at the patched copy of the sources."""

import argparse
import json
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", type=Path, help="the patched copy of the design file")
    parser.add_argument("--copy", required=True, help="folder of the patched copy, from the project's root")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    design = json.loads(args.design.read_text())

    def moved(path):
        target = Path(args.copy) / path
        if not target.exists():
            raise SystemExit(f"eco_design: {target} is missing from the copy")
        return str(target)

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    args.out.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
