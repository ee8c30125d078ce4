#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# DEF orientations whose pin shapes are turned without a swap of x and y
TURNS = {"N": (1, 1), "S": (-1, -1), "FN": (-1, 1), "FS": (1, -1)}
LISTED = 20


class ViewError(Exception):
    pass


def nanometres(microns):
    return round(float(microns) * 1000)


# LEF
def lef_tokens(path):
    for line in Path(path).read_text().splitlines():
        line = line.split("#", 1)[0]
        yield from line.replace(";", " ; ").split()


def skip_statement(tokens):
    for token in tokens:
        if token == ";":
            return


def read_lef(path):
    tokens = lef_tokens(path)
    macros = {}
    for token in tokens:
        if token == "MACRO":
            name = next(tokens)
            macros[name] = read_macro(name, tokens)
    if len(macros) != 1:
        raise ViewError(f"{path} holds {len(macros)} macros, where exactly one is expected")
    return macros.popitem()


def read_macro(name, tokens):
    origin = (0, 0)
    size = None
    pins = {}
    for token in tokens:
        if token == "END":
            if next(tokens) != name:
                raise ViewError(f"macro {name} is not closed by its own name")
            break
        if token == "SIZE":
            width, _, height = next(tokens), next(tokens), next(tokens)
            size = (nanometres(width), nanometres(height))
            skip_statement(tokens)
        elif token == "ORIGIN":
            origin = (nanometres(next(tokens)), nanometres(next(tokens)))
            skip_statement(tokens)
        elif token == "PIN":
            pin = next(tokens)
            pins[pin] = read_lef_pin(pin, tokens)
        elif token == "OBS":
            for inner in tokens:
                if inner == "END":
                    break
        else:
            skip_statement(tokens)
    if size is None:
        raise ViewError(f"macro {name} has no SIZE")

    # Shapes are given from the origin, which sits at the lower left corner once placed.
    for pin in pins.values():
        pin["shapes"] = {(layer, x1 + origin[0], y1 + origin[1], x2 + origin[0], y2 + origin[1])
                         for layer, x1, y1, x2, y2 in pin["shapes"]}
    return {"outline": (0, 0) + size, "pins": pins}


def read_lef_pin(name, tokens):
    pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
    for token in tokens:
        if token == "END":
            if next(tokens) != name:
                raise ViewError(f"pin {name} is not closed by its own name")
            return pin
        if token == "DIRECTION":
            pin["direction"] = next(tokens)
            skip_statement(tokens)
        elif token == "USE":
            pin["use"] = next(tokens)
            skip_statement(tokens)
        elif token == "PORT":
            read_lef_port(name, tokens, pin["shapes"])
        else:
            skip_statement(tokens)
    raise ViewError(f"pin {name} has no END")


