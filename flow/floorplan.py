#!/usr/bin/env python3
"""Size the core and the SRAM rows of titlis_lac from its synthesized netlist."""

import argparse
import math
import re
import sys

SRAM = "RM_IHPSG13_2P_256x32_c2_bm_bist"
SRAM_COUNT = 8

# TARGETS
UTILIZATION = 0.52
ASPECT = 3.5
ASPECT_TOLERANCE = 0.05

# GROWTH AFTER SYNTHESIS
# The clock trees, hold buffers and timing repair added 15 to 20% of cell area on IHP blocks of this kind.
TREE_AND_REPAIR_GROWTH = 0.18
SCAN_TWIN = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
}

# FROZEN OUTLINE
# Fixed at RTL freeze for both revisions. The netlist must still size to it within a
# hundredth, or the floorplan stops: synthesis settings may move the derived size by a site
# or two, never the outline.
FROZEN_CORE = (2988.96, 854.28)
FROZEN_TOLERANCE = 0.01

# ROWS OF SRAMS
SRAM_SPACING = 5.0          # between neighbours in a row; their side edges must never touch
END_GAP = 15.0              # least room between a row's end and the core edge

# ROUTING BESIDE THE SRAMS
# About 280 nets pass the upper row and 190 the lower one (runs/congestion.rst). Every
# north-south route passes a row through its centre gap or its ends, on Metal2 and Metal4, of
# which global routing holds back 15% there: 3.5 tracks per um. A 120 um gap gives 425 tracks.
# The channel between the rows carries east-west, on Metal3 and Metal5 with 15% held back (4
# tracks per um), the read data of one half of the ring (64 wires at most), the write bus (44),
# the read address and enables (12), and the nets on their way from the gap to the ring units.
# A trial global route of a 102 um channel overflowed by a tenth at the gap's mouth, so the
# channel is sized for 450 wires: 112 um between the pin edges.
CENTRE_GAP = 120.0
CHANNEL_WIRES = 450
CHANNEL_TRACKS_PER_UM = 2 * 0.85 / 0.42
PIN_HALO = 10.0             # keep-out along the pin edge
SIDE_HALO = 2.5             # keep-out along the other edges
MIDDLE_DENSITY = 0.5        # local density beside the macros, which leaves room for the ECO
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
CORE_MARGIN_X = 21 * SITE_WIDTH
CORE_MARGIN_Y = 3 * ROW_HEIGHT

# UNITS BY BAND
MIDDLE_UNITS = ("u_ring_write", "u_ring_read", "g_ring", "u_cfg_sync", "u_status_sync")
SOUTH_UNITS = ("u_sample_in", "u_trigger", "u_packer", "u_capture_ctrl")


def liberty_areas(path):
    areas = {}
    text = open(path).read()
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        area = re.search(r"\barea\s*:\s*([\d.]+)", text[match.end():match.end() + 2000])
        if area:
            areas[match.group(1)] = float(area.group(1))
    return areas


def macro_size(lef_path):
    text = open(lef_path).read()
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    return float(size.group(1)), float(size.group(2))


