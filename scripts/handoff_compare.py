#!/usr/bin/env python3
"""Check the hand-off constraints: that they stand alone, and that read back they time as sign-off did."""

import argparse
import json
import re
import sys
from pathlib import Path

# Commands of the SDC standard (version 2.1), with the Tcl that it allows
SDC_COMMANDS = {
    "current_design", "current_instance", "set_hierarchy_separator", "set_units", "set",
    "create_clock", "create_generated_clock", "group_path", "set_clock_gating_check",
    "set_clock_groups", "set_clock_latency", "set_clock_sense", "set_sense", "set_clock_transition",
    "set_clock_uncertainty", "set_data_check", "set_disable_timing", "set_false_path",
    "set_ideal_latency", "set_ideal_network", "set_ideal_transition", "set_input_delay",
    "set_max_delay", "set_max_time_borrow", "set_min_delay", "set_min_pulse_width",
    "set_multicycle_path", "set_output_delay", "set_propagated_clock",
    "set_case_analysis", "set_drive", "set_driving_cell", "set_fanout_load", "set_input_transition",
    "set_load", "set_logic_dc", "set_logic_one", "set_logic_zero", "set_max_area",
    "set_max_capacitance", "set_max_fanout", "set_max_transition", "set_min_capacitance",
    "set_operating_conditions", "set_port_fanout_number", "set_resistance", "set_timing_derate",
    "set_voltage", "set_wire_load_min_block_size", "set_wire_load_mode", "set_wire_load_model",
    "set_wire_load_selection_group",
    "create_voltage_area", "set_level_shifter_strategy", "set_level_shifter_threshold",
    "set_max_dynamic_power", "set_max_leakage_power",
}
OBJECT_COMMANDS = {
    "all_clocks", "all_inputs", "all_outputs", "all_registers", "current_design", "get_cells",
    "get_clocks", "get_lib_cells", "get_lib_pins", "get_libs", "get_nets", "get_pins", "get_ports",
    "list", "expr",
}
FILE_NAME = re.compile(r"^[/~]|\.(sdc|tcl|lib|lef|def|v|spef|gz)$")
SEPARATORS = "\n;"


class SdcError(Exception):
    pass


class Parser:
    """Just enough of Tcl's rules to find every command and substitution in an SDC file."""

    def __init__(self, text):
        self.text = text
        self.position = 0

    def line(self):
        return self.text.count("\n", 0, self.position) + 1

    def peek(self):
        return self.text[self.position] if self.position < len(self.text) else ""

    def script(self, nested=False):
        commands = []
        while True:
            while self.peek() and (self.peek() in " \t" + SEPARATORS or self.text.startswith("\\\n", self.position)):
                self.position += 2 if self.peek() == "\\" else 1
            if not self.peek():
                if nested:
                    raise SdcError(f"line {self.line()}: bracket not closed")
                return commands
            if nested and self.peek() == "]":
                self.position += 1
                return commands
            if self.peek() == "#":
                while self.peek() and not (self.peek() == "\n" and self.text[self.position - 1] != "\\"):
                    self.position += 1
                continue
            commands.append(self.command(nested))

    def command(self, nested):
        command = {"line": self.line(), "words": [], "nested": [], "variables": []}
        while True:
            while self.peek() in (" ", "\t") or self.text.startswith("\\\n", self.position):
                self.position += 2 if self.peek() == "\\" else 1
            character = self.peek()
            if not character or character in SEPARATORS or (nested and character == "]"):
                return command
            command["words"].append(self.word(command, nested))

    def word(self, command, nested):
        if self.peek() == "{":
            return self.braced()
        quoted = self.peek() == '"'
        if quoted:
            self.position += 1
        text = ""
        while True:
            character = self.peek()
            if not character:
                if quoted:
                    raise SdcError(f"line {command['line']}: quote not closed")
                return text
            if quoted and character == '"':
                self.position += 1
                return text
            if not quoted and (character in " \t" + SEPARATORS or (nested and character == "]")
                               or self.text.startswith("\\\n", self.position)):
                return text
            if character == "\\":
                text += self.text[self.position:self.position + 2]
                self.position += 2
            elif character == "[":
                self.position += 1
                command["nested"].extend(self.script(nested=True))
                text += "[...]"
            elif character == "$":
                match = re.compile(r"\$(\{[^}]*\}|[\w:]+)").match(self.text, self.position)
                if not match:
                    text += character
                    self.position += 1
                    continue
                command["variables"].append(match.group(1))
                text += match.group(0)
                self.position = match.end()
            else:
                text += character
                self.position += 1

    def braced(self):
        start = self.position
        depth = 0
        while True:
            character = self.peek()
            if not character:
                raise SdcError(f"line {self.line()}: brace not closed")
            if character == "\\":
                self.position += 2
                continue
            self.position += 1
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
                if depth == 0:
                    return self.text[start + 1:self.position - 1]


