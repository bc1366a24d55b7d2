#!/usr/bin/env python3
"""Short excerpts of the worst paths that the hand-off sessions report."""

import argparse
import re
import sys
from pathlib import Path

STAGE = re.compile(r"^\s*(?:\d+\s+)?(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v])\s+(\S+)\s+\((\S+)\)")
CLOCK_EDGE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+clock (\S+) \((rise|fall) edge\)")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")


def fail(message):
    print(f"worst_paths: FAIL {message}")
    sys.exit(1)


def parse_path(lines):
    """One path of report_checks -format full_clock_expanded."""
    path = {"stages": [], "clocks": []}
    part = "launch"
    for line in lines:
        if line.startswith("Startpoint:"):
            path["start"] = line.split(":", 1)[1].strip()
        elif line.startswith("Endpoint:"):
            path["end"] = line.split(":", 1)[1].strip()
        elif "data arrival time" in line and "arrival" not in path:
            path["arrival"] = float(line.split()[0])
            part = "capture"
        elif match := CLOCK_EDGE.match(line):
            path["clocks"].append((match.group(3), float(match.group(2))))
        elif match := SLACK.match(line):
            path["slack"] = float(match.group(1))
        elif match := STAGE.match(line):
            delay, time, _, pin, cell = match.groups()
            stage = {"delay": float(delay), "time": float(time), "pin": pin, "cell": cell, "part": part}
            path["stages"].append(stage)
    for key in ("start", "end", "slack", "arrival"):
        if key not in path:
            fail(f"a path without its {key} line")
    # the clock arrives at the first and the last register pin that the clock reaches
    clock_pins = [stage for stage in path["stages"] if re.search(r"/(CLK|clk|wclk|rclk)$", stage["pin"])]
    # a set_max_delay or set_min_delay path has no clock edge
    if len(path["clocks"]) not in (0, 2):
        fail(f"a path to {path['end']} with {len(path['clocks'])} clock edges")
    path["launch_clock"] = None
    path["capture_clock"] = None
    if path["clocks"]:
        launch = next((stage["time"] for stage in clock_pins if stage["part"] == "launch"), None)
        capture = next((stage["time"] for stage in reversed(clock_pins) if stage["part"] == "capture"), None)
        path["launch_clock"] = None if launch is None else launch - path["clocks"][0][1]
        path["capture_clock"] = None if capture is None else capture - path["clocks"][1][1]
    return path


def sections(text):
    """{title: [paths]} of one report, each title a line 'worst ... path ...'."""
    found = {}
    title = None
    block = []
    for line in text.splitlines():
        if line.startswith("worst "):
            title = line.strip()
            found[title] = []
            block = []
        elif title is None:
            continue
        elif line.startswith("Startpoint:"):
            block = [line]
        elif block:
            block.append(line)
            if SLACK.match(line):
                found[title].append(parse_path(block))
                block = []
    return found


def excerpt(level, mode, corner, title, path):
    data = [stage for stage in path["stages"] if stage["part"] == "launch"]
    # The data path starts at the launching register's output or at the input
    # port, after the launching clock's own path, which starts at a port too.
    starts = [index for index, stage in enumerate(data) if stage["pin"].split("/")[-1] in ("QN", "Q")
              or stage["cell"] == "in"]
    start_at = starts[-1] if starts else 0
    largest = sorted(data[start_at:], key=lambda stage: -stage["delay"])[:3]
    lines = [f"{level} {mode} {corner}: {title}",
             f"  from {path['start']}",
             f"  to   {path['end']}"]
    arrivals = []
    if path["launch_clock"] is not None:
        arrivals.append(f"launch {path['clocks'][0][0]} at the register {path['launch_clock']:.1f} ps")
    if path["capture_clock"] is not None:
        arrivals.append(f"capture {path['clocks'][1][0]} at the register {path['capture_clock']:.1f} ps")
    arrivals.append(f"data arrival {path['arrival']:.1f} ps")
    lines.append("  " + ", ".join(arrivals))
    lines.append("  largest stages: " + ", ".join(f"{stage['pin']} ({stage['cell']}) {stage['delay']:.1f}"
                                                 for stage in largest))
    lines.append(f"  slack {path['slack']:.1f} ps")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", type=Path, required=True, help="hand-off work folder with the levels' reports")
    parser.add_argument("--levels", nargs="+", required=True, help="folders of the work folder, FOLDER=NAME where files are NAME_*")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    # setup at the slow corner, hold at the fast one
    wanted = [("ss", "max"), ("ff", "min")]
    blocks = []
    for entry in args.levels:
        # FOLDER=NAME where a level's files carry another name than its folder
        level, _, stem = entry.partition("=")
        stem = stem or level
        for mode in args.modes:
            for corner, side in wanted:
                report = args.work / level / f"{stem}_{mode}_{corner}.paths.rpt"
                if not report.is_file():
                    fail(f"missing {report}")
                found = sections(report.read_text())
                kind = "setup" if side == "max" else "hold"
                titles = [title for title in found if title.split()[1] == kind]
                if f"worst {kind} path" not in titles:
                    fail(f"{report} has no worst {kind} path")
                for title in titles:
                    if not found[title]:
                        fail(f"{report}: '{title}' holds no path")
                    worst = min(found[title], key=lambda path: path["slack"])
                    blocks.append(excerpt(level, mode, corner.upper(), title, worst))
    args.out.write_text("\n\n".join(blocks) + "\n")
    print(f"worst_paths: {len(blocks)} paths in {args.out}")


if __name__ == "__main__":
    main()
