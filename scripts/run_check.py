#!/usr/bin/env python3
"""Runs one check command and passes it only on a clean exit, its verdict and no FAIL line."""

import argparse
import re
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True, help="label of the final line")
    parser.add_argument("--log", required=True, type=Path)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    parser.add_argument("--items", type=int, default=1, help="fewest PASS or FAIL lines that a full run prints")
    parser.add_argument("--verdict", help="pattern of the line that ends a full run, such as 'SCAN SHIFT (PASS|FAIL)'")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no command")

    args.log.parent.mkdir(parents=True, exist_ok=True)
    reasons = []
    try:
        with open(args.log, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        status = None
        reasons.append(f"timed out after {args.timeout} s")
    except OSError as error:
        status = None
        reasons.append(f"could not start: {error.strerror}")

    lines = args.log.read_text(errors="replace").splitlines() if args.log.exists() else []
    items = [line for line in lines if re.match(r"(PASS|FAIL) ", line)]
    for line in items:
        print(line)
    failed = [line for line in items if line.startswith("FAIL")]
    verdicts = [line for line in lines if args.verdict and re.match(args.verdict, line)]
    for line in verdicts:
        print(line)

    if status not in (None, 0):
        reasons.append(f"exit status {status}")
    if failed:
        reasons.append(f"{len(failed)} items failed")
    if len(items) < args.items:
        reasons.append(f"{len(items)} items reported, a full run gives at least {args.items}")
    if args.verdict and not verdicts:
        reasons.append("no verdict line")
    elif any("FAIL" in line for line in verdicts):
        reasons.append("the run's verdict is FAIL")
    if reasons:
        print(f"FAIL {args.name}: {', '.join(reasons)} (log {args.log})")
        return 1
    print(f"PASS {args.name}: {len(items)} items (log {args.log})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
