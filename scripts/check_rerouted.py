#!/usr/bin/env python3
"""Rerouted net check"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

DEF_TOKEN = re.compile(r'"[^"]*"|\(|\)|;|[^\s();]+')
LEF_TOKEN = re.compile(r'"[^"]*"|#[^\n]*|;|[^\s;]+')
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
SPECIAL_PATH_OPTIONS = {"SHAPE", "STYLE", "MASK"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class InputError(Exception):
    pass


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0
        self.lines = []

    def note(self, text):
        print(text, flush=True)
        self.lines.append(text)

    def check(self, name, ok, detail):
        self.note(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        return ok


def read_text(path):
    if not Path(path).is_file():
        raise InputError(f"{path} is missing")
    return Path(path).read_text()


def tokens_of(text):
    """Tokens of a DEF statement, with quoted strings whole"""
    return DEF_TOKEN.findall(text)


def lef_tokens(text):
    """Tokens of LEF text, with comments dropped and quoted strings whole, also over lines"""
    return [word for word in LEF_TOKEN.findall(text) if not word.startswith("#")]


# LEF: routing layer widths, via shapes and the pin shapes of each macro

def to_dbu(value, units):
    return round(float(value) * units)


def skip_to(tokens, index, *ending):
    """Return the index just past the given token sequence"""
    size = len(ending)
    while index < len(tokens):
        if tuple(tokens[index:index + size]) == ending:
            return index + size
        index += 1
    raise InputError(f"LEF ends before {' '.join(ending)}")


def statement(tokens, index):
    """Return the tokens up to the next ';' and the index past it"""
    end = index
    while end < len(tokens) and tokens[end] != ";":
        end += 1
    if end == len(tokens):
        raise InputError(f"LEF statement {' '.join(tokens[index:index + 4])} has no end")
    return tokens[index:end], end + 1


def shape_of(words, units):
    """Return the box of a RECT or POLYGON statement in database units"""
    values = [word for word in words[1:] if word != "MASK"]
    if words[1:2] == ["MASK"]:
        values = values[1:]
    try:
        numbers = [to_dbu(value, units) for value in values]
    except ValueError:
        raise InputError(f"LEF shape '{' '.join(words)}' is not understood")
    if words[0] == "RECT" and len(numbers) != 4 or words[0] == "POLYGON" and (len(numbers) < 6 or len(numbers) % 2):
        raise InputError(f"LEF shape '{' '.join(words)}' is not understood")
    xs, ys = numbers[0::2], numbers[1::2]
    return (min(xs), min(ys), max(xs), max(ys))


def read_lef(path, library, units):
    tokens = lef_tokens(read_text(path))
    index = 0
    while index < len(tokens):
        word = tokens[index]
        if word == "END" and tokens[index + 1:index + 2] == ["LIBRARY"]:
            break
        if word == "LAYER":
            name = tokens[index + 1]
            index += 2
            kind = None
            while tokens[index:index + 2] != ["END", name]:
                words, index = statement(tokens, index)
                if words[:1] == ["TYPE"]:
                    kind = words[1]
                elif words[:1] == ["WIDTH"] and len(words) == 2:
                    library["widths"][name] = to_dbu(words[1], units)
            library["layers"][name] = kind
            index += 2
        elif word == "VIA":
            index = read_lef_via(tokens, index, library, units)
        elif word == "MACRO":
            index = read_lef_macro(tokens, index, library, units)
        elif word in ("SITE", "VIARULE", "NONDEFAULTRULE"):
            index = skip_to(tokens, index + 2, "END", tokens[index + 1])
        elif word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING", "BEGINEXT"):
            index = skip_to(tokens, index + 1, "END", word if word != "BEGINEXT" else "ENDEXT")
        else:
            _, index = statement(tokens, index)


def read_lef_via(tokens, index, library, units):
    name = tokens[index + 1]
    index += 2
    if tokens[index].upper() == "DEFAULT":
        index += 1
    shapes = []
    layer = None
    while tokens[index:index + 2] != ["END", name]:
        words, index = statement(tokens, index)
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] in (["RECT"], ["POLYGON"]):
            shapes.append((layer, shape_of(words, units)))
        elif words[:1] == ["VIARULE"]:
            library["unread_vias"].add(name)
    library["vias"][name] = shapes
    return index + 2


def read_lef_macro(tokens, index, library, units):
    name = tokens[index + 1]
    index += 2
    macro = {"size": None, "origin": (0, 0), "pins": {}}
    while tokens[index:index + 2] != ["END", name]:
        if tokens[index] == "PIN":
            pin = tokens[index + 1]
            index += 2
            shapes = []
            while tokens[index:index + 2] != ["END", pin]:
                if tokens[index] == "PORT":
                    index += 1
                    layer = None
                    while tokens[index] != "END":
                        words, index = statement(tokens, index)
                        if words[:1] == ["LAYER"]:
                            layer = words[1]
                        elif words[:1] in (["RECT"], ["POLYGON"]):
                            shapes.append((layer, shape_of(words, units)))
                    index += 1
                else:
                    _, index = statement(tokens, index)
            macro["pins"][pin] = shapes
            index += 2
        elif tokens[index] == "OBS":
            index = skip_to(tokens, index + 1, "END")
        else:
            words, index = statement(tokens, index)
            if words[:1] == ["SIZE"]:
                macro["size"] = (to_dbu(words[1], units), to_dbu(words[3], units))
            elif words[:1] == ["ORIGIN"]:
                macro["origin"] = (to_dbu(words[1], units), to_dbu(words[2], units))
    library["macros"][name] = macro
    return index + 2


# DEF sections

def def_sections(text, path):
    """Return the statements of each section, and the units"""
    lines = text.splitlines()
    sections = {}
    units = None
    index = 0
    while index < len(lines):
        words = lines[index].split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        if len(words) == 3 and words[2] == ";" and words[1].isdigit() and words[0] in (
                "VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
            name = words[0]
            declared = int(words[1])
            found = []
            index += 1
            current = None
            while index < len(lines) and lines[index].split()[:2] != ["END", name]:
                line = lines[index]
                if current is None:
                    if not line.strip():
                        index += 1
                        continue
                    if not line.split()[0] == "-":
                        raise InputError(f"{path}:{index + 1}: expected a statement, got '{line.strip()}'")
                    current = []
                current.append(line)
                if line.rstrip().endswith(";"):
                    found.append(tokens_of("\n".join(current)))
                    current = None
                index += 1
            if index == len(lines) or current is not None:
                raise InputError(f"{path}: section {name} has no end")
            if len(found) != declared:
                raise InputError(f"{path}: {name} declares {declared} statements and holds {len(found)}")
            sections[name] = found
        index += 1
    if units is None:
        raise InputError(f"{path} has no UNITS DISTANCE MICRONS line")
    for name in ("COMPONENTS", "NETS"):
        if name not in sections:
            raise InputError(f"{path} has no {name} section")
    return sections, units


def read_components(statements, path):
    components = {}
    for words in statements:
        name, master = words[1], words[2]
        place = ("UNPLACED",)
        for index, word in enumerate(words):
            if word == "+" and words[index + 1] in ("PLACED", "FIXED", "COVER"):
                if words[index + 2] != "(" or words[index + 5] != ")" or words[index + 6] not in ORIENTS:
                    raise InputError(f"{path}: component {name} has a place that is not understood")
                place = (words[index + 1], int(words[index + 3]), int(words[index + 4]), words[index + 6])
        components[name] = (master, place)
    return components


def expand_path(words, path, net):
    """Return a path's tokens with each '*' of a point replaced by its value"""
    result = []
    previous = None
    index = 0
    after_rect = False
    while index < len(words):
        word = words[index]
        if word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            if after_rect:
                after_rect = False
            else:
                if len(values) not in (2, 3):
                    raise InputError(f"{path}: net {net} has the point '( {' '.join(values)} )'")
                if previous is None and "*" in values[:2]:
                    raise InputError(f"{path}: net {net} starts a path with '*'")
                values = [previous[position] if value == "*" and position < 2 else value
                          for position, value in enumerate(values)]
                previous = values[:2]
            result.extend(["(", *values, ")"])
            index = close + 1
            continue
        after_rect = word == "RECT"
        result.append(word)
        index += 1
    return tuple(result)


