#!/usr/bin/env python3
"""Sign-off summary, marked Liberty copies and the manifest of one level's hand-off."""

import argparse
import datetime
import gzip
import hashlib
import json
import re
import subprocess
import sys
from pathlib import Path

# open tools and the option that prints their version
OPEN_TOOLS = {"openroad": "-version", "sta": "-version", "klayout": "-v"}
ESTIMATE = "/* Estimate:"


class HandoffError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def load_report(path):
    try:
        return json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise HandoffError(f"{path}: {error}")


def section(report, path, *keys):
    node = report
    for key in keys:
        if not isinstance(node, dict) or key not in node:
            raise HandoffError(f"{path} has no {'.'.join(keys)}")
        node = node[key]
    return node


def items_of(report, path, check):
    return {item["name"]: item for item in section(report, path, "checks", check, "items")}


def write_if_changed(path, text):
    if path.exists() and path.read_text() == text:
        return
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(text)


# ---------------------------------------------------------------- sign-off summary

def run_signoff(args):
    report = load_report(args.report)
    verdict = section(report, args.report, "verdict")
    figures = section(report, args.report, "figures")
    inputs = section(report, args.report, "inputs")
    checks = section(report, args.report, "checks")
    slack = items_of(report, args.report, "slack")

    # The sign-off run must be of the layout, views and constraints now in the tree.
    stale = []
    changed = []
    for name, digest in sorted(inputs.items()):
        path = args.root / name
        now = sha256(path) if path.is_file() else None
        if now == digest:
            continue
        if name.startswith(("build/", "constraints/")):
            stale.append(name if now else f"{name} (missing)")
        else:
            changed.append(name)
    if stale:
        raise HandoffError(f"the sign-off run in {args.report.parent} is older than {', '.join(stale)}: "
                           f"run it again on the current layout")

    needed = [f"{check}_slack_{mode}_{corner}_ns" for mode in args.modes for corner in args.corners
              for check in ("setup", "hold")]
    needed += ["ir_drop_pct", "ir_drop_mv", "power_mw", "utilisation_pct", "placed_cells", "logic_cells",
               "die_width_um", "die_height_um"]
    missing = [name for name in needed if name not in figures]
    missing += [f"slack item {check}/{mode}/{corner}" for mode in args.modes for corner in args.corners
                for check in ("setup", "hold") if f"{check}/{mode}/{corner}" not in slack]
    if missing:
        raise HandoffError(f"{args.report} lacks {', '.join(missing)}")
    ir = items_of(report, args.report, "ir")
    power = items_of(report, args.report, "power")

    statuses = {}
    for name, check in checks.items():
        statuses.setdefault(check.get("status", "?"), []).append(name)
    summary = ", ".join(f"{len(names)} {status}" for status, names in sorted(statuses.items()))
    others = [f"{name} {status}" for status, names in sorted(statuses.items()) if status != "pass" for name in names]

    lines = [f"{args.level} sign-off run ({args.report}, signoff {report.get('version', '?')})",
             "",
             f"verdict      {verdict}",
             f"checks       {summary}" + (f" ({', '.join(others)})" if others else ""),
             f"not run      {', '.join(report.get('not_run') or []) or 'none'}",
             "",
             "worst slack (ns), all endpoints",
             "",
             f"{'mode':<8}{'corner':<8}{'setup':>10}{'hold':>10}"]
    for mode in args.modes:
        for corner in args.corners:
            lines.append(f"{mode:<8}{corner:<8}{figures[f'setup_slack_{mode}_{corner}_ns']:>10.6f}"
                         f"{figures[f'hold_slack_{mode}_{corner}_ns']:>10.6f}")
    lines += ["", "worst paths"]
    for mode in args.modes:
        for corner in args.corners:
            for check in ("setup", "output_setup", "hold", "output_hold"):
                name = f"{check}/{mode}/{corner}"
                if name in slack:
                    lines.append(f"  {name:<22} {slack[name]['text']}")
    lines += ["",
              f"IR drop      {figures['ir_drop_pct']:.3f} % ({figures['ir_drop_mv']:.2f} mV), worst of VDD and VSS"]
    lines += [f"  {name:<11}{item['text']}" for name, item in ir.items()]
    total = power.get("total", {}).get("text", "")
    lines += [f"power        {figures['power_mw']:.2f} mW" + (f" ({total.split(' on ', 1)[1]})" if " on " in total else ""),
              f"utilization  {figures['utilisation_pct']:.1f} %",
              f"cells        {figures['placed_cells']:.0f} placed, {figures['logic_cells']:.0f} logic cells from synthesis",
              f"die          {figures['die_width_um']:.3f} x {figures['die_height_um']:.3f} um"]
    notes = [note for name in ("power", "ir", "corners") for note in checks.get(name, {}).get("notes", [])]
    if notes:
        lines += ["", "notes of the run"] + [f"  {note}" for note in notes]
    if changed:
        lines += ["", "sources changed in the tree since the run (not layout, views or constraints)"]
        lines += [f"  {name}" for name in changed]
    write_if_changed(args.out, "\n".join(lines) + "\n")
    print(f"handoff_manifest: {args.level} sign-off {verdict}, run of the current layout")
    return 0


