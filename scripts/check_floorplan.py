#!/usr/bin/env python3
"""Floorplan check"""

import argparse
import os
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

BANK_MASTER = "shakuhachi_bank"
BANK_LAYER = "M6"
TOP_LAYER = "M7"
SRAM_CHANNEL = (5.0, 7.0)
CHAIN_LENGTH_MAX = 500
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1


# LEF sizes and classes

def read_lefs(paths):
    masters = {}
    name = None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": None, "class": None, "kind": None}
            elif name and words[0] == "CLASS":
                masters[name]["class"] = words[1]
                masters[name]["kind"] = " ".join(words[1:])
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


def kit_lefs():
    lef_dir = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
    files = sorted(lef_dir.glob("asap7sc7p5t_28_*_1x_*.lef")) + sorted(lef_dir.glob("asap7sc7p5t_DFF*.lef"))
    files += [lef_dir / "fakeregfile_64x64.lef"]
    return [f for f in files if f.exists()]


# DEF reader, enough for a placed design

def read_def(path):
    text = Path(path).read_text()
    design = {"components": {}, "pins": {}, "rows": [], "blockages": 0, "scanchains": None,
              "tracks": {}, "wire_layers": set()}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise ValueError("no UNITS DISTANCE MICRONS")
    dbu = float(units.group(1))
    design["dbu"] = dbu
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die:
        raise ValueError("no DIEAREA rectangle")
    design["die"] = tuple(int(value) / dbu for value in die.groups())

    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups())
        design["rows"].append((x / dbu, y / dbu, (x + count_x * step_x) / dbu, count_y))

    for track in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
        axis, start, _count, step, layer = track.groups()
        design["tracks"][(layer, axis)] = (int(start) / dbu, int(step) / dbu)

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if section:
        for item in section.group(1).split(";"):
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", item)
            if not match:
                continue
            place = re.search(r"\+ (PLACED|FIXED|COVER|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item)
            halo = re.search(r"\+ HALO\s+(?:SOFT\s+)?(\d+) (\d+) (\d+) (\d+)", item)
            design["components"][match.group(1).replace("\\", "")] = {
                "master": match.group(2),
                "status": place.group(1) if place else "UNPLACED",
                "x": int(place.group(2)) / dbu if place else None,
                "y": int(place.group(3)) / dbu if place else None,
                "orient": place.group(4) if place else None,
                "halo": tuple(int(value) / dbu for value in halo.groups()) if halo else None,
            }

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if section:
        for item in section.group(1).split(";\n"):
            match = re.match(r"\s*-\s+(\S+)", item)
            if not match or "+ SPECIAL" in item:
                continue
            layer = re.search(r"\+ LAYER (\S+)(?:\s+\(\s*(-?\d+)\s+-?\d+\s*\)\s*\(\s*(-?\d+)\s+-?\d+\s*\))?", item)
            place = re.search(r"\+ (PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
            design["pins"][match.group(1).replace("\\", "")] = {
                "layer": layer.group(1) if layer else None,
                "width": (int(layer.group(3)) - int(layer.group(2))) / dbu if layer and layer.group(2) else None,
                "x": int(place.group(2)) / dbu if place else None,
                "y": int(place.group(3)) / dbu if place else None,
            }

    design["stripes"] = {}
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        stripe = r"(M\d+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)"
        for layer, width, x1, _y1, x2, _y2 in re.findall(stripe, section.group(1)):
            if x2 in ("*", x1):
                design["stripes"].setdefault(layer, set()).add((int(x1) / dbu, int(width) / dbu))

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        design["blockages"] = len(re.findall(r"^\s*-\s+PLACEMENT", section.group(1), re.M))

    section = re.search(r"^SCANCHAINS \d+ ;(.*?)^END SCANCHAINS", text, re.M | re.S)
    if section:
        chains = []
        for chain in re.split(r"^\s*-\s+", section.group(1), flags=re.M)[1:]:
            ordered = re.search(r"\+ ORDERED(.*?)(?=\+ (?:STOP|FLOATING|ORDERED|PARTITION|COMMONSCANPINS)|\Z)",
                                chain, re.S)
            floating = re.search(r"\+ FLOATING(.*?)(?=\+ (?:STOP|ORDERED|PARTITION|COMMONSCANPINS)|\Z)",
                                 chain, re.S)
            body = (ordered.group(1) if ordered else "") + (floating.group(1) if floating else "")
            chains.append(len(re.sub(r"\([^)]*\)", " ", body).split()))
        design["scanchains"] = chains

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if section:
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(M\d)", section.group(1)):
            design["wire_layers"].add(layer)
    return design


# Flow settings from make files

def read_settings(paths):
    settings = {}
    for path in paths:
        for line in Path(path).read_text().splitlines():
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
            if match and not line.lstrip().startswith("#"):
                settings[match.group(1)] = match.group(2)
    return settings


# Scan chains traced through a netlist

OUTPUT_PINS = ("Y", "Q", "QN", "CON", "SN", "H", "L")
KIT_CELL = re.compile(r"_ASAP7_75t_\w+$")


def read_connections(path):
    """Loads of each net and outputs of each instance; a bus on a pin is split into its bits."""
    text = re.sub(r"//.*", "", Path(path).read_text())
    loads = {}
    drivers = {}
    instances = re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S)
    for instance in instances:
        master, name, body = instance.groups()
        if master in ("module", "input", "output", "wire", "assign", "endmodule"):
            continue
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)", body):
            nets = [net.strip() for net in value.strip().strip("{}").split(",")]
            for position, net in enumerate(nets):
                bit = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - position}]"
                if pin in OUTPUT_PINS and KIT_CELL.search(master):
                    drivers.setdefault(name, {})[pin] = net
                else:
                    loads.setdefault(net, []).append((name, master, bit))
    return loads, drivers