def netlist_cells(path, areas):
    """Yield (master, instance) for every library cell of a flat netlist."""
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\(", re.M)
    for master, name in pattern.findall(open(path).read()):
        if master in areas or master == SRAM:
            yield master, name.lstrip("\\")


def band_of(name):
    if name.startswith(MIDDLE_UNITS):
        return "middle"
    if name.startswith(SOUTH_UNITS):
        return "south"
    return "north"


def snap(value, grid):
    return round(value / grid) * grid


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def plan(netlist, liberty, lef):
    areas = liberty_areas(liberty)
    sram_width, sram_height = macro_size(lef)

    cell_area = 0.0
    scan_growth = 0.0
    register_area = {"north": 0.0, "middle": 0.0, "south": 0.0}
    srams = 0
    for master, name in netlist_cells(netlist, areas):
        if master == SRAM:
            srams += 1
            continue
        if master.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        cell_area += areas[master]
        if master in SCAN_TWIN:
            scan_growth += areas[SCAN_TWIN[master]] - areas[master]
        if "dfrbp" in master or "sdfrbp" in master or "sdfbbp" in master:
            register_area[band_of(name)] += areas[master]
    if srams != SRAM_COUNT:
        sys.exit(f"floorplan: expected {SRAM_COUNT} instances of {SRAM}, found {srams}")

    sram_area = SRAM_COUNT * sram_width * sram_height
    routed_cell_area = (cell_area + scan_growth) * (1 + TREE_AND_REPAIR_GROWTH)
    core_area = (routed_cell_area + sram_area) / UTILIZATION

    # OUTLINE
    row_span = 4 * sram_width + 2 * SRAM_SPACING + CENTRE_GAP
    width = max(math.sqrt(core_area * ASPECT), row_span + 2 * END_GAP)
    height = core_area / width
    widest = ASPECT * (1 + ASPECT_TOLERANCE)
    if width / height > widest:
        height = width / widest
    width = snap(width, SITE_WIDTH)
    height = snap(height, ROW_HEIGHT)
    derived = (width, height)
    if abs(width * height / (FROZEN_CORE[0] * FROZEN_CORE[1]) - 1) > FROZEN_TOLERANCE:
        sys.exit(f"floorplan: the netlist sizes the core to {width:.2f} x {height:.2f} um, "
                 f"which departs from the frozen {FROZEN_CORE[0]:.2f} x {FROZEN_CORE[1]:.2f} um")
    width, height = FROZEN_CORE

    # SRAM ROWS
    if row_span > width:
        sys.exit(f"floorplan: SRAM rows need {row_span:.1f} um, the core is {width:.1f} um wide")
    first_x = snap_down(CORE_MARGIN_X + (width - row_span) / 2, SITE_WIDTH)
    columns = [0.0, sram_width + SRAM_SPACING, 2 * sram_width + SRAM_SPACING + CENTRE_GAP,
               3 * sram_width + 2 * SRAM_SPACING + CENTRE_GAP]
    sram_x = [round(first_x + offset, 3) for offset in columns]

    middle_logic = routed_cell_area * register_area["middle"] / max(sum(register_area.values()), 1.0)
    middle_height = max(2 * PIN_HALO + middle_logic / (MIDDLE_DENSITY * width),
                        CHANNEL_WIRES / CHANNEL_TRACKS_PER_UM)
    middle_height = max(snap(middle_height, ROW_HEIGHT), 12 * ROW_HEIGHT)
    free_height = height - 2 * sram_height - middle_height
    south_share = register_area["south"] / max(register_area["south"] + register_area["north"], 1.0)
    south_height = snap(max(free_height * south_share, 20 * ROW_HEIGHT), ROW_HEIGHT)
    if free_height - south_height < 20 * ROW_HEIGHT:
        sys.exit("floorplan: no room left for the north band")
    lower_y = round(CORE_MARGIN_Y + south_height, 3)
    upper_y = round(CORE_MARGIN_Y + math.ceil((south_height + sram_height + middle_height) / ROW_HEIGHT) * ROW_HEIGHT, 3)

    return {
        "cell_area": cell_area,
        "scan_growth": scan_growth,
        "routed_cell_area": routed_cell_area,
        "sram_area": sram_area,
        "derived_width": derived[0],
        "derived_height": derived[1],
        "core_width": width,
        "core_height": height,
        "aspect": width / height,
        "utilization": (routed_cell_area + sram_area) / (width * height),
        "core_llx": CORE_MARGIN_X,
        "core_lly": CORE_MARGIN_Y,
        "die_width": round(width + 2 * CORE_MARGIN_X, 3),
        "die_height": round(height + 2 * CORE_MARGIN_Y, 3),
        "sram_width": sram_width,
        "sram_height": sram_height,
        "sram_x": sram_x,
        "lower_y": lower_y,
        "upper_y": upper_y,
        "middle_height": middle_height,
        "south_height": south_height,
        "pin_halo": PIN_HALO,
        "side_halo": SIDE_HALO,
        "centre_gap": CENTRE_GAP,
        "middle_density": MIDDLE_DENSITY,
    }


def write_outputs(figures, make_path, tcl_path):
    llx, lly = figures["core_llx"], figures["core_lly"]
    urx = round(llx + figures["core_width"], 3)
    ury = round(lly + figures["core_height"], 3)
    with open(make_path, "w") as out:
        out.write(f"export DIE_AREA = 0 0 {figures['die_width']} {figures['die_height']}\n")
        out.write(f"export CORE_AREA = {llx:.3f} {lly:.3f} {urx} {ury}\n")
    with open(tcl_path, "w") as out:
        for key, value in figures.items():
            if isinstance(value, list):
                value = " ".join(f"{item:.3f}" for item in value)
                out.write(f"set floorplan({key}) {{{value}}}\n")
            else:
                out.write(f"set floorplan({key}) {value:.3f}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--make", required=True, help="make include with DIE_AREA and CORE_AREA")
    parser.add_argument("--tcl", required=True, help="Tcl array for the floorplan hook")
    args = parser.parse_args()

    figures = plan(args.netlist, args.liberty, args.lef)
    write_outputs(figures, args.make, args.tcl)
    print(f"cells {figures['cell_area']:.0f} um2, scan {figures['scan_growth']:.0f} um2, "
          f"after tree and repair {figures['routed_cell_area']:.0f} um2, SRAMs {figures['sram_area']:.0f} um2")
    print(f"core {figures['core_width']:.2f} x {figures['core_height']:.2f} um (frozen; the netlist sizes it to "
          f"{figures['derived_width']:.2f} x {figures['derived_height']:.2f} um), aspect {figures['aspect']:.2f}, "
          f"utilization {100 * figures['utilization']:.1f}%")
    print(f"SRAM rows at y {figures['lower_y']:.2f} (MX) and {figures['upper_y']:.2f} (R0), "
          f"middle channel {figures['middle_height']:.2f} um")
    if figures["utilization"] < UTILIZATION - 0.02:
        print(f"note: the SRAM rows set the width, so utilization stays below {100 * UTILIZATION:.0f}%")


if __name__ == "__main__":
    main()
