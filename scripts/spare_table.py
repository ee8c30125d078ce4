#!/usr/bin/env python3
"""Tabulate the spare pool of a layout by type and band, and the spares that an ECO wired."""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

SRAM = "RM_IHPSG13_2P_256x32_c2_bm_bist"
OUTPUT_PINS = {"X", "Y", "Q", "L_LO", "L_HI"}


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path):
    """Components with master and place in um, and the instance pins that each net joins."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise SystemExit(f"{path}: no COMPONENTS section")
    for entry in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if match:
            name, master, x, y = match.groups()
            components[name.replace("\\", "")] = (master, int(x) / units, int(y) / units)
        elif entry.strip():
            raise SystemExit(f"{path}: unparsed component {entry.strip()[:80]}")
    pins = set()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise SystemExit(f"{path}: no NETS section")
    for entry in section.group(1).split(";"):
        members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
        if len(members) > 1:
            for inst, pin in members:
                pins.add((inst.replace("\\", ""), pin))
    return components, pins


def band_of(y, rows):
    lower, upper = rows
    if y < lower:
        return "south"
    if y < upper:
        return "channel"
    return "north"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="the base revision's final DEF")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--eco", help="an ECO revision's final DEF: count the spares it wired")
    parser.add_argument("--map", help="the ECO stage's map of used spare flops")
    parser.add_argument("--markdown", action="store_true", help="a Markdown table instead of an RST list table")
    parser.add_argument("--sram", default=os.environ.get("SRAM_MACRO", SRAM), help="the ring's macro")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    components, _ = read_def(args.def_file)
    rows = sorted({y for master, _, y in components.values() if master == args.sram})
    if len(rows) < 2:
        raise SystemExit(f"{args.def_file}: fewer than two SRAM rows")
    if args.sram not in sizes:
        raise SystemExit(f"no LEF size for {args.sram}")
    sram_height = sizes[args.sram][1]
    bounds = (rows[0], rows[-1] + sram_height)

    spares = {name: entry for name, entry in components.items() if name.startswith("spare_")}
    if not spares:
        raise SystemExit(f"{args.def_file}: no spare cell")
    counts = defaultdict(Counter)
    area = defaultdict(float)
    for name, (master, x, y) in spares.items():
        if master not in sizes:
            raise SystemExit(f"no LEF size for {master}")
        band = band_of(y, bounds)
        counts[master][band] += 1
        width, height = sizes[master]
        area[master] += width * height

    used = Counter()
    if args.eco:
        eco_components, eco_pins = read_def(args.eco)
        flops = set()
        if args.map:
            for line in open(args.map):
                words = line.split()
                if len(words) != 2 or words[0] not in eco_components:
                    raise SystemExit(f"{args.map}: unparsed or unknown spare: {line.strip()}")
                flops.add(words[0])
        for name, (master, _, y) in spares.items():
            if name not in eco_components or eco_components[name][0] != master:
                raise SystemExit(f"{args.eco}: spare {name} is gone or changed")
            band = band_of(y, bounds)
            if "flop" in name:
                if name in flops:
                    used[master, band] += 1
            elif "tie" not in name and any((name, pin) in eco_pins for pin in OUTPUT_PINS):
                used[master, band] += 1

    bands = ("south", "channel", "north")
    header = ["Type"] + [band.capitalize() for band in bands] + ["All", "Area (um2)"]
    if args.eco:
        header.append("Wired by the ECO (south, channel, north)")
    rows_out = []
    for master in sorted(counts, key=lambda m: (m.startswith("sg13g2_tie"), "dfr" in m, m)):
        row = [f"``{master.replace('sg13g2_', '')}``"] + [str(counts[master][band]) for band in bands]
        row += [str(sum(counts[master].values())), f"{area[master]:.0f}"]
        if args.eco:
            row.append(", ".join(str(used[master, band]) for band in bands))
        rows_out.append(row)
    total = ["All"] + [str(sum(counts[m][band] for m in counts)) for band in bands]
    total += [str(len(spares)), f"{sum(area.values()):.0f}"]
    if args.eco:
        total.append(", ".join(str(sum(count for (_, where), count in used.items() if where == band))
                               for band in bands))
    rows_out.append(total)

    if args.markdown:
        print("| " + " | ".join(header) + " |")
        print("|" + "---|" * len(header))
        for row in rows_out:
            print("| " + " | ".join(cell.replace("``", "`") for cell in row) + " |")
        return 0
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for row in [header] + rows_out:
        print("   * - " + row[0])
        for cell in row[1:]:
            print("     - " + cell)
    return 0


if __name__ == "__main__":
    sys.exit(main())