def next_in_chain(net, loads, drivers, sequential_pin):
    """The first scan input behind a net, searched through buffers and inverters, which also feed other logic."""
    frontier = [net]
    seen = {net}
    while frontier:
        reached = []
        for current in frontier:
            for name, master, pin in loads.get(current, []):
                if pin == sequential_pin:
                    return "flop", name
                if not KIT_CELL.search(master) and pin.startswith("scan_in"):
                    return "partition", f"{name}/{pin}"
                output = drivers.get(name, {}).get("Y")
                if re.match(r"(BUF|INV|HB)", master) and pin == "A" and output and output not in seen:
                    seen.add(output)
                    reached.append(output)
        frontier = reached
    return None, None


def netlist_chains(path, sequential_pin="SI"):
    """Each scan_in port with the flops of its chain, or the partition pin that it reaches first."""
    loads, drivers = read_connections(path)
    chains = {}
    for index in range(1000):
        net = f"scan_in[{index}]"
        if net not in loads:
            continue
        length = 0
        partition = None
        visited = set()
        while net:
            kind, found = next_in_chain(net, loads, drivers, sequential_pin)
            if kind == "partition":
                partition = found
                break
            if kind != "flop" or found in visited:
                break
            visited.add(found)
            length += 1
            net = drivers.get(found, {}).get("QN") or drivers.get(found, {}).get("Q")
        chains[index] = {"flops": length, "partition": partition}
    return chains


def planned_chains(settings):
    """Chain indices of SCAN_CHAINS, such as 'clk:40-46 ring_clk:47'."""
    value = settings.get("SCAN_CHAINS")
    if not value:
        raise ValueError("SCAN_CHAINS is not set in the settings")
    indices = set()
    for group in value.split():
        clock, _, spans = group.partition(":")
        if not clock or not spans:
            raise ValueError(f"SCAN_CHAINS item {group!r} is not CLOCK:FIRST-LAST")
        for item in spans.split(","):
            first, _, last = item.partition("-")
            indices.update(range(int(first), int(last or first) + 1))
    return value, indices


