#!/usr/bin/env python3
"""Top release test layouts"""

import importlib.util
import sys
from pathlib import Path

import klayout.db as db

HERE = Path(__file__).resolve().parent
DBU = 0.00025

# Reuse the bank layouts' time stamps and their rewrite of them
BANK_LAYOUTS = HERE.parent.parent / "bank_release" / "gds" / "make_gds.py"
spec = importlib.util.spec_from_file_location("bank_layouts", BANK_LAYOUTS)
bank_layouts = importlib.util.module_from_spec(spec)
spec.loader.exec_module(bank_layouts)


def build(variant):
    layout = db.Layout()
    layout.dbu = DBU
    top = layout.create_cell("shakuhachi")
    bank = layout.create_cell("shakuhachi_bank")
    cell = layout.create_cell("tiny_cell")
    active = layout.layer(1, 0)
    metal1 = layout.layer(19, 0)
    metal2 = layout.layer(20, 0)
    metal4 = layout.layer(40, 0)
    label = layout.layer(40, 251)

    # Leaf cell and a bank that holds it with some wiring of its own
    cell.shapes(active).insert(db.Box(0, 0, 864, 1080))
    cell.shapes(metal1).insert(db.Box(72, 108, 792, 180))
    bank.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Point(200, 200))))
    moved_in_bank = 1 if variant == "moved_in_bank" else 0
    bank.shapes(metal2).insert(db.Box(100 + moved_in_bank, 1400, 172 + moved_in_bank, 2000))
    bank.shapes(metal1).insert(db.Box(0, 0, 2400, 72))

    # Four banks, two of them mirrored like the top's left column
    pitch_x, pitch_y = 4000, 3000
    for column in range(2):
        for row in range(2):
            if column == 0:
                placement = db.Trans(db.Trans.M90, db.Point(2400, row * pitch_y))
            else:
                placement = db.Trans(db.Point(pitch_x, row * pitch_y))
            top.insert(db.CellInstArray(bank.cell_index(), placement))

    # Top-level strap and a pin label
    moved = 1 if variant == "moved" else 0
    top.shapes(metal4).insert(db.Box(3000 + moved, 0, 3096 + moved, 5400))
    top.shapes(label).insert(db.Text("clk", db.Trans(db.Point(3048, 0))))
    return layout


def write(variant, name, when):
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = True
    path = HERE / name
    build(variant).write(str(path), options)
    bank_layouts.stamp(path, when)
    print(f"make_gds: wrote {name}")


def main():
    write("reference", "reference.gds", bank_layouts.FIRST_WRITE)
    write("reference", "rewritten.gds", bank_layouts.SECOND_WRITE)
    write("moved", "moved.gds", bank_layouts.SECOND_WRITE)
    write("moved_in_bank", "moved_in_bank.gds", bank_layouts.SECOND_WRITE)
    return 0


if __name__ == "__main__":
    sys.exit(main())
