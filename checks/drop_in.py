#!/usr/bin/env python3
"""A grade's abstract must match the released abstract, so that either grade drops into the same slot."""

import argparse
import collections
import decimal
import math
import re
import sys

from readers import CannotRun, read_text

COMMENT = re.compile(r"(^|\s)#.*")
SUPPLY_USES = ("POWER", "GROUND")

# Statements outside a MACRO that say nothing about the abstract's shape
HEADER = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "NOWIREEXTENSIONATPIN",
          "MANUFACTURINGGRID", "CLEARANCEMEASURE", "USEMINSPACING")
MACRO_OTHER = ("FOREIGN", "SYMMETRY", "SITE", "SOURCE", "EEQ", "LEQ", "PROPERTY", "FIXEDMASK")


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = ""
        self.use = "SIGNAL"
        self.ports = []

    @property
    def supply(self):
        return self.use in SUPPLY_USES


class Abstract:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.macro = None
        self.kind = ""
        self.origin = (decimal.Decimal(0), decimal.Decimal(0))
        self.size = None
        self.pins = {}
        self.obstruction_layers = []


class Reader:
    def __init__(self, path):
        self.path = path
        self.lines = self.statements(read_text(path))
        self.number = 0

    @staticmethod
    def statements(text):
        for number, line in enumerate(text.splitlines(), 1):
            words = COMMENT.sub("", line).split()
            if words:
                yield number, words

    def next(self, block):
        try:
            self.number, words = next(self.lines)
        except StopIteration:
            raise CannotRun(f"{self.path}: ends inside {block}")
        return words

    def fail(self, text):
        raise CannotRun(f"{self.path}:{self.number}: {text}")

    def statement(self, words, block):
        if words[-1] != ";":
            self.fail(f"'{' '.join(words)}' in {block} does not end with ' ;'")
        return words[1:-1]

    def value(self, text):
        try:
            value = decimal.Decimal(text)
        except decimal.InvalidOperation:
            value = None
        if value is None or not value.is_finite():
            self.fail(f"expected a number, found '{text}'")
        return value

    def read(self):
        abstract = Abstract(self.path)
        macros = []
        for self.number, words in self.lines:
            keyword = words[0]
            if keyword in HEADER:
                self.statement(words, "the header")
            elif keyword == "UNITS" and len(words) == 1:
                abstract.units = self.read_units()
            elif keyword in ("PROPERTYDEFINITIONS", "SITE"):
                self.skip_block(words)
            elif keyword == "MACRO" and len(words) == 2:
                macros.append(words[1])
                if len(macros) > 1:
                    self.fail(f"a second MACRO {words[1]} after {macros[0]}, but an abstract holds one")
                self.read_macro(abstract, words[1])
            elif words == ["END", "LIBRARY"]:
                break
            else:
                self.fail(f"'{' '.join(words)}' is not understood outside a MACRO")

        if abstract.macro is None:
            raise CannotRun(f"{self.path}: no MACRO")
        if abstract.units is None:
            raise CannotRun(f"{self.path}: no UNITS DATABASE MICRONS, so places cannot be rounded")
        return abstract

    def read_units(self):
        units = None
        while True:
            words = self.next("UNITS")
            if words == ["END", "UNITS"]:
                return units
            body = self.statement(words, "UNITS")
            if words[0] == "DATABASE":
                if len(body) != 2 or body[0] != "MICRONS" or not body[1].isdigit() or int(body[1]) == 0:
                    self.fail(f"'{' '.join(words)}' is not DATABASE MICRONS <units> ;")
                units = int(body[1])

    def skip_block(self, words):
        end = ["END", words[-1]]
        while self.next(words[0]) != end:
            pass

    def read_macro(self, abstract, name):
        abstract.macro = name
        block = f"MACRO {name}"
        while True:
            words = self.next(block)
            keyword = words[0]
            if words == ["END", name]:
                break
            elif keyword == "PIN" and len(words) == 2:
                if words[1] in abstract.pins:
                    self.fail(f"PIN {words[1]} a second time")
                abstract.pins[words[1]] = self.read_pin(words[1])
            elif keyword == "OBS" and len(words) == 1:
                self.read_obstructions(abstract)
            elif keyword == "CLASS":
                abstract.kind = " ".join(self.statement(words, block))
            elif keyword == "ORIGIN":
                body = self.statement(words, block)
                if len(body) != 2:
                    self.fail(f"'{' '.join(words)}' is not ORIGIN <x> <y> ;")
                abstract.origin = (self.value(body[0]), self.value(body[1]))
            elif keyword == "SIZE":
                body = self.statement(words, block)
                if len(body) != 3 or body[1] != "BY":
                    self.fail(f"'{' '.join(words)}' is not SIZE <width> BY <height> ;")
                abstract.size = (self.value(body[0]), self.value(body[2]))
            elif keyword in MACRO_OTHER:
                self.statement(words, block)
            else:
                self.fail(f"'{' '.join(words)}' is not understood in {block}")
        if abstract.size is None:
            self.fail(f"{block} has no SIZE")

    # Any other statement in a PIN stops the check, because a shape or rule that is not compared
    # (an antenna area, a MUSTJOIN) would otherwise pass unseen.
    def read_pin(self, name):
        pin = Pin(name)
        block = f"PIN {name}"
        while True:
            words = self.next(block)
            keyword = words[0]
            if words == ["END", name]:
                return pin
            elif keyword == "DIRECTION":
                pin.direction = " ".join(self.statement(words, block))
            elif keyword == "USE":
                pin.use = " ".join(self.statement(words, block))
            elif keyword == "SHAPE":
                self.statement(words, block)
            elif keyword == "PORT" and len(words) == 1:
                pin.ports.append(self.read_port(block))
            else:
                self.fail(f"'{' '.join(words)}' is not understood in {block}")

    def read_port(self, block):
        block = f"a PORT of {block}"
        layer = None
        shapes = []
        while True:
            words = self.next(block)
            keyword = words[0]
            if words == ["END"]:
                return shapes
            elif keyword == "LAYER":
                layer = " ".join(self.statement(words, block))
            elif keyword == "CLASS":
                self.statement(words, block)
            elif keyword in ("RECT", "POLYGON", "VIA"):
                shapes.append(self.read_shape(words, layer, block))
            else:
                self.fail(f"'{' '.join(words)}' is not understood in {block}")

    def read_obstructions(self, abstract):
        layer = None
        while True:
            words = self.next("OBS")
            keyword = words[0]
            if words == ["END"]:
                return
            elif keyword == "LAYER":
                layer = " ".join(self.statement(words, "OBS"))
                if layer not in abstract.obstruction_layers:
                    abstract.obstruction_layers.append(layer)
            elif keyword in ("RECT", "POLYGON", "VIA"):
                self.read_shape(words, layer, "OBS")
            else:
                self.fail(f"'{' '.join(words)}' is not understood in OBS")

    def read_shape(self, words, layer, block):
        """Return (layer, kind, mask, coordinates in microns, via name)."""
        body = self.statement(words, block)
        keyword = words[0]
        mask = ""
        if body[:1] == ["MASK"]:
            if len(body) < 2:
                self.fail(f"'{' '.join(words)}' gives no mask number")
            mask = body[1]
            body = body[2:]
        via = ""
        if keyword == "VIA":
            if len(body) != 3:
                self.fail(f"'{' '.join(words)}' is not VIA <x> <y> <via> ;")
            via = body[2]
            body = body[:2]
            layer = ""
        elif layer is None:
            self.fail(f"{keyword} before any LAYER in {block}")
        coordinates = [self.value(text) for text in body]
        if keyword == "RECT":
            if len(coordinates) != 4:
                self.fail(f"'{' '.join(words)}' is not RECT <x0> <y0> <x1> <y1> ;")
            x0, y0, x1, y1 = coordinates
            coordinates = [min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)]
        elif keyword == "POLYGON" and (len(coordinates) < 6 or len(coordinates) % 2):
            self.fail(f"'{' '.join(words)}' gives no polygon of three or more points")
        return (layer, keyword, mask, tuple(coordinates), via)


