#!/usr/bin/env python3

import argparse
import os
import re
import sys

WORST_COUNT = 5


class Fault(Exception):
    pass


def read(path):
    if not os.path.isfile(path):
        raise Fault(f"missing file {path}")
    with open(path) as handle:
        return handle.read()


# TIMING REPORTS

PIN_LINE = re.compile(
    r"^\s*(?:\d+\s+-?[\d.]+\s+)?-?[\d.]+\s+-?[\d.]+\s+-?[\d.]+\s+[\^v]\s+(\S+)\s+\(([^)]+)\)$")
EVENT_LINE = re.compile(
    r"^\s*-?[\d.]+\s+-?[\d.]+\s+(?:[\^v]\s+)?"
    r"(clock \S+ \((?:rise|fall) edge\)|clock source latency|clock network delay \((?:ideal|propagated)\)"
    r"|input external delay|time given to startpoint)$")
ARRIVAL_LINE = re.compile(r"^\s*-?[\d.]+\s+data arrival time$")
SLACK_LINE = re.compile(r"^\s*(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)$")
HEADER_LINE = re.compile(r"^(Startpoint|Endpoint|Path Group|Path Type|Corner):\s*(.*)$")


class Path:
    def __init__(self, source, start, end, group, kind, slack, stages, cells):
        self.source = source
        self.start = start
        self.end = end
        self.group = group
        self.kind = kind
        self.slack = slack
        self.stages = stages
        self.cells = cells
        self.corner = None


def parse_path(lines, first, source):
    header = {}
    index = first
    while index < len(lines) and not lines[index].startswith("-----"):
        line = lines[index]
        match = HEADER_LINE.match(line)
        if match:
            header[match.group(1)] = match.group(2).split(" (")[0].strip()
        elif line.strip() and not line.strip().startswith("(") and not line.startswith("Fanout"):
            raise Fault(f"{source}:{index + 1}: cannot parse header line: {line.strip()}")
        index += 1
    for key in ("Startpoint", "Endpoint", "Path Group", "Path Type"):
        if not header.get(key):
            raise Fault(f"{source}:{first + 1}: path has no {key}")
    index += 1

    # Launch and data path up to the arrival time
    points = []
    while True:
        if index >= len(lines):
            raise Fault(f"{source}:{first + 1}: path ends before its data arrival time")
        line = lines[index]
        if ARRIVAL_LINE.match(line):
            break
        match = PIN_LINE.match(line)
        if match:
            points.append((match.group(1), match.group(2), index))
        elif not EVENT_LINE.match(line):
            raise Fault(f"{source}:{index + 1}: cannot parse path line: {line.strip()}")
        index += 1

    slack = None
    while index < len(lines) and not lines[index].startswith("Startpoint:"):
        match = SLACK_LINE.match(lines[index])
        if match:
            slack = float(match.group(1))
            break
        index += 1
    if slack is None:
        raise Fault(f"{source}:{first + 1}: path has no slack line")

    # The data path begins at the start point's output pin, or at the input port, and ends at
    # the end point's pin. Every cell between the two is a stage.
    start, end = header["Startpoint"], header["Endpoint"]
    launch = [k for k, (name, _, _) in enumerate(points) if owner(name, start)]
    capture = [k for k, (name, _, _) in enumerate(points) if owner(name, end)]
    if not launch or not capture or capture[-1] <= launch[-1]:
        raise Fault(f"{source}:{first + 1}: cannot find the data path from {start} to {end}")
    between = points[launch[-1] + 1:capture[-1]]
    for name, cell, line_index in between:
        if cell in ("in", "out"):
            raise Fault(f"{source}:{line_index + 1}: port {name} inside a data path")
    stages = [name.rsplit("/", 1)[0] for name, _, _ in between]
    cells = [start] + stages + [end]
    return Path(source, start, end, header["Path Group"], header["Path Type"], slack, len(stages), cells), index


