#!/usr/bin/env python3
"""Picture of the static IR drop on both rails of the top"""

import argparse
import csv
import re
import struct
import sys
import zlib

import numpy

SCALE = 4  # pixels per um
GAP = 40  # pixels between the two panels


class PictureError(Exception):
    pass


def die_and_blocks(def_path, block_lef):
    size = None
    with open(block_lef) as lef:
        for line in lef:
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match:
                size = (float(match.group(1)), float(match.group(2)))
                break
    if size is None:
        raise PictureError(f"{block_lef}: no SIZE")
    master = re.search(r"MACRO\s+(\S+)", open(block_lef).read())
    if not master:
        raise PictureError(f"{block_lef}: no MACRO")

    die = None
    units = None
    blocks = []
    with open(def_path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                die = [int(value) for value in match.groups()]
            match = re.match(rf"\s*- (\S+) {re.escape(master.group(1))} .*(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if match:
                blocks.append((match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)))
            if line.startswith("END COMPONENTS"):
                break
    if units is None or die is None:
        raise PictureError(f"{def_path}: no UNITS or DIEAREA")
    if not blocks:
        raise PictureError(f"{def_path}: no instance of {master.group(1)}")
    die = [value / units for value in die]
    boxes = []
    for name, x, y, orientation in blocks:
        width, height = size if orientation in ("N", "S", "FN", "FS") else size[::-1]
        boxes.append((name, x / units, y / units, x / units + width, y / units + height))
    return die, boxes


def read_drops(path, supply, ground):
    points = []
    with open(path) as handle:
        reader = csv.DictReader(handle)
        for row in reader:
            try:
                x = float(row["X location"])
                y = float(row["Y location"])
                volts = float(row["Voltage"])
            except (KeyError, TypeError, ValueError):
                raise PictureError(f"{path}: can't read row {row}")
            drop = volts if ground else supply - volts
            points.append((x, y, drop, row["Instance"]))
    if not points:
        raise PictureError(f"{path}: no rows")
    return points


def colour(fraction):
    """Blue through green and yellow to red for 0 to 1 of the limit; white above it."""
    stops = [(0.0, (40, 40, 160)), (0.33, (40, 170, 60)), (0.66, (240, 220, 40)), (1.0, (220, 30, 30))]
    if fraction > 1.0:
        return (255, 255, 255)
    fraction = max(0.0, fraction)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * share) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def panel(points, die, boxes, limit_volts):
    width = int(round((die[2] - die[0]) * SCALE)) + 1
    height = int(round((die[3] - die[1]) * SCALE)) + 1
    drop = numpy.full((height, width), -1.0)
    spots = []
    for x, y, value, instance in points:
        column = int(round((x - die[0]) * SCALE))
        row = height - 1 - int(round((y - die[1]) * SCALE))
        if 0 <= row < height and 0 <= column < width:
            if any(instance == box[0] for box in boxes):
                spots.append((row, column, value))
            else:
                drop[row, column] = max(drop[row, column], value)

    # spread each cell pin over its neighbourhood so that rows read as areas
    spread = drop.copy()
    for shift_row in range(-2, 3):
        for shift_column in range(-3, 4):
            spread = numpy.maximum(spread, numpy.roll(numpy.roll(drop, shift_row, axis=0), shift_column, axis=1))

    image = numpy.full((height, width, 3), 235, dtype=numpy.uint8)
    for row, column in zip(*numpy.nonzero(spread >= 0)):
        image[row, column] = colour(spread[row, column] / limit_volts)

    # outline each block and mark where its whole current is drawn
    for _, left, bottom, right, top in boxes:
        columns = [int(round((value - die[0]) * SCALE)) for value in (left, right)]
        rows = [height - 1 - int(round((value - die[1]) * SCALE)) for value in (top, bottom)]
        image[rows[0]:rows[1] + 1, max(columns[0], 0)] = 0
        image[rows[0]:rows[1] + 1, min(columns[1], width - 1)] = 0
        image[max(rows[0], 0), columns[0]:columns[1] + 1] = 0
        image[min(rows[1], height - 1), columns[0]:columns[1] + 1] = 0
    for row, column, value in spots:
        image[max(row - 12, 0):row + 13, max(column - 12, 0):column + 13] = 0
        image[max(row - 10, 0):row + 11, max(column - 10, 0):column + 11] = colour(value / limit_volts)
    return image


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vdd", required=True, help="VDD.voltage.csv of the drop analysis")
    parser.add_argument("--vss", required=True, help="VSS.voltage.csv of the drop analysis")
    parser.add_argument("--def", dest="def_path", required=True, help="routed top DEF")
    parser.add_argument("--block-lef", required=True, help="LEF of the hardened block")
    parser.add_argument("--supply", type=float, required=True, help="supply of the corner, V")
    parser.add_argument("--limit-pct", type=float, required=True, help="drop that the colour scale ends at, %")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        die, boxes = die_and_blocks(args.def_path, args.block_lef)
        limit_volts = args.supply * args.limit_pct / 100.0
        panels = []
        for path, ground in ((args.vdd, False), (args.vss, True)):
            points = read_drops(path, args.supply, ground)
            worst = max(points, key=lambda point: point[2])
            print(f"ir_picture: {path}: {len(points)} pins, worst {1000 * worst[2]:.2f} mV "
                  f"({100 * worst[2] / args.supply:.2f} %) at {worst[3]}")
            panels.append(panel(points, die, boxes, limit_volts))
    except (OSError, PictureError) as error:
        print(f"ir_picture: FAIL: {error}")
        return 1

    height = panels[0].shape[0]
    gap = numpy.full((height, GAP, 3), 255, dtype=numpy.uint8)
    write_png(args.output, numpy.concatenate([panels[0], gap, panels[1]], axis=1))
    print(f"ir_picture: wrote {args.output}, VDD left and VSS right, colour scale 0 to {args.limit_pct} % "
          f"({1000 * limit_volts:.1f} mV)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