class Grid:
    """Rounds microns to the database unit and prints them back."""

    def __init__(self, units):
        self.units = units
        self.digits = max(0, math.ceil(math.log10(units)))

    def round(self, value):
        return int((value * self.units).to_integral_value(rounding=decimal.ROUND_HALF_UP))

    def text(self, value):
        return "0" if value == 0 else f"{value / self.units:.{self.digits}f}"

    def pair(self, values):
        return " ".join(self.text(self.round(value)) for value in values)

    def place(self, pin):
        ports = []
        for shapes in pin.ports:
            rounded = [(layer, kind, mask, tuple(self.round(value) for value in coordinates), via)
                       for layer, kind, mask, coordinates, via in shapes]
            ports.append(tuple(sorted(rounded)))
        return sorted(ports)

    def shape_text(self, shape):
        layer, kind, mask, coordinates, via = shape
        head = f"VIA {via}" if kind == "VIA" else layer
        if kind == "POLYGON":
            head += " POLYGON"
        if mask:
            head += f" MASK {mask}"
        return f"{head} ({' '.join(self.text(value) for value in coordinates)})"

    def shapes_text(self, shapes, shown=2):
        if not shapes:
            return "nothing"
        text = ", ".join(self.shape_text(shape) for shape in shapes[:shown])
        if len(shapes) > shown:
            text += f" and {len(shapes) - shown} more"
        return text