# ---------------------------------------------------------------- Liberty

def run_liberty(args):
    netlist = args.netlist.read_text()
    cells = set(re.findall(r"^\s*(\w+)\s+\S+\s*\(", netlist, re.MULTILINE))
    macros = [name for name in args.typical_only if name in cells]
    blocks = [name for name in args.blocks if name in cells]
    reasons = []
    if macros:
        reasons.append(f"the kit's typical-only Liberty of {' and '.join(macros)}, used at every corner")
    if blocks:
        reasons.append(f"the views of {' and '.join(blocks)}, themselves estimates")
    comment = f"{ESTIMATE} this view rests on {', and on '.join(reasons)}. */\n" if reasons else ""
    args.out.mkdir(parents=True, exist_ok=True)
    for source in args.liberty:
        text = source.read_text()
        if not text.strip():
            raise HandoffError(f"{source} is empty")
        (args.out / source.name).write_text(comment + text)
        print(f"handoff_manifest: {args.out / source.name}" + (" marked as an estimate" if comment else ""))
    return 0


# ---------------------------------------------------------------- manifest

def first_line(command):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        return f"not run ({error})"
    text = (result.stdout or result.stderr).strip()
    return text.splitlines()[0] if text else "no version printed"


def listed_tools(readme):
    """The rows of the version table in the tools README: name and version."""
    # Only the table under the Versions heading counts, since a line of prose
    # can also start with a word and a literal.
    lines = readme.read_text().splitlines()
    if "Versions" not in lines:
        raise HandoffError(f"{readme} has no Versions section")
    start = lines.index("Versions")
    borders = [index for index in range(start, len(lines)) if lines[index].startswith("====")]
    if len(borders) < 3:
        raise HandoffError(f"{readme} has no version table")
    rows = []
    for line in lines[borders[1] + 1:borders[2]]:
        match = re.match(r"^(\w+)\s+``([^`]+)``", line)
        if match:
            rows.append(match.groups())
    if not rows:
        raise HandoffError(f"{readme} has no version table")
    return rows


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode:
        raise HandoffError(f"git {' '.join(words)}: {result.stderr.strip()}")
    return result.stdout


def liberty_copies(report_dir):
    """How the sign-off run's copies of kit Liberty differ from the kit's files: a count of when lines."""
    root = report_dir / "liberty"
    copies = sorted(path for path in root.rglob("*.lib*") if path.is_file())
    removed = 0
    for copy in copies:
        kit = Path("/") / copy.relative_to(root)
        opener = gzip.open if kit.suffix == ".gz" else open
        with opener(kit, "rt") as handle:
            kit_lines = handle.read().splitlines()
        copy_lines = copy.read_text().splitlines()
        if len(kit_lines) != len(copy_lines):
            raise HandoffError(f"{copy} and {kit} differ in length")
        cell = ""
        for ours, theirs in zip(kit_lines, copy_lines):
            found = re.match(r"\s*cell\s*\((\S+)\)", ours)
            cell = found.group(1) if found else cell
            if ours == theirs:
                continue
            if theirs.strip() or not ours.strip().startswith("when :") or not cell.startswith("ICG"):
                raise HandoffError(f"{copy} differs from {kit} in more than the clock gates' when conditions")
            removed += 1
    return len(copies), removed