def check_command(command, allowed, faults, counts):
    words = command["words"]
    if not words:
        return
    name = words[0]
    counts[name] = counts.get(name, 0) + 1
    where = f"line {command['line']}"
    if name == "source":
        faults.append(f"{where}: sources another file ({' '.join(words[1:])})")
    elif name not in allowed:
        faults.append(f"{where}: {name} is no SDC command")
    elif name == "set" and words[1:2] != ["sdc_version"]:
        faults.append(f"{where}: sets a Tcl variable ({' '.join(words[1:2])})")
    for variable in command["variables"]:
        faults.append(f"{where}: substitutes the variable {variable}, which the file does not hold")
    for word in words[1:]:
        if FILE_NAME.search(word):
            faults.append(f"{where}: names a file ({word})")
    for inner in command["nested"]:
        check_command(inner, OBJECT_COMMANDS, faults, counts)


def check_sdc(path):
    text = path.read_text()
    if not text.strip():
        raise SdcError("empty")
    faults = []
    counts = {}
    for command in Parser(text).script():
        check_command(command, SDC_COMMANDS, faults, counts)
    for needed in ("set_units", "current_design", "create_clock", "set_input_delay", "set_output_delay"):
        if needed not in counts:
            faults.append(f"holds no {needed}")
    return faults, counts


def run_sdc(args):
    failed = False
    for path in args.files:
        try:
            faults, counts = check_sdc(path)
        except (OSError, SdcError) as error:
            faults, counts = [str(error)], {}
        if faults:
            failed = True
            for fault in faults:
                print(f"handoff_compare: {path}: {fault}")
        else:
            delays = counts.get("set_input_delay", 0) + counts.get("set_output_delay", 0)
            print(f"handoff_compare: {path} stands alone: {sum(counts.values())} commands, {delays} port delays")
    return 1 if failed else 0


# ---------------------------------------------------------------- slack

SIDES = {"max": "setup", "min": "hold"}
# slack is read and written to 1 fs, so a difference of exactly a tolerance may show a little over it
ROUNDING_PS = 1e-6
SLACK_TEXT = re.compile(r"^(-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?) ns\b")


def read_slacks(path):
    if not path.is_file() or path.stat().st_size == 0:
        raise SdcError(f"{path} is missing or empty")
    slacks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 4 or fields[0] not in SIDES or fields[1] not in ("0", "1"):
            raise SdcError(f"{path}:{number}: unparsed line: {line}")
        slacks[(fields[0], fields[3])] = (fields[1] == "1", float(fields[2]))
    return slacks


def worst(slacks, side, port=None):
    values = [slack for (where, _), (is_port, slack) in slacks.items()
              if where == side and (port is None or is_port == port)]
    return min(values) if values else None


def report_section(report, path, *keys):
    node = report
    for key in keys:
        if not isinstance(node, dict) or key not in node:
            raise SdcError(f"{path} has no {'.'.join(keys)}")
        node = node[key]
    return node