def read_nets(statements, path, special):
    """Return each net's pins, options and paths"""
    nets = {}
    for words in statements:
        name = words[1]
        index = 2
        pins = []
        while index < len(words) and words[index] == "(":
            close = words.index(")", index)
            pins.append(tuple(words[index + 1:close]))
            index = close + 1
        options = []
        paths = []
        kind = None
        current = None
        while index < len(words) and words[index] != ";":
            word = words[index]
            if word == "+" and words[index + 1] in WIRING:
                kind = words[index + 1]
                current = [kind]
                paths.append(current)
                index += 2
                continue
            if word == "+" and current is not None and special and words[index + 1] in SPECIAL_PATH_OPTIONS:
                current.extend(words[index:index + 3])
                index += 3
                continue
            if word == "+":
                current = None
                option = [words[index + 1]]
                index += 2
                while index < len(words) and words[index] not in ("+", ";"):
                    option.append(words[index])
                    index += 1
                options.append(tuple(option))
                continue
            if current is None:
                raise InputError(f"{path}: net {name} has '{word}' outside its pins, options and wiring")
            if word == "NEW":
                current = [kind]
                paths.append(current)
            else:
                current.append(word)
            index += 1
        if name in nets:
            raise InputError(f"{path}: net {name} is written twice")
        nets[name] = {
            "pins": Counter(pins),
            "options": options,
            "paths": Counter(expand_path(item, path, name) for item in paths),
        }
    return nets


