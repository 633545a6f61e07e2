#!/usr/bin/env python3
"""Cell counts of both levels against the planned size."""

import argparse
import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[\w$\[\]\.]+)\s*\(")
NOT_CELLS = ("module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
PHYSICAL = {
    "tap": re.compile(r"^TAPCELL"),
    "fill": re.compile(r"^FILLER"),
    "decap": re.compile(r"^DECAP"),
}


# Cells that placement and routing add, by the names that the flow gives them; tie cells by master
ADDED = (
    ("clock", "clock tree buffers", re.compile(r"^clkbuf|^clkload|^cts")),
    ("hold", "hold buffers", re.compile(r"^hold")),
    ("repair", "timing and design repair buffers", re.compile(r"^(rebuffer|load_slew|wire|max_length|max_cap|split|remap|place)\d")),
    ("ports", "port buffers", re.compile(r"^(input|output)\d")),
    ("scan", "scan buffers", re.compile(r"^scan_(in|out)_buffer")),
)
TIE = re.compile(r"^TIE(HI|LO)")


class ReportError(Exception):
    pass


def netlist_cells(path, module, names=None):
    cells = Counter()
    found = False
    inside = False
    with open(path) as netlist:
        for line in netlist:
            header = re.match(r"^\s*module\s+([\w$]+)", line)
            if header:
                inside = header.group(1) == module
                found = found or inside
                continue
            if re.match(r"^\s*endmodule", line):
                inside = False
                continue
            match = INSTANCE.match(line)
            if inside and match and match.group(1) not in NOT_CELLS:
                cells[match.group(1)] += 1
                if names is not None:
                    names[match.group(2).lstrip("\\")] = match.group(1)
    if not found:
        raise ReportError(f"{path}: no module {module}")
    if not cells:
        raise ReportError(f"{path}: module {module} holds no cells")
    return cells


def def_components(path):
    masters = Counter()
    declared = None
    inside = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                declared = int(line.split()[1])
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = COMPONENT.match(line)
                if match:
                    masters[match.group(2)] += 1
    if declared is None:
        raise ReportError(f"{path}: no COMPONENTS section")
    if sum(masters.values()) != declared:
        raise ReportError(f"{path}: {sum(masters.values())} components read, {declared} declared")
    return masters


def physical_kind(master):
    for kind, pattern in PHYSICAL.items():
        if pattern.match(master):
            return kind
    return None


def level_counts(name, synth, routed_netlist, routed_def, blocks):
    print(f"cell_report: reading {name}")
    skip = set(blocks) | {"fakeregfile_64x64"}
    synthesized_names = {}
    routed_names = {}
    synthesized = netlist_cells(synth, name, synthesized_names)
    routed = netlist_cells(routed_netlist, name, routed_names)
    components = def_components(routed_def)

    counts = {
        "synthesized": sum(n for cell, n in synthesized.items() if cell not in skip),
        "placed_logic": sum(n for cell, n in routed.items() if cell not in skip and not physical_kind(cell)),
        "macros": sum(n for cell, n in components.items() if cell == "fakeregfile_64x64"),
        "blocks": sum(n for cell, n in components.items() if cell in blocks),
    }
    for kind in PHYSICAL:
        counts[kind] = sum(n for cell, n in components.items() if physical_kind(cell) == kind)
    counts["physical_only"] = counts["tap"] + counts["fill"] + counts["decap"]

    # Growth from synthesis to the routed level, by kind
    for key, _label, _pattern in ADDED:
        counts[key] = 0
    counts["tie"] = 0
    counts["other_added"] = 0
    for instance, master in routed_names.items():
        if instance in synthesized_names or master in skip or physical_kind(master):
            continue
        if TIE.match(master):
            counts["tie"] += 1
            continue
        kind = next((key for key, _label, pattern in ADDED if pattern.match(instance)), "other_added")
        counts[kind] += 1
    counts["removed"] = sum(1 for instance, master in synthesized_names.items()
                            if instance not in routed_names and master not in skip)
    added = sum(counts[key] for key, _label, _pattern in ADDED) + counts["tie"] + counts["other_added"]
    if counts["synthesized"] + added - counts["removed"] != counts["placed_logic"]:
        raise ReportError(f"{name}: {counts['synthesized']} synthesized + {added} added - {counts['removed']} removed "
                          f"is not the {counts['placed_logic']} placed logic cells")

    # the DEF must hold exactly the netlist's cells besides the physical-only ones
    logic_in_def = sum(n for cell, n in components.items() if cell not in skip and not physical_kind(cell))
    if logic_in_def != counts["placed_logic"]:
        raise ReportError(f"{name}: {logic_in_def} logic cells in the DEF, {counts['placed_logic']} in the netlist")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bank", nargs=3, metavar=("SYNTH", "ROUTED_V", "ROUTED_DEF"), required=True)
    parser.add_argument("--top", nargs=3, metavar=("SYNTH", "ROUTED_V", "ROUTED_DEF"), required=True)
    parser.add_argument("--bank-name", default="shakuhachi_bank")
    parser.add_argument("--top-name", default="shakuhachi")
    parser.add_argument("--plan", type=int, required=True, help="planned cells of the checker")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    try:
        bank = level_counts(args.bank_name, *args.bank, [])
        top = level_counts(args.top_name, *args.top, [args.bank_name])
    except (OSError, ValueError, ReportError) as error:
        print(f"cell_report: FAIL: {error}")
        return 1
    if top["blocks"] == 0:
        print(f"cell_report: FAIL: no {args.bank_name} placed in the top")
        return 1

    copies = top["blocks"]
    rows = [
        ("synthesized", "synthesized cells"),
        ("placed_logic", "placed logic cells (tree, repair, hold and tie cells included)"),
        ("tap", "tap cells"),
        ("decap", "decap cells"),
        ("fill", "filler cells"),
        ("physical_only", "physical-only cells"),
    ]
    lines = [f"{'':64s} {'bank':>9s} {'top':>9s} {'checker':>9s}"]
    for key, label in rows:
        total = copies * bank[key] + top[key]
        lines.append(f"{label:64s} {bank[key]:9d} {top[key]:9d} {total:9d}")
    lines.append("growth from synthesis to the routed levels:")
    growth = [(key, label) for key, label, _pattern in ADDED]
    growth += [("tie", "tie cells"), ("other_added", "other added cells"), ("removed", "synthesized cells removed by repair")]
    for key, label in growth:
        total = copies * bank[key] + top[key]
        lines.append(f"{'  ' + label:64s} {bank[key]:9d} {top[key]:9d} {total:9d}")
    lines.append(f"{'SRAM macros':64s} {bank['macros']:9d} {top['macros']:9d} {copies * bank['macros'] + top['macros']:9d}")
    for key, label in (("synthesized", "synthesized"), ("placed_logic", "placed logic")):
        total = copies * bank[key] + top[key]
        lines.append(f"{label} against the plan of {args.plan}: {total} ({100.0 * (total - args.plan) / args.plan:+.1f} %)")
    lines.append(f"checker total: {copies} banks and the top level")

    with open(args.summary, "w") as summary:
        summary.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
