"""Readers for the LEF, DEF and Verilog netlists that the check scripts share."""

import os
import re


class CannotRun(Exception):
    """An input is missing or cannot be read, so the check can't give a verdict."""


def platform_lefs():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CannotRun("FLOW_HOME is not set and no LEF was given")
    lef = os.path.join(flow_home, "platforms", "asap7", "lef")
    names = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_64x64.lef"]
    return [os.path.join(lef, name) for name in names]


def read_text(path):
    try:
        with open(path, errors="replace") as handle:
            return handle.read()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = None
        self.height = None
        self.pins = {}

    @property
    def area(self):
        return self.width * self.height

    def inputs(self):
        return [pin for pin, (direction, use) in self.pins.items()
                if direction == "INPUT" and use not in ("POWER", "GROUND")]

    def outputs(self):
        return [pin for pin, (direction, use) in self.pins.items() if direction == "OUTPUT"]


def read_lef(paths):
    """Return {master name: Master} with class, size and signal pins."""
    masters = {}
    for path in paths:
        master = None
        pin = None
        depth = 0
        for number, line in enumerate(read_text(path).splitlines(), 1):
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword in ("MACRO", "SITE") and len(words) == 2 and master is None:
                master = Master(words[1])
                if keyword == "SITE":
                    master.kind = "SITE"
                masters[master.name] = master
                continue
            if master is None:
                continue

            # nested PORT and OBS blocks end with a bare END
            if keyword in ("PORT", "OBS"):
                depth += 1
            elif keyword == "END" and len(words) == 1:
                depth = max(depth - 1, 0)
            elif keyword == "END" and pin is not None and words[1] == pin:
                pin = None
            elif keyword == "END" and words[1] == master.name:
                if master.width is None:
                    raise CannotRun(f"{path}:{number}: macro {master.name} has no SIZE")
                master = None
            elif depth:
                continue
            elif keyword == "PIN":
                pin = words[1]
                master.pins[pin] = ["", ""]
            elif pin is not None and keyword in ("DIRECTION", "USE"):
                master.pins[pin][0 if keyword == "DIRECTION" else 1] = words[1]
            elif pin is None and keyword == "CLASS" and master.kind != "SITE":
                master.kind = " ".join(word for word in words[1:] if word != ";")
            elif pin is None and keyword == "SIZE":
                try:
                    master.width = float(words[1])
                    master.height = float(words[3])
                except (IndexError, ValueError):
                    raise CannotRun(f"{path}:{number}: unparsed SIZE line")
    return masters


class Component:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.status = "UNPLACED"
        self.x = None
        self.y = None
        self.orient = "N"
        self.halo = None


class Pin:
    def __init__(self, name):
        self.name = name
        self.net = name
        self.direction = ""
        self.use = "SIGNAL"
        self.layers = []
        self.shapes = []
        self.location = None


def unescape(name):
    return name.replace("\\", "")


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise CannotRun(f"{where}: expected a number, found '{text}'")


def section(text, name, path, required=True):
    match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.S | re.M)
    if match is None:
        if required:
            raise CannotRun(f"{path}: no {name} section")
        return []
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip()]


def points(text):
    return [(float(x), float(y)) for x, y in re.findall(r"\(\s*(-?[\d.]+)\s+(-?[\d.]+)\s*\)", text)]