def read_vias(statements):
    return {words[1]: tuple(words[2:]) for words in statements}


def read_rules(statements):
    rules = {}
    for words in statements:
        widths = {}
        for index, word in enumerate(words):
            if word == "LAYER" and words[index + 2] == "WIDTH":
                widths[words[index + 1]] = int(words[index + 3])
        rules[words[1]] = widths
    return rules


def read_pins(statements, path):
    """Return each port's shapes, placed, and each pin's statement"""
    pins = {}
    for words in statements:
        name = words[1]
        net = words[words.index("NET") + 1] if "NET" in words else None
        ports = []
        current = {"shapes": [], "place": None}
        for index, word in enumerate(words):
            if word != "+":
                continue
            option = words[index + 1]
            if option == "PORT":
                if current["shapes"] or current["place"]:
                    ports.append(current)
                current = {"shapes": [], "place": None}
            elif option == "LAYER":
                rest = words[index + 2:]
                layer = rest[0]
                if rest[1] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    rest = [layer] + rest[3:]
                try:
                    box = (int(rest[2]), int(rest[3]), int(rest[6]), int(rest[7]))
                except (ValueError, IndexError):
                    raise InputError(f"{path}: pin {name} has a shape that is not understood")
                current["shapes"].append((layer, box))
            elif option in ("PLACED", "FIXED", "COVER"):
                current["place"] = (int(words[index + 3]), int(words[index + 4]), words[index + 6])
        if current["shapes"] or current["place"]:
            ports.append(current)
        pins[name] = {"net": net, "ports": ports, "words": tuple(words)}
    return pins


def read_def(path):
    sections, units = def_sections(read_text(path), path)
    design = {
        "units": units,
        "components": read_components(sections.get("COMPONENTS", []), path),
        "pins": read_pins(sections.get("PINS", []), path),
        "vias": read_vias(sections.get("VIAS", [])),
        "rules": read_rules(sections.get("NONDEFAULTRULES", [])),
        "nets": read_nets(sections.get("NETS", []), path, special=False),
        "special": read_nets(sections.get("SPECIALNETS", []), path, special=True),
    }
    return design


# Geometry of a net for the open check

def transform(box, orient, width, height):
    """Place a macro's box, whose lower left corner lands at the origin"""
    x0, y0, x1, y1 = box
    if orient == "N":
        return (x0, y0, x1, y1)
    if orient == "S":
        return (width - x1, height - y1, width - x0, height - y0)
    if orient == "FN":
        return (width - x1, y0, width - x0, y1)
    if orient == "FS":
        return (x0, height - y1, x1, height - y0)
    raise InputError(f"orientation {orient} is not handled: rows hold N, S, FN and FS alone")


def rotate(box, orient):
    """Turn a box about the origin, as a pin's or via's own orientation does"""
    x0, y0, x1, y1 = box
    if orient == "N":
        return (x0, y0, x1, y1)
    if orient == "S":
        return (-x1, -y1, -x0, -y0)
    if orient == "FN":
        return (-x1, y0, -x0, y1)
    if orient == "FS":
        return (x0, -y1, x1, -y0)
    raise InputError(f"orientation {orient} is not handled: rows hold N, S, FN and FS alone")


