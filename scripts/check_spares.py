#!/usr/bin/env python3
"""Spare cell check"""

import argparse
import os
import re
import sys
from pathlib import Path

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|TIE)")
TIE = re.compile(r"^TIE(HI|LO)")
KIND = re.compile(r"^([A-Z]+[0-9]*)")
ROTATED = {"E", "W", "FE", "FW"}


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


def kind_of(master):
    match = KIND.match(master)
    if not match:
        raise InputError(f"cell {master} has no kind")
    return match.group(1).lower()


def kit_lefs():
    folder = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
    files = sorted(folder.glob("asap7sc7p5t_28_*_1x_*.lef")) + [folder / "fakeregfile_64x64.lef"]
    return [path for path in files if "SRAM" not in path.name]


def read_lefs(paths):
    """Size, class and pin directions of each macro."""
    masters = {}
    for path in paths:
        path = Path(path)
        if not path.is_file():
            raise InputError(f"LEF {path} is missing")
        name = None
        pin = None
        for line in path.read_text(errors="replace").splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": None, "class": None, "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(words[1:])
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = {"direction": None, "use": "SIGNAL"}
            elif pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin]["direction"] = words[1]
            elif pin and words[0] == "USE":
                masters[name]["pins"][pin]["use"] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    if not masters:
        raise InputError("the LEFs hold no macro")
    return masters


def section(text, name, path):
    match = re.search(rf"^{name} (\d+) ;(.*?)^END {name}\b", text, re.M | re.S)
    if not match:
        raise InputError(f"{path} has no {name} section")
    statements = [item.strip() for item in match.group(2).split(";")]
    statements = [item for item in statements if item]
    if len(statements) != int(match.group(1)):
        raise InputError(f"{path}: {name} declares {match.group(1)} items and holds {len(statements)}")
    return statements


def read_def(path):
    """Components with their places, nets with their pins, and the scan chains, of a DEF."""
    path = Path(path)
    if not path.is_file():
        raise InputError(f"DEF {path} is missing")
    text = path.read_text(errors="replace")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise InputError(f"{path} has no UNITS line")
    scale = float(units.group(1))
    components = {}
    for statement in section(text, "COMPONENTS", path):
        match = re.match(r"^-\s+(\S+)\s+(\S+)(.*)$", statement, re.S)
        if not match:
            raise InputError(f"{path}: component line not understood: {statement[:80]}")
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
        if not place and "UNPLACED" not in rest:
            raise InputError(f"{path}: component {name} has no place: {statement[:80]}")
        components[name] = {"master": master, "place": None if not place else
                            (int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4))}
    ports = {}
    found = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if found:
        for statement in found.group(1).split(";"):
            match = re.search(r"^\s*-\s+(\S+).*?\+\s+DIRECTION\s+(\w+)", statement, re.S)
            if match:
                ports[match.group(1)] = match.group(2)
    nets = {}
    pins = {}
    for statement in section(text, "NETS", path):
        match = re.match(r"^-\s+(\S+)(.*)$", statement, re.S)
        if not match:
            raise InputError(f"{path}: net line not understood: {statement[:80]}")
        name, rest = match.groups()
        head = re.split(r"\+\s", rest, maxsplit=1)[0]
        members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        nets[name] = members
        for instance, pin in members:
            pins[(instance, pin)] = name
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+ ;", text, re.M):
        x, y, count, step = (int(value) for value in match.groups())
        rows.append((x / scale, y / scale, (x + count * step) / scale))
    blockages = []
    found = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if found:
        for statement in found.group(1).split(";"):
            if "PLACEMENT" in statement:
                for box in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
                    blockages.append(tuple(int(value) / scale for value in box))
    scan = set()
    chains = re.search(r"^SCANCHAINS \d+ ;(.*?)^END SCANCHAINS", text, re.M | re.S)
    if chains:
        scan = set(chains.group(1).split())
    return {"components": components, "nets": nets, "pins": pins, "ports": ports, "scan": scan,
            "scan_section": bool(chains), "blockages": blockages, "rows": rows}