def place_fault(grid, name, reference, candidate, verb):
    first = grid.place(reference)
    second = grid.place(candidate)
    if first == second:
        return None
    first_shapes = collections.Counter(shape for port in first for shape in port)
    second_shapes = collections.Counter(shape for port in second for shape in port)
    gone = sorted((first_shapes - second_shapes).elements())
    new = sorted((second_shapes - first_shapes).elements())
    if not gone and not new:
        return f"{name} has the same shapes, but in {len(second)} PORT blocks instead of {len(first)}"
    return f"{name} {verb}: {grid.shapes_text(gone)} -> {grid.shapes_text(new)}"


class Report:
    def __init__(self, shown):
        self.shown = shown
        self.failures = []
        self.faults = 0

    def line(self, name, text, faults=()):
        print(f"{name:<14} {text}{'   FAIL' if faults else ''}")
        for fault in faults[:self.shown]:
            print(f"{'':<14} {fault}")
        if len(faults) > self.shown:
            print(f"{'':<14} and {len(faults) - self.shown} more")
        if faults:
            self.failures.append(name)
            self.faults += len(faults)


def compare_outline(reference, candidate, grid, report):
    faults = []
    if candidate.units != reference.units:
        faults.append(f"UNITS DATABASE MICRONS {reference.units} -> {candidate.units}")
    if candidate.macro != reference.macro:
        faults.append(f"MACRO {reference.macro} -> {candidate.macro}")
    if candidate.kind != reference.kind:
        faults.append(f"CLASS {reference.kind or '(none)'} -> {candidate.kind or '(none)'}")
    origin = [grid.pair(abstract.origin) for abstract in (reference, candidate)]
    if origin[0] != origin[1]:
        faults.append(f"ORIGIN {origin[0]} -> {origin[1]}")
    size = [grid.pair(abstract.size).replace(" ", " BY ") for abstract in (reference, candidate)]
    if size[0] != size[1]:
        faults.append(f"SIZE {size[0]} -> {size[1]}")
    report.line("outline", f"MACRO {reference.macro}, CLASS {reference.kind or '(none)'}, ORIGIN {origin[0]}, "
                f"SIZE {size[0]}" + ("" if faults else " alike"), faults)


def compare_names(reference, candidate, report):
    missing = [name for name in reference.pins if name not in candidate.pins]
    extra = [name for name in candidate.pins if name not in reference.pins]
    faults = [f"pin {name} is missing" for name in missing] + [f"pin {name} is extra" for name in extra]
    common = len(reference.pins) - len(missing)
    report.line("pin names", f"{common} in both, {len(missing)} missing, {len(extra)} extra", faults)


def compare_kinds(reference, candidate, report):
    faults = []
    common = [name for name in reference.pins if name in candidate.pins]
    for name in common:
        first, second = reference.pins[name], candidate.pins[name]
        if first.direction != second.direction:
            faults.append(f"pin {name} DIRECTION {first.direction or '(none)'} -> {second.direction or '(none)'}")
        if first.use != second.use:
            faults.append(f"pin {name} USE {first.use} -> {second.use}")
    report.line("directions", f"{len(common)} pins compared in DIRECTION and USE" + ("" if faults else ", alike"),
                faults)