def owner(pin, point):
    return pin == point or pin.rsplit("/", 1)[0] == point


def parse_report(path, kind):
    lines = read(path).splitlines()
    paths = []
    index = 0
    while index < len(lines):
        line = lines[index]
        if line.startswith("Startpoint:"):
            found, index = parse_path(lines, index, path)
            if found.kind != kind:
                raise Fault(f"{path}: path to {found.end} has type {found.kind}, not {kind}")
            paths.append(found)
        elif line.strip() and not re.match(r"^\[(WARNING|INFO) ", line):
            raise Fault(f"{path}:{index + 1}: cannot parse line outside a path: {line.strip()}")
        index += 1
    if not paths:
        raise Fault(f"{path}: no paths")
    return paths


def clocks_of(sdc_path):
    clocks = []
    for line in read(sdc_path).splitlines():
        match = re.match(r"^\s*create_clock\s.*-name\s+(\S+)", line)
        if match and re.search(r"get_(ports|pins)", line):
            clocks.append(match.group(1).strip("{}"))
    if not clocks:
        raise Fault(f"{sdc_path}: no clock is created")
    return clocks


# PLACEMENT

def def_section(text, name, source):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.M | re.S)
    if not match:
        raise Fault(f"{source}: no {name} section")
    return match.group(1)


def unescape(name):
    return name.replace("\\", "")