def read_settings(path):
    """SPARE_* settings of a flow configuration."""
    path = Path(path)
    if not path.is_file():
        raise InputError(f"settings {path} are missing")
    text = path.read_text().replace("\\\n", " ")
    settings = {}
    for line in text.splitlines():
        match = re.match(r"^\s*export\s+(SPARE_\w+)\s*=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    for key in ("SPARE_PREFIX", "SPARE_CELLS", "SPARE_DISTANCE"):
        if key not in settings:
            raise InputError(f"{path} does not set {key}")
    contents = {}
    for item in settings["SPARE_CELLS"].split():
        cell, _, count = item.partition(":")
        if not count.isdigit():
            raise InputError(f"SPARE_CELLS item {item} is not CELL:COUNT")
        contents[kind_of(cell)] = contents.get(kind_of(cell), 0) + int(count)
    return settings["SPARE_PREFIX"], contents, float(settings["SPARE_DISTANCE"])


def read_used(path, prefix):
    """Spares that a metal-only change wired into the logic: instance, type, cluster and function a line."""
    path = Path(path)
    if not path.is_file():
        raise InputError(f"used spare list {path} is missing")
    pattern = re.compile(rf"^{re.escape(prefix)}(c\d+)_([a-z0-9]+)_(\d+)$")
    used = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        words = line.split(None, 3)
        if len(words) < 4:
            raise InputError(f"{path}:{number}: not 'instance type cluster function': {line.strip()}")
        name, kind, cluster, function = words
        match = pattern.match(name)
        if not match:
            raise InputError(f"{path}:{number}: {name} is not named {prefix}<cluster>_<type>_<n>")
        if (cluster, kind) != match.group(1, 2):
            raise InputError(f"{path}:{number}: {name} is listed as {kind} in {cluster}, "
                             f"its name says {match.group(2)} in {match.group(1)}")
        if name in used:
            raise InputError(f"{path}:{number}: {name} is listed twice")
        used[name] = {"kind": kind, "cluster": cluster, "function": function.strip()}
    if not used:
        raise InputError(f"{path} lists no spare")
    return used


def centre(component, masters):
    x, y, orient = component["place"]
    master = masters.get(component["master"])
    if not master or not master["size"]:
        raise InputError(f"no LEF size for {component['master']}")
    width, height = master["size"]
    if orient in ROTATED:
        width, height = height, width
    return x + width / 2, y + height / 2


def spare_clusters(design, masters, prefix, used=frozenset()):
    """Spares by cluster, from their names: PREFIX<cluster>_<kind>_<n>; the used ones apart."""
    pattern = re.compile(rf"^{re.escape(prefix)}(c\d+)_([a-z0-9]+)_(\d+)$")
    clusters = {}
    members = {}
    unnamed = []
    for name, component in design["components"].items():
        if not name.startswith(prefix):
            continue
        match = pattern.match(name)
        if not match or component["place"] is None:
            unnamed.append(name)
            continue
        cluster, kind, _ = match.groups()
        members.setdefault(cluster, []).append(name)
        if name not in used:
            clusters.setdefault(cluster, []).append(name)
        if kind != kind_of(component["master"]):
            unnamed.append(name)
    return clusters, members, unnamed


def channel_buffers(design, masters):
    """Buffers and inverters that stand under a placement blockage, and the other cells there."""
    exempt, logic = {}, []
    for name, component in design["components"].items():
        if component["place"] is None or PHYSICAL.match(component["master"]):
            continue
        if not (masters.get(component["master"]) or {}).get("class", "").startswith("CORE"):
            continue
        x, y = centre(component, masters)
        for box in design["blockages"]:
            if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                if re.match(r"^(BUF|INV|HB)", component["master"]):
                    exempt[name] = box
                else:
                    logic.append(name)
                break
    return exempt, logic


def utilization(report, design, masters, prefix):
    """Cells, taps and macros over the core, with and without the spares, fill and decap left out."""
    rows = design["rows"]
    if not rows:
        raise InputError("the DEF has no rows")
    heights = sorted({row[1] for row in rows})
    pitch = min((b - a for a, b in zip(heights, heights[1:])), default=0.27)
    core = (max(row[2] for row in rows) - min(row[0] for row in rows)) * (heights[-1] + pitch - heights[0])
    areas = {"cells": 0.0, "spares": 0.0, "macros": 0.0}
    count = 0
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or not master["size"]:
            raise InputError(f"no LEF size for {component['master']}")
        if re.match(r"^(FILLER|DECAP)", component["master"]):
            continue
        area = master["size"][0] * master["size"][1]
        if master["class"] == "BLOCK":
            areas["macros"] += area
        elif name.startswith(prefix):
            areas["spares"] += area
            count += 1
        else:
            areas["cells"] += area
    with_spares = 100.0 * (areas["cells"] + areas["spares"] + areas["macros"]) / core
    without = 100.0 * (areas["cells"] + areas["macros"]) / core
    row_area = sum((row[2] - row[0]) * pitch for row in rows)
    report.note(f"utilization: {with_spares:.2f} % with spares, {without:.2f} % without, core {core:.1f} um2, "
                f"cells and taps {areas['cells']:.1f} um2, spares {areas['spares']:.1f} um2 in {count} cells, "
                f"macros {areas['macros']:.1f} um2")
    report.note(f"rows: {row_area:.1f} um2, {100.0 * (areas['cells'] + areas['spares']) / row_area:.2f} % with spares, "
                f"{100.0 * areas['cells'] / row_area:.2f} % without")


def logic_cells(design, masters, prefix, used):
    """Placed core cells besides tap, fill, decap, tie cells and unused spares."""
    cells = []
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if (name.startswith(prefix) and name not in used) or component["place"] is None \
                or PHYSICAL.match(component["master"]):
            continue
        if master is None:
            raise InputError(f"no LEF for {component['master']} of {name}")
        if not (master["class"] or "").startswith("CORE"):
            continue
        cells.append(name)
    return cells


def check_distance(report, design, masters, centres, complete, limit, exempt, farthest, cells, which):
    """Every placed logic cell within the limit of a complete cluster, by Manhattan distance."""
    if not complete:
        ruled = len([name for name in cells if name not in exempt])
        report.check("distance rule", False, f"{ruled} logic cells and no cluster {which}")
        return
    points = [centres[cluster] for cluster in complete]
    distances = []
    for name in cells:
        x, y = centre(design["components"][name], masters)
        best = min(range(len(points)), key=lambda index: abs(points[index][0] - x) + abs(points[index][1] - y))
        distance = abs(points[best][0] - x) + abs(points[best][1] - y)
        distances.append((distance, name, complete[best], x, y))
    distances.sort(reverse=True)
    ruled = [item for item in distances if item[1] not in exempt]
    over = [item for item in ruled if item[0] > limit]
    report.note(f"farthest logic cells from a cluster {which} (Manhattan, um), {len(ruled)} under the rule:")
    for distance, name, cluster, x, y in ruled[:farthest]:
        report.note(f"  {distance:7.2f}  {name} ({design['components'][name]['master']}) at ({x:.2f}, {y:.2f}), "
                    f"nearest {cluster}")
    if exempt:
        left = [item for item in distances if item[1] in exempt]
        report.note(f"channel buffers left out of the rule: {len(left)} buffers and inverters under "
                    f"{len(design['blockages'])} placement blockages, farthest "
                    + (f"{left[0][0]:.2f} um ({left[0][1]})" if left else "none"))
    report.check("distance rule", not over, f"{len(ruled) - len(over)} of {len(ruled)} logic cells within {limit:g} um "
                 f"of one of {len(complete)} clusters {which}, farthest {ruled[0][0] if ruled else 0:.2f} um"
                 + (f"; {len(over)} beyond, such as {over[0][1]} at {over[0][0]:.2f} um" if over else ""))


def check_connections(report, design, masters, clusters, members, listed=False):
    """Inputs on the cluster's own ties, outputs open, and no spare on a scan chain."""
    components = design["components"]
    nets = design["nets"]
    pins = design["pins"]
    untied, driven, chained, clockless = [], [], [], []
    for cluster, names in sorted(clusters.items()):
        own = set(members[cluster])
        for name in names:
            master = components[name]["master"]
            lef = masters.get(master)
            if lef is None:
                raise InputError(f"no LEF for {master} of {name}")
            tie = bool(TIE.match(master))
            for pin, info in lef["pins"].items():
                if info["use"] in ("POWER", "GROUND"):
                    continue
                net = pins.get((name, pin))
                others = [member for member in nets.get(net, []) if member != (name, pin)]
                if info["direction"] == "OUTPUT":
                    if tie:
                        strays = [f"{instance}/{load}" for instance, load in others if instance not in own]
                        if strays:
                            untied.append(f"{net} of {name} also feeds {strays[0]}")
                    elif others:
                        driven.append(f"{name}/{pin} drives {others[0][0]}/{others[0][1]}")
                    continue
                if info["direction"] != "INPUT":
                    continue
                if pin == "CLK":
                    if not others:
                        clockless.append(f"{name}/CLK")
                    continue
                drivers = [instance for instance, _ in others
                           if instance in own and TIE.match(components[instance]["master"])]
                if net is None or not drivers or len(others) > len([1 for instance, _ in others if instance in own]):
                    untied.append(f"{name}/{pin} on {net or 'no net'}")
            if name in design["scan"]:
                chained.append(f"{name} in SCANCHAINS")
            if "SI" in lef["pins"]:
                scan_in = pins.get((name, "SI"))
                drivers = [instance for instance, _ in nets.get(scan_in, [])
                           if instance in own and TIE.match(components[instance]["master"])]
                loads = [member for pin in ("Q", "QN") if pins.get((name, pin))
                         for member in nets[pins[(name, pin)]] if member != (name, pin)]
                if not drivers or loads:
                    chained.append(f"{name} SI on {scan_in or 'no net'}" + (", output loaded" if loads else ""))
    total = sum(len(names) for names in clusters.values())
    outside = " outside the used list" if listed else ""
    among = ", among the spares outside the used list" if listed else ""
    report.check("spare inputs tied", not untied, f"every input of {total} spares{outside} on a tie cell of its own "
                 "cluster" if not untied else f"{len(untied)} not{among}: {'; '.join(untied[:5])}")
    report.check("spare outputs open", not driven, f"no output of a spare{outside} drives a net" if not driven
                 else f"{len(driven)} driven{among}: {'; '.join(driven[:5])}")
    report.check("spare flop clocks", not clockless, "every spare flop's CLK connected" if not clockless
                 else f"{len(clockless)} open: {', '.join(clockless[:5])}")
    report.check("spares off the scan chains", not chained,
                 ("no spare in the DEF's SCANCHAINS, " if design["scan_section"] else "no SCANCHAINS in the DEF, ")
                 + "every spare flop's SI on a tie of its cluster and its output open" if not chained
                 else f"{len(chained)} not: {'; '.join(chained[:5])}")


def drivers_of(design, masters, net, skip):
    """Cell outputs and input ports on a net, other than the pin skip."""
    found = []
    for instance, pin in design["nets"].get(net, []):
        if (instance, pin) == skip:
            continue
        if instance == "PIN":
            if design["ports"].get(pin) == "INPUT":
                found.append(("PIN", pin, None))
            continue
        master = design["components"].get(instance, {}).get("master")
        info = (masters.get(master) or {}).get("pins", {}).get(pin)
        if info and info["direction"] == "OUTPUT":
            found.append((instance, pin, master))
    return found


def check_used(report, design, masters, used):
    """Used spares as logic: inputs on driven logic nets off every tie cell, an output that drives a load."""
    components = design["components"]
    pins = design["pins"]
    tied, undriven, unloaded, clockless, scan_mixed = [], [], [], [], []
    flops = {"stitched": [], "off": []}
    for name in sorted(used):
        lef = masters.get(components[name]["master"])
        if lef is None:
            raise InputError(f"no LEF for {components[name]['master']} of {name}")
        loads = 0
        scan = {}
        for pin, info in lef["pins"].items():
            if info["use"] in ("POWER", "GROUND"):
                continue
            net = pins.get((name, pin))
            others = [member for member in design["nets"].get(net, []) if member != (name, pin)]
            if info["direction"] == "OUTPUT":
                loads += len(others)
                continue
            if info["direction"] != "INPUT":
                continue
            if pin == "CLK":
                if not drivers_of(design, masters, net, (name, pin)):
                    clockless.append(f"{name}/CLK")
                continue
            sources = drivers_of(design, masters, net, (name, pin))
            on_tie = any(master and TIE.match(master) for _, _, master in sources)
            if pin in ("SE", "SI") and "SI" in lef["pins"]:
                scan[pin] = on_tie
                if not on_tie and not sources:
                    undriven.append(f"{name}/{pin} on {net or 'no net'}")
                continue
            if on_tie:
                tied.append(f"{name}/{pin} on tie net {net}")
            elif not sources:
                undriven.append(f"{name}/{pin} on {net or 'no net'}")
        if not loads:
            unloaded.append(name)
        if scan:
            if len(set(scan.values())) > 1:
                states = ", ".join(f"{pin} {'tied' if on else 'wired'}" for pin, on in sorted(scan.items()))
                scan_mixed.append(f"{name} ({states})")
            else:
                flops["off" if all(scan.values()) else "stitched"].append(name)
    report.check("used spare inputs", not tied and not undriven,
                 f"every input of {len(used)} used spares on a driven logic net, off the tie cells"
                 if not tied and not undriven else
                 f"{len(tied)} inputs still tied, {len(undriven)} undriven: {'; '.join((tied + undriven)[:5])}")
    report.check("used spare outputs", not unloaded, f"each of {len(used)} used spares drives a load"
                 if not unloaded else f"{len(unloaded)} drive nothing: {', '.join(unloaded[:5])}")
    count = len(flops["stitched"]) + len(flops["off"]) + len(scan_mixed)
    if count or clockless:
        report.check("used spare flops", not clockless and not scan_mixed,
                     f"{count} flops, CLK driven, SE and SI both wired on {len(flops['stitched'])} and both on the "
                     f"tie on {len(flops['off'])}" + (f"; CLK open: {', '.join(clockless[:5])}" if clockless else "")
                     + (f"; SE and SI apart: {'; '.join(scan_mixed[:5])}" if scan_mixed else ""))
    return flops


def check_release(report, design, release, prefix):
    """The same spares as the release, each with its cell and place."""
    now = {name: component for name, component in design["components"].items() if name.startswith(prefix)}
    then = {name: component for name, component in release["components"].items() if name.startswith(prefix)}
    differ = sorted(f"{name} missing" for name in set(then) - set(now))
    differ += sorted(f"{name} added" for name in set(now) - set(then))
    differ += sorted(f"{name} {then[name]['master']} at {then[name]['place']} now {now[name]['master']} "
                     f"at {now[name]['place']}" for name in set(now) & set(then)
                     if (now[name]["master"], now[name]["place"]) != (then[name]["master"], then[name]["place"]))
    report.check("spares as released", not differ, f"{len(now)} spares with the cells and places of the release"
                 if not differ else f"{len(differ)} differ: {'; '.join(differ[:5])}")


def cluster_centres(design, masters, prefix, contents):
    """Centre of each cluster's spares, and the clusters that hold every kind."""
    _, members, _ = spare_clusters(design, masters, prefix)
    centres, complete = {}, []
    for cluster, names in sorted(members.items()):
        points = [centre(design["components"][name], masters) for name in names]
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        centres[cluster] = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
        kinds = {kind_of(design["components"][name]["master"]) for name in names}
        if all(kind in kinds for kind in contents):
            complete.append(cluster)
    return centres, complete


def clock_root(design, masters, net, memo):
    """The input port that a clock net comes from, through buffers, inverters and clock gates, or None."""
    path = []
    root = None
    for _ in range(200):
        if net is None:
            break
        if net in memo:
            root = memo[net]
            break
        path.append(net)
        sources = drivers_of(design, masters, net, None)
        if len(sources) != 1:
            break
        instance, _, master = sources[0]
        if instance == "PIN":
            root = sources[0][1]
            break
        follow = "CLK" if master.startswith("ICG") else "A" if re.match(r"^(BUF|INV|CKINV|HB)", master) else None
        if follow is None:
            break
        net = design["pins"].get((instance, follow))
    for item in path:
        memo[item] = root
    return root


def nearest(places, spares):
    """The place farthest from its nearest spare, with that distance and spare."""
    unique = sorted(set(point for point, _ in spares))
    worst = (-1.0, None, None)
    for name, (x, y) in places:
        distance, point = min((abs(px - x) + abs(py - y), (px, py)) for px, py in unique)
        if distance > worst[0]:
            worst = (distance, name, point)
    if worst[1] is None:
        return None, None, None
    return worst[0], worst[1], min(spare for point, spare in spares if point == worst[2])


def room_left(design, masters, contents, members, used, cells):
    """Free spares by type and cluster, and the logic cell farthest from a free spare of each type."""
    components = design["components"]
    memo = {}

    def root_of(name):
        return clock_root(design, masters, design["pins"].get((name, "CLK")), memo) or "unknown clock"

    def is_flop(master):
        return "CLK" in (masters.get(master) or {}).get("pins", {}) and not master.startswith("ICG")

    spares = {}
    clocks = {}
    for cluster, names in sorted(members.items()):
        for name in names:
            kind = kind_of(components[name]["master"])
            if kind not in contents:
                continue
            keys = [(kind, None)]
            if is_flop(components[name]["master"]):
                keys.append((kind, root_of(name)))
                clocks.setdefault(kind, set()).add(keys[-1][1])
            for key in keys:
                spares.setdefault(key, {}).setdefault(cluster, []).append(name)
    # Take spare flops per clock as well, since a register can only use a spare flop of its own clock
    columns, table = [], []
    for kind in contents:
        columns.append((kind, None))
        columns += [(kind, clock) for clock in sorted(clocks.get(kind, ()))]
        if len(clocks.get(kind, ())) > 1:
            table += [(kind, clock) for clock in sorted(clocks[kind])]
        else:
            table.append((kind, None))

    # Farthest logic cell, or register of the clock, from a free spare
    places = {name: centre(components[name], masters) for name in cells}
    registers = {}
    for name in cells:
        if is_flop(components[name]["master"]):
            registers.setdefault(root_of(name), []).append(name)
    rows = []
    for key in columns:
        kind, clock = key
        held = spares.get(key, {})
        free = [(centre(components[name], masters), name) for names in held.values() for name in names
                if name not in used]
        measured = cells if clock is None else registers.get(clock, [])
        distance, cell, spare = nearest([(name, places[name]) for name in measured], free) if free else (None,) * 3
        rows.append({"kind": kind, "clock": clock, "free": len(free), "total": sum(map(len, held.values())),
                     "distance": distance, "cell": cell, "spare": spare, "measured": len(measured)})
    clusters = {}
    for cluster in sorted(members):
        held = {}
        for key in columns:
            names = spares.get(key, {}).get(cluster, [])
            held[key] = (len([name for name in names if name not in used]), len(names))
        clusters[cluster] = {"held": {key: held[key] for key in table},
                             "whole": all(held[(kind, None)][0] for kind in contents)}
    domains = {clock: len(names) for clock, names in sorted(registers.items())}
    return rows, clusters, domains


def label(kind, clock):
    return kind if clock is None else f"{kind} {clock}"


def report_room(report, design, rows, clusters, domains):
    report.note("registers by clock: " + ", ".join(f"{count} on {clock}" for clock, count in domains.items()))
    report.note("room left, by type: free spares and the logic cell farthest from a free one (Manhattan, um), "
                "spare flops also by clock against that clock's registers")
    for row in rows:
        text = f"  {label(row['kind'], row['clock']):16} {row['free']:3} of {row['total']:3} free"
        if row["cell"] is None:
            report.note(text + (", none left" if not row["free"] else ", no register on that clock"))
            continue
        master = design["components"][row["cell"]]["master"]
        report.note(f"{text}, farthest {row['distance']:6.2f}  {row['cell']} ({master}) from {row['spare']}")
    spent = [cluster for cluster, item in clusters.items()
             if any(free < total for free, total in item["held"].values())]
    empty = [cluster for cluster, item in clusters.items() if not item["whole"]]
    report.note(f"room left, by cluster: {len(spent)} of {len(clusters)} clusters have given spares, "
                f"{len(empty)} have none left of some type" + (f" ({', '.join(empty[:8])})" if empty else ""))


def write_summary(path, args, report, used, flops, rows, clusters):
    """Readable tables of the used spares and the room left, beside the check results."""
    lines = [f"Spare cells of {args.def_file}, generated by scripts/check_spares.py", ""]
    lines += [f"Used spare list: {args.used or 'none'}",
              f"Clusters of the distance rule: {args.release_def or args.plan or 'as they stand in the layout'}", ""]
    lines += [f"Result: {report.passed} passed, {report.failed} failed", ""]
    lines += [line for line in report.lines if line.startswith(("PASS", "FAIL"))]
    if used:
        lines += ["", f"Used spares ({len(used)})", ""]
        width = max(len(name) for name in used)
        lines.append(f"{'instance':{width}}  {'type':6}  {'cluster':7}  {'scan':8}  function")
        for name, item in sorted(used.items()):
            scan = "stitched" if name in flops["stitched"] else "off" if name in flops["off"] else "-"
            lines.append(f"{name:{width}}  {item['kind']:6}  {item['cluster']:7}  {scan:8}  {item['function']}")
    if rows:
        lines += ["", "Room left by type: free spares, and the Manhattan distance (um) from the farthest logic cell",
                  "to a free spare of the type; spare flops also by clock, from the registers of that clock", ""]
        width = max(len(label(row["kind"], row["clock"])) for row in rows)
        lines.append(f"{'type':{width}}  {'free':>4}  {'of':>4}  {'farthest':>8}  cell, nearest free spare")
        for row in rows:
            far = "-" if row["distance"] is None else f"{row['distance']:.2f}"
            cell = ("none left" if not row["free"] else "no register") if row["cell"] is None \
                else f"{row['cell']}, {row['spare']}"
            lines.append(f"{label(row['kind'], row['clock']):{width}}  {row['free']:>4}  {row['total']:>4}  "
                         f"{far:>8}  {cell}")
    if clusters:
        keys = list(next(iter(clusters.values()))["held"])
        lines += ["", "Room left by cluster: free spares of each type, * where some were used", ""]
        widths = [max(5, len(label(*key))) for key in keys]
        lines.append(f"{'cluster':7}  " + "  ".join(f"{label(*key):>{size}}" for key, size in zip(keys, widths))
                     + "  every type left")
        for cluster, item in clusters.items():
            cells = [f"{free}{'*' if free < total else ''}" for free, total in item["held"].values()]
            whole = "yes" if item["whole"] else "no"
            lines.append(f"{cluster:7}  " + "  ".join(f"{cell:>{size}}" for cell, size in zip(cells, widths))
                         + f"  {whole}")
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines) + "\n")