def via_shapes(name, design, library):
    if name in design["vias"]:
        words = design["vias"][name]
        if "VIARULE" in words:
            raise InputError(f"via {name} is generated by a via rule, which the check does not draw")
        shapes = []
        for index, word in enumerate(words):
            if word == "RECT":
                layer = words[index + 1]
                values = words[index + 2:index + 10]
                shapes.append((layer, (int(values[1]), int(values[2]), int(values[5]), int(values[6]))))
        if not shapes:
            raise InputError(f"via {name} has no shapes that the check can read")
        return shapes
    if name in library["vias"]:
        if name in library["unread_vias"] or not library["vias"][name]:
            raise InputError(f"via {name} has no shapes that the check can read")
        return library["vias"][name]
    raise InputError(f"via {name} is defined neither in the DEF nor in the LEF files")


def wire_shapes(net, name, design, library):
    """Return the shapes of a net's wiring: a list of nodes, each a list of (layer, box)"""
    rule = None
    for option in net["options"]:
        if option[0] == "NONDEFAULTRULE":
            rule = design["rules"].get(option[1])
            if rule is None:
                raise InputError(f"net {name} takes rule {option[1]}, which the DEF lacks")
    nodes = []
    for words in net["paths"]:
        words = list(words)
        layer = words[1]
        index = 2
        width_rule = rule
        if words[index:index + 1] == ["TAPER"]:
            width_rule = None
            index += 1
        elif words[index:index + 1] == ["TAPERRULE"]:
            width_rule = design["rules"].get(words[index + 1])
            index += 2
        if words[index:index + 1] == ["STYLE"]:
            index += 2

        def width_of(layer_name):
            if width_rule and layer_name in width_rule:
                return width_rule[layer_name]
            if layer_name not in library["widths"]:
                raise InputError(f"layer {layer_name} of net {name} has no width in the LEF files")
            return library["widths"][layer_name]
        previous = None
        while index < len(words):
            word = words[index]
            if word == "MASK":
                index += 2
                continue
            if word == "(":
                close = words.index(")", index)
                values = [int(value) for value in words[index + 1:close]]
                point = (values[0], values[1], values[2] if len(values) == 3 else None)
                if previous is not None:
                    nodes.append([(layer, segment(previous, point, width_of(layer)))])
                previous = point
                index = close + 1
                continue
            if word == "RECT":
                values = [int(value) for value in words[index + 2:index + 6]]
                x, y = previous[0], previous[1]
                nodes.append([(layer, (x + values[0], y + values[1], x + values[2], y + values[3]))])
                index += 7
                continue
            if word == "VIRTUAL":
                close = words.index(")", index + 1)
                values = [int(value) for value in words[index + 2:close]]
                previous = (values[0], values[1], None)
                index = close + 1
                continue
            if previous is None:
                raise InputError(f"net {name} places via {word} before any point")
            orient = "N"
            if index + 1 < len(words) and words[index + 1] in ORIENTS:
                orient = words[index + 1]
            shapes = via_shapes(word, design, library)
            x, y = previous[0], previous[1]
            node = []
            for via_layer, box in shapes:
                box = rotate(box, orient)
                node.append((via_layer, (x + box[0], y + box[1], x + box[2], y + box[3])))
            nodes.append(node)
            metals = [via_layer for via_layer, _ in shapes if library["layers"].get(via_layer) == "ROUTING"]
            others = [metal for metal in dict.fromkeys(metals) if metal != layer]
            if others:
                layer = others[0]
            index += 2 if index + 1 < len(words) and words[index + 1] in ORIENTS else 1
    return nodes


def segment(start, end, width):
    half = width // 2
    (x0, y0, e0), (x1, y1, e1) = start, end
    e0 = half if e0 is None else e0
    e1 = half if e1 is None else e1
    if (x0, y0) > (x1, y1):
        (x0, y0, e0), (x1, y1, e1) = (x1, y1, e1), (x0, y0, e0)
    if y0 == y1:
        return (x0 - e0, y0 - half, x1 + e1, y1 + half)
    if x0 == x1:
        return (x0 - half, y0 - e0, x1 + half, y1 + e1)
    raise InputError(f"a diagonal segment from ({x0} {y0}) to ({x1} {y1})")


