#!/usr/bin/env python3
"""Hold a placed titlis_lac layout and the flow settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys
from collections import defaultdict

SRAM = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# TARGETS
UTILIZATION_MAX = 52.0
GROWTH_ALLOWANCE = 1.25      # the placed design may grow by this much before routing
ROUTED_TOLERANCE = 2.0       # points either way once the trees and repairs are in
ASPECT = 3.5
ASPECT_TOLERANCE = 0.05
MIN_CORE_WIDTH = 2940.0

# FROZEN OUTLINE
# Fixed at RTL freeze for both revisions (lower left and upper right corners, um).
FROZEN_DIE = (0.0, 0.0, 3009.12, 876.96)
FROZEN_CORE = (10.08, 11.34, 2999.04, 865.62)
SRAM_SPACING = 5.0
CENTRE_GAP = 80.0
SRAM_COUNT = 8
SRAM_COLUMNS = 4
WEST_END = None              # least and most room between the SRAM block and the core's west edge
SLOT_LAYERS = ()             # layers obstructed in the slot between neighbours in a row
PIN_HALO = 10.0
SIDE_HALO = 2.5
TOP_SIGNAL_LAYER = "Metal5"
SUPPLY_PIN_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"
ROW_HEIGHT = 3.78
CHAINS = {0: "sample_clk", 1: "sample_clk", 2: "sample_clk", 3: "sample_clk",
          4: "pipe_clk", 5: "pipe_clk", 6: "pipe_clk", 7: "pipe_clk"}
EDGES = [
    (r"pipe_", "north", None),
    (r"sample_", "south", None),
    (r"ctrl_", "east", "upper"),
    (r"trig_out$", "east", "lower"),
    (r"scan_", "west", None),
]

# COMPACT DERIVATIVE
# Where titlis_lac_compact departs from the figures above. Its four 512x32 macros stand in two
# rows of two at the west end of the core, one 5 um slot apart with no centre gap, and its
# outline was frozen at its own first synthesis. Its core needs the block's 1,376 um and about
# 20 um at each end.
DESIGNS = {
    "titlis_lac": {},
    "titlis_lac_compact": {
        "SRAM": "RM_IHPSG13_2P_512x32_c2_bm_bist",
        "MIN_CORE_WIDTH": 1416.0,
        "FROZEN_DIE": (0.0, 0.0, 2804.16, 816.48),
        "FROZEN_CORE": (10.08, 11.34, 2794.08, 805.14),
        "CENTRE_GAP": None,
        "SRAM_COUNT": 4,
        "SRAM_COLUMNS": 2,
        "WEST_END": (15.0, 20.0),
        "SLOT_LAYERS": ("Metal2", "Metal3", "Metal4"),
    },
}
CONFIG_DESIGNS = {"flow": "titlis_lac", "compact": "titlis_lac_compact"}
NUMBERS = {2: "two", 4: "four", 8: "eight"}


# LEF AND DEF READING
def read_lef(paths):
    """Size and pin directions of each macro."""
    sizes, directions = {}, defaultdict(dict)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, directions


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    layout = {"units": units}
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    layout["die"] = [int(value) / units for value in die.groups()]

    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    layout["rows"] = [[int(x) / units, int(y) / units, (int(x) + int(n) * int(sx)) / units,
                       (int(y) + max(int(m) - 1, 0) * int(sy)) / units + ROW_HEIGHT]
                      for x, y, n, m, sx, sy in rows]

    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in section.group(1).split(";") if section else []:
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                          entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components[name] = (master, int(x) / units, int(y) / units, orient)
    layout["components"] = components

    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in section.group(1).split(";\n") if section else []:
        name = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not name:
            continue
        use = re.search(r"\+\s+USE\s+(\w+)", entry)
        layers = re.findall(r"\+\s+LAYER\s+(\S+)", entry)
        places = re.findall(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        pins[name.group(1)] = {
            "net": name.group(2),
            "use": use.group(1) if use else "SIGNAL",
            "layers": layers,
            "places": [(int(x) / units, int(y) / units) for x, y in places],
        }
    layout["pins"] = pins

    blockages = []
    obstructions = defaultdict(list)
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    for entry in section.group(1).split(";") if section else []:
        rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        layer = re.search(r"-\s+LAYER\s+(\S+)", entry)
        if rect and layer:
            obstructions[layer.group(1)].append([int(value) / units for value in rect.groups()])
        if "PLACEMENT" not in entry or "SOFT" in entry or "PARTIAL" in entry:
            continue
        if rect:
            blockages.append([int(value) / units for value in rect.groups()])
    layout["blockages"] = blockages
    layout["obstructions"] = obstructions

    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for entry in section.group(1).split(";\n") if section else []:
        name = re.search(r"-\s+(\S+)", entry)
        if name:
            nets[name.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)
    layout["nets"] = nets

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    layout["supply_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", section.group(1))) if section else set()
    return layout


# RESULTS
failures = []


def report(ok, what):
    print(f"{'PASS' if ok else 'FAIL'}  {what}")
    if not ok:
        failures.append(what)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covered(region, boxes):
    """True if the boxes together cover the region, checked on a 1 um grid."""
    x1, y1, x2, y2 = region
    steps_x = max(int(x2 - x1), 1)
    steps_y = max(int(y2 - y1), 1)
    for i in range(steps_x + 1):
        for j in range(steps_y + 1):
            x = min(x1 + i, x2 - 0.01)
            y = min(y1 + j, y2 - 0.01)
            if not any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in boxes):
                return False
    return True


# CHECKS
def check_outline(layout, sizes, routed):
    rows = layout["rows"]
    if not rows:
        report(False, "the layout has placement rows")
        return None
    core = [min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows)]
    width, height = core[2] - core[0], core[3] - core[1]
    for name, found, frozen in (("die", layout["die"], FROZEN_DIE), ("core", core, FROZEN_CORE)):
        report(all(abs(a - b) < 0.0005 for a, b in zip(found, frozen)),
               f"{name} ({' '.join(f'{v:.2f}' for v in found)}) is the frozen outline "
               f"({' '.join(f'{v:.2f}' for v in frozen)})")
    aspect = width / height
    report(width >= MIN_CORE_WIDTH, f"core width {width:.1f} um is at least {MIN_CORE_WIDTH:.0f} um")
    report(abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE,
           f"core aspect {aspect:.2f} lies within {100 * ASPECT_TOLERANCE:.0f}% of {ASPECT}")

    cell_area = macro_area = 0.0
    for master, *_ in layout["components"].values():
        if master not in sizes or re.match(r"sg13g2_(fill|decap)", master):
            continue
        w, h = sizes[master]
        if master == SRAM:
            macro_area += w * h
        else:
            cell_area += w * h
    utilization = 100 * (cell_area + macro_area) / (width * height)
    if routed:
        report(abs(utilization - UTILIZATION_MAX) <= ROUTED_TOLERANCE,
               f"routed utilization {utilization:.1f}% lies within {ROUTED_TOLERANCE:.0f} points of "
               f"{UTILIZATION_MAX:.0f}%")
    else:
        least = UTILIZATION_MAX / GROWTH_ALLOWANCE
        report(least <= utilization <= UTILIZATION_MAX,
               f"placed utilization {utilization:.1f}% lies between {least:.1f}% and {UTILIZATION_MAX:.0f}%")
    return core


def check_srams(layout, sizes, core):
    width, height = sizes[SRAM]
    srams = {name: (x, y, orient) for name, (master, x, y, orient) in layout["components"].items() if master == SRAM}
    report(len(srams) == SRAM_COUNT, f"{NUMBERS[SRAM_COUNT]} SRAMs are placed (found {len(srams)})")
    rows = defaultdict(list)
    for name, (x, y, orient) in srams.items():
        rows[round(y, 1)].append((x, name, orient))
    report(len(rows) == 2 and all(len(row) == SRAM_COLUMNS for row in rows.values()),
           f"the SRAMs stand in two rows of {NUMBERS[SRAM_COLUMNS]}")
    if len(rows) != 2:
        return srams
    lower, upper = sorted(rows)
    report(all(orient == "FS" for _, _, orient in rows[lower]), "the lower row is mirrored (MX), pins up")
    report(all(orient == "N" for _, _, orient in rows[upper]), "the upper row is unrotated (R0), pins down")
    report(upper - lower - height > 2 * PIN_HALO, "the pin edges face a middle channel wider than both halos")
    for y in (lower, upper):
        row = sorted(rows[y])
        gaps = [row[i + 1][0] - row[i][0] - width for i in range(len(row) - 1)]
        if not gaps:
            continue
        report(min(gaps) >= SRAM_SPACING - 0.005, f"SRAMs at y {y:.1f} stand at least {SRAM_SPACING:.0f} um apart "
               f"(least {min(gaps):.2f} um)")
        if CENTRE_GAP and len(gaps) == 3:
            report(gaps[1] >= CENTRE_GAP - 0.005, f"the row at y {y:.1f} has a centre gap of at least {CENTRE_GAP:.0f} um "
                   f"({gaps[1]:.1f} um)")
        if not CENTRE_GAP:
            report(max(gaps) <= SRAM_SPACING + 0.005, f"the row at y {y:.1f} has no centre gap "
                   f"(widest gap {max(gaps):.2f} um)")

    if WEST_END and core:
        columns = [sorted(x for x, _, _ in rows[y]) for y in (lower, upper)]
        report(all(abs(a - b) < 0.005 for a, b in zip(*columns)), "each upper SRAM stands over a lower one")
        west = min(x for row in rows.values() for x, _, _ in row) - core[0]
        report(WEST_END[0] - 0.005 <= west <= WEST_END[1],
               f"the SRAM block stands at the west end of the core, {west:.2f} um from its edge "
               f"({WEST_END[0]:.0f} to {WEST_END[1]:.0f} um)")
    return srams


def check_keepouts(layout, sizes, srams, routed):
    width, height = sizes[SRAM]
    halos = []
    for name, (x, y, orient) in srams.items():
        pin_low = orient == "N"
        bottom = PIN_HALO if pin_low else SIDE_HALO
        top = SIDE_HALO if pin_low else PIN_HALO
        halo = (x - SIDE_HALO, y - bottom, x + width + SIDE_HALO, y + height + top)
        halos.append((name, halo))
        edge = (x, y - PIN_HALO, x + width, y) if pin_low else (x, y + height, x + width, y + height + PIN_HALO)
        report(covered(edge, layout["blockages"]), f"{name} has a {PIN_HALO:.0f} um blockage on its pin edge")

    # The flow deletes routing obstructions in its final report step, so a final layout has none.
    rows = defaultdict(list)
    for x, y, _ in srams.values():
        rows[round(y, 1)].append((x, y))
    for _, row in sorted(rows.items()) if SLOT_LAYERS and not routed else []:
        row.sort()
        slots = [(left + width + 0.01, y + 0.01, right - 0.01, y + height - 0.01)
                 for (left, y), (right, _) in zip(row, row[1:])]
        bare = sorted({layer for layer in SLOT_LAYERS for slot in slots
                       if not covered(slot, layout["obstructions"][layer])})
        report(bool(slots) and not bare, f"the slot in the row at y {row[0][1]:.1f} is obstructed on "
               f"{', '.join(SLOT_LAYERS)}" + (f" (open on {', '.join(bare)})" if bare else ""))

    intruders = []
    for name, (master, x, y, _) in layout["components"].items():
        if master == SRAM or master not in sizes:
            continue
        w, h = sizes[master]
        box = (x + 0.01, y + 0.01, x + w - 0.01, y + h - 0.01)
        intruders += [name for _, halo in halos if overlap(box, halo)]
    report(not intruders, f"no cell stands in an SRAM halo ({len(intruders)} do, such as {intruders[:3]})"
           if intruders else "no cell stands in an SRAM halo")


def check_pins(layout):
    x1, y1, x2, y2 = layout["die"]
    wrong = []
    for name, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for pattern, edge, half in EDGES:
            if re.match(pattern, name):
                break
        else:
            wrong.append(f"{name} (no edge assigned)")
            continue
        for x, y in pin["places"]:
            at = {"north": abs(y - y2) < 2, "south": abs(y - y1) < 2,
                  "east": abs(x - x2) < 2, "west": abs(x - x1) < 2}[edge]
            if half == "upper":
                at = at and y > (y1 + y2) / 2
            if half == "lower":
                at = at and y < (y1 + y2) / 2
            if not at:
                wrong.append(f"{name} (not on the {edge} edge{' ' + half + ' half' if half else ''})")
        if not pin["places"]:
            wrong.append(f"{name} (not placed)")
    report(not wrong, "every port lies on its edge" + (f": {', '.join(wrong[:5])}" if wrong else ""))


def check_layers(layout, settings):
    order = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    top = settings.get("MAX_ROUTING_LAYER", "")
    report(top in order and order.index(top) <= order.index(TOP_SIGNAL_LAYER),
           f"the flow routes signals no higher than {TOP_SIGNAL_LAYER} (MAX_ROUTING_LAYER {top or 'unset'})")
    signal_layers = {layer for pin in layout["pins"].values() if pin["use"] not in ("POWER", "GROUND")
                     for layer in pin["layers"]}
    report(all(layer in order[:5] for layer in signal_layers),
           f"signal pins lie on Metal1 to Metal5 ({', '.join(sorted(signal_layers)) or 'none'})")
    supply_layers = {layer for pin in layout["pins"].values() if pin["use"] in ("POWER", "GROUND")
                     for layer in pin["layers"]}
    report(supply_layers == {SUPPLY_PIN_LAYER}, f"supply pins lie on {SUPPLY_PIN_LAYER} "
           f"({', '.join(sorted(supply_layers)) or 'none'})")
    report(CHIP_LAYER not in layout["supply_layers"], f"nothing of the grid lies on {CHIP_LAYER}")
    report({"Metal5", "TopMetal1"} <= layout["supply_layers"], "the grid has Metal5 and TopMetal1 straps")


def check_chains(layout, directions):
    components = layout["components"]
    drivers, loads = {}, defaultdict(list)
    for net, terms in layout["nets"].items():
        for inst, pin in terms:
            if inst == "PIN":
                if layout["pins"].get(pin, {}).get("net") == net and pin.startswith(("scan_in", "sample_clk", "pipe_clk",
                                                                                     "sample_rst", "pipe_rst")):
                    drivers[net] = ("PIN", pin)
                continue
            master = components.get(inst, ("?",))[0]
            if directions.get(master, {}).get(pin) == "OUTPUT":
                drivers[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
    net_of = {}
    for net, terms in layout["nets"].items():
        for inst, pin in terms:
            net_of[(inst, pin)] = net

    def through_buffers(net, depth=0):
        """Loads of a net, seen through the buffers and inverters that repair adds."""
        found = []
        for inst, pin in loads.get(net, []):
            master = components.get(inst, ("?",))[0]
            if re.match(r"sg13g2_(buf|dlygate)", master) and depth < 20:
                found += through_buffers(net_of.get((inst, "X")), depth + 1)
            elif re.match(r"sg13g2_inv", master) and depth < 20:
                found += through_buffers(net_of.get((inst, "Y")), depth + 1)
            else:
                found.append((inst, pin))
        return found

    def source(net, depth=0):
        """Port or flop behind a net, through buffers, inverters and clock gates."""
        if net is None or net not in drivers or depth > 40:
            return None
        inst, pin = drivers[net]
        if inst == "PIN":
            return ("PIN", pin)
        master = components.get(inst, ("?",))[0]
        if "lgcp" in master:
            return source(net_of.get((inst, "CLK")), depth + 1)
        if re.match(r"sg13g2_(buf|inv|dlygate)", master):
            return source(net_of.get((inst, "A")), depth + 1)
        return (inst, master)

    def domain(flop):
        found = source(net_of.get((flop, "CLK")))
        return found[1] if found and found[0] == "PIN" else None

    def first_stage(flop, flop_domain):
        data = drivers.get(net_of.get((flop, "D")))
        if not data or data[0] == "PIN":
            return False
        master = components[data[0]][0]
        if master.startswith("sg13g2_sdf") and domain(data[0]) != flop_domain:
            return True
        if master.startswith("sg13g2_tie"):
            reset = source(net_of.get((flop, "RESET_B")))
            return bool(reset and reset[0] == "PIN")
        return False

    scan_flops = {name for name, (master, *_) in components.items() if master.startswith("sg13g2_sdf")}
    seen = set()
    lengths = {}
    problems = []
    for chain, clock in CHAINS.items():
        port = f"scan_in[{chain}]"
        net = layout["pins"].get(port, {}).get("net")
        members = []
        while net is not None:
            nexts = [(inst, pin) for inst, pin in through_buffers(net) if pin == "SCD"]
            if len(nexts) != 1:
                break
            flop = nexts[0][0]
            if flop in seen or flop in members:
                problems.append(f"chain {chain} meets {flop} twice")
                break
            members.append(flop)
            net = net_of.get((flop, "Q"))
        out = layout["pins"].get(f"scan_out[{chain}]", {}).get("net")
        ends = members and out is not None and source(out) == (members[-1], components[members[-1]][0])
        if not ends:
            problems.append(f"chain {chain} does not reach scan_out[{chain}]")
        domains = {domain(flop) for flop in members}
        if domains != {clock}:
            problems.append(f"chain {chain} is clocked by {sorted(d or '?' for d in domains)}, not {clock} alone")
        if members and first_stage(members[-1], clock):
            problems.append(f"chain {chain} ends on the synchronizer's first stage {members[-1]}")
        seen.update(members)
        lengths[chain] = len(members)
    report(not problems, "eight chains from scan_in to scan_out, each in its own clock domain, none ending on a "
           "synchronizer's first stage" + (f": {'; '.join(problems[:4])}" if problems else ""))
    missing = scan_flops - seen
    report(scan_flops and not missing, f"every scan flop is on a chain ({len(seen)} of {len(scan_flops)})")
    for clock in sorted(set(CHAINS.values())):
        counts = [lengths.get(chain, 0) for chain, c in CHAINS.items() if c == clock]
        report(max(counts) - min(counts) <= max(2, max(counts) // 100),
               f"the {clock} chains are balanced ({', '.join(map(str, counts))} flops)")


def read_settings(path):
    """Exported settings of a config.mk, through includes named from its own folder."""
    settings = {}
    here = os.path.dirname(os.path.abspath(path))
    for line in open(path):
        included = re.match(r"\s*-?include\s+\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+)", line)
        if included:
            settings.update(read_settings(os.path.join(here, included.group(1))))
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--design", choices=sorted(DESIGNS),
                        help="the design whose targets apply; by default the one that the config's folder names")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--routed", action="store_true", help="a routed layout, such as the ECO revision's")
    args = parser.parse_args()

    folder = os.path.basename(os.path.dirname(os.path.abspath(args.config)))
    design = args.design or CONFIG_DESIGNS.get(folder)
    if design is None:
        parser.error(f"no design is known for {args.config}; name one with --design")
    globals().update(DESIGNS[design])

    sizes, directions = read_lef(args.lef)
    if SRAM not in sizes:
        sys.exit(f"FAIL  no LEF gives the size of {SRAM}")
    layout = read_def(args.def_file)
    settings = read_settings(args.config)

    core = check_outline(layout, sizes, args.routed)
    srams = check_srams(layout, sizes, core)
    check_keepouts(layout, sizes, srams, args.routed)
    check_pins(layout)
    check_layers(layout, settings)
    check_chains(layout, directions)

    print(f"{len(failures)} failed" if failures else "floorplan and scan targets met")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