def read_plan(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"plan {path} is missing")
    centres = {}
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 4:
            raise InputError(f"{path}: plan line not understood: {line}")
        centres[words[0]] = (float(words[1]), float(words[2]))
    if not centres:
        raise InputError(f"{path} plans no cluster")
    return centres


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--settings", required=True, help="flow configuration with the SPARE_* settings")
    parser.add_argument("--lef", action="append", default=[], help="LEF besides the kit's cells, repeated")
    parser.add_argument("--plan", help="cluster plan to judge the distance rule against, in a layout without spares")
    parser.add_argument("--channel-buffers", action="store_true",
                        help="leave buffers and inverters under placement blockages out of the distance rule")
    parser.add_argument("--used", help="spares that a metal-only change wired into the logic, a line each: "
                        "instance type cluster function")
    parser.add_argument("--release-def", help="routed DEF of the release that placed the spares, whose clusters "
                        "the distance rule is judged on")
    parser.add_argument("--farthest", type=int, default=10, help="farthest cells to print")
    parser.add_argument("--report", help="file to write the report to")
    parser.add_argument("--summary", help="file to write the tables of used spares and room left to")
    args = parser.parse_args()

    report = Report()
    used, flops, rows, clusters = {}, {"stitched": [], "off": []}, [], {}
    try:
        prefix, contents, limit = read_settings(args.settings)
        report.note(f"settings: prefix {prefix}, {len(contents)} kinds a cluster, distance {limit:g} um")
        masters = read_lefs(kit_lefs() + args.lef)
        report.note(f"reading: {args.def_file}")
        design = read_def(args.def_file)
        report.note(f"read: {len(design['components'])} components, {len(design['nets'])} nets")
        utilization(report, design, masters, prefix)
        if args.used:
            if not args.release_def:
                raise InputError("a used spare list needs the routed DEF of the release that placed the spares "
                                 "(--release-def), since a used cluster is no longer complete")
            used = read_used(args.used, prefix)
            unknown = sorted(set(used) - set(design["components"]))
            if unknown:
                raise InputError(f"{args.used} names {unknown[0]}, which the layout does not hold")
            ties = sorted(name for name in used if TIE.match(design["components"][name]["master"]))
            if ties:
                raise InputError(f"{args.used} names the tie cell {ties[0]}, which no change uses as logic")
            report.note(f"used: {len(used)} spares wired into the logic, judged as logic cells, from {args.used}")
        exempt = {}
        if args.channel_buffers:
            exempt, blocked_logic = channel_buffers(design, masters)
            report.check("channel cells", not blocked_logic and bool(design["blockages"]),
                         f"{len(exempt)} buffers and inverters under {len(design['blockages'])} placement blockages"
                         + (f", and {len(blocked_logic)} other cells such as {blocked_logic[0]}" if blocked_logic else ""))

        if args.plan:
            centres = read_plan(args.plan)
            report.note(f"plan: {len(centres)} clusters from {args.plan}, taken as complete; "
                        "ties, outputs and chains are not judged without spares")
            spares = [name for name in design["components"] if name.startswith(prefix)]
            report.check("no spares yet", not spares, f"{len(spares)} cells named {prefix}*")
            cells = logic_cells(design, masters, prefix, used)
            check_distance(report, design, masters, centres, sorted(centres), limit, exempt, args.farthest, cells,
                           "of the plan")
        else:
            free, members, unnamed = spare_clusters(design, masters, prefix, used)
            report.check("spares present", bool(members), f"{sum(map(len, members.values()))} cells named "
                         f"{prefix}* in {len(members)} clusters")
            report.check("spare names", not unnamed, f"every spare named {prefix}<cluster>_<kind>_<n> and placed"
                         if not unnamed else f"{len(unnamed)} not: {', '.join(unnamed[:5])}")
            short = []
            for cluster, names in sorted(members.items()):
                kinds_held = {}
                for name in names:
                    kind = kind_of(design["components"][name]["master"])
                    kinds_held[kind] = kinds_held.get(kind, 0) + 1
                missing = [f"{kind} {kinds_held.get(kind, 0)} of {count}" for kind, count in contents.items()
                           if kinds_held.get(kind, 0) < count]
                if missing:
                    short.append(f"{cluster} ({', '.join(missing[:3])})")
            report.check("cluster contents", not short, f"{len(members) - len(short)} of {len(members)} clusters "
                         "hold every kind as SPARE_CELLS lists, used spares included" if not short
                         else f"{len(short)} short: {'; '.join(short[:5])}")

            # Distance rule on the clusters as released, or as they stand
            cells = logic_cells(design, masters, prefix, used)
            if args.release_def:
                report.note(f"reading: {args.release_def}")
                release = read_def(args.release_def)
                check_release(report, design, release, prefix)
                centres, complete = cluster_centres(release, masters, prefix, contents)
                report.note(f"release: {len(complete)} of {len(centres)} clusters held every kind")
                check_distance(report, design, masters, centres, complete, limit, exempt, args.farthest, cells,
                               "complete in the release")
            else:
                centres, _ = cluster_centres(design, masters, prefix, contents)
                complete = [cluster for cluster in sorted(free) if {kind_of(design["components"][name]["master"])
                                                                   for name in free[cluster]} >= set(contents)]
                check_distance(report, design, masters, centres, complete, limit, exempt, args.farthest, cells,
                               "with every kind unused")

            # Used spares as logic, the others tied and open
            check_connections(report, design, masters, free, members, bool(used))
            if used:
                flops = check_used(report, design, masters, used)
            rows, clusters, domains = room_left(design, masters, contents, members, used,
                                                [name for name in cells if name not in exempt])
            report_room(report, design, rows, clusters, domains)
    except InputError as error:
        report.check("spare check", False, str(error))

    report.note(f"{report.passed} passed, {report.failed} failed")
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text(f"Spare check of {args.def_file}, generated by scripts/check_spares.py\n\n"
                                     + "\n".join(report.lines) + "\n")
    if args.summary:
        write_summary(args.summary, args, report, used, flops, rows, clusters)
    return 1 if report.failed or not report.passed else 0


if __name__ == "__main__":
    sys.exit(main())