def compare_places(reference, candidate, grid, report):
    faults = []
    layers = collections.Counter()
    signals = [name for name, pin in reference.pins.items() if not pin.supply and name in candidate.pins]
    for name in signals:
        pin = reference.pins[name]
        layers.update(shape[0] or f"VIA {shape[4]}" for port in pin.ports for shape in port)
        if not pin.ports:
            faults.append(f"pin {name} has no PORT in the reference")
        fault = place_fault(grid, f"pin {name}", pin, candidate.pins[name], "moved")
        if fault:
            faults.append(fault)
    shapes = ", ".join(f"{count} shapes on {layer}" for layer, count in sorted(layers.items()))
    report.line("pin places", f"{len(signals)} signal pins with {shapes or 'no shapes'}, rounded to "
                f"1/{grid.units} um" + ("" if faults else ", alike"), faults)


def compare_supplies(reference, candidate, grid, layer, report):
    faults = []
    counts = []
    supplies = [name for name, pin in reference.pins.items() if pin.supply]
    if not supplies:
        faults.append(f"the reference has no pin of USE {' or '.join(SUPPLY_USES)}")
    for name in supplies:
        pin = reference.pins[name]
        straps = sum(1 for port in pin.ports for shape in port if shape[0] == layer)
        counts.append(f"{name} {straps}")
        if not straps:
            faults.append(f"{name} has no {layer} shape in the reference")
        if name not in candidate.pins:
            faults.append(f"{name} is missing")
            continue
        fault = place_fault(grid, name, pin, candidate.pins[name], "changed")
        if fault:
            faults.append(fault)
    report.line("supply pins", f"{', '.join(counts) or 'none'} shapes on {layer}" +
                ("" if faults else ", every layer alike"), faults)


def layer_span(layers):
    if not layers:
        return "none"
    numbers = [int(layer[1:]) if re.fullmatch(r"M\d+", layer) else None for layer in layers]
    if None not in numbers and len(layers) > 2 and numbers == list(range(numbers[0], numbers[0] + len(numbers))):
        return f"{layers[0]} to {layers[-1]}"
    return ", ".join(layers)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="the released abstract (LEF)")
    parser.add_argument("candidate", help="the grade's abstract (LEF)")
    parser.add_argument("--supply-layer", default="M9", help="layer of the VDD and VSS straps")
    parser.add_argument("--show", type=int, default=5, help="faults named per group")
    args = parser.parse_args()

    report = Report(args.show)
    try:
        reference = Reader(args.reference).read()
        candidate = Reader(args.candidate).read()
        for role, abstract in (("reference", reference), ("candidate", candidate)):
            print(f"{role:<14} {abstract.path}, MACRO {abstract.macro} with {len(abstract.pins)} pins, "
                  f"{abstract.units} units per micron")

        # Both files are rounded to the reference's unit, and a different unit is itself a fault.
        grid = Grid(reference.units)
        compare_outline(reference, candidate, grid, report)
        compare_names(reference, candidate, report)
        compare_kinds(reference, candidate, report)
        compare_places(reference, candidate, grid, report)
        compare_supplies(reference, candidate, grid, args.supply_layer, report)
        layers = [layer_span(abstract.obstruction_layers) for abstract in (reference, candidate)]
        print(f"{'obstructions':<14} not compared, because the routing under the outline may differ between "
              f"grades ({layers[0]} in the reference, {layers[1]} in the candidate)")
    except CannotRun as error:
        print(f"drop_in: CANNOT RUN: {error}")
        return 2
    except Exception as error:
        print(f"drop_in: CANNOT RUN: {type(error).__name__} {error}")
        return 2

    if report.failures:
        count = f"{report.faults} fault" + ("s" if report.faults > 1 else "")
        print(f"drop_in: FAIL ({', '.join(report.failures)}); {count}, so {candidate.path} "
              f"does not drop into the slot of {reference.path}")
        return 1
    print(f"drop_in: PASS; {candidate.path} matches {reference.path} in outline, {len(reference.pins)} pins "
          f"and their places, so it drops into the same slot")
    return 0


if __name__ == "__main__":
    sys.exit(main())
