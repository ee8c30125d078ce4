"""Count the nets that cross each SRAM row of a placed titlis_lac, by unit, against the tracks that pass the row."""

import argparse
import collections
import os
import re
import sys

import odb

SRAM = "RM_IHPSG13_2P_256x32_c2_bm_bist"
COLUMNS = {"RM_IHPSG13_2P_256x32_c2_bm_bist": 4, "RM_IHPSG13_2P_512x32_c2_bm_bist": 2}
NUMBERS = {2: "two", 4: "four"}
BUFFER_MASTERS = re.compile(r"sg13g2_(buf|inv|dlygate)")


def unit_of(inst):
    """The unit that synthesis named the cell after, or None for cells of the top or of layout."""
    name = inst.getName().replace("\\", "")
    if "." not in name:
        return None
    return re.sub(r"\[\d+\]$", "", name.split(".")[0])


def pin_point(term):
    """Centre of a pin: the pin shape for a macro, the cell's box for a standard cell."""
    inst = term.getInst()
    if inst.getMaster().isBlock():
        box = term.getBBox()
    else:
        box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def port_point(port):
    box = port.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


class Units:
    """Names the unit at each end of a net, looking through buffers and inverters that layout
    added, so that a repeated net still counts for the units that it joins."""

    def __init__(self):
        self.cache = {}

    def driver(self, net, depth=0):
        for term in net.getITerms():
            if not term.isOutputSignal():
                continue
            inst = term.getInst()
            unit = unit_of(inst)
            if unit:
                return unit
            if depth < 16 and BUFFER_MASTERS.match(inst.getMaster().getName()):
                inputs = [pin.getNet() for pin in inst.getITerms() if pin.isInputSignal() and pin.getNet()]
                if len(inputs) == 1:
                    return self.driver(inputs[0], depth + 1)
            return "top" if not inst.getMaster().isBlock() else "sram"
        if net.getBTerms():
            return "port"
        return "none"

    def loads(self, term, depth=0):
        inst = term.getInst()
        unit = unit_of(inst)
        if unit:
            return {unit}
        if depth < 16 and BUFFER_MASTERS.match(inst.getMaster().getName()):
            found = set()
            for pin in inst.getITerms():
                if pin.isOutputSignal() and pin.getNet():
                    for load in pin.getNet().getITerms():
                        if load.isInputSignal():
                            found |= self.loads(load, depth + 1)
                    if pin.getNet().getBTerms():
                        found.add("port")
            return found or {"top"}
        return {"top"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--adjust", action="append", default=[],
                        help="LAYER=FRACTION of tracks that global routing holds back")
    parser.add_argument("--pairs", type=int, default=12, help="unit pairs listed for each row")
    parser.add_argument("--sram", default=os.environ.get("SRAM_MACRO", SRAM), choices=sorted(COLUMNS),
                        help="the ring's macro")
    args = parser.parse_args(sys.argv[1:])

    db = odb.dbDatabase.create()
    for lef in args.lef:
        odb.read_lef(db, lef)
    odb.read_def(db.getTech(), args.def_file)
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = tech.getDbUnitsPerMicron()
    core = block.getCoreArea()
    adjust = {name: float(value) for name, value in (item.split("=") for item in args.adjust)}

    # ROWS
    rows = collections.defaultdict(list)
    for inst in block.getInsts():
        if inst.getMaster().getName() == args.sram:
            rows[inst.getOrient()].append(inst.getBBox())
    per_row = COLUMNS[args.sram]
    if sorted(len(boxes) for boxes in rows.values()) != [per_row, per_row]:
        sys.exit(f"row_crossings: expected two rows of {NUMBERS[per_row]} SRAMs")
    spans = []
    for orient, boxes in sorted(rows.items(), key=lambda item: item[1][0].yMin()):
        name = "lower" if not spans else "upper"
        spans.append((name, min(box.yMin() for box in boxes), max(box.yMax() for box in boxes),
                      sorted((box.xMin(), box.xMax()) for box in boxes)))

    # TRACKS
    vertical = [layer for layer in tech.getLayers()
                if layer.getType() == "ROUTING" and layer.getDirection() == "VERTICAL"
                and layer.getRoutingLevel() >= 2 and layer.getRoutingLevel() <= 5]
    print(f"{'row':<6} {'gap':>10} {'width um':>9} " + " ".join(f"{layer.getName():>8}" for layer in vertical))
    tracks = {}
    for name, bottom, top, columns in spans:
        edges = [core.xMin()] + [x for column in columns for x in column] + [core.xMax()]
        gaps = [(edges[index], edges[index + 1]) for index in range(0, len(edges), 2)]
        total = 0.0
        for left, right in gaps:
            width = (right - left) / dbu
            counts = [width * dbu / layer.getPitch() * (1 - adjust.get(layer.getName(), 0.0)) for layer in vertical]
            total += sum(counts)
            if width > 0.5:
                print(f"{name:<6} {left / dbu:>10.1f} {width:>9.1f} " + " ".join(f"{count:>8.0f}" for count in counts))
        tracks[name] = total

    # CROSSING NETS
    units = Units()
    crossing = {name: collections.Counter() for name, *_ in spans}
    totals = collections.Counter()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        points = [(pin_point(term), term) for term in net.getITerms()]
        points += [(port_point(port), None) for port in net.getBTerms()]
        if len(points) < 2:
            continue
        ys = [point[1] for point, _ in points]
        for name, bottom, top, _ in spans:
            if min(ys) >= bottom or max(ys) <= top:
                continue
            source = units.driver(net)
            sinks = set()
            for _, term in points:
                if term is not None and term.isInputSignal():
                    sinks |= units.loads(term)
            if net.getBTerms() and source != "port":
                sinks.add("port")
            key = f"{source} -> {','.join(sorted(sinks - {source}) or [source])}"
            if net.getSigType() == "CLOCK":
                key = "clock " + key
            crossing[name][key] += 1
            totals[name] += 1

    print()
    for name, *_ in spans:
        print(f"{name} row: {totals[name]} nets cross, {tracks[name]:.0f} vertical tracks pass")
        for key, count in crossing[name].most_common(args.pairs):
            print(f"    {count:>5}  {key}")
    print()
    for name, *_ in spans:
        print(f"crossing_{name} {totals[name]} tracks_{name} {tracks[name]:.0f}")


if __name__ == "__main__":
    main()
