#!/usr/bin/env python3
"""Macro pins against the routing tracks"""

import argparse
import math
import re
import sys
from fractions import Fraction
from pathlib import Path

ORIENTATIONS = ("R0", "MX", "MY", "R180")
MIRROR_X = {"R0": False, "MX": False, "MY": True, "R180": True}
MIRROR_Y = {"R0": False, "MX": True, "MY": False, "R180": True}
SUPPLY_USES = ("POWER", "GROUND")

PIN_SKIPPED = {"DIRECTION", "SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY",
               "GROUNDSENSITIVITY", "PROPERTY", "ANTENNAMODEL"}


class CheckError(Exception):
    pass


def fail(message):
    print(f"lef tracks: FAIL, {message}")
    sys.exit(1)


def number(text, where):
    try:
        return Fraction(text)
    except (ValueError, ZeroDivisionError):
        raise CheckError(f"{where}: '{text}' is not a number")


def fmt(value, digits=3):
    value = Fraction(value)
    while digits < 6 and (value * 10 ** digits).denominator != 1:
        digits += 1
    return f"{float(value):.{digits}f}"


def article(name):
    return "an" if name[:1].upper() in "AEFHILMNORSX" else "a"


def fmt_list(values):
    values = [fmt(value) for value in values]
    if len(values) <= 1:
        return "".join(values)
    return ", ".join(values[:-1]) + " or " + values[-1]


# Read the macro

def tokenize(text):
    tokens = []
    for line_number, line in enumerate(text.splitlines(), 1):
        for match in re.finditer(r'"[^"]*"|;|[^\s;]+', line):
            token = match.group(0)
            if token.startswith("#"):
                break
            tokens.append((token, line_number))
    return tokens


class Reader:
    def __init__(self, path):
        self.path = path
        self.tokens = tokenize(Path(path).read_text())
        self.position = 0

    def where(self):
        index = min(self.position, len(self.tokens) - 1)
        return f"{self.path}:{self.tokens[index][1] if self.tokens else 0}"

    def next(self):
        if self.position >= len(self.tokens):
            raise CheckError(f"{self.path}: ends inside a statement")
        token = self.tokens[self.position][0]
        self.position += 1
        return token

    def done(self):
        return self.position >= len(self.tokens)

    def statement(self):
        words = []
        while True:
            token = self.next()
            if token == ";":
                return words
            words.append(token)

    def skip_block(self, name):
        while True:
            token = self.next()
            if token == "END" and self.position < len(self.tokens) and self.tokens[self.position][0] == name:
                self.position += 1
                return


def read_port(reader, pin):
    layer = None
    while True:
        where = reader.where()
        token = reader.next()
        if token == "END":
            return
        words = reader.statement()
        if token == "LAYER":
            layer = words[0]
        elif token == "CLASS":
            continue
        elif token == "RECT":
            values = words[2:] if words and words[0] == "MASK" else words
            if len(values) != 4 or layer is None:
                raise CheckError(f"{where}: unparsed RECT of pin {pin['name']}")
            x1, y1, x2, y2 = (number(value, where) for value in values)
            pin["rects"].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        else:
            raise CheckError(f"{where}: {token} in a port of pin {pin['name']} is not handled")


def read_pin(reader, name):
    pin = {"name": name, "use": "SIGNAL", "rects": []}
    while True:
        where = reader.where()
        token = reader.next()
        if token == "END":
            if reader.next() != name:
                raise CheckError(f"{where}: END of pin {name} names another pin")
            return pin
        if token == "PORT":
            read_port(reader, pin)
            continue
        words = reader.statement()
        if token == "USE":
            pin["use"] = words[0]
        elif token not in PIN_SKIPPED and not token.startswith("ANTENNA"):
            raise CheckError(f"{where}: {token} in pin {name} is not handled")


