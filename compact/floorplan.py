#!/usr/bin/env python3
"""Size the core and place the SRAM block of the compact derivative from its synthesized netlist."""

import argparse
import math
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import floorplan as released  # noqa: E402

SRAM = "RM_IHPSG13_2P_512x32_c2_bm_bist"
SRAM_COUNT = 4
released.SRAM = SRAM
COLUMNS = 2

# FROZEN OUTLINE
# Fixed from the derivative's first synthesis (2,784.00 x 793.80 um) for both revisions.
FROZEN_CORE = (2784.00, 793.80)
FROZEN_TOLERANCE = 0.01

# SRAM BLOCK
# Samples enter on the south edge between 45% and 90% of the width, and the sampling logic
# needs the full height above them, so the block of macros stands at the west end, with its
# channel opening east into the open core. The link logic over the PIPE pins, between 25% and
# 75% of the north edge, takes the band above the block and the open core.
END_GAP = released.END_GAP
SRAM_SPACING = 5.0
SITE_WIDTH = released.SITE_WIDTH
ROW_HEIGHT = released.ROW_HEIGHT
CORE_MARGIN_X = released.CORE_MARGIN_X
CORE_MARGIN_Y = released.CORE_MARGIN_Y

# CHANNEL
# The channel carries both write buses to all four macros and the four read buses to the mux,
# about the released half-ring's count of wires, on a third of the width.
CHANNEL_WIRES = released.CHANNEL_WIRES
CHANNEL_TRACKS_PER_UM = released.CHANNEL_TRACKS_PER_UM
PIN_HALO = released.PIN_HALO
SIDE_HALO = released.SIDE_HALO
MIDDLE_DENSITY = released.MIDDLE_DENSITY


def plan(netlist, liberty, lef):
    areas = released.liberty_areas(liberty)
    sram_width, sram_height = released.macro_size(lef)

    cell_area = 0.0
    scan_growth = 0.0
    register_area = {"north": 0.0, "middle": 0.0, "south": 0.0}
    srams = 0
    for master, name in released.netlist_cells(netlist, areas):
        if master.startswith("RM_IHPSG13"):
            if master != SRAM:
                sys.exit(f"floorplan: unexpected macro {master}")
            srams += 1
            continue
        if master.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        cell_area += areas[master]
        if master in released.SCAN_TWIN:
            scan_growth += areas[released.SCAN_TWIN[master]] - areas[master]
        if "dfrbp" in master or "sdfrbp" in master or "sdfbbp" in master:
            register_area[released.band_of(name)] += areas[master]
    if srams != SRAM_COUNT:
        sys.exit(f"floorplan: expected {SRAM_COUNT} instances of {SRAM}, found {srams}")

    sram_area = SRAM_COUNT * sram_width * sram_height
    routed_cell_area = (cell_area + scan_growth) * (1 + released.TREE_AND_REPAIR_GROWTH)
    core_area = (routed_cell_area + sram_area) / released.UTILIZATION

    # OUTLINE
    width = snap(math.sqrt(core_area * released.ASPECT), SITE_WIDTH)
    height = snap(core_area / width, ROW_HEIGHT)
    derived = (width, height)
    if FROZEN_CORE:
        if abs(width * height / (FROZEN_CORE[0] * FROZEN_CORE[1]) - 1) > FROZEN_TOLERANCE:
            sys.exit(f"floorplan: the netlist sizes the core to {width:.2f} x {height:.2f} um, "
                     f"which departs from the frozen {FROZEN_CORE[0]:.2f} x {FROZEN_CORE[1]:.2f} um")
        width, height = FROZEN_CORE

    # SRAM BLOCK
    block_width = COLUMNS * sram_width + (COLUMNS - 1) * SRAM_SPACING
    block_llx = snap_down(CORE_MARGIN_X + END_GAP, SITE_WIDTH) + SITE_WIDTH
    sram_x = [round(block_llx + column * (sram_width + SRAM_SPACING), 3) for column in range(COLUMNS)]

    middle_logic = routed_cell_area * register_area["middle"] / max(sum(register_area.values()), 1.0)
    middle_height = max(2 * PIN_HALO + middle_logic / (MIDDLE_DENSITY * block_width),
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
        "block_llx": block_llx,
        "block_urx": round(block_llx + block_width, 3),
        "lower_y": lower_y,
        "upper_y": upper_y,
        "middle_height": middle_height,
        "south_height": south_height,
        "pin_halo": PIN_HALO,
        "side_halo": SIDE_HALO,
        "middle_density": MIDDLE_DENSITY,
    }


snap = released.snap
snap_down = released.snap_down


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--make", required=True, help="make include with DIE_AREA and CORE_AREA")
    parser.add_argument("--tcl", required=True, help="Tcl array for the floorplan hook")
    args = parser.parse_args()

    figures = plan(args.netlist, args.liberty, args.lef)
    released.write_outputs(figures, args.make, args.tcl)
    state = "frozen" if FROZEN_CORE else "not frozen"
    print(f"cells {figures['cell_area']:.0f} um2, scan {figures['scan_growth']:.0f} um2, "
          f"after tree and repair {figures['routed_cell_area']:.0f} um2, SRAMs {figures['sram_area']:.0f} um2")
    print(f"core {figures['core_width']:.2f} x {figures['core_height']:.2f} um ({state}; the netlist sizes it to "
          f"{figures['derived_width']:.2f} x {figures['derived_height']:.2f} um), aspect {figures['aspect']:.2f}, "
          f"utilization {100 * figures['utilization']:.1f}%, die {figures['die_width'] * figures['die_height']:.0f} um2")
    print(f"SRAM block from x {figures['block_llx']:.2f} to {figures['block_urx']:.2f}, rows at y "
          f"{figures['lower_y']:.2f} (MX) and {figures['upper_y']:.2f} (R0), channel {figures['middle_height']:.2f} um")


if __name__ == "__main__":
    main()