def read_lef_port(name, tokens, shapes):
    layer = None
    for token in tokens:
        if token == "END":
            return
        if token == "LAYER":
            layer = next(tokens)
            skip_statement(tokens)
        elif token == "RECT":
            values = []
            for value in tokens:
                if value == ";":
                    break
                values.append(value)
            if values[0] == "MASK":
                values = values[2:]
            if layer is None or len(values) != 4:
                raise ViewError(f"pin {name} has a RECT that cannot be read")
            x1, y1, x2, y2 = (nanometres(value) for value in values)
            shapes.add((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif token in ("POLYGON", "VIA", "PATH"):
            raise ViewError(f"pin {name} has a {token}, which this script does not read")
        else:
            skip_statement(tokens)


# DEF
def read_def(path):
    design = None
    units = None
    outline = None
    statements = []
    in_pins = False
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if in_pins:
                if words[:2] == ["END", "PINS"]:
                    break
                statements.append(line)
            elif words[0] == "DESIGN":
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if len(points) != 2:
                    raise ViewError(f"{path}: the die area is not a rectangle given by two corners")
                outline = [int(value) for point in points for value in point]
            elif words[0] == "PINS":
                in_pins = True
    if units is None or outline is None or design is None:
        raise ViewError(f"{path} lacks DESIGN, UNITS or DIEAREA ahead of its pins")
    if not in_pins:
        raise ViewError(f"{path} has no PINS section")

    # Coordinates are moved so that the die's lower left corner is the origin, as in the LEF.
    left, bottom = min(outline[0], outline[2]), min(outline[1], outline[3])
    right, top = max(outline[0], outline[2]), max(outline[1], outline[3])
    scale = units / 1000.0
    pins = {}
    for statement in " ".join(statements).split(";"):
        if not statement.strip():
            continue
        name, pin = read_def_pin(statement, scale, left, bottom)
        pins[name] = pin
    outline = (0, 0, round((right - left) / scale), round((top - bottom) / scale))
    return design, {"outline": outline, "pins": pins}


def read_def_pin(statement, scale, left, bottom):
    parts = [part.split() for part in statement.split("+")]
    head = parts.pop(0)
    if len(head) != 2 or head[0] != "-":
        raise ViewError(f"a pin statement starts with {' '.join(head)}")
    name = head[1]
    pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
    ports = [{"layers": [], "place": None}]
    for part in parts:
        keyword = part[0]
        if keyword == "DIRECTION":
            pin["direction"] = part[1]
        elif keyword == "USE":
            pin["use"] = part[1]
        elif keyword == "PORT":
            if ports[-1]["layers"] or ports[-1]["place"]:
                ports.append({"layers": [], "place": None})
        elif keyword == "LAYER":
            numbers = [int(value) for value in re.findall(r"-?\d+", " ".join(part[2:]).split("(", 1)[1])]
            if len(numbers) != 4:
                raise ViewError(f"pin {name} has a LAYER shape that cannot be read")
            ports[-1]["layers"].append((part[1], numbers))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            x, y, orientation = re.match(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", " ".join(part[1:])).groups()
            ports[-1]["place"] = (int(x), int(y), orientation)
        elif keyword in ("POLYGON", "VIA"):
            raise ViewError(f"pin {name} has a {keyword}, which this script does not read")

    for port in ports:
        if not port["layers"]:
            continue
        if port["place"] is None:
            raise ViewError(f"pin {name} has shapes but no placement")
        x, y, orientation = port["place"]
        if orientation not in TURNS:
            raise ViewError(f"pin {name} is placed {orientation}, which this script does not turn")
        sign_x, sign_y = TURNS[orientation]
        for layer, (x1, y1, x2, y2) in port["layers"]:
            xs = sorted((x + sign_x * x1 - left, x + sign_x * x2 - left))
            ys = sorted((y + sign_y * y1 - bottom, y + sign_y * y2 - bottom))
            pin["shapes"].add((layer, round(xs[0] / scale), round(ys[0] / scale),
                               round(xs[1] / scale), round(ys[1] / scale)))
    return name, pin


# COMPARISON
def microns(values):
    return " ".join(f"{value / 1000:.3f}" for value in values)


def describe(shape):
    return f"{shape[0]} ({microns(shape[1:])})"


def compare(reference, other):
    faults = []
    if reference["outline"] != other["outline"]:
        faults.append(f"outline ({microns(other['outline'])}) against ({microns(reference['outline'])}) um")
    names = set(reference["pins"])
    other_names = set(other["pins"])
    for name in sorted(names - other_names):
        faults.append(f"pin {name} is missing")
    for name in sorted(other_names - names):
        faults.append(f"pin {name} is extra")
    for name in sorted(names & other_names):
        ours, theirs = reference["pins"][name], other["pins"][name]
        for key in ("direction", "use"):
            if ours[key] != theirs[key]:
                faults.append(f"pin {name}: {key} {theirs[key]} against {ours[key]}")
        if ours["shapes"] != theirs["shapes"]:
            missing = sorted(ours["shapes"] - theirs["shapes"])
            extra = sorted(theirs["shapes"] - ours["shapes"])
            words = []
            if missing:
                words.append("lacks " + ", ".join(describe(shape) for shape in missing[:3]))
            if extra:
                words.append("has " + ", ".join(describe(shape) for shape in extra[:3]))
            more = len(missing) + len(extra) - min(len(missing), 3) - min(len(extra), 3)
            faults.append(f"pin {name} " + " and ".join(words) + (f" and {more} more shapes" if more > 0 else ""))
    return faults


def read_view(path):
    if path.endswith(".lef"):
        return read_lef(path)
    if path.endswith(".def"):
        return read_def(path)
    raise ViewError(f"{path} is neither a LEF nor a DEF file")


def main():
    parser = argparse.ArgumentParser(
        description="Compare the outline and the pins (names, directions, layers, shapes) of block views "
                    "against a reference, from LEF abstracts or DEF files. Exits 1 on any difference.")
    parser.add_argument("reference", help="LEF or DEF of the reference revision")
    parser.add_argument("others", nargs="+", help="LEF or DEF files to hold to it")
    args = parser.parse_args()

    try:
        reference_name, reference = read_view(args.reference)
        others = [(path, *read_view(path)) for path in args.others]
    except (OSError, ViewError, ValueError, IndexError, StopIteration, AttributeError) as error:
        print(f"ERROR  {error}")
        sys.exit(2)

    shapes = sum(len(pin["shapes"]) for pin in reference["pins"].values())
    print(f"reference {args.reference}: {reference_name}, {microns(reference['outline'][2:])} um, "
          f"{len(reference['pins'])} pins, {shapes} pin shapes")
    failed = False
    for path, name, view in others:
        faults = compare(reference, view)
        if name != reference_name:
            faults.insert(0, f"block {name} against {reference_name}")
        if faults:
            failed = True
            print(f"FAIL  {path}: {len(faults)} difference{'s' if len(faults) > 1 else ''}")
            for fault in faults[:LISTED]:
                print(f"FAIL  {path}: {fault}")
            if len(faults) > LISTED:
                print(f"FAIL  {path}: and {len(faults) - LISTED} more")
        else:
            print(f"PASS  {path}: same outline and {len(view['pins'])} pins on the same layers and places")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
