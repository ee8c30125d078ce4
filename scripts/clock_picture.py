#!/usr/bin/env python3
"""Picture of the two clock trees of a routed layout, as straight lines from each tree cell to its loads."""

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

SRAM = "RM_IHPSG13_2P_256x32_c2_bm_bist"


def macro_size(path, name):
    """Width and height of a macro from its LEF, in um."""
    match = re.search(rf"^MACRO {name}\s.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(path).read(), re.S | re.M)
    if not match:
        sys.exit(f"FAIL  {path} gives no size for {name}")
    return float(match.group(1)), float(match.group(2))


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    places = {}
    masters = {}
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components):
        name, master, x, y = match.groups()
        places[name] = (int(x), int(y))
        masters[name] = master
    pins = {}
    for match in re.finditer(r"- (\S+) \+ NET \S+.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                             text[text.index("\nPINS"):text.index("END PINS")], re.S):
        pins[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    nets = {}
    body = text[text.index("\nNETS"):text.index("END NETS")]
    for match in re.finditer(r"^\s*- (\S+)((?:\s*\( [^)]+ \))+)", body, re.M):
        nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
    if not places or not nets:
        sys.exit(f"FAIL  no components or nets read from {path}")
    return units, die, places, masters, pins, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--sram", default=os.environ.get("SRAM_MACRO", SRAM), help="the ring's macro")
    parser.add_argument("--sram-lef", help="its LEF; by default the kit's")
    args = parser.parse_args()
    sram_lef = args.sram_lef or os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                             f"ihp-sg13g2/libs.ref/sg13g2_sram/lef/{args.sram}.lef")
    sram_width, sram_height = macro_size(sram_lef, args.sram)
    units, die, places, masters, pins, nets = read_def(args.def_file)

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("clock_trees")
    outline = layout.layer(1, 0)
    macros = layout.layer(2, 0)
    drawn = {"sample_clk": layout.layer(10, 0), "pipe_clk": layout.layer(11, 0)}
    top.shapes(outline).insert(db.Box(die[0], die[1], die[2], die[3]))
    width, height = int(sram_width * units), int(sram_height * units)
    for name, master in masters.items():
        if master.startswith("RM_"):
            if master != args.sram:
                sys.exit(f"FAIL  {name} is a {master}, not a {args.sram}")
            x, y = places[name]
            top.shapes(macros).insert(db.Box(x, y, x + width, y + height))

    # An SRAM's clock pins lie on its pin face, which looks into the middle channel.
    middle = (die[1] + die[3]) / 2
    def place_of(cell, pin):
        if cell == "PIN":
            return pins.get(pin)
        if cell not in places:
            return None
        x, y = places[cell]
        if masters[cell].startswith("RM_"):
            return (x + width // 2, y + height if y < middle else y)
        return (x, y)

    # Each tree net as lines from its driver to its loads: the free branches of each clock, and
    # every branch behind a clock gate in a colour of its own.
    gated = layout.layer(12, 0)
    gates = {name for name, master in masters.items() if master == "sg13g2_slgcp_1"}
    lines = 0
    for net, terms in nets.items():
        name = net.replace("\\", "")
        if name.startswith("clock_sample_clk") or net == "sample_clk":
            layer = drawn["sample_clk"]
        elif name.startswith("clock_pipe_clk") or net == "pipe_clk":
            layer = drawn["pipe_clk"]
        elif name.startswith("clock_") or any(cell in gates and pin == "GCLK" for cell, pin in terms):
            layer = gated
        else:
            continue
        ends = [place_of(cell, pin) for cell, pin in terms]
        ends = [end for end in ends if end]
        for end in ends[1:]:
            top.shapes(layer).insert(db.Path([db.Point(*ends[0]), db.Point(*end)], units * 2))
            lines += 1
    if lines == 0:
        sys.exit("FAIL  no clock tree net found")

    view = lay.LayoutView()
    index = view.show_layout(layout, False)
    view.max_hier()
    colours = {1: 0xffffff, 2: 0x606060, 10: 0xffd000, 11: 0x00c0ff, 12: 0xff40ff}
    iterator = view.begin_layers()
    while not iterator.at_end():
        node = iterator.current()
        colour = colours.get(node.source_layer, 0xffffff)
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 1
        view.set_layer_properties(iterator, node)
        iterator.next()
    view.set_config("background-color", "#000000")
    view.zoom_fit()
    view.save_image(args.out, args.width, int(args.width * (die[3] - die[1]) / (die[2] - die[0])))
    print(f"{lines} clock connections drawn to {args.out}")


if __name__ == "__main__":
    main()