def read_placement(def_path):
    text = read(def_path)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    if not units:
        raise Fault(f"{def_path}: no UNITS line")
    scale = float(units.group(1))

    cells = {}
    for statement in def_section(text, "COMPONENTS", def_path).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                         statement, re.S)
        if not match:
            if "UNPLACED" in statement:
                continue
            raise Fault(f"{def_path}: cannot parse component: {statement.splitlines()[0]}")
        name, master, x, y, orientation = match.groups()
        cells[unescape(name)] = (master, int(x) / scale, int(y) / scale, orientation)

    ports = {}
    for statement in def_section(text, "PINS", def_path).split(";"):
        match = re.match(r"\s*-\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement, re.S)
        if match:
            ports[unescape(match.group(1))] = (int(match.group(2)) / scale, int(match.group(3)) / scale)
    return cells, ports


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", read(path), re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    if not sizes:
        raise Fault("no macro size in " + ", ".join(lef_paths))
    return sizes


def sram_rows(cells, sizes, def_path):
    spans = []
    for master, x, y, orientation in cells.values():
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        spans.append((y, y + height, x, x + width))
    if not spans:
        raise Fault(f"{def_path}: no instance of " + ", ".join(sorted(sizes)))

    # Macros whose spans overlap in y form one row, as wide as its macros reach
    rows = []
    for low, high, left, right in sorted(spans):
        if rows and low < rows[-1][1]:
            rows[-1][1] = max(rows[-1][1], high)
            rows[-1][2] = min(rows[-1][2], left)
            rows[-1][3] = max(rows[-1][3], right)
        else:
            rows.append([low, high, left, right])
    names = ["lower", "upper"] if len(rows) == 2 else [f"row {k + 1}" for k in range(len(rows))]
    return [(name, *row) for name, row in zip(names, rows)]


def crossed_rows(path, cells, ports, rows):
    places = []
    for name in path.cells:
        if name in cells:
            places.append(cells[name][1:3])
        elif name in ports:
            places.append(ports[name])
        else:
            raise Fault(f"{path.source}: {name} of the path to {path.end} is not in the layout")
    crossed = []
    for name, low, high, left, right in rows:
        levels = [y for x, y in places if left <= x <= right]
        if levels and min(levels) < low and max(levels) >= high:
            crossed.append(name)
    return crossed


# TABLE

def literal(name):
    return f"``{name}``"


def table(title, paths, cells, ports, rows, with_corner):
    header = ["Slack (ns)"] + (["Corner", "Clock"] if with_corner else []) + \
        ["Start point", "End point", "Stages", "Crosses SRAM row"]
    body = []
    for path in paths:
        crossed = crossed_rows(path, cells, ports, rows)
        row = [f"{path.slack:+.3f}"]
        if with_corner:
            row += [path.corner, path.group]
        row += [literal(path.start), literal(path.end), str(path.stages),
                "yes, " + " and ".join(crossed) if crossed else "no"]
        body.append(row)

    out = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + body:
        out.append(f"   * - {row[0]}")
        out += [f"     - {cell}" for cell in row[1:]]
    return out + [""]


def main():
    parser = argparse.ArgumentParser(description="Worst setup and hold paths of one sign-off run as an RST table")
    parser.add_argument("signoff_dir")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--setup-corner", required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEF of the SRAM macros")
    args = parser.parse_args()

    timing = os.path.join(args.signoff_dir, "timing", args.mode)
    if not os.path.isdir(timing):
        raise Fault(f"missing timing folder {timing}")
    corners = sorted(entry for entry in os.listdir(timing) if os.path.isdir(os.path.join(timing, entry)))
    if args.setup_corner not in corners:
        raise Fault(f"missing corner folder {os.path.join(timing, args.setup_corner)}")

    def_path = os.path.join(args.signoff_dir, "layout", "final.def")
    cells, ports = read_placement(def_path)
    rows = sram_rows(cells, macro_sizes(args.lef), def_path)

    setup_dir = os.path.join(timing, args.setup_corner)
    clocks = clocks_of(os.path.join(setup_dir, "effective.sdc"))
    setup = parse_report(os.path.join(setup_dir, "setup.rpt"), "max")

    # Hold over every corner of the mode, clock groups only
    hold = []
    for corner in corners:
        corner_dir = os.path.join(timing, corner)
        corner_clocks = clocks_of(os.path.join(corner_dir, "effective.sdc"))
        found = [path for path in parse_report(os.path.join(corner_dir, "hold.rpt"), "min")
                 if path.group in corner_clocks]
        if not found:
            raise Fault(f"{corner_dir}/hold.rpt: no hold path of " + ", ".join(corner_clocks))
        for path in found:
            path.corner = corner
        hold += found
    worst_hold = min(hold, key=lambda path: path.slack)

    design = re.search(r"^DESIGN\s+(\S+)", read(def_path), re.M)
    if not design:
        raise Fault(f"{def_path}: no DESIGN line")
    title = f"Worst paths of {design.group(1)}"
    extents = ", ".join(f"{name} row y {low:.2f} to {high:.2f} um, x {left:.2f} to {right:.2f} um"
                        for name, low, high, left, right in rows)
    out = [title, "=" * len(title), "",
           f"Mode {args.mode}. Setup at {args.setup_corner}, the {WORST_COUNT} worst endpoints of each clock. "
           f"Hold is the worst path of any clock over the corners {', '.join(corners)}. "
           f"Stages count the cells between start point and end point. A path crosses an SRAM row "
           f"when it has cells both below and above it within the row's width ({extents}).", ""]

    for clock in clocks:
        chosen = []
        for path in sorted((path for path in setup if path.group == clock), key=lambda path: path.slack):
            if path.end not in {other.end for other in chosen}:
                chosen.append(path)
        if not chosen:
            raise Fault(f"{setup_dir}/setup.rpt: no setup path of clock {clock}")
        chosen = chosen[:WORST_COUNT]
        if len(chosen) < WORST_COUNT:
            out += [f"The report holds only {len(chosen)} endpoints of {clock}.", ""]
        out += table(f"Setup, {clock}, {args.setup_corner}", chosen, cells, ports, rows, False)

    out += table(f"Hold, worst over {', '.join(corners)}", [worst_hold], cells, ports, rows, True)
    print("\n".join(out), end="")


if __name__ == "__main__":
    try:
        main()
    except Fault as fault:
        print(f"FAIL  {fault}", file=sys.stderr)
        sys.exit(1)