def ranges(indices):
    spans = []
    for index in sorted(indices):
        if spans and index == spans[-1][1] + 1:
            spans[-1][1] = index
        else:
            spans.append([index, index])
    return ", ".join(f"{a}" if a == b else f"{a} to {b}" for a, b in spans) or "none"


# Checks shared by both levels

def check_layers(report, settings, design, level):
    expected = BANK_LAYER if level == "bank" else TOP_LAYER
    value = settings.get("MAX_ROUTING_LAYER")
    report.check("routing layers", value == expected,
                 f"MAX_ROUTING_LAYER {value or 'not set'}, the {level} routes M1 to {expected}")
    above = sorted(layer for layer in design["wire_layers"] if LAYERS.index(layer) > LAYERS.index(expected))
    report.check("signal wires", not above, f"signal wiring above {expected}: {', '.join(above) or 'none'}")


def check_scan(report, design, netlist, settings, unstitched):
    if design["scanchains"] is None and not netlist:
        if unstitched:
            print("SKIP scan chains: not stitched in this design (--unstitched), chain count and length unchecked",
                  flush=True)
            return
        report.check("scan chains", False, "no SCANCHAINS section and no netlist to trace")
        return
    setting, planned = planned_chains(settings)

    # A DEF lists the design's own chains alone
    if design["scanchains"] is not None:
        lengths = design["scanchains"]
        report.check("scan chain count", len(lengths) == len(planned),
                     f"{len(lengths)} chains from DEF SCANCHAINS, {len(planned)} planned by SCAN_CHAINS {setting}")
    else:
        chains = netlist_chains(netlist)
        own = {index for index, chain in chains.items() if not chain["partition"]}
        passed = {index: chain["partition"] for index, chain in chains.items() if chain["partition"]}
        report.check("scan chain count", own == planned,
                     f"{len(own)} own chains ({ranges(own)}) from netlist {netlist}, {len(planned)} planned "
                     f"({ranges(planned)}) by SCAN_CHAINS {setting}")
        if passed:
            by_instance = {}
            for index, pin in passed.items():
                by_instance.setdefault(pin.split("/")[0], set()).add(index)
            stray = sorted(set(passed) & planned)
            report.check("partition scan chains", not stray,
                         f"{len(passed)} scan_in ports reach a partition first: "
                         + ", ".join(f"{name} {ranges(found)}" for name, found in sorted(by_instance.items()))
                         + f"; planned as own: {ranges(stray)}")
        lengths = [chains[index]["flops"] for index in sorted(own)]
    longest = max(lengths) if lengths else 0
    report.check("scan chain length", 0 < longest <= CHAIN_LENGTH_MAX and min(lengths) > 0,
                 f"{min(lengths) if lengths else 0} to {longest} flops a chain, at most {CHAIN_LENGTH_MAX}")


def box(component, masters, dbu_round=3):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], round(component["x"] + width, dbu_round),
            round(component["y"] + height, dbu_round))


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


# Bank

