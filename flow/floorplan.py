#!/usr/bin/env python3
"""Top outline from the fixed bank"""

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

# Pin rows over the spine: clk, rst_n and four cores of 82 pins on the south edge, four probe
# ports of 45 pins on the north edge
SOUTH_PINS = 2 + 4 * 82
NORTH_PINS = 4 * 45

# Pin layers of the rows: track origin and pitch, and the pin pitch that keeps the cuts below
# the pins apart (V4 and V6 want 0.034 um, so pins stand on every other track)
PIN_LAYERS = {
    "M5": {"origin": 0.012, "track": 0.048, "pitch": 0.096, "width": 0.024, "clearance": 0.036},
    "M7": {"origin": 0.016, "track": 0.064, "pitch": 0.128, "width": 0.032, "clearance": 0.064},
}
SOUTH_LAYERS = ("M5", "M7")
NORTH_LAYERS = ("M5",)

# Pins keep the bank halo's distance from the spine edges
PIN_EDGE_CLEARANCE = 1.08

# Vertical routing of the spine, measured on the global route of release 1.0 (commit a125db2):
# nets that cross the busiest horizontal cut of the spine on each vertical layer, and the share
# of each layer's tracks that the global router keeps after its derating there
CUT_NETS = {"M3": 324, "M5": 202, "M7": 139}
LAYER_TRACKS = {"M3": 0.036, "M5": 0.048, "M7": 0.064}
DERATED_SHARE = {"M3": 0.744, "M5": 0.738, "M7": 0.675}
CUT_USAGE = 0.75

# Placed logic of the spine in release 1.0 (routed top of commit a125db2), placed at the
# flow's density
SPINE_LOGIC_AREA = 2197.7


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