def read_macro(path, wanted):
    if not Path(path).is_file():
        raise CheckError(f"no LEF {path}")
    reader = Reader(path)
    macros = {}
    while not reader.done():
        where = reader.where()
        token = reader.next()
        if token == "MACRO":
            name = reader.next()
            macro = {"name": name, "size": None, "pins": []}
            while True:
                where = reader.where()
                token = reader.next()
                if token == "END":
                    if reader.next() != name:
                        raise CheckError(f"{where}: END of macro {name} names another block")
                    break
                if token == "PIN":
                    macro["pins"].append(read_pin(reader, reader.next()))
                elif token in ("OBS", "DENSITY"):
                    while reader.next() != "END":
                        pass
                else:
                    words = reader.statement()
                    if token == "SIZE":
                        if len(words) != 3 or words[1] != "BY":
                            raise CheckError(f"{where}: unparsed SIZE")
                        macro["size"] = (number(words[0], where), number(words[2], where))
                    elif token == "ORIGIN" and any(number(word, where) != 0 for word in words):
                        raise CheckError(f"{where}: ORIGIN {' '.join(words)} is not handled")
            macros[name] = macro
        elif token in ("UNITS", "PROPERTYDEFINITIONS"):
            reader.skip_block(token)
        elif token in ("LAYER", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE"):
            reader.skip_block(reader.next())
        elif token == "END":
            reader.next()
        else:
            reader.position -= 1
            reader.statement()
    if wanted is None:
        if len(macros) != 1:
            raise CheckError(f"{path} holds {len(macros)} macros; name one with --macro")
        wanted = next(iter(macros))
    if wanted not in macros:
        raise CheckError(f"no macro {wanted} in {path}")
    macro = macros[wanted]
    if macro["size"] is None:
        raise CheckError(f"macro {wanted} has no SIZE")
    if not macro["pins"]:
        raise CheckError(f"macro {wanted} has no pins")
    return macro


# Read the tracks

def read_track_file(path):
    """Track patterns per layer from a file of make_tracks commands, as (x, y) lists of (pitch, offset)."""
    if not Path(path).is_file():
        raise CheckError(f"no track file {path}")
    tracks = {}
    for line_number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        where = f"{path}:{line_number}"
        if words[0] != "make_tracks" or len(words) != 10:
            raise CheckError(f"{where}: unparsed line '{line.strip()}'")
        options = dict(zip(words[2::2], words[3::2]))
        if set(options) != {"-x_offset", "-x_pitch", "-y_offset", "-y_pitch"}:
            raise CheckError(f"{where}: unparsed line '{line.strip()}'")
        layer = tracks.setdefault(words[1], {"x": [], "y": []})
        for axis in ("x", "y"):
            pattern = (number(options[f"-{axis}_pitch"], where), number(options[f"-{axis}_offset"], where))
            if pattern[0] <= 0:
                raise CheckError(f"{where}: pitch {pattern[0]} is not positive")
            if pattern not in layer[axis]:
                layer[axis].append(pattern)
    if not tracks:
        raise CheckError(f"no make_tracks lines in {path}")
    return tracks


def read_tech_layers(path):
    """DIRECTION, PITCH and OFFSET of each routing layer of a technology LEF."""
    if not Path(path).is_file():
        raise CheckError(f"no technology LEF {path}")
    layers = {}
    block = None
    current = None
    for line in Path(path).read_text().splitlines():
        words = line.split("#")[0].replace(";", " ; ").split()
        if not words:
            continue
        if block is None:
            if words[0] == "END" or words[-1] == ";":
                continue
            block = words[1] if len(words) > 1 else words[0]
            current = {} if words[0] == "LAYER" else None
            if current is not None:
                layers[block] = current
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == block:
            block = None
            current = None
        elif current is not None and words[0] in ("DIRECTION", "PITCH", "OFFSET", "TYPE"):
            current[words[0]] = words[1:-1] if words[-1] == ";" else words[1:]
    return layers


def layer_rules(args):
    """Axis and track patterns of each layer, {layer: (axis, [(pitch, offset)])}, and the layers without a direction."""
    rules = {}
    undirected = set()
    tracks = read_track_file(args.tracks) if args.tracks else {}
    tech = read_tech_layers(args.tech_lef) if args.tech_lef else {}
    for name, kit in tracks.items():
        direction = tech.get(name, {}).get("DIRECTION", [None])[0]
        if direction in ("VERTICAL", "HORIZONTAL"):
            axis = "x" if direction == "VERTICAL" else "y"
            rules[name] = (axis, kit[axis])
        else:
            undirected.add(name)
    for text in args.layer:
        parts = text.split(":")
        if len(parts) != 4 or parts[1] not in ("V", "H"):
            raise CheckError(f"--layer {text}: give NAME:V|H:PITCH:OFFSET")
        pitch, offset = number(parts[2], "--layer"), number(parts[3], "--layer")
        if pitch <= 0:
            raise CheckError(f"--layer {text}: pitch is not positive")
        rules[parts[0]] = ("x" if parts[1] == "V" else "y", [(pitch, offset)])
        undirected.discard(parts[0])
    return rules, undirected, tech


# Grid arithmetic on integers of a common unit

def crt(a, m, b, n):
    g = math.gcd(m, n)
    if (b - a) % g:
        return None
    step = m // g
    t = ((b - a) // g * pow(step, -1, n // g)) % (n // g) if n // g > 1 else 0
    return (a + m * t) % (m * n // g)


def intersect(first, second):
    """Intersect two residue sets given as (residues, modulus); None stands for any value."""
    if first is None:
        return second
    if second is None:
        return first
    (left, m), (right, n) = first, second
    modulus = m * n // math.gcd(m, n)
    found = {crt(a, m, b, n) for a in left for b in right}
    found.discard(None)
    return sorted(found), modulus


def simplest(residues, modulus):
    """The shortest period of a residue set, and its residues over that period."""
    members = set(residues)
    divisors = sorted({d for k in range(1, math.isqrt(modulus) + 1) if modulus % k == 0 for d in (k, modulus // k)})
    for step in divisors:
        if all((value + step) % modulus in members for value in members):
            return sorted({value % step for value in members}), step
    return sorted(members), modulus


def layer_grid(coords, patterns):
    """Origins (modulo the layer's period) that put every coordinate on one of the patterns' tracks."""
    period = 1
    for pitch, _ in patterns:
        period = period * pitch // math.gcd(period, pitch)
    coords = sorted({coord % period for coord in coords})
    candidates = set()
    for pitch, offset in patterns:
        for k in range(period // pitch):
            candidates.add((offset - coords[0] + k * pitch) % period)
    valid = [origin for origin in sorted(candidates)
             if all(any((origin + coord - offset) % pitch == 0 for pitch, offset in patterns) for coord in coords)]
    return valid, period


def describe(grid, unit, name):
    residues, modulus = simplest(*grid)
    return f"{name} = {fmt_list([Fraction(value, unit) for value in residues])} + k * {fmt(Fraction(modulus, unit))} um"


def check_orientation(orientation, shapes, rules, size, unit, say):
    """Print the grid of one orientation and return whether both axes have one."""
    width, height = size
    say(f"{orientation}")
    result = True
    for axis, name, mirrored, extent in (("x", "X", MIRROR_X[orientation], width),
                                         ("y", "Y", MIRROR_Y[orientation], height)):
        layers = sorted({layer for layer, _ in shapes if rules[layer][0] == axis})
        if not layers:
            say(f"  {axis}: no pins on layers with tracks along {axis}, any {name}")
            continue
        grids = {}
        coords = {}
        for layer in layers:
            values = [extent - coord if mirrored else coord for shape_layer, coord in shapes if shape_layer == layer]
            coords[layer] = values
            patterns = rules[layer][1]
            grids[layer] = layer_grid(values, patterns)
            pitch = patterns[0][0]
            counts = {}
            for value in values:
                counts[value % pitch] = counts.get(value % pitch, 0) + 1
            spread = ", ".join(f"{count} at {fmt(Fraction(residue, unit))}" for residue, count in
                               sorted(counts.items(), key=lambda item: -item[1])[:3])
            if len(counts) > 3:
                spread += f" and {len(counts) - 3} more residues"
            own = describe(grids[layer], unit, name) if grids[layer][0] else "none"
            say(f"  {axis}: {layer} {len(values)} pin shapes, centre mod {fmt(Fraction(pitch, unit))}: {spread}; "
                f"on track for {own}")
        total = None
        for layer in layers:
            total = intersect(total, grids[layer])
        if total[0]:
            say(f"  {axis}: grid {describe(total, unit, name)}")
            continue
        result = False
        say(f"  {axis}: no grid puts every pin on track")
        for layer in layers:
            patterns = rules[layer][1]
            if not grids[layer][0] and len(patterns) == 1:
                pitch = patterns[0][0]
                say(f"  {axis}: {layer} pins lie at {len({value % pitch for value in coords[layer]})} residues "
                    f"mod {fmt(Fraction(pitch, unit))}, so no {layer} track offset puts them all on track")
                continue
            if len(patterns) != 1:
                say(f"  {axis}: {layer} has {len(patterns)} track patterns, no offset derived")
                continue
            others = None
            for other in layers:
                if other != layer:
                    others = intersect(others, grids[other])
            if others is None or not others[0]:
                say(f"  {axis}: the layers other than {layer} have no common grid either")
                continue
            pitch, offset = patterns[0]
            residue = coords[layer][0] % pitch
            step = math.gcd(others[1], pitch)
            misses = [(origin + residue - offset) % step for origin in others[0]]
            miss = min(min(value, step - value) for value in misses)
            needed = sorted({(origin + residue) % step + k * step
                             for origin in others[0] for k in range(pitch // step)})
            say(f"  {axis}: with the other layers on their tracks, the {layer} pins lie "
                f"{fmt(Fraction(miss, unit))} um off theirs at best")
            for value in needed:
                grid = intersect(others, layer_grid(coords[layer], [(pitch, value)]))
                say(f"  {axis}: {article(layer)} {layer} track offset of {fmt(Fraction(value, unit))} um would give "
                    f"{describe(grid, unit, name)}")
    return result


def main():
    parser = argparse.ArgumentParser(description="Placement grids on which a macro's pins land on the routing tracks")
    parser.add_argument("lef")
    parser.add_argument("--macro")
    parser.add_argument("--tracks", help="file of make_tracks commands, the kit's track definitions")
    parser.add_argument("--tech-lef", help="technology LEF, for each layer's direction")
    parser.add_argument("--layer", action="append", default=[], metavar="NAME:V|H:PITCH:OFFSET",
                        help="a layer's tracks, instead of the track file's")
    parser.add_argument("--require", action="append", default=[], choices=ORIENTATIONS)
    parser.add_argument("--with-supply", action="store_true", help="check the supply pins too")
    parser.add_argument("--report", help="also write the output to this file")
    args = parser.parse_args()

    lines = []
    if args.report:
        Path(args.report).unlink(missing_ok=True)

    def say(text):
        print(text)
        lines.append(text)

    try:
        rules, undirected, tech = layer_rules(args)
        macro = read_macro(args.lef, args.macro)
        width, height = macro["size"]
        say(f"lef tracks: macro {macro['name']} of {args.lef}, {fmt(width)} x {fmt(height)} um")

        # Pin shapes by layer
        shapes = []
        supply = []
        for pin in macro["pins"]:
            if not pin["rects"]:
                raise CheckError(f"pin {pin['name']} has no RECT")
            if pin["use"] in SUPPLY_USES and not args.with_supply:
                supply.append(pin)
                continue
            for layer, x1, y1, x2, y2 in pin["rects"]:
                if layer in undirected:
                    raise CheckError(f"pin {pin['name']} is on {layer}, whose direction is not known; "
                                     "give the technology LEF or --layer")
                if layer not in rules:
                    raise CheckError(f"pin {pin['name']} is on {layer}, which has no tracks along its direction")
                axis = rules[layer][0]
                shapes.append((layer, (x1 + x2) / 2 if axis == "x" else (y1 + y2) / 2))
        for pin in supply:
            layers = sorted({rect[0] for rect in pin["rects"]})
            count = len(pin["rects"])
            say(f"lef tracks: supply pin {pin['name']} left out, {count} shape{'' if count == 1 else 's'} "
                f"on {' '.join(layers)}")
        if not shapes:
            raise CheckError("no pin shapes to check")
        pins = len(macro["pins"]) - len(supply)
        per_layer = {}
        for layer, _ in shapes:
            per_layer[layer] = per_layer.get(layer, 0) + 1
        say(f"lef tracks: {pins} pins, {len(shapes)} shapes: "
            + ", ".join(f"{layer} {count}" for layer, count in sorted(per_layer.items())))

        # Figures of the pin layers
        say("layer  dir  pitch  offset  tech LEF pitch/offset  extent/pitch  extent mod pitch")
        for layer in sorted(per_layer):
            axis, patterns = rules[layer]
            extent = width if axis == "x" else height
            tech_figures = tech.get(layer, {})
            tech_text = f"{' '.join(tech_figures.get('PITCH', ['-']))}/{' '.join(tech_figures.get('OFFSET', ['-']))}"
            for pitch, offset in patterns:
                ratio = extent / pitch
                ratio_text = str(ratio.numerator) if ratio.denominator == 1 else fmt(ratio, 2)
                say(f"{layer:6s} {'V' if axis == 'x' else 'H':4s} {fmt(pitch):6s} {fmt(offset):7s} {tech_text:22s} "
                    f"{ratio_text:13s} {fmt(extent % pitch)} ({'width' if axis == 'x' else 'height'})")

        # Common unit
        values = [width, height] + [coord for _, coord in shapes]
        for layer in per_layer:
            for pitch, offset in rules[layer][1]:
                values += [pitch, offset]
        unit = 1
        for value in values:
            unit = unit * value.denominator // math.gcd(unit, value.denominator)
        scaled_rules = {layer: (axis, [(int(pitch * unit), int(offset * unit)) for pitch, offset in patterns])
                        for layer, (axis, patterns) in rules.items()}
        scaled_shapes = [(layer, int(coord * unit)) for layer, coord in shapes]
        scaled_size = (int(width * unit), int(height * unit))

        say("lef tracks: an origin is the macro's lower-left corner after orientation, in the frame of the tracks")
        found = {}
        for orientation in ORIENTATIONS:
            found[orientation] = check_orientation(orientation, scaled_shapes, scaled_rules, scaled_size, unit, say)
    except CheckError as error:
        fail(str(error))

    with_grid = [name for name in ORIENTATIONS if found[name]]
    without = [name for name in ORIENTATIONS if not found[name]]
    missing = [name for name in args.require if not found[name]]
    summary = (f"grid for {' '.join(with_grid) or 'no orientation'}, "
               f"none for {' '.join(without) or 'no orientation'}")
    if missing:
        say(f"lef tracks: FAIL, {summary}; required {' '.join(args.require)}")
    elif args.require:
        say(f"lef tracks: PASS, {summary}; required {' '.join(args.require)}")
    else:
        say(f"lef tracks: {summary}; none required")
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text("\n".join(lines) + "\n")
    sys.exit(1 if missing else 0)


if __name__ == "__main__":
    main()