class Def:
    """The parts of a DEF file that the checks use, in microns."""

    def __init__(self, path, parts=("components", "pins", "nets", "rows", "blockages")):
        self.path = path
        text = read_text(path)
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        if units is None:
            raise CannotRun(f"{path}: no UNITS DISTANCE MICRONS line")
        self.scale = 1.0 / int(units.group(1))
        design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
        self.design = design.group(1) if design else ""

        die = re.search(r"^\s*DIEAREA\s+([^;]*);", text, re.M)
        corners = points(die.group(1)) if die else []
        if len(corners) < 2:
            raise CannotRun(f"{path}: no DIEAREA")
        xs = [x * self.scale for x, _ in corners]
        ys = [y * self.scale for _, y in corners]
        self.die = (min(xs), min(ys), max(xs), max(ys))

        self.components = {}
        self.pins = {}
        self.nets = {}
        self.rows = []
        self.blockages = []
        if "components" in parts:
            self.read_components(section(text, "COMPONENTS", path))
        if "pins" in parts:
            self.read_pins(section(text, "PINS", path, required=False))
        if "nets" in parts:
            self.read_nets(section(text, "NETS", path, required=False))
        if "rows" in parts:
            self.read_rows(text)
        if "blockages" in parts:
            self.read_blockages(section(text, "BLOCKAGES", path, required=False))

    def read_components(self, statements):
        for statement in statements:
            words = statement.split()
            if words[0] != "-" or len(words) < 3:
                raise CannotRun(f"{self.path}: unparsed component '{statement[:60]}'")
            component = Component(unescape(words[1]), words[2])
            placed = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?[\d.]+)\s+(-?[\d.]+)\s*\)\s*(\w+)", statement)
            if placed:
                component.status = placed.group(1)
                component.x = float(placed.group(2)) * self.scale
                component.y = float(placed.group(3)) * self.scale
                component.orient = placed.group(4)
            halo = re.search(r"\+\s*HALO\s+(?:SOFT\s+)?(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", statement)
            if halo:
                component.halo = tuple(int(value) * self.scale for value in halo.groups())
            self.components[component.name] = component

    def read_pins(self, statements):
        for statement in statements:
            words = statement.split()
            if words[0] != "-" or len(words) < 2:
                raise CannotRun(f"{self.path}: unparsed pin '{statement[:60]}'")
            pin = Pin(unescape(words[1]))
            fields = re.split(r"\s\+\s*", " " + statement)
            for field in fields[1:]:
                parts = field.split()
                if not parts:
                    continue
                if parts[0] == "NET":
                    pin.net = unescape(parts[1])
                elif parts[0] == "DIRECTION":
                    pin.direction = parts[1]
                elif parts[0] == "USE":
                    pin.use = parts[1]
                elif parts[0] == "LAYER":
                    pin.layers.append(parts[1])
                    pin.shapes.append([(x * self.scale, y * self.scale) for x, y in points(field)])
                elif parts[0] in ("PLACED", "FIXED", "COVER"):
                    location = points(field)
                    if location:
                        x, y = location[0]
                        pin.location = (x * self.scale, y * self.scale, parts[-1])
            self.pins[pin.name] = pin

    def read_nets(self, statements):
        for statement in statements:
            words = statement.split(None, 2)
            if words[0] != "-" or len(words) < 2:
                raise CannotRun(f"{self.path}: unparsed net '{statement[:60]}'")
            head = re.split(r"\s\+\s", statement, maxsplit=1)[0]
            members = re.findall(r"\(\s*(\S+)\s+(\S+?)\s*(?:\+\s*SYNTHESIZED\s*)?\)", head)
            self.nets[unescape(words[1])] = [(unescape(owner), unescape(pin)) for owner, pin in members]

    def read_rows(self, text):
        pattern = r"^\s*ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\w+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)"
        for name, site, x, y, orient, count_x, count_y, step_x, step_y in re.findall(pattern, text, re.M):
            self.rows.append((name, site, int(x) * self.scale, int(y) * self.scale, orient,
                              int(count_x), int(count_y), int(step_x) * self.scale, int(step_y) * self.scale))

    def read_blockages(self, statements):
        for statement in statements:
            kind = "PLACEMENT" if re.match(r"-\s*PLACEMENT", statement) else "LAYER"
            for box in re.findall(r"RECT\s*(\([^)]*\)\s*\([^)]*\))", statement):
                (x0, y0), (x1, y1) = points(box)
                rect = (min(x0, x1) * self.scale, min(y0, y1) * self.scale,
                        max(x0, x1) * self.scale, max(y0, y1) * self.scale)
                self.blockages.append((kind, rect))


def instances_of_netlist(path):
    """Return [(master, instance)] of a flat structural Verilog netlist."""
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, re.S)
    if not modules:
        raise CannotRun(f"{path}: no module")
    keywords = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "logic"}
    instances = []
    for _, body in modules:
        for statement in body.split(";"):
            match = re.match(r"\s*(\\\S+|\w+)\s*(#\s*\(.*?\)\s*)?(\\\S+|\w+)\s*(\[[^\]]*\])?\s*\(", statement, re.S)
            if match is None:
                continue
            if match.group(1) in keywords:
                continue
            instances.append((match.group(1), match.group(3).lstrip("\\")))
    return instances


def read_instances(path):
    """Return [(master, instance)] from a DEF or a flat Verilog netlist."""
    if path.endswith(".def"):
        design = Def(path, parts=("components",))
        return [(component.master, component.name) for component in design.components.values()]
    if path.endswith(".v"):
        return instances_of_netlist(path)
    raise CannotRun(f"{path}: neither a .def nor a .v file")


def is_spare(name):
    """A cell of the spare groups, used or not, which the spare stage names spare_<group>_<kind>_<index>."""
    return name.startswith("spare_")


def standard_cell(master):
    """A logic cell: class CORE, but not a filler, decap or tap."""
    return master.kind.startswith("CORE") and "SPACER" not in master.kind and "WELLTAP" not in master.kind
