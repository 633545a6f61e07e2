#!/usr/bin/env python3
"""Cell counts of a mapped netlist by threshold voltage."""

import re
import sys
from collections import Counter

FLAVORS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[\w$\[\]\.]+)\s*\(")


def count(path):
    cells = Counter()
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                cells[match.group(1)] += 1
    return cells


def main():
    cells = count(sys.argv[1])
    flavors = Counter()
    for name, number in cells.items():
        suffix = re.search(r"_ASAP7_75t_(\w+)$", name)
        flavors[FLAVORS.get(suffix.group(1), suffix.group(1)) if suffix else name] += number
    kit_cells = sum(number for flavor, number in flavors.items() if flavor in FLAVORS.values())
    print(f"cells {sum(cells.values())}, kit cells {kit_cells}")
    for flavor, number in sorted(flavors.items()):
        share = 100.0 * number / kit_cells if kit_cells and flavor in FLAVORS.values() else 0.0
        print(f"  {flavor:24s} {number:7d} {share:5.1f} %")
    registers = sum(number for name, number in cells.items() if name.startswith(("DFF", "SDF")))
    print(f"  registers {registers}")


if __name__ == "__main__":
    main()
