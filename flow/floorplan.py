#!/usr/bin/env python3
"""Bank and top outlines"""

import argparse
import math
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Kit grid (um). Bank widths step on sites and M5 tracks, heights on row pairs and M4 tracks.
M5_PITCH = 0.048
WIDTH_STEP = 0.432
HEIGHT_STEP = 2.16

SRAM_MASTER = "fakeregfile_64x64"
WAYS = 8
SRAM_COLUMNS = 4

# Bank core margin and top margin around the banks (um)
BANK_MARGIN = 1.08
TOP_MARGIN = 2.16

# Growth from the synthesized cell area (flops counted as scan flops) to the routed one, for the clock
# tree, timing repair and hold buffers. The bank routed at commit 756b96e had 3,654.7 um2 of cells
# against 3,422.9 um2 synthesized, and its taps took 0.70 % of the core.
LAYOUT_GROWTH = 1.068
TAP_SHARE = 0.0070

# Core port pins on the south edge: clk, rst_n and four cores of 82 pins each
SOUTH_PINS = 2 + 4 * 82


def snap_up(value, step):
    return math.ceil(round(value / step, 6)) * step


def snap_down(value, step):
    return math.floor(round(value / step, 6)) * step


def read_lef_sizes(lef_files):
    sizes = {}
    for lef in lef_files:
        name = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
                name = None
    return sizes


def platform_lefs():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lef_dir = Path(flow_home) / "platforms" / "asap7" / "lef"
    files = sorted(lef_dir.glob("asap7sc7p5t_28_*_1x_*.lef"))
    files += sorted(lef_dir.glob("asap7sc7p5t_DFF*.lef"))
    files.append(lef_dir / f"{SRAM_MASTER}.lef")
    missing = [str(f) for f in files if not f.exists()]
    if missing or len(files) < 2:
        sys.exit(f"floorplan: kit LEF missing: {missing or lef_dir}")
    return files


def netlist_area(netlist, sizes, skip=()):
    """Standard-cell area of a netlist, each flop counted at the size of its scan twin."""
    area = 0.0
    cells = 0
    flops = 0
    unknown = set()
    scan_twin = re.compile(r"^DFFHQNx(\d+)_ASAP7_75t_(\w+)$")
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
    for line in Path(netlist).read_text().splitlines():
        match = pattern.match(line)
        if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        master = match.group(1)
        if master in skip:
            continue
        twin = scan_twin.match(master)
        if twin:
            master = f"SDFHx{twin.group(1)}_ASAP7_75t_{twin.group(2)}"
            flops += 1
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        area += width * height
        cells += 1
    if unknown:
        sys.exit(f"floorplan: {netlist}: no LEF size for {sorted(unknown)}")
    return area, cells, flops