def check_bank(report, design, masters, limits):
    die = design["die"]
    if not design["rows"]:
        report.check("rows", False, "the DEF has no rows")
        return
    core = (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[2] for r in design["rows"]), max(r[1] for r in design["rows"]) + 0.27)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # Utilization as the flow reports it: cells, taps and macros over the core, fill and decap left out
    unknown = sorted({c["master"] for c in design["components"].values() if c["master"] not in masters})
    if unknown:
        report.check("utilization", False, f"no LEF size for {', '.join(unknown[:5])}")
        return
    areas = {"cells": 0.0, "macros": 0.0, "fill": 0.0}
    for component in design["components"].values():
        master = masters[component["master"]]
        width, height = master["size"]
        if master["kind"] == "CORE SPACER":
            areas["fill"] += width * height
        elif master["class"] == "BLOCK":
            areas["macros"] += width * height
        else:
            areas["cells"] += width * height
    target = limits["utilization"]["target_pct"]
    tolerance = limits["utilization"]["tolerance_pct"]
    utilization = 100.0 * (areas["cells"] + areas["macros"]) / core_area
    print(f"INFO core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um = {core_area:.1f} um2, "
          f"cells and taps {areas['cells']:.1f} um2, macros {areas['macros']:.1f} um2, "
          f"fill and decap {areas['fill']:.1f} um2 (not counted)", flush=True)
    report.check("utilization", abs(utilization - target) <= tolerance,
                 f"{utilization:.1f} % (cells, taps and macros over the core), target {target:g} +/- {tolerance:g}")

    # SRAM placement
    srams = {name: c for name, c in design["components"].items() if masters[c["master"]]["class"] == "BLOCK"}
    report.check("SRAM count", len(srams) == 8, f"{len(srams)} SRAM macros, 8 planned")
    if not srams:
        return
    unplaced = [name for name, c in srams.items() if c["status"] not in ("FIXED", "FIRM", "PLACED")]
    report.check("SRAMs placed", not unplaced, f"unplaced: {', '.join(unplaced) or 'none'}")
    if unplaced:
        return
    boxes = {name: box(c, masters) for name, c in srams.items()}
    outside = [name for name, b in boxes.items()
               if b[0] < core[0] or b[1] < core[1] or b[2] > core[2] + 1e-6 or b[3] > core[3] + 1e-6]
    report.check("SRAMs inside the core", not outside, f"outside: {', '.join(outside) or 'none'}")
    names = sorted(boxes)
    clashes = [f"{a}/{b}" for i, a in enumerate(names) for b in names[i + 1:] if overlaps(boxes[a], boxes[b])]
    report.check("SRAMs overlap", not clashes, f"overlapping pairs: {', '.join(clashes) or 'none'}")
    site = 0.054
    off_site = [name for name, c in srams.items() if abs(((c["x"] - core[0]) / site) % 1 - 0.5) < 0.5 - 1e-3]
    report.check("SRAMs on the site grid", not off_site, f"off the 0.054 um sites: {', '.join(off_site) or 'none'}")
    track = design["tracks"].get(("M4", "Y"))
    if track:
        # The SRAM pins are centred 0.108 um above its origin, on a 0.096 um pin pitch.
        start, step = track
        off_track = [name for name, c in srams.items()
                     if abs(((c["y"] + 0.108 - start) / step) % 1 - 0.5) < 0.5 - 1e-3]
        report.check("SRAM pins on M4 tracks", not off_track, f"off track: {', '.join(off_track) or 'none'}")
    else:
        report.check("SRAM pins on M4 tracks", False, "the DEF has no M4 Y tracks")
    wrong = [f"{name} {c['orient']}" for name, c in srams.items() if c["orient"] != "N"]
    report.check("SRAM orientation", not wrong, f"pins facing the spine (R0) except: {', '.join(wrong) or 'none'}")

    # Columns of two against the east edge, a pin channel in front of each
    columns = sorted({round(b[0], 3) for b in boxes.values()})
    per_column = [sum(1 for b in boxes.values() if round(b[0], 3) == x) for x in columns]
    report.check("SRAM columns", len(columns) == 4 and per_column == [2, 2, 2, 2],
                 f"{len(columns)} columns holding {per_column}")
    width = max(b[2] - b[0] for b in boxes.values())
    channels = [round(columns[i + 1] - columns[i] - width, 3) for i in range(len(columns) - 1)]
    report.check("SRAM pin channels", all(SRAM_CHANNEL[0] <= c <= SRAM_CHANNEL[1] for c in channels),
                 f"{channels} um, {SRAM_CHANNEL[0]} to {SRAM_CHANNEL[1]} planned")
    east_gap = core[2] - max(b[2] for b in boxes.values())
    report.check("SRAMs at the east edge", 0 <= east_gap < 0.5, f"{east_gap:.3f} um from the core edge")
    logic_width = min(b[0] for b in boxes.values()) - core[0]
    report.check("logic beside the SRAMs", logic_width >= 10.0, f"{logic_width:.1f} um west of the first column")

    # Keep-outs
    bare = [name for name, c in srams.items() if not c["halo"] or min(c["halo"]) <= 0]
    report.check("keep-outs", not bare or design["blockages"] > 0,
                 f"SRAMs without a halo: {', '.join(bare) or 'none'}, {design['blockages']} placement blockages")

    # Pins on the spine edge
    west = [name for name, p in design["pins"].items() if p["x"] is not None and abs(p["x"] - die[0]) < 0.5]
    stray = sorted(set(design["pins"]) - set(west))
    report.check("bank pins", design["pins"] and not stray,
                 f"{len(west)} of {len(design['pins'])} on the west edge, others: {', '.join(stray[:6]) or 'none'}")
    layers = sorted({p["layer"] for p in design["pins"].values()})
    report.check("bank pin layers", set(layers) <= {"M4", "M5"}, f"{', '.join(str(l) for l in layers)}")

    # Pin order north to south
    def middle(prefix):
        values = [p["y"] for n, p in design["pins"].items() if n.startswith(prefix) and p["y"] is not None]
        return sum(values) / len(values) if values else None

    probe = middle("probe_")
    insert = middle("insert_")
    report.check("bank pin order", probe is not None and insert is not None and probe > insert,
                 f"probe pins around y {probe if probe is None else round(probe, 1)}, "
                 f"insert pins around y {insert if insert is None else round(insert, 1)}")


