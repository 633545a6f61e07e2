#!/usr/bin/env python3
"""Spare cell check"""

import argparse
import fnmatch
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
    return {"components": components, "nets": nets, "pins": pins, "scan": scan, "scan_section": bool(chains),
            "blockages": blockages, "rows": rows}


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


def check_distance(report, design, masters, centres, complete, limit, exempt, farthest, prefix):
    """Every placed logic cell within the limit of a complete cluster, by Manhattan distance."""
    cells = []
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if name.startswith(prefix) or component["place"] is None or PHYSICAL.match(component["master"]):
            continue
        if master is None:
            raise InputError(f"no LEF for {component['master']} of {name}")
        if not (master["class"] or "").startswith("CORE"):
            continue
        cells.append(name)
    if not complete:
        ruled = len([name for name in cells if name not in exempt])
        report.check("distance rule", False, f"{ruled} logic cells and no cluster that holds every kind unused")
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
    report.note(f"farthest logic cells from a cluster with every kind unused (Manhattan, um), {len(ruled)} under the rule:")
    for distance, name, cluster, x, y in ruled[:farthest]:
        report.note(f"  {distance:7.2f}  {name} ({design['components'][name]['master']}) at ({x:.2f}, {y:.2f}), "
                    f"nearest {cluster}")
    if exempt:
        left = [item for item in distances if item[1] in exempt]
        report.note(f"channel buffers left out of the rule: {len(left)} buffers and inverters under "
                    f"{len(design['blockages'])} placement blockages, farthest "
                    + (f"{left[0][0]:.2f} um ({left[0][1]})" if left else "none"))
    report.check("distance rule", not over, f"{len(ruled) - len(over)} of {len(ruled)} logic cells within {limit:g} um "
                 f"of one of {len(complete)} complete clusters, farthest {ruled[0][0] if ruled else 0:.2f} um"
                 + (f"; {len(over)} beyond, such as {over[0][1]} at {over[0][0]:.2f} um" if over else ""))


def check_connections(report, design, masters, clusters, members):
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
    report.check("spare inputs tied", not untied, f"every input of {total} spares on a tie cell of its own cluster"
                 if not untied else f"{len(untied)} not: {'; '.join(untied[:5])}")
    report.check("spare outputs open", not driven, "no spare output drives a net" if not driven
                 else f"{len(driven)} driven: {'; '.join(driven[:5])}")
    report.check("spare flop clocks", not clockless, "every spare flop's CLK connected" if not clockless
                 else f"{len(clockless)} open: {', '.join(clockless[:5])}")
    report.check("spares off the scan chains", not chained,
                 ("no spare in the DEF's SCANCHAINS, " if design["scan_section"] else "no SCANCHAINS in the DEF, ")
                 + "every spare flop's SI on a tie of its cluster and its output open" if not chained
                 else f"{len(chained)} not: {'; '.join(chained[:5])}")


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
    parser.add_argument("--used", help="file of spares that a metal-only change has wired into the logic, one a line")
    parser.add_argument("--farthest", type=int, default=10, help="farthest cells to print")
    parser.add_argument("--report", help="file to write the report to")
    args = parser.parse_args()

    report = Report()
    try:
        prefix, contents, limit = read_settings(args.settings)
        report.note(f"settings: prefix {prefix}, {len(contents)} kinds a cluster, distance {limit:g} um")
        masters = read_lefs(kit_lefs() + args.lef)
        report.note(f"reading: {args.def_file}")
        design = read_def(args.def_file)
        report.note(f"read: {len(design['components'])} components, {len(design['nets'])} nets")
        utilization(report, design, masters, prefix)
        used = set()
        if args.used:
            path = Path(args.used)
            if not path.is_file():
                raise InputError(f"used spare list {path} is missing")
            used = {line.split()[0] for line in path.read_text().splitlines() if line.strip() and not line.startswith("#")}
            unknown = sorted(used - set(design["components"]))
            if unknown:
                raise InputError(f"{path} names {unknown[0]}, which the layout does not hold")
            report.note(f"used: {len(used)} spares wired into the logic, left out of the clusters and their checks")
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
            check_distance(report, design, masters, centres, sorted(centres), limit, exempt, args.farthest, prefix)
        else:
            clusters, members, unnamed = spare_clusters(design, masters, prefix, used)
            report.check("spares present", bool(clusters), f"{sum(map(len, clusters.values()))} cells named "
                         f"{prefix}* in {len(clusters)} clusters")
            report.check("spare names", not unnamed, f"every spare named {prefix}<cluster>_<kind>_<n> and placed"
                         if not unnamed else f"{len(unnamed)} not: {', '.join(unnamed[:5])}")
            complete = []
            short = []
            centres = {}
            for cluster, names in sorted(members.items()):
                kinds = {}
                free = {}
                for name in names:
                    kind = kind_of(design["components"][name]["master"])
                    kinds[kind] = kinds.get(kind, 0) + 1
                    if name not in used:
                        free[kind] = free.get(kind, 0) + 1
                missing = [f"{kind} {kinds.get(kind, 0)} of {count}" for kind, count in contents.items()
                           if kinds.get(kind, 0) < count]
                points = [centre(design["components"][name], masters) for name in names]
                xs = [point[0] for point in points]
                ys = [point[1] for point in points]
                centres[cluster] = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
                if missing:
                    short.append(f"{cluster} ({', '.join(missing[:3])})")
                if all(free.get(kind, 0) for kind in contents):
                    complete.append(cluster)
            report.check("cluster contents", not short, f"{len(members) - len(short)} of {len(members)} clusters "
                         "hold every kind as SPARE_CELLS lists, used spares included" if not short
                         else f"{len(short)} short: {'; '.join(short[:5])}")
            if used:
                report.note(f"used: {len(members) - len(complete)} clusters have given up every spare of a kind")
            check_distance(report, design, masters, centres, complete, limit, exempt, args.farthest, prefix)
            check_connections(report, design, masters, clusters, members)
    except InputError as error:
        report.check("spare check", False, str(error))

    report.note(f"{report.passed} passed, {report.failed} failed")
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text(f"Spare check of {args.def_file}, generated by scripts/check_spares.py\n\n"
                                     + "\n".join(report.lines) + "\n")
    return 1 if report.failed or not report.passed else 0


if __name__ == "__main__":
    sys.exit(main())
