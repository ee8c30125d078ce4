#!/usr/bin/env python3
"""Picture of the spare pool of a layout and of the spares that an ECO wired."""

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

SRAM = "RM_IHPSG13_2P_256x32_c2_bm_bist"
OUTPUT_PINS = {"X", "Y", "Q"}
MARK_UM = 8


def macro_size(path, name):
    """Width and height of a macro from its LEF, in um."""
    match = re.search(rf"^MACRO {name}\s.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(path).read(), re.S | re.M)
    if not match:
        sys.exit(f"FAIL  {path} gives no size for {name}")
    return float(match.group(1)), float(match.group(2))


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    places = {}
    masters = {}
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components):
        name, master, x, y = match.groups()
        places[name.replace("\\", "")] = (int(x), int(y))
        masters[name.replace("\\", "")] = master
    driven = set()
    body = text[text.index("\nNETS"):text.index("END NETS")]
    for match in re.finditer(r"^\s*- (\S+)((?:\s*\( [^)]+ \))+)", body, re.M):
        terms = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
        if len(terms) > 1:
            for cell, pin in terms:
                if pin in OUTPUT_PINS:
                    driven.add(cell.replace("\\", ""))
    if not places:
        sys.exit(f"FAIL  no components read from {path}")
    return units, die, places, masters, driven


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base_def")
    parser.add_argument("--eco", required=True, help="the ECO revision's final DEF")
    parser.add_argument("--map", required=True, help="the ECO stage's map of used spare flops")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--sram", default=os.environ.get("SRAM_MACRO", SRAM), help="the ring's macro")
    parser.add_argument("--sram-lef", help="its LEF; by default the kit's")
    args = parser.parse_args()
    sram_lef = args.sram_lef or os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                             f"ihp-sg13g2/libs.ref/sg13g2_sram/lef/{args.sram}.lef")
    sram_width, sram_height = macro_size(sram_lef, args.sram)
    units, die, places, masters, base_driven = read_def(args.base_def)
    _, _, eco_places, eco_masters, eco_driven = read_def(args.eco)
    del base_driven
    flops = {line.split()[0] for line in open(args.map) if line.strip()}

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("spares")
    layers = {key: layout.layer(number, 0) for number, key in
              enumerate(("outline", "macro", "unused", "used", "flop"), 1)}
    top.shapes(layers["outline"]).insert(db.Box(*die))
    half = MARK_UM * units // 2
    counts = {"unused": 0, "used": 0, "flop": 0}
    for name, master in masters.items():
        x, y = places[name]
        if master.startswith("RM_"):
            if master != args.sram:
                sys.exit(f"FAIL  {name} is a {master}, not a {args.sram}")
            top.shapes(layers["macro"]).insert(db.Box(x, y, x + int(sram_width * units), y + int(sram_height * units)))
            continue
        if eco_masters.get(name) != master or eco_places.get(name) != (x, y):
            sys.exit(f"FAIL  {name} differs between the layouts")
        if name.startswith("spare_"):
            if "_tie_" in name:
                continue
            if "_flop_" in name:
                kind = "flop" if name in flops else "unused"
            else:
                kind = "used" if name in eco_driven else "unused"
        else:
            continue
        counts[kind] += 1
        top.shapes(layers[kind]).insert(db.Box(x - half, y - half, x + half, y + half))
    if counts["used"] == 0:
        sys.exit("FAIL  the ECO wired no spare")

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    colours = {1: 0xffffff, 2: 0x505050, 3: 0x3060a0, 4: 0xff3030, 5: 0xffd000}
    iterator = view.begin_layers()
    while not iterator.at_end():
        node = iterator.current()
        colour = colours.get(node.source_layer, 0xffffff)
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 1 if node.source_layer in (1, 2) else 0
        view.set_layer_properties(iterator, node)
        iterator.next()
    view.set_config("background-color", "#000000")
    view.zoom_fit()
    view.save_image(args.out, args.width, int(args.width * (die[3] - die[1]) / (die[2] - die[0])))
    print(f"{counts['unused']} unused spares (blue), {counts['used']} wired spare gates (red), "
          f"{counts['flop']} wired spare flops (yellow) drawn to {args.out}")


if __name__ == "__main__":
    main()
