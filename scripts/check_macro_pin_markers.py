#!/usr/bin/env python3
"""Rule markers on the SRAM supply pins"""

import argparse
import glob
import os
import re
import sys

TOLERANCE = 0.001


def fail(message):
    print(f"macro pin markers: FAIL, {message}")
    sys.exit(1)


def read_def_components(path, master):
    """Return (name, x, y, orientation) of every component of one master, in um."""
    if not os.path.isfile(path):
        fail(f"no DEF {path}")
    units = None
    found = []
    pattern = re.compile(rf"^\s*-\s+(\S+)\s+{re.escape(master)}\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = pattern.match(line)
            if match:
                found.append((match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)))
    if units is None:
        fail(f"no UNITS line in {path}")
    return [(name, x / units, y / units, orient) for name, x, y, orient in found]


def read_die(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                return [int(value) / 1000.0 for value in match.groups()]
    fail(f"no DIEAREA in {path}")


def read_supply_pins(path, layer):
    """Return the SIZE and the supply pin rectangles of one layer from a macro LEF."""
    if not os.path.isfile(path):
        fail(f"no LEF {path}")
    size = None
    rects = []
    pin = None
    current_layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "LAYER":
                current_layer = words[1]
            elif words[0] == "RECT" and pin in ("VDD", "VSS") and current_layer == layer:
                rects.append(tuple(float(value) for value in words[1:5]))
    if size is None or not rects:
        fail(f"no SIZE or no {layer} supply pins in {path}")
    return size, rects


def place(rect, origin_x, origin_y, width, orientation):
    """Move a rectangle of a cell into its parent, for the orientations that the layout uses."""
    x0, y0, x1, y1 = rect
    if orientation == "N":
        return (origin_x + x0, origin_y + y0, origin_x + x1, origin_y + y1)
    if orientation == "FN":
        return (origin_x + width - x1, origin_y + y0, origin_x + width - x0, origin_y + y1)
    fail(f"orientation {orientation} is not handled")


def read_markers(folder, rule):
    """Return every marker of one rule in the sign-off DRC reports of a folder, as (file, points)."""
    files = sorted(glob.glob(os.path.join(folder, "*.lyrdb")))
    if not files:
        fail(f"no DRC reports in {folder}")
    markers = []
    for path in files:
        with open(path) as handle:
            text = handle.read()
        if "</report-database>" not in text:
            fail(f"{path} is cut short")
        for item in re.findall(r"<item>(.*?)</item>", text, re.S):
            category = re.search(r"<category>'?([^<']+)'?</category>", item)
            if not category or category.group(1) != rule:
                continue
            values = re.findall(r"<value>(.*?)</value>", item, re.S)
            if not values:
                fail(f"a {rule} marker without geometry in {path}")
            for value in values:
                match = re.match(r"(edge|box|polygon|edge-pair): \((.*)\)$", value.strip())
                if not match:
                    fail(f"unparsed marker value '{value}' in {path}")
                points = []
                for pair in re.split(r"[;/]", match.group(2)):
                    pair = pair.strip("() ")
                    if not pair:
                        continue
                    x_text, y_text = pair.split(",")
                    points.append((float(x_text), float(y_text)))
                markers.append((os.path.basename(path), points))
    return markers


def on_stripes(points, stripes):
    """Whether every point of a marker lies on one of the supply pin shapes."""
    return all(any(x0 - TOLERANCE <= x <= x1 + TOLERANCE and y0 - TOLERANCE <= y <= y1 + TOLERANCE
                   for x0, y0, x1, y1 in stripes) for x, y in points)


def edge_key(points):
    """A marker's points, rounded to the grid and ordered, so that one edge compares equal in both files."""
    return tuple(sorted((round(x, 3), round(y, 3)) for x, y in points))


def read_listed_markers(folder, rule):
    """Return the markers of one rule in sign-off's merged list (violations.txt), as (file, points)."""
    path = os.path.join(folder, "violations.txt")
    if not os.path.isfile(path):
        fail(f"no marker list {path}")
    markers = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0] != rule:
                continue
            if len(fields) != 5:
                fail(f"unparsed line {number} of {path}: {line.strip()}")
            try:
                x0, y0, x1, y1 = (float(field) for field in fields[1:])
            except ValueError:
                fail(f"unparsed line {number} of {path}: {line.strip()}")
            markers.append(("violations.txt", [(x0, y0), (x1, y1)]))
    return markers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--drc", required=True, help="sign-off DRC folder of the top")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--bank-def", required=True)
    parser.add_argument("--sram-lef", required=True)
    parser.add_argument("--bank", default="shakuhachi_bank")
    parser.add_argument("--sram", default="fakeregfile_64x64")
    parser.add_argument("--rule", default="M4.W.3")
    parser.add_argument("--layer", default="M4")
    args = parser.parse_args()

    # Place every SRAM supply pin in the top's frame
    (sram_width, _), pins = read_supply_pins(args.sram_lef, args.layer)
    bank_width = read_die(args.bank_def)[2]
    srams = read_def_components(args.bank_def, args.sram)
    banks = read_def_components(args.top_def, args.bank)
    if not srams or not banks:
        fail(f"found {len(srams)} SRAMs and {len(banks)} banks")
    stripes = []
    for _, bank_x, bank_y, bank_orient in banks:
        for _, sram_x, sram_y, sram_orient in srams:
            for pin in pins:
                in_bank = place(pin, sram_x, sram_y, sram_width, sram_orient)
                stripes.append(place(in_bank, bank_x, bank_y, bank_width, bank_orient))
    print(f"macro pin markers: {len(stripes)} {args.layer} supply pin shapes of {len(srams)} SRAMs in {len(banks)} banks")

    # Judge the markers of sign-off's own list, then every window report's
    listed = read_listed_markers(args.drc, args.rule)
    markers = read_markers(args.drc, args.rule)
    failures = []
    for label, found in (("sign-off's list", listed), ("the window reports", markers)):
        outside = [(source, points) for source, points in found if not on_stripes(points, stripes)]
        print(f"macro pin markers: {len(found)} {args.rule} markers in {label}, {len(found) - len(outside)} on SRAM supply pins")
        for source, points in outside[:10]:
            print(f"  off the pins: {points} in {source}")
        if outside:
            failures.append(f"{len(outside)} {args.rule} markers in {label} lie off the SRAM supply pins")

    # Sign-off lists a marker once, and only where it falls in a sampled window's own
    # area; the window reports also hold the margin that each window's clip adds
    distinct = {edge_key(points) for _, points in markers}
    missing = [points for _, points in listed if edge_key(points) not in distinct]
    print(f"macro pin markers: the window reports hold {len(distinct)} distinct markers "
          f"({len(markers) - len(distinct)} repeated where windows overlap), "
          f"{len(distinct) - (len(listed) - len(missing))} of them outside sign-off's list")
    if missing:
        failures.append(f"{len(missing)} markers of sign-off's list are in no window report")
    if failures:
        fail("; ".join(failures))
    print(f"macro pin markers: PASS, every {args.rule} marker lies on an SRAM {args.layer} supply pin")


if __name__ == "__main__":
    main()
