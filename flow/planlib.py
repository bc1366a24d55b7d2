"""LEF and netlist queries shared by the floorplan and pin scripts."""

import math
import re


class Lefs:
    def __init__(self, paths):
        self.sizes = {}
        self.classes = {}
        self.inputs = {}
        self.directions = {}
        self.pitches = {}
        self.site = None
        for path in paths:
            self._read(path)

    def _read(self, path):
        macro = None
        layer = None
        site = None
        pin_name = None
        pin_direction = None
        pin_use = None
        with open(path, errors="replace") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO":
                    macro = words[1]
                    self.inputs[macro] = 0
                elif key == "LAYER" and macro is None and len(words) == 2:
                    layer = words[1]
                elif key == "SITE" and macro is None and len(words) == 2:
                    site = words[1]
                elif key == "PITCH" and layer and macro is None:
                    self.pitches.setdefault(layer, float(words[1]))
                elif key == "SIZE" and macro:
                    self.sizes[macro] = (float(words[1]), float(words[3]))
                elif key == "SIZE" and site and self.site is None and site.startswith("asap7sc7p5t"):
                    self.site = (float(words[1]), float(words[3]))
                elif key == "CLASS" and macro:
                    self.classes.setdefault(macro, words[1])
                elif key == "PIN" and macro:
                    pin_name = words[1]
                    pin_direction = None
                    pin_use = "SIGNAL"
                elif key == "DIRECTION" and macro:
                    pin_direction = words[1]
                    self.directions.setdefault(macro, {})[pin_name] = pin_direction
                elif key == "USE" and macro and pin_direction:
                    pin_use = words[1]
                elif key == "END" and macro and len(words) == 2 and words[1] != macro:
                    if pin_direction == "INPUT" and pin_use in ("SIGNAL", "CLOCK"):
                        self.inputs[macro] += 1
                    pin_direction = None
                elif key == "END" and len(words) == 2 and words[1] == macro:
                    macro = None
                elif key == "END" and len(words) == 2 and words[1] == site:
                    site = None

    def size(self, master):
        return self.sizes[master]

    def area(self, master):
        width, height = self.sizes[master]
        return width * height

    def pitch(self, layer):
        return self.pitches[layer]

    def is_block(self, master):
        return self.classes.get(master) == "BLOCK"


class Netlist:
    """Leaf instances and ports of one module of a gate netlist, hierarchy flattened."""

    def __init__(self, path, module):
        self.modules = {}
        name = None
        statement = ""
        with open(path) as handle:
            for line in handle:
                stripped = line.strip()
                if name is None:
                    if stripped.startswith("module "):
                        name = re.match(r"module\s+\\?([\w$]+)", stripped).group(1)
                        self.modules[name] = ({}, {})
                        statement = ""
                    continue
                if stripped.startswith("endmodule"):
                    name = None
                    continue
                statement += " " + stripped
                if not statement.rstrip().endswith((";", "(")):
                    continue
                self._statement(statement.strip(), *self.modules[name])
                statement = ""
        if module not in self.modules:
            raise SystemExit(f"netlist: module {module} not found in {path}")
        self.ports = self.modules[module][0]
        self.instances = {}
        self._flatten(module, "")

    def _statement(self, text, ports, instances):
        port = re.match(r"(input|output|inout)\s+(?:wire\s+|logic\s+)?(?:\[(\d+):(\d+)\]\s*)?(.+);", text)
        if port:
            width = abs(int(port.group(2)) - int(port.group(3))) + 1 if port.group(2) else 1
            for name in port.group(4).split(","):
                ports[name.strip()] = (port.group(1), width)
            return
        cell = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*(?:#\(.*\))?\s*\($", text)
        if cell and cell.group(1) not in ("module", "assign", "wire", "reg"):
            instances[cell.group(2).lstrip("\\")] = cell.group(1)

    def _flatten(self, module, prefix):
        for name, master in self.modules[module][1].items():
            if master in self.modules:
                self._flatten(master, f"{prefix}{name}/")
            else:
                self.instances[prefix + name] = master

    def cell_area(self, lefs, exclude_pattern):
        """Standard-cell area, and what swapping flops for scan flops adds."""
        std = 0.0
        delta = 0.0
        for name, master in self.instances.items():
            if master not in lefs.sizes or lefs.is_block(master):
                continue
            std += lefs.area(master)
            twin = scan_twin(master)
            if twin and twin in lefs.sizes and not re.search(exclude_pattern, name):
                delta += lefs.area(twin) - lefs.area(master)
        return {"std": std, "scan_delta": delta}

    def instances_of(self, master, pattern):
        """Instances of one master, keyed by the index that the pattern captures."""
        found = {}
        for name, cell in self.instances.items():
            if cell != master:
                continue
            match = re.search(pattern, name)
            if match:
                found[int(match.group(1))] = name
        return found

    def banks(self, master, pattern):
        return self.instances_of(master, pattern)


def scan_twin(master):
    match = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", master)
    if not match:
        return None
    return f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"


def hold_room(lefs, macro, height):
    """Width of the strip in front of a macro's pins that keeps room for hold buffers."""
    need = lefs.inputs[macro["master"]] * macro["hold_buffers_per_input"] * lefs.area(macro["hold_buffer_master"])
    free = macro["hold_room_fill_pct"] / 100.0
    site_w = lefs.site[0]
    return math.ceil(need / (height * free) / site_w) * site_w


def tap_area(lefs, taps, pieces):
    """Taps and end caps for row pieces given as (width, rows)."""
    tap = lefs.area(taps["master"])
    count = 0
    for width, rows in pieces:
        if width <= 0 or rows <= 0:
            continue
        count += rows * (2 + math.ceil(width / (2 * taps["distance_um"])))
    return count * tap


def lcm_um(first, second):
    a = round(first * 1000)
    b = round(second * 1000)
    return a * b // math.gcd(a, b) / 1000.0


def tcl_value(value):
    if isinstance(value, dict):
        return "{" + " ".join(f"{key} {tcl_value(item)}" for key, item in value.items()) + "}"
    if isinstance(value, (list, tuple)):
        return "{" + " ".join(tcl_value(item) for item in value) + "}"
    if isinstance(value, bool):
        return "1" if value else "0"
    if isinstance(value, float):
        return f"{value:.4f}".rstrip("0").rstrip(".") if value != int(value) else f"{value:.1f}"
    text = str(value)
    if re.fullmatch(r"[\w.\-]+", text):
        return text
    return "{" + text + "}"


def tcl_dict(name, data):
    return f"set {name} {tcl_value(data)}\n"