def describe(name, level):
    kinds = [(f"{level}.gds", "layout"), (f"{level}.lef", "abstract"), (f"{level}.v", "routed netlist"),
             ("approved.txt", "approved cell list"), ("audit.txt", "audit of the netlist against the cell list"),
             ("signoff.txt", "verdict and figures of the sign-off run"),
             ("timing.txt", "readback of the constraints against sign-off")]
    for file, kind in kinds:
        if name == file:
            return kind
    if name.startswith("source/"):
        return "project constraints, for reference (they need the sign-off helper)"
    match = re.fullmatch(rf"{level}_(\w+)\.lib", name)
    if match:
        return f"timing model at {match.group(1).upper()}"
    match = re.fullmatch(rf"{level}_(\w+)\.spef", name)
    if match:
        return f"parasitics at {match.group(1).upper()}"
    match = re.fullmatch(rf"{level}_(\w+)_(\w+)\.sdc", name)
    if match:
        return f"constraints, {match.group(1)} mode at {match.group(2).upper()}"
    return ""


def run_manifest(args):
    level = args.level
    folder = args.dir
    report = load_report(args.report)
    corners_items = items_of(report, args.report, "corners")
    parasitics_items = items_of(report, args.report, "parasitics")
    figures = section(report, args.report, "figures")

    # views that must be there, and not empty
    expected = [f"{level}.gds", f"{level}.lef", f"{level}.v", "approved.txt", "audit.txt", "signoff.txt", "timing.txt"]
    expected += [f"{level}_{corner.lower()}.{kind}" for corner in args.corners for kind in ("lib", "spef")]
    expected += [f"{level}_{mode}_{corner.lower()}.sdc" for mode in args.modes for corner in args.corners]
    expected += [f"source/{level}.{mode}.sdc" for mode in args.modes]
    bad = [name for name in expected if not (folder / name).is_file() or (folder / name).stat().st_size == 0]
    if bad:
        raise HandoffError(f"{folder} lacks, or has empty: {', '.join(bad)}")
    timing = (folder / "timing.txt").read_text()
    if "result: PASS" not in timing:
        raise HandoffError(f"{folder / 'timing.txt'} does not pass")

    files = sorted(path for path in folder.rglob("*") if path.is_file() and path.name != "MANIFEST.txt")
    digests = {path: sha256(path) for path in files}

    commit = git("rev-parse", "HEAD").strip()
    status = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    lines = [f"{level} hand-off" + (f", {args.top}" if args.top else ""), "",
             f"commit    {commit}",
             f"tree      {'clean' if not status else f'{len(status)} paths changed or untracked'}"]
    lines += [f"          {line}" for line in status]
    lines += [f"written   {datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC", ""]

    lines += ["Tools", ""]
    for name, version in listed_tools(args.readme):
        installed = first_line([name, "--version"])
        agreement = "as listed in tools/README.rst" if version in installed else f"tools/README.rst lists {version}"
        lines.append(f"  {name:<10}{installed} ({agreement})")
    for name, option in OPEN_TOOLS.items():
        lines.append(f"  {name:<10}{first_line([name, option])}")
    lines.append(f"  {'signoff':<10}{report.get('version', '?')} (the sign-off run)")

    lines += ["", "Sign-off", "", f"  verdict {section(report, args.report, 'verdict')}, see signoff.txt"]

    # RC rules of each corner, as the corners check of the run names them
    lines += ["", "Parasitics", ""]
    spefs = {}
    for corner in args.corners:
        text = corners_items.get(f"files/{corner}", {}).get("text", "")
        match = re.search(r"suit an? (\w+) corner with (\w+) RC", text)
        if not match or corner not in parasitics_items or f"wire_capacitance_{corner}_pf" not in figures:
            raise HandoffError(f"{args.report} has no RC rules or parasitics for {corner} (checks corners, parasitics)")
        name = f"{level}_{corner.lower()}.spef"
        spefs[corner] = digests[folder / name]
        lines.append(f"  {name:<28}{corner}, {match.group(1)} corner with {match.group(2)} RC, "
                     f"{figures[f'wire_capacitance_{corner}_pf']:.2f} pF of wire")
    rules = ""
    for log in sorted((args.report.parent / "parasitics").glob("*.log")):
        found = re.search(r"Reading extraction model file (\S+)", log.read_text())
        if found:
            rules = Path(found.group(1)).name
    shared = [corner for corner in args.corners if spefs[corner] == spefs[args.corners[0]]]
    notes = section(report, args.report, "checks", "corners").get("notes", [])
    if len(shared) == len(args.corners) and len(shared) > 1:
        lines.append(f"  One set of RC rules{f' ({rules})' if rules else ''} served {', '.join(shared)}, "
                     f"so the {len(shared)} files are the same extraction.")
    lines += [f"  The run notes: {note}." for note in notes]

    lines += ["", "Liberty", ""]
    for corner in args.corners:
        name = f"{level}_{corner.lower()}.lib"
        head = (folder / name).read_text(errors="replace")[:2000]
        mark = head.split("*/", 1)[0][len(ESTIMATE):].strip() if head.startswith(ESTIMATE) else ""
        lines.append(f"  {name:<28}{'estimate: ' + mark if mark else 'characterized views only'}")

    lines += ["", "Constraints", "",
              f"  {level}_MODE_CORNER.sdc were written by the timer from the project's constraints",
              "  (source/) on the routed netlist with each corner's parasitics, the clock tree built",
              "  and clocks propagated. They source nothing and name no file. Sign-off timed with",
              "  recovery, removal and clock-gating checks on. timing.txt shows them read back."]
    copies, removed = liberty_copies(args.report.parent)
    if copies:
        lines += ["",
                  f"  Sign-off, the writing session and the readback read {copies} sequential Liberty files",
                  f"  from the sign-off run's copies of the kit's, which differ only in {removed} when",
                  "  conditions of the clock gates' falling CLK to GCLK arc (ICG cells). With the kit's",
                  "  own files OpenSTA turns that arc off while the test enable is held at one, and in",
                  "  shift times no flop behind a gate. A timer that reads the condition as true there",
                  "  needs no change."]

    lines += ["", "Files", "", f"  {'bytes':>12}  name"]
    for path in files:
        name = path.relative_to(folder).as_posix()
        lines.append(f"  {path.stat().st_size:>12}  {name:<34}{describe(name, level)}")
    lines += ["", "SHA-256", ""]
    lines += [f"{digests[path]}  {path.relative_to(folder).as_posix()}" for path in files]
    (folder / "MANIFEST.txt").write_text("\n".join(lines) + "\n")
    print(f"handoff_manifest: {folder / 'MANIFEST.txt'}, {len(files)} files")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    signoff = commands.add_parser("signoff", help="check the sign-off run and write its summary")
    signoff.add_argument("--level", required=True)
    signoff.add_argument("--report", required=True, type=Path)
    signoff.add_argument("--modes", nargs="+", required=True)
    signoff.add_argument("--corners", nargs="+", required=True)
    signoff.add_argument("--root", type=Path, default=Path("."))
    signoff.add_argument("--out", required=True, type=Path)

    liberty = commands.add_parser("liberty", help="copy Liberty views, marked where they rest on estimates")
    liberty.add_argument("--netlist", required=True, type=Path)
    liberty.add_argument("--typical-only", nargs="*", default=[], help="kit macros with one typical view")
    liberty.add_argument("--blocks", nargs="*", default=[], help="hardened blocks whose views are estimates")
    liberty.add_argument("--out", required=True, type=Path)
    liberty.add_argument("liberty", nargs="+", type=Path)

    manifest = commands.add_parser("manifest", help="write MANIFEST.txt")
    manifest.add_argument("--level", required=True)
    manifest.add_argument("--top", help="which top this is, where a design has more than one")
    manifest.add_argument("--dir", required=True, type=Path)
    manifest.add_argument("--report", required=True, type=Path)
    manifest.add_argument("--modes", nargs="+", required=True)
    manifest.add_argument("--corners", nargs="+", required=True)
    manifest.add_argument("--readme", type=Path, default=Path("tools/README.rst"))

    args = parser.parse_args()
    try:
        return {"signoff": run_signoff, "liberty": run_liberty, "manifest": run_manifest}[args.command](args)
    except (HandoffError, OSError) as error:
        print(f"handoff_manifest: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