def run_slack(args):
    try:
        report = json.loads(args.report.read_text())
    except (OSError, ValueError) as error:
        print(f"handoff_compare: {args.report}: {error}")
        return 1
    rows = []
    faults = []
    endpoint_lines = []
    try:
        figures = report_section(report, args.report, "figures")
        items = {item["name"]: item for item in report_section(report, args.report, "checks", "slack", "items")}
    except (SdcError, KeyError, TypeError) as error:
        print(f"handoff_compare: {error}")
        return 1

    reported = set()
    for name in items:
        match = re.fullmatch(r"(setup|hold)/(\w+)/(\w+)", name)
        if match:
            reported.add((match.group(2), match.group(3)))
    wanted = {(mode, corner) for mode in args.modes for corner in args.corners}
    for mode, corner in sorted(reported - wanted):
        faults.append(f"sign-off reports {mode} at {corner}, for which the hand-off has no constraints")
    for mode, corner in sorted(wanted - reported):
        faults.append(f"{args.report} has no slack items for {mode} at {corner}")

    def item_slack(name):
        text = items[name].get("text", "")
        match = SLACK_TEXT.match(text)
        if not match:
            raise SdcError(f"{args.report}: unparsed slack item {name}: {text}")
        return float(match.group(1))

    for mode in args.modes:
        for corner in args.corners:
            stem = f"{args.level}_{mode}_{corner.lower()}"
            try:
                written = read_slacks(args.work / f"{stem}.tsv")
                readback = read_slacks(args.work / f"{stem}.readback.tsv")
            except SdcError as error:
                faults.append(str(error))
                continue

            for side, check in SIDES.items():
                figure = f"{check}_slack_{mode}_{corner}_ns"
                compared = [(f"worst {check}", figure, None), (check, f"{check}/{mode}/{corner}", False),
                             (f"output {check}", f"output_{check}/{mode}/{corner}", True)]
                for label, key, port in compared:
                    measured = worst(readback, side, port)
                    try:
                        if port is None:
                            if key not in figures:
                                raise SdcError(f"{args.report} has no figure {key}")
                            signed = float(figures[key])
                        elif key in items:
                            signed = item_slack(key)
                        elif measured is None:
                            continue
                        else:
                            raise SdcError(f"{args.report} has no slack item {key}, and the readback has such endpoints")
                    except SdcError as error:
                        faults.append(str(error))
                        continue
                    if measured is None:
                        faults.append(f"{mode} {corner} {label}: sign-off reports {signed:.6f} ns, the readback has no such endpoint")
                        continue
                    difference = (measured - signed) * 1000.0
                    verdict = "ok" if abs(difference) <= args.tolerance_ps + ROUNDING_PS else "FAIL"
                    if verdict != "ok":
                        faults.append(f"{mode} {corner} {label}: hand-off {measured:.6f} ns, sign-off {signed:.6f} ns")
                    rows.append((mode, corner, label, f"{signed:.6f}", f"{measured:.6f}", f"{difference:+.3f}", verdict))

            only_written = sorted(key for key in written if key not in readback)
            only_read = sorted(key for key in readback if key not in written)
            for side, name in only_written[:5]:
                faults.append(f"{mode} {corner}: {name} ({SIDES[side]}) is timed with the source constraints but not read back")
            for side, name in only_read[:5]:
                faults.append(f"{mode} {corner}: {name} ({SIDES[side]}) is timed read back but not with the source constraints")
            largest = max((abs(readback[key][1] - written[key][1]) * 1000.0 for key in written if key in readback), default=0.0)
            if largest > args.endpoint_tolerance_ps + ROUNDING_PS:
                faults.append(f"{mode} {corner}: an endpoint differs by {largest:.3f} ps from the session that wrote the file")
            counts = {side: sum(1 for key in readback if key[0] == side) for side in SIDES}
            endpoint_lines.append(f"{mode:<6} {corner:<6} {counts['max']:>8} {counts['min']:>8} {largest:>12.3f}")

    lines = [f"{args.level}: hand-off constraints read back in a fresh timing session",
             "",
             f"The readback reads {args.level}.v, {args.level}_CORNER.spef and {args.level}_MODE_CORNER.sdc",
             "of this folder, with the kit's Liberty as sign-off reads it (see MANIFEST.txt). Slack",
             f"is in ns, the difference in ps, and each figure must lie within {args.tolerance_ps:g} ps of sign-off.",
             "",
             f"{'mode':<6} {'corner':<6} {'check':<14} {'sign-off':>10} {'hand-off':>10} {'diff ps':>8}  result"]
    for row in rows:
        lines.append(f"{row[0]:<6} {row[1]:<6} {row[2]:<14} {row[3]:>10} {row[4]:>10} {row[5]:>8}  {row[6]}")
    lines += ["",
              "Every endpoint against the session that wrote the file from the project's constraints,",
              f"which times the same netlist, views and parasitics, so each must lie within {args.endpoint_tolerance_ps:g} ps:",
              "",
              f"{'mode':<6} {'corner':<6} {'setup':>8} {'hold':>8} {'largest ps':>12}"] + endpoint_lines
    lines += [""] + [f"fault: {fault}" for fault in faults]
    lines.append(f"result: {'FAIL' if faults else 'PASS'}")
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    sdc = commands.add_parser("sdc", help="hold written SDC files to the standard commands, with nothing outside them")
    sdc.add_argument("files", nargs="+", type=Path)

    slack = commands.add_parser("slack", help="compare the readback with the sign-off report")
    slack.add_argument("--level", required=True)
    slack.add_argument("--report", required=True, type=Path)
    slack.add_argument("--work", required=True, type=Path, help="folder of the sessions' endpoint slacks")
    slack.add_argument("--modes", nargs="+", required=True)
    slack.add_argument("--corners", nargs="+", required=True)
    slack.add_argument("--tolerance-ps", type=float, default=1.0, help="against the sign-off report")
    slack.add_argument("--endpoint-tolerance-ps", type=float, default=0.01, help="against the writing session")
    slack.add_argument("--out", required=True, type=Path)

    args = parser.parse_args()
    return run_sdc(args) if args.command == "sdc" else run_slack(args)


if __name__ == "__main__":
    sys.exit(main())
