#!/usr/bin/env python3
"""Bank release test layouts"""

import struct
import sys
from pathlib import Path

import klayout.db as db

HERE = Path(__file__).resolve().parent
DBU = 0.00025

# Time stamps of the two writes: year, month, day, hour, minute, second
FIRST_WRITE = (2026, 3, 2, 9, 15, 0)
SECOND_WRITE = (2026, 5, 11, 17, 40, 30)


def build(variant):
    layout = db.Layout()
    layout.dbu = DBU
    top = layout.create_cell("shakuhachi_bank_renamed" if variant == "renamed_top" else "shakuhachi_bank")
    cell = layout.create_cell("tiny_cell")
    active = layout.layer(1, 0)
    metal1 = layout.layer(19, 0)
    metal2 = layout.layer(20, 0)
    label = layout.layer(19, 251)

    # Leaf cell, placed twice and mirrored once so that the comparison must flatten
    cell.shapes(active).insert(db.Box(0, 0, 864, 1080))
    cell.shapes(metal1).insert(db.Box(72, 108, 792, 180))
    cell.shapes(metal1).insert(db.Path([db.Point(108, 360), db.Point(108, 900), db.Point(756, 900)], 72))
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Point(0, 0))))
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Trans.M0, db.Point(0, 2160))))

    # Top-level wiring and a pin label
    top.shapes(metal2).insert(db.Box(0, 1000, 2000, 1072))
    moved = 1 if variant == "moved" else 0
    top.shapes(metal2).insert(db.Box(400 + moved, 1400, 472 + moved, 2600))
    text_x = 1 if variant == "moved_text" else 0
    top.shapes(label).insert(db.Text("clk", db.Trans(db.Point(436 + text_x, 1036))))
    top.shapes(metal1).insert(db.Box(-480, 0, -400, 72))
    if variant == "extra_layer":
        top.shapes(layout.layer(235, 0)).insert(db.Box(-480, 0, 2000, 2160))
    return layout


def stamp(path, when):
    """Overwrite the time stamps of BGNLIB and BGNSTR, so that a write is reproducible."""
    data = bytearray(path.read_bytes())
    fields = struct.pack(">12h", *when, *when)
    position = 0
    while position < len(data):
        length, kind = struct.unpack(">HB", data[position:position + 3])
        if length < 4:
            raise ValueError(f"{path.name}: bad record length {length} at {position}")
        if kind in (0x01, 0x05):
            data[position + 4:position + 28] = fields
        if kind == 0x04:
            break
        position += length
    path.write_bytes(bytes(data))


def write(variant, name, when):
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = True
    path = HERE / name
    build(variant).write(str(path), options)
    stamp(path, when)
    print(f"make_gds: wrote {name}")


def main():
    write("reference", "reference.gds", FIRST_WRITE)
    write("reference", "rewritten.gds", SECOND_WRITE)
    write("moved", "moved.gds", SECOND_WRITE)
    write("moved_text", "moved_text.gds", SECOND_WRITE)
    write("extra_layer", "extra_layer.gds", SECOND_WRITE)
    write("renamed_top", "renamed_top.gds", SECOND_WRITE)
    return 0


if __name__ == "__main__":
    sys.exit(main())