def solve_bank(core_area, spine, channel, aspect):
    """Bank core height and width whose top outline has the target aspect ratio."""
    # Top width over top height equals the aspect ratio: a quadratic in the bank height.
    outer = 2 * (BANK_MARGIN * 2) + spine + 2 * TOP_MARGIN
    inner = 2 * (BANK_MARGIN * 2) + channel + 2 * TOP_MARGIN
    a = 2 * aspect
    b = aspect * inner - outer
    c = -2 * core_area
    height = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)
    return height, core_area / height


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    bank = parser.add_mutually_exclusive_group(required=True)
    bank.add_argument("--bank-netlist", help="synthesized bank netlist")
    bank.add_argument("--bank-cell-area", type=float, help="bank standard-cell area with scan flops, um2")
    top = parser.add_mutually_exclusive_group(required=True)
    top.add_argument("--top-netlist", help="synthesized top netlist (banks as black boxes)")
    top.add_argument("--top-cell-area", type=float, help="top standard-cell area with scan flops, um2")
    parser.add_argument("--utilization", type=float, default=54.0,
                        help="routed bank utilization (cells, taps and SRAMs over the core), percent")
    parser.add_argument("--growth", type=float, default=LAYOUT_GROWTH,
                        help="routed over synthesized cell area")
    parser.add_argument("--spine", type=float, default=45.0, help="spine routing width, um")
    parser.add_argument("--channel", type=float, default=10.8, help="channel between north and south banks, um")
    parser.add_argument("--pin-channel", type=float, default=6.04, help="channel in front of each SRAM column, um")
    parser.add_argument("--strap-pitch", type=float, default=3.6, help="bank M5 supply strap pitch, um")
    parser.add_argument("--aspect", type=float, default=1.5, help="top width over height")
    parser.add_argument("--out", default=str(ROOT / "flow"), help="folder that holds the .mk files")
    args = parser.parse_args()

    sizes = read_lef_sizes(platform_lefs())
    sram_width, sram_height = sizes[SRAM_MASTER]
    macro_area = WAYS * sram_width * sram_height

    # Cell areas
    if args.bank_netlist:
        bank_cell_area, bank_cells, bank_flops = netlist_area(args.bank_netlist, sizes, skip=(SRAM_MASTER,))
        print(f"bank netlist: {bank_cells} cells, {bank_cell_area:.1f} um2 with {bank_flops} flops as scan flops")
        bank_source = f"--bank-netlist {os.path.relpath(args.bank_netlist, ROOT)}"
    else:
        bank_cell_area = args.bank_cell_area
        bank_source = f"--bank-cell-area {bank_cell_area:g}"
    if args.top_netlist:
        top_cell_area, top_cells, top_flops = netlist_area(args.top_netlist, sizes, skip=("shakuhachi_bank",))
        print(f"top netlist: {top_cells} cells, {top_cell_area:.1f} um2 with {top_flops} flops as scan flops")
        top_source = f"--top-netlist {os.path.relpath(args.top_netlist, ROOT)}"
    else:
        top_cell_area = args.top_cell_area
        top_source = f"--top-cell-area {top_cell_area:g}"

    # Columns a whole number of strap pitches apart, so that every SRAM gets its straps at the same place
    column_steps = (sram_width + args.pin_channel) / args.strap_pitch
    if abs(column_steps - round(column_steps)) > 1e-6:
        sys.exit(f"floorplan: SRAM column pitch {sram_width + args.pin_channel:.3f} um is not a multiple "
                 f"of the {args.strap_pitch} um strap pitch")

    # Channel limit
    if args.channel > 12.0:
        sys.exit(f"floorplan: channel {args.channel} um is over the 12 um limit")
    channel = snap_down(args.channel, HEIGHT_STEP)

    # Spine width: routing width, south pins at two M5 tracks each
    spine = max(args.spine, SOUTH_PINS * 2 * M5_PITCH)
    spine = snap_up(spine, WIDTH_STEP)

    # Bank core from the routed area and the aspect ratio
    utilization = args.utilization / 100.0
    routed_cell_area = bank_cell_area * args.growth
    core_area = (routed_cell_area + macro_area) / (utilization - TAP_SHARE)
    height, width = solve_bank(core_area, spine, channel, args.aspect)
    column_height = 2 * sram_height
    column_width = SRAM_COLUMNS * (sram_width + args.pin_channel)
    if height < column_height + 2 * 5.0:
        sys.exit(f"floorplan: bank core {height:.1f} um tall leaves under 5 um above and below the SRAMs")
    if width < column_width + 10.0:
        sys.exit(f"floorplan: bank core {width:.1f} um wide leaves under 10 um of logic beside the SRAMs")

    # Snap the height to the grid, then widen the core to the target utilization
    bank_die_height = round((height + 2 * BANK_MARGIN) / HEIGHT_STEP) * HEIGHT_STEP
    width = core_area / (bank_die_height - 2 * BANK_MARGIN)
    bank_die_width = snap_up(width + 2 * BANK_MARGIN, WIDTH_STEP)
    bank_core = (BANK_MARGIN, BANK_MARGIN, bank_die_width - BANK_MARGIN, bank_die_height - BANK_MARGIN)
    bank_core_area = (bank_core[2] - bank_core[0]) * (bank_core[3] - bank_core[1])
    synth_util = 100.0 * (bank_cell_area + macro_area) / bank_core_area
    bank_util = 100.0 * (routed_cell_area + macro_area) / bank_core_area + 100.0 * TAP_SHARE

    # Top outline: four banks, spine, channel and margin
    top_width = 2 * bank_die_width + spine + 2 * TOP_MARGIN
    top_height = 2 * bank_die_height + channel + 2 * TOP_MARGIN
    spine_area = spine * (top_height - 2 * TOP_MARGIN) + 2 * channel * bank_die_width
    top_util = 100.0 * top_cell_area / spine_area

    # Report
    print(f"SRAMs: {WAYS} x {sram_width} x {sram_height} um = {macro_area:.1f} um2")
    print(f"bank: cells {bank_cell_area:.1f} um2 synthesized, {routed_cell_area:.1f} um2 routed "
          f"(growth {args.growth:g}), core {bank_core[2] - bank_core[0]:.3f} x "
          f"{bank_core[3] - bank_core[1]:.3f} um, die {bank_die_width:.3f} x {bank_die_height:.3f} um")
    print(f"bank utilization: {synth_util:.1f} % synthesized, {bank_util:.1f} % routed with taps")
    print(f"top: {top_width:.3f} x {top_height:.3f} um (aspect {top_width / top_height:.2f}), "
          f"spine {spine:.3f} um, channel {channel:.3f} um, "
          f"own cells {top_cell_area:.1f} um2 at {top_util:.1f} % of spine and channels")

    command = f"flow/floorplan.py {bank_source} {top_source}"
    if args.utilization != 54.0:
        command += f" --utilization {args.utilization:g}"
    if args.growth != LAYOUT_GROWTH:
        command += f" --growth {args.growth:g}"

    def fmt(values):
        return " ".join(f"{value:.3f}" for value in values)

    out = Path(args.out)
    (out / "shakuhachi_bank").mkdir(parents=True, exist_ok=True)
    (out / "shakuhachi").mkdir(parents=True, exist_ok=True)

    # Bank settings
    bank_text = f"""# Generated by flow/floorplan.py, do not edit: {command}
# Cells {bank_cell_area:.1f} um2 synthesized and {routed_cell_area:.1f} um2 routed (growth {args.growth:g}),
# SRAMs {macro_area:.1f} um2, taps {100 * TAP_SHARE:.2f} %: {bank_util:.1f} % of the core once routed

export DIE_AREA = {fmt((0, 0, bank_die_width, bank_die_height))}
export CORE_AREA = {fmt(bank_core)}
export SRAM_PIN_CHANNEL = {args.pin_channel:.3f}
export BANK_STRAP_PITCH = {args.strap_pitch:.3f}
export MACRO_ROWS_HALO_X = 0.540
export MACRO_ROWS_HALO_Y = 0.540
export MACRO_PLACE_HALO = 0.54 0.54
"""
    (out / "shakuhachi_bank" / "floorplan.mk").write_text(bank_text)

    # Top settings
    top_text = f"""# Generated by flow/floorplan.py, do not edit: {command}
# Banks {bank_die_width:.3f} x {bank_die_height:.3f} um, own cells {top_cell_area:.1f} um2

export DIE_AREA = {fmt((0, 0, top_width, top_height))}
export CORE_AREA = {fmt((TOP_MARGIN, TOP_MARGIN, top_width - TOP_MARGIN, top_height - TOP_MARGIN))}
export SPINE_WIDTH = {spine:.3f}
export BANK_CHANNEL = {channel:.3f}
export MACRO_ROWS_HALO_X = 1.080
export MACRO_ROWS_HALO_Y = 0.540
export MACRO_PLACE_HALO = 1.08 0.54
"""
    (out / "shakuhachi" / "floorplan.mk").write_text(top_text)
    print(f"wrote {out / 'shakuhachi_bank' / 'floorplan.mk'} and {out / 'shakuhachi' / 'floorplan.mk'}")


if __name__ == "__main__":
    main()