# Top

# Clearance of a pin's edge from a supply strap's edge on the pin layers (um)
PIN_STRAP_CLEARANCE = {"M5": 0.036, "M7": 0.064}


def check_top(report, design, masters, settings, limits):
    die = design["die"]
    banks = {name: c for name, c in design["components"].items() if c["master"] == BANK_MASTER}
    report.check("bank count", len(banks) == 4, f"{len(banks)} instances of {BANK_MASTER}")
    if len(banks) != 4 or BANK_MASTER not in masters:
        if BANK_MASTER not in masters:
            report.check("bank abstract", False, f"no LEF for {BANK_MASTER} (give it with --lef)")
        return
    boxes = {name: box(c, masters) for name, c in banks.items()}
    centre_x = (die[0] + die[2]) / 2
    centre_y = (die[1] + die[3]) / 2

    # Orientation by quadrant: east copies R0, west copies mirrored about the y axis
    wrong = []
    for name, c in banks.items():
        expected = "N" if boxes[name][0] > centre_x else "FN"
        if c["orient"] != expected:
            wrong.append(f"{name} {c['orient']} for {expected}")
        if c["status"] not in ("FIXED", "FIRM", "PLACED"):
            wrong.append(f"{name} unplaced")
    report.check("bank orientation", not wrong, f"{', '.join(wrong) or 'east R0, west MY'}")
    names = sorted(boxes)
    clashes = [f"{a}/{b}" for i, a in enumerate(names) for b in names[i + 1:] if overlaps(boxes[a], boxes[b])]
    report.check("banks overlap", not clashes, f"{', '.join(clashes) or 'none'}")

    # Channels between north and south banks, and the spine between west and east banks
    west = [b for b in boxes.values() if b[0] < centre_x]
    east = [b for b in boxes.values() if b[0] > centre_x]
    channel_max = limits["channels"]["north_south_max_um"]
    gaps = {}
    for label, side in (("west", west), ("east", east)):
        north = [b for b in side if b[1] > centre_y]
        south = [b for b in side if b[1] < centre_y]
        if len(north) == 1 and len(south) == 1:
            gaps[label] = round(north[0][1] - south[0][3], 3)
    planned = settings.get("BANK_CHANNEL")
    report.check("bank channels", len(gaps) == 2 and all(0 < g <= channel_max for g in gaps.values())
                 and (planned is None or all(abs(g - float(planned)) < 0.002 for g in gaps.values())),
                 ", ".join(f"{label} {gap:.3f} um" for label, gap in gaps.items())
                 + f" between north and south banks, at most {channel_max:g}, planned {planned or 'not set'}")
    widths = {}
    for label, row in (("north", lambda b: b[1] > centre_y), ("south", lambda b: b[1] < centre_y)):
        left = [b for b in west if row(b)]
        right = [b for b in east if row(b)]
        if len(left) == 1 and len(right) == 1:
            widths[label] = round(right[0][0] - left[0][2], 3)
    planned = settings.get("SPINE_WIDTH")
    report.check("spine width", len(widths) == 2 and planned is not None
                 and all(abs(width - float(planned)) < 0.002 for width in widths.values()),
                 ", ".join(f"{label} {width:.3f} um" for label, width in widths.items())
                 + f" between west and east banks, SPINE_WIDTH {planned or 'not set'}")
    spine = (max(b[2] for b in west), min(b[0] for b in east)) if west and east else (centre_x, centre_x)
    channel = (max(b[3] for b in boxes.values() if b[1] < centre_y),
               min(b[1] for b in boxes.values() if b[1] > centre_y))
    print(f"INFO spine {spine[0]:.3f} to {spine[1]:.3f} um, channel {channel[0]:.3f} to {channel[1]:.3f} um",
          flush=True)

    # Keep-outs
    bare = [name for name, c in banks.items() if not c["halo"]]
    report.check("keep-outs", not bare or design["blockages"] > 0,
                 f"banks without a halo: {', '.join(bare) or 'none'}, {design['blockages']} placement blockages")

    # Pins by group and edge
    def edge(pin):
        distances = {"west": abs(pin["x"] - die[0]), "east": abs(pin["x"] - die[2]),
                     "south": abs(pin["y"] - die[1]), "north": abs(pin["y"] - die[3])}
        return min(distances, key=distances.get)

    groups = [
        ("probe", r"probe\d", "north", lambda p: spine[0] <= p["x"] <= spine[1]),
        ("core", r"core\d", "south", lambda p: spine[0] <= p["x"] <= spine[1]),
        ("clock and reset", r"(clk|rst_n)$", "south", lambda p: spine[0] <= p["x"] <= spine[1]),
        ("ring", r"ring_", "west", lambda p: channel[0] - 2 <= p["y"] <= channel[1] + 2),
        ("test", r"(scan_|test_mode)", "east", lambda p: channel[0] - 2 <= p["y"] <= channel[1] + 2),
    ]
    placed = {name: p for name, p in design["pins"].items() if p["x"] is not None}
    unplaced = sorted(set(design["pins"]) - set(placed))
    report.check("top pins placed", not unplaced, f"unplaced: {', '.join(unplaced[:6]) or 'none'}")
    claimed = set()
    for label, pattern, side, inside in groups:
        members = {n: p for n, p in placed.items() if re.match(pattern, n)}
        claimed |= set(members)
        wrong = sorted(n for n, p in members.items() if edge(p) != side or not inside(p))
        report.check(f"{label} pins", members and not wrong,
                     f"{len(members) - len(wrong)} of {len(members)} on the {side} edge at their place, "
                     f"others: {', '.join(wrong[:6]) or 'none'}")
    other = sorted(set(placed) - claimed)
    report.check("other top pins", not other, f"pins in no group: {', '.join(other[:6]) or 'none'}")

    # Spine pin rows: their layers, every other track so that the cuts below the pins stay
    # apart, and clear of the layer's straps
    for side, pattern, layers in (("north", r"probe\d", ("M5",)), ("south", r"(core\d|clk$|rst_n$)", ("M5", "M7"))):
        row = {n: p for n, p in placed.items() if re.match(pattern, n)}
        wrong_layer = sorted(n for n, p in row.items() if p["layer"] not in layers)
        report.check(f"{side} pin layers", row and not wrong_layer,
                     f"{len(row) - len(wrong_layer)} of {len(row)} on {' or '.join(layers)}, "
                     f"others: {', '.join(wrong_layer[:6]) or 'none'}")
        problems = []
        for layer in layers:
            members = sorted((p["x"], n, p["width"]) for n, p in row.items() if p["layer"] == layer)
            if not members:
                continue
            track = design["tracks"].get((layer, "X"))
            stripes = design["stripes"].get(layer)
            if not track:
                problems.append(f"no {layer} X tracks in the DEF")
                continue
            if not stripes:
                problems.append(f"no {layer} supply straps in the DEF")
                continue
            start, step = track
            clearance = PIN_STRAP_CLEARANCE[layer]
            for index, (x, name, width) in enumerate(members):
                if abs((x - start) / step - round((x - start) / step)) > 1e-3:
                    problems.append(f"{name} off the {layer} tracks")
                if index and x - members[index - 1][0] < 2 * step - 1e-6:
                    problems.append(f"{name} {x - members[index - 1][0]:.3f} um from {members[index - 1][1]}")
                for center, strap in stripes:
                    if abs(x - center) < strap / 2 + (width or 0) / 2 + clearance - 1e-6:
                        problems.append(f"{name} on the {layer} strap at {center:.3f}")
        report.check(f"{side} pin sites", row and not problems,
                     f"{len(row)} pins on tracks, two tracks apart and clear of the straps"
                     if not problems else f"{len(problems)} problems: {', '.join(problems[:6])}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("--level", choices=("bank", "top"), required=True)
    parser.add_argument("--settings", nargs="+", required=True, help="flow make files (config.mk, floorplan.mk)")
    parser.add_argument("--lef", nargs="*", default=[], help="extra LEFs, such as the bank abstract")
    parser.add_argument("--netlist", help="netlist to trace scan chains in when the DEF has none")
    parser.add_argument("--unstitched", action="store_true", help="scan chains are not stitched yet")
    parser.add_argument("--limits", default=str(ROOT / "scripts" / "static_limits.toml"),
                        help="utilization and channel limits")
    args = parser.parse_args()

    report = Report()
    print(f"check_floorplan: {args.level} {args.def_file}", flush=True)
    try:
        lefs = kit_lefs() + [Path(f) for f in args.lef]
        if not lefs:
            raise FileNotFoundError("no kit LEFs under FLOW_HOME")
        masters = read_lefs(lefs)
        design = read_def(args.def_file)
        settings = read_settings(args.settings)
        limits = tomllib.loads(Path(args.limits).read_text())
        unexplained = [name for name in ("utilization", "channels") if not limits[name].get("reason")]
        if unexplained:
            raise ValueError(f"{args.limits}: no reason for {', '.join(unexplained)}")
        print(f"INFO die {design['die'][2] - design['die'][0]:.3f} x {design['die'][3] - design['die'][1]:.3f} um, "
              f"{len(design['components'])} components, {len(design['pins'])} pins", flush=True)
        die_setting = settings.get("DIE_AREA")
        if die_setting:
            planned = [float(value) for value in die_setting.split()]
            report.check("outline", all(abs(a - b) < 0.002 for a, b in zip(planned, design["die"])),
                         f"DIEAREA {' '.join(f'{v:.3f}' for v in design['die'])}, DIE_AREA {die_setting}")
        if args.level == "bank":
            check_bank(report, design, masters, limits)
        else:
            check_top(report, design, masters, settings, limits)
        check_layers(report, settings, design, args.level)
        check_scan(report, design, args.netlist, settings, args.unstitched)
    except (OSError, ValueError, KeyError, IndexError, TypeError, ZeroDivisionError, tomllib.TOMLDecodeError) as error:
        report.check("check ran", False, f"{type(error).__name__}: {error}")
    print(f"{report.passed} passed, {report.failed} failed", flush=True)
    return 1 if report.failed or report.passed == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