def read_settings(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def strap_centers(settings, layer, low, high):
    """Centers of the top grid's supply straps on one layer between two x positions."""
    width, spacing, pitch, offset = (float(value) for value in settings[f"TOP_STRAPS_{layer}"].split())
    first = TOP_MARGIN + offset
    centers = []
    index = math.floor((low - first) / pitch) - 1
    while first + index * pitch <= high + pitch:
        centers += [first + index * pitch, first + index * pitch + width + spacing]
        index += 1
    return width, centers


def pin_sites(settings, layer, low, high):
    """Pin positions on one layer between two x positions, clear of the layer's straps."""
    rule = PIN_LAYERS[layer]
    strap_width, centers = strap_centers(settings, layer, low, high)
    keep = strap_width / 2 + rule["width"] / 2 + rule["clearance"]
    sites = []
    last = None
    index = math.ceil(round((low - rule["origin"]) / rule["track"], 6))
    while rule["origin"] + index * rule["track"] <= high + 1e-9:
        x = rule["origin"] + index * rule["track"]
        clear = all(abs(x - center) >= keep - 1e-9 for center in centers)
        if clear and (last is None or x - last >= rule["pitch"] - 1e-9):
            sites.append((round(x, 4), layer))
            last = x
        index += 1
    return sites


def pin_row(settings, count, layers, center):
    """Span of the row of pin sites that holds count pins and is centered nearest to center."""
    sites = sorted(site for layer in layers for site in pin_sites(settings, layer, center - 40, center + 40))
    best = None
    for first in range(len(sites) - count + 1):
        low, high = sites[first][0], sites[first + count - 1][0]
        offset = abs((low + high) / 2 - center)
        if best is None or offset < best[0]:
            best = (offset, low, high, sites[first:first + count])
    if best is None:
        sys.exit(f"floorplan: no room for {count} pins on {', '.join(layers)}")
    return best[1], best[2], best[3]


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
    parser.add_argument("--channel", type=float, default=10.8, help="channel between north and south banks, um")
    parser.add_argument("--out", default=str(ROOT / "flow"), help="folder that holds the .mk files")
    args = parser.parse_args()

    out = Path(args.out)
    bank_file = out / "shakuhachi_bank" / "floorplan.mk"
    top_config = read_settings(out / "shakuhachi" / "config.mk")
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

    # Bank outline, fixed since release 1.0: its height is read, its width follows from the
    # routed area at the target utilization, and the settings must come out unchanged
    bank_settings = read_settings(bank_file)
    bank_die = [float(value) for value in bank_settings["DIE_AREA"].split()]
    bank_die_height = bank_die[3] - bank_die[1]
    utilization = args.utilization / 100.0
    routed_cell_area = bank_cell_area * args.growth
    core_area = (routed_cell_area + macro_area) / (utilization - TAP_SHARE)
    width = core_area / (bank_die_height - 2 * BANK_MARGIN)
    bank_die_width = snap_up(width + 2 * BANK_MARGIN, WIDTH_STEP)
    bank_core = (BANK_MARGIN, BANK_MARGIN, bank_die_width - BANK_MARGIN, bank_die_height - BANK_MARGIN)
    bank_core_area = (bank_core[2] - bank_core[0]) * (bank_core[3] - bank_core[1])
    bank_util = 100.0 * (routed_cell_area + macro_area) / bank_core_area + 100.0 * TAP_SHARE

    def fmt(values):
        return " ".join(f"{value:.3f}" for value in values)

    expected = {"DIE_AREA": fmt((0, 0, bank_die_width, bank_die_height)), "CORE_AREA": fmt(bank_core)}
    changed = [f"{name} {bank_settings.get(name)} would become {value}" for name, value in expected.items()
               if bank_settings.get(name) != value]
    if changed:
        sys.exit(f"floorplan: the bank outline is fixed, but {bank_file}: {'; '.join(changed)}")
    print(f"bank: die {bank_die_width:.3f} x {bank_die_height:.3f} um as in {bank_file.name}, "
          f"{bank_util:.1f} % utilization once routed")

    # Channel limit
    if args.channel > 12.0:
        sys.exit(f"floorplan: channel {args.channel} um is over the 12 um limit")
    channel = snap_down(args.channel, HEIGHT_STEP)

    # Spine minimum for each need. The pin rows are centered on the spine and skip the straps'
    # tracks, so each width on the grid is tried until both rows fit with the halo's clearance.
    # The pin rows bind: 23.76 um, against 21.26 um for the placed logic, 19.03 um for the
    # vertical routing and 5.76 um for the M7 straps.
    spine_left = TOP_MARGIN + bank_die_width
    spine_height = 2 * bank_die_height + channel
    needs = {}
    width = WIDTH_STEP
    while width < 100:
        center = spine_left + width / 2
        south = pin_row(top_config, SOUTH_PINS, SOUTH_LAYERS, center)
        north = pin_row(top_config, NORTH_PINS, NORTH_LAYERS, center)
        low = min(south[0], north[0]) - PIN_EDGE_CLEARANCE
        high = max(south[1], north[1]) + PIN_EDGE_CLEARANCE
        if low >= spine_left - 1e-9 and high <= spine_left + width + 1e-9:
            break
        width += WIDTH_STEP
    south_layers = {layer: sum(1 for _, used in south[2] if used == layer) for layer in SOUTH_LAYERS}
    needs["pins"] = width
    tracks_per_um = sum(DERATED_SHARE[layer] / LAYER_TRACKS[layer] for layer in CUT_NETS)
    needs["routing"] = sum(CUT_NETS.values()) / (CUT_USAGE * tracks_per_um)
    place_density = float(read_settings(out / "shakuhachi" / "config.mk").get("PLACE_DENSITY", "0"))
    if not 0 < place_density < 1:
        sys.exit("floorplan: PLACE_DENSITY missing from the top's config.mk")
    needs["logic"] = SPINE_LOGIC_AREA / (place_density * spine_height)
    needs["straps"] = float(top_config["TOP_STRAPS_M7"].split()[2])
    binding = max(needs, key=needs.get)
    spine = snap_up(needs[binding], WIDTH_STEP)

    for name, value in needs.items():
        print(f"spine need {name:8s} {value:7.3f} um" + ("  <- binds" if name == binding else ""))
    print(f"south row: {south[1] - south[0]:.3f} um, " + ", ".join(f"{n} on {l}" for l, n in south_layers.items())
          + f"; north row: {north[1] - north[0]:.3f} um on M5")

    # Top outline
    top_width = 2 * bank_die_width + spine + 2 * TOP_MARGIN
    top_height = 2 * bank_die_height + channel + 2 * TOP_MARGIN
    spine_area = spine * (top_height - 2 * TOP_MARGIN) + 2 * channel * bank_die_width
    top_util = 100.0 * top_cell_area / spine_area
    print(f"top: {top_width:.3f} x {top_height:.3f} um = {top_width * top_height:.0f} um2 "
          f"(aspect {top_width / top_height:.2f}), spine {spine:.3f} um, channel {channel:.3f} um, "
          f"own cells {top_cell_area:.1f} um2 at {top_util:.1f} % of spine and channels")

    command = f"flow/floorplan.py {bank_source} {top_source}"
    if args.utilization != 54.0:
        command += f" --utilization {args.utilization:g}"
    if args.growth != LAYOUT_GROWTH:
        command += f" --growth {args.growth:g}"
    if args.channel != 10.8:
        command += f" --channel {args.channel:g}"

    # Top settings
    top_text = f"""# Generated by flow/floorplan.py, do not edit: {command}
# Banks {bank_die_width:.3f} x {bank_die_height:.3f} um, own cells {top_cell_area:.1f} um2
# Spine needs (um): {", ".join(f"{name} {value:.2f}" for name, value in needs.items())}; {binding} binds

export DIE_AREA = {fmt((0, 0, top_width, top_height))}
export CORE_AREA = {fmt((TOP_MARGIN, TOP_MARGIN, top_width - TOP_MARGIN, top_height - TOP_MARGIN))}
export SPINE_WIDTH = {spine:.3f}
export BANK_CHANNEL = {channel:.3f}
export MACRO_ROWS_HALO_X = 1.080
export MACRO_ROWS_HALO_Y = 0.540
export MACRO_PLACE_HALO = 1.08 0.54
"""
    (out / "shakuhachi").mkdir(parents=True, exist_ok=True)
    (out / "shakuhachi" / "floorplan.mk").write_text(top_text)
    print(f"wrote {out / 'shakuhachi' / 'floorplan.mk'}")


if __name__ == "__main__":
    main()