def pin_shapes(pin, design, library):
    component, terminal = pin
    if component == "PIN":
        port_list = design["pins"].get(terminal, {}).get("ports", [])
        shapes = []
        for port in port_list:
            if port["place"] is None:
                continue
            x, y, orient = port["place"]
            for layer, box in port["shapes"]:
                box = rotate(box, orient)
                shapes.append((layer, (x + box[0], y + box[1], x + box[2], y + box[3])))
        return shapes
    if component not in design["components"]:
        raise InputError(f"pin {component}/{terminal} names no component")
    master, place = design["components"][component]
    macro = library["macros"].get(master)
    if macro is None:
        raise InputError(f"master {master} of {component} is in no LEF file")
    if place[0] == "UNPLACED":
        return []
    _, x, y, orient = place
    if macro["size"] is None:
        raise InputError(f"master {master} has no SIZE")
    width, height = macro["size"]
    origin_x, origin_y = macro["origin"]
    shapes = []
    for layer, box in macro["pins"].get(terminal, []):
        box = (box[0] + origin_x, box[1] + origin_y, box[2] + origin_x, box[3] + origin_y)
        box = transform(box, orient, width, height)
        shapes.append((layer, (x + box[0], y + box[1], x + box[2], y + box[3])))
    return shapes


def touching(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def open_groups(name, net, design, library):
    """Return the net's pins grouped by the wiring that joins them"""
    nodes = wire_shapes(net, name, design, library)
    pins = sorted(net["pins"])
    for pin in pins:
        shapes = pin_shapes(pin, design, library)
        if not shapes:
            raise InputError(f"pin {'/'.join(pin)} of net {name} has no shapes")
        nodes.append(shapes)
    parent = list(range(len(nodes)))

    def root(item):
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item
    by_layer = {}
    for node, shapes in enumerate(nodes):
        for layer, box in shapes:
            by_layer.setdefault(layer, []).append((box, node))
    for items in by_layer.values():
        items.sort()
        for position, (box, node) in enumerate(items):
            for other_box, other in items[position + 1:]:
                if other_box[0] > box[2]:
                    break
                if touching(box, other_box):
                    parent[root(node)] = root(other)
    first_pin = len(nodes) - len(pins)
    groups = {}
    for offset, pin in enumerate(pins):
        groups.setdefault(root(first_pin + offset), []).append("/".join(pin))
    return list(groups.values())


# Checks

def compare_components(report, start, result):
    moved = []
    for name in sorted(set(start["components"]) | set(result["components"])):
        before = start["components"].get(name)
        after = result["components"].get(name)
        if before is None or after is None:
            moved.append(f"{name} {'added' if before is None else 'removed'}")
        elif before[0] != after[0]:
            moved.append(f"{name} master {before[0]} -> {after[0]}")
        elif before[1] != after[1]:
            moved.append(f"{name} place {' '.join(map(str, before[1]))} -> {' '.join(map(str, after[1]))}")
    report.check("components", not moved, f"{len(result['components'])} components with the same master, "
                 "place and orientation" if not moved else f"{len(moved)} differ: {'; '.join(moved[:5])}")


def compare_pins(report, start, result):
    differ = sorted(name for name in set(start["pins"]) | set(result["pins"])
                    if start["pins"].get(name, {}).get("words") != result["pins"].get(name, {}).get("words"))
    report.check("ports", not differ, f"{len(result['pins'])} ports as in the start" if not differ
                 else f"{len(differ)} differ: {', '.join(differ[:5])}")


def compare_vias(report, start, result):
    differ = sorted(name for name in set(start["vias"]) & set(result["vias"])
                    if start["vias"][name] != result["vias"][name])
    report.check("via definitions", not differ, f"{len(set(start['vias']) & set(result['vias']))} shared "
                 "definitions alike" if not differ else f"{len(differ)} differ: {', '.join(differ[:5])}")


def compare_special(report, start, result):
    differ = sorted(name for name in set(start["special"]) | set(result["special"])
                    if start["special"].get(name) != result["special"].get(name))
    report.check("special nets", not differ, f"{len(result['special'])} special nets with the same wiring and pins"
                 if not differ else f"{len(differ)} differ: {', '.join(differ[:5])}")


def compare_nets(report, start, result, changed):
    rerouted = []
    reconnected = []
    empty = {"pins": Counter(), "options": [], "paths": Counter()}
    for name in sorted(set(start["nets"]) | set(result["nets"])):
        before = start["nets"].get(name, empty)
        after = result["nets"].get(name, empty)
        if before["paths"] != after["paths"] or (name in start["nets"]) != (name in result["nets"]):
            rerouted.append(name)
        if before["pins"] != after["pins"] or before["options"] != after["options"]:
            reconnected.append(name)
    report.note(f"nets_rerouted {len(rerouted)}")
    report.note(f"nets_listed {len(changed)}")
    unlisted = [name for name in rerouted if name not in changed]
    report.check("unlisted nets", not unlisted, f"{len(result['nets']) - len(changed)} unlisted nets with the "
                 "same wiring" if not unlisted else f"{len(unlisted)} rerouted: {', '.join(unlisted[:10])}")
    unlisted = [name for name in reconnected if name not in changed]
    report.check("connections", not unlisted, "only listed nets have other pins or options" if not unlisted
                 else f"{len(unlisted)} unlisted nets have other pins or options: {', '.join(unlisted[:10])}")
    same = sorted(name for name in changed if name not in rerouted)
    if same:
        report.note(f"listed nets with the same wiring: {len(same)} ({', '.join(same[:5])})")
    return rerouted


def check_changed(report, result, changed, library):
    missing = [name for name in changed if name not in result["nets"]]
    report.check("listed nets present", not missing, f"{len(changed)} listed nets in the result" if not missing
                 else f"{len(missing)} missing: {', '.join(missing[:10])}")
    unrouted = []
    opens = []
    joined = 0
    for name in changed:
        net = result["nets"].get(name)
        if net is None:
            continue
        if sum(net["pins"].values()) < 2:
            continue
        if not net["paths"]:
            unrouted.append(name)
            continue
        groups = open_groups(name, net, result, library)
        if len(groups) > 1:
            opens.append(f"{name} ({' | '.join(' '.join(group[:3]) for group in groups[:3])})")
        else:
            joined += 1
    report.check("listed nets routed", not unrouted, "every listed net with two pins or more has wiring"
                 if not unrouted else f"{len(unrouted)} unrouted: {', '.join(unrouted[:10])}")
    report.check("listed nets joined", not opens, f"{joined} listed nets join all their pins" if not opens
                 else f"{len(opens)} open: {'; '.join(opens[:5])}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the start database")
    parser.add_argument("--result", required=True, help="DEF of the routed database")
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--report", help="file for the report")
    args = parser.parse_args()

    report = Report()
    try:
        changed = [line.strip() for line in read_text(args.nets).splitlines()
                   if line.strip() and not line.startswith("#")]
        if not changed:
            raise InputError(f"{args.nets} names no net")
        if len(set(changed)) != len(changed):
            raise InputError(f"{args.nets} names a net twice")
        report.note(f"check_rerouted: reading {args.start}")
        start = read_def(args.start)
        report.note(f"check_rerouted: reading {args.result}")
        result = read_def(args.result)
        if start["units"] != result["units"]:
            raise InputError(f"the DEFs' units differ ({start['units']} and {result['units']})")
        library = {"layers": {}, "widths": {}, "vias": {}, "unread_vias": set(), "macros": {}}
        for path in args.lef:
            report.note(f"check_rerouted: reading {path}")
            read_lef(path, library, result["units"])
        compare_components(report, start, result)
        compare_pins(report, start, result)
        compare_vias(report, start, result)
        compare_special(report, start, result)
        compare_nets(report, start, result, set(changed))
        check_changed(report, result, changed, library)
    except InputError as error:
        report.check("rerouted net check", False, str(error))

    report.note(f"{report.passed} passed, {report.failed} failed")
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text(f"Rerouted net check of {args.result} against {args.start}, "
                                     "generated by scripts/check_rerouted.py\n\n" + "\n".join(report.lines) + "\n")
    return 1 if report.failed or not report.passed else 0


if __name__ == "__main__":
    sys.exit(main())
